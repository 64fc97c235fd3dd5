# Sunward-MFC

The Sunward-MFC is the memory flow controller of one tile of a 64-tile coherent
many-core. It takes get and put commands from the tile core and, through an
AXI4-Lite port, from remote tiles, splits them into 128-byte line requests on the
coherent fabric to the north, moves the data between the fabric and the tile's
local store to the south, and answers the fabric's snoops on two ports. An atomic
unit holds eight lock lines and one reservation for get-lock-line-and-reserve and
the conditional and unconditional lock-line puts. The block is hardened flat in
ASAP7 at 1.05 GHz with 96 line trackers and 34 register-file macros. It ships in
two revisions: `base`, and `eco`, which adds the protection window of the late
change by an ECO on the routed base database.

![Routed layout](runs/2026-12-23-eighth-signoff-layout.png)

The picture shows the routed base revision built from commit `884b4d2`
(register files, cells and clock wires), the layout of the sign-off run
[2026-12-23-eighth-signoff](runs/2026-12-23-eighth-signoff.rst).

## Status

**Base: SIGNOFF PASS** (`mfc-base`, eighth run, made by `make signoff-base` at
commit `2bd73f9` on the layout that commit builds, the same as that of
`884b4d2`): 28 checks passed, frozen, antenna, rebuilt, levels, faults and
record not applicable. **Eco: SIGNOFF PASS** (`mfc-eco`, made by `make signoff-eco` with the code and constraints of `2bd73f9` on the ECO layout they build, the same as that of `aed7ccd` on `884b4d2`): 29 checks passed, antenna, rebuilt, levels, faults, record not applicable. The ECO (script of `aed7ccd`) adds 224 cells and resizes 26 (250 against 250) and moves 44. Both revisions are signed off, but in two runs, not in one `make signoff`, and `signoff run --release` was not run, so release 1.0 has not been made. Every miss is listed in
[signoff/pending](signoff/pending).

| | Base | Eco |
|---|---|---|
| Sign-off command | SIGNOFF PASS, 28 checks passed, eighth run | SIGNOFF PASS, 29 checks passed, eighth run |
| Own checks | four-state, floorplan (21 of 21), the layout check (11 of 11 at SS and at FF), clock-pin slew at TT (33.6 ps), SDC views (56 of 56), scan shift through all 16 chains, routed-netlist equivalence (EQUIVALENT), SLVT 8.80% and the mutant proof pass; the clock report misses core_clk skew at SS (40.3 ps against the 40 ps aim), listed | at `ad03ba6` on the same layout (SDC views at `2bd73f9`): four-state, the internal-checker bench runs (four runs), clock-pin slew at TT (47.7 ps), SDC views (56 of 56), scan shift through all 16 chains, routed-netlist equivalence (EQUIVALENT) and SLVT 8.95% pass; the layout check misses the flow's own setup figure at SS (-2.3 ps; +15.9 ps in sign-off), and the clock report core_clk skew at SS (40.3 ps against the 40 ps aim), both listed |
| Hand-off views | built (`make views`) at `2bd73f9` | built (`make eco-views`) at `2bd73f9` |

The runs of both revisions, their layouts and the ECO are recorded in
[eighth-signoff](runs/2026-12-23-eighth-signoff.rst); [runs/README.rst](runs/README.rst)
lists every run and its record.

The eco revision is built as patches in `eco/` (RTL, specification, bench and
reference model), and its RTL acts at signals that the routed base netlist
carries as nets. The ways of building the patch are described in
[eco-cuts](runs/2026-12-21-eco-cuts.rst) and
[eco-patch-proof](runs/2026-12-21-eco-patch-proof.rst). Of the four mutation
survivors of the base, `candidate_valid` stuck at 1 in `hit_taken` is proved
equal to the RTL (`make mutant-proof`); the other three stay listed as not
killed, with their arguments in [doc/verification.rst](doc/verification.rst).

The RTL is frozen from commit `6e26748`. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze,
`7e77ae6` made a set reserved command bit illegal (rtl check), `f898aa0` and
`acc5673` moved `axi_phase` onto a register of its own fed from the core tree
(clocks check, then gatesim), `7e53cc2` made the divider follow that register,
so that no core register reads the early-clocked divider (gatesim), and
`ee9d569` mended three faults that bench checks found: a PUTLLC decided on the
reservation of a later GETLLAR, an illegal list element that set no
`ERROR_STATUS` bit, and a stray read beat that shifted the framing of later
lines.

## Targets and results

Base figures are from the eighth sign-off run (`mfc-base`, commit `2bd73f9`,
layout as built from `884b4d2`; [eighth-signoff](runs/2026-12-23-eighth-signoff.rst))
unless the cell names another source. Eco figures are from the eighth run of
`mfc-eco` on the ECO layout of `aed7ccd` on that base unless the cell names another source.

| Target | Specification | Base (eighth run) | Eco (ECO of `aed7ccd`) |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | met in `func` and `shift` at SS, TT and FF | met (sign-off) |
| Setup slack, `func`, SS, extracted, 5% OCV | >= 0 | +87.2 ps | +15.9 ps (sign-off); -2.3 ps in the flow's own report, listed |
| Hold slack, `func`, SS / FF | >= 0 | +36.6 / +13.2 ps | +29.3 / +7.9 ps (sign-off) |
| Hold slack, `shift`, FF | >= 0 | +13.6 ps | +7.9 ps (sign-off) |
| Clock-pin slew at TT | <= 60 ps | 31.8 ps, 0 of 19,067 pins over | 45.4 ps, 0 of 19,083 pins over (sign-off) |
| Port-register skew (sign-off clocks check) | <= 47.6 ps (core_clk), 95.2 ps (axi_clk) at each corner | core_clk 13.7 ps, axi_clk 6.2 ps at SS; 0 of 1,454 core port registers over | core_clk 16.7 ps, axi_clk 6.3 ps at SS (sign-off) |
| Slew and capacitance | Liberty's limits | met (worst slew 290.8 ps against 320 ps at SS) | met, the same worst pin (sign-off) |
| Get and put throughput | <= 4.0 cycles a line | 4.00 each (2,048 cycles, 512 lines) | 4.00 each (sign-off) |
| Fabric round trip of the workload | >= 2 x 96 - 8 = 184 cycles | 184 | 184 |
| Snoop response, get retire, put forward | 5, 8, 8 cycles | 5, 8, 8 in every run | 5, 8, 8 |
| SLVT share | <= 25% of cells | 8.8% (own check) | 8.95% (own check) |
| Static IR drop | <= 2% per rail | 1.70% worst rail (estimate) | 1.70% (sign-off; estimate) |
| Power at the workload | none | 258.4 mW (estimate; 229.2 mW in the register files) | 258.5 mW (sign-off; estimate) |
| Outline | 1.4:1, at most 34,000 um2 | 218.16 x 155.79 um, 33,987 um2 | the same (sign-off `frozen`, 10 of 10) |
| Layers | signal M1 to M7, M8 and M9 power only | held | held |
| Scan | full scan, 16 chains | 1,251 to 1,252 core flops a chain, 297 AXI | 16 new flops joined to existing chains |
| Cells added or resized by the ECO | <= 250 | | 250 (224 added + 26 resized; sign-off goals) |
| Cells moved by the ECO | <= 250 | | 44 |
| Size | about 85,000 cells | 80,224 synthesized, 113,353 routed | 113,563 routed |

The register files have only an abstract typical model, so every figure that
rests on them (their timing, power and IR load) is an estimate.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation, equivalence), OpenROAD and KLayout,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for
the protocol models, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command: RTL checks with the bench, coverage and mutants, the internal-checker bench runs and the four-state runs, beside synthesis and its equivalence, the layout through detailed routing and the equivalence of its netlist, early sign-off, and the floorplan, layout, clock, SLVT and scan-shift checks, each also seen to fail on a bad input, then the eco revision's synthesis, equivalence, ECO and ECO-netlist equivalence, the last also seen to fail on a netlist with one gate changed (59 steps). The clock report and the base layout's check are judged item by item, each item a step of its own: the skew and the insertion delay of each clock, and the eleven items of the layout check (constraints, macros, supplies, wires, router violations, setup and hold in each mode, slew and capacitance), at SS and at FF. A failed step counts as a listed miss only where its check names the item that missed and a row of `signoff/pending` has exactly that key. Each layout item names the revision whose layout it judges, as in `layout-slack/base/setup/func/SS`, so a row of the ECO layout lists no item of the base, and the layout check itself lists nothing: it fails on every item that misses, in `make signoff` too. CI sees the base layout fail setup at SS on constraints with 200 ps more uncertainty, and sees that item fail under a row of the ECO layout and become a listed miss only under a row of its own. The rows list core_clk skew at SS, which CI judges, and the ECO layout's setup at SS in the flow's own report, which only the own checks of `make signoff` judge. A netlist that the checker finds to differ from its RTL, a run of the checker without an answer, a crash and a missing report always fail. A run without an answer can hide a real difference: in trials on the routed base and ECO netlists built from `9f7a51a` and `7be72bc`, one AND2 gate changed to OR2 ended without an answer after 472 to 497 s instead of with not-equivalent, so no row lists that verdict. The proof of the surviving `hit_taken` mutant (`make mutant-proof`) runs among the own checks of `make signoff`, not in CI. A trial of commit `4883a5b` in a fresh clone with an empty HOME and an empty `build/`: 58 passed, 0 failed, 1 listed miss (core_clk skew at SS), 932 s for the steps and 955 s with the installs. Inputs of the same layout had been built in other work trees of the same machine that day (synthesis 13 s, the ECO patch 157 s, the function lane's mutants 926 s), so a machine without those earlier results may take longer, which has not been timed |
| `make test` | Lock, design and bench checks on the RTL (about 4 minutes) |
| `make synth` | Synthesis into `build/synth/mfc.v` |
| `make flow-gds` | Floorplan, power grid, placement, clock tree, routing, repair on the routed database, the final database, its timing at each corner and the GDS |
| `make views` | Hand-off views of the base revision: GDS, netlist, LEF abstract, SPEF and Liberty timing model at SS, TT and FF (each corner in a session of its own), and the SDC of each mode, written by the timer from the routed database with propagated clocks and every port budget counted from a reference register |
| `make check-sdc-view`, `eco-check-sdc-view` | Load each SDC view alone in a plain timer with the routed netlist, the libraries and the SPEF, at SS and FF, and compare the worst slack of every clock with the committed SDC read after the tree and with the final timing; `make check-sdc-view-bad` sees it fail on the committed SDC and on views with ideal clocks, ideal budgets or gated reference registers |
| `make eco-tree`, `eco-synth`, `eco-equiv`, `eco-rtl-checks` | The eco revision: the patched copy of the tree, its synthesis, its equivalence and its bench runs with the internal checkers |
| `make eco-patch`, `eco-layout`, `eco-views` | The ECO's functional patch, the ECO on the routed base database, and its views |
| `make signoff` | Both revisions from a clean checkout, the sign-off command on each, and every own check (`signoff-base` takes the base alone, `signoff-eco` the eco revision on the base layout in `build/`) |
| `make model` | The Murphi protocol models, two of them at several window fields (about 16 minutes, outside CI) |

`build/` holds every result and is never committed. Make it a link to a cache
folder if you want results to outlive a work tree.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the block, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, protocols, registers, resets and the outcome of every request that can meet another on one address or resource
- [doc/integration.rst](doc/integration.rst): notes for chip integration, both revisions
- [doc/verification.rst](doc/verification.rst): protocol models and testbench runs
- [doc/design_review.rst](doc/design_review.rst): the reviews of the plan and of the late change, and what covers each finding
- [runs/README.rst](runs/README.rst): the table of runs and their records
