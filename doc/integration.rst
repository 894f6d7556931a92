.. ============================================================================
.. integration.rst    Hard macro integration at the top level
.. ============================================================================

======================================
Alsephina-MOS integration datasheet
======================================

1. Block
========

``alsephina_mos`` is one flat hard macro on IHP SG13G2, 2388.0 um wide and
1492.5 um high, with eight SRAM macros inside. The core clock
``core_clk`` runs at 120 MHz (8.333 ns) and the register ring's clock
``ring_clk`` at 25 MHz (40 ns), asynchronous to each other. The block's
function, ports and registers are given in the Alsephina-MOS block
specification and the Alsephina-MOS interface specification. This datasheet
gives what the top level needs to place, connect, time and test the macro.

Every figure below comes from run R16 of release 1.2 unless its row or
sentence names another run (release runs record of release 1.2). Run R16's
layout is ``make`` with 8 threads, built in steps in one build folder. Run
R12 is ``make`` from an empty build folder. Run R14 is ``make`` at commit
8d609ac in R12's folder, which redid the stages from the clock tree stage
on and kept R12's synthesis to placement, whose inputs had the same
content. Run R15 is ``make`` at commit 0f8c1c5 in the same folder, which
redid only the ECO, and run R16 is ``make`` at commit b39a698 in the same
folder, which redid global routing and every stage after it. ``make`` from
an empty build folder at commit 3543134 later wrote the same final
database, byte for byte. R16's views, the project's own checks and the
full sign-off come from ``make signoff THREADS=8`` over that build folder.
That sign-off gave SIGNOFF PASS, with 30 checks passed and frozen, levels,
faults and record not applicable, and the slack below. Release 1.0's
figures (run C3) are in this file at commit 255ceed, and release 1.1's (run
R3) at commit 9d4d0ab.

The behaviour in sections 9 and 10 is that of release 1.2, whose repaired
RTL run R16 lays out.

.. table:: Slack of run R16 by mode and corner

   =====  ===============  ============  ============
   Mode   Corner           Setup         Hold
   =====  ===============  ============  ============
   func   slow_1p08V_125C  +0.345 ns     +0.223 ns
   func   typ_1p20V_25C    +1.757 ns     +0.118 ns
   func   fast_1p32V_m40C  +2.456 ns     +0.058 ns
   shift  slow_1p08V_125C  +1.731 ns     +0.223 ns
   shift  typ_1p20V_25C    +4.350 ns     +0.118 ns
   shift  fast_1p32V_m40C  +5.863 ns     +0.058 ns
   =====  ===============  ============  ============

Setup counts setup, recovery and output setup, and hold counts hold, removal
and output hold. The worst setup path ends at
``u_labeling.north_east_root[5]$_DFF_PN0_/D``. No pin is over its slew,
capacitance or fanout limit at any corner. The clock slew at the registers
is 47.6 ps at most, at the typical corner where sign-off's clock check
measures it. DRC, LVS and the antenna check passed on the GDS of section 2.

2. Views
========

``make views`` writes the views below into build/views from the routed
database build/flow/final.odb and its GDS. It starts no stage of the flow, so
a routed database copied into build/flow serves as well as one that the flow
made. The abstract and the two timing models are committed under views/ with
a header line that names their generator, and sign-off's ``rebuilt`` check
compares them with the ones that ``make signoff`` writes. The other views are
built and never committed.

.. table:: Views

   ===========  =======================================  ====================================================
   View         File                                     Content
   ===========  =======================================  ====================================================
   Layout       build/views/alsephina_mos.gds            The streamed layout that sign-off checks
   Abstract     views/alsephina_mos.lef                  Pins with antenna areas, supply straps, obstructions
   Timing       views/alsephina_mos_slow_1p08V_125C.lib  Model at the slow corner, mode ``func``
   Timing       views/alsephina_mos_fast_1p32V_m40C.lib  Model at the fast corner, mode ``func``
   Netlist      build/views/alsephina_mos.v              Final netlist
   Netlist      build/views/alsephina_mos.pg.v           Final netlist with VDD and VSS
   Parasitics   build/views/alsephina_mos_CORNER.spef    Routed parasitics at each corner
   Constraints  build/views/alsephina_mos.MODE.sdc       Constraints of ``func`` and ``shift``
   ===========  =======================================  ====================================================

The parasitics are sign-off's extraction of the same layout when it is present
and newer than the database (``make signoff`` makes it first). Otherwise the
block is extracted in the session with the platform's nominal rules, and both
corners get that one extraction. build/views/parasitics.txt says which was
used. The views of run R16 were written by ``make views
VIEWS_PARASITICS=build/signoff-views/parasitics`` from the final database and
its GDS, on sign-off's extraction of that database (``signoff run --only
parasitics --out build/signoff-views``), the two steps that ``make signoff``
takes before its full run. They were committed, and ``make signoff`` over
R16's build wrote them again byte for byte equal.

The constraints of each mode are the block's own, read in a session with both
corners and their parasitics and written out whole. The port budgets then
name the register that stands for the mean clock arrival (section 8), and the
clock ports have no driver, because the top drives them from its own tree.

2.1 Timing models
-----------------

Each model is written by OpenSTA's ``write_timing_model`` in a session of its
own with only its corner loaded, on the routed parasitics and the functional
constraints. With both corners loaded, the fast model would take the slow
corner's clock-to-output. No port has a driver while the model is written,
so setup and hold carry no driver delay and the insertion delay counts from
the clock pin. Each data input keeps the slew that the specification's
driver (``sg13g2_buf_2``) gives it in sign-off, and the first gates inside
are timed at that slew.

A model holds, for each input, one setup and one hold value against its
clock, and for each output a clock-to-output table over the output load.
OpenSTA writes the latest clock-to-output only, so each output has a second
arc with the shortest one, marked with an always-true ``sdf_cond`` so that
OpenSTA keeps both. Timing takes the later arc for setup and the earlier one
for hold. Each clock pin carries the minimum and maximum insertion delay of
its tree as ``min_clock_tree_path`` and ``max_clock_tree_path``. VDD and VSS
are ``pg_pin`` groups on the library's voltage map. The models hold no
derate and no clock uncertainty, which the top applies.

The resets have recovery arcs only. The block's constraints leave removal
unchecked, because the synchronizers decide the release edge, so the models
have no removal arc.
There is no model of mode ``shift``. A top that times scan shift uses the
netlist, the parasitics and the ``shift`` constraints.

2.2 View check
--------------

``make views-check`` reads the abstract and each model back, checks that
their pins and directions agree, and times a wrapper that holds only the
macro. The same port budgets, drivers and loads are applied to the routed
block with its parasitics, and port by port the setup and hold of each input
and the longest and shortest clock-to-output of each output must agree within
1% or 5 ps. The budgets of the check count from the edge at the clock pin,
because that is the only reference that a model has. ``make views-check-bad``
must see the check reject a model whose clock-to-output of ``cls_tvalid`` is
100 ps longer, and the abstract step reject a pin moved to TopMetal2 and an
abstract in which ``pri_tvalid`` has no antenna data. Both targets run in
``make signoff``.

The view check in the sign-off of run R16 gave the figures below.

.. table:: View check of run R16

   ===============  =======  =====================  ==================  ======================
   Corner           Figures  Untimed on both sides  Largest difference  Port and figure
   ===============  =======  =====================  ==================  ======================
   slow_1p08V_125C  484      10                     4.1 ps              ring_in_data[31], hold
   fast_1p32V_m40C  484      10                     2.3 ps              ring_in_data[31], hold
   ===============  =======  =====================  ==================  ======================

Every one of the 968 figures lies within its bound, and the three failing
cases were rejected. The model with the longer ``cls_tvalid`` differed from
the block by 99.9 ps at the slow corner, against at most 25.8 ps, the
abstract step found ``cls_tvalid`` on TopMetal2, and it reported ``LEF FAIL
pri_tvalid has no antenna data`` for the abstract without that pin's
antenna data. The ten untimed figures at each corner are setup and hold of
``cur_tdata[31:30]``, which nothing reads (block specification, section 2),
the removal of each reset against its own clock, and setup and hold of each
reset against the other clock, since neither reset clears a flop of the
other domain (section 9).

3. Pins
=======

Every signal pin lies on the die edge, on Metal3 on the west and east edges
and on Metal4 on the north and south edges, each on a routing track. The
tables are written from views/alsephina_mos.lef by doc/pin_table.py, which
rewrites them between the marker lines below.

.. pin tables begin

.. Written by doc/pin_table.py from views/alsephina_mos.lef.

The west edge holds 106 pins, each 1.00 x 0.20 um (x by y). Positions are the
pin centres in y, from the block's lower left corner.

.. table:: Pins on the west edge

   ===============  =========  ======  ================  ==========
   Pins             Direction  Layer   Position (um)     Pitch (um)
   ===============  =========  ======  ================  ==========
   pri_tvalid       input      Metal3  247.38            --
   pri_tready       output     Metal3  249.90            --
   pri_tdata[63:0]  input      Metal3  252.42 to 411.18  2.52
   pri_tuser        input      Metal3  413.70            --
   pri_tlast        input      Metal3  416.22            --
   core_rst_n       input      Metal3  684.18            --
   core_clk         input      Metal3  689.22            --
   cur_tvalid       input      Metal3  762.30            --
   cur_tready       output     Metal3  764.82            --
   cur_tdata[31:0]  input      Metal3  767.34 to 845.46  2.52
   cur_tuser        input      Metal3  847.98            --
   cur_tlast        input      Metal3  850.50            --
   ===============  =========  ======  ================  ==========

The north edge holds 103 pins, each 0.20 x 1.00 um (x by y). Positions are the
pin centres in x, from the block's lower left corner.

.. table:: Pins on the north edge

   ===================  =========  ======  ================  ==========
   Pins                 Direction  Layer   Position (um)     Pitch (um)
   ===================  =========  ======  ================  ==========
   ring_clk             input      Metal4  169.44            --
   ring_rst_n           input      Metal4  172.32            --
   ring_in_valid        input      Metal4  175.20            --
   ring_in_data[31:0]   input      Metal4  178.08 to 267.36  2.88
   ring_out_valid       output     Metal4  270.24            --
   ring_out_data[31:0]  output     Metal4  273.12 to 362.40  2.88
   dsc_tvalid           output     Metal4  542.88            --
   dsc_tready           input      Metal4  545.76            --
   dsc_tdata[31:0]      output     Metal4  548.64 to 637.92  2.88
   dsc_tlast            output     Metal4  640.80            --
   ===================  =========  ======  ================  ==========

The east edge holds 20 pins, each 1.00 x 0.20 um (x by y). Positions are the
pin centres in y, from the block's lower left corner.

.. table:: Pins on the east edge

   ===============  =========  ======  ==================  ==========
   Pins             Direction  Layer   Position (um)       Pitch (um)
   ===============  =========  ======  ==================  ==========
   cls_tvalid       output     Metal3  1085.70             --
   cls_tready       input      Metal3  1088.22             --
   cls_tdata[15:0]  output     Metal3  1090.74 to 1128.54  2.52
   cls_tuser        output     Metal3  1131.06             --
   cls_tlast        output     Metal3  1133.58             --
   ===============  =========  ======  ==================  ==========

The south edge holds 20 pins, each 0.20 x 1.00 um (x by y). Positions are the
pin centres in x, from the block's lower left corner.

.. table:: Pins on the south edge

   =============  =========  ======  ================  ==========
   Pins           Direction  Layer   Position (um)     Pitch (um)
   =============  =========  ======  ================  ==========
   scan_en        input      Metal4  319.68            --
   scan_mode      input      Metal4  325.44            --
   scan_in[8:0]   input      Metal4  331.20 to 377.28  5.76
   scan_out[8:0]  output     Metal4  383.04 to 429.12  5.76
   =============  =========  ======  ================  ==========

.. pin tables end

4. Supplies and grid
====================

The block has one supply, VDD at 1.2 V nominal, and its ground VSS. Both are
pins on TopMetal1 straps that run across the core from south to north. Inside
the block, Metal1 rails under every row reach the TopMetal1 straps through
stacked vias, Metal5 straps run east to west over the whole core and join
TopMetal1 at every crossing, and a Metal5 grid over each SRAM crosses the
macros' Metal4 supply pins (VDD!, VDDARRAY! and VSS!, all on VDD or VSS).

.. table:: Supply straps

   =====================  ======================================================
   Item                   Value
   =====================  ======================================================
   Pin layer              TopMetal1
   Straps                 31 of VDD and 31 of VSS, in pairs, VSS to the west
   Strap width            2.2 um
   Pitch of a pair        75.6 um
   Gap VSS to VDD         4.0 um
   Extent                 About y 14.9 to 1478.2 um
   First pair             VSS at x 43.74 um, VDD at x 49.94 um (west edges)
   Metal5 core straps     1.2 um wide, every 14 rows (52.92 um)
   Metal5 SRAM grid       2.0 um wide at 15 um pitch over each macro
   =====================  ======================================================

The top must connect every TopMetal1 strap of both nets from TopMetal2 by
TopVia2, at crossings spread along each strap. Sign-off fed the block at all
of its TopMetal1 pins when it measured the block's drop, so a strap that the
top leaves open, or feeds at one end only, adds drop that section 6 does not
count.

5. Layers
=========

The abstract obstructs Metal1 to Metal5 and TopMetal1 over the whole block,
so the top routes no signal and no supply across it on those layers.
TopMetal2 carries nothing of the block and is free over its whole area for
the top's supply grid and its routes. The pins on TopMetal1 lie inside the
TopMetal1 obstruction, so the top reaches them only by TopVia2 from above.

5.1 Antenna data
----------------

Every signal pin whose net reaches a cell inside the block carries the
antenna areas of the cell pins on that net, written as the kit's cell LEF
writes them and given on the layer of the pin (for example
``ANTENNAGATEAREA 0.1092 LAYER Metal3 ;`` under ``ANTENNAMODEL OXIDE1``). An
input carries the summed gate area of every cell input on its net. An output
carries the diffusion area of its driver (``ANTENNADIFFAREA``) and would also
carry the gate area of any other cell input on its net. The diffusion area of
an antenna diode on a pin net would be added in the same way, but no pin net
of run R16 holds a diode or a second cell on an output. The areas are the
values of the kit's cell LEF, summed over run R16's final database by
flow/views/lef.tcl, and its read-back check recomputes them and rejects a pin
that lacks them.

The table below gives the areas of run R16's abstract by group of pins.

.. table:: Antenna areas of the signal pins

   ==========  ===============  ========================  =====  ================================================
   Gate (um2)  Diffusion (um2)  Cells on the net          Count  Pins
   ==========  ===============  ========================  =====  ================================================
   0.1092      --               one sg13g2_dlygate4sd3_1  103    pri_tdata[63:0], pri_tuser, pri_tlast,
                                                                 cur_tdata[29:0], cur_tuser, cur_tlast,
                                                                 scan_in[4:0]
   0.1807      --               one sg13g2_buf_1          38     pri_tvalid, cur_tvalid, cls_tready,
                                                                 dsc_tready, core_rst_n, ring_rst_n,
                                                                 ring_in_valid, ring_in_data[30:0]
   0.2132      --               one sg13g2_buf_2          3      scan_in[8], scan_in[6:5]
   0.3146      --               one sg13g2_buf_4          3      scan_en, scan_mode, scan_in[7]
   0.3614      --               two sg13g2_buf_1          1      ring_in_data[31]
   1.4508      --               one sg13g2_buf_16         2      core_clk, ring_clk
   --          0.7086           sg13g2_buf_1 as driver    97     Every output
   --          --               None                      2      cur_tdata[31:30]
   ==========  ===============  ========================  =====  ================================================

The top's antenna check therefore sees the gates and drivers behind each pin,
and the top places a diode only where that check asks for one.
``cur_tdata[31:30]``, which nothing reads, reach no cell and carry no antenna
data. The abstract gives no partial metal area, so the top's check does not
count the block's wire on a pin net. That wire passed the antenna check of the
block's sign-off, and the item stays open in section 14.

6. Static IR drop
=================

The static IR drop on each rail is at most 3% of the supply from the top's
supply to every cell, and the block and the top share it (specification
section 17.4). The table gives the block's share from its pins inward and
what is left for the top from its supply to the block's TopMetal1 pins.

.. table:: IR drop budget at 1.2 V

   ==============================  ===============  ============
   Share                           Drop             Run
   ==============================  ===============  ============
   Limit, each rail                3%, 36 mV        --
   Block, pins to cells            0.09%, 1.04 mV   R16 sign-off
   Top, supply to block pins       2.91%, 34.96 mV  R16 sign-off
   ==============================  ===============  ============

The block's figure is the larger rail's in run R16's sign-off, static, with
each rail fed over its 31 TopMetal1 pin shapes, on the workload's power of
28.6 mW. VDD drops by 0.087% (1.04 mV) and VSS by 0.0778% (0.93 mV).

7. Clocks
=========

Each clock pin drives the clock network of the block specification, section
15.2: a trunk of ``sg13g2_buf_16`` to the clock gates, a balanced branch
below each gate, and the SRAM clock pins about 0.8 ns ahead of the registers
at the slow corner. The table gives the insertion delay from the clock pin
to the registers at each corner, as scripts/clock_report.tcl measures it on
run R16's final database with sign-off's extraction of each corner
(``make clock-report``). The latency of a register is taken midway between
early and late, with the sign-off driver (``sg13g2_buf_8``) at the pin and
the 5% derates. Spread is the latest register less the earliest, and port
registers are those that take data from or give data to a stream or ring
port.

.. table:: Clock insertion and skew of run R16

   ========  ===============  =======  =======  =======  =======  ================  ==============
   Clock     Corner           Mean     Min      Max      Spread   Port registers    SRAM pins
   ========  ===============  =======  =======  =======  =======  ================  ==============
   core_clk  slow_1p08V_125C  1.934    1.800    2.168    0.368    within 0.052      -0.846 to
                                                                                    -0.747
   core_clk  fast_1p32V_m40C  0.891    0.831    0.996    0.165    within 0.029      -0.398 to
                                                                                    -0.263
   ring_clk  slow_1p08V_125C  1.040    0.982    1.156    0.174    within 0.113      --
   ring_clk  fast_1p32V_m40C  0.452    0.428    0.494    0.066    within 0.042      --
   ========  ===============  =======  =======  =======  =======  ================  ==============

Times are in ns. The port registers lie within the given distance of the mean
of all registers, and the SRAM clock pins are given as their offset from that
mean. Sign-off's clock check counts the registers at the scan ports as port
registers too (282 of ``core_clk``), and finds the farthest,
``u_band.u_fetch.g_hold[1].word_data[5]$_DFF_P_``, 0.158 ns from the mean of
``core_clk`` at the slow corner, within its limit of 0.5 ns.

The offset of each SRAM macro's clock pins from the register mean is given
below. The A and B clock pins of a two-port macro lie within 1 ps of each
other, and the table gives the offset of A_CLK.

.. table:: SRAM clock pins of run R16

   ================================  ============  ===============  ===============
   Macro                             Clock pins    slow_1p08V_125C  fast_1p32V_m40C
   ================================  ============  ===============  ===============
   ``u_band.u_band_0.u_sram``        A_CLK         -0.780           -0.287
   ``u_band.u_band_1.u_sram``        A_CLK         -0.803           -0.296
   ``u_band.u_band_2.u_sram``        A_CLK         -0.795           -0.292
   ``u_band.u_band_3.u_sram``        A_CLK         -0.803           -0.297
   ``u_labeling.u_line.u_sram``      A_CLK, B_CLK  -0.846           -0.398
   ``u_labeling.u_record_0.u_sram``  A_CLK, B_CLK  -0.749           -0.267
   ``u_labeling.u_record_1.u_sram``  A_CLK, B_CLK  -0.748           -0.353
   ``u_labeling.u_record_2.u_sram``  A_CLK, B_CLK  -0.748           -0.263
   ================================  ============  ===============  ===============

Times are in ns. At the slow corner the SRAM clock pins are 0.747 to
0.846 ns ahead of the register mean, within 0.1 ns of the 0.8 ns of section
15.2 of the block specification.

The timing models give the insertion delay without the driver and without
derates, as their clock tree path arcs.

.. table:: Insertion delay in the timing models of run R16

   ========  ===============  ===================  ===================
   Clock     Corner           Minimum, rise/fall   Maximum, rise/fall
   ========  ===============  ===================  ===================
   core_clk  slow_1p08V_125C  1.050 / 1.059        2.158 / 2.030
   core_clk  fast_1p32V_m40C  0.476 / 0.486        1.000 / 0.955
   ring_clk  slow_1p08V_125C  0.935 / 0.918        1.142 / 1.080
   ring_clk  fast_1p32V_m40C  0.409 / 0.401        0.493 / 0.467
   ========  ===============  ===================  ===================

Times are in ns. The minimum of ``core_clk`` is that of the early SRAM clock
pins.

The top's tree must reach each clock pin early enough that the block's
registers are clocked together with the top's registers at its interfaces,
that is, by the mean insertion delay ahead of them.

8. Port budgets
===============

The block is built to the specification's port budgets (specification
section 18.1), which leave the outside delay below to the top at the slow
corner.

.. table:: Port budgets in ``func``

   ==============================  ==========  ==============
   Ports                           Clock       Outside delay
   ==============================  ==========  ==============
   cur_* (stream in)               core_clk    3.3 ns
   pri_* (stream in)               core_clk    4.2 ns
   cls_* (stream out)              core_clk    3.3 ns
   dsc_* (stream out)              core_clk    4.5 ns
   ring_in_*, ring_out_*           ring_clk    16 ns
   scan_in[7:0], scan_out[7:0]     core_clk    3.333 ns
   scan_in[8], scan_out[8]         ring_clk    16 ns
   ==============================  ==========  ==============

The outside delay of an input is the latest arrival after the clock edge, and
that of an output the time that the top needs before the next edge. Both count
from the mean clock arrival at the block's registers, not from the clock pin,
and the earliest arrival is 0 ns from that reference. In the constraints of
build/views the reference is the clock pin of the register nearest the mean
at both corners, given as ``-reference_pin``. In run R16 these are
``u_config.g_weight[2].weight[25]$_DFF_PN0_/CLK`` for ``core_clk`` and
``u_ring.u_fifo.g_entry[5].word[19]$_DFF_P_/CLK`` for ``ring_clk``. Counted
from the edge at the block's clock pin, as a timing model is, an input's
outside delay is its budget plus the mean insertion delay of section 7, and
an output's required time moves later by the same amount. In mode
``shift`` the scan ports take
16 ns, and the other ports keep their functional budgets.

The drivers and loads below are those of the block's sign-off.

.. table:: Drivers and loads

   ==============================  ==================  ==========
   Ports                           Driver              Load
   ==============================  ==================  ==========
   Data and reset inputs           sg13g2_buf_2        --
   Clock inputs                    sg13g2_buf_8        --
   cur_tready, cls_*               --                  10 fF
   pri_tready, dsc_*               --                  30 fF
   ring_out_*                      --                  20 fF
   scan_out[8:0]                   --                  10 fF
   ==============================  ==================  ==========

9. Resets and restart
=====================

``core_rst_n`` and ``ring_rst_n`` are active low and independent. Each is
asserted asynchronously, however short, and released through a two-stage
synchronizer on its own clock, so each clock must run for the release to
take effect. Each domain sees the other's reset through the other's ready
flag and a synchronizer of its own (specification section 10), so
``core_clk`` must also run from the assertion of ``ring_rst_n`` until three
``ring_clk`` cycles after its release. The resets may be asserted and released
in either order. Inside the block, the path from each reset pin to its
synchronizers is bounded to one core period (8.333 ns).

The two input streams must keep these rules, which interface specification
section 2 gives with the readies' release after a core reset:

* The current and prior streams must be offered independently of each other.
  A source that holds one stream until the other is taken can stall the block
  for good.
* Beats of the frames that the reset cut are dropped in both streams.
* Both sources must restart at a frame boundary. The first prior frame that
  the DMA starts after the release must be the one for the first current
  frame that the camera starts after the release.
* The DMA must offer the start of each prior frame no later than the camera
  offers the start of the current frame that uses it. Starts that transfer in
  the same cycle pair with each other.

The block pairs the first prior start and the first current start after the
release, and every later pair in order. A current start that transfers before
any prior start has transferred since the release is dropped and counted in
DROP_COUNT. The block cannot tell which current frame a prior frame belongs
to, so where the sources do not keep these rules, frames pair in the order in
which their starts arrive.

A ring reset alone leaves the core running with its registers. Writes and
reads in flight on the ring are lost in either case.

10. Registers
=============

The registers are reached over the register ring. The register map, the ring
packets and the outcome of conflicting requests are given in the Alsephina-MOS
interface specification, sections 3 to 5.

11. Scan
========

Every flop of the block is a scan flop on one of nine chains, stitched by
placement. The SRAM macros and the spare flops are on no chain.

.. table:: Scan chains of run R16

   =======  ==========  ==========  ===========  ============
   Chain    Clock       Flops       Input        Output
   =======  ==========  ==========  ===========  ============
   0        core_clk    1,006       scan_in[0]   scan_out[0]
   1        core_clk    1,007       scan_in[1]   scan_out[1]
   2        core_clk    1,006       scan_in[2]   scan_out[2]
   3        core_clk    1,007       scan_in[3]   scan_out[3]
   4        core_clk    1,007       scan_in[4]   scan_out[4]
   5        core_clk    1,006       scan_in[5]   scan_out[5]
   6        core_clk    1,007       scan_in[6]   scan_out[6]
   7        core_clk    1,007       scan_in[7]   scan_out[7]
   8        ring_clk    462         scan_in[8]   scan_out[8]
   =======  ==========  ==========  ===========  ============

In mode ``shift`` both clocks run at 40 ns, ``scan_en`` and ``scan_mode``
are held at 1, every clock gate is open, and the reset synchronizers are
bypassed, so each reset pin controls its domain's flops directly and must be
held released while a pattern shifts. In mode ``func`` both pins are held at
0. The scan ports take 16 ns outside delay in ``shift`` (section 8). No chain
starts or ends on the first stage of a synchronizer. The scan shift
simulation (``make scan-sim``) passed a pattern through every chain of run
R16's final netlist, 8,515 flops in all, with no mismatch.

12. SRAM test pins
==================

The SRAM macros have built-in test inputs that the block does not use. The
wrappers tie them as the table gives, so the top has no access to them, and
``A_DLY`` and ``B_DLY`` are tied to 1, as the kit's datasheet requires.

.. table:: SRAM pins tied in the wrappers

   ====================================  ==========================================  ==============================
   Pins                                  Tie                                         Wrappers
   ====================================  ==========================================  ==============================
   A_BIST_*, B_BIST_*                    0 (BIST clock, enables, address, data)      All
   A_DLY, B_DLY                          1                                           All
   A_BM                                  All ones                                    sram_band
   A_BM, A_WEN, A_DIN                    0 (port A reads only)                       sram_line, sram_record
   B_REN                                 0 (port B writes only)                      sram_line, sram_record
   B_BM                                  All ones                                    sram_record
   B_DOUT                                Open                                        sram_line, sram_record
   ====================================  ==========================================  ==============================

13. Spare cells
===============

Spare gates and flops for metal-only changes lie in clusters on a grid in
three regions, the west strip (``west``), the fetch region between the band
macros (``fetch``) and the labeling region (``labeling``). Each cluster has
ten cells and a tie cell of its own, which ties every input of the cluster
low. The gates are ``dont_touch``, and the flops are left free because the
tree builder stops on a ``dont_touch`` flop. Their clock pins are tied low
with the rest.

A spare cell is named ``spare_<region>_<cluster>_<cell>``, its tie cell
``spare_<region>_<cluster>_tie`` and the tie net
``spare_<region>_<cluster>_low``. ``get_cells spare_*`` finds them all
(flow/spare_cells.tcl).

.. table:: Cells of a spare cluster

   =======  ==================
   Cell     Master
   =======  ==================
   0, 1     sg13g2_nand2_1
   2, 3     sg13g2_nor2_1
   4        sg13g2_inv_2
   5        sg13g2_mux2_1
   6        sg13g2_a21oi_1
   7        sg13g2_buf_4
   8, 9     sg13g2_sdfrbpq_1
   tie      sg13g2_tielo
   =======  ==================

Run R16 holds 19 clusters in each region, 57 in all, with 570 spare cells and
57 tie cells.

14. Open items
==============

The items below are open for release 1.2, whose views run R16 wrote.

.. table:: Open items

   ==============================  ==========================================================
   Item                            State and figures
   ==============================  ==========================================================
   No model of ``shift``           Scan shift at the top is timed from the netlist, the
                                   parasitics and the ``shift`` constraints only.
   Setup and hold at one slew      Each input's setup and hold values apply at the slew of
                                   its sign-off driver only (section 2.1).
   Early arcs                      The second clock-to-output arc of each output carries an
                                   always-true ``sdf_cond`` for OpenSTA. How other tools
                                   read it was not tried.
   Antenna data                    The abstract carries gate and diffusion areas per pin
                                   from run R16's final database (section 5.1). It carries no
                                   partial metal area of the block's wire on a pin net.
   Pins inside the obstruction     The supply pins lie inside the TopMetal1 obstruction. A
                                   top-level grid that reaches them by TopVia2 was not built.
   ==============================  ==========================================================

The sign-off of run R16 passed every goal with nothing pending, and
``signoff run --release``, which allows nothing open, passed on the same
build.
