Clock trees and the early SRAM clock
====================================

1. Runs
-------

The tree was built on the placed block at LABELS = 96 by ``flow/clock_tree.tcl``
(``make clock_tree``), which also hangs the SRAM clock pins, reads the
constraints again with propagated clocks and repairs setup and hold at both
corners. The runs below are named as in the run table. Figures come from the
stage's own timing report and from ``scripts/clock_report.tcl``, which
measures each register's latency mid-way between early and late, as the port
budgets count it, with the placement estimate of the wires.

.. table:: Runs of the clock tree stage

   =====  ==========================================================  ===================================
   Run    Change                                                      Outcome
   =====  ==========================================================  ===================================
   T1     first tree, no SRAM clock and no repair                     setup WNS -0.48 ns, skew 0.70 ns
   T2     SRAM clock on the nearest node within 0.1 ns, then repair   passed, routing stopped later
   T3     SRAM clock restricted to nodes within 300 um                failed, SRAM pins 0.60 ns off
   T4     as T3, widening the search until a node fits                failed, 0.11 ns off after 3 rounds
   T5     repeaters every 300 um from an early node                   passed, 0.043 ns off in round 2
   T6     T5 on the placement with port buffers                       passed, carried to routing
   =====  ==========================================================  ===================================

2. Tree
-------

The tree builder takes ``sg13g2_buf_4``, ``_8`` and ``_16`` with a
``_16`` root, clusters leaves of at most 8 sinks within 50 um and puts a
buffer every 100 um on long runs, so that no clock net exceeds the kit's
fanout of 8. In T1 it used ``sg13g2_buf_16`` for almost every stage (2,824
cells) and inserted 138 delay buffers to balance the 225 clock gates
against the ungated registers. The slowest branch was traced from the port:

.. code-block:: text

   clkbuf_0_core_clk/A                             (1240.1  883.0)  slow 0.406
   clkbuf_1_0_3_core_clk/A                         ( 746.5  771.7)  slow 1.085
   delaybuf_98_core_clk/A .. delaybuf_94_core_clk  ( 750.7  655.8)  slow 1.766 .. 2.291
   u_pixel_delay.g_stage[1].u_stage_gate.u_cell    ( 661.5  684.5)  slow 2.532
   clkbuf_4_5__f_u_pixel_delay.g_stage[1]...       ( 687.3  489.0)  slow 3.166
   u_pixel_delay.g_stage[1].fields[10]/CLK         ( 737.7  429.3)  slow 3.274

The root sits at the centre of the sinks, 1.24 mm from the west-edge port,
which costs 0.41 ns before the first buffer, and each gated branch has four
levels below its gate. This sets the insertion delay of about 3 ns at the
slow corner. A tree of ``sg13g2_buf_8`` alone (diameter 100 um, 150 um
between buffers) gave a later mean (3.24 ns) with the same spread, and
``-balance_levels`` changed nothing, so the first settings were kept.

The builder drives a small gated branch from a single buffer when the gate
has up to 16 registers, which exceeds the fanout limit. Three such nets came
out of T2 (``clkbuf_0_u_pri_skid.head_clk`` and two more, 16 loads each).
The stage now clones such a buffer on its own input and gives each clone
the next eight loads from west to east, so the branch keeps one stage of
delay.

3. Early SRAM clock
-------------------

The twelve SRAM clock pins (A_CLK, and B_CLK on the two-port macros) are
disconnected before the tree is built, and each macro then gets an
``sg13g2_buf_8`` beside its pins, fed from a tree node whose latency is about
0.8 ns below the register mean at the slow corner. The choice of node
decided most of the runs.

In T2 the nearest node within 0.1 ns of the target was taken, wherever it
was. The stage delay was measured and the choice made again, and the pins
ended 0.74 to 0.82 ns ahead, which passed. On the next placement the same
rule left 0.15 ns in all three rounds. T3 limited the nodes to 300 um from
the pins, and T4 widened that limit until a node fitted:

.. code-block:: text

   T3  u_labeling.u_record_1.u_sram  node clknet_0_u_test.s11_clk  2.630 ns, pins at 2.756 ns
       SRAM clock round 3: worst 0.600 ns from the target
   T4  u_band.u_band_1.u_sram        from delaynet_76_core_clk  at 2.028 ns, pins at 2.651 ns
       SRAM clock round 3: worst 0.106 ns from the target

The cause is the layout of the tree. Near band 1 and record 1 every node is
already later than the target (the earliest within 600 um of band 1 is at
2.088 ns against 2.03 ns needed), and a node early enough lies up to 900 um
away. Its wire to the macro's buffer added up to 0.6 ns, which changed with
every choice, so the rounds did not settle.

Since T5 a node at any distance is fed to the macro through repeaters no
more than 300 um apart. Every stage then takes about the same delay
(measured 0.11 to 0.18 ns), so latency plus stages predicts the pins well,
and the second round converged:

.. code-block:: text

   u_band.u_band_1.u_sram  from clknet_3_6_1_core_clk  at 1.661 ns, 3 stages, pins at 2.152 ns
   SRAM clock round 2: worst 0.043 ns from the target

4. Figures of the tree
----------------------

The figures of T6 after the repair and legalization, with the placement
estimate, are given below. They are the output of
``scripts/clock_report.tcl`` on ``build/flow/9_clock_tree.odb``. The port
registers are those that take data from, or give data to, a stream or ring
port, and their offset is the largest distance of one of them from the mean
of all registers.

.. table:: Latency and skew in run T6 (ns)

   ==========  ======  ==========  =====  =====  =====  ======  =====  ========  ================
   Clock       Corner  Registers   Mean   Min    Max    Spread  SD     Port off  SRAM offset
   ==========  ======  ==========  =====  =====  =====  ======  =====  ========  ================
   core_clk    slow    7,854       2.991  2.555  3.285  0.730   0.115  0.381     -0.858 to -0.777
   core_clk    fast    7,854       1.587  1.246  1.759  0.513   0.064  0.303     -0.414 to -0.280
   ring_clk    slow    463         0.926  0.894  0.967  0.073   0.012  0.040
   ring_clk    fast    463         0.425  0.403  0.463  0.061   0.011  0.038
   ==========  ======  ==========  =====  =====  =====  ======  =====  ========  ================

On the global routes of the next stage the core insertion delay falls to
2.731 ns (slow) and 1.317 ns (fast), the port registers lie within 0.181 ns
of the mean, and the SRAM pins are 0.750 to 0.973 ns ahead at the slow
corner. The tree holds 3,274 cells, the SRAM buffers and repeaters included.

5. Timing after the tree
------------------------

The constraints are read again once the tree stands, so that the port
budgets count from the mean register arrival, and setup and hold are then
repaired at both corners with a hold margin of 0.05 ns. The figures of the
stage are given below.

.. table:: Timing before and after the tree (ns)

   =====================  =============  =============  =============
   Item                   Placed, T6     T2             T6
   =====================  =============  =============  =============
   Setup WNS, slow        0.000          -0.153         -0.269
   Setup TNS, slow        0.000          -0.991         -0.458
   Hold WNS               -0.342 ideal   -0.022         -0.025
   Hold buffers           0              1,065          1,045
   Cells                  58,370         n/a            62,699
   Cell area (um2)        995,180        n/a            1,145,095
   =====================  =============  =============  =============

About 1,150 hold endpoints fail once the clocks are propagated. The worst of
them are scan data inputs (SCD) between neighbours of a chain, which see the
skew of the tree with no logic between the flops. The worst setup path after the tree enters at
``dsc_tready`` and passes 12 gates into ``u_labeling.u_queue.dsc_room``,
captured 0.4 ns before the mean:

.. code-block:: text

   Startpoint: dsc_tready (input port clocked by core_clk)
   Endpoint: u_labeling.u_queue.dsc_room$_DFF_PN1_
                              4.500    7.798 ^ input external delay
                             10.786   data arrival time
                              2.587   10.920   clock network delay (propagated)
                             -0.492   slack (VIOLATED)

That port does not go straight to a register, against section 17.3 of the
specification, so it needs an RTL change. The stage takes 5 to 6 minutes on
3 threads (337 s in T6), of which the tree builder takes about one.

6. Not checked
--------------

The clock-pin slew at the typical corner and the port registers' skew by
sign-off's own measure are judged in the sign-off run. The tree's skew of
0.73 ns at the slow corner is larger than a block of this size needs, and
the gated branches are not balanced against each other beyond the builder's
delay buffers.
