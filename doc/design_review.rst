Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, each working concrete cases through it. A second
set of cases, found by reading the plan and the requirements, was worked
through in the same way. The table keeps each failing case, its severity, the
fix now in the specification (or the reason for none) and the test or run that
covers it. Rows DR-14 onwards were found while writing the specification and
the interface, and rows R2-1 to R2-4 come from the second set of cases. Rows
CD-1 onwards come from the review of the compact derivative's floorplan and
clocking, by a reviewer who had only the requirements, the plan and that
section. Rows FG-1 onwards come from the review of the fast grade's section
in the same way, made after the trial runs 22 to 24 and before run 25, the
first run routed after it. Rows LP-1 onwards come from the review of the
low-power revision's section, by a reviewer who had only the requirements,
the plan, that section and the power record of release 1.1's ECO revision,
made after the trial runs 32, 33 and 35, which stopped after global routing,
and before run 36, the revision's first detailed route.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``det_tready``, ``axil_bready`` and ``axil_rready`` seen only through a
       register repeat or lose a beat or a response
     - High
     - These three inputs drive their channel's output-register load enable and
       FIFO read. All other inputs go straight to a register
     - Bench run ``handshake``: ready held high and toggled every cycle, the
       scoreboard fails on a repeated or missing beat or response
   * - DR-2
     - A car across three cells gives boxes faster than suppression takes
       them, and a one-cell head buffer is overwritten
     - High
     - The sequencer starts a head output only with a box queue credit
     - Bench run ``dense`` (score threshold 0, every anchor a box) against the model
   * - DR-3
     - ReLU on the head makes every anchor score at least 0.25 and keeps
       offsets positive
     - High
     - ReLU enable in each descriptor, off for the head
     - Bench run ``directed``: cells with negative objectness give no boxes
   * - DR-4
     - Equal scores with IoU above the threshold keep both boxes
     - Medium
     - A held overlapping box whose score is at least the new one's drops it.
       Replace and delete need a strictly weaker held box
     - Bench run ``directed``, equal-score case
   * - DR-5
     - Colour 200 read as INT8 is -56 and white is one step from black
     - Medium
     - The ingress subtracts 128 from each colour, and the model does the same
     - Bench run ``directed``, pixels 0, 127, 128 and 255
   * - DR-6
     - The pass-interval figure as first defined measures the time between
       grid rows
     - High
     - The figure counts only intervals where the next box was already waiting
       when the previous pass wrote its outcome
     - Bench run ``stress`` prints ``FIGURE nms_box_cycles``, goal at most 138
   * - DR-7
     - Many entries due at once with a shallow FIFO, or ``det_tready`` held
       low, stall the pass without bound
     - High
     - A pass never waits. A due entry that finds the FIFO full stays and
       leaves on a later pass or in the flush
     - Bench run ``stress`` with ``det_tready`` held low during passes
   * - DR-8
     - Resets of one domain cut a frame without a trailer, let stale read data
       answer, or leave an accepted write without a response
     - Medium
     - Lite reset clears the core side over the timed path with ready held low.
       Core reset completes an accepted transfer with SLVERR. The detection
       receiver shares ``rst_n``, and a cut frame has no trailer
     - Bench runs ``core_reset`` and ``lite_reset``, each in mid-traffic and
       with an access in the first cycle after the reset ends, and
       ``lite_pulse`` with short ``lite_rst_n`` pulses in mid-traffic
   * - DR-9
     - Flip-flops with an asynchronous clear cannot join a chain, since
       ASAP7's scan flip-flops have no reset pin
     - Medium
     - Only the synchronizer's first two flip-flops take the asynchronous clear
     - Scan shift simulation through every chain, with the non-scan
       flip-flops listed
   * - DR-10
     - 40 lanes would need 320-bit words across a pair, leaving too few words
       for the program
     - High
     - The input side stays 4 lanes. 24 lanes use 192 bits of a word, and 40
       lanes pack words across banks with an aligner. The program is
       re-derived if the lane count changes
     - First synthesis count and lane choice in the run records, workload run
       at that lane count
   * - DR-11
     - The locked cell ceiling is twice the estimate, and skew, insertion,
       utilization and aspect are left to own scripts
     - Medium
     - Not adopted. The ceiling allows for synthesis settings, and the project
       tracks its own count. The command's skew and utilization figures count
       other things, so the project's scripts measure those targets
     - The project's scripts for instances, skew, insertion delay,
       utilization and aspect, each seen to fail once on a bad input
   * - DR-12
     - The 1.125 GHz target is in no locked file
     - Medium
     - Not adopted as a lock. The ECO configuration includes its own limits
       ahead of the base limits, and its target is 0.888889 ns
     - ECO sign-off run at 1.125 GHz and the per-round log
   * - DR-13
     - Scan and hold buffers added after sizing push utilization from 53% to
       57%
     - Low
     - The core is sized from the scan-swapped netlist plus the expected
       growth, and 53% is measured on the routed design
     - The project's utilization script on the routed database
   * - DR-14
     - With back-pressure, a due box that stays in the store can be taken as
       the weakest entry and evicted, or make the store count as full, so the
       set of detections depends on receiver timing
     - High
     - Due entries are never compared, never the weakest and never counted
       towards a full store. A box that needs a free entry while only due
       entries block it waits, and its pass is repeated
     - Bench run ``stress`` with ``det_tready`` held low, detections compared
       as a set with the model
   * - DR-15
     - With output groups walked outermost, a head cell's 24 logits arrive in
       three groups far apart, so collecting a cell needs a row of storage
     - Medium
     - Each anchor's seven logits and one unused channel form one output
       group, so one group is one box. The box order is row, anchor, column
     - Model against RTL in every bench run that decodes boxes
   * - DR-16
     - Eviction ties and detection order follow the physical store layout,
       which back-pressure changes
     - Medium
     - The weakest entry is the lowest score, then the highest ``seq``. The
       detection order within a frame is free and the bench compares sets
     - Bench runs ``stress`` and ``dense``
   * - DR-17
     - The pass interval cannot be seen at the ports
     - Low
     - ``PERF_NMS`` records the longest qualifying interval of a frame, and the
       bench also checks the total time of the stress frame
     - Bench run ``stress``
   * - R2-1
     - A due box held back by a full FIFO is evicted by a stronger new box,
       so a stalling receiver loses a final detection
     - High
     - Fixed as DR-14
     - Bench run ``stress``
   * - R2-2
     - The asynchronous assertion of a synchronizer's output reaches
       synchronous logic and the other domain inside their setup windows
     - High
     - Each synchronizer output passes through two flip-flops without clear
       before it is used. ``pix_tready`` and ``det_tvalid`` fall by the third
       clock edge after ``rst_n`` falls
     - Bench run ``core_reset`` checks the third-edge promise. Timing covers
       the retimed paths as ordinary paths
   * - R2-3
     - Units behind a closed clock gate miss the synchronous reset
     - High
     - Every clock gate's enable includes its domain's reset, and the internal
       reset lasts at least two cycles
     - Bench runs ``core_reset`` and ``lite_reset`` (a unit idle at the reset
       must come back clean), ``lite_pulse`` (the slave stays cleared for two
       cycles after a pulse shorter than one cycle), gate-level simulation
       from random start states
   * - R2-4
     - A write with only its address accepted has no defined outcome in a core
       reset
     - Medium
     - The slave accepts a write only with both address and data valid, and
       takes them in the same cycle
     - Bench run ``core_reset`` and an assertion that ``axil_awready`` and
       ``axil_wready`` rise together
   * - CD-1
     - Rows are cut only within the 2.16 um halo, so rows remain in every
       channel (8.22 of 12.54 um for the weights, 2.72 of 7.04 um for the row
       buffers, 1.69 of 6.01 um for the store), and a soft blockage binds only
       the global placer. Hold buffers on the SRAM inputs (about 50 ps at
       every corner) take the M3 that the channels rely on, and without M3 a
       weight channel needs 14.34 um. Run 18 has 607 cells in the channels,
       375 of them buffers and inverters, though it routed clean
     - High
     - Not adopted. Run 19 dropped the channels' rows, and the SRAM input
       buffers then crowded the weight channel's mouth, one M4 edge over at
       global route. Run 18 keeps the rows and soft blockages and routes with
       no overflow and no violation
     - Global route overflow and detailed route violations of runs 18 and 19
   * - CD-2
     - The south pin span was left open, so detection pins may land under the
       store pair and their wires run over the banks
     - Medium
     - With a store pair, the floorplan keeps the south pins to x 2.16 to
       200.29 um, west of the west store bank's halo
     - The project's floorplan check, south pins west of the store pair
   * - CD-3
     - A stop band of 64% to 70% expected utilization passes netlists of 6,058
       to 6,406 um2 of scan cells, which route below 65% at the planned growth
     - Low
     - Band 65% to 70%, or 6,406 to 8,148 um2 of scan cells
     - The floorplan stage's stop, seen failing on a bad band in the
       floorplan tests
   * - CD-4
     - The root at x = 102.30 um is not midway between the far sinks (228.0
       and 204.9 um away), and x = 113.77 um would give 216.5 um to both. The
       skew estimate counted the trunk, which every sink shares
     - Low
     - The root keeps the base's rule, which the flow shares with the 1.x
       levels. The skew estimate rests on the root-to-sink spread, 228.0 um
       against 240.9 um in the base
     - The project's clock tree check, insertion and skew at the slow corner
       on the routed layout
   * - CD-5
     - Pins on M4 tracks rest on the M4 track offset, which was not stated
     - Low
     - Stated. Pin centres lie 0.012 um modulo 0.048 um above the macro's
       lower edge, and the tracks start at 0.012 um with a 0.048 um pitch, so
       macros at y = 78.000 um have their pins on tracks
     - Detailed routing's pin access, 0 violations
   * - CD-6
     - The channel count subtracts no M5 power strap, though a pair crosses
       every 5.4 um
     - Low
     - A pair takes 8 tracks. A weight channel loses 16 of its 106 spare
       tracks, a row buffer channel 8 of 86
     - Global route overflow of run 18
   * - CD-7
     - The four registers not swapped were called the synchronizers' first
       stages, and the gap from row buffer bank 3 to weight bank 0 was given
       as the base's 0.1 um
     - Low
     - Corrected to both stages of both reset synchronizers, and to 0.452 um
       (the row's gaps total 0.72 um)
     - None needed
   * - FG-1
     - The section's 21 to 29 ps after the tree was not shown to cover
       routing, extraction and sign-off's derates, and its timing rule left
       out the 10% SRAM derate (21.8 ps on a 218 ps read, 5 ps on the 50 ps
       setup check)
     - High
     - The rule now states the SRAM derate. The budget table gives each
       group placed, after the tree and routed (run 25, all positive, worst
       +18.3 ps in the MAC array), and the first trial's sign-off slack run
       (run 22) read +35.7 ps against +28.7 ps by the layout tool
     - Run 25's routed group report, sign-off's slack at SS (run 26)
   * - FG-2
     - SRAM writes are the weakest group after the tree (+9.2 ps in run 25),
       because hold repair buffers the SRAM inputs, and routed hold repair
       could take more of their setup
     - High
     - Repair on the global route's wires sized their drivers back to
       +66.6 ps routed. The flow's hold repair runs without the option that
       would let it break setup. The group is reported apart from the reads
     - Run 25's routed group report, sign-off's setup at SS and hold at FF on
       the SRAM pins (run 26)
   * - FG-3
     - The fallback "register split of the products" cannot apply to the IoU
       lanes, since a box takes exactly 138 cycles (1 + 128 + 9), and the
       patch route was not defined
     - High
     - The section lists the fallbacks in order (SLVT, sizing, moving logic
       between stages, lower skew), names the groups where a split is
       possible, keeps the IoU lanes and the store without extra stages, and
       states the patch route. No group needed a fallback
     - Bench goal ``bench_nms_box_cycles`` and the workload's MAC utilization
       at sign-off (run 26)
   * - FG-4
     - The budget table came from run 22, which had the pin placer's pins
       and no kept port buffers, and omitted the routed figures
     - High
     - The table is run 25's, the first run in release 1.1's slot after the
       review, with placed, after-tree and routed columns
     - Run 25's group reports and the slot check
   * - FG-5
     - SLVT fell from 12.7% to 8.7% between synthesis and placement without
       explanation, and the grade's Vt policy was not stated
     - Medium
     - The section gives Vt by count and by area at each stage of run 25.
       After placement's repair 4,192 of synthesis' 5,945 SLVT cells remain. The
       policy is every Vt up to the cap of 35%, with no lower working limit
     - The project's Vt share check on the routed layout
   * - FG-6
     - Clock gate enables and the reset fan-out belonged to no group, and an
       enable is clocked 55 to 90 ps before the leaf registers
     - Medium
     - Both are groups of their own. Routed, the enables hold +213.3 ps and
       the resets +175.2 ps
     - Run 25's routed group report
   * - FG-7
     - The AXI4-Lite group mixed the clock crossing, timed within 800 ps,
       with ``lite_clk``'s own paths at 1,600 ps
     - Medium
     - Split into the crossing (+264.4 ps routed), ``lite_clk`` registers and
       ports (+404.7 ps) and the core side of the registers
     - Run 25's routed group report, sign-off's slack at SS and FF
   * - FG-8
     - Hold was quoted from the layout tool's extraction, and the shift mode
       was not mentioned
     - Medium
     - The section quotes sign-off's hold (+10.0 ps on run 22 at FF, both
       modes) and states that the flow repairs hold in both modes at once
     - Sign-off's hold at FF in both modes (run 26)
   * - FG-9
     - The slot check was unnamed and its reach unstated, and the reference
       must come from the same run
     - Medium
     - The section names the check, its make target and what it compares,
       and that it fails on a missing reference. The root buffer's and the
       trunk repeater's places are reported and not compared, since the tree
       stage legalizes them
     - The slot check in the release run, and its bad inputs
   * - FG-10
     - The latest sink moves from release 1.1's 235.0 ps, so the chip must
       rebalance its tree, which is more than new timing views
     - Medium
     - The chip's floorplan, pins and grid stay, and it takes the grade's
       views with their insertion. The integration guide gives the
       insertion at three corners
     - The views' insertion report and read-back
   * - FG-11
     - The M7 straps over the SRAMs contradict the plan's M7 for signals
       only
     - Medium
     - Not changed. Release 1.0's grid has them (specification, section
       Floorplan), sign-off's grid and DRC pass them, and the slot keeps
       release 1.1's grid
     - The slot check's grid comparison, sign-off's grid and DRC
   * - FG-12
     - The routed band's top of 56% was not derived, and the base's is 55%
     - Medium
     - The routed band's top is the base's 55%, and the other tops are the
       base's too
     - The project's utilization check on the routed layout
   * - FG-13
     - Scaling the drop by total power assumes the current spreads as
       before, while the SRAM power stays and the logic's rises 15.3%
     - Low
     - The section gives both scalings, 0.94% and 0.99% on ``VDD``, and the
       corner
     - Sign-off's drop with the workload (run 26)
   * - FG-14
     - Small errors in the clock figures (root buffer 4.2 against 5.3 ps,
       percentages, the skew's method)
     - Low
     - Corrected. The skew estimate uses the base's and the compact's
       changes from the tree stage to the routed layout
     - The project's clock tree check on the routed layout
   * - FG-15
     - Wording: "only the period and the bands differ" was untrue, and
       release 1.0 was quoted as the reference
     - Low
     - The section lists every setting that differs
     - None needed
   * - LP-1
     - The section said that each SRAM gate is clocked with the registers,
       but the tree builder balanced the macro pins through the gates, so
       the gates stand about 55 ps ahead of the registers. Counted with the
       gates' clock pins the spread would be 49.5 to 68.7 ps, not 32 ps, and
       the remedy offered (clocking the gates higher) would make skew and the
       enable paths worse
     - Medium
     - Corrected. The gates' clock pins are the capture points of their
       enables' checks and are not skew sinks. The routed record gives their
       arrivals beside the check's figures, and a remedy pulls the macro pins
       back instead of moving the gates
     - The own clock tree check on run 36's routed layout, and the gate
       table read again on its extracted wires
   * - LP-2
     - A unit that took SRAM read data two cycles after its read would pass
       the bench, since a gated macro sees no idle edge and the bench's model
       no longer makes its data unknown
     - Medium
     - The stale-read check binds release 1.1's behaviour (read data unknown
       after every core-clock edge without an access) to every SRAM wrapper
       and runs the bench's tests with it on the revision's sources. It is
       seen failing on a copy with a late capture
     - ``make lp-stale-read-check`` and its test on a bad copy
   * - LP-3
     - ``SE`` is held at 1 in test mode, so a gate's enable stuck at 0 leaves
       its macro unclocked in the func mode and escapes every scan pattern
     - Medium
     - Stated in the section and in the test notes. The faults are covered
       by a functional pattern only: the bench's workload, which reads every
       SRAM but weight bank 3, or a short frame on the tester
     - The bench's workload on the netlist (sign-off's gatesim), the test
       notes in the verification document
   * - LP-4
     - The fall of the test enable on leaving test mode is timed in neither
       mode, and a fall inside a gate's ``SE`` setup window could clip a
       macro's edge. Capture may write the SRAMs at random
     - Low
     - The integration notes require ``scan_en`` and ``test_mode`` to change
       with both clocks stopped, followed by a reset and a reload of tables
       and weights
     - Integration notes, section Low-power revision
   * - LP-5
     - "No edge during reset" was wrong at power-on: every macro sees three
       edges while ``ce`` is still unknown
     - Low
     - Reworded: no edge once the retimed reset has cleared the unit, and the
       edges before are harmless, since tables and weights are loaded after
       reset
     - The four-state reset check on the revision's RTL and netlist
   * - LP-6
     - Power labels: "clock pins" held 0.05 mW of the other pins, "other pins
       and leakage" was leakage and output switching, the per-macro figure
       was not at the workload's clock, and the new layout's logic figures
       were given as unchanged
     - Low
     - Relabelled, the saving given at the workload's 0.888 ns (22.28 mW),
       the registers' and logic's figures marked as estimates, and the
       1.08 GHz figure added
     - Sign-off's power check of the revision and the revision's power
       record
   * - LP-7
     - The macro clock is two cells deeper than the registers that drive the
       macro, which a zero-delay netlist run could order differently from the
       RTL, so that sign-off's activity would not be the RTL's
     - Low
     - Named as a hazard. The revision's power record compares each macro's
       clock edges in sign-off's netlist run with the RTL's counts
     - The revision's power record
   * - LP-8
     - The gate table did not say which arrival it gives, and rests on the
       global route only
     - Low
     - The table states late arrivals with the derate, and is read again on
       the routed layout
     - ``scripts/report_groups.tcl`` on run 36's extracted wires
   * - LP-9
     - The cost of hold repair at about 1,800 macro input bits, now clocked
       later, was not given
     - Low
     - The routed record counts the hold buffers and their area against the
       utilization band
     - Run 36's record
   * - LP-10
     - The revision's own checks had not run on a routed layout, and the
       gate check had not been seen failing where a gate is shared
     - Low
     - The gate check fails on release 1.1's routed layout at the store banks
       behind the shared suppression gate as well as at the nine ungated
       macros. The slot check runs on the routed layout and abstract
     - ``make lp-macro-gates``, its test, ``make lp-slot-check``
   * - LP-11
     - The flow's placement estimate of the drop (3.41% on ``VDD``, default
       activity at the slow corner) exceeds 3% and was set aside without a
       comparison
     - Low
     - The same estimate read 2.69% on the 1.0 base's placement. It prices
       no workload, and its rise on the revision was not traced. Sign-off's
       analysis on the workload decides
     - Sign-off's ir check of the revision
   * - LP-12
     - The interface said that the clock gates are open during reset, which
       is untrue of the 11 SRAM gates, and said nothing of SRAM contents
       after a scan test
     - Low
     - The interface restricts the statement to the gates in front of
       flip-flops and states that a test leaves the SRAMs' contents
       undefined. Window reads are refused while ``BUSY`` is high, as before
     - None needed
   * - LP-13
     - The section cited the power record by its file name
     - Low
     - Cited by its title and run
     - None needed
