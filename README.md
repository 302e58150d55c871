# Arcus-DET

Arcus-DET is the object-detection engine of a traffic-sensor camera chip. It
takes a 320x192 RGB frame from the ISP downscaler on a 32-bit AXI4-Stream,
runs a programmed INT8 network on it row by row through a 32-lane MAC array,
decodes the head's outputs into boxes with sigmoid and exponential tables, and
suppresses duplicates without sorting. Surviving boxes leave on a 64-bit
AXI4-Stream. It is one flat ASAP7 block with 11 SRAM macros, built for
1.08 GHz, with a timing ECO to 1.125 GHz planned on the routed database.

![Routed layout](doc/images/arcus_det_routed.png)

## Targets and results

Figures come from commit 23fd06d: the own checks on its routed layout and the
whole sign-off run on it (run 09 in [runs/](runs/README.rst), recorded in
runs/signoff.csv). Where a figure comes from the whole run on commit b3271c1
(run 08, before the grid change) it says so.

| Target | Limit | Measured | From |
|---|---|---|---|
| Core clock | 925.926 ps (1.08 GHz) | setup +35.9 ps at SS, hold +12.4 ps at FF, func and shift | sign-off slack |
| Port budgets, uncertainty, derates | specification's | all 21 items pass | sign-off sdc |
| Clock insertion, every sink | 350 ps at SS | 235.5 ps core_clk, 205.2 ps lite_clk | own check |
| Clock skew, every sink | 80 ps at SS | 40.5 ps core_clk, 4.4 ps lite_clk | own check |
| SLVT share | at most 35% of cells | 8.0% (LVT 14.7%, RVT 77.3%) | own check |
| Utilization and outline | 53%, 3:2 | 53.28%, core 268.92 x 179.28 um, die 273.24 x 183.60 um | own check |
| Signal layers | M1 to M7, M8 and M9 power only | no signal above M7, supply pins on M9 | own check |
| Static IR drop | 3% per rail | VDD 3.14% (missed), VSS 2.94%; 0.57% on the grid before the change (run 08) | sign-off ir |
| Instances | about 50,000 | 50,930 (50,919 cells, 11 macros) | own check |
| Cells (synthesis) | at most 100,000 | 44,888 | sign-off size |
| MAC use, workload | at least 85% | 98.85% | bench, FIGURE mac_util_pct |
| Cycles a box, full store | at most 138 | 138 | bench, FIGURE nms_box_cycles |
| Coverage | 90% of lines and branches | 99.4% and 98.6% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 | 26 of 30, 19 of 20 | sign-off mutants |
| DRC | no class beyond a stock block's | pass (64 M7.W.2 markers on run 08's grid, none since) | sign-off drc |
| LVS | clean | pass | sign-off lvs |
| Scan chains | 16 core and 1 lite, full scan | 17 chains shift, only the 4 synchronizer flops off them | own scan shift simulation |
| Reset | no unknown control output | none unknown in 600 cycles | own four-state run, RTL and netlist |
| Hand-off views | slack read back within 1 ps of sign-off | setup 0.000 ps at SS, hold +0.294 ps at FF, func and shift | own read-back (run 11) |
| Timing ECO | 1.125 GHz | not started | |

## Status

The base revision is not signed off. The last whole sign-off run (run 09, on
commit 23fd06d) passed 27 checks and failed one: the static drop on VDD is
3.14% against the 3% limit, at the row buffer bank in the northwest corner.
The grid change that cleared the 64 M7.W.2 markers of the run before it
(run 08, which passed everything else) feeds the M6 straps over the macro row
less well. The miss stands in [signoff/pending](signoff/pending) with its
figure and cause.

Closed: the specification, interface and review table; the reference model
and its ten cases; the whole RTL at 32 lanes (frozen at commit d00591a, see
the specification's RTL freeze section); the testbench, with coverage and
mutants in CI; the constraints for both modes; the flow from synthesis to the
merged GDS; scan stitching; the own checks of the targets that sign-off does
not measure, each shown failing on a bad input; the hand-off views (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF and SDC), read back against
sign-off's slack on run 09's layout (run 11). The views and their read-back
need a routed layout, so CI does not run them.

Open: the drop miss above. The timing ECO to 1.125 GHz and its sign-off
configuration have not been started. The SRAM timing views are typical only,
so every figure that rests on them (slack through the macros, power, IR drop)
is an estimate.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-test, checks the generated cases, runs `signoff run --only
lock,design,bench,coverage,mutants`, takes the flow through placement with
its own checks, proves the placed netlist equal to the RTL, runs sign-off's
early checks on the placed layout and shows each own check failing on a bad
input.

| Command | What it does |
|---|---|
| `make place` | Synthesis, floorplan, power grid, scan swap, placement and scan stitching |
| `make final` | Clock tree, routing, fill, final DEF, netlist and merged GDS |
| `make picture-final` | Picture of the routed layout |
| `make equivalence` | Equivalence of the placed netlist with the RTL |
| `make early` | Sign-off's early checks on the placed layout |
| `make views` | Hand-off views of the final layout in `build/views/`, see the flow guide |
| `make -j2 views-check` | Read-back of the views, held to sign-off's slack within 1 ps |
| `make checks` | Own checks on the routed layout, scan shift and reset simulations |
| `make signoff` | The whole flow, the whole sign-off run and the own checks |

The build writes to `build/`. Make `build` a link to a folder under
`/var/cache` on a development machine, so that results survive and CI still
starts empty. Each stage is redone when the content of its inputs changes.

The project needs the machine's sign-off command, `signoff`, which is the
project's sign-off: only its `SIGNOFF PASS` signs the design off. Synthesis,
layout, simulation and equivalence run on the installed tools listed with
their versions in [tools/README.rst](tools/README.rst), which holds every
line that names them. Open tools (OpenROAD, KLayout, Verilator) do the rest.

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | Units, pipelines, memories, clocks, floorplan and power grid |
| [doc/interface.rst](doc/interface.rst) | Ports, registers, program format, arithmetic, decoding and suppression rules |
| [doc/design_review.rst](doc/design_review.rst) | Review findings, their fixes and covering runs |
| [doc/verification.rst](doc/verification.rst) | Testbench runs, what each covers, surviving mutants |
| [doc/model.rst](doc/model.rst) | Reference model and case generator |
| [doc/checks.rst](doc/checks.rst) | Own checks of the targets that sign-off does not measure |
| [flow/README.rst](flow/README.rst) | The flow's stages and the derivation of the floorplan |
| [runs/README.rst](runs/README.rst) | Table of layout runs and a record of each |
