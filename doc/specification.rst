Arcus-DET specification
=======================

Arcus-DET is the object-detection engine of a traffic-sensor camera chip. It
takes a 320x192 RGB frame from the ISP downscaler, runs a compact INT8 network
on it row by row, decodes the head's outputs into boxes and suppresses
duplicates without sorting. The surviving boxes leave on a 64-bit stream. It is
one flat block in ASAP7 with 11 SRAM macros, signed off at 1.08 GHz
(925.926 ps), and a timing ECO on the routed database takes it to 1.125 GHz
(888.889 ps). What is seen at the ports and registers is in the interface
document. This page describes the units, their pipelines, the memories, the
clocks and the floorplan. The last section gives the floorplan and clocking of
the compact derivative, a smaller level of release 1.1.

Data flow
---------

Every unit runs on the core clock except the AXI4-Lite slave. One layer row at
a time flows from the row buffer through the feeder, the MAC array and the
requantizer back into the row buffer. Each output of the last layer (the head)
goes to the box queue, the decoder and suppression.

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - Unit
     - Module
     - Job
   * - Reset synchronizers
     - ``arcus_reset_sync``
     - Asynchronous assertion, two-stage release, two retiming flip-flops, bypassed by ``test_mode``
   * - AXI4-Lite slave
     - ``arcus_axil_slave``
     - Protocol front end on ``lite_clk``. Passes one request at a time to the core
   * - Registers
     - ``arcus_regs``
     - Register file, descriptors, status and counters, weight and table windows
   * - Pixel ingress
     - ``arcus_ingress``
     - Frame and line checks, offset of 128, packing of four pixels a word into layer 0's ring
   * - Row buffer
     - ``arcus_row_buffer``
     - Four 256x128 banks behind one arbiter, read-modify-write of half words
   * - Sequencer
     - ``arcus_sequencer``
     - Picks the next runnable layer row (deepest first), walks its loops, drains at group boundaries
   * - Feeder
     - ``arcus_feeder``
     - Reads window columns, extracts one tap of four channels a cycle, pads with zero
   * - Weight fetch
     - ``arcus_weight_fetch``
     - Four 256x256 banks, read registers, pair mux, staging register for loads
   * - MAC array
     - ``arcus_mac_array``
     - 8 output by 4 input lanes, INT8 products, adder trees, 24-bit accumulators
   * - Requantizer
     - ``arcus_requant``
     - Bias, scale, rounding shift, clamp, ReLU, 2x2 max pooling, row buffer writes or head outputs
   * - Engine
     - ``arcus_engine``
     - Joins the units above and the MAC clock gate
   * - Box decoder
     - ``arcus_decoder``
     - Box queue, table lookups, grid offsets, anchor scaling, score and class, score threshold
   * - Suppression
     - ``arcus_suppress``
     - Candidate store, two IoU lanes, outcome, due-box emission, weakest-entry tracking
   * - Detection egress
     - ``arcus_egress``
     - Output FIFO and the AXI4-Stream master, trailer beat
   * - Post-processing
     - ``arcus_post``
     - Joins decoder, suppression and egress
   * - Top
     - ``arcus_det``
     - Ports, resets, scan ports, the units above

The reference program
---------------------

The program below is the one that the model, the workload run and the power
figures use. Frame width and height are registers, so short tests run a few
rows of it.

.. list-table::
   :header-rows: 1
   :widths: 10 12 16 16 10 10 12 14

   * - Layer
     - Kernel
     - Input
     - Output
     - IG, OG
     - Ring
     - Weights
     - MAC cycles
   * - L0
     - 3x3, pool
     - 320x192x4
     - 160x96x8
     - 1, 1
     - 0
     - 9 + 1
     - 552,960
   * - L1
     - 3x3, pool
     - 160x96x8
     - 80x48x16
     - 2, 2
     - 3
     - 36 + 2
     - 552,960
   * - L2
     - 3x3, pool
     - 80x48x16
     - 40x24x32
     - 4, 4
     - 6
     - 144 + 4
     - 552,960
   * - L3
     - 3x3, pool
     - 40x24x32
     - 20x12x48
     - 8, 6
     - 9
     - 432 + 6
     - 414,720
   * - Head
     - 1x1
     - 20x12x48
     - 20x12x24
     - 12, 3
     - 12
     - 36 + 3
     - 8,640

A MAC cycle issues all 32 lanes, so the program takes 2,082,240 cycles of
array time (66.6 million lane products) for a frame, and its 657 weight words
and 16 parameter words use 673 of the 1,024 words. At 30 frames a second a
frame lasts 36 million cycles at 1.08 GHz, so the array computes for under a
tenth of the frame and its clock is gated while no row is ready. Layer 0's
fourth input channel is zero and the head's eighth channel of each anchor is
unused, so 62,173,440 of the products are real.

The head gives three anchors of seven logits, one output group per anchor, and
has ReLU off so that its logits stay signed.

Sequencer and loop order
------------------------

The sequencer keeps, for every layer, the number of input rows written into
its ring and the number of output rows done. A conv row ``y`` of a 3x3 layer
is runnable when input rows up to ``y + 1`` (or the last row) are written and
the slot that its output will write is free, that is when the next layer has
finished the last row that reads the row the slot held before. Layer 0 may
start a row once the ingress has written the first word of the last input row
that it needs (the row below for a 3x3 layer, the row itself for a 1x1 layer
or a 3x3 layer's last row), and the feeder then waits on the ingress word
count. Among the runnable rows the sequencer takes the one of the deepest
layer. The head only runs while the box queue has room.

A layer row is walked as follows, each innermost step being one MAC cycle::

    for og in 0 .. OG-1:            drain the pipeline, load parameters of og
      for x in 0 .. W-1:
        for ig in 0 .. IG-1:
          for kx in 0 .. 2:         one read of three rows (3x3)
            for ky in 0 .. 2:       one tap a cycle

A 1x1 layer has a single tap, with one row read a word at a time. The drain at
each output group costs about a dozen cycles a group and row, under half a
percent of the reference program. A head output (one anchor of one cell) is
started only while the box queue has a free place for it, counted with credits
that the decoder returns as it takes entries.

Row buffer
----------

Rings and slots are laid out as the interface document says. The feeder reads
a window column, three words from three banks, in one cycle every three MAC
cycles. The ingress writes one word every four pixels. The requantizer writes
eight output bytes at a time, half a word, as a read-modify-write, because the
macros have no write mask: the first conv row of a pooled pair replaces its
half of the word and the second takes the maximum with it. The arbiter gives
each bank to the feeder first, then to the read-modify-write and last to the
ingress.

The ingress holds a single word, so a busy bank can stop the pixel stream for
a few cycles. A word falls due when the ingress takes its last pixel. It can
be written from the next cycle on, in any cycle that leaves its bank free, and
the ingress takes the next word one cycle after that. With a pixel offered
every cycle, if the next word falls due ``d`` cycles after this one (four
inside a line) and this one waits ``w`` cycles for its bank, ``pix_tready`` is
low for ``max(0, w + 2 - d)`` cycles. The wait is bounded as follows:

- A 1x1 layer reads the bank of its current word on every command, so it
  holds a bank for at most four reads (the four lanes of a word) and then
  reads other banks for twelve lanes. A 3x3 layer reads a bank at most every
  third command, and a drain separates every two passes.
- The read-modify-write asks for the bank for its read and for its write, in
  turn, and only the feeder holds it off. It asks for nothing in the two
  cycles after its read is granted and in the cycle after its write is
  granted, so the bank stays busy through such a cycle only if the feeder
  reads it then. Between two visits of the feeder the bank therefore comes
  free within two cycles.
- In one stretch of busy cycles every grant but the last is followed by at
  least one feeder read after a write grant and two after a read grant. With at
  most four reads the longest stretch is a write grant, a read, a read grant,
  two reads, a write grant, a read and a read grant. A fifth grant would need
  six reads. A word thus waits at most eight cycles, which keeps
  ``pix_tready`` low for at most six.

At the end of a line whose width is one more than a multiple of four, the
last two words fall due in consecutive cycles, so ``d`` is 1. With a 1x1
layer 0, and from line 2 on with a 3x3 one, the ring has no free line for the
next row at that point anyway. At the end of line 0 nothing else runs (or
the frame ends there), so the stall is one cycle. At the end of line 1 only
the first row of the 3x3 layer 0 can run, which reads a bank at most once
every three cycles. That allows only a write grant, a read and a read grant,
so the wait is at most three cycles and the stall at most four.

MAC array and weights
---------------------

One 256-bit weight word a cycle feeds the array. The weight fetch reads the
bank that holds the word, registers the read data in its channel and selects
the pair in a second register, so the word reaches the array three cycles
after its address. The feeder's four input bytes arrive two cycles after the
command and are registered once more in the array to meet the word, then fan
out to the eight output lanes. Each output lane multiplies four INT8 pairs, adds
them in a tree and accumulates into its 24-bit register, which loads instead of
adding on the first cycle of an output. The accumulators update every cycle
while the array is on.

Requantizer
-----------

The requantizer takes the eight accumulators when an output is complete and
applies bias, scale, rounding shift, clamp and ReLU in a pipeline. Horizontal
pooling keeps the previous column in a register. Vertical pooling uses the
read-modify-write in the row buffer. The head's outputs skip pooling and go to
the box queue with their grid column, row and anchor.

Decoder and suppression
-----------------------

The box queue holds four head outputs. The decoder picks the class from the two class
logits first, so it reads the table six times for one box, and forms the box as
the interface document defines. Boxes below the
score threshold are dropped there, and row and frame markers pass through in
order.

The store keeps 256 entries of 64 bits in two banks of 128, entry ``2 i + b``
in word ``i`` of bank ``b``. Valid flags are registers, so a removal never needs
a memory port. Whether an entry is due is worked out again from its bottom edge
each time a pass reads it, which gives the same answer as a flag because grid
rows only increase within a frame. A compare pass reads
entry ``i`` of both banks in cycle ``i`` and runs two pipelined IoU lanes, which
also find the weakest entry that is held and not due, the first free entry and
the entries due for the box's row. A due entry is copied to the output FIFO
during the pass if the FIFO has room, and its valid flag is cleared. Otherwise
it stays for a later pass, so a pass never waits for the FIFO. The outcome is
written at most 9 cycles after the last read, and the next pass starts after
that write, so a box takes 1 + 128 + 9 = 138 cycles. When the store is full, no
entry was freed and a due entry is still held, the box waits and the pass is
repeated once the FIFO has drained. Because due entries are never compared,
never taken as the weakest and never counted towards a full store, the set of
detections does not depend on back-pressure, except in one tie. Of held boxes
with equal score and equal 12-bit ``seq`` field the pass takes the lowest
entry as the weakest, and the entry that a box gets depends on which entries
were free, which back-pressure changes. The box that stays can then change
the outcome of later boxes too.

A row marker runs an emission pass for the next row, and the frame marker runs
a flush pass that emits every held entry, waiting for the FIFO, before the
trailer.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Port
     - SDC name
     - Rate
     - Notes
   * - ``clk``
     - ``core_clk``
     - 925.926 ps, 888.889 ps after the ECO
     - Enters at the southwest corner
   * - ``lite_clk``
     - ``lite_clk``
     - Twice the core period
     - Rising edges aligned with ``clk``. Paths between the clocks are timed

Only the first two flip-flops of each reset synchronizer take an asynchronous
clear. Every other flip-flop is cleared synchronously from its domain's
retimed reset, because ASAP7's scan flip-flops have no reset pin. Every clock
gate's enable includes its domain's reset, so gated units are cleared too.

In the func mode both clocks run at their rates with ``scan_en`` and
``test_mode`` low. In the shift mode both clock ports run at 100 MHz with
``scan_en`` and ``test_mode`` high. Scan is full, with SDFH flip-flops swapped
in after the floorplan and stitched by placement into 16 core chains and one
lite chain, so no chain mixes clocks. The reset synchronizers are bypassed by
``test_mode`` and stay off the chains. Clock gates take ``scan_en`` or
``test_mode`` as their test enable. The SRAM wrappers hold chip enable off
during shift.

Interface budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 12 12 58

   * - Interface
     - Edge
     - Clock
     - External delay
   * - ``pix_*``
     - West
     - core_clk
     - 45.0% of the period (400 ps at 1.125 GHz, 416.7 ps at 1.08 GHz)
   * - ``det_*``
     - South
     - core_clk
     - 40.5% (360 ps, 375 ps)
   * - ``axil_*``
     - West
     - lite_clk
     - 50.0625% of the lite period (890 ps, 927.1 ps)
   * - ``scan_*``, ``test_mode``
     - South
     - shift
     - 40% of 10 ns

The RTL is pipelined for 888.9 ps. At the slow corner a stage has about 700 ps
of logic after clock to output, setup, 25 ps of uncertainty and 5% OCV. A
macro read leaves about 400 ps for wire and one mux before its register, since
the SRAM views are typical only, 218 ps from clock to output, and take a 10%
derate.

Unit interfaces
---------------

The units inside the core share these signals. Config structures are defined
in ``arcus_pkg``.

.. list-table:: Engine to post-processing (head stream)
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Width
     - Meaning
   * - ``head_valid``
     - 1
     - One item this cycle
   * - ``head_kind``
     - 2
     - 0 box, 1 end of grid row, 2 end of frame
   * - ``head_logits``
     - 64
     - Eight INT8 logits, channel ``j`` in bits ``8 j + 7`` to ``8 j``
   * - ``head_gx``, ``head_gy``, ``head_anchor``
     - 9, 8, 2
     - Grid column, row and anchor. A row marker carries the row that ended
   * - ``head_credit``
     - 1
     - From post-processing: one box queue entry was freed

Every item, markers too, takes one credit. The engine starts with four and
never has more items in flight than it holds credits, so the queue never
overflows and needs no ready signal.

.. list-table:: Datapath command (sequencer to weight fetch, MAC array and requantizer)
   :header-rows: 1
   :widths: 28 10 62

   * - Signal
     - Width
     - Meaning
   * - ``issue_valid``
     - 1
     - One MAC cycle
   * - ``issue_first``, ``issue_last``
     - 1, 1
     - First and last cycle of one output's accumulation
   * - ``issue_weight_addr``
     - 10
     - Weight word of this cycle
   * - ``issue_layer``, ``issue_y``, ``issue_x``, ``issue_og``
     - 3, 8, 9, 4
     - Output that this cycle belongs to (conv row and column)
   * - ``param_load``, ``param_addr``
     - 1, 10
     - Load the requantizer parameters of a group, issued on a drained pipeline
   * - ``feed_data``
     - 32
     - Four INT8 inputs, two cycles after the command, from the feeder. The
       weight word follows one cycle later
   * - ``datapath_busy``
     - 1
     - From the datapath: some output or write is still in flight
   * - ``rb_wr_*``
     - 
     - Requantizer half-word writes into the row buffer: valid, ready, bank,
       address, upper half, take maximum, 64 data bits

.. list-table:: Registers to units
   :header-rows: 1
   :widths: 28 72

   * - Signal
     - Meaning
   * - ``run``
     - ``CTRL.RUN``
   * - ``frame_cfg``, ``layer_desc[8]``
     - Frame settings and descriptors, stable while busy
   * - ``weight_req``, ``weight_write``, ``weight_addr[12:0]``, ``weight_wdata[31:0]``
     - Weight window access (word and slice), only while stopped. Answered by
       ``weight_ack`` with ``weight_rdata[31:0]``
   * - ``table_req``, ``table_write``, ``table_addr[7:0]``, ``table_wdata[31:0]``
     - Table window access, only while stopped. Answered by ``table_ack`` with
       ``table_rdata[31:0]``
   * - ``frame_active``, ``frame_start``, ``mac_issue``, ``sof_error``, ``line_error``
     - From the engine: status and counter events
   * - ``frame_done``, ``box_count[15:0]``, ``overflow``, ``nms_interval[15:0]``
     - From post-processing: trailer accepted, detections in the frame,
       store overflow, longest qualifying pass interval of the frame

Floorplan
---------

Utilization is the routed design's cell area (taps included, fill and decap
excluded) plus macro area over core area, and must come to 53%. The core was
sized once, at RTL freeze, from the scan-swapped netlist plus about 10% of
tree, hold and repair growth, as (7,150 um2 of scan cells x 1.10 + 17,863 um2
of macros) / 0.53 = 48,545 um2 in a 3:2 rectangle. Its height was rounded to
83 row groups of 8 rows (179.28 um) and its width to the site grid
(268.92 um), which gives 48,212 um2. These numbers now stand in the flow
settings and the outline no longer follows the netlist, because the ECO's
frozen comparison and the LEF for integration depend on it. The floorplan
stops with an error when a netlist would fill less than 50% or more than 56%
of this core by the same estimate.

.. list-table::
   :header-rows: 1
   :widths: 30 22 10 38

   * - Use
     - Macro
     - Count
     - Size (um)
   * - Weights
     - fakeram7_256x256
     - 4
     - 33.25 x 84.0
   * - Row buffer
     - fakeram_256x128
     - 4
     - 16.72 x 84.0
   * - Sigmoid and exponential table
     - fakeram7_256x32
     - 1
     - 8.36 x 42.0
   * - Candidate store
     - fakeram7_128x64
     - 2
     - 16.72 x 21.6

The eight large macros stand along the north edge in facing pairs, row buffers
in the northwest and weights in the northeast, R0 or MY so that their pins face
the shared channel. The table and the store banks stand on the east edge. The
logic lies in the band below, ingress and AXI4-Lite in the west, the sequencer
and feeder next, then the MAC array and requantizer under the weights, and
decoder and suppression in the east. Pixel and AXI4-Lite pins are on the west
edge, detection and scan pins on the south edge, and the clocks and resets at
the southwest corner.

Power grid
----------

M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps with the block's pins
on M9. Each SRAM's M4 rails are joined by M5 straps. M7 carries the signals,
and over each SRAM narrow upright M7 straps (0.16 um, a pair every 10.8 um)
join the M6 straps to the M8 straps above them. No core M5 strap crosses the
macro row, so without them the SRAMs, which draw three quarters of the
block's power, would be fed along the M6 straps from the logic band. Static
IR drop is held to 3% per rail, with 4 mW per 256x256, 2.5 mW per 256x128 and
1 mW per other macro.

RTL freeze
----------

The RTL is frozen at commit d00591a, after the first whole sign-off run
and the mutant runs called for their last changes. Coverage is then 99.4% of
lines and 98.6% of branches (sign-off's coverage check in runs 09 and 10),
and CI runs it on every landing. A later RTL change needs a reason from a report, a review
finding or a failing test, and is listed here with it.

Revision 1.1 changes the RTL by a patch, not in ``rtl/``, so that the 1.0
revisions still build from the frozen sources. ``eco/r11/rtl.patch`` adds
``OVERFLOW_COUNT`` to ``arcus_regs``: an 18-bit count of the suppression
unit's overflow pulses, cleared by the core reset and restarted at each
``frame_done``, the copy that software reads, taken on the same edge as
``BOX_COUNT``, and the decode of 0x0040, which answers only where the other
decoders miss. The reason is a new software need, the number of boxes that
a frame lost to a full store, and the change was made on the routed 1.0 base
by a functional ECO (run 13). Coverage of the patched RTL is 99.39% of lines
and 98.65% of branches.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Value
   * - Core
     - 268.92 x 179.28 um (3:2), 48,212 um2
   * - Die
     - 273.24 x 183.60 um, 2.16 um margin all round
   * - Die area
     - 50,167 um2, inside the limits' die-area goal of 49,660 to 50,170 um2
   * - Utilization
     - 53.28% of the core on the routed layout of commit 5d4be91 (own
       check, run 10): cells 7,659 um2, taps 164 um2 and macros
       17,863 um2. Sign-off's cell area figure (7,658.7 um2) leaves the taps
       out, so it gives 52.9% with the macros alone

Compact derivative
------------------

The compact derivative is a smaller level of release 1.1 for a cost-reduced
chip, signed off as ``arcus_det_compact``. It has release 1.1's function and
ports, its pins on the same edges, the same 11 macros and grid pitches, and
the same limits. It is synthesized and laid out at 888.889 ps (1.125 GHz) and
signed off there with no timing ECO. The port budgets are fractions of the
period, so timing at 888.889 ps also covers the 1.08 GHz mode. Its settings
are read over the base's, and this section derives the ones that differ.
Coordinates are in um from the die's southwest corner, and the core starts at
2.16 um on both axes.

Outline
~~~~~~~

The die may cover at most 42,000 um2, and the routed design must fill 65% or
more of a 3:2 core, counted as in the base. A trial synthesis of release
1.1's sources at 888.889 ps gave 45,882 cells and 8,637 registers. Its
standard cells cover 6,595.5 um2, and the scan swap replaces 8,633 DFFHQN
flip-flops by their SDFH twins at 0.0729 um2 more each (the other four
registers are both stages of both reset synchronizers), so the floorplan
counts 7,224.8 um2 of scan cells. The macros cover 17,863.3 um2. The core
height must be a whole number of 8-row groups (2.16 um, the least common
multiple of the 0.27 um row and the 0.048 um M4 pitch), so that the macros
flush with the top edge have their pins on M4 tracks. The platform's M4
tracks start at y = 0.012 um with a 0.048 um pitch. Every macro pin centre
lies 0.012 um plus a whole number of pitches above the macro's lower edge
(0.060 + 0.144k um on the row buffers). A macro whose lower edge lies on a
multiple of 0.048 um, as 78.000, 25.920 and 2.160 um do, therefore has its
pins on tracks. The width must be a whole number of 0.054 um sites.

The expected utilization is (scan cell area x 1.10 + macro area) / core area,
as in the base. The core was chosen to hold 65% even if the netlist does not
grow at all. That allows (7,224.8 + 17,863.3) / 0.65 = 38,597 um2, or a 3:2
core 160.41 um high. Rounded down to 74 groups the height is 159.84 um, and
1.5 times that is 239.76 um, which is 4,440 sites.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Core (um)
     - Area (um2)
     - No growth
     - 10% growth
     - Growth that reaches 65%
   * - 239.76 x 159.84 (74 groups)
     - 38,323
     - 65.46%
     - 67.35%
     - None needed
   * - 243.00 x 162.00 (75 groups)
     - 39,366
     - 63.73%
     - 65.57%
     - 6.9%

The next size up meets 65% only if the netlist grows by 6.9% or more between
the floorplan and the routed layout. The base grew by 9.4% (7,150 um2 of scan
cells to 7,823 um2 of routed cells and taps). With that core the 65% target
would depend on how much repair adds at the shorter period, so it was not
taken. If the routed cells and taps come to release 1.1's 7,849 um2 (run 14),
the chosen core is 67.1% full. The floorplan stops with an error when a
netlist's expected utilization leaves 65% to 70%, which is outside 6,406 to
8,148 um2 of scan cells. A smaller netlist would route below 65% at the
planned growth of 10%.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Outline
     - Value
   * - Core
     - 239.76 x 159.84 um (3:2), 592 rows of 4,440 sites, 38,323 um2
   * - Die
     - 244.08 x 164.16 um, 2.16 um margin all round
   * - Die area
     - 40,068 um2, 4.6% under the limit of 42,000 um2 and 20.1% less than
       release 1.x's 50,167 um2
   * - Expected utilization
     - 67.35% of the core at 10% growth, 65.46% with none

Macros and channels
~~~~~~~~~~~~~~~~~~~

The north row keeps the base's order. The four row buffers stand in facing
pairs in the northwest and the four weight banks in facing pairs in the
northeast, all flush with the top edge. In each pair the west macro is MY
and the east one R0, so that both have their pins on the channel between
them. The eight macros are 199.88 um wide together, which leaves 39.88 um of
the core's width for four channels and the gaps. The base's channels of 10
and 15 um would take 50 um.

Half the pins of a facing pair leave through the channel's mouth, and the
rest climb over the macros on M6 and M7, as in the base. For a weight pair
the mouth carries the 256-bit read of each bank toward the MAC array below.
For a row buffer pair it carries the 128-bit read of each bank toward the
feeder. The base counted only M5 and M7 in a channel. In the compact, soft
blockages keep the placer out of the channels, so M3 counts as well, and a
channel holds 27.8 + 20.8 + 15.6 = 64.2 vertical tracks per um
(pitches 0.036, 0.048 and 0.064 um). A channel must therefore be as wide as one
macro's signal pins divided by 64.2 tracks per um.

.. list-table::
   :header-rows: 1
   :widths: 28 12 15 15 15 15

   * - Pair
     - Signal pins per macro
     - Needed, M3, M5 and M7 (um)
     - Needed, M5 and M7 only (um)
     - Channel (um)
     - Tracks
   * - Row buffers, fakeram_256x128
     - 267
     - 4.16
     - 7.32
     - 7.0, built 7.04
     - 452
   * - Weights, fakeram7_256x256
     - 523
     - 8.14
     - 14.34
     - 12.5, built 12.54
     - 806
   * - Store, fakeram7_128x64
     - 138
     - 2.15
     - 3.79
     - 6.0, built 6.01
     - 386

Each channel is widened to the next site. The weight channels keep 54% over
their need and the row buffer channels 69%. With the share of each layer
that the router holds back (30% of M3, 20% of M5 and 10% of M7) they need
10.4 and 5.3 um, still inside the channels. The narrower channels depend on
M3. Counted on M5 and M7 alone, as in the base, the weights would need
14.34 um and the row buffers 7.32 um.

The core's M5 power straps cross the channels too. A pair is two 0.12 um
straps 0.072 um apart, and with the 0.024 um spacing on both sides it takes
0.36 um, or 8 M5 tracks. The table subtracts the straps from each channel's
margin, counted in tracks over the need after the router's held-back shares.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Channel
     - Margin (tracks)
     - Strap pairs
     - Tracks lost
     - Margin left
   * - Row buffers
     - 86
     - 1
     - 8
     - 78
   * - Weights
     - 106
     - Up to 2
     - 16
     - 90
   * - Store
     - 163
     - 1
     - 8
     - 155

Within the row buffers and within the weights the pairs keep the base's
0.1 um gap, rounded up to whole sites. The weights are placed from the east
edge, so row buffer bank 3 and weight bank 0 stand 0.452 um apart. The gaps
of the north row add up to 0.72 um.

The base stacked the store banks and the table up the east edge, which takes
21.6 + 2.16 + 21.6 + 2.16 + 42.0 = 89.52 um. The band below the north row is
159.84 - 84 = 75.84 um high, so the stack no longer fits. The store banks
stand side by side at the southeast corner as a facing pair, the west one
MY and the east one R0 flush with the east edge, across a 6.0 um channel
that opens north. The table stands R0 on the east edge, 2.16 um above them
on an M4 track, so the east column takes 65.76 um and leaves 10.08 um below
the north row. The table below gives every macro's place.

.. list-table::
   :header-rows: 1
   :widths: 30 26 16 28

   * - Macro
     - Master
     - Orientation
     - Lower left corner (um)
   * - Row buffer bank 0
     - fakeram_256x128
     - MY
     - 2.160, 78.000
   * - Row buffer bank 1
     - fakeram_256x128
     - R0
     - 25.920, 78.000
   * - Row buffer bank 2
     - fakeram_256x128
     - MY
     - 42.768, 78.000
   * - Row buffer bank 3
     - fakeram_256x128
     - R0
     - 66.528, 78.000
   * - Weight bank 0
     - fakeram7_256x256
     - MY
     - 83.700, 78.000
   * - Weight bank 1
     - fakeram7_256x256
     - R0
     - 129.492, 78.000
   * - Weight bank 2
     - fakeram7_256x256
     - MY
     - 162.864, 78.000
   * - Weight bank 3
     - fakeram7_256x256
     - R0
     - 208.656, 78.000
   * - Store bank 0
     - fakeram7_128x64
     - MY
     - 202.446, 2.160
   * - Store bank 1
     - fakeram7_128x64
     - R0
     - 225.180, 2.160
   * - Table
     - fakeram7_256x32
     - R0
     - 233.550, 25.920

The logic lies in the band below the north row. Ingress and AXI4-Lite sit in
the west beside their pins, and the sequencer and feeder under the row
buffers' mouths, on the pixel path. The MAC array and the requantizer sit
under the weights, and the decoder and suppression in the east, around the
table and the store pair and toward the south output.

Keep-outs
~~~~~~~~~

Rows are cut within a 2.16 um halo of each macro. That leaves rows inside
every channel, 8.22 um wide in a weight channel, 2.72 um in a row buffer
channel and 1.69 um in the store channel. A soft blockage covers each
channel and a mouth of 10 um below it, or above it for the store channel,
and keeps the global placer out. Repair may still put a buffer in a
channel, where it takes some of the channel's M3 and draws its net in
through the mouth rather than over the macro. Dropping the channels' rows
was tried (run 19) and pushed the SRAM input buffers into the mouths, where
the weight channel's mouth ran out of M4. With the rows kept (run 18), 607
cells stand in the channels, 375 of them buffers and inverters, and global
routing ends with no overflow and detailed routing with no violation, so the
rows stay.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Soft blockage
     - x (um)
     - y (um)
   * - Row buffer banks 0 and 1
     - 18.88 to 25.92
     - 68.00 to 162.00
   * - Row buffer banks 2 and 3
     - 59.49 to 66.53
     - 68.00 to 162.00
   * - Weight banks 0 and 1
     - 116.95 to 129.49
     - 68.00 to 162.00
   * - Weight banks 2 and 3
     - 196.11 to 208.66
     - 68.00 to 162.00
   * - Store banks
     - 219.17 to 225.18
     - 2.16 to 33.76

Along the east edge 5.76 um of rows remain between the table's halo and the
north row's. The halos of the table and the store banks overlap across their
2.16 um gap, so no row lies between them.

Pins
~~~~

The ports are release 1.1's 258 pins, on the base's edges and layers.

.. list-table::
   :header-rows: 1
   :widths: 34 8 8 8 42

   * - Ports
     - Pins
     - Edge
     - Layer
     - Span
   * - ``clk``, ``lite_clk``, ``rst_n``, ``lite_rst_n``
     - 4
     - West
     - M4
     - y 2.16 to 22.16 um, the lowest 20 um of the core, 417 tracks
   * - ``pix_*`` (36), ``axil_*`` (115)
     - 151
     - West
     - M4
     - y 22.16 to 75.84 um, up to the halo under the north row, 1,118
       tracks
   * - ``det_*`` (67), ``scan_*`` (35), ``test_mode``
     - 103
     - South
     - M5
     - x 2.16 to 200.29 um, west of the west store bank's halo, 4,128
       tracks

The west span is 53.68 um against 73.12 um in the base (1,523 tracks), and
it still holds seven M4 tracks for every pixel and AXI4-Lite pin. The store
pair and its halos take the east 41.6 um of the south edge. A pin under the
store pair would reach the logic only over the banks, so whenever the store
banks stand as a pair the floorplan keeps the south pins to the 198.1 um
west of them.

Power grid
~~~~~~~~~~

The grid is the base's, with the same straps, pitches and offsets, the M7
straps over each SRAM, and the same array power for each macro. Across the
244.08 um die the M9 straps give 22 ``VDD`` and 23 ``VSS`` pins (25 of each
in the base). Each store bank keeps two M7 strap pairs and the table one.

The compact runs the same logic at the same rates, so its power is taken to
be the 1.x figures on 20.1% less area. The block is fed at every M9 strap
and the straps keep their pitch, so the static drop follows the current
drawn per unit area. The estimate scales the 1.x drop by the ratio of the
power densities, 1.252.

.. list-table:: Power and static drop, 1.x from sign-off and the compact estimated
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Figure
     - 1.x ECO, 1.125 GHz (run 12)
     - Compact, 1.125 GHz, estimate
     - 1.x base, 1.08 GHz (run 10)
     - Compact, 1.08 GHz, estimate
   * - Power, workload
     - 77.2 mW
     - 77.2 mW
     - 75.3 mW
     - 75.3 mW
   * - Power density
     - 1.54 W/mm2
     - 1.93 W/mm2
     - 1.50 W/mm2
     - 1.88 W/mm2
   * - Drop, ``VDD``
     - 0.86%
     - 1.08%
     - 0.84%
     - 1.05%
   * - Drop, ``VSS``
     - 0.80%
     - 1.00%
     - 0.77%
     - 0.96%

The logic band's own density rises more than the block's, by 48%, since its
area falls from 30,349 to 20,460 um2 while the SRAMs keep their power and
their local straps. If the whole 1.x drop rose by that factor, the estimate
would be 1.28% on ``VDD`` and 1.19% on ``VSS``. Either way the drop is
estimated at well under half the 3% budget. Only the derivative's own
sign-off figure counts against the limit.

Clock
~~~~~

The clock tree is built as in the base. The trunk runs on M6 and M7 under
the double-width rule from the ``clk`` pin to a root buffer at the middle of
the logic band, and the tree builder works below the root. The root stands
where the base's rule puts it, halfway between the core's west edge and the
westmost macro outside the north row, and halfway up the band below the
north row. In the compact that macro is the west store bank, so the root
stands at 102.30, 40.08 um. SRAM clock pins hang on the register tree next to
their nearest leaf.

The farthest sinks are the SRAM clock pins at the top of the north row. In
the base the root sat at 128.25, 49.80 um, midway between the northwest row
buffer's clock pin and the northeast weight bank's, which lie 240.7 and
240.9 um from it. The compact's store pair pulls the root west, so the
northeast weight bank's pin becomes the farthest sink by a clear margin
(228.0 um against 204.9 um for row buffer bank 0). A root midway between
those two pins, at x = 113.77 um, would be about 216.5 um from both. The
root keeps the base's rule all the same, because the flow shares that rule
with the 1.x levels. The distances below are Manhattan, with the ``clk`` pin
at the middle of its 20 um span.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Path
     - 1.x
     - Compact
   * - ``clk`` pin to root buffer
     - 165.8 um
     - 130.2 um
   * - Root buffer to farthest sink
     - 240.9 um (weight bank 3, row buffer bank 0 at 240.7 um)
     - 228.0 um (weight bank 3)
   * - ``clk`` pin to farthest sink
     - 406.8 um
     - 358.2 um
   * - Insertion at the slow corner
     - 235.0 ps (own check, run 10)
     - About 220 ps, estimate
   * - Skew at the slow corner
     - 39.8 ps (own check, run 10)
     - About 40 ps, estimate

The path to the farthest sink is 12% shorter. If insertion scaled with that
path it would fall to 207 ps, but part of it is the delay of the tree's
levels, which stay because the sink count is the same. Insertion is
therefore estimated at about 220 ps, against the limit of 350 ps. The trunk
is shared by every sink, so it adds to insertion and cancels in skew. Skew
follows the spread of the paths from the root to the sinks, which reach from
the registers beside the root to weight bank 3 at 228.0 um, against 240.9 um
in the base. The skew is therefore estimated at about the base's 40 ps,
against the limit of 80 ps. On the routed layout the project's clock tree
check read 238.1 ps of insertion and 37.2 ps of skew for ``core_clk`` at the
slow corner (run 20), so the estimate was 18 ps short on insertion, and the
insertion is 3.1 ps over the base's despite the shorter path. Its cause was
not analysed. It leaves 112 ps to the limit.

Memory paths
~~~~~~~~~~~~

The RTL is the same, so the suppression loop still takes nine cycles from
the read of the last held candidate to the write of the outcome, and a box
still takes 138 cycles. The store banks now sit in the corner of the band
that holds the suppression logic, and both face one channel, so the reads of
entry ``i`` from both banks leave through one mouth toward the IoU lanes. A
store bit runs at most 31.6 um up the channel to the top of its mouth, and a
bit of the west bank that climbs over it reaches the logic after 18.9 um.
The loop's read and write stages thus carry only short wires, at the period
of 888.9 ps that the RTL was pipelined for.

A weight read runs down its channel as in the base, since the macros are the
same. From the highest pin to the foot of the mouth a read bit crosses about
94 um. On M3, which the compact's channels add, that wire has nearly twice
the resistance of M5, and its delay is estimated at about 25 ps against
15 ps on M5.
Either fits in the 400 ps that a macro read leaves for wire and one mux. The
band under the weights is 75.84 um high (95.28 um in the base), so no MAC
array row lies more than 75.84 um below a mouth. The two weight mouths stand
79.2 um apart (81.6 um), which bounds the run from either read register to
a pair register between them. The stages after the read are therefore
shorter than in the base.

Fast grade
----------

The fast grade runs release 1.1's design at 1.25 GHz (800 ps) for a camera
chip with a higher frame rate, and is signed off as ``arcus_det_fast``. It
keeps release 1.1's function, ports and clock pin and drops into the same
slot on the chip. The chip's floorplan, pins and grid stay as they are, and
the chip takes the grade's timing views, with their clock insertion, in
place of release 1.1's. The AXI4-Lite clock runs at 1,600 ps, and the port
budgets stay the same fractions of the period, so timing at 800 ps also
covers the 1.08 GHz and 1.125 GHz modes. The grade is synthesized, laid out
and signed off at 800 ps by the base's stages, with its settings read over
the base's. They set the period, take release 1.1's pins from a file, set the
utilization bands and the placement density, and keep the port buffers from
repair. This section derives them.

What stays fixed
~~~~~~~~~~~~~~~~

Everything that the chip's floorplan, routing and grid see of the block is
release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Kept from release 1.1
     - Checked by
   * - Outline
     - Die 273.24 x 183.60 um (50,166.9 um2, inside the limits of 49,660 to
       50,170 um2), core 268.92 x 179.28 um
     - Slot check, ``DIEAREA``
   * - Macros
     - The 11 SRAMs at release 1.1's places and orientations
     - Slot check, every macro
   * - Pins
     - The 258 signal pins at release 1.1's positions and layers, and the
       ``VDD`` and ``VSS`` pins on M9. The pin placer's result follows the
       netlist, so the floorplan takes the pins from ``flow/fast_pins.tcl``,
       which ``scripts/slot_pins.py`` writes from release 1.1's routed layout
     - Slot check, every pin shape
   * - Power grid
     - Straps, pitches and the narrow M7 straps over the SRAMs, which
       release 1.0 added (section Floorplan)
     - Slot check, every ``VDD`` and ``VSS`` wire and via
   * - Abstract
     - The grade's own abstract, written from its routed layout, is
       byte-identical to release 1.1's
     - Slot check, the LEF files
   * - Clock entry
     - The ``clk`` pin, the trunk on M6 and M7 to a root buffer at the same
       rule (128.25, 49.80 um before legalization), the trunk's repeater and
       the same tree settings
     - The pin by the slot check. The root's and the repeater's places are
       the tree stage's and are reported, not compared

The slot check (``scripts/check_abstract.py``, make target
``fast-slot-check``) compares the routed layout and its abstract with release
1.1's, built in the same run, and fails on any difference, a missing file or
section, or a line that it cannot read. It is seen failing on a pin moved by
one track, a pin on another layer, a moved macro, a missing strap, a changed
LEF pin or size, and a missing section or file. CI runs it on the placed
layout against the base's placed layout, which holds the same pins, macros
and grid.

Synthesis at 800 ps
~~~~~~~~~~~~~~~~~~~

Synthesis reads the slow corner of every Vt and maps for the real period, as
for the other levels. Flip-flops and clock gates stay as the RTL has them,
and the layout swaps in the scan flip-flops. The trial synthesis of release
1.1's sources at 800 ps (run 22) gave the netlist below, and every later run
synthesizes the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Netlist
     - Release 1.1, 925.926 ps
     - Compact, 888.889 ps
     - Fast, 800 ps
   * - Standard cells
     - 44,859
     - 45,871
     - 46,818
   * - Registers
     - 8,637
     - 8,637
     - 8,637
   * - Cell area (um2)
     - 6,532.7
     - 6,595.5
     - 6,701.5
   * - LVT, RVT, SLVT by count
     - 11.4%, 79.6%, 9.0%
     - 12.1%, 77.5%, 10.3%
     - 18.3%, 69.0%, 12.7%
   * - SLVT by area
     - 6.4%
     - 8.0%
     - 8.9%

The shorter period costs 2.6% of cell area and 4.4% more cells than
release 1.1's netlist. Against it the netlist holds 3,449 more LVT cells,
1,893 more SLVT cells and 3,383 fewer RVT cells.

Utilization band
~~~~~~~~~~~~~~~~

The core is fixed at 48,212.0 um2, so the band does not size the outline
here. It bounds the netlist that the fixed core takes. The floorplan counts
7,330.8 um2 of scan cells and 17,863.3 um2 of macros. With no growth they
fill 52.26% of the core, and with the base's allowance of 10% for the tree,
hold buffers and repair they fill 53.78%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Growth over the scan netlist
     - Cells (um2)
     - Utilization
     - Note
   * - None
     - 7,330.8
     - 52.26%
     - Lower bound of every band
   * - 8.7%
     - 7,972.1
     - 53.59%
     - Run 25, routed
   * - 10%
     - 8,063.9
     - 53.78%
     - Floorplan's expectation
   * - 18.0%
     - 8,653.3
     - 55.00%
     - Top of the routed band

The lower bound is the no-growth figure, rounded down to 52%, and shows that
no logic was lost. The upper bounds are the base's: 56% expected at the
floorplan, 57% placed and 55% routed. The channels were sized from the
macros' pin counts and do not change, but the logic band's routing was shown
only up to the base's figures, so a netlist that grew past them would have to
be shown to route first.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Band
     - Base
     - Fast grade
   * - Expected at the floorplan, 10% growth
     - 50% to 56%
     - 52% to 56%
   * - Placed layout
     - 49% to 57%
     - 52% to 57%
   * - Routed layout
     - 51% to 55%
     - 52% to 55%

The base's target density of 0.60 packed the requantizer's products under
weight bank 2 in run 24, and global routing left M2 a track over on four to
seven gcell edges, most of them in one column beside a tap column (x = 201.8
um, y = 83.2 to 90.6 um). A 10% smaller M2 reserve left seven, so the grade's placement
aims at 0.55, which ended global routing with no overflow (run 25). The logic
band keeps free space in the west, so the lower density costs little wire.

Timing budget by path group
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A register path must fit 800 ps less 25 ps of setup uncertainty at the slow
corner, with cell and wire delays derated by 5% late and 5% early, and SRAM
cells by 10%, since their views are typical only. On a 218 ps SRAM read the
10% takes 21.8 ps, and it takes 5 ps from the 50 ps setup check at an SRAM
input. The groups follow the units, by the names of the registers or pins at
each end, and ``scripts/report_groups.tcl`` reports them. The table gives run
25's worst slack of each group at placement with ideal clocks (where repair
aims 25 ps past the period), after the tree with propagated clocks, and on
the routed layout's extracted wires.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 12 30

   * - Group
     - Placed (ps)
     - After the tree (ps)
     - Routed (ps)
     - Worst routed path
   * - MAC array and adder trees
     - +40.6
     - +24.4
     - +18.3
     - Lane 2's product to its adder tree
   * - Box decoder
     - +53.8
     - +41.4
     - +23.0
     - Scale factor to the partial product
   * - Requantizer products
     - +40.4
     - +28.7
     - +25.2
     - Channel 4's low product to its rounded sum
   * - Sequencer
     - +45.7
     - +33.1
     - +36.4
     - Ingress word count to the runnable flags
   * - IoU lanes and suppression loop
     - +39.5
     - +23.3
     - +36.6
     - Held box height to its area in lane 0
   * - Pixel stream and ready
     - +40.5
     - +44.9
     - +55.3
     - ``pix_tlast`` to the ``pix_tready`` register, after the 360 ps input
       budget
   * - Detection output
     - +58.8
     - +40.3
     - +63.8
     - ``det_tready`` to the FIFO count, after the 324 ps input budget
   * - SRAM writes and addresses
     - +72.8
     - +9.2
     - +66.6
     - Merged row word to row buffer bank 1's write data
   * - Registers and AXI4-Lite, core side
     - +80.9
     - +61.7
     - +96.6
     - Frame cycle counter
   * - Feeders and row buffers
     - +108.5
     - +65.5
     - +99.8
     - Kernel column to the feeder's lane index
   * - Resets
     - +159.5
     - +144.9
     - +175.2
     - Core reset synchronizer to the settings registers
   * - Clock gate enables
     - +333.4
     - +192.9
     - +213.3
     - Core reset synchronizer to the array's gate
   * - SRAM reads
     - +270.1
     - +260.1
     - +245.6
     - Row buffer bank 0's read data to the merge register
   * - Crossing between ``core_clk`` and ``lite_clk``
     - +297.3
     - +241.9
     - +264.4
     - Core reset synchronizer to the lite address register, within 800 ps
   * - ``lite_clk`` registers and ports
     - +407.7
     - +396.7
     - +404.7
     - Read data to ``axil_rdata``, after the 801 ps output budget

Every group closes on the routed layout with the first means, so no RTL
change is planned. The means, in order, are synthesis at 800 ps with every
Vt, repair at placement with all three Vts and 25 ps of margin, repair after
the tree at the real clock arrivals, and repair again on the global route's
wires. The tree stage's hold repair puts buffers in front of the SRAM inputs,
which need 50 ps of hold at every corner, and the SRAM writes fell to +9.2 ps
there. Repair on the global route's wires sized their drivers back to
+66.6 ps routed. The flow's hold repair runs without the option that would
let it break setup. The crossings between the clocks are timed at 800 ps,
the interval between aligned edges, and ``lite_clk``'s own paths at
1,600 ps.

The routed column is the layout tool's extraction. The first trial (run 22,
routed with the pin placer's pins) read +28.7 ps of setup by the layout tool
and +35.7 ps by sign-off's slack run, and on run 25's layout sign-off read
+23.9 ps against the layout tool's +18.3 ps (run 26), on the same MAC array
path. No useful skew is planned.

Should a group fail at sign-off by more than sizing and repair recover, the
fallbacks are, in order, SLVT cells up to the cap, sizing, moving logic
between the existing stages, and lowering the skew between its launch and
capture. A register split is possible only in the MAC array, the
requantizer and the decoder, and it is applied as a patch to a copy of
release 1.1's sources, as release 1.1's change was, and proven on the locked
bench, with the final netlist proved equal to the patched RTL. The IoU lanes
and the store's read and write take no extra stage, because a box already
takes the whole budget of 138 cycles (1 + 128 + 9). The pixel ready logic
could be retimed only with the ingress's handshake, and is not expected to
need it at +55.3 ps.

The suppression loop keeps its nine cycles from the read of the last held
candidate to the write of the outcome, and a box keeps 138 cycles against a
full store, because the RTL is unchanged. The bench measures both.

Vt share, power and drop
~~~~~~~~~~~~~~~~~~~~~~~~

SLVT cells are capped at 35% of the cells, and the grade has no lower
working limit of its own. After placement's repair, which removes, adds and
resizes cells with all three Vts, 4,192 SLVT cells remain of synthesis'
5,945.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Stage (run 25)
     - Cells
     - LVT, RVT, SLVT by count
     - SLVT by area
     - Cell area (um2)
   * - Synthesis
     - 46,818
     - 18.3%, 69.0%, 12.7%
     - 8.9%
     - 6,701.5
   * - Placed
     - 50,504
     - 22.6%, 69.1%, 8.3%
     - 5.9%
     - 7,627.3
   * - After the tree
     - 51,611
     - 21.9%, 69.5%, 8.6%
     - 6.4%
     - 7,734.9
   * - Routed
     - 52,582
     - 21.3%, 70.6%, 8.2%
     - 6.0%
     - 7,807.9

The counts leave out taps and fill. The SRAM powers are fixed by the
specification at 29 mW for the 11 macros (4 x 4.0, 4 x 2.5, 1.0 and
2 x 1.0 mW) and do not follow the clock. The rest of release 1.1's workload
power at 1.125 GHz, 77.3 - 29.0 = 48.3 mW, scales with the clock by
1.25 / 1.125 = 1.111 to 53.7 mW, and with the routed cell area
(7,972.1 against 7,683.9 um2, 1.037) to 55.7 mW. Sign-off computes power at
the typical corner, where the leakage of the 3,449 more LVT cells is small
against the switching power. The grade is therefore estimated at 84.7 mW.

The 48.3 mW above is not the logic's alone. Release 1.1's power record
(run record Power of release 1.1's ECO revision by group, run 34) shows that sign-off adds the
specification's 29 mW to the SRAMs' own Liberty power, so the 48.3 mW holds
29.2 mW of SRAM power (27.3 mW at their clock pins, which follows the clock,
and 1.4 mW of leakage) and 19.1 mW of logic. Scaled in that way, the SRAMs'
clock pins by the clock alone and the logic by the clock and the cell area,
the grade comes to 29.0 + 1.9 + 27.3 x 1.111 + 19.1 x 1.152 = 83.2 mW, against
run 26's 82.4 mW. The estimate of the drop below, which scaled the whole
48.3 mW as the logic's, is high by the same amount.

The block is fed at the same M9 pins through the same grid. If the drop
follows the total current, it scales by 84.7 / 77.3 = 1.096. If the worst
node lies in the logic band and follows only the logic's current, it scales
by 55.7 / 48.3 = 1.153, which is the upper estimate in the table. Both are
estimates on typical-only SRAM views.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.1 ECO, 1.125 GHz (run 14)
     - Fast grade, by total power
     - Fast grade, by logic power
   * - Workload power
     - 77.3 mW
     - 84.7 mW
     - 84.7 mW
   * - Drop, ``VDD``
     - 0.86%
     - 0.94%
     - 0.99%
   * - Drop, ``VSS``
     - 0.80%
     - 0.88%
     - 0.92%

The drop stays under a third of the 3% budget.

Hold
~~~~

Hold is checked at the fast corner with 8 ps of uncertainty, the 5% early
derate and 10% on the SRAMs, in the functional and the shift mode. The SRAM
inputs need 50 ps of hold at every corner (55 ps with the SRAM derate). The
tree stage repairs hold with 15 ps of margin in both modes at once, because
the flow leaves the test controls free, and the routed stage repairs again on
the extracted wires wherever less than 10 ps is left. In run 25 the tree
stage added 827 hold buffers, and the routed layout kept 13.8 ps of hold at
the fast corner by the layout tool's extraction. Sign-off read +10.0 ps of
hold on run 22's layout, in both modes at the fast corner, against +12.8 ps by
the layout tool. Hold is not expected to need more than the base's means.

Clock
~~~~~

The clock tree is built as in the base, from the same pin, trunk rule and
root rule, with the same buffers, skew target and wire model. None of the
tree builder's settings depends on the period. The period reaches the tree
only through the sinks' places, which timing-driven placement and repair
move.

The compact derivative's insertion came out 18 ps over its estimate, and
``scripts/report_clock_levels.tcl`` found where it went. It splits the mean
and the latest arrival at the slow corner, on the routed layout's extracted
wires, into the trunk, the root buffer and each level of the tree. The
compact's latest sink was 3.0 ps over release 1.1's base and its mean
5.3 ps over.

.. list-table:: Mean arrival at the slow corner by stage (ps)
   :header-rows: 1
   :widths: 34 22 22 22

   * - Stage
     - Release 1.1 base
     - Compact (run 20)
     - Difference
   * - Trunk, pin to root buffer
     - 43.4 (170 um, one repeater)
     - 29.8 (136 um, none)
     - -13.6
   * - Root buffer, BUFx24
     - 34.4
     - 38.5
     - +4.2
   * - Levels 1 and 2
     - 77.3
     - 73.6
     - -3.7
   * - Level 3
     - 42.6
     - 41.5
     - -1.1
   * - Levels 4 and 5
     - 13.6
     - 33.3
     - +19.7
   * - Mean sink arrival
     - 211.3
     - 216.6
     - +5.3
   * - Latest sink
     - 235.0
     - 238.0
     - +3.0

The compact's shorter trunk saved 13.6 ps on the mean, but it had no
repeater, so the root buffer saw a 63 ps input slew (27 ps in the base) and
took 4.2 ps longer on the mean. Below it the tree builder took 5,175 sinks
through four levels or more against 2,162 in the base (mean depth 4.86 cells
against 4.36), which added 19.7 ps to the mean. On the latest sink, row buffer
bank 2's clock pin, a BUFx4f at level 2 drove the row buffer branch where the
base has a BUFx6f at about the same load, which cost 15.2 ps, and the slower
root another 5.3 ps. The compact's estimate scaled only the wire with the
path length, so it missed the extra levels, the slower root and the smaller
level-2 buffer.

The fast grade keeps the base's trunk, repeater and root, so the trunk and
root take about release 1.1's 77.8 ps. The tree below them is estimated from
the base's routed figures plus the difference between the two tree stages'
reports, which use the same placement estimate. Run 25's tree stage read a
mean of 208.5 ps and a latest sink of 238.8 ps, against 203.1 and 237.8 ps
for the base. From the tree stage to the routed layout the base's mean rose
by 8.2 ps and its latest sink fell by 2.8 ps, and the compact's rose by 15.1
and 7.5 ps, so the estimate is good to about 7 ps.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - ``core_clk`` at the slow corner
     - Release 1.1 base, routed
     - Fast grade, estimate
     - Limit
   * - Mean sink arrival
     - 211.3 ps
     - 217 ps, within 7 ps
     -
   * - Latest sink, insertion
     - 235.0 ps
     - 236 ps, within 7 ps
     - 350 ps
   * - Skew, latest less earliest sink
     - 39.7 ps
     - About 33 ps
     - 80 ps

Run 25's tree stage read a skew of 36.5 ps. From the tree stage to the routed
layout the base's skew fell from 43.3 to 39.7 ps (release 1.0's tree stage
and release 1.1's routed layout) and the compact's from 42.1 to 37.2 ps, so
the grade's routed skew is expected at about 33 ps, 4.1% of the period. On
run 25's routed layout the project's clock tree check read an insertion of
241.1 ps and a skew of 35.5 ps for ``core_clk`` at the slow corner, 5.1 and
2.5 ps over the estimates and 108.9 ps and 44.5 ps under the limits. The
clock level report on the same layout read a mean of 215.6 ps, 79.0 ps of it
in the trunk and the root, and a mean depth of 4.36 cells, as in the base. ``lite_clk`` keeps
its seven delay buffers, which place its registers within 8 ps of the core
clock's mean at the tree stage. The chip balances its tree to the grade's
views, whose insertion is given in the integration guide.

Low-power revision
------------------

The low-power revision is release 1.1's design with the clock of every SRAM
gated by the SRAM's own enable. It is meant for the chip that takes release
1.1 at 1.125 GHz, whose budget for the block is 68 mW, and it is signed off
as ``arcus_det_lp``. Release 1.1's ECO revision reads 77.3 mW at sign-off
(run 14). Each macro's Liberty view charges 1.345 pJ on every edge of its
clock pin, whether the macro is enabled or not, and nine of the 11 macros
run on the ungated core clock, which comes to 27.2 mW on the workload by
the views.

The revision keeps the ECO revision's function, ``OVERFLOW_COUNT``
included, its ports and its clock pin, and drops into release 1.1's slot.
The chip takes the revision's timing views, with their clock insertion, in
place of release 1.1's. It is synthesized and laid out at 888.889 ps by the
base's stages and signed off there with no timing ECO. The port budgets are
fractions of the period, so timing at 888.889 ps also covers the 1.08 GHz
mode. Its settings, read over the base's, set the period, take release
1.1's pins from the fast grade's file, set the utilization bands, take the
fast grade's placement density of 0.55 and keep the port buffers from
repair. This section derives the ones that differ.

What stays fixed
~~~~~~~~~~~~~~~~

Only the SRAM wrapper and the wiring of its test enable change. Everything
that the chip's floorplan, routing, grid and software see of the block is
release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Item
     - Kept from release 1.1
     - Checked by
   * - Function and ports
     - The ECO revision's function and registers and its 258 signal ports
     - Release 1.1's bench and cases, unchanged, and equivalence of the
       final netlist with the patched RTL
   * - Outline
     - Die 273.24 x 183.60 um (50,166.9 um2, inside the limits of 49,660 to
       50,170 um2), core 268.92 x 179.28 um
     - Slot check, ``DIEAREA``
   * - Macros
     - The 11 SRAMs at release 1.1's places and orientations, under their
       own instance names, since the gate stands beside the macro inside
       the wrapper
     - Slot check, every macro
   * - Pins
     - The 258 signal pins at release 1.1's positions and layers, and the
       ``VDD`` and ``VSS`` pins on M9, taken from ``flow/fast_pins.tcl``
       as in the fast grade
     - Slot check, every pin shape
   * - Power grid
     - Straps, pitches and the narrow M7 straps over the SRAMs
     - Slot check, every ``VDD`` and ``VSS`` wire and via
   * - Abstract
     - The revision's own abstract, written from its routed layout, must be
       byte-identical to release 1.1's
     - Slot check, the LEF files
   * - Clock entry
     - The ``clk`` pin, the trunk on M6 and M7 (nets ``clk`` and
       ``clknet_0_clk``) to a root buffer at the same rule (128.2, 49.8 um
       in run 33) and the same tree settings
     - The pin by the slot check. The root's place is the tree stage's and
       is reported, not compared

The slot check is the fast grade's (``scripts/check_abstract.py``), run by
the make target ``lp-slot-check`` on the revision's routed layout and
abstract against release 1.1's, built in the same run. It fails on any
difference, a missing file or section, or a line that it cannot read, and
its test on bad inputs runs after it. CI runs the same comparison on the
revision's placed layout against the base's placed layout. Runs 32, 33 and 35
stopped after global routing. On run 36's routed layout the check found the
outline, the 260 pins, the 11 macros and the grid equal to release 1.1's and
the abstract byte-identical.

The change
~~~~~~~~~~

The patch ``eco/lp/rtl.patch`` is applied to a copy of release 1.1's
patched sources in ``build/lp/src``, so ``rtl/`` and the other levels build
as before. In the SRAM wrapper an ``arcus_clock_gate`` (an
``ICGx2_ASAP7_75t_L``) stands in front of the macro. Its enable is the
wrapper's ``ce``, so the macro sees a clock edge only in a cycle in which it
is accessed. Its test enable is the top's ``scan_en | test_mode``, passed
down through the engine, post-processing, the row buffer, the weight fetch,
the decoder and the suppression unit, and it holds the gate open in test
mode. The macro's ``ce_in`` stays ``ce & ~scan_en``, so the macro is clocked
but idle during shift. The gate takes ``ce`` rather than that held enable,
because the test enable opens it during shift anyway.

The store banks were already clocked by the suppression unit's gate, and
now sit behind two gates in series, the suppression unit's and their own.
The netlist holds 13 clock gates, the array's, the suppression unit's and
the 11 new ones. The new gates clock no flip-flop, so the rule of section Clocks, resets and
modes that a gate's enable includes its domain's reset, and the interface's
statement that the clock gates are open during reset, do not apply to them.
Each follows its macro's ``ce``, which is low once the retimed reset has
cleared its unit, so the macros see no edge from then until the end of the
reset. Before that, at power-on, ``ce`` is unknown, and the workload run
counts three clock edges at every macro in those cycles. A macro holds
nothing that a reset clears, and the tables and weights are loaded after
reset, so edges before it are harmless.

The bench's macro model drives unknown read data after an edge on which the
macro was not enabled. Release 1.1's nine ungated macros took such an edge
in every idle cycle, so a unit that used read data later than the cycle
after its read would have taken unknown data. In the revision a macro sees
no idle edge in the func mode, and its read data hold from one access to
the next. The bench therefore no longer shows a use of stale read data as
unknown, and only the comparison of results would catch one. The interface
document says nothing of SRAM read data (it says only that a reset leaves
SRAM contents, section Clocks and resets). The units rely on one rule,
which the revision keeps: each unit captures read data only in the cycle
after its own read. The feeder does so by its delayed read enables, the
row buffer's merge in its capture state, the weight fetch by its read
marks, the decoder by ``read_issued`` and the suppression unit by
``data_valid``.

Synthesis and utilization band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis reads the slow corner of every Vt and maps for the real period,
as for the other levels, and keeps the flip-flops and clock gates that the
RTL has. The trial synthesis (run 32) gave the netlist below, and run 33
laid out the same netlist.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Netlist
     - Release 1.1, 925.926 ps
     - Compact, 888.889 ps
     - Low-power, 888.889 ps
   * - Standard cells
     - 44,859
     - 45,871
     - 45,232
   * - Registers
     - 8,637
     - 8,637
     - 8,637
   * - Clock gates
     - 2
     - 2
     - 13
   * - Cell area (um2)
     - 6,532.7
     - 6,595.5
     - 6,547.7
   * - LVT, RVT, SLVT by count
     - 11.4%, 79.6%, 9.0%
     - 12.1%, 77.5%, 10.3%
     - 12.1%, 78.9%, 9.0%
   * - SLVT by area
     - 6.4%
     - 8.0%
     - 6.4%

The floorplan counts 7,177.1 um2 of scan cells (the netlist plus 0.0729 um2
for each of the 8,633 swapped flip-flops) and 17,863.3 um2 of macros in
release 1.1's core of 48,212.0 um2. With no growth they fill 51.94% of the
core, and with the base's allowance of 10% they fill 53.43%.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Growth over the scan netlist
     - Cells (um2)
     - Utilization
     - Note
   * - None
     - 7,177.1
     - 51.94%
     - Lower bound of every band
   * - 10%
     - 7,894.8
     - 53.43%
     - Floorplan's expectation
   * - 20.6%
     - 8,653.3
     - 55.00%
     - Top of the routed band

As in the fast grade, the lower bound is the no-growth figure rounded down,
here to 51%, and the upper bounds are the base's, since the logic band's
routing was shown only up to them.

.. list-table::
   :header-rows: 1
   :widths: 31 23 23 23

   * - Band
     - Base
     - Fast grade
     - Low-power revision
   * - Expected at the floorplan, 10% growth
     - 50% to 56%
     - 52% to 56%
     - 51% to 56%
   * - Placed layout
     - 49% to 57%
     - 52% to 57%
     - 51% to 57%
   * - Routed layout
     - 51% to 55%
     - 52% to 55%
     - 51% to 55%

Timing
~~~~~~

A register path must fit 888.889 ps less 25 ps of setup uncertainty at the
slow corner, and hold is checked at the fast corner with 8 ps, with the
derates of the fast grade's section. Run 33 read the figures below. Repair
runs at each stage as in the base.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Stage (run 33)
     - Setup, slow (ps)
     - Hold, fast (ps)
     - Hold, slow (ps)
   * - Placed, ideal clocks
     - +40.0
     -
     -
   * - After the tree and its repair
     - +29.4
     - +15.0
     - +24.7
   * - Global route, before repair
     - +21.2
     - -4.2
     -
   * - Global route, after repair
     - +15.2
     - +13.7
     - +31.4
   * - Global route, after power recovery (run 35)
     - +17.8
     - +12.1
     - +31.1

Global routing ended with no overflow before and after repair. On the global
route's wires the worst groups were the MAC array (+15.2 ps), the
requantizer (+17.0 ps), the suppression loop (+19.4 ps) and the box decoder
(+22.7 ps). The pixel stream read +38.9 ps, SRAM writes and addresses
+66.4 ps, the detection output +67.4 ps and SRAM reads +325.1 ps. The release
1.1 ECO revision signed off at +17.3 ps of setup (run 14), so the revision
is expected to close with the base's means and no RTL change beyond the
gates.

The tree builder balances the macros' clock pins with the registers,
through their gates, so each gate is clocked about 55 ps ahead of the
registers: the delay of the gate and of the buffer that the builder put
between ``GCLK`` and the macro. The enable's setup is checked at the gate's
``CLK``, and its path pays for the earlier clock. The same signal reaches
the macro's ``ce_in`` and gains the macro's later clock there, so the gate
is the check that binds, by about 35 ps. ``scripts/report_groups.tcl``
gives each gate's enable slack and the late arrival, with the derate, of
the clock at the gate and at the macro. The table comes from the global
route, and the routed record reads it again on the extracted layout.

.. list-table:: SRAM gates at the slow corner, global route (run 33)
   :header-rows: 1
   :widths: 24 28 16 16 16

   * - Macro
     - Enable
     - Enable slack (ps)
     - Clock at the gate (ps)
     - Clock at the macro (ps)
   * - Row buffer banks 0 to 3
     - The arbiter's ``bank_ce`` register
     - 457.9, 438.4, 453.6, 499.5
     - 205.5, 205.5, 201.9, 192.9
     - 261.3, 263.8, 261.1, 247.5
   * - Weight banks 0 to 3
     - ``issue_valid`` and the bank's address bits
     - 183.9, 185.8, 173.5, 208.2
     - 211.0, 200.2, 192.1, 200.3
     - 267.4, 254.5, 253.5, 255.5
   * - Table
     - The decoder's window and decode reads
     - 236.3
     - 191.6
     - 251.6
   * - Store banks 0 and 1
     - The pass's ``bank_enable`` register
     - 586.0, 597.4
     - 198.5, 200.7
     - 255.1, 258.3

The row buffers' and the store banks' enables come straight from
registers. The weight banks' and the table's are decoded after registers,
and the weight banks' worst path starts at
``u_engine.u_sequencer.issue_valid``. Their 173.5 ps is the least of the 11.

The macros are clocked 54 to 61 ps after their gates, and so after the
registers that drive their inputs. The SRAM inputs need 50 ps of hold at
every corner (55 ps with the SRAM derate), so their hold now takes that
delay as well, and repair adds hold buffers in front of them. Global routing
left -4.2 ps of hold at the fast corner before repair and +13.7 ps after it.
The later clock gives the writes and addresses the same time for setup,
and takes it from the reads, which keep over 300 ps.

Clock
~~~~~

The tree is built as in the base, from the same pin, trunk and root rule,
with the same tree settings. In the released levels the tree stage
takes each SRAM clock pin off its net and hangs it on the register tree
beside the pin, one level above the nearest leaf. In the revision an SRAM
behind a gate of its own stays on its gate, and the tree builder balances
the macro's clock pin, behind the gate, with the registers. The gates' clock
pins are not sinks for skew: each is the capture point of its enable's
clock-gating check. The store banks'
gates hang on the suppression unit's gated branch. ``lite_clk`` took 8 delay
buffers at its pin, where the fast grade keeps seven.

.. list-table:: Clock tree after the tree stage, placement estimate (run 33)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Slow corner
     - Fast corner
   * - ``core_clk`` sinks
     - 8,551
     - 8,551
   * - ``core_clk`` insertion
     - 209.9 to 231.8 ps, mean 215.9 ps
     - 134.9 to 155.4 ps
   * - ``core_clk`` SRAM clock pins
     - 220.3 to 231.8 ps
     -
   * - ``core_clk`` skew
     - 22.0 ps
     -
   * - ``lite_clk`` insertion
     - 216.0 to 220.1 ps
     -

On the global route's wires of run 35, read as the tree stage reads them
(midway between early and late arrival at the slow corner), the registers
stood at 219.1 to 237.9 ps and the macros at 232.3 to 251.2 ps, so the
latest sink is a macro and the spread over every sink is 32.1 ps. The
late arrivals with the derate, which the gate table gives, reach 267.4 ps.
Insertion is therefore estimated at about 250 ps and skew at about 35 ps,
against the limits of 350 ps and 80 ps, and the own clock tree check reads
both on the routed layout. Counted with the 13 gates' clock pins, which stand at 182 to 211 ps, the
spread would be 49.5 to 68.7 ps. The own check counts registers and macros,
as for every level, and the routed record gives the gates' arrivals beside
it. Should skew grow toward the limit, the macro pins are brought back into
the registers' window by a smaller buffer behind the gate, not by moving the
gates, which would take more from the enable paths.

Power
~~~~~

Sign-off computes power at the typical corner on the bench's workload. Each
macro's Liberty view (for example ``fakeram7_256x256.lib``) gives its
``clk`` pin 1.345 pJ on a rising and 1.345 pJ on a falling edge, with no
condition on ``ce_in``, so a macro clocked every cycle draws
2 x 1.345 pJ x 1.125 GHz = 3.03 mW (2.91 mW at 1.08 GHz). Its other pins
take 0.013 pJ a transition and it leaks 128.9 uW, and the gate changes
neither. The table counts each macro's enabled cycles and clock edges in
the workload run of release 1.1's and the revision's RTL (run 34, 419,224
core cycles). The nine macros on the core clock save
3.03 mW x (1 - enabled share). The store banks saw only the suppression
clock's edges before (0.50% of the cycles), so their own gates save about
1 uW each.

.. list-table:: SRAM clock-pin power at 1.125 GHz by the Liberty views (run 34)
   :header-rows: 1
   :widths: 22 26 14 14 24

   * - Macros
     - Enabled share
     - Before (mW)
     - After (mW)
     - Saving (mW)
   * - Weight banks 0 to 3
     - 68.57%, 9.83%, 4.57%, 0.00%
     - 12.11
     - 2.51
     - 9.59 (0.95, 2.73, 2.89, 3.03)
   * - Row buffer banks 0 to 3
     - 21.03%, 20.98%, 19.12%, 20.29%
     - 12.11
     - 2.46
     - 9.64 (2.39, 2.39, 2.45, 2.41)
   * - Table
     - 0.23%
     - 3.03
     - 0.01
     - 3.02
   * - Store banks 0 and 1
     - 0.46% each, clocked in 0.50% of the cycles before
     - 0.03
     - 0.03
     - 0.00
   * - All 11
     -
     - 27.27
     - 5.01
     - 22.26

In the revision every macro counts three clock rises more than enabled
cycles. They fall before the reset has cleared ``ce``, while the enable is
unknown. The 11 gates draw about 3 uW each by their view at the typical
corner, 0.03 mW in all. The macro clock pins (25 fF each) and the buffers
that drive them now switch only in enabled cycles, which saves about
0.1 mW, so the gates and their buffers are left out of the estimate.

Sign-off counts the macros by their views and adds the specification's
array power on top. Its power check alone on release 1.1's ECO revision
(run 34, the layout of run 14) reads 77.29 mW, of which 58.18 mW is the
macros': 29.00 mW of array power and 29.18 mW from the views, which give
each of the nine macros on the core clock 3.029 mW of internal power at
the workload's clock of 0.888 ns (1.126 GHz). The saving therefore reaches
sign-off's figure whole, 3.029 mW x 7.354 = 22.28 mW over the nine. The
power record breaks the rest down by unit. The registers' and logic's
figures for the revision are estimates: it is a new synthesis and layout,
with hold buffers at the macro inputs.

.. list-table:: Power by group at 1.125 GHz on the workload, typical corner
   :header-rows: 1
   :widths: 34 22 22 22

   * - Group
     - Release 1.1 ECO, sign-off (run 34)
     - Low-power revision, expected
     - Change
   * - SRAM array power (specification)
     - 29.00 mW
     - 29.00 mW
     - none
   * - SRAM views: internal power, clock pins and the others' 0.05 mW
     - 27.34 mW
     - 5.06 mW
     - -22.28 mW
   * - SRAM views: leakage and output switching
     - 1.84 mW
     - 1.84 mW
     - none
   * - Clock network
     - 4.16 mW
     - 4.2 mW
     - +0.03 mW for the 11 gates, less the buffers that now switch only
       when their macro is enabled
   * - Registers
     - 11.27 mW
     - 11.3 mW, estimate
     - none expected
   * - Combinational logic
     - 3.69 mW
     - 3.7 mW, estimate
     - recovery below
   * - Total
     - 77.29 mW
     - 55.0 mW
     - -22.3 mW, 13.0 mW under the budget of 68 mW

At 1.08 GHz the dynamic part scales with the clock, and the array power and
leakage do not, which gives about 54.0 mW. Sign-off's run on the routed
revision (run 37) read 54.44 mW, with 5.02 mW at the SRAM clock pins, as the
run record of the revision gives by group.

The revision is therefore expected at about 55 mW with the gates alone, and
the budget does not need the next means. The report points to two, with
these savings:

- Registers that load every cycle without need. Registers take 11.27 mW,
  10.28 mW of it at their clock pins. The MAC array's registers stand behind
  the array's gate, which is open in about 99% of the cycles because the
  array is that busy, and the suppression's behind its own. Gating other
  registers by their load enables would save a share of their clock-pin
  power, which the record does not break down by register group, so no
  figure is given. It would take an RTL change and another review, and is
  not planned while the gates alone leave 13 mW in hand.
- Sizing recovery on paths with slack. A step after global routing
  (``flow/recover.tcl``) takes the logic cells on paths with 100 ps to spare
  one size down. On the trial's global route (run 35) it took 2,425 cells
  down and lowered the slow corner's power under the flow's default
  activity from 128.10 to 127.83 mW (0.2%), with setup at +17.8 ps and hold
  at +12.1 ps after it. The flow's smallest cells are x1, so most logic
  cells cannot go down, and the saving at sign-off is expected under
  0.1 mW. The layout tool's own recovery mode resized no cell on this
  design.

Vt share and drop
~~~~~~~~~~~~~~~~~

Synthesis uses every Vt, as for the other levels. Sign-off's power is taken
at the typical corner, where leakage is small against switching, so
trading SLVT or LVT cells for RVT on paths with slack would recover little
and is not planned. SLVT cells are capped at 35% of the cells. The trial
netlist holds 9.0% SLVT by count (6.4% by area, run 32) and the placed
layout 8.4%, with 20.5% LVT and 71.1% RVT among 49,041 logic cells (run
33).

The flow's drop estimate at placement read 3.41% on ``VDD`` (run 33), with
the flow's default activity rather than the workload, so it does not count
against the limit of 3%. Sign-off's analysis keeps the same figure for each
macro (section Power grid), and the logic is release 1.1's but for the
gates, so its drop is expected at or below release 1.1's 0.86% on ``VDD``
(run 14).

Hazards
~~~~~~~

- A macro sees no edge once the retimed reset has cleared its unit, so an
  access in the first cycle after reset is its first edge since then. It is
  clocked if its ``ce`` meets the gate's setup, as in any cycle, with no
  added latency: the gate's latch takes ``ce`` in the low phase after the
  edge that set it, and the macro's next edge samples the access, as release
  1.1's macro did.
- During shift every gate is open and every macro idle, and in capture
  ``test_mode`` keeps the gates open, so capture may write the SRAMs at
  random. The gates close when the test enable falls on the return to the
  func mode. Both modes hold ``scan_en`` and ``test_mode`` constant, so that
  fall is timed in neither, and a fall within the gate's ``SE`` setup window
  (42 to 99 ps at SS) could clip an edge at a macro. ``scan_en`` and
  ``test_mode`` must therefore change only while ``clk`` and ``lite_clk`` are
  stopped, and a test must be followed by a reset and a reload of the tables
  and weights. The integration notes state this rule.
- The ``SE`` pin is held at 1 throughout test mode, so scan cannot test the
  new gates. A gate's enable stuck at 0 would leave its macro unclocked in
  the func mode and escape every scan pattern, and the logic that forms
  each ``ce`` drives nothing else that scan observes. These faults are
  covered only by a functional pattern (the bench's workload, or a short
  frame on the tester), and the test notes list them.
- The bench's macro model no longer makes read data unknown in idle cycles,
  because the macro sees none, so a unit that took read data later than the
  cycle after its own read would pass the bench. The project's stale-read
  check binds a model of release 1.1's behaviour to every SRAM wrapper,
  making read data unknown after every core-clock edge without an access,
  and runs the bench's tests with it on the revision's sources.
- The macro clock is now two cells deeper than the registers that drive the
  macro's inputs. The zero-delay netlist run from which sign-off takes its
  activity must clock each macro as the RTL does, so the revision's power
  record compares the clock edges at each macro's pin in that run with the
  RTL's counts.

Besides the base's own checks (clock skew at most 80 ps and insertion at
most 350 ps for both clocks at the slow corner, SLVT at most 35%, scan
shift, four-state reset and equivalence of the final netlist with the
patched RTL), the revision runs the slot check, the stale-read check and
``scripts/check_macro_clock_gates.tcl``. That check passes only when the
clock pin of every macro is reached through a clock gate that clocks it
alone. It is seen failing on release 1.1's routed layout, at the nine
ungated macros and at the store banks behind the suppression unit's shared
gate, and on layouts edited to put one macro back on the ungated clock or
to tie one gate's enable.
