Release 1.0: clock network and power
====================================

This record measures the clock network and the power of release 1.0 (commit
255ceed, run C3) before any change for release 1.1. The power figures are
those of the power check of C3's full sign-off run, with its table of every
instance (power/instances.tsv, workload run, mode ``func``, typical corner,
sign-off extraction). The structure of the clock network comes from
``scripts/clock_network.tcl`` on C3's final database with sign-off's slow and
fast extraction, and ``scripts/power_breakdown.py`` joins the two. Its whole
output is runs/clock_power_1_0.txt.

1. Power by group
-----------------

The table below gives the power of the workload by group. The clock network
holds every cell that the clock passes through on its way from a clock port
to a register or SRAM clock pin, clock gates included.

.. table:: Power of release 1.0 by group (run C3, sign-off)

   =============  =======  ======  =====
   Group          Cells    mW      Share
   =============  =======  ======  =====
   Clock network  3,656    24.771  58.8%
   Flops          8,625    11.905  28.3%
   Logic          165,994  2.814   6.7%
   SRAM macros    8        2.618   6.2%
   Total                   42.108
   =============  =======  ======  =====

The groups equal the power check's own figures (``clock_power_mw`` 24.771,
``sequential_power_mw`` 11.905, ``combinational_power_mw`` 2.814,
``macro_power_mw`` 2.618). The logic count holds the fill and tap cells.

The next table gives the power by unit. A clock cell belongs to the unit
that holds most of the registers below it. A flat logic cell belongs to the
unit of the nearest named cell that it drives, or else that drives it, so
the logic column is an approximation.

.. table:: Power of release 1.0 by unit (mW)

   ===============  =====  =====  =====  =====  ======
   Unit             Clock  Flops  Logic  SRAM   Total
   ===============  =====  =====  =====  =====  ======
   u_labeling       7.861  3.952  1.356  2.429  15.598
   u_projection     4.407  2.615  0.304  --     7.326
   u_band           3.193  1.106  0.832  0.189  5.320
   u_pixel_delay    3.546  1.645  --     --     5.191
   u_test           2.243  1.345  0.016  --     3.604
   u_config         1.941  0.528  0.004  --     2.473
   u_control        0.313  0.169  0.207  --     0.689
   u_ring           0.386  0.200  0.021  --     0.607
   Others           0.880  0.344  0.073  --     1.297
   ===============  =====  =====  =====  =====  ======

2. The clock network
--------------------

The tree builder (OpenROAD's clock_tree_synthesis with a fanout of 8, a
cluster diameter of 50 um and a buffer every 100 um) builds one tree for the
clock gates and SRAMs of each clock, one for the registers on no gate, and
one below each clock gate. It then balances the trees' latencies with chains
of delay buffers in front of the gates. Every buffer that it chose is
``sg13g2_buf_16`` (45.4 um2, 17 fF input).

.. table:: Cells of the clock network of release 1.0 (core_clk)

   ===================================  =======  ==========  ======
   Cells                                Count    Area (um2)  mW
   ===================================  =======  ==========  ======
   Tree buffers below the gates         2,434    110,406     14.581
   Tree buffers above the gates         191      8,664       5.243
   Delay buffers above the gates        142      6,441       3.532
   Dummy loads                          460      4,615       0.327
   Clock gates (``sg13g2_slgcp_1``)     216      6,661       0.591
   Early SRAM clock buffers             20       472         0.338
   ===================================  =======  ==========  ======

The tree buffers count the roots of each tree (``clkbuf_0_*``), the leaf
buffers and the H-tree nodes. Of all 2,787 buffers of core_clk, 158 drive a
single load and only repeat a wire (3.2 mW), 1,787 drive two to four loads
(13.3 mW) and 842 drive five to eight (7.2 mW), so the tree holds about three
registers per buffer. The ring clock's network takes 0.16 mW, since the ring
runs at 25 MHz and its gates are mostly closed.

Of the 8,048 registers of core_clk, 7,778 sit behind one of 216 clock gates
and 270 behind none (u_band 108, u_config 96, u_labeling 21, u_ring 20, the
rest in the skid buffers, the class FIFO, the control and the reset
synchronizer). Of the 463 registers of ring_clk, 376 sit behind 9 gates. The
gates are placed beside their registers: half of them lie within 12 um of
their registers' centre. Their branches are large, however, because the
registers of one gate spread over most of a unit. The largest are listed
below, the rest in runs/clock_power_1_0.txt.

.. table:: Largest gated branches of release 1.0 (slow corner)

   ==========================================  =========  =====  ========  ===========  ===========
   Gate                                        Registers  Cells  Box (um)  Latency min  Latency max
   ==========================================  =========  =====  ========  ===========  ===========
   u_test.u_weight_gate                        1,048      301    777x469   2.528        2.677
   u_labeling.u_table.u_state_gate             496        114    989x227   2.521        2.669
   u_labeling.u_records.u_pipe_gate            417        125    1044x355  2.506        2.659
   u_projection.u_coef_gate                    240        110    411x408   2.697        2.847
   u_projection.u_s7_gate                      187        50     814x224   2.697        2.730
   u_labeling.u_stage_gate                     179        75     717x337   2.628        2.663
   ==========================================  =========  =====  ========  ===========  ===========

The 32 weight-table gates of u_config drive 480 clock cells for 1,024
registers, since each entry's 32 registers lie across 550 x 400 um, and the
weight table is written only at configuration.

A core_clk register lies 15 to 23 cells from the clock port (18 to 20 for
most). The mean path holds 2.0 tree roots, 11.0 tree buffers, 1.3 leaf
buffers, 4.0 delay buffers and one gate.

3. Where the spread comes from
------------------------------

The table below gives the register latencies of core_clk at both corners.

.. table:: core_clk register latency of release 1.0 (sign-off extraction)

   ======  =====  =====  =====  ======
   Corner  Mean   Min    Max    Spread
   ======  =====  =====  =====  ======
   Slow    2.734  2.292  3.298  1.005
   Fast    1.221  1.042  1.453  0.411
   ======  =====  =====  =====  ======

Inside one gate's branch the registers lie within 0.15 ns of each other, and
the registers on no gate within 0.33 ns. The spread lies in front of the
gates: their clock pins are reached between 1.52 and 2.81 ns at the slow
corner, while the branches below them take 0.45 to 1.14 ns. The earliest
registers sit behind ``u_projection.u_reciprocal.u_s4_gate`` (2.292 ns, one
delay buffer on the path) and the fetch's hold gates (2.32 to 2.43 ns). The
latest sit behind ``u_config.u_threshold_gate`` (3.298 ns), whose path holds
nine delay buffers, behind ``u_test.u_s9_gate`` (3.20 ns) and behind the
first five stages of the pixel delay line (3.02 to 3.16 ns). The builder
clusters the gates of the whole clock in groups of up to four over up to
1,569 um, builds each gate's branch before it knows the gate's place in that
tree, and balances the branches' different depths with whole buf_16 delay
buffers. Its balance misses by up to half a nanosecond in both directions,
and every delay buffer toggles at the full clock rate in front of its gate.

4. What follows for release 1.1
-------------------------------

- The tree buffers below the gates take 14.6 mW, since every one is a buf_16.
  Leaf buffers sized to eight registers and a few branch buffers would drive
  the same loads.
- The 142 delay buffers and the trunk in front of the gates (8.8 mW) toggle
  every cycle. Balancing belongs below the gates, where a closed gate stops
  it.
- The spread comes from balancing gates of different depths after the fact.
  A network whose branches have the same number of levels, balanced by
  measuring each branch's latency, removes it.
- The flops themselves take 11.9 mW, about 1.4 uW each. The pipeline's
  gates pass 66% of the clock edges on the workload, and the registers on no
  gate take every edge.
- A power estimate on the placed database that gives each cell the activity
  of the workload (``scripts/power_estimate.tcl``, a new tree's cells taking
  the activity of the gate above them) gave C3's clock tree stage 24.9 mW of
  clock power, and the final database with sign-off's typical extraction
  25.1 mW against sign-off's 24.77, so clock networks can be compared at the
  tree stage.
