Runs 40 and 41: readings behind the interface corrections
=========================================================

These runs changed no layout. They checked two statements that Arcus-DET
interface gained after release 1.4, on revision 1.1's RTL, which the released
levels share.

Run 40: PERF_FRAME's edges
--------------------------

The interface now defines ``PERF_FRAME`` as the ``clk`` edges after the one
that takes the frame's first pixel beat, up to and including the one that
takes its trailer. The RTL gives that count (the register starts at 1 on the
edge after the first beat and counts through the trailer's edge). Run 40 ran
sign-off's design and bench checks alone on commit 144ba6c, in a folder of its
own::

    signoff run signoff/arcus_det_r11.toml -j 4 --only design,bench --out build/signoff/run40
    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        16 of 16 items passed, 27 s
    figures: bench_mac_util_pct=98.85 bench_nms_box_cycles=138
    SIGNOFF PARTIAL arcus_det_r11 (not signed off): 2 passed; not run: lock, coverage, mutants, ...

The bench counts the edges from the one that takes the first pixel beat to the
one that takes the trailer, both included. In each of the 15 readings from tests
with whole frames the register read one below that count, as the definition gives:

::

    run.test=interlock.log:  frame 0: PERF_MAC 13056 (case 13056), PERF_FRAME 30580 (bench 30581), BOX_COUNT 24
    run.test=workload.log:   frame 0: PERF_MAC 347040 (case 347040), PERF_FRAME 351063 (bench 351064), BOX_COUNT 11
    run.test=stress.log:     frame 0: PERF_MAC 3840 (case 3840), PERF_FRAME 98813 (bench 98814), BOX_COUNT 329

The frame errors run reads 16,879 against the bench's 16,885, since its
frames are cut short on purpose. The bench checks no frame there. The bench's
2-cycle tolerance would also pass a register one below or up to three above
the definition. Arcus-DET verification lists this as a known weakness. The
bench is locked and was not changed.

Run 41: pixel stalls
--------------------

The interface now says that ``pix_tready`` can fall for up to six cycles at a
time while the row buffer serves a layer or the requantizer before the
ingress. The specification, section Row buffer, derives the bound: a word of
the ingress waits at most eight cycles, and the stall is ``max(0, w + 2 - d)``.
Run 41 is ``make pix-stall-sweep`` and ``make pix-stall-bad-input`` on commit
ec9c5eb (Arcus-DET verification, section Pixel stalls)::

    Programs run: 20000
    Programs completed: 20000
    Wall time: 687 s, 1339381882 cycles
    Undocumented pix_tready low stretches: 110292
      cycles  stretches  programs
           1     100401     11739
           2       8335      2444
           3       1526       380
           4         30         6
    Longest: 4 cycles in program 00000_target: 35x7 layers 3:2,1:2,3:3 seed 417637672 score_min 0x8000 frames 2 det_tready high
      cause: an ingress word waited w = 6 cycles for its bank (pattern MFFFFM, ...), the next fell due d = 4 cycles after it, max(0, w + 2 - d) = 4
    Result: PASS

The bad input, a row buffer whose ingress waits for three quiet cycles, failed
as it must::

    Longest: 243 cycles in program 00020_conv_first: 61x6 layers 3:1,3:2 seed 368421008 score_min 0x0000 frames 2 det_tready random
    FAIL: bound exceeded: 125 stretches longer than 6 cycles in 14 programs
    pix_stall_bad: PASS the sweep failed on the bound of 6 cycles

No stall longer than 4 cycles was seen, against the derived bound of 6. The
longest stalls come from a 1x1 layer after layer 0, not from layer 0 itself,
which is why the interface speaks of any layer. The longest wait seen was 6
cycles: one read-modify-write request, four feeder reads of the bank and the
write request. The ingress gives way to a read-modify-write request even while
the feeder holds that request off, and those cycles make up most of the
longest waits. The derivation's eight-cycle wait needs the feeder's four reads
of a bank spread by command stalls so that they cover two read-modify-writes,
and the sweep never produced that. So 6 may be loose. No proof on the RTL was
attempted.

Not checked: the sweep runs revision 1.1's RTL alone, not the low-power
revision's, with frames of up to 64 pixels and 8 lines.
