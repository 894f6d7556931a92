.. ============================================================================
.. interface.rst    Ports, registers and ring packets
.. ============================================================================

==========================================
Alsephina-MOS interface specification
==========================================

1. Ports
========

Every port is synchronous to ``core_clk`` except the ring and the resets. The
streams follow AXI4-Stream: a beat transfers on a rising edge of ``core_clk``
with TVALID and TREADY both high, and a master holds TVALID and its data until
the transfer. Every TREADY and TVALID that the block drives leaves a register.

.. table:: Ports

   ==================  ====  =====  ============  ==============================================
   Port                Dir   Width  Clock         Function
   ==================  ====  =====  ============  ==============================================
   core_clk            in    1      --            Core clock, 120 MHz
   core_rst_n          in    1      async         Core reset, active low
   ring_clk            in    1      --            Ring clock, 25 MHz, asynchronous to the core
   ring_rst_n          in    1      async         Ring reset, active low
   cur_tvalid          in    1      core_clk      Current pixel stream, slave
   cur_tready          out   1      core_clk
   cur_tdata           in    32     core_clk      Pixel beat, specification section 2
   cur_tuser           in    1      core_clk      Start of frame
   cur_tlast           in    1      core_clk      End of line
   pri_tvalid          in    1      core_clk      Prior disparity stream, slave
   pri_tready          out   1      core_clk
   pri_tdata           in    64     core_clk      Eight prior disparities, byte k is pixel 8b+k
   pri_tuser           in    1      core_clk      First beat of a prior frame
   pri_tlast           in    1      core_clk      Last beat of a prior row
   cls_tvalid          out   1      core_clk      Class stream, master
   cls_tready          in    1      core_clk
   cls_tdata           out   16     core_clk      Class beat, specification section 3.5
   cls_tuser           out   1      core_clk      Pixel (0, 0)
   cls_tlast           out   1      core_clk      Column W-1
   dsc_tvalid          out   1      core_clk      Descriptor stream, master
   dsc_tready          in    1      core_clk
   dsc_tdata           out   32     core_clk      Descriptor beat, specification section 8.2
   dsc_tlast           out   1      core_clk      Third beat of a descriptor
   ring_in_valid       in    1      ring_clk      Ring word valid
   ring_in_data        in    32     ring_clk      Ring word
   ring_out_valid      out   1      ring_clk      Forwarded or inserted word valid
   ring_out_data       out   32     ring_clk      Forwarded or inserted word
   scan_en             in    1      --            Scan shift enable, 0 in function
   scan_mode           in    1      --            Scan mode, bypasses reset synchronizers
   scan_in             in    9      --            Chain inputs, chain 8 is the ring domain's
   scan_out            out   9      --            Chain outputs
   ==================  ====  =====  ============  ==============================================

2. Stream behaviour
===================

* ``cur_tready`` and ``pri_tready`` are low while the core domain is in reset
  and rise at the third ``core_clk`` edge after its release.
* ``cur_tready`` is low while the two-entry skid buffer is full. The block stops
  taking pixels from the buffer during a flush and while the pipeline stalls.
* ``pri_tready`` is low while the prior skid buffer is full. A prior beat
  leaves the buffer when its row's slot is free and the refill buffer has room.
* The current and prior streams must be offered independently of each
  other: a source that holds current beats until prior beats are taken, or
  the reverse, can stall the block for good, because a prior beat waits for
  a band slot that only current pixels free.
* Current frame k uses prior frame k. The DMA must offer the start of a prior
  frame no later than the camera offers the start of the current frame that
  uses it, and a prior start and a current start that transfer in the same
  cycle pair with each other.
* After a core reset both streams drop the beats of the frames that the reset
  cut. Both sources must then restart at a frame boundary, and the first prior
  frame that the DMA starts after the release must be the one for the first
  current frame that the camera starts after the release, with its start
  offered no later than that current start. The block pairs these two starts
  and every later pair in order. A current start that transfers before any
  prior start has transferred since the release is dropped and counted in
  DROP_COUNT. The block cannot tell which current frame a prior frame belongs
  to, so where the sources do not keep this rule, frames pair in the order in
  which their starts arrive.
* ``cls_tvalid`` and ``dsc_tvalid`` stay high until their beats transfer. A
  descriptor's three beats leave in order, and beats of two descriptors never
  interleave.
* Each output stream must be drained without waiting for the other, because
  back-pressure on either one stalls the whole pipeline.

3. Ring packets
===============

A packet is two words on consecutive ring cycles with ``ring_in_valid`` high.

.. table:: Packet header

   =======  ======  =============================================================
   Bits     Name    Meaning
   =======  ======  =============================================================
   31:30    CMD     0 empty, 1 write, 2 read, 3 response
   29:24    NODE    Node address. A response carries the responding node
   23       ERROR   Response only: the read was not served, data is 0
   22:10    --      0
   9:0      INDEX   Register index. A response carries the index of the read
   =======  ======  =============================================================

The second word is the write data of a write, is ignored for a read and an
empty packet, and is the read data of a response. An empty packet has both
words 0.

4. Registers
============

Registers are 32 bits wide and addressed by index. Bits that the table does not
name read 0 and ignore writes. Indices that the table does not name read 0 and
ignore writes. Reset values are 0 unless the table gives one. A read of a
shadowed register returns its shadow copy.

.. table:: Register map

   =========  ================  ======  ========  =========================================================
   Index      Name              Access  Reset     Fields
   =========  ================  ======  ========  =========================================================
   0x000      CONTROL           RW      0         [0] COMMIT: write 1 to request a swap, reads SWAP_PENDING
   0x001      STATUS            RO/W1C  0         [0] SWAP_PENDING (RO), [1] CUR_LINE_ERR, [2] CUR_SOF_ERR,
                                                  [3] PRI_LINE_ERR, [4] PRI_SOF_ERR, [5] BUSY (RO),
                                                  [6] SHADOW_ERR
   0x002      FRAME_SIZE        RW      see note  [10:0] WIDTH, reset 1280; [25:16] HEIGHT, reset 720
   0x003      THRESHOLD         RW, sh  0         [23:0] THRESHOLD, U20.4
   0x004      REFUSED_COUNT     RO/WC   0         [19:0] refused pixels, saturating; any write clears
   0x005      DROP_COUNT        RO/WC   0         [15:0] current beats dropped, [31:16] prior beats dropped,
                                                  each saturating; any write clears both
   0x006      FRAME_COUNT       RO      0         [15:0] frames flushed, wraps
   0x007      ID                RO      see note  0x4D4F5301
   0x010-01B  COEF_0-COEF_11    RW, sh  0         [19:0] P(j,k) with index 0x010 + 4j + k, S4.16
   0x020-03F  WEIGHT_0-31       RW, sh  0         [15:0] WF, [31:16] WD, U8.8, for D from 8n to 8n+7
   0x3FF      RING_STATUS       RO/W1C  0         [0] CORE_RESET_DROP, [1] FIFO_OVERRUN, [2] READ_OVERRUN
   =========  ================  ======  ========  =========================================================

"sh" marks a shadowed register (specification section 7). W1C bits clear when
written with 1. BUSY is high from at most two cycles after pixel (0, 0)
transfers at the port, or after the previous frame's flush ends when that is
later, until the end of the frame's flush. SHADOW_ERR is set by a write to a shadowed register
while SWAP_PENDING is 1, which is dropped. RING_STATUS is held in the ring domain, and its write
takes effect there at once, without the FIFO.

5. Requests on one resource
===========================

The outcome is fixed wherever two requests meet on one address or resource.

.. table:: Conflicts and their outcome

   =====================================================  ==========================================================
   Case                                                   Outcome
   =====================================================  ==========================================================
   Refill write and pixel read on one band macro          The read goes first. The write waits in the refill buffer
                                                          for a cycle in which its macro is not read, and a full
                                                          buffer takes no prior beat. If reads keep the macro busy
                                                          until a pixel needs the waiting row, the pipeline stalls
                                                          (specification section 4.1). While the pipeline waits
                                                          for a band row, the write goes first. Data is
                                                          unaffected.
   Pixel read of the word held from that macro's last     The held word is used and the macro is not enabled, so a
   read                                                   refill write can use it. A refill of that slot clears the
                                                          held tag first.
   Read and write of one two-port SRAM word in a cycle    Never issued. A read of a record whose write is in
                                                          flight takes the data being written. The line buffer
                                                          reads ahead of its writes by more than one word.
   Union and allocation in one cycle                      Never on one step. A step's table changes are seen by
                                                          the next step, whatever the stalls.
   Record transaction and descriptor read                 Never on one step (specification section 8.5).
   Ring write to a shadow register while a swap is        The write is dropped and sets STATUS.SHADOW_ERR. The
   pending                                                master waits for SWAP_PENDING = 0 before the next set.
   Ring read while a write is in the FIFO                 The read is served after the write, and returns the
                                                          written value.
   Ring write to a status bit or counter in the cycle     A W1C bit stays set when its event falls in the same
   of a core event                                        cycle. A cleared counter restarts at that cycle's count.
   Commit written while a swap is in progress             It requests the swap at the next frame start.
   A new blob and a closed record of the same label       The blob takes the label's other record word, and the
                                                          closed record is read from its own word.
   =====================================================  ==========================================================
