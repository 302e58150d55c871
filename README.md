# Arcus-DET

Arcus-DET is the object-detection engine of a traffic-sensor camera chip. It
takes a 320x192 RGB frame from the ISP downscaler on a 32-bit AXI4-Stream,
runs a programmed INT8 network on it row by row through a 32-lane MAC array,
decodes the head's outputs into boxes with sigmoid and exponential tables, and
suppresses duplicates without sorting. Surviving boxes leave on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with 11 SRAM macros, signed off at
1.08 GHz (the base revision) and taken to 1.125 GHz by a timing ECO on the
routed database (the ECO revision).

![Routed layout](doc/images/arcus_det_routed.png)

## Targets and results

The base column comes from run 10 (whole sign-off on a clean checkout of
commit 5d4be91, recorded in runs/signoff.csv) and the own checks on the same
layout. The ECO column comes from run 12 (`make signoff` on a clean checkout of commit a01d525, which built both revisions and signed both off; the ECO's rows of runs/signoff.csv come from it) and the own checks on that layout. Records are in
[runs/](runs/README.rst).

| Target | Limit | Base, 1.08 GHz | ECO, 1.125 GHz | From |
|---|---|---|---|---|
| Core clock | 925.926 ps, ECO 888.889 ps | setup +29.6 ps at SS, hold +12.6 ps at FF | setup +17.3 ps at SS, hold +9.1 ps at FF | sign-off slack, func and shift |
| Port budgets, uncertainty, derates | specification's | all 21 items pass | all 21 items pass | sign-off sdc |
| Static IR drop | 3% per rail | VDD 0.84%, VSS 0.77% | VDD 0.86%, VSS 0.80% | sign-off ir |
| Power, workload | reported | 75.3 mW | 77.2 mW | sign-off power |
| Clock insertion, every sink | 350 ps at SS | 235.0 ps core_clk, 203.7 ps lite_clk | 235.0 ps core_clk, 203.7 ps lite_clk (trees untouched) | own check |
| Clock skew, every sink | 80 ps at SS | 39.8 ps core_clk, 4.4 ps lite_clk | 39.8 ps core_clk, 4.4 ps lite_clk | own check |
| SLVT share | at most 35% of cells | 8.0% | 8.7% (504 cells swapped) | own check |
| Utilization and outline | 53%, 3:2 | 53.28%, core 268.92 x 179.28 um | same outline, 53.28% | own check |
| Die area | 49,660 to 50,170 um2 | 50,167 um2 (273.24 x 183.60 um) | 50,167 um2 | sign-off goals |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | same | own check |
| Instances | about 50,000 | 50,947 (50,936 cells, 11 macros) | 50,947 | own check |
| ECO disturbance | added and moved at most 3% (1,528) | | 0 added, 0 moved, 504 resized in place (0.00%) | own check and sign-off frozen |
| Cells (synthesis) | at most 100,000 | 44,960 | same netlist | sign-off size |
| MAC use, workload | at least 85% | 98.85% | 98.85% | bench, FIGURE mac_util_pct |
| Cycles a box, full store | at most 138 | 138 | 138 | bench, FIGURE nms_box_cycles |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | same RTL and bench | sign-off coverage |
| Mutants | at least 85% of the 30 drawn over all modules caught, and 70% of the 20 drawn in control logic | 27 of the 30 caught (90%), 19 of the 20 caught (95%) | 27 of 30, 19 of 20 | sign-off mutants |
| DRC | no class beyond a stock block's | pass | pass | sign-off drc |
| LVS | clean | pass | pass | sign-off lvs |
| Scan chains | 16 core and 1 lite, full scan | 17 chains shift | same chains | own scan shift simulation |
| Reset | no unknown control output | none unknown | same netlist | own four-state run, RTL and netlist |
| Hand-off views | slack read back within 1 ps of sign-off | setup +0.000 ps at SS, hold +0.262 ps at FF, func and shift | setup +0.000 ps at SS, hold +0.000 ps at FF, func and shift | own read-back (run 11) |

## Status

Both revisions are signed off. Run 10 (base, commit 5d4be91) and run 12
(both revisions from one `make signoff` on a clean checkout of commit
a01d525) ended in SIGNOFF PASS for `arcus_det` and `arcus_det_eco`, and every
own check passed. signoff/pending is empty.

**Release 1.0 is commit 4a652bf.** On it, `signoff run --release` passed for
both revisions (SIGNOFF PASS `arcus_det`, 29 checks, and `arcus_det_eco`, 30
checks, record included), on the build of run 12.

Three later commits change no RTL, no constraint and nothing the layout builds: the
floorplan's utilization band can no longer be overridden from the
environment, the ECO's design file is now written by make from the base's
(byte for byte the file that release 1.0 signed off with), and the bad-input
tests share one step. The first of them edits the flow settings, which every
stage's stamp reads, so the next build redoes the flow; no whole sign-off run
was made after them. CI passed on commit 29e1ea0, the last of them.

Closed: the specification, interface, review table and integration notes;
the reference model and its ten cases; the whole RTL at 32 lanes (frozen at
commit d00591a, see the specification's RTL freeze section); the testbench
with its twelve runs, coverage and mutants in CI; the constraints for both
modes; the flow from synthesis to the merged GDS with a fixed outline; the
power grid with M7 straps over the SRAMs (run 10); the timing ECO to
1.125 GHz in two rounds of Vt swaps, with no cell added or moved (run 12,
[runs/eco_rounds.rst](runs/eco_rounds.rst)); the hand-off views of both
revisions, read back against sign-off (run 11); the own checks of the
targets that sign-off does not measure, each shown failing on a bad input.

Open and estimated: the SRAM timing views are typical only, so every figure
that rests on them (slack through the macros, power, the drop, the timing
models' arcs through an SRAM) is an estimate. In the views' read-back of the
shift mode, 3,408 endpoints behind the clock gates go unchecked with the
kit's libraries (sign-off times them). doc/verification.rst lists the
surviving mutants and the bench's known weaknesses.

## Using the repository

The test command is `make ci`, which `.ci/run` calls (about 15 minutes). It
runs the model's self-test, checks the generated cases, runs `signoff run
--only lock,design,bench,coverage,mutants`, takes the flow through placement
with its own checks, proves the placed netlist equal to the RTL, runs
sign-off's early checks on the placed layout and shows each own check failing
on a bad input.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching |
| `make final` | Clock tree, routing, fill, final DEF, netlist and merged GDS of the base |
| `make drop` | The flow's own estimate of the static drop and a map of VDD |
| `make picture-final` | Picture of the routed layout |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make early` | Sign-off's early checks on the placed layout |
| `make eco` | The timing ECO's rounds on the base's final layout, see [eco/README.rst](eco/README.rst) |
| `make views`, `make eco-views` | Hand-off views of each revision in `build/views/` and `build/eco/views/` |
| `make views-check`, `make eco-views-check` | Read-back of the views, held to sign-off's slack within 1 ps |
| `make checks` | Own checks on the routed base, scan shift and reset simulations |
| `make signoff` | Both revisions to GDS with their views, both whole sign-off runs side by side, and the own checks (about 2 hours) |

`make signoff SIGNOFF_FLAGS=--release` applies sign-off's release bars to
both revisions. The build writes to `build/`. Make `build` a link to a folder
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
| [eco/README.rst](eco/README.rst) | The timing ECO's rounds, margins and checks |
| [runs/README.rst](runs/README.rst) | Table of layout runs and a record of each, with the ECO's round log |
