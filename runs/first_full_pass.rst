.. ============================================================================
.. first_full_pass.rst    Run F1, the frozen RTL to GDS and sign-off
.. ============================================================================

First full pass (run F1)
========================

1. Run
------

Run F1 took the frozen RTL (commit 3d79b1b, RTL of b5634d5) from an empty
build folder through ``make signoff THREADS=8``: synthesis, floorplan, scan,
placement, clock tree, global and detailed routing, the finish stage, GDS,
the project's own checks and a full ``signoff run`` in both modes. It had no
ECO stage. The flow took 85 minutes to GDS and the sign-off run 97 minutes,
most of it in DRC.

.. table:: Stage times of run F1

   ==================  ==========  ==========================================
   Stage               Time        Result
   ==================  ==========  ==========================================
   Synthesis to        9 min       58,370 cells placed, WNS 0.000 ns with
   placement                       ideal clocks
   Clock tree          6 min       WNS -0.269 ns, hold -0.025 ns
   Global route        7 min       no overflow, WNS -0.046 ns, hold +0.034 ns
   Detailed route      41 min      0 violations after 5 iterations, 19
                                   antenna nets
   Finish              21 min      19 antenna nets repaired and routed again,
                                   WNS -0.218 ns on the flow's extraction
   GDS                 15 s        667,027 instances
   Sign-off            97 min      SIGNOFF FAIL, six checks
   ==================  ==========  ==========================================

2. Sign-off
-----------

Every check of the functional, netlist, timing and layout groups ran. DRC
(0 violations), LVS, equivalence, the RTL comparison, gate-level simulation,
power (39.8 mW on the workload), the supply grid and IR drop (1.2 mV, 0.10%)
passed. The failures were these:

.. code-block:: text

   FAIL  antenna   net25692 on Metal3 at fanout25656/A (ratio 251.55, at most 200.00)
   FAIL  crossings 24018 crossings with no [[crossing]] entry
   FAIL  slack     setup/func/slow_1p08V_125C: -0.38445 ns, u_test.s12_bundle[27] to
                   u_labeling.north_east_root[1]; 9 of 17398 endpoints miss, by 2.666 ns in all
                   hold/func/fast_1p32V_m40C: -0.004524 ns, u_labeling.s15_beat[6] to
                   u_cls_fifo.g_entry[2].data[6]; 1 endpoint
   FAIL  clocks    slew/func/typ_1p20V_25C: 240.25 ps (at most 150),
                   u_band.u_fetch.capture[2]/CLK; 4 of 8317 pins over
   FAIL  electrical slew/func/slow_1p08V_125C: 38 pins over; worst
                   u_config.g_weight[19].u_gate.u_cell/GATE 1.144 ns (at most 1)
                   capacitance/func/slow_1p08V_125C: 18 pins over; worst
                   u_band.u_band_2.u_sram/A_DOUT[39] 96.07 fF (at most 64)
   ERROR record    runs/signoff.csv has no row for alsephina_mos
   OPEN  goals     bench_throughput_pct 99.83, bench_latency_cycles 19 (pending rows)

3. Causes and fixes
-------------------

The flow's own extraction after the finish stage gave -0.218 ns on the
worst path, against -0.384 ns in sign-off. Sign-off extracts with the kit's
cut resistances of 20 ohms for Via1 to Via4, while the flow's wire estimate
uses the platform's 2 ohms, so every stage before sign-off saw the routed
paths as faster than they are. The setup misses, the slew and capacitance
misses on long nets and SRAM outputs, and the hold miss of 4.5 ps are
therefore left to an ECO stage that starts from the sign-off extraction of
the routed block (``flow/eco.tcl``). It runs ``repair_design`` and setup
and hold repair on those parasitics and routes only the changed nets again.
On the database of this run it changed 1,377 nets, reached 0 router
violations after four iterations and cleared 4 antenna violations in one
more round.

The four slow clock pins belong to registers that the tree builder hung on
trunk nets, hundreds of microns from their driver
(``u_band.u_refill.framing`` on ``clknet_4_8_0_core_clk_regs``, 0.75 mm away).
The ECO stage moves every register whose clock slew exceeds 150 ps at the
slow corner to the nearest leaf net of its tree that is under the fanout
limit.

The crossings had no entries. They are now listed with their schemes: the
Gray pointers and the read-return toggles as synchronizers, the FIFO words
and the held read data as qualified by them, each reset as a reset in
``func`` and as bypassed in ``shift``. ``signoff run --only crossings`` on
this run's database then passed 8 of 8 items.

The two goals were met by the RTL change that stops a full refill buffer
from stalling the pipeline (the specification, section 4.1), which the
next run carries.
