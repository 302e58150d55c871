Arcus-DET interface
===================

Arcus-DET takes RGB frames on a 32-bit AXI4-Stream slave, runs a programmed INT8
network on them row by row, decodes the last layer's outputs into boxes,
suppresses duplicates and sends the surviving boxes on a 64-bit AXI4-Stream
master. You load the program (layer descriptors, weights, requantizer
parameters and the sigmoid and exponential table) over AXI4-Lite while the
engine is stopped, then set ``CTRL.RUN``. This page gives everything that can
be seen at the ports and registers. The specification covers the inside.

Ports
-----

All ports are active high unless the name ends in ``_n``. Every input goes
straight to a register and every output comes straight from one, except
``det_tready``, ``axil_bready`` and ``axil_rready``, which drive the load
enable of their channel's output register.

.. list-table::
   :header-rows: 1
   :widths: 22 6 10 62

   * - Port
     - Dir
     - Clock
     - Function
   * - ``clk``
     - in
     -
     - Core clock, 1.08 GHz in the base revision, 1.125 GHz after the timing ECO
   * - ``lite_clk``
     - in
     -
     - AXI4-Lite clock, half the core rate, rising edges aligned with ``clk``
   * - ``rst_n``
     - in
     - async
     - Core reset. Asserted asynchronously, released through a synchronizer
   * - ``lite_rst_n``
     - in
     - async
     - AXI4-Lite reset, likewise on ``lite_clk``
   * - ``pix_tdata[31:0]``
     - in
     - clk
     - Pixel. Red in bits 7:0, green in 15:8, blue in 23:16. Bits 31:24 are ignored
   * - ``pix_tvalid``
     - in
     - clk
     - Pixel beat valid
   * - ``pix_tready``
     - out
     - clk
     - Pixel beat accepted when high with ``pix_tvalid``
   * - ``pix_tlast``
     - in
     - clk
     - Last pixel of a line
   * - ``pix_tuser``
     - in
     - clk
     - First pixel of a frame
   * - ``det_tdata[63:0]``
     - out
     - clk
     - Detection or trailer beat
   * - ``det_tvalid``
     - out
     - clk
     - Detection beat valid
   * - ``det_tready``
     - in
     - clk
     - Receiver ready
   * - ``det_tlast``
     - out
     - clk
     - Marks the trailer beat that closes a frame
   * - ``axil_awaddr[15:0]``, ``axil_awvalid``, ``axil_awready``
     - in, in, out
     - lite_clk
     - Write address channel
   * - ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``, ``axil_wvalid``, ``axil_wready``
     - in, in, in, out
     - lite_clk
     - Write data channel
   * - ``axil_bresp[1:0]``, ``axil_bvalid``, ``axil_bready``
     - out, out, in
     - lite_clk
     - Write response channel
   * - ``axil_araddr[15:0]``, ``axil_arvalid``, ``axil_arready``
     - in, in, out
     - lite_clk
     - Read address channel
   * - ``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``, ``axil_rready``
     - out, out, out, in
     - lite_clk
     - Read data channel
   * - ``axil_irq``
     - out
     - lite_clk
     - Level interrupt, ``STATUS.FRAME_DONE`` and ``CTRL.IRQ_EN``
   * - ``scan_en``
     - in
     - shift
     - Scan shift enable. Low in functional mode
   * - ``test_mode``
     - in
     - shift
     - Test mode. Bypasses the reset synchronizers and opens the clock gates. Low in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - shift
     - Core-clock scan chains
   * - ``scan_lite_in``, ``scan_lite_out``
     - in, out
     - shift
     - AXI4-Lite-clock scan chain

The scan outputs are tied low in the RTL and connected when the chains are
stitched in the layout.

Clocks and resets
-----------------

``lite_clk`` runs at half the rate of ``clk`` from the same generator, with
rising edges aligned. Paths between the two domains are timed as synchronous
paths, so no synchronizer sits between them.

Each reset is asserted asynchronously and released synchronously. Inside,
the synchronizer output passes through two more flip-flops of the same clock
before it reaches any logic or the other domain, so that every flip-flop sees
the assertion on a clock edge. ``clk`` and ``lite_clk`` must keep running
while their resets are low. Hold ``rst_n`` and ``lite_rst_n`` low over at
least three rising edges of their own clock, so that a detection receiver or
AXI4-Lite master that shares the pin is still in reset when the block's
outputs fall. A master may then start on the first ``lite_clk`` edge after
``lite_rst_n`` rises. A shorter pulse still clears the block, but a master or
receiver that shares the pin can leave reset first, and the slave can then
take a transfer that it never answers. The clock gates are open during reset,
so every flip-flop is cleared. The low-power revision's SRAM clock gates clock
no flip-flop and follow their SRAM's chip enable, so they stay closed during
reset. Scan capture may write the SRAMs, so after a test the tables and
weights must be loaded again. In the low-power revision ``scan_en`` and
``test_mode`` must change only while both clocks are stopped.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect
   * - ``rst_n`` low
     - Clears the engine, its registers, the row buffer and candidate store
       state, the queues and the output FIFO. ``pix_tready`` and ``det_tvalid``
       are low from the third rising ``clk`` edge after ``rst_n`` falls, and
       stay low at least until the reset ends. A beat taken up to that edge
       belongs to the frame that the reset cuts. A frame cut by the reset has
       no trailer, so the detection receiver must share ``rst_n``. An
       AXI4-Lite transfer in flight when ``rst_n`` falls, or accepted up to
       the fourth rising ``clk`` edge after it falls, completes with SLVERR
       (read data 0), unless its OKAY response was already offered before the
       third rising ``clk`` edge after ``rst_n`` fell. A table or weight write
       that a core reset answers with SLVERR may still have been written.
       After the fourth edge the slave holds ``axil_awready``, ``axil_wready``
       and ``axil_arready`` low at least until the core reset has ended. SRAM
       contents (weights, tables) are not cleared
   * - ``lite_rst_n`` low
     - Clears the AXI4-Lite slave. A transfer in flight is dropped with no
       response: ``axil_bvalid`` and ``axil_rvalid`` are low from the third
       rising ``lite_clk`` edge after ``lite_rst_n`` falls. A write that the
       master is offering or has in flight when ``lite_rst_n`` falls may still
       take effect. The core side of the request and response is cleared over
       the timed path between the clocks, and the ready outputs stay low until
       that is done. The engine finishes its frame with the configuration it
       has. Core registers keep their values, except that such a write may
       have changed one
   * - First access after a reset
     - With the pin held low as above, a reset has ended when its pin rises.
       A transfer offered when both resets have ended, and after the master
       has taken any response still offered from before, is accepted within
       8 ``lite_clk`` cycles and completes normally

Pixel input
-----------

One beat carries one pixel. ``pix_tuser`` marks the first pixel of a frame and
``pix_tlast`` the last pixel of each line. The ingress takes lines of layer
0's input width and height, which a consistent program sets to
``FRAME_SIZE``. The engine subtracts 128 from each colour, so that a colour
byte ``c`` becomes the signed value ``c - 128`` (0 gives -128, 128 gives 0,
255 gives 127). The fourth input channel of layer 0 is zero.

``pix_tready`` is low while the engine is stopped, while the row buffer has
no free line for the next row, and from the end of the last line of a frame
until its trailer beat has been accepted. It can also be low for up to six
cycles at a time while a layer reads, or the requantizer writes, the row
buffer bank that the ingress writes next, because the row buffer serves the
ingress last. The same holds at the ends of lines 0 and 1 when the width is
one more than a multiple of four, because a line's last two words then fall
due in consecutive cycles. Otherwise it is high.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Beats without ``pix_tuser`` while the engine waits for a frame
     - Accepted and discarded. ``STATUS.SOF_ERR`` is set
   * - ``pix_tuser`` on a beat inside a frame
     - The beat is taken as an ordinary pixel, or discarded if it lies beyond
       the end of a long line. Either way ``STATUS.SOF_ERR`` is set
   * - Short line (``pix_tlast`` before the line is full)
     - The rest of the line is filled with zero (mid-grey). ``STATUS.LINE_ERR`` is set.
       ``pix_tready`` may be low while the fill is written
   * - Long line (no ``pix_tlast`` on the last pixel of the line)
     - Further beats are accepted and discarded up to and including the beat with
       ``pix_tlast``. ``STATUS.LINE_ERR`` is set. On the last line of a frame,
       ``pix_tready`` falls after that beat
   * - ``RUN`` cleared during a frame
     - The frame completes. The engine then stops

Detection output
----------------

Each detection is one beat with ``det_tlast`` low. The frame ends with one
trailer beat with ``det_tlast`` high. ``det_tvalid`` stays high until the beat
is taken, as AXI4-Stream requires, and ``det_tready`` may be held high or
toggled at will.

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - x0
     - Left edge, pixels, inclusive
   * - 16:9
     - y0
     - Top edge, pixels, inclusive
   * - 25:17
     - x1
     - Right edge, pixels, inclusive
   * - 33:26
     - y1
     - Bottom edge, pixels, inclusive
   * - 49:34
     - score
     - Unsigned, 1.0 is 65,536
   * - 50
     - class
     - 0 vehicle, 1 pedestrian
   * - 62:51
     - seq
     - Head output number of the box within its frame, modulo 4,096
   * - 63
     - zero
     -

The trailer carries the number of detection beats of the frame in bits 15:0,
the frame number (frames completed since reset, from 0) in bits 31:16, and
zero in bits 63:32.

The set of detections of a frame is fixed by the rules below. Their order
within the frame is free: it follows the store's layout and the receiver's
back-pressure. Back-pressure does not change the set unless rule 6 of
suppression meets held boxes of equal score and equal 12-bit ``seq`` field.
Which of them is removed, and so the outcome of the boxes after it, can then
depend on back-pressure.

Register map
------------

Registers are 32 bits wide and sit on 32-bit boundaries. ``axil_awaddr[1:0]``
and ``axil_araddr[1:0]`` are ignored. Every write must set all four strobes.
A write with another ``axil_wstrb`` returns SLVERR and changes nothing. A
read or write of an address outside the map returns SLVERR, with read data 0.

.. list-table::
   :header-rows: 1
   :widths: 12 16 8 12 52

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ID
     - RO
     - 0x41524344
     - Block identifier
   * - 0x0004
     - CTRL
     - RW
     - 0
     - 0 RUN, 1 IRQ_EN
   * - 0x0008
     - STATUS
     - RO, W1C
     - 0
     - 0 BUSY (RO), 1 FRAME_DONE, 2 SOF_ERR, 3 LINE_ERR, 4 OVERFLOW. Bits 1 to 4 are sticky and cleared by writing 1
   * - 0x000C
     - FRAME_SIZE
     - RW, C
     - 0x00C00140
     - 8:0 width (1 to 320), 23:16 height (1 to 192)
   * - 0x0010
     - LAYERS
     - RW, C
     - 5
     - 3:0 number of layers (1 to 8). The last one is the head
   * - 0x0014
     - SCORE_MIN
     - RW, C
     - 0x8000
     - 15:0 lowest score that makes a box
   * - 0x0018
     - IOU_MAX
     - RW, C
     - 0x80
     - 7:0 IoU threshold, 256 is 1.0. Boxes overlap when IoU is above it
   * - 0x001C
     - GRID
     - RW, C
     - 0x00200004
     - 2:0 grid shift (log2 of the head's stride in pixels), 24:16 due margin in pixels
   * - 0x0020, 0x0024, 0x0028
     - ANCHOR0 to 2
     - RW, C
     - 0
     - 8:0 anchor width, 24:16 anchor height, pixels
   * - 0x002C
     - FRAME_COUNT
     - RO
     - 0
     - 15:0 frames completed
   * - 0x0030
     - BOX_COUNT
     - RO
     - 0
     - 15:0 detections in the last completed frame
   * - 0x0034
     - PERF_MAC
     - RO
     - 0
     - Cycles in which the MAC array issued, last completed frame, saturating
   * - 0x0038
     - PERF_FRAME
     - RO
     - 0
     - Rising ``clk`` edges after the one that takes the frame's first pixel
       beat (the one with ``pix_tuser``), up to and including the one that
       takes its trailer beat, last completed frame, saturating
   * - 0x003C
     - PERF_NMS
     - RO
     - 0
     - 15:0 longest interval in cycles between the starts of two consecutive
       compare passes with the store full and the second box already waiting
       when the first pass wrote its outcome, last completed frame, 0 if there
       is none. A pass repeated after a FIFO wait and a marker's pass start no
       counted interval
   * - 0x0040
     - OVERFLOW_COUNT
     - RO
     - 0
     - 17:0 boxes lost to a full candidate store (rule 6 of suppression) in
       the last completed frame. Revision 1.1 on; see Overflow count
   * - 0x0100 + 16 L + 4 k
     - DESC L word k
     - RW, C
     - 0
     - Layer descriptor L (0 to 7), words 0 to 3, below
   * - 0x1000 + 4 i
     - TABLE i
     - RW, C
     - none
     - Table entry for logit byte i (0 to 255): 15:0 sigmoid, 31:16 exponential
   * - 0x8000 + 32 a + 4 s
     - WEIGHT a, slice s
     - RW, C
     - none
     - Bits 32 s + 31 to 32 s of weight word a (0 to 1,023)

Writes to read-only registers return OKAY and change nothing, and bits
outside the listed fields read 0. Access C means configuration. While ``STATUS.BUSY`` is high, a write to a
configuration address and any access to the table or weight window returns
SLVERR and changes nothing (a read returns 0). Registers can be read at any
time. ``BUSY`` is high while ``RUN`` is set and while a frame is in progress,
from the edge that takes its first pixel beat to the edge on which the
counters take its results (section Overflow count).

A weight word is written as eight slice writes. Each slice goes into a
staging register, and the write of slice 7 writes the whole staging register
to word ``a``. Write slices 0 to 6 before slice 7 of the same word. A read of
a slice reads word ``a`` of the weight memory and returns that slice.

When the hardware sets a sticky ``STATUS`` bit in the same cycle as a write
clears it, the bit stays set. A write to ``CTRL`` takes effect at once, and a
read that follows a write returns the written value.

Overflow count
~~~~~~~~~~~~~~

``OVERFLOW_COUNT`` exists from revision 1.1. In revision 1.0 the address
0x0040 lies outside the map, so a read returns SLVERR with data 0; software
can tell the revisions apart by that read.

It counts rule-6 outcomes of suppression: each box that meets a full store
with no overlapping held box, and either evicts the weakest held box or is
dropped, counts once. A box that is dropped or placed by rules 3 to 5 does
not count, and neither does a box that waits for room in the output FIFO
before its outcome. ``STATUS.OVERFLOW`` is set in a frame exactly when the
count of that frame is above zero.

The count has 18 bits and cannot wrap. A frame is at most 320 by 192 pixels,
and the head, at most three anchors at every pixel when no layer pools, gives
at most 320 x 192 x 3 = 184,320 boxes. The first 256 boxes of a frame find
room in the store, so at most 184,064 outcomes can follow rule 6, below
2^18 = 262,144. Bits 31:18 read 0.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Event
     - Effect on ``OVERFLOW_COUNT``
   * - Frame completes
     - Takes the number of rule-6 outcomes since the last update, on the same
       ``clk`` edge as ``BOX_COUNT``, ``FRAME_COUNT``, the ``PERF`` registers
       and ``STATUS.FRAME_DONE``: the first rising ``clk`` edge after the
       edge at which the trailer beat is taken. A new frame's pixels are
       accepted only after the trailer, so the outcomes since the last update
       are exactly those of the frame that ended
   * - Frame without a rule-6 outcome
     - 0 at its end, whatever earlier frames counted
   * - Read in the cycle of the update
     - A read whose data the core samples on the update edge returns the
       previous frame's count; a read sampled after it returns the new one. All
       18 bits are sampled on one edge, so a read never mixes two frames, and
       a read after ``STATUS.FRAME_DONE`` or the interrupt is seen returns the
       count of that frame together with its ``BOX_COUNT``
   * - ``rst_n`` low
     - Clears the register and the count of the frame in progress to 0. The
       first read after the reset, however early, returns 0, and so does every
       read until a frame completes. Outcomes before the reset are lost
   * - ``lite_rst_n`` low alone
     - No effect: the register keeps its value and the count of the frame in
       progress goes on, so the frame that ends after it reports all its
       outcomes. The first read after the lite reset returns the value held
   * - Write to 0x0040
     - OKAY, changes nothing (a read-only register)

AXI4-Lite behaviour
-------------------

The slave handles one transfer at a time. It accepts a write only when both
``axil_awvalid`` and ``axil_wvalid`` are high, and then raises ``axil_awready``
and ``axil_wready`` in the same cycle, so a reset never finds a write with only
its address taken. When a read and a write are both waiting on the
``lite_clk`` edge on which the slave raises a ready, the one of the other kind
than the last accepted transfer goes first (the write first after a lite
reset; a core reset leaves the order as it was), so neither can starve the
other. Transfers complete in the order accepted, so a read after a write to
the same address returns the written value.

Responses are OKAY (0) or SLVERR (2). ``axil_bvalid`` and ``axil_rvalid``
stay high until the master is ready. A weight read takes a few more cycles
than a register read. The latency of a transfer is not specified.

Layer program
-------------

The network is a list of up to eight layers, run in order on each frame. A
layer reads its input from its ring in the row buffer and writes its output
into the ring of the next layer. The last layer's outputs go to the box
decoder instead. Layer 0's input is the pixel stream.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - Word
     - Bits
     - Field
   * - 0
     - 8:0
     - Input width (1 to 320)
   * - 0
     - 23:16
     - Input height (1 to 192)
   * - 1
     - 4:0
     - Input channel groups IG, four channels each (1 to 16)
   * - 1
     - 11:8
     - Output channel groups OG, eight channels each (1 to 8)
   * - 1
     - 16
     - Kernel: 1 for 3x3, 0 for 1x1
   * - 1
     - 17
     - 2x2 max pooling after the requantizer
   * - 1
     - 18
     - ReLU
   * - 1
     - 27:24
     - Ring base slot (0 to 15)
   * - 2
     - 9:0
     - Weight base word
   * - 2
     - 25:16
     - Parameter base word
   * - 3
     -
     - Unused, reads 0

You must keep the program consistent: layer 0 has one input group and the
frame's width and height, a layer's input size and channel count equal the
previous layer's output, pooled layers have an even width and height, the
last layer is not pooled and has at most three output groups, one for each
anchor. A program that breaks these rules gives undefined detections, but the
engine still ends each frame with a trailer.

Row buffer rings
~~~~~~~~~~~~~~~~

The row buffer holds four banks of 256 words of 16 bytes. It is divided into
slots of 80 words: slot ``s`` lies in bank ``s mod 4`` from word
``80 * (s div 4)``. A row stores pixel ``x``, channel ``c`` at byte
``x * C + c`` of the row, and byte ``b`` of a word in its bits
``8 b + 7`` to ``8 b``.

A 3x3 layer's ring holds three rows in slots ``base``, ``base + 1`` and
``base + 2``, and input row ``y`` goes to slot ``base + (y mod 3)``. A row is
at most 80 words (1,280 bytes). A 1x1 layer's ring holds one row, whose word
``w`` lies in bank ``w mod 4`` at word ``80 * (base div 4) + (w div 4)``, so it takes the same words of all four
banks and the low two bits of its base are ignored. Slots 12 to 15 end at word
255, so a 1x1 ring there holds at most 64 words, and a 3x3 ring there at most
16 words a row. Rings must not overlap. The reference program uses bases 0, 3, 6 and 9 for
its 3x3 layers and 12 for the head.

Weights and parameters
~~~~~~~~~~~~~~~~~~~~~~

For output group ``og`` and input group ``ig`` a layer has ``T`` weight words
(9 for 3x3, 1 for 1x1), at word ``weight_base + (og * IG + ig) * T + t``.
Tap ``t`` is ``3 * kx + ky`` for the column offset ``kx - 1`` and row offset
``ky - 1``, and 0 for 1x1. In a weight word, the INT8 weight from input
channel ``4 ig + i`` to output channel ``8 og + j`` is byte ``4 j + i``.

The requantizer parameters of output group ``og`` are word
``param_base + og``. Channel ``8 og + j`` uses bits ``32 j + 31`` to ``32 j``:
bias in 31:16 (signed), scale in 15:5 (unsigned) and shift in 4:0.

Arithmetic
~~~~~~~~~~

For output channel ``o`` at row ``y`` and column ``x`` of a 3x3 layer, the
accumulator is the sum of ``w * in`` over all input channels and the nine
taps, where ``in`` is the input at row ``y + ky - 1`` and column
``x + kx - 1``, and 0 outside the layer's input. A 1x1 layer sums over the
input channels at ``(y, x)``. Products are INT8 by INT8, and the sum wraps
modulo 2^24 as a signed 24-bit value. Then, per channel::

    p = (acc + bias) * scale
    r = (p + (shift > 0 ? 1 << (shift - 1) : 0)) >>> shift
    q = min(max(r, -128), 127)
    q = relu ? max(q, 0) : q

``>>>`` is an arithmetic shift. With pooling, the output at ``(Y, X)`` is the
largest ``q`` at rows ``2 Y``, ``2 Y + 1`` and columns ``2 X``, ``2 X + 1``,
and the output is half as wide and high. Without pooling, the output is ``q``.

Box decoding
------------

The last layer is the head. Its output group ``a`` at grid column ``gx`` and
row ``gy`` is the box of anchor ``a``, with the eight logits ``l0`` to ``l7``
(channels ``8 a`` to ``8 a + 7``): ``tx``, ``ty``, ``tw``, ``th``,
objectness, vehicle, pedestrian, and an unused one. Head outputs are taken in
the order of row, then anchor, then column, and ``seq`` counts them all from 0
in each frame. ``TABLE`` is indexed by the logit's byte (its two's complement
value), and gives ``sig(l)`` (bits 15:0) and ``ex(l)`` (bits 31:16). With
grid shift ``g``, frame width ``FW`` and height ``FH``::

    cx = (gx << g) + ((sig(l0) << g) >> 16)
    cy = (gy << g) + ((sig(l1) << g) >> 16)
    w  = (anchor_width[a]  * ex(l2)) >> 8
    h  = (anchor_height[a] * ex(l3)) >> 8
    x0 = clamp(cx - (w >> 1), 0, FW - 1)
    x1 = clamp(cx + (w >> 1), 0, FW - 1)
    y0 = clamp(cy - (h >> 1), 0, FH - 1)
    y1 = clamp(cy + (h >> 1), 0, FH - 1)
    class = l6 > l5 (signed) ? 1 : 0
    score = (sig(l4) * sig(class ? l6 : l5)) >> 16

A box with ``score >= SCORE_MIN`` goes on to suppression. Others are dropped.

Suppression
-----------

The candidate store holds up to 256 boxes. Boxes are taken in ``seq`` order.
For each box ``B`` in grid row ``gy``:

1. Every held box with ``y1 + due_margin < gy << g`` is due. It leaves the
   store for the output and is not compared with ``B``.
2. A held box ``E`` overlaps ``B`` when they have the same class and
   ``256 * inter > IOU_MAX * union``, where ``inter`` is the area of their
   intersection, ``union`` is ``area(E) + area(B) - inter``, and the area of a
   box is ``(x1 - x0 + 1) * (y1 - y0 + 1)``.
3. If a held box that overlaps ``B`` has a score at least ``B``'s, ``B`` is
   dropped.
4. Otherwise, if any held boxes overlap ``B``, they are all removed and ``B``
   is held.
5. Otherwise, if fewer than 256 boxes are held, ``B`` is held.
6. Otherwise the weakest held box ``W`` (lowest score, and of equal scores
   the highest 12-bit ``seq`` field, and of equal fields any of them) is
   compared with ``B``. If ``B``'s score is higher,
   ``W`` is removed and ``B`` is held. Otherwise ``B`` is dropped. Either way
   ``STATUS.OVERFLOW`` is set.

Set ``due_margin`` to at least the largest half-height (``h >> 1``) that the
anchors and the exponential table can give, so that no due box could overlap
a later one. Because the field holds at most 511, the table and the anchors
must keep that half-height within 511 pixels. At the end of each grid row the boxes due for the next row leave
too, and at the end of the frame every held box leaves. The trailer follows
the last detection.

Suppression takes at most 138 cycles for a box against a full store, and the
output FIFO never stretches that: a due box that finds the FIFO full stays
held until a later pass. When the store is full and a box is due but cannot
leave, the new box waits until it can.

Conflicts and ordering
----------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Weight or table write while ``BUSY``
     - SLVERR, memory unchanged
   * - Configuration write while ``BUSY``
     - SLVERR, register unchanged
   * - Read and write offered together
     - Alternating priority, see AXI4-Lite behaviour
   * - Hardware sets a sticky status bit as software clears it
     - The bit stays set
   * - A box overlaps several held boxes
     - Rules 3 and 4: any held box at least as strong drops it, otherwise it replaces all of them
   * - Equal scores, overlapping
     - The held box stays and the new box is dropped
   * - Back-pressure on ``det_tready`` during suppression
     - See Detection output
   * - Frame without start of frame, short and long lines
     - See pixel input
