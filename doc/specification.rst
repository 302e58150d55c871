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
clocks and the floorplan.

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
finished the last row that reads the row the slot held before. A 3x3 layer 0
may start a row once the ingress has begun the row below it, and the feeder
then waits on the ingress word count. A 1x1 layer 0 starts a row once the
ingress has finished it. Among the runnable rows the sequencer takes
the one of the deepest layer. The head only runs while the box queue has room.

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
the feeder priority and serves the others in the free cycles.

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
detections does not depend on back-pressure.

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
