Arcus-DET verification
======================

The testbench ``arcus_det_tb`` tests Arcus-DET at its ports only. It loads a
case written by the reference model, runs its frames through the block and
compares every detection, trailer, status bit and counter with the case. The
rules it checks come from Arcus-DET interface, and the review rows named below
are those of Design review.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - File
     - Contents
   * - ``tb/arcus_det_tb.sv``
     - Clocks and resets, the AXI4-Lite master, the pixel source, the
       detection receiver and scoreboard, and the runs
   * - ``tb/arcus_tb_stream_check.sv``
     - Checks on ``pix_tready`` and the detection stream
   * - ``tb/arcus_tb_lite_check.sv``
     - Checks on the AXI4-Lite outputs and ``axil_irq``
   * - ``tb/bench.f``
     - File list: the package, the RTL, the macro and clock gate models, then
       the bench

Running the bench
-----------------

Every run is chosen with ``+test=NAME`` and reads its cases from
``tests/cases``, so you start it from the project root. The sign-off build
uses Verilator:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module arcus_det_tb \
       -f tb/bench.f -Mdir build/bench -o Vbench
   build/bench/Vbench +test=workload +period_ns=0.925926

The four-state simulator takes the same file list, the top ``arcus_det_tb``
and the same plusargs. Its command line is kept in ``tools/``, as
``tools/README.rst`` describes. ``+period_ns`` sets the ``clk`` period
(0.925926 ns by default), and ``+cases=DIR`` reads the cases from another
folder, for example one written by ``model/make_cases.py --out``.

A run prints its progress with the simulated time, one line for each frame
and a summary of each case. It ends with ``BENCH PASS``. The first error
prints ``BENCH FAIL`` with the reason and stops the run with ``$fatal``.

How a case is run
-----------------

One process makes both clocks, so ``lite_clk`` rises in the same time step as
every second ``clk`` edge. Before each case both resets are held low for 12
``clk`` cycles with the clocks running. The program is then written over
AXI4-Lite, ``CTRL`` is set to ``RUN`` and ``IRQ_EN``, and the pixel beats are
offered every cycle unless the run says otherwise. The first beat is already
offered while the program loads, so a stopped engine must refuse it.

The scoreboard takes the detections of each frame as a set. A beat that is
not in the frame's list, or that repeats one, fails at once. The trailer must
equal the case's trailer, which also fails a frame with missing detections.
After the last frame the bench clears ``RUN``, waits for ``BUSY`` to fall and
checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Expected
   * - ``STATUS`` bits 4 to 1
     - Line 0 of ``meta.hex``. Each set bit is then cleared on its own by
       writing 1, and a write of 0 clears nothing
   * - ``FRAME_COUNT``, ``BOX_COUNT``
     - The number of frames, and the detections of the last frame
   * - ``PERF_MAC``
     - Line 2 of ``meta.hex``, read after the first frame
   * - ``PERF_FRAME``
     - The bench's count for the first frame, within 2 cycles. The bench
       counts the ``clk`` edges from the one that accepts the first pixel
       beat to the one that accepts the trailer, both included, which is one
       more than the register counts. It is checked only where every frame of
       the case is whole
   * - ``PERF_NMS``
     - Not 0 and not above line 4 of ``meta.hex``, where that line is not 0
   * - ``axil_irq``
     - Low until the first trailer, high once it has been read with
       ``IRQ_EN`` set, and low after ``FRAME_DONE`` is cleared

The port checks run in every run from the first reset on.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Rule
     - Check
   * - Detection beat held until taken
     - ``det_tvalid`` stays high and ``det_tdata`` and ``det_tlast`` stay
       unchanged while ``det_tready`` is low. A trailer has bits 63 to 32 at 0
   * - Outputs in a core reset
     - ``pix_tready`` and ``det_tvalid`` are low from the third rising ``clk``
       edge after ``rst_n`` falls until ``rst_n`` rises
   * - Pixels refused
     - No beat is taken while the engine is stopped, or between the last beat
       of a frame and the acceptance of its trailer
   * - Write taken whole
     - ``axil_awready`` equals ``axil_wready``, and no address is taken
       without its data
   * - Responses
     - ``axil_bvalid`` and ``axil_rvalid`` rise only for an accepted transfer,
       hold their data until taken and answer OKAY or SLVERR. One transfer is
       open at a time
   * - Readies in a reset
     - From the fourth ``lite_clk`` edge after either reset falls, the slave's
       readies are low until that reset is released, and its responses are low
       in a lite reset. On the fourth and fifth edges after ``lite_rst_n``
       falls, readies and responses are low even if the pulse has already
       ended
   * - Known levels
     - In four-state runs no valid, ready or ``axil_irq`` is unknown after the
       reset, and no data is unknown while its valid is high

No output is judged before the first reset has acted, because gate-level
runs start the block from random states. The scan outputs are not checked:
they are tied low in the RTL but carry the chains in the layout's netlist.

Two watchdogs end a run that hangs. One fails after 400,000 ``clk`` cycles
without a pixel, a detection or an AXI4-Lite response, and the other bounds
the whole run by the size of its case.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 13 15 34 14 24

   * - Run
     - Cases
     - What it covers
     - Rule or row
     - How it is checked
   * - ``workload``
     - workload
     - Reference program on 32 rows, pixels every cycle, ``det_tready`` high
     - Locked goal, DR-15
     - Scoreboard. Prints ``FIGURE mac_util_pct`` as 100 times line 2 of
       ``meta.hex`` over the bench's count, and the real lane share (line 3
       over 32 times the count). Fails below 85
   * - ``stress``
     - stress
     - Full store, eviction, ties and draining, with ``det_tready`` low for 600
       to 3,000 cycles at a time and high for 20 to 220
     - DR-6, DR-7, DR-14, DR-16, DR-17, R2-1
     - Scoreboard. Prints ``FIGURE nms_box_cycles`` from ``PERF_NMS`` and
       fails above 138 or at 0. ``PERF_FRAME`` gives the frame's total time
   * - ``dense``
     - dense
     - Every anchor a box, two frames. ``RUN`` is cleared halfway through the
       first frame, which must complete. The engine must then refuse pixels
       for 2,000 cycles until ``RUN`` is set again
     - DR-2, DR-16, RUN cleared during a frame
     - Scoreboard, ``BUSY`` and ``FRAME_DONE``
   * - ``directed``
     - directed, pixels
     - Suppression rules, ties, ``seq`` order, clamping at the frame edges,
       threshold, negative objectness, colours 0, 127, 128 and 255
     - DR-3, DR-4, DR-5
     - Scoreboard
   * - ``layers``
     - deep, pointwise
     - All eight descriptors with 1x1 and 3x3 layers in turn, and 1x1 layers
       whose requantizer writes every one or two cycles
     - Layer program, row buffer rings
     - Scoreboard, ``PERF_MAC`` and ``PERF_FRAME``
   * - ``interlock``
     - interlock
     - Eight layers whose rows after layer 0 are one word, so that every group
       drain waits for the read-modify-write of the word that the next layer
       reads first
     - Drain interlock on ``merge_busy``
     - Scoreboard and the frame's length, see below
   * - ``frame_errors``
     - frame_errors
     - Beats before the start of frame, a short line, a long line and
       ``pix_tuser`` inside a frame
     - Pixel input
     - Scoreboard and ``STATUS`` (``SOF_ERR``, ``LINE_ERR``)
   * - ``core_reset``
     - reset_traffic
     - ``rst_n`` alone, first across single transfers at 11 timings, then
       twice in mid-traffic, and the case afterwards
     - DR-8, R2-2, R2-3, R2-4
     - See below
   * - ``lite_reset``
     - reset_traffic
     - ``lite_rst_n`` alone with a weight read in flight, then with a write
       in flight while the frames run
     - DR-8, R2-3
     - See below
   * - ``lite_pulse``
     - reset_traffic
     - ``lite_rst_n`` pulsed low for a third of a ``clk`` cycle after every
       25 accesses, while the frames and register traffic run
     - DR-8, R2-3
     - See below
   * - ``handshake``
     - directed, dense
     - Response readies toggled every cycle with reads and writes running
       beside the frames, then ``det_tready`` toggled every cycle with 30% of
       pixel cycles left empty. Reads and writes offered together, and write
       address and data offered apart
     - DR-1, AXI4-Lite behaviour
     - Scoreboard, response checks, order of acceptance
   * - ``registers``
     - none
     - Reset values, read and write of every field, ignored address bits,
       read-only registers, strobes, unmapped addresses, table and weight
       windows, access while ``BUSY``, ``SOF_ERR`` and write-1-to-clear
     - Register map
     - Read back after each step, and after stopping

The ``workload`` run is the one whose activity gives the power figures.
All twelve run slots are used, so a new run must share one of them.

Core reset
~~~~~~~~~~

The run first cuts single transfers with the engine stopped. A read or a
write of ``SCORE_MIN`` is offered, and ``rst_n`` falls 0 to 10 half ``clk``
cycles later, for 24 cycles. A transfer taken before the release must answer
SLVERR, unless its response was already offered by the third ``clk`` edge
after ``rst_n`` fell, in which case it answers OKAY with the old value. A
transfer taken after the release must answer OKAY with the reset value. The
register must then hold the value that the response implies. At least one
timing must leave the transfer in flight and answer SLVERR, and the last such
timing is used for the two cuts in mid-traffic.

For those two cuts the program is loaded and the frames start with
``det_tready`` low, so that a detection waits on the port and pixels are still
offered. The first cut has a read of ``ID`` in flight and holds ``rst_n`` low
for 40 cycles. The read must answer SLVERR, and a read offered during the reset
must wait for its end. The second cut has a write to ``CTRL`` in flight and a
pulse of a third of a cycle, shorter than the interface's limit on reset
pulses (see Open points). The write must answer SLVERR, and a read offered
in the first ``lite_clk`` cycle after the pulse must be accepted within 8
cycles. After each cut no beat may leave the block, so the cut frame has no
trailer, pixels must be refused, every register must read its reset value,
and table and weight words must keep the program's values. The case is then
run through with the register writes alone, which also shows that the
memories kept their contents.

Lite reset
~~~~~~~~~~

With the program loaded and the engine stopped, ``lite_rst_n`` falls a quarter
cycle after a weight read is accepted and stays low for 10 ``lite_clk``
cycles. The read must get no response. A read offered in the first cycle
after the release must be accepted within 8 cycles and return the program's
``FRAME_SIZE``, and the weight word must be unchanged. The frames then start,
and halfway through the pixels a write to ``CTRL`` is cut the same way. The
frames must still match the case exactly, ``CTRL`` and the configuration must
keep their values, and a write in the first cycle after the release must
complete normally.

Interlock
~~~~~~~~~

The sequencer ends each output group of a layer row with a drain. The drain
waits for the datapath to empty and then for the row buffer's
read-modify-write of the group's last half word, which ``merge_busy`` shows.
In the interlock case every row after layer 0 is one word, so the next
layer's first read is the word that this read-modify-write fills. All 512 of
its group drains end with one.

The ports do not show ``merge_busy``, so the run pins the frame's length
instead. The bench's count for the frame must be 30,581 cycles, as the frozen
RTL takes it. Without the wait the frame takes 28,026 cycles, since 511 of the
drains end 5 cycles sooner, and the run fails. A change to the engine's timing
has to set the new count, once the change is shown to account for the
difference. The detections must match the case, as in every run. The generator
checks that a stale newest row in any layer changes them, and so does a stale
newest row in a single row, for at least a third of each layer's rows.

Short lite reset
~~~~~~~~~~~~~~~~

The run loads the reset_traffic case and starts its frames with register
traffic beside them that never stops. The traffic reads ``CTRL``,
``SCORE_MIN`` and ``FRAME_SIZE``, writes ``CTRL`` with its own value and 0 to
``STATUS``, and writes ``SCORE_MIN``, which must answer SLVERR while ``BUSY``
is high. None of these changes a register, so a dropped one leaves nothing
behind. After every 25 accesses ``lite_rst_n`` falls a quarter ``clk`` cycle
plus 0 to 19 half cycles after the next acceptance, in turn, and rises a third
of a cycle later. The pulses sweep the life of a transfer and the gap before
the next one, and each ends before the slave can see it, so every pulse lies
outside the interface's limit on reset pulses (see Open points).

The master takes a transfer as dropped when ``lite_rst_n`` falls while it is
open, or when the slave takes it by the third ``lite_clk`` edge after a fall,
and then waits for no response. The port checks fail on any later response
to it. For each pulse the run then checks the following.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Expected
   * - Slave outputs
     - Readies and responses low on the fourth and fifth ``lite_clk`` edges
       after the fall, so the reset acted and was stretched
   * - First access
     - A read of ``CTRL``, offered once the slave has seen the reset (the third
       edge after the fall) and the accesses before it have ended, is accepted
       within 8 ``lite_clk`` cycles of its offer and returns ``RUN`` and
       ``IRQ_EN``
   * - ``axil_irq``
     - Low before the first trailer. After it, high again by the end of that
       read, since ``FRAME_DONE`` and ``IRQ_EN`` keep their values
   * - Other accesses
     - Every access that was not dropped answers as it does without a reset

Both frames must match the case, and the run ends with the checks after the
last frame. It prints the outcome of each pulse for the access it met and the
one offered after it (F dropped in flight, W taken after the fall and dropped,
O withdrawn before it was taken, C completed). It fails unless some pulse
dropped a transfer in flight, some dropped one taken after the fall and some
came after the first trailer. Of its 141 pulses, 85 drop a transfer in flight,
56 drop one taken after the fall and 70 come after the first trailer.

Pixel stalls
~~~~~~~~~~~~

Arcus-DET interface, section Pixel input, lets ``pix_tready`` fall for up to
six cycles at a time while the row buffer serves a layer or the
requantizer before the ingress, a bound that the specification derives in
its section Row buffer. The bench offers pixels every cycle but does not
measure these stalls, so ``make pix-stall-sweep`` does. It builds
``tests/pix_stall/pix_stall_tb.sv`` with revision 1.1's RTL in Verilator,
loads a random consistent program, offers a pixel in every cycle and logs
each cycle of ``pix_tready`` low that a stopped engine, a full ring, the
frame's end or a line fill does not explain, with the ingress word's wait
and what held its bank. The sweep runs 20,000 programs from a fixed seed in
six families (random stacks, a 3x3 layer 0 first, pointwise stacks,
requantizer back-pressure, head credits with a slow receiver, widths one more
than a multiple of four), led by a case with a known 4-cycle stall. It fails
on a stall above 6 cycles, on a run that errs, times out or prints a line it
cannot read, and when the led case stays under 4 cycles.

In run 41 all 20,000 programs completed, and of 110,292 stalls 100,401 lasted
1 cycle, 8,335 lasted 2, 1,526 lasted 3 and 30 lasted 4. The longest came from
a word that waited 6 cycles while a 1x1 layer 1 read its bank four times
between two requests of the read-modify-write. ``make pix-stall-bad-input``
runs the first 40 programs on a copy of the row buffer whose ingress waits
for its bank to stay quiet for three cycles. It must fail on the bound, and
in run 41 it did, with stalls of up to 243 cycles. CI runs the first 300
programs and the bad input. The sweep runs revision 1.1's RTL only. The
low-power revision adds SRAM clock gates that follow the chip enables and
changes no arbitration, so its stalls should be the same, but it was not
swept.

Open points
-----------

The bench takes these readings where Arcus-DET interface leaves room.

- A response in the first three ``lite_clk`` edges after ``lite_rst_n`` falls
  is not counted as an answer to the dropped transfer.
- The ``lite_pulse`` run and the second cut of the ``core_reset`` run use
  pulses of a third of a ``clk`` cycle, which lie outside the limit of
  Arcus-DET interface, section Clocks and resets (low over three rising edges
  of the pin's own clock). For such a ``lite_rst_n`` pulse the bench reads
  that the slave is still cleared from the third ``lite_clk`` edge after the
  fall, that a transfer the slave takes by that edge is dropped, even one
  offered after the pulse ended, and that the first access after the pulse
  counts from that edge. 56 pulses of the ``lite_pulse`` run drop a transfer
  taken after the fall. For the ``rst_n`` pulse it reads that the transfer in
  flight still answers SLVERR and that a read offered in the first
  ``lite_clk`` cycle after the pulse is accepted within 8 cycles.
- A write to a read-only register may answer either way. The bench checks
  only that the value is unchanged.
- Register bits outside the fields are written as 0, and reads of them are
  not checked.

Not covered
-----------

The bench does not set a sticky bit in the same cycle as a write clears it,
because the ports give no control of that cycle. It runs in the func mode
only, with ``scan_en`` and ``test_mode`` low. The full 320x192 frame is not
run, since the workload case stops at 32 rows to keep every run short.

Mutants
-------

Sign-off draws 30 mutants over all modules and 20 more in control logic. In
the run on commit 413ac59 the bench caught 26 of 30 and 19 of 20, against
bars of 26 and 14. The deep and pointwise cases were added to catch a mutant
of layer 5's row bookkeeping and one of the requantizer's write queue, which
the first run left alive. With the ``interlock`` and ``lite_pulse`` runs the
same draw catches 27 of 30 and 19 of 20. The interlock run's pinned frame
length catches the ingress's look-ahead of a free line inverted when a line
closes, which changes ``pix_tready`` for one cycle at a line end and had
survived. These survive, and each is listed as a weakness of the bench rather
than hidden:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Survivor
     - Why no port shows it
   * - The MAC array clock gate's test enable stuck at 1, at the gate and at
       the ``scan_en | test_mode`` that drives it
     - The array's clock then runs while it is idle. Idle cycles feed zeros
       and no valid flag, so only power changes
   * - ``weight_req`` set instead of cleared by the core reset
     - The weight fetch is in reset in the same cycles and ignores it
   * - The requantizer's even-column hold loaded on every result
     - The odd column that reads it always follows its even column
       directly, because output groups are walked outermost

Known weaknesses
----------------

These were found by reasoning or by deliberate faults in the unit benches.
The bench does not show them, for the reason given with each:

- Without ``merge_busy`` in the sequencer's drain condition the detections
  stay right, and only the length of the ``interlock`` run's frame shows it.
  The next layer's first read of the word comes 4 cycles after the
  read-modify-write has written it even without the wait. No stimulus at the
  ports makes the read-modify-write slower, since only the feeder can delay
  it and the feeder is idle during a drain. On a copy of the RTL whose
  read-modify-write takes 4 cycles more, the interlock and deep cases fail
  without the wait and pass with it. With 3 cycles more both still pass.
- ``PERF_FRAME`` is checked within 2 cycles of the bench's count, which is
  one above the register's, so a register from one below to three above its
  right value passes.
- The scan shift simulation runs without delays, so scan capture and shift
  timing rest on sign-off's shift-mode timing alone, and the SRAM chip enable
  during shift is not checked by simulation.

Revision 1.1
------------

Revision 1.1 adds ``OVERFLOW_COUNT`` at 0x0040. Its model, cases and bench
are patches in ``eco/r11/``, which ``make r11-src`` applies to a copy in
``build/r11/src``. The patched generator writes a fifth file into each case
folder, ``overflow.hex``: one line of 8 digits for each frame with its number
of rule-6 outcomes, then ``FFFFFFFF``. The four files of 1.0 are unchanged.
The stress case has 252 outcomes in its one frame (174 evictions and 78
drops). A new case, overflow, has four frames of 64x20 pixels for the head
alone, with single-pixel boxes that never overlap or fall due, so that every
box after the 256th meets a full store. Its counts are 0x2AB, 0x155, 0x400
and 0, which set and clear each of bits 0 to 10 and end on a frame without
outcomes. Every other frame has none, the dense case's two frames included.
The ``stress`` run runs the overflow case after the stress case, with
``det_tready`` high.

The patched bench reads its cases from ``build/r11/src/tests/cases`` unless
``+cases=`` names another folder, so you run it from the project root. It
fails when a case has no ``overflow.hex``, when a count needs more than 18
bits, or when the counts and the ``STATUS.OVERFLOW`` bit of ``meta.hex``
disagree.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Check
     - Runs
     - Expected
   * - After each frame
     - All but ``registers`` and ``lite_pulse``
     - ``OVERFLOW_COUNT`` equals the frame's line of ``overflow.hex``, and
       ``BOX_COUNT`` read after it equals the frame's detections. A first read
       taken within 16 ``clk`` cycles of the trailer may return the previous
       frame's count, and is then repeated
   * - Around the update
     - ``stress`` (both cases), and the stress frames of ``core_reset``
     - Where a frame's count differs from the one before, reads run back to
       back from its last pixel until the new count appears. Each returns
       the previous count or the new one. A response that arrives before the
       trailer is taken may not carry the new count, and a read taken more
       than 16 cycles after the trailer may not carry the previous one
   * - After the last frame
     - All runs with a case
     - The last frame's count. A write of ``FFFFFFFF`` answers OKAY and the
       count reads unchanged, which means something in ``stress``, where it
       is 252
   * - Core reset
     - ``core_reset``
     - After the reset_traffic part, the stress frame leaves 252 in the
       register. Its pixels are then fed again with ``det_tready`` low, and
       once ``STATUS.OVERFLOW`` shows an outcome of that frame, ``rst_n``
       falls for 40 cycles. A read offered in the reset is taken within 8
       ``lite_clk`` cycles after its end and returns 0, every register reads
       its reset value, and the stress case run again on the kept memories
       reports 252, not 252 plus the outcomes of the cut frame
   * - Lite reset
     - ``lite_reset``
     - The same replay with ``det_tready`` high and ``lite_rst_n`` low for 10
       ``lite_clk`` cycles after the first outcome. A read in the first cycle
       after the release returns 252. The replayed frame ends with
       ``FRAME_COUNT`` 2 and ``OVERFLOW_COUNT`` 252, so no outcome was lost.
       A third frame of zero pixels, which gives the stress program no box,
       ends with ``OVERFLOW_COUNT`` and ``BOX_COUNT`` at 0
   * - First read after both resets
     - ``core_reset``, ``lite_reset``
     - Before each stress frame, a read offered right after the release
       returns 0 within 8 ``lite_clk`` cycles
   * - Decode
     - ``registers``, and the reset values in ``core_reset``
     - Reset value 0. A write answers OKAY and changes nothing, also while
       ``BUSY`` is high, and a write with partial strobes answers SLVERR.
       Address 0x0043 reads the register. Addresses 0x0044 and 0x0048 answer
       SLVERR, and 0x0040 has left the bench's list of unmapped addresses
   * - Four-state reset
     - ``tb/reset_x``
     - The read of 0x0040 after the resets returns 0 with no unknown bit

A replayed frame is checked by the detection count of its trailer, not as a
set, and the pixel source does not check that its pixels wait for the trailer.
The model's self-test checks the count on its own: rules 1 to 5 count nothing,
each eviction and drop by rule 6 counts once, and a frame of 320 boxes gives
64 while the next frame of 80 gives 0.

Results on the 1.1 sources, from the whole sign-off runs of both 1.1
revisions with the release bars (run 14, commit 1f40445), which give the same
figures as the first runs of each check alone. Those first runs were made
while the RTL still let a hit of ``OVERFLOW_COUNT`` win over a register hit;
the RTL of run 14 answers it only where the other decoders miss.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Check
     - Result
   * - ``design``, ``bench``
     - Pass: all twelve runs, 11.6 s of simulation together in run 14.
       The 1.0 configuration's bench also passes unchanged
   * - ``coverage``
     - Pass: lines 99.39% (1,313 of 1,321), branches 98.65% (586 of 594).
       Every new line and branch is reached
   * - ``mutants``
     - Pass: 27 of 30 caught over all modules and 19 of 20 in control
       logic. The survivors are the four listed under Mutants. No mutant of
       this draw falls in the new logic, so the faults below stand in for it

Each new check was shown to fail on a copy of the 1.1 sources with the count
broken in one way:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Fault
     - Run
     - Failure
   * - Count one too high at the update
     - ``stress``, ``workload``
     - ``OVERFLOW_COUNT`` 253 after the stress frame, 1 after the workload
       frame
   * - Register follows the running count
     - ``stress``
     - The new count read before the trailer was taken
   * - Register not cleared by ``rst_n``
     - ``core_reset``
     - 252 read in the first cycle after the core reset
   * - Running count not cleared by ``rst_n``
     - ``core_reset``
     - 253 after the stress frame that follows the reset
   * - Register cleared by ``lite_rst_n``
     - ``lite_reset``
     - 0 read in the first cycle after the lite reset
   * - Running count cleared by ``lite_rst_n``
     - ``lite_reset``
     - 251 after the replayed frame
   * - Write to 0x0040 refused
     - ``registers``
     - SLVERR for the write
   * - 0x0044 decoded as 0x0040
     - ``registers``
     - OKAY for the read of 0x0044
   * - Register without a reset
     - ``tb/reset_x``
     - Unknown bits in the read of 0x0040
   * - ``overflow.hex`` missing, or one count wrong
     - ``stress``
     - Missing case file, or the count differs from the case

These are the weaknesses of the 1.1 checks:

- Bits 11 to 17 of the count are never seen at 1, since a frame short
  enough for the bench gives at most 1,024 outcomes. A bit stuck at 0 there
  passes every run, and the limit of 18 bits is checked by reasoning alone.
- The ``lite_pulse`` run checks the count after its last frame only.
- The ports do not show the edge on which a read is sampled, so the bench
  can only bound it. In ``core_reset`` one read taken just after a trailer
  returned the previous count, as the update rule allows.
- No make target runs the patched four-state reset bench: the own checks run
  ``tb/reset_x/reset_x_tb.sv`` of 1.0.

Low-power revision
------------------

The low-power revision runs the same bench on its own sources, which are
revision 1.1's with the SRAM clock gates (``build/lp/src``). Its sign-off run
(run 37) passed the bench's sixteen items, covered 99.39% of lines and
98.65% of branches, and caught 28 of the 30 mutants drawn over all modules
and 19 of the 20 in control logic. Two survivors are revision 1.1's
(``weight_req`` set by the reset, and the requantizer's pair hold). The third
holds the test enable of row buffer bank 0's SRAM gate at 1, which keeps that
gate open and changes only power, as the surviving mutant of the MAC array's
gate does. The bench is locked as released in 1.1 and is not changed for
it. ``make lp-macro-activity`` fails on a copy whose test enable holds every
SRAM gate open, since each macro is then clocked in cycles without an
access.

A gated SRAM sees no edge in a cycle without an access, so its read data hold
until its next access, and the bench's macro model no longer makes them
unknown in idle cycles. ``make lp-stale-read-check`` puts that back: it binds
a module to every SRAM wrapper that makes the read data unknown after every
core-clock edge without an access, as release 1.1's ungated macros had it,
and runs the bench's twelve tests with it. All twelve pass. On a copy whose
decoder takes the table's word a cycle late, the check fails the registers
and core reset tests, and the bench alone passes them.

The SRAM gates are open in test mode, so scan does not test their enables. A
gate whose enable is stuck at 0 leaves its macro unclocked and is seen only
by a functional pattern, such as the workload, which reads every SRAM but
weight bank 3.
