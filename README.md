# Arcus-DET

Arcus-DET is the object-detection engine of a traffic-sensor camera chip. It
takes a 320x192 RGB frame from the ISP downscaler on a 32-bit AXI4-Stream,
runs a programmed INT8 network on it row by row through a 32-lane MAC array,
decodes the head's outputs into boxes with sigmoid and exponential tables, and
suppresses duplicates without sorting. Surviving boxes leave on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with 11 SRAM macros. Each release has
a base revision signed off at 1.08 GHz and an ECO revision taken to 1.125 GHz
by a timing ECO on the routed database.

Release 1.1 adds one read-only register, `OVERFLOW_COUNT` at 0x0040: the
number of boxes that the last completed frame lost to a full candidate store
(Arcus-DET interface, section Overflow count). It was added to the routed
1.0 base by a functional ECO, 37 flip-flops and 141 gates placed in free
sites with no other cell moved, and the 1.1 ECO revision was made from that
result by the same timing ECO rounds as 1.0's. The outline, pins, LEF
abstract, supply and clock trunks are those of 1.0.

Release 1.2 adds the compact derivative, `arcus_det_compact`, for a
cost-reduced chip: release 1.1's function and ports on the same pin edges, in
a 239.76 x 159.84 um core at 67% utilization and a 40,068 um2 die, 20% less
than release 1.x. It is built by the same stage scripts from release 1.1's
sources with its own settings (`flow/compact.tcl`), synthesized and laid out
at 888.889 ps and signed off at 1.125 GHz with no timing ECO. The store banks
stand as a facing pair at the southeast corner under the table, because the
1.x east stack no longer fits below the north row (Arcus-DET specification,
section Compact derivative). The 1.1 revisions are unchanged.

Release 1.3 adds the fast grade, `arcus_det_fast`, for the faster grade of the
camera chip at 1.25 GHz: release 1.1's function in release 1.1's slot, with
the same die, macros, pins, power grid and LEF abstract, byte for byte, so
chip integration changes only the timing views. It is built by the same stage
scripts from release 1.1's sources with its own settings (`flow/fast.tcl`),
synthesized and laid out at 800 ps with every Vt, and signed off at 1.25 GHz
with no timing ECO and no RTL change (Arcus-DET specification, section Fast
grade). The bench's workload frame, 320 x 32 pixels through the reference
program, takes 351,064 core cycles from its first pixel to its trailer. A
320 x 192 frame is six such bands, about 2.11 million cycles, so at 1.25 GHz
the engine keeps up with about 590 frames a second (534 at 1.125 GHz and 513
at 1.08 GHz). That figure scales the bench's band by six and leaves out the
edge rows of a full frame, which the bench does not run.

Release 1.4 adds the low-power revision, `arcus_det_lp`, for a chip that
takes release 1.1 at 1.125 GHz within a budget of 68 mW for the block. It is
release 1.1's function in release 1.1's slot, with each SRAM clocked through
a clock gate of its own that the SRAM's chip enable opens, so that a macro
sees a clock edge only when it is accessed. Each SRAM's Liberty view charges
1.345 pJ on every clock edge, and release 1.1's nine ungated SRAMs spent
27.3 of its 77.3 mW there (run record [Power of release 1.1's ECO revision
by group](runs/23_power_breakdown.rst)). The gates are a
patch on release 1.1's sources (`eco/lp/rtl.patch`), and the revision is
built by the same stage scripts with its own settings (`flow/lp.tcl`),
synthesized and laid out at 888.889 ps, and signed off at 1.125 GHz with no
timing ECO at 54.4 mW (Arcus-DET specification, section Low-power revision).
Its die, macros, pins, power grid and LEF abstract are release 1.1's, byte
for byte.

| Power by group at 1.125 GHz, workload, TT | 1.1 ECO (run 34) | Low-power (run 37) |
|---|---|---|
| SRAM clock pins, Liberty | 27.29 mW | 5.02 mW |
| SRAM other pins, outputs and leakage, Liberty | 1.88 mW | 1.73 mW |
| SRAM array power, specification | 29.00 mW | 29.00 mW |
| Clock network | 4.16 mW | 3.98 mW |
| Registers | 11.27 mW | 11.19 mW |
| Logic | 3.69 mW | 3.53 mW |
| Total, sign-off | 77.29 mW | 54.44 mW |

![Routed layout of the 1.0 base, run 10; the 1.1 cells are marked in runs/images/13_functional_eco.png](doc/images/arcus_det_routed.png)
![Routed layout of the compact derivative, run 18, at the same scale](doc/images/arcus_det_compact_routed.png)
![Routed layout of the fast grade, run 25, at the same scale](doc/images/arcus_det_fast_routed.png)
![Routed layout of the low-power revision, run 36, at the same scale](doc/images/arcus_det_lp_routed.png)

## Targets and results

The 1.0 base column comes from run 10 (whole sign-off on a clean checkout of
commit 5d4be91) and the 1.0 ECO column from run 12 (`make signoff` on a clean
checkout of commit a01d525). The 1.1 columns come from run 14: `make signoff` on a clean checkout of commit 3463dab built both 1.1 revisions, sign-off's `--record` wrote their figures (commit 1f40445), and `make signoff SIGNOFF_FLAGS=--release` on that commit and build signed both off. Own checks
were run on the same layouts. The compact column comes from run 20, the whole
sign-off run of run 18's layout on commit 647481b, in which every check but
`record` passed (the level had no row in runs/signoff.csv yet; a `--record`
run on the checks that give figures then wrote it), with the own checks, the
equivalence proof and the views' read-back on the same layout. Run 21, the
release run of commit 61fc2f9, rebuilt that layout byte for byte and gave
the same figures with SIGNOFF PASS. The fast column comes from run 26, the
whole sign-off run of run 25's layout on commit 5e2d115 with `--record`, which
wrote its rows in runs/signoff.csv, with the own checks, the equivalence
proof, the slot check and the views' read-back on the same layout. The
timing models row comes from run 31, release 1.3's `make signoff` on commit
93bfd62, whose record check found the sign-off figures of the 1.1, compact
and fast levels equal to the rows of runs 14, 20 and 26 that those columns
come from. The low-power column comes from run 37, the whole sign-off run of
run 36's layout on commit 097765a with `--record`, which wrote its rows in
runs/signoff.csv, with the own checks, the equivalence proof, the slot check,
the SRAM gate check, the stale-read check and the views' read-back on the same
layout ([runs/24_low_power.rst](runs/24_low_power.rst)). Records are in
[runs/](runs/README.rst).

| Target | Limit | 1.0 base, 1.08 GHz | 1.0 ECO, 1.125 GHz | 1.1 base, 1.08 GHz | 1.1 ECO, 1.125 GHz | Compact, 1.125 GHz | Fast, 1.25 GHz | Low-power, 1.125 GHz | From |
|---|---|---|---|---|---|---|---|---|---|
| Core clock | 925.926 ps, ECO, compact and low-power 888.889 ps, fast 800 ps | setup +29.6 ps at SS, hold +12.6 ps at FF | setup +17.3 ps, hold +9.1 ps | setup +29.3 ps at SS, hold +10.6 ps at FF | setup +17.3 ps, hold +9.1 ps | setup +24.1 ps at SS, hold +14.0 ps at FF | setup +23.9 ps at SS, hold +12.5 ps at FF | setup +30.4 ps at SS, hold +12.9 ps at FF | sign-off slack, func and shift |
| Port budgets, uncertainty, derates | specification's | all 21 items pass | all 21 items pass | all 21 items pass | all 21 items pass | all 21 items pass | all 21 items pass | all 21 items pass | sign-off sdc |
| Static IR drop | 3% per rail | VDD 0.84%, VSS 0.77% | VDD 0.86%, VSS 0.80% | VDD 0.84%, VSS 0.77% | VDD 0.86%, VSS 0.80% | VDD 0.86%, VSS 0.89% | VDD 0.93%, VSS 0.86% | VDD 0.46%, VSS 0.48% | sign-off ir |
| Power, workload | reported; low-power at most 68 mW | 75.3 mW | 77.2 mW | 75.3 mW | 77.3 mW | 77.1 mW | 82.4 mW | 54.4 mW | sign-off power |
| Clock insertion, every sink | 350 ps at SS | 235.0 ps core_clk, 203.7 ps lite_clk | same trees | 235.0 ps core_clk, 203.7 ps lite_clk | same trees | 238.1 ps core_clk, 214.0 ps lite_clk | 241.1 ps core_clk, 203.6 ps lite_clk | 238.7 ps core_clk, 215.3 ps lite_clk | own check |
| Clock skew, every sink | 80 ps at SS | 39.8 ps core_clk, 4.4 ps lite_clk | same trees | 39.8 ps core_clk, 4.4 ps lite_clk | same trees | 37.2 ps core_clk, 1.3 ps lite_clk | 35.5 ps core_clk, 2.6 ps lite_clk | 31.0 ps core_clk, 2.6 ps lite_clk | own check |
| SLVT share | at most 35% of cells | 8.0% | 8.7% (504 cells swapped) | 7.9% | 8.7% (the same 504 cells swapped) | 7.3% | 8.2% | 7.0% | own check |
| Utilization and outline | 53%, 3:2; compact 65% or more; fast 52% to 55% and low-power 51% to 55% in the 1.x core | 53.28%, core 268.92 x 179.28 um | same | 53.33%, same outline | same | 66.98%, core 239.76 x 159.84 um | 53.59%, release 1.1's outline | 53.21%, release 1.1's outline | own check |
| Die area | 49,660 to 50,170 um2; compact at most 42,000 um2 | 50,167 um2 (273.24 x 183.60 um) | 50,167 um2 | 50,167 um2 | 50,167 um2 | 40,068 um2 (244.08 x 164.16 um) | 50,167 um2 (273.24 x 183.60 um) | 50,167 um2 (273.24 x 183.60 um) | sign-off goals |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | same | same | same | no signal above M7, supply pins on M9 | no signal above M7, supply pins on M9 | no signal above M7, supply pins on M9 | own check |
| Instances | about 50,000 | 50,947 (50,936 cells, 11 macros) | 50,947 | 51,125 (51,114 cells, 11 macros) | 51,125 | 51,300 (51,289 cells, 11 macros) | 52,593 (52,582 cells, 11 macros) | 51,093 (51,082 cells, 11 macros) | own check |
| ECO disturbance | 1.1 base: added and moved at most 504; ECO: at most 3% of its base | | 0 added, 0 moved, 504 resized | 178 added, 0 moved, 0 resized, 0 removed | 0 added, 0 moved, 504 resized; against 1.0: 178 added, 504 resized | no ECO | no ECO | no ECO | own check and sign-off frozen |
| Cells (synthesis) | at most 100,000 | 44,960 | same netlist | 44,859 | same netlist | 45,871 | 46,818 | 45,232 | sign-off size |
| MAC use, workload | at least 85% | 98.85% | 98.85% | 98.85% | 98.85% | 98.85% | 98.85% | 98.85% | bench, FIGURE mac_util_pct |
| Cycles a box, full store | at most 138 | 138 | 138 | 138 | 138 | 138 | 138 | 138 | bench, FIGURE nms_box_cycles |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | same RTL and bench | 99.39% and 98.65% | same RTL and bench | 99.39% and 98.65% | 99.39% and 98.65% | 99.39% and 98.65% | sign-off coverage |
| Mutants | at least 85% of the 30 drawn over all modules caught, and 70% of the 20 drawn in control logic | 27 of 30 (90%), 19 of 20 (95%) | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 27 of 30, 19 of 20 | 28 of 30, 19 of 20 | sign-off mutants |
| DRC | no class beyond a stock block's | pass | pass | pass | pass | pass | pass | pass | sign-off drc |
| LVS | clean | pass | pass | pass | pass | pass | pass | pass | sign-off lvs |
| Equivalence | netlist equal to the RTL | proved | proved against the base | proved against the patched RTL | proved against the 1.1 base | final netlist proved against the patched RTL | final netlist proved against the patched RTL | final netlist proved against the patched RTL | own proof and sign-off equiv, rtl |
| Scan chains | 16 core and 1 lite, full scan | 17 chains shift | same chains | 17 chains shift, 37 new flops in chains 11, 13 and 14 | same chains | 17 chains shift | 17 chains shift | 17 chains shift | own scan shift simulation |
| Reset | no unknown control output | none unknown | same netlist | none unknown, `OVERFLOW_COUNT` reads 0 | same logic | none unknown, `OVERFLOW_COUNT` reads 0 | none unknown, `OVERFLOW_COUNT` reads 0 | none unknown, `OVERFLOW_COUNT` reads 0 | own four-state run, RTL and netlist |
| Hand-off views | slack read back within 1 ps of sign-off | setup +0.000 ps, hold +0.262 ps | setup +0.000 ps, hold +0.000 ps | setup +0.000 ps, hold +0.000 ps, func and shift | setup +0.000 ps, hold +0.000 ps, func and shift | setup -0.251 ps, hold +0.000 ps, func and shift | setup +0.000 ps, hold +0.095 ps, func and shift | setup +0.000 ps, hold +0.000 ps, func and shift | own read-back |
| Timing models | each corner's model against flat timing: clock-to-output within 1 ps, shortest period within 1% | clock-to-output +0.88 ps at SS, +0.75 at TT, +0.54 at FF; periods +0.72 ps at most (run 39) | the same (run 39) | clock-to-output +0.89 ps at SS, +0.74 at TT, +0.54 at FF; periods +0.74 ps at most | clock-to-output +0.89 ps at SS, +0.74 at TT, +0.54 at FF; periods +0.74 ps at most | clock-to-output +0.92 ps at SS, +0.79 at TT, +0.75 at FF; periods +0.38 ps at TT and FF, +6.41 ps (0.75%) at SS | clock-to-output +0.92 ps at SS, +0.69 at TT, +0.48 at FF; periods +0.48 ps at most | clock-to-output +0.84 ps at SS, +0.67 at TT, +0.53 at FF; periods +0.50 ps at most | own read-back, run 31; low-power run 36 |
| Slot | fast and low-power: release 1.1's outline, pins, macros, grid and LEF | | | | | | equal, LEF byte-identical | equal, LEF byte-identical | own slot check |

## Status

All seven levels are signed off. **Release 1.4 is commit 9a3609a.** On a
clean clone of it with `build/` empty and the lock's reference copy beside
it, one `make signoff SIGNOFF_FLAGS=--release` (run 38) built the 1.1 base,
the 1.1 ECO revision, the compact derivative, the fast grade and the
low-power revision with their proofs and views, ran their five whole
sign-off runs three at a time, then every own check, both slot checks, the
SRAM gate and stale-read checks and the views' read-back, uninterrupted, in
149 minutes, and ended with exit code 0. All five gave SIGNOFF PASS with the
release bars, the lock and the record: `arcus_det_r11` and
`arcus_det_eco_r11` with 30 checks each, `arcus_det_compact`,
`arcus_det_fast` and `arcus_det_lp` with 29. Their figures equal the rows of
runs 14, 20, 26 and 37 through sign-off's record check, and `make
compare-builds` found the four released levels' layouts and views (63 files)
identical to a build of release 1.3's commit 93bfd62 made on the same
machine, but for the dates in the GDS and SPEF headers. The low-power
revision's layout and views equal run 36's. It gave SIGNOFF PASS at 54.4 mW
against its goal of 68 mW, with setup +30.4 ps at SS and hold +12.9 ps at FF
(run 37). Its section was reviewed after the trials that stopped at global
routing (runs 32, 33 and 35) and before its first detailed route (design
review, rows LP-1 to LP-13). After 9a3609a, commit 535885f put the bench
file list of the SRAM counts and the stale-read check into one script, which
now also fails on a missing file; the counts, the check and their bad-input
tests give the same results, and no layout or sign-off input changed. The
other commits after 9a3609a change only documents. Among them, Arcus-DET
interface now asks that each reset pin be held low over at least three
rising edges of its own clock, so that a master or receiver that shares it
leaves reset after the block's outputs have fallen, and it states what the
design does where it was silent or wrong before (a transfer or write cut by
a reset, `pix_tready` stalls while the row buffer is busy, the lines that
the ingress takes, the `PERF_FRAME`, `PERF_NMS` and `BUSY` edges, the
results' update edge, and the last tie of suppression's rule 6). The design
and the bench are unchanged. Run 40 read `PERF_FRAME` against the bench's
count on commit 144ba6c. Run 41, the new pixel stall sweep on commit ec9c5eb
(`make pix-stall-sweep`), saw stalls of at most 4 cycles in 20,000 programs
against the documented bound of 6, and its bad input failed as it must
([runs/25_interface_readings.rst](runs/25_interface_readings.rst)).

Release 1.3 is commit 93bfd62 (run 31, four levels in 119 minutes,
[runs/22_fast_grade.rst](runs/22_fast_grade.rst), section Release 1.3
again). Release 1.2 is commit 61fc2f9 (run 21), release 1.1 commit 1f40445 (run 14)
and release 1.0 commit 4a652bf (runs 10 and 12). `make signoff-1.0`, which
builds the 1.0 revisions and runs their sign-off, ran whole on the release
commit 9a3609a for the first time since release 1.0 (run 39): both 1.0
revisions gave SIGNOFF PASS with the lock and the record, and their own
checks and views' read-back passed. CI (`.ci/run` on a clean clone, empty
HOME) passed on commit 315e196, with the pixel stall sweep's two steps, in
15.0 minutes (17 steps). signoff/pending is empty.

Closed: the specification, interface, review table and integration notes;
the reference model and its cases; the whole RTL at 32 lanes (frozen at
commit d00591a, see the specification's RTL freeze section) and revision
1.1's register as a patch to it; the testbench with its twelve runs, coverage
and mutants in CI for both releases; the constraints for both modes; the flow
from synthesis to the merged GDS with a fixed outline; the power grid with M7
straps over the SRAMs (run 10); the timing ECO to 1.125 GHz in two rounds of
Vt swaps, with no cell added or moved (run 12 and run 13,
[runs/eco_rounds.rst](runs/eco_rounds.rst)); the functional ECO of revision
1.1 on the routed 1.0 base ([runs/13_functional_eco.rst](runs/13_functional_eco.rst));
the hand-off views of every revision, read back against sign-off; the own
checks of the targets that sign-off does not measure, each shown failing on a
bad input; the compact derivative's floorplan section and its review
(Arcus-DET design review, rows CD-1 to CD-7), its layout trials
([runs/15_compact_floorplan.rst](runs/15_compact_floorplan.rst)) and its
sign-off ([runs/20_compact_signoff.rst](runs/20_compact_signoff.rst)); the
fast grade's section, its review (rows FG-1 to FG-15), its slot check, its
trials and closure ([runs/22_fast_grade.rst](runs/22_fast_grade.rst)) and its
sign-off; the power record of release 1.1's ECO revision by group and its
SRAM enable counts ([runs/23_power_breakdown.rst](runs/23_power_breakdown.rst));
the low-power revision's patch, section, review, trials, closure and sign-off
([runs/24_low_power.rst](runs/24_low_power.rst)), with its checks of the SRAM
gates, of the SRAM clock edges and of late use of read data, each shown
failing on a bad input; the interface's reset-pulse limit and the readings
it settles (runs 40 and 41), with the pixel stall sweep and its bad input.

Open and estimated: the SRAM timing views are typical only, so every figure
that rests on them (slack through the macros, power, the drop, the timing
models' arcs through an SRAM) is an estimate. Read with the kit's own
libraries, the shift mode leaves 3,408 endpoints behind the clock gates
untimed in OpenSTA (sign-off times them); doc/integration.rst says how to time
them. The bench never sees bits 11 to 17 of `OVERFLOW_COUNT` at 1, and
doc/verification.rst lists that with the surviving mutants and the bench's
other known weaknesses. For the compact derivative, runs 15 to 17 were placed
while its specification section was still being written and reviewed, 607
cells stand in its channels (review row CD-1, kept after run 19), and its
clock insertion came out 18 ps over the section's estimate; the fast grade's
section found the cause (a deeper tree, a slower root and a smaller level-2
buffer). For the fast grade, the first trial (run 22) was routed before its
section's review, and the root buffer's and the trunk repeater's places are
the tree stage's and are not compared with release 1.1's. Release 1.3's run
(run 31) compared the fast grade's layout with run 30's only: run 25's build
was lost with the machine it was made on. The README's frame rate scales the
bench's 32-row band by six; no full frame was simulated. For the low-power
revision, scan cannot test the SRAM gates' enables, which a functional
pattern must cover (review row LP-3); the gates close untimed when
`test_mode` falls, so the integration notes require the test controls to
change with the clocks stopped (LP-4); one of its three surviving mutants
holds a gate's test enable at 1, which the bench cannot see and the SRAM edge
counts catch; its 1.08 GHz power (53.5 mW) is scaled from the 1.125 GHz
groups, not run; and the power recovery step saved 0.2% under the flow's
default activity, since most logic cells are already of the smallest size
that the flow uses. The interface's bound of six cycles on `pix_tready`
stalls is derived by reasoning from the RTL, not proved on it. Run 41 never
saw more than 4, so it may be loose, and the sweep ran revision 1.1's RTL
alone, on frames of up to 64 pixels and 8 lines. The locked bench checks
`PERF_FRAME` within 2 cycles only, and the interface's 8 `lite_clk` cycles
for the first access after a reset is a loose bound (read from the RTL, the
slave takes at most 4 after a lite reset).

## Using the repository

The test command is `make ci`, which `.ci/run` calls (about 20 minutes). It
runs the model's self-test, checks the generated cases, runs `signoff run
--only lock,design,bench,coverage,mutants` on release 1.0 and, beside the
flow, `--only design,bench,coverage,mutants` on revision 1.1's patched
sources, takes the flow through placement with its own checks, proves the
placed netlist equal to the RTL, runs sign-off's early checks on the placed
layout and shows each own check failing on a bad input. Beside the flow it
places the compact derivative, runs its floorplan check with its bad inputs
and sign-off's early checks on its placed layout. After the base's placement
it places the fast grade, runs the floorplan check, compares its outline,
pins, macros and grid with the base's placed layout and shows that comparison
failing on four bad inputs, and runs sign-off's early checks on it. It
places the low-power revision the same way, with its slot comparison,
sign-off's early checks and the SRAM gate check on the placed layout, counts
its SRAM clock edges in the workload, and runs the stale-read check and its
bad input. It runs the first 300 programs of the pixel stall sweep and the
sweep's bad input. CI leaves out the derivative's, the fast grade's and the
low-power revision's equivalence proofs, which `make compact-equivalence`,
`make fast-equivalence` and `make lp-equivalence` run on their final
netlists, the low-power revision's bench, coverage and mutants, which its
sign-off run makes, the power scripts' bad inputs (`tests/power/run.sh`,
which need a sign-off power run), and the slot check's abstract cases, which
need routed layouts.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching |
| `make final` | Clock tree, routing, fill, final DEF, netlist and merged GDS of the 1.0 base |
| `make drop` | The flow's own estimate of the static drop and a map of VDD |
| `make picture-final` | Picture of the routed layout |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make early` | Sign-off's early checks on the placed layout |
| `make eco` | The timing ECO's rounds on the 1.0 base's final layout, see [eco/README.rst](eco/README.rst) |
| `make r11-src` | Revision 1.1's sources: the patches of `eco/r11/` applied to a copy |
| `make pix-stall-sweep` | The pixel stall sweep over 20,000 programs on revision 1.1's RTL (about 12 minutes), and `make pix-stall-bad-input` its bad input |
| `make r11-final`, `make r11-proofs` | The functional ECO that makes the 1.1 base, its equivalence, disturbance and frozen checks |
| `make r11-eco` | The timing ECO's rounds on the 1.1 base |
| `make r11-views`, `make r11-eco-views` | Hand-off views of the 1.1 revisions in `build/r11/views/` and `build/r11/eco/views/` |
| `make views`, `make eco-views` | Hand-off views of the 1.0 revisions in `build/views/` and `build/eco/views/` |
| `make checks`, `make r11-checks` | Own checks on the routed 1.0 or 1.1 base, scan shift and reset simulations; for 1.1 also the floorplan checks on both revisions |
| `make compact-place`, `make compact-final` | The compact derivative's stages on release 1.1's sources, in `build/compact/` |
| `make compact-check-floorplan`, `make compact-early` | The derivative's floorplan check with its bad inputs, and sign-off's early checks on its placed layout |
| `make compact-equivalence`, `make compact-checks` | Equivalence of its final netlist with release 1.1's RTL, and its own checks |
| `make compact-views` | Hand-off views of the derivative in `build/compact/views/` |
| `make fast-place`, `make fast-final` | The fast grade's stages on release 1.1's sources, in `build/fast/` |
| `make fast-check-floorplan`, `make fast-early` | The fast grade's floorplan check and placed slot comparison, and sign-off's early checks on its placed layout |
| `make fast-equivalence`, `make fast-checks`, `make fast-views` | Equivalence of its final netlist with release 1.1's RTL, its own checks, and its views in `build/fast/views/` |
| `make fast-slot-check` | The fast grade's routed layout and LEF against release 1.1's, and the check on bad inputs |
| `make lp-place`, `make lp-final` | The low-power revision's stages on release 1.1's sources with `eco/lp/rtl.patch`, in `build/lp/` |
| `make lp-check-floorplan`, `make lp-early` | Its floorplan check and placed slot comparison, and sign-off's early checks on its placed layout |
| `make lp-equivalence`, `make lp-checks`, `make lp-views`, `make lp-slot-check` | Equivalence of its final netlist with the patched RTL, its own checks, its views in `build/lp/views/`, and its slot against release 1.1's |
| `make lp-macro-gates` | Every SRAM of the low-power revision behind a clock gate of its own (`LP_GATES_STAGE=place` for the placed layout) |
| `make r11-macro-activity`, `make lp-macro-activity` | Each SRAM's enabled cycles and clock edges in the workload on the RTL; for the low-power revision no edge without an access |
| `make lp-stale-read-check` | The bench's tests on the low-power revision with release 1.1's unknown read data after every idle SRAM edge |
| `make power-groups POWER_LEVEL=... POWER_SIGNOFF_DIR=... POWER_DIR=...` | Sign-off's power of a level by group, from its power folder |
| `GLOBAL_ROUTE_ONLY=1 make lp-route` | A trial that stops after global routing and writes its database |
| `make compare-builds COMPARE_REF=DIR` | The released levels' layouts and views against another build of them in `DIR` |
| `make fast-pins` | Writes `flow/fast_pins.tcl` anew from release 1.1's routed layout |
| `make signoff` | Both 1.1 revisions, the compact derivative, the fast grade and the low-power revision to GDS with their proofs and views, the five whole sign-off runs, at most three at a time (`SIGNOFF_PARALLEL`), the own checks, the slot checks and the views' read-back (about 3 hours) |
| `make signoff-1.0` | The same for the 1.0 revisions |

`make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars to
every level. The build writes to `build/`. Make `build` a link to a folder
under `/var/cache` on a development machine, so that results survive and CI
still starts empty. Each stage is redone when the content of its inputs
changes.

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off. Synthesis,
layout, simulation and equivalence run on the installed tools listed with
their versions in [tools/README.rst](tools/README.rst), which holds every
line that names them. Open tools (OpenROAD, OpenSTA, KLayout, Verilator) do
the rest.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Units, pipelines, memories, clocks, floorplan and power grid |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, program format, arithmetic, decoding and suppression rules |
| [doc/integration.rst](doc/integration.rst) | Revisions, pins, clock insertion, port budgets, resets, supply and views for chip integration |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and covering runs |
| [doc/verification.rst](doc/verification.rst) | Testbench runs, what each covers, surviving mutants and known weaknesses |
| [doc/model.rst](doc/model.rst) | Reference model and case generator |
| [doc/checks.rst](doc/checks.rst) | Own checks of the targets that sign-off does not measure |
| [flow/README.rst](flow/README.rst) | The flow's stages, the derivation of the floorplan, the grid and the views |
| [eco/README.rst](eco/README.rst) | The timing ECO's rounds, margins and checks, and revision 1.1's functional ECO |
| [runs/README.rst](runs/README.rst) | Table of layout runs and a record of each, with the ECO's round log |
