.. ============================================================================
.. design_review.rst    Review findings on the block plan
.. ============================================================================

==============================
Alsephina-MOS design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before design work, by working
concrete cases through it and recomputing its budgets. Each finding below has
the failing case, its severity, the fix now in the specification and the test
or run that covers it. The column "Status" says whether that test has run.

.. table:: Review findings

   =====  =================================================================  ========  ====================================================  ===============================  ===========
   Id     Failing case                                                       Severity  Fix                                                   Covered by                       Status
   =====  =================================================================  ========  ====================================================  ===============================  ===========
   R1     A run end reads record 5, an input gap stalls the next cycle,      Serious   Every SRAM read word is captured in the cycle after   Bench runs ``band`` and          Open
          and a descriptor read of record 9 in the stall replaces the                  the read into a hold register whatever ``advance``    ``random``
          word, so the run is merged into record 9 and written to                      is. Descriptor reads fall only on read steps of a
          address 5.                                                                   pixel (specification 8.5).
   R2     Pixel (1279, 39) with flow (0, -5) reads row 34 at macro 2,        Serious   The reuse tag holds the absolute row and word, a      Bench run ``band``               Open
          word 479. Row 46 is refilled into the same slot, and pixel                   refill of the tagged word clears it, and reset
          (1279, 41) with flow (0, +5) matches the word tag and gets                   clears it (interface 5).
          row 34's pixels.
   R3     The ring delivers a write every two ring cycles, and a single     Serious   Writes and reads cross through an eight-entry         Bench run ``ring``               Open
          holding register with a two-flop handshake is free only after                asynchronous FIFO with Gray-coded pointers
          about three, so the second write is lost.                                    (specification 9).
   R4     128 one-pixel blobs in row 0 close at the end of row 1, and a     Serious   A closed blob's label is free from the step after     Bench run ``exhaust``            Open
          new blob in row 2 gets label 0 while no blob is open.                        its read, read steps follow from the pixel stream,
                                                                                       and the capacity counts open blobs, carried absorbed
                                                                                       labels and blobs waiting for their read
                                                                                       (specification 8.5, 8.6).
   R5     A commit lands during a stall between the projection's and the    Serious   The commit is sampled once at pixel (0, 0), a swap    Bench run ``swap``               Open
          test's swaps, so one frame runs old coefficients with new                    tag travels with that pixel, and ring writes wait in
          weights.                                                                     the FIFO until the last unit has loaded
                                                                                       (specification 7).
   R6     Row y-1 ``.X.X`` with blobs A and B and row y ``X.X``: the run    Serious   One transaction per step, at most one record read     Bench run ``shapes``, and        Open
          of A ends at x = 1 and x = 2 merges A and B while the first                  and one write per step, and every stage between a     ``random``
          write of A is in flight, so the merge reads stale A.                         read and its write forwards (specification 8.3).
   R7     Band 2 abutting the line buffer puts band 2's VDD! stripe on      Serious   A 10 um gap with a hard placement keep-out between    CI floorplan check, DRC and      Open
          the line buffer's VSS! stripe on Metal4.                                     the lower and upper middle macro rows.                LVS of the first full pass
   R8     A 256-pixel row of one-pixel blobs in every other column,         Serious   Read steps are three steps apart, so a row closes at  Bench run ``bound``              Open
          followed by an empty row, closes 128 blobs and needs 384                     most floor(W/3) blobs at full rate, and further
          descriptor beats in 256 cycles.                                              closings spill into later rows (specification 8.5).
   R9     The SRAM inputs need up to 0.98 ns of hold at the slow corner,    Serious   The SRAM clock pins are taken about 0.8 ns early at   Clock-tree timing of the first   Open
          against 0.30 ns of flop clock to output, with a balanced tree.               the slow corner.                                      full pass, sign-off timing
   R10    The ring domain's 150 to 250 flops cannot be balanced within      Minor     The 10% balance applies to the eight core chains      CI scan check                    Open
          10% with the 790-flop core chains without crossing domains.                  only.
   R11    The unit estimates sum to 35,200 cells, not 34,000, and stay      Minor     The total is corrected. LABELS is set from the first  First synthesis, run records     Open
          above 32,000 even at 96 labels.                                              synthesis (specification 12).
   =====  =================================================================  ========  ====================================================  ===============================  ===========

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
