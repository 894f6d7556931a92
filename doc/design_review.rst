.. ============================================================================
.. design_review.rst    Review findings on the block plan
.. ============================================================================

==============================
Alsephina-MOS design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. A second review of the
plan gave findings R12 to R16. A review of the clock network of release 1.1
(specification section 15.2), given only the requirements and that section
with the facts it rests on, gave findings R17 to R26. Its figures are the
reviewer's hand calculations from the kit's Liberty tables, not runs. Each finding below has
the failing case, its severity, the fix now in the specification and the test
or run that covers it. The column "Status" gives the state of that test at the latest bench and flow runs.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 5 30 7 30 15 13

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A run end reads record 5, an input gap stalls the next cycle, and a descriptor read of record 9 in the stall replaces the word, so the run is merged into record 9 and written to address 5.
     - Serious
     - Every SRAM read word is captured in the cycle after the read into a hold register whatever ``advance`` is. Descriptor reads fall only on read steps (specification 8.5).
     - Bench runs ``band`` and ``random``
     - Passing
   * - R2
     - Pixel (1279, 39) with flow (0, -5) reads row 34 at macro 2, word 479. Row 46 is refilled into the same slot, and pixel (1279, 41) with flow (0, +5) matches the word tag and gets row 34's pixels.
     - Serious
     - The reuse tag holds the absolute row and word, a refill of the tagged word clears it, and reset clears it (interface 5).
     - Bench run ``band``
     - Passing
   * - R3
     - The ring delivers a write every two ring cycles, and a single holding register with a two-flop handshake is free only after about three, so the second write is lost.
     - Serious
     - Writes and reads cross through an eight-entry asynchronous FIFO with Gray-coded pointers (specification 9).
     - Bench run ``ring``
     - Passing
   * - R4
     - 128 one-pixel blobs in row 0 close at the end of row 1, and a new blob in row 2 gets label 0 while no blob is open.
     - Serious
     - Read steps follow from the pixel stream, so labels do not depend on stalls (specification 8.5). The first fix kept a closed blob's label until its read, which still refused the new blob; R12 gives the present fix.
     - Bench run ``exhaust``
     - Passing
   * - R5
     - A commit lands during a stall between the projection's and the test's swaps, so one frame runs old coefficients with new weights.
     - Serious
     - The commit is sampled once at pixel (0, 0), and a swap tag travels with that pixel. Shadow writes from the commit until the last unit has loaded are dropped (R13 replaced the first fix, which held them in the FIFO) (specification 7).
     - Bench run ``swap``
     - Passing
   * - R6
     - Row y-1 ``.X.X`` with blobs A and B and row y ``X.X``: the run of A ends at x = 1 and x = 2 merges A and B while the first write of A is in flight, so the merge reads stale A.
     - Serious
     - One transaction per step, at most one record read and one write per step, and every stage between a read and its write forwards (specification 8.3).
     - Bench runs ``shapes`` and ``random``
     - Passing
   * - R7
     - Band 2 abutting the line buffer puts band 2's VDD! stripe on the line buffer's VSS! stripe on Metal4.
     - Serious
     - A gap of at least 10 um with a hard placement keep-out between the lower and upper middle macro rows.
     - CI floorplan check, DRC and LVS of the first full pass
     - Passing: floorplan check, and DRC and LVS of run F1
   * - R8
     - A 256-pixel row of one-pixel blobs in every other column, followed by an empty row, closes 128 blobs and needs 384 descriptor beats in 256 cycles.
     - Serious
     - Read steps are three steps apart, so a row closes at most floor(W/3) blobs at full rate, and further closings spill into later rows (specification 8.5).
     - Bench run ``bound``
     - Passing
   * - R9
     - The SRAM inputs need up to 0.98 ns of hold at the slow corner, against 0.30 ns of flop clock to output, with a balanced tree.
     - Serious
     - The SRAM clock pins are taken about 0.8 ns early at the slow corner.
     - Clock-tree timing of the first full pass, sign-off timing
     - Passing: on run R16's final block with sign-off's extraction the SRAM clock pins lie 0.747 to 0.846 ns ahead of the register mean at the slow corner, and hold is +0.058 ns at sign-off
   * - R10
     - The ring domain's flops cannot be balanced within 10% with the core chains without crossing domains.
     - Minor
     - The 10% balance applies to the eight core chains only.
     - CI floorplan and scan checks
     - Passing
   * - R11
     - The unit estimates sum to 35,200 cells, not 34,000, and stay above 32,000 even at 96 labels.
     - Minor
     - The total is corrected. LABELS is set from the first synthesis, and the planned size with it (specification 12).
     - First synthesis, run records
     - Closed
   * - R12
     - With 96 labels, 96 one-pixel blobs in row 0 close at the end of row 1 and wait for their reads, so a mover at the start of row 2 finds no label although no blob is open.
     - Serious
     - Each label has two record words. A closed record waits in its word and its label is free at the row end, and a label with two waiting records is skipped by allocation. The labels that the end of row y frees enter allocation at the step of pixel (W-1, y), so pixel (0, y+1) can take them (specification 8.2, 8.4 to 8.6).
     - Bench run ``exhaust``, model tests
     - Passing; closed. The exhaust run requires the mover at pixel (0, 2) to take label 1 with its own descriptor, and the RTL before the fix failed the exhaust run there and seven other runs on the changed labels. Allocation past a label with two records is covered by the model tests only, because no frame found brings allocation to such a label (reference model, section 6)
   * - R13
     - A commit is sampled at pixel (0, 0) and the pipeline then stalls, so the swap cannot finish while the ring keeps writing, and the held write FIFO overflows.
     - Serious
     - The FIFO is always drained. From the commit until the swap is complete a write to a shadow register is dropped and sets STATUS.SHADOW_ERR (specification 7).
     - Bench runs ``swap`` and ``ring``
     - Passing; failed before the fix
   * - R14
     - A core reset in the last six rows of frame N, after the band took the start of prior frame N+1, leaves the current stream starting at N+1 against prior frame N+2, or hangs the block.
     - Serious
     - Both sources must restart at a frame boundary after a core reset, with the DMA's first prior frame being the one for the camera's first current frame. The block pairs the first prior and current starts after the release, starts that transfer in the same cycle included, and every later pair in order (specification 10.1). It cannot tell which current frame a prior frame belongs to, so the rule, not the block, keeps the streams paired after a reset in the last six rows of a frame.
     - Bench run ``core_reset,restart``: the late reset drops a current start that transfers before any prior start, the mid-frame resets restart at a frame boundary, and the restart passes have starts that transfer in the same cycle
     - Passing; the restart passes failed before the RTL change
   * - R15
     - A reset of one domain clears one FIFO pointer, so the other side sees entries that were executed already, or a short core reset between two ring edges is never seen by the ring side.
     - Serious
     - Neither reset clears a flop of the other domain. Each side flushes its side of the FIFO and of the read return while it sees the other's ready flag low, the core's flag waits after a core reset until the ring side has flushed, and the write pointer and acknowledge cross into the core domain through three-stage synchronizers (specification 10).
     - Bench runs ``core_reset`` and ``ring_reset``; ``make reset-crossings``
     - Passing. The earlier design, which cleared both sides at either reset's assertion, failed the reset-domain crossing check
   * - R16
     - With zero flow, a stall after pixel 8's read of a new word lets that word replace the word that pixel 7 still selects from.
     - Serious
     - The pixel ahead saves its byte in the first stall cycle, so the new word can replace the held one (specification 4.1). The RTL had this before the finding.
     - Bench run ``band``
     - Passing before and after the RTL changes
   * - R17
     - The branches are balanced at the slow corner only. Delay buffers scale by about 0.5 from slow to fast while wire does not, so branches near the trunk's root arrive 0.13 to 0.17 ns early at the fast corner, and a shift hop from such a branch into the latest one misses hold by about 0.1 ns before repair.
     - Serious
     - Every hold path of mode ``func`` is repaired at both corners after the tree and after global routing, and sign-off times mode ``shift`` at every corner. The spread at the fast corner is reported with the slow one.
     - Tree stage and sign-off clock report at both corners, sign-off hold in both modes
     - Met at sign-off: on run R16's final block with sign-off's extraction the spread is 0.368 ns at the slow corner and 0.165 ns at the fast one, and sign-off's hold is +0.058 ns at worst over both modes and every corner. Before the ECO three SRAM data inputs missed hold at the fast corner by up to 0.029 ns, which the ECO mended (release runs record of release 1.2)
   * - R18
     - With a ``sg13g2_buf_8`` root driving about 550 fF, the longest branch reaches its registers at 2.76 ns at the slow corner, against the 2.0 ns target for the mean.
     - Serious
     - The root and every trunk level use ``sg13g2_buf_16``, the trunk keeps at most seven loads a node, and only the leaf level is bounded in span, so the largest branch needs four levels.
     - Tree stage and sign-off clock report
     - Met: the mean insertion is 1.934 ns on run R16's final block with sign-off's extraction (sign-off's goal 1.935 ns), against the 2.0 ns target. Leaf and branch buffers sized to their loads, one entry buffer, the latest branches moved to earlier trunk nodes and the ECO's balance on the extraction brought it down from 2.168 ns in release 1.1 (release runs record of release 1.2). The trunk nets keep the default width, since the detailed router left trunk nets at twice the width open in run R5
   * - R19
     - Each gate's clock pin leads its registers by the branch latency (about 1.0 ns), so every clock gate enable has that much less time than a register path, the label table's entry gates among them.
     - Moderate
     - Clock gate enables are timed as single-cycle paths like the stall enable (section 15.2), and the flow repairs them with every other path.
     - Setup at global route and sign-off
     - Met before the ECO in run R16 (sign-off's slack check, setup +0.268 ns); at sign-off of R16 setup is +0.345 ns
   * - R20
     - The SRAM inputs need 1.03 to 1.05 ns of hold at the slow corner, so with the 0.8 ns advance a launching register at the mean leaves -0.16 ns plus its data delay.
     - Moderate
     - The advance of R9 stays, and hold repair adds delay on the SRAM input paths that need it, as in release 1.0.
     - Hold at the SRAM inputs after the tree and at sign-off
     - Met at sign-off of R16 (hold +0.058 ns at worst). Before the ECO three SRAM data inputs missed hold at the fast corner by up to 0.029 ns on R16's finished block, which the ECO's hold repair mended
   * - R21
     - Leaf groups formed by count alone put eight registers over up to 800 x 400 um on one ``sg13g2_buf_4``, whose far register sees 0.34 ns of clock slew at the slow corner.
     - Moderate
     - A leaf's registers span at most 150 um (half perimeter), and a wider group is split further.
     - Clock slew at the registers after global routing
     - Fixed: tree-stage run N3 had 1,269 registers over 150 ps at global route, run N5 none over 120 ps at the tree stage
   * - R22
     - A single latency figure for the port budgets fails hold at one corner or the other.
     - Moderate
     - The budgets count from the register nearest the mean at every corner (the sign-off SDC helper's reference pin), as in release 1.0, and the port registers lie within the network's spread.
     - Sign-off port skew and port hold at every corner
     - Met at sign-off of R16: port skew passed in both modes at every corner (core_clk, slow: 0.158 ns, at most 0.5 ns), and the ports' hold within the slack check
   * - R23
     - The plan gives no power figure, and its single delay buffers cost about 2 mW.
     - Moderate
     - Power is estimated at the tree stage with the workload's activity (``scripts/power_estimate.tcl``), and the goal of 34.0 mW is judged by sign-off.
     - Tree-stage estimate, sign-off power
     - Met: run R2's sign-off gave 28.028 mW (clock network 10.875 mW) against 42.108 mW in release 1.0; R16's sign-off gave 28.604 mW (clock network 11.388 mW)
   * - R24
     - All clock wire (about 285 mm) runs on Metal4 and Metal5, which also carry the supply straps and cross the SRAM rows.
     - Minor
     - Global routing of the tree-stage runs is judged for overflow on Metal4 and Metal5.
     - Global route of the tree-stage runs, detailed routing
     - Closed: runs R2 and R3 routed with no overflow at global route and no violation in detailed routing; DRC and the routing check passed at sign-off of R3's build
   * - R25
     - The SRAMs' BIST clock pins and the pairing of the SRAMs' fast view (-55 C) with the cells' (-40 C) are not stated.
     - Minor
     - The BIST clocks and enables are tied low in the SRAM wrappers, and the flow pairs the views as stated in its settings (specification 14).
     - Sign-off clock and unclocked-pin checks
     - Closed: as in release 1.0
   * - R26
     - The balance is measured at the tree stage only, and routing changes the trunk's wire delay afterwards.
     - Minor
     - The clock report of the routed block with sign-off's extraction is a release figure, and a miss stands in the run record.
     - Sign-off clock report
     - Closed: the clock report of each release run's final block with sign-off's extraction is part of ``make signoff``, and the first ECO round balances the branches again on that extraction; on run R16 it took the finished block's 1.911 ns mean and 0.408 ns spread to 1.934 and 0.368 ns

2. Changes in the specification
===============================

The specification departs from the plan in two places, each reviewed against
the same cases.

* Record transactions no longer read both roots of a union. The survivor is
  always the root on the west side, so a union reads only the absorbed root's
  record into the run's accumulator, and a run end reads and writes the run
  root. Each step then uses at most one read and one write port of the record
  macros, which the plan's schedule of two reads could exceed in the pattern of
  R6 repeated along a row.
* The pipeline is flushed at the end of every frame before the next frame's
  first pixel is taken, so each frame starts with every label free and the
  frame-end closing does not depend on when the next frame arrives.
