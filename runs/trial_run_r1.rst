.. ============================================================================
.. trial_run_r1.rst    Trial run R1 of the release 1.1 flow
.. ============================================================================

Trial run R1
============

1. Run
------

Run R1 tried the whole flow of release 1.1 before a release run: the clock
network of specification section 15.2 (commit 429dee9), merged with the SRAM
pin buffers of placement (runs/sram_output_buffers.rst). It ran ``make
final THREADS=6`` in a build folder of its own, started at 07:20. Its
synthesis was copied from run C3, since no input that synthesis reads had
changed (only settings of later stages had), so the trial began at the
floorplan. It is not a release run: it did not start from an empty build
folder, and part of it ran by hand.

The first attempt (R1a) routed the trunk nets at twice the width and
spacing. Sign-off's extraction then wrote no or partial parasitics for 29 of
the 58 nets with that rule (``clkbuf_core_t_2795_clk`` among them: the net is
routed, but its SPEF holds only coupling to it), so the parasitics check
failed and the ECO could not start. The rule was taken off (commit fe6a62e),
and R1b ran global routing, detailed routing and finish again from R1a's
clock tree stage, by hand with the same 6 threads, then the sign-off
extraction and the ECO. The clock tree stage of R1 kept the SRAM reach of
600 um, before it became 1,000 um.

2. Results
----------

The figures below were read from the stage logs while the run went on. The
run was cut off during R1b's finish stage when its machine was shut down,
and its build folder went with the machine, so the logs, the databases and
the extraction of R1a are no longer at hand and nothing past the finish
stage was measured. Timing is at the slow corner for setup and the fast
corner for hold, on the flow's estimate.

.. table:: Trial run R1 by stage

   ==============================  ============  ============  ==================================
   Stage                           Setup WNS     Hold WNS      Result
   ==============================  ============  ============  ==================================
   R1a clock tree                  0.000 ns      +0.046 ns     --
   R1a global route                -0.011 ns     +0.049 ns     no overflow
   R1a detailed route              --            --            0 violations
   R1a sign-off extraction         --            --            failed: no or partial parasitics
                                                               for 29 of the 58 trunk nets
   R1b global route                -0.007 ns     +0.043 ns     no overflow
   R1b detailed route              --            --            0 violations
   R1b finish                      --            --            cut off
   ==============================  ============  ============  ==================================

3. What it decided
------------------

- The doubled width and spacing rule on the trunk nets came off the flow
  (commit fe6a62e), since sign-off's extraction could not extract those nets.
- The new clock network routed clean and reached global routing with setup
  within 11 ps of met and hold above the margin, so the release run could
  start from it.
- The record of run L1 (label table spread) found the estimate's Metal5
  capacitance 0.086 against 0.199 fF/um at sign-off. R1 ran with the old
  value, so its global-route figures hold the same optimism, and the
  estimate was corrected before the release run (commit 719bbae).

4. Not run or not checked
-------------------------

R1b's finish, its sign-off extraction, the ECO and the full sign-off did
not run to the end, so R1 gives no figure for the correlation, the clock
report, power or any sign-off check.
