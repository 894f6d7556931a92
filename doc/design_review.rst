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
plan gave findings R12 to R16. Each finding below has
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
     - Passing: SRAM clock pins within 0.049 ns of the target in run F2, hold +0.075 ns in the sign-off of run F3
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
     - After a core reset the current stream is dropped until the prior stream's start has been taken, and starts at the next current start (specification 10.1).
     - Bench run ``core_reset``
     - Passing; failed before the fix
   * - R15
     - A reset of one domain clears one FIFO pointer, so the other side sees entries that were executed already, or a short core reset between two ring edges is never seen by the ring side.
     - Serious
     - Either reset clears both sides of the FIFO at its assertion through reset synchronizers that assert at once (specification 10). The RTL had this before the finding.
     - Bench runs ``core_reset`` and ``ring_reset``
     - Passing before and after the RTL changes
   * - R16
     - With zero flow, a stall after pixel 8's read of a new word lets that word replace the word that pixel 7 still selects from.
     - Serious
     - The pixel ahead saves its byte in the first stall cycle, so the new word can replace the held one (specification 4.1). The RTL had this before the finding.
     - Bench run ``band``
     - Passing before and after the RTL changes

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
