.. ============================================================================
.. specification.rst    Alsephina-MOS block specification
.. ============================================================================

=================================
Alsephina-MOS block specification
=================================

1. Design
=========

Alsephina-MOS segments moving obstacles from scene flow in an automotive stereo
camera SoC. For each pixel of the current frame it takes the disparity and the
backward optical flow, fetches the prior frame's disparity at the flowed
position, predicts from the frame's ego-motion where a static point would have
been, and tests the residuals. Moving pixels are joined into 8-connected blobs
in one raster pass. The block emits one class beat for every pixel and one
three-beat descriptor for every closed blob.

The block is one flat hard macro, ``alsephina_mos``, on IHP SG13G2. The core
clock ``core_clk`` runs at 120 MHz (8.333 ns) at the slow corner (1.08 V,
125 C). The register ring runs on its own clock ``ring_clk`` at 25 MHz,
asynchronous to the core. The block serves one 1280 x 720 stereo pair at
60 frames per second, and any cropped frame within those sizes.

The ports, registers and ring packets are given in the Alsephina-MOS interface
specification. This document defines the function, the arithmetic and the
implementation plan.

1.1 Parameters
--------------

The block has two parameters. Both keep their default in the delivered macro.

.. table:: Parameters

   =========  =======  =====================================================
   Name       Default  Meaning
   =========  =======  =====================================================
   LABELS     96       Label-table entries (96 to 192), section 12
   NODE_ID    1        Ring node address (6 bits)
   =========  =======  =====================================================

2. Data formats
===============

All arithmetic is in fixed point. A value written Um.n is unsigned with m
integer and n fraction bits, and Sm.n is two's complement with m integer bits
including the sign. The current pixel beat carries three fields.

.. table:: Current pixel beat (``cur_tdata``)

   =========  ======  ======  ==================================================
   Bits       Name    Format  Meaning
   =========  ======  ======  ==================================================
   7:0        DISP    U7.1    Current disparity. 0 marks an invalid pixel
   18:8       FLOWX   S9.2    Backward flow, x
   29:19      FLOWY   S9.2    Backward flow, y
   31:30      --      --      Ignored
   =========  ======  ======  ==================================================

The raw integers are written D, u and v below, so the disparity is D/2 pixels
and the flow is (u/4, v/4) pixels. Byte k of a prior beat (``pri_tdata``
bits 8k+7 to 8k) is the prior disparity of pixel 8b + k of its row, where b is
the beat's index within the row, in U7.1 with 0 marking an invalid pixel.

Rounding half up of an integer value v by n bits is written
rhu(v, n) = floor((v + 2^(n-1)) / 2^n). It applies to signed and unsigned
values alike and rounds ties toward plus infinity.

3. Frames and streams
=====================

3.1 Frame size
--------------

The frame is W pixels wide and H rows high, taken from the FRAME_SIZE
register. W is a multiple of 8 from 16 to 1280, and H is from 12 to 720. The
register must be written only while both streams are between frames, because
the prior band counts rows across frames (section 4.1).

3.2 Current stream
------------------

Pixels arrive in raster order, one per beat. The block keeps its own column
and row counters and takes the frame geometry from FRAME_SIZE, not from the
side-band bits.

* While the block waits for a frame, a beat with ``cur_tuser`` low is accepted
  and dropped, and counts in DROP_COUNT. The first beat with ``cur_tuser`` high
  is pixel (0, 0).
* Within a frame, ``cur_tuser`` on any pixel but (0, 0) sets STATUS.CUR_SOF_ERR
  and the beat is processed as an ordinary pixel.
* ``cur_tlast`` must be high exactly on the pixels of column W-1. A mismatch
  sets STATUS.CUR_LINE_ERR and has no other effect, so a short or long line
  shifts the rest of the frame.
* After pixel (W-1, H-1) the block flushes the frame (section 3.4) and then
  waits for the next frame.

3.3 Prior stream
----------------

The DMA sends one prior frame for every current frame, in order, including the
first frame after reset. Prior frame k is used by current frame k. A prior row
is W/8 beats, with ``pri_tlast`` on its last beat, and a prior frame is H rows,
with ``pri_tuser`` on its first beat. The same rules as for the current stream
apply: beats are dropped while no prior frame has started (they count in the
upper half of DROP_COUNT), ``pri_tuser`` within a frame sets STATUS.PRI_SOF_ERR,
and a ``pri_tlast`` mismatch sets STATUS.PRI_LINE_ERR. A prior frame that lags
the current frame stalls the pipeline until the rows that the next pixel can
read have arrived.

3.4 Flush
---------

After the last pixel of a frame enters the pipeline, the block accepts no pixel
of the next frame until the frame is flushed. The pipeline advances with empty
steps (flush steps) until the class beat of the last pixel has been issued and
every blob of the frame has been closed and read (section 8.5). Up to two
records a label can wait for their read, so the flush takes at most
6 x LABELS + 24 cycles when no output stalls. FRAME_COUNT increments
when it ends. Between frames the pipeline is empty, so every frame starts with
all labels free.

3.5 Class stream
----------------

Every pixel of a frame produces one class beat, in raster order.

.. table:: Class beat (``cls_tdata``)

   =========  ======  ========================================================
   Bits       Name    Meaning
   =========  ======  ========================================================
   7:0        LABEL   Provisional label, 0 for none (section 8)
   9:8        CLASS   0 static, 1 moving, 2 unknown
   15:10      --      0
   =========  ======  ========================================================

``cls_tuser`` is high on the beat of pixel (0, 0) and ``cls_tlast`` on the
beats of column W-1.

4. Fetch
========

4.1 Prior band
--------------

The prior band holds twelve prior rows in four single-port 512 x 64 macros.
Prior rows are numbered absolutely from reset across frames, so row y of
prior frame k is absolute row kH + y, and the current pixel's row is numbered
alike. Absolute row R is kept in slot R mod 12, and slot s lies in macro
s mod 4 at words (s div 4) x 160 + b, where b is the beat index in the row.
While current row y is processed the band holds rows y-5 to y+5 and row y+6
is refilled. A prior row R may be written once the last pixel of current row
R-7 has passed the band read, which releases the slot of row R-12. The
current pixel at row y waits until prior rows up to min(y+5, H-1) of its frame
are complete.

Prior beats pass through a four-entry refill buffer, which takes no beat while
it is full. A refill write yields to a pixel read of its macro. Rows y-2 and
y+2 share the macro of row y+6, so pixel reads of row y that fetch a new word
of those rows in nearly every cycle can hold the refill of row y+6 back until
pixel (0, y+1) needs it, and the pipeline then stalls until the row is
written. While the pipeline waits for a band row, no pixel read is captured,
and the refill write goes ahead of the read.

A word read for the pixel behind can reach the macro's hold register during a
stall while the pixel ahead still selects its byte from the word before. The
pixel ahead then keeps its byte in a save register from the first stall cycle,
so a stall never changes the byte that a pixel takes.

4.2 Prior position
------------------

The flow is rounded to whole pixels and added to the position:
xp = x + rhu(u, 2) and yp = y + rhu(v, 2). The fetch is outside the band when
the vertical offset rhu(v, 2) is below -5 or above 5, and outside the image
when xp < 0, xp >= W, yp < 0 or yp >= H. Otherwise the prior disparity Dp is
byte xp mod 8 of beat xp div 8 of prior row yp.

5. Projection
=============

The frame's ego-motion is a 3 x 4 matrix of coefficients p(j,k), j = 0 to 2,
k = 0 to 3, each S4.16 (20 bits, raw value P(j,k) = p(j,k) x 2^16), in
registers COEF_0 to COEF_11 in row-major order. Positions and disparity enter
in units of 1024 pixels, so the identity motion has p(0,0) = p(1,1) =
p(2,3) = 1 and all others 0, and p(0,3) and p(1,3) are translations in units
of 1024 pixels. For pixel (x, y) with disparity D the three dot products are
formed exactly, in units of 2^-17 pixel:

  S_j = 2 P(j,0) x + 2 P(j,1) y + P(j,2) D + 2048 P(j,3),   j = 0, 1, 2

S_2 / 2^27 is the depth ratio c. The denominator is valid when
2^26 <= S_2 < 2^28 (0.5 <= c < 2). An invalid denominator, zero and negative
values included, makes the pixel unknown.

The reciprocal is shared by the three outputs and formed as follows.

.. table:: Reciprocal steps

   =====================================  ======  ==================================
   Step                                   Format  Note
   =====================================  ======  ==================================
   e = 1 if S_2 < 2^27, else 0            --      Normalize shift
   m = floor(S_2 x 2^e / 2^11)            U1.16   2^16 <= m < 2^17, truncated
   i = floor(m / 2^9) mod 128             --      Seed index, top 7 fraction bits
   r0 = floor((2^20 + q) / (2 q)),        U1.11   Seed, q = 257 + 2i
   t = rhu(m r0, 7)                       U2.20   m r0 is exact in U2.27
   k = 2^21 - t                           U2.20   2 - m r0
   r1 = rhu(r0 k, 14)                     U1.17   One Newton step
   =====================================  ======  ==================================

The seed is 1 / (1 + (i + 0.5)/128) rounded half up to 11 fraction bits, so
r0 runs from 2040 (i = 0) to 1026 (i = 127). The predicted prior position and
disparity are then

  A_j = rhu(S_j, 13)                 (j = 0, 1; S22.4 after rounding, units 2^-4)

  x_hat = rhu(A_0 r1, 19 - e)        (quarter pixels, signed)

  y_hat = rhu(A_1 r1, 19 - e)        (quarter pixels, signed)

  d_hat = rhu(D r1, 16 - e)          (quarter pixels, unsigned)

Every product above is formed exactly and rounded only where written.
x_hat and y_hat fit in 24 bits and d_hat in 11 bits for every input.

6. Test
=======

The residuals compare the flowed position with the predicted one, and the
fetched prior disparity with the predicted disparity, in quarter pixels. Each
is saturated to 10 bits signed (S8.2, -512 to 511), written sat10.

  rx = sat10(4x + u - x_hat),   ry = sat10(4y + v - y_hat),   rd = sat10(2 Dp - d_hat)

  F = rx^2 + ry^2   (U16.4, exact),   G = rd^2   (U16.4, exact)

The weights come from WEIGHT_n with n = floor(D / 8): WF in bits 15:0 and WD in
bits 31:16, both U8.8. The products round half up to four fraction bits and
the sum saturates at 24 bits:

  T = min(rhu(WF F, 8) + rhu(WD G, 8), 2^24 - 1)     (U20.4)

The pixel is moving when T > THRESHOLD (U20.4, 24 bits) and static otherwise.

6.1 Unknown pixels
------------------

A pixel is unknown, with label 0, when any of the following holds: D = 0, the
fetch is outside the band or the image, Dp = 0, or the projection denominator
is invalid. The test statistic of an unknown pixel is not used.

7. Configuration and shadow swap
================================

The coefficients, the weight table and the threshold each have a shadow copy,
which the ring writes and reads, and an active copy, which the pipeline uses.
Writing 1 to CONTROL.COMMIT requests a swap, and STATUS.SWAP_PENDING reads 1
from then until the swap is complete. The request is sampled once, when pixel
(0, 0) of a frame enters the pipeline. If it is set, a swap tag travels with
that pixel and every unit loads its active copy from the shadow copy as the
tagged pixel reaches it, so every pixel of the frame uses the new set. From
the write of the commit until the last unit has loaded, a ring write to a
shadow register is dropped and sets STATUS.SHADOW_ERR, so the set that a swap
loads is the one that stood at the commit. Every other write and every read is
served as it arrives, and the ring's write FIFO is never held, so a swap that
waits behind a stall loses no write. The ring master must wait until
SWAP_PENDING reads 0 before it writes the next set. A commit written during a
frame takes effect at the next frame. After reset every active and shadow
value is 0, so every pixel is unknown until the first swap.

8. Labeling
===========

Labeling is single-pass 8-connected union-find over a flat parent table: every
label points at its root. The labeling processes one step per pipeline
advance, a pixel of the frame in raster order or a flush step. A pixel is
*labeled* when it is moving and carries a label other than 0.

8.1 Neighbors and roots
-----------------------

For the pixel (x, y) the neighbors are W (x-1, y), NW (x-1, y-1), N (x, y-1)
and NE (x+1, y-1). Neighbors outside the frame are unlabeled. root(n) is the
parent of the neighbor's label. For a moving pixel:

1. If N is labeled, the pixel takes root(N).
2. Otherwise let a be root(W) if W is labeled, else root(NW) if NW is labeled,
   else none, and let b be root(NE) if NE is labeled, else none.
3. If a and b both exist and differ, the two blobs merge (a union). The
   survivor is a and the absorbed root is b: every table entry equal to b
   becomes a. The pixel takes a.
4. If only one of a and b exists, or both and they are equal, the pixel takes
   it.
5. If neither exists, the pixel allocates the lowest-numbered free label. If no
   label is free, the pixel is moving with label 0 and REFUSED_COUNT counts it.

With 8-connectivity at most two distinct roots meet at a pixel, because N, NW
and W are always joined already when they are labeled. Labels are numbered 1
to LABELS, and 0 means none. A static or unknown pixel has label 0. The
changes of one step are seen by the next.

8.2 Blob records
----------------

Each label has two 96-bit record words, and each blob uses one of them. A
newly allocated label moves to its other word unless that word holds a closed
record still waiting for its read, so a closed record can wait while the
label serves a new blob. The word is not visible at the ports. The
record is also the descriptor of its blob.

.. table:: Blob record and descriptor

   ======  =======  ========  =================================================
   Beat    Bits     Name      Content
   ======  =======  ========  =================================================
   0       10:0     XMIN      Smallest x
   0       21:11    XMAX      Largest x
   0       31:22    YMIN      Smallest y
   1       9:0      YMAX      Largest y
   1       29:10    COUNT     Pixel count
   1       31:30    --        0
   2       7:0      DMAX      Largest current disparity D (nearest point)
   2       31:8     TSUM      Sum of floor(T / 16), saturated at 2^24 - 1
   ======  =======  ========  =================================================

A labeled pixel adds itself to the record of the root that it takes, and a
union adds the absorbed blob's record to the survivor's. Minimum, maximum and
saturated sums are associative, so a record does not depend on the order of
updates.

8.3 Record transactions
-----------------------

The record memory is updated by transactions, which fix the slots that are
left for descriptor reads. A step has a transaction when one of the following
holds:

* its pixel is labeled and performs a union,
* its pixel (x, y) with x > 0 is unlabeled and pixel (x-1, y) is labeled (a run
  end),
* it is the step of pixel (0, y) with y > 0, or the first flush step, and pixel
  (W-1, y-1) of the row before is labeled (the run that reached the row's end).

At most one transaction falls on a step.

8.4 Row end
-----------

A label is *carried* by a row when some pixel of the row takes it. At the end
of row y (y < H-1):

* a root that row y does not carry is closed: its record waits in its word
  for the descriptor read, and its label is freed,
* an absorbed label that row y does not carry is freed.

The end of row y takes effect together with the step of pixel (0, y+1). The
labels it frees can be allocated by pixel (0, y+1) itself, and the records it
closes can be read from the step of pixel (1, y+1) on. At the end of the frame
every root closes and every absorbed label is freed, with the first flush step.

A label can hold two closed records, one in each word. Allocation takes the
lowest-numbered free label that holds at most one closed record, so a label
with two is skipped until the step after its older record is read. A root that
closes at the end of row y while its older record waits is therefore
available to pixel (0, y+1) only when that record was read at the step of
pixel (W-1, y) or before.

8.5 Descriptor reads
--------------------

A closed blob's record is read into the descriptor queue at a *read step*,
which is a step that

* has no transaction,
* finds at least one closed record waiting, and
* follows the previous read step by at least three steps (reads at steps k and
  k+3 are allowed, not k and k+2).

At the end of a frame the first flush step counts as step F1, and no read step
falls before step F5. Each read step reads the lowest-numbered label that holds a closed record,
and the older of its two records where it holds both. Descriptors leave in the order of
their read steps, three beats each, with ``dsc_tlast`` on the third. The read
steps follow from the pixel stream alone, so the descriptor order and every
label do not depend on stalls.

The descriptor queue has four entries. The record of a read step is read with
the next step, and its entry is taken from that read until the third beat of
its descriptor moves into the ``dsc`` output register. The pipeline stalls at a
step when all four entries are taken and the oldest one has more beats left to
move than there are steps before the next record read. The next read is zero
steps away at the step after a read step, one step away at a step three or more
steps after the previous read step, and two steps away at the step two after
it. A stall on the queue therefore ends in the cycle after a beat leaves, and
none falls in a cycle after one with ``dsc_tready`` high.

The spacing of read steps matches the queue's output of one descriptor in
three cycles. A row of width W can therefore read at most floor(W/3) blobs at
full pixel rate, and when more records wait, the reads spill into later rows.

8.6 Capacity
------------

Open blobs and absorbed labels still carried by the row above together use at
most LABELS labels. A closed blob holds no label, and the labels freed at a row
end serve the next row from its first pixel, so LABELS blobs can be open at
once at every pixel of a row. A label that holds two closed records also counts against LABELS until
the older one is read, which needs the reads to fall a whole blob lifetime
behind the closings, as only narrow frames with many small blobs can make
them. A new blob that finds no label is refused as in section 8.1. LABELS is
96 (section 12).

9. Ring slave
=============

The ring slave forwards every ring word one ring cycle later and serves the
packets addressed to NODE_ID. A packet is two words on consecutive ring cycles
with ``ring_in_valid`` high: a header, then a data word. The header format is
given in the Alsephina-MOS interface specification.

* A write or read packet addressed to this node is taken off the ring: it
  leaves as an empty packet (both words 0, valid high).
* A write goes through a write FIFO of 8 entries into the core domain. A read
  goes through the same FIFO, so it returns the register's value after every
  earlier write.
* A read is answered by a response packet. The slave puts the response in place
  of the first empty packet that arrives at ``ring_in`` after the response is
  ready. The ring master collects responses by sending empty packets. One read
  can be outstanding. A second read before the first is answered is dropped and
  sets RING_STATUS.READ_OVERRUN.
* A write or read that finds the FIFO full is dropped and sets
  RING_STATUS.FIFO_OVERRUN. The core side takes an entry in every
  ``core_clk`` cycle, so at the specified clocks the FIFO never fills and
  the flag stays 0. It guards a core clock that is stopped or slowed while
  the ring runs.
* A header followed by an idle cycle is discarded. A write or read header for
  this node leaves as a zero word. Packets for other nodes, responses and
  empty packets pass unchanged.

The ring-domain register RING_STATUS (index 0x3FF) is answered by the ring
domain without a crossing, and is the only register that a read answers while
the core domain is in reset.

10. Resets
==========

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and released
through a two-stage synchronizer in their own domain. Neither reset clears a
flop of the other domain. Each domain has a ready flag, cleared by its own
reset, and sees the other's flag through a two-stage synchronizer. The link
between the domains is up while both flags are seen high.

A ring reset clears the ring side of the write FIFO and of the read return at
its assertion. Their core side has no reset. It stops taking entries once it
sees the ring's flag low, within three core cycles of the assertion, and is
flushed from the second core edge after that. The write pointer and the
acknowledge enter the core domain through three-stage synchronizers, one stage
more than the flag, so the core side never uses a pointer or toggle that the
ring reset has cleared. An entry written before a ring reset can still be
executed in the first three core cycles after the assertion, and none is
executed after them. The core side learns of a ring reset on its own clock,
so ``core_clk`` must run from the assertion of ``ring_rst_n`` until three
``ring_clk`` cycles after its release.

A core reset clears the core's flag at its assertion and moves nothing else
that the ring domain samples before it has seen the flag fall. The ring domain
flushes its side while it sees the core's flag low, and the core's flag rises
again only after the ring domain's flag has been seen low, however short the
core reset. Both sides restart with equal pointers, so no entry is executed
twice.

10.1 Core reset alone
---------------------

The whole core domain returns to its reset state: the pipeline, the streams'
buffers and counters, the band's row count, every shadow and active register,
the labels and the status registers. ``cur_tready`` and ``pri_tready`` are low
and ``cls_tvalid`` and ``dsc_tvalid`` are low from the assertion until the
third ``core_clk`` edge after the release. Beats in flight are lost.

Both streams drop the beats of the frames that the reset cut, and the first
prior frame after the release is prior frame 0 of the new absolute row count.
Both sources must restart at a frame boundary. The first prior frame that the
DMA starts after the release must be the one for the first current frame that
the camera starts after the release, and as in normal operation the DMA must
offer the start of a prior frame no later than the camera offers the start of
the current frame that uses it. The block pairs the first prior start and the
first current start after the release, and every later pair in order. Starts
that transfer in the same cycle pair with each other. A current start that
transfers before any prior start has transferred since the release is dropped
and counted in DROP_COUNT. The block cannot tell which current frame a prior
frame belongs to, so where the sources do not keep this rule, frames pair in
the order in which their starts arrive.

The ring goes on forwarding. Writes and reads in the FIFO are lost. While the
ring domain sees the core in reset, a write to any register but RING_STATUS is
dropped, a read of such a register is answered with an error response (ERROR
set, data 0), and both set RING_STATUS.CORE_RESET_DROP. A read already in the
FIFO when the core reset is seen is answered the same way. A read that has left
the FIFO is answered once, with its value or with the error response.

10.2 Ring reset alone
---------------------

The ring domain returns to its reset state. ``ring_out_valid`` is low while the
ring domain is in reset, so no word is forwarded, and words that arrive are
lost. Writes and reads in the FIFO, except those taken in the first three core
cycles after the assertion, and an outstanding read are lost. The core domain
goes on processing pixels with the registers it has, and register
values are kept.

10.3 After a reset
------------------

No port accepts a transfer while the logic behind it is in reset. A beat
offered in the first cycle after the release is taken once ready rises.
``ring_out_valid`` is low through the second ``ring_clk`` edge after
``ring_rst_n`` rises, and a ring word sampled at the third edge is forwarded
and served as usual.

11. Pipeline, latency and throughput
====================================

The pipeline advances as a whole on one enable, ``advance``. In a cycle with
``advance`` low no pipeline register loads and no SRAM access that belongs to a
pixel is enabled. Refill writes do not belong to a pixel and go on. Descriptor
reads fall on read steps (section 8.5), so they are enabled with ``advance``. ``advance`` is the AND of registered status only:

* the current skid buffer holds a beat, or the frame is being flushed,
* the band holds every row that the next pixel can read,
* the class FIFO has room,
* the descriptor queue has a free entry, or its oldest entry has no more beats
  left to move than there are steps before the next record read (section 8.5).

No input port reaches ``advance`` combinationally. The outputs do not depend
on the stall pattern.

A current beat that transfers at clock edge n has its class beat valid on
``cls`` from edge n+16, so the class beat transfers at edge n+17 at the
earliest, against the specification's limit of 18. A class beat that queues
behind earlier beats in the class FIFO, left there by an earlier stall, takes
one cycle more, so the workload measures 17 to 18 cycles. With no input gap, no output
back-pressure, the prior stream ahead and no refill wait (section 4.1), the
block accepts one pixel in every cycle of a frame. The sustained workload
measures this as the share of open cycles in which a pixel is accepted. A
cycle is open when it and the two cycles before it have a current beat
offered, both output readies high and a prior beat offered (or none left to
send), whatever the band holds, because the stall status and ``cur_tready``
are registers and answer an outside stall one or two cycles late.

11.1 Stages
-----------

Stage Sk holds the pixel k cycles after it left the skid buffer. S0 is the skid
buffer's output register.

.. table:: Pipeline stages

   =======  ============================  ==============================  ====================================
   Stage    Fetch                         Projection and test             Labeling
   =======  ============================  ==============================  ====================================
   S1       Flow rounding, prior row      Dot products, partial products
            and column, range checks
   S2       Macro and word address at     Dot products, sums
            the SRAM pins
   S3       Band read, word captured      Range check, normalize
   S4       Byte select per macro         Seed lookup, m r0
   S5       Macro select, fetch flag      Newton step
   S6-S8    Delay                         A_j r1, D r1, rounding
   S9-S12                                 Residuals, squares, weights,
                                          sum, compare
   S13                                                                    Neighbors, roots, union, allocation
   S14                                                                    Label out, record transaction
   S15                                                                    ``cls`` output register
   =======  ============================  ==============================  ====================================

12. Size
========

The plan gave 32,000 cells. The label table sets most of the difference, so
LABELS was set within 96 to 192 after the first synthesis to come nearest that
size. The first synthesis (run record "First placement of the RTL") gave the
counts below, without the 47,000 to 50,000 buffers that the delay-driven
mapping leaves and the flow removes.

.. table:: Cells of the first synthesis

   ======  ===========  ======
   LABELS  Logic cells  Flops
   ======  ===========  ======
   128     49,361       8,395
   96      46,770       8,041
   ======  ===========  ======

Both lie well above 32,000, so LABELS is 96, the value nearest the plan, and
the planned size is corrected to 47,000 cells rather than cut. The excess over
the plan's unit estimates lies mainly in the labeling unit (the parent table
and the four-descriptor queue), the configuration registers' read-back and the
projection's multipliers. The capacity of section 8.6 is therefore 96 labels.

13. Units
=========

Each unit is one or more modules, one module per file in rtl/. SRAMs, clock
gates, synchronizers and reset synchronizers sit behind wrappers. Every
pipeline register of stage Sk loads only in a cycle with ``advance`` high,
through a ``clock_gate`` whose enable is ``advance`` (ANDed with the group's own
load condition where there is one) and whose test enable is ``scan_en``.

.. table:: Modules

   ==================  ===============  =============================================================
   Module              Instance         Function
   ==================  ===============  =============================================================
   alsephina_mos       --               Top level, wiring only
   reset_sync          u_core_reset,    Reset synchronizers, bypassed when ``scan_mode`` is high
                       u_ring_reset
   stream_skid         u_cur_skid,      Two-entry skid buffers with registered ready
                       u_pri_skid
   pipe_control        u_control        Frame state, positions, flush, swap sampling, ``advance``
   pixel_delay         u_pixel_delay    Pixel fields from S0 to S8
   prior_band          u_band           Band refill, slot map, fetch, the four band macros
   projection          u_projection     Dot products, reciprocal, predicted position and disparity
   residual_test       u_test           Residuals, weights, statistic, class
   labeling            u_labeling       Union-find, line buffer, records, descriptor queue
   stream_fifo         u_cls_fifo       Class output FIFO
   ring_slave          u_ring           Ring protocol, write FIFO, read response crossing
   config_regs         u_config         Core registers, shadow copies, status and counters
   sram_band           u_band_0 to 3    Wrapper of RM_IHPSG13_1P_512x64_c2_bm_bist, inside u_band
   sram_line           u_line           Wrapper of RM_IHPSG13_2P_512x32_c2_bm_bist, inside u_labeling
   sram_record         u_record_0 to 2  Wrapper of RM_IHPSG13_2P_256x32_c2_bm_bist, inside u_labeling
   clock_gate          --               Wrapper of sg13g2_slgcp_1
   sync_2ff            --               Two-stage synchronizer
   ==================  ===============  =============================================================

Each SRAM wrapper instantiates its macro as ``u_sram``, ties the BIST inputs
inactive and the ``*_DLY`` pins to 1, and asserts that a two-port macro never
reads and writes one address in the same cycle.

13.1 Pixel bundle
-----------------

``u_control`` drives the S0 pixel bundle below. ``u_pixel_delay`` repeats the
fields marked D at S8 (prefix ``s8_``), and ``u_test`` passes the fields marked
T on to S12 (prefix ``s12_``).

.. table:: S0 pixel bundle

   ===============  =====  ====  ===========================================================
   Signal           Width  Use   Meaning
   ===============  =====  ====  ===========================================================
   s0_valid         1      D T   A pixel, not an empty step
   s0_flush         1      D T   An empty step of a flush
   s0_x             11     D T   Column
   s0_y             10     D T   Row
   s0_first         1      D T   Pixel (0, 0)
   s0_row_end       1      D T   Column W-1
   s0_frame_end     1      D T   Pixel (W-1, H-1)
   s0_disp          8      D T   D
   s0_flow_x        11     D     u
   s0_flow_y        11     D     v
   s0_swap          1      D     Swap tag
   s0_abs_row       16     --    Absolute row, wrapping
   ===============  =====  ====  ===========================================================

13.2 Unit signals
-----------------

The signals between units are listed below. A status flag that reaches
``advance`` leaves a register in the unit that drives it.

.. table:: Signals between units

   ======================  =====  ==============  ==============  ====================================================
   Signal                  Width  From            To              Meaning
   ======================  =====  ==============  ==============  ====================================================
   advance                 1      u_control       all             The pipeline advances this cycle
   core_reset_n            1      u_core_reset    core units      Synchronized core reset
   cur_valid, cur_data,    --     u_cur_skid      u_control       Head beat of the current skid buffer (1, 32, 1, 1)
   cur_user, cur_last
   cur_pop                 1      u_control       u_cur_skid      Head beat taken
   pri_valid, pri_data,    --     u_pri_skid      u_band          Head beat of the prior skid buffer (1, 64, 1, 1)
   pri_user, pri_last
   pri_pop                 1      u_band          u_pri_skid      Head beat taken
   rows_done               16     u_band          u_control       Complete prior rows, absolute, wrapping
   pri_tvalid, pri_tuser,  1      pins,           u_control       A prior start transfers at the port, marked in
   pri_tready                     u_pri_skid                      u_control until the next core reset
   band_ok                 1      u_control       u_band          The band holds the next pixel's rows, registered
   cls_room                1      u_cls_fifo      u_control       Room for two beats
   dsc_room                1      u_labeling      u_control       Room in the queue by the rule of section 8.5
   flush_done              1      u_labeling      u_control       The flush is complete (one-cycle pulse)
   s8_prior_disp           8      u_band          u_test          Dp at S8
   s8_fetch_ok             1      u_band          u_test          Inside band and image at S8
   s8_x_hat, s8_y_hat      24     u_projection    u_test          Predicted position, quarter pixels, signed
   s8_d_hat                11     u_projection    u_test          Predicted disparity, quarter pixels
   s8_denom_ok             1      u_projection    u_test          Valid denominator
   s12_class               2      u_test          u_labeling      Class before labeling
   s12_stat                24     u_test          u_labeling      T
   cls_push, cls_beat      1, 18  u_labeling      u_cls_fifo      Class beat {tuser, tlast, tdata} at S15
   dsc_* ports             --     u_labeling      ports           The descriptor queue drives the ``dsc`` stream
   width, height           11,10  u_config        u_control,      FRAME_SIZE
                                                  u_band
   commit_pending          1      u_config        u_control       A swap is requested
   swap_sampled            1      u_control       u_config        The request was sampled at pixel (0, 0)
   swap_loaded             1      u_test          u_config        The last unit has loaded its active copy
   coef_shadow             240    u_config        u_projection    COEF_0 to COEF_11, 20 bits each, COEF_0 lowest
   weight_shadow           1024   u_config        u_test          WEIGHT_0 to WEIGHT_31, WEIGHT_0 lowest
   threshold_shadow        24     u_config        u_test          THRESHOLD
   cmd_valid, cmd_read,    --     u_ring          u_config        Head entry of the write FIFO, core side
   cmd_index, cmd_data                                            (1, 1, 10, 32)
   cmd_pop                 1      u_config        u_ring          Entry taken, read data on rsp_data this cycle
   rsp_data                32     u_config        u_ring          Register value for a read entry
   status events           --     u_control,      u_config        One-cycle pulses: cur_line_err, cur_sof_err, cur_drop,
                                  u_band,                         pri_line_err, pri_sof_err, pri_drop, refused,
                                  u_labeling                      frame_done; level: busy
   ======================  =====  ==============  ==============  ====================================================

The swap tag is sampled into ``s0_swap`` when pixel (0, 0) loads into S0.
``u_projection`` loads its active coefficients when the tagged pixel moves
from S0 to S1, and ``u_test`` loads its active weights and threshold when the
tagged pixel moves from S8 to S9 and raises ``swap_loaded`` in that cycle.
``u_config`` drops every write to a shadow copy from the commit until
``swap_loaded``.

14. Memories
============

The block holds eight SRAM macros of the kit, each behind a wrapper.

.. table:: Memories

   ==================================  =====  ==========================================  ==============================
   Macro                               Count  Use                                         Access in a cycle
   ==================================  =====  ==========================================  ==============================
   RM_IHPSG13_1P_512x64_c2_bm_bist     4      Prior band, three rows a macro (4.1)        One read or one refill write
   RM_IHPSG13_2P_512x32_c2_bm_bist     1      Labels of the row above, four a word        Port A reads, port B writes
   RM_IHPSG13_2P_256x32_c2_bm_bist     3      Two 96-bit record words per label, beat k   Port A reads, port B writes
                                              in macro k, word bit above the label
   ==================================  =====  ==========================================  ==============================

Every read word is captured in the cycle after the read, whatever ``advance``
is, into a hold register beside the macro, and no later read replaces a word
that the pipeline has not taken. The record ports can read on two steps in a
row before a stall, so they have two hold registers. The band macros keep one
hold register each, and the selected byte is saved instead (section 4.1). The BIST inputs are tied inactive and
the ``A_DLY`` and ``B_DLY`` pins are tied to 1, as the kit's datasheet
requires. The macros are not covered by scan.

15. Clocks and resets
=====================

15.1 Clock domains
------------------

The block has two clock domains. The core domain holds the pipeline, the
memories, the configuration registers and the core side of the ring FIFO. The
ring domain holds the ring protocol and the FIFO's write side and storage, about 460 flops, of which the 8 x 43-bit storage is 344.

.. table:: Clocks

   ==========  ==========================  ==========================  ===============
   Clock       Period in ``func``          Period in ``shift``         Source
   ==========  ==========================  ==========================  ===============
   core_clk    8.333 ns                    40 ns                       West edge pin
   ring_clk    40 ns                       40 ns                       North edge pin
   ==========  ==========================  ==========================  ===============

The clocks are asynchronous. The only signals that cross are the FIFO's Gray
pointers and entries, the read handshake and its held data, and each domain's
ready flag (section 10). The write pointer and the acknowledge pass
three-stage synchronizers into the core domain, the read pointer, the request
and the ready flags two-stage ones, and the entries and held data are
qualified by them. The crossings are bounded by a maximum delay of one core period, so that
the Gray code holds at the synchronizer.

15.2 Clock network
------------------

Each clock is distributed by a network of three parts, with at most eight
loads on any clock net (the kit's fanout limit). Clock nets above the leaves
are routed on Metal4 and Metal5, with Metal1 to Metal3 within 10 um of their
pins, except for 31 wires of 19 such nets in run R16 (414 um in all, on
Metal3 and in one place Metal2), which the routers put there. ``make
clock-layers`` lists them. The leaf nets, which reach register and macro
clock pins, are routed on Metal2 to Metal5 like signals, because the global
router applies the clock layers only to nets with no such pin.

- Trunk. An entry buffer (``sg13g2_buf_16``) sits beside the clock pin, and
  repeaters at most 1,400 um apart lead to the trunk's root at the centre of
  the clock's sinks; a second entry buffer costs every register more than
  the wire that it splits. The trunk then splits the die in levels of at
  most seven loads (``sg13g2_buf_16``) down to the clock gates and the
  stand-ins. The nodes of the last level keep one load free and those above
  it two, for the branches that hang higher. An SRAM root
  (``sg13g2_buf_16``) beside the trunk's root, on the same net, drives the
  SRAM clock buffers. Trunk nets keep the default width, because sign-off's
  extraction wrote no parasitics for half of the trunk nets routed at twice
  the width and spacing.
- Gated branches. Every clock gate (``sg13g2_slgcp_1``) is placed at the
  centre of its registers and drives one branch. The branch is built from
  the registers up, by splitting them by place into groups of at most eight:
  leaf buffers drive at most eight registers within 150 um (half perimeter),
  and branch buffers drive the level below. Once the clocks are propagated,
  each leaf and branch buffer is sized to its load on the placement
  estimate, one drive unit (``sg13g2_buf_1`` to ``sg13g2_buf_16``) for each
  7 fF, so that the wide branches' long nets get strong drivers. Every
  branch has at least three levels below its gate, and a branch that needs
  fewer has single buffers (``sg13g2_buf_2``) above its top. A branch that
  needs more hangs from a trunk node one level higher for each extra level,
  on the load that the node keeps free, so that no other branch is padded to
  its depth.
- Registers on no gate. They are grouped by place like a branch's leaves,
  and each group is built like a branch behind a stand-in buffer
  (``sg13g2_buf_2``) in the gate's place.

After the build, each branch's mean register latency is measured at the slow
corner. Each core_clk branch later than the 90th percentile by more than a
delay buffer (0.115 ns) then moves, latest first, to the nearest trunk node
within 700 um that is at least 0.15 ns earlier and keeps a load free. Delay
buffers (``sg13g2_buf_2``) are put directly after each branch's gate, each
round as many as fit whole into what the branch lacks of the latest branch
of its clock in the first round, at 0.115 ns a buffer. That step is at least
a chained delay buffer's delay, so no round overshoots. They toggle only
when the gate is open, unlike a delay in front of the gate. The buffer
directly below each gate is then sized one step a round (``sg13g2_buf_1`` to
``sg13g2_buf_16``) while that brings its branch closer to the target; a step
that takes a branch further from it is taken back, and that branch is not
sized again.

The SRAM clock pins are taken about 0.8 ns ahead of the registers' mean at
the slow corner, because the macros' inputs need up to 1.0 ns of hold there
and their read paths are the tightest in the block. Their input paths keep
about 5 ns of setup slack after that. Each macro's clock pins are driven by a
buffer beside the macro, fed from the SRAM root, so its pins arrive well
ahead of the target. The buffer is then given delay buffers in front and
sized (``sg13g2_buf_2`` to ``sg13g2_buf_8``) until its pins lie within
0.05 ns of the target at the tree stage; one still late at the largest size
moves to an earlier trunk node within 1,000 um. Each SRAM buffer so keeps
delay buffers in front of it, by which the ECO moves it either way.

The tree stage balances on the placement estimate, which reads the trunk's
long nets short, so branches move apart once routed. The first ECO round
therefore balances again on sign-off's extraction of the routed block. Each
core_clk branch moves by whole delay buffers, taken out of the chain below
its gate or added after it, towards one target: the lowest at which the
predicted register spread stays 0.05 ns inside the goal. A branch that is
later than the target with no delay buffer left keeps its place. Each SRAM
clock buffer is then moved the same way, by the delay buffers in front of it,
to 0.8 ns ahead of the predicted register mean, within 0.05 ns. Buffers are
taken out nearest first, each counted at its own delay, because the first
one, at the end of the long wire from the SRAM root, is about three times
slower than the rest.

The table below gives the network's targets at sign-off, at the slow corner
unless stated.

.. table:: Clock network targets

   =============================================  ================================
   Figure                                         Target
   =============================================  ================================
   Mean register insertion, core_clk              2.0 ns at most
   Spread of register insertion, core_clk         0.40 ns at most
   Clock slew at the registers, every corner      150 ps at most
   SRAM clock pins ahead of the register mean     0.8 ns, within 0.1 ns
   =============================================  ================================

Each clock gate has the enable ``advance`` and a load condition where there
is one, and the test enable ``scan_en``. The stall enable, the swap enable,
every clock gate enable and every path from the coefficient and weight
registers are timed as single-cycle paths in every mode, with no exception.

15.3 Modes
----------

The block is timed in two modes. ``func`` holds ``scan_en`` and ``scan_mode``
at 0 and ``shift`` holds both at 1. In ``shift`` both clocks run at 40 ns and
the reset synchronizers are bypassed, so the reset pins control every flop
directly.

16. Scan
========

Every flop is a scan flop. There are nine chains: chains 0 to 7 in the core
domain and chain 8 in the ring domain, so no chain crosses a clock domain and
no lockup latch is needed. Chains are stitched by placement, and the eight core
chains are balanced to within 10% of each other. No chain starts or ends on the
first stage of a synchronizer. A scan shift simulation passes a pattern through
every chain of the final netlist.

17. Floorplan
=============

17.1 Outline
------------

The outline is a rectangle of 1.6:1, width to height. The core is sized for
56% utilization at the first floorplan, counting standard cells and macros
over the core. The macros cover 1,039,861 um2. With A_cells the standard-cell
area of the first synthesis with scan flops, the core area is
(A_cells + 1,039,861 um2) / 0.56, and its width and height follow from the
ratio. The figures are recorded in section 12 and fixed at RTL freeze.

17.2 Macro rows
---------------

The macros form a block flush with the east edge of the core, and the logic
that is not tied to a macro fills the west strip. Orientation R0 has the macro
pins on the bottom edge, and MX on the top edge. The rows from south to north
are listed below.

.. table:: Macro rows

   ===========================  =====================================  ====================
   Row                          Macros and orientation                 Pins face
   ===========================  =====================================  ====================
   South edge                   band 0 and band 1, MX, 60 um apart     Fetch region
   Fetch region, about 250 um   Band capture, byte select, refill
   Middle, lower                band 2 and band 3, R0                  Fetch region
   Middle, upper, 10 um above   line over band 2, record 0 over        Labeling region
                                band 3, MX
   Labeling region, 330 um      Parent table, records, ``cls`` port
   North edge                   record 1 and record 2, R0              Labeling region
   ===========================  =====================================  ====================

The lower and upper middle rows are 10 um apart with a hard placement keep-out
between them, because every macro's Metal4 supply pins reach both its top and
bottom edges and abutting rows would short VDD to VSS. The macros block Metal1
to Metal4, so only Metal5 crosses them. Vertical routes between the fetch and
labeling regions use the west strip and the channel between band 2 and band 3.

17.3 Pins
---------

The input streams, ``core_clk`` and ``core_rst_n`` are on the west edge. The
class stream is on the east edge beside the labeling region. The descriptor
stream, the ring, ``ring_clk`` and ``ring_rst_n`` are on the north edge over
the west strip, and the scan ports on the south edge over the west strip.
Every port goes straight to or comes from a register beside its pin.

17.4 Layers and power
---------------------

Signals use Metal1 to Metal5. The power grid uses Metal1 rails, Metal5 straps
over the whole core that cross the macros' Metal4 supply pins, and TopMetal1
straps that carry the block's VDD and VSS pins. TopMetal2 belongs to the top
level. The static IR drop on each rail is at most 3% of the supply, and it is
shared with the top level's own drop.

17.5 Spare cells
----------------

Spare gates and flops are placed so that a fault found after release can be
fixed by changing metal and via masks only. They make up about 1% of the
logic cells, in clusters of ten spread on a grid over the west strip, the
fetch region and the labeling region, where most of the control logic lies.
The table lists one cluster.

.. table:: Spare cluster

   =====================  ======  ==========================================
   Cell                   Count   Use
   =====================  ======  ==========================================
   ``sg13g2_nand2_1``     2       Gating and small functions
   ``sg13g2_nor2_1``      2       Gating and small functions
   ``sg13g2_inv_2``       1       Inversion
   ``sg13g2_mux2_1``      1       Selection, a held value
   ``sg13g2_a21oi_1``     1       AND-OR terms
   ``sg13g2_buf_4``       1       A long or heavily loaded net
   ``sg13g2_sdfrbpq_1``   2       A register, with the functional flops' reset
   ``sg13g2_tielo``       1       Holds every input of the cluster low
   =====================  ======  ==========================================

Every input of a spare cell, the flops' clock and reset included, is tied
low by the cluster's tie cell, and no output drives a net. The spare flops
are on no scan chain. The cells are named ``spare_REGION_CLUSTER_CELL`` (for
example ``spare_fetch_4_9``), so a query for ``spare_*`` finds them all. The
timing and electrical repairs of the flow leave the spare gates alone.

18. Budgets
===========

18.1 Ports
----------

The port budgets leave the time below inside the block at the slow corner,
after the outside delay and 0.25 ns of setup uncertainty, so every port goes
straight to or comes straight from a register beside its pin.

.. table:: Port budgets in ``func``

   ==============  ============  ==============
   Interface       Outside       Inside
   ==============  ============  ==============
   cur             3.3 ns        4.78 ns
   pri             4.2 ns        3.88 ns
   cls             3.3 ns        4.78 ns
   dsc             4.5 ns        3.58 ns
   ring            16 ns         23.75 ns
   ==============  ============  ==============

The scan ports have no budget in the requirements, so they are derived here.
A chain's input and output sit beside the south edge, and the tester or the
top level drives them like any other port, so each takes 40% of its clock's
period outside the block, as the streams do. Chain 8 runs on ``ring_clk`` and
takes the ring's 16 ns in both modes.

.. table:: Scan port budgets

   =====================  ============  ============
   Ports                  ``func``      ``shift``
   =====================  ============  ============
   scan_in[7:0]           3.333 ns      16 ns
   scan_out[7:0]          3.333 ns      16 ns
   scan_in[8]             16 ns         16 ns
   scan_out[8]            16 ns         16 ns
   scan_en, scan_mode     Held at 0     Held at 1
   =====================  ============  ============

18.2 Memories
-------------

The SRAM read paths bind. At the slow corner the clock to output delay is
6.42 ns for the band, 6.56 ns for the line buffer and 5.25 ns for the records.
With the 5% derate and 0.25 ns of setup uncertainty this leaves 1.0 to 2.4 ns,
so each read word is captured by flops beside the macro's pins and nothing else
is done in that cycle. The address, enable and data inputs need up to 1.05 ns
of setup and up to 1.0 ns of hold at the slow corner, which the early SRAM
clock of section 15.2 covers.

18.3 Stall enable
-----------------

``advance`` reaches every pipeline clock gate and the enables of the eight
macros across up to 2.3 mm. It leaves a flop-level AND of registered terms
early in the cycle and has about 4 ns for its buffer tree.

19. RTL freeze
==============

The RTL is frozen at commit b5634d5. From then on an RTL change needs a reason
from a report, a review or a failing test, and is recorded in the run records.
The outline that the first floorplan gives at 56% utilization is fixed with it,
so that it can join the specification's limits as a goal on the die area.

.. table:: Outline at RTL freeze

   ========================  ======================
   Item                      Value
   ========================  ======================
   Die width                 2388.0 um
   Die height                1492.5 um
   Die area                  3,564,090 um2
   Core                      2363.04 x 1462.86 um
   Utilization at floorplan  56.11%
   ========================  ======================

The RTL changed three times after the freeze, each time for the reason given
below. The outline stayed as it was.

.. table:: RTL changes after the freeze

   ==============================================  ================================================  ===========
   Change                                          Reason                                            Cells
   ==============================================  ================================================  ===========
   Shadow writes dropped during a swap, restart    Review findings R13 and R14, and the workload's   46,147
   after a core reset, no stall on a full refill   throughput of 99.83% and latency of 19 cycles
   buffer                                          in run F1
   Two record words per label                      Review finding R12                                47,818
   Labels freed at a row end join allocation at    Review finding R12: a new blob at pixel (0, y+1)  48,723
   the row's last pixel (section 8.4)              was refused when every label was taken at the
                                                   end of row y, although no blob was open
   ==============================================  ================================================  ===========

The cell counts are logic cells after synthesis without the buffers that the
flow removes, against 46,024 at the freeze. With the first two changes the same
outline is 56.79% utilized at the first floorplan, and 57.11% with all three.
The record address of two words per label limits LABELS to 127.

The third change adds little to the allocation path. The labels that the row
end frees are known at the step of pixel (W-1, y), which has no union, so they
enter the allocation candidate there, beside the labels that leave at a step. Synthesized alone at the slow corner without wires, the labeling unit's
allocation path arrives 4.60 ns after the clock, against 4.54 ns before the
change.
