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

![Routed layout](runs/2026-12-23-ninth-signoff-layout.png)

The picture shows the routed base revision built from commit `91ad9b3`
(register files, cells and clock wires), the layout of the sign-off run
[2026-12-23-ninth-signoff](runs/2026-12-23-ninth-signoff.rst), drawn by `make flow-picture-final`.

## Status

Both revisions are signed off by one `make signoff` (ninth run, commit
`c35ce92`, layouts as built from `91ad9b3`): the sign-off command gives
**SIGNOFF PASS** for `mfc-base` (28 checks passed; frozen, antenna, rebuilt,
levels, faults and record not applicable) and for `mfc-eco` (29 checks passed;
antenna, rebuilt, levels, faults and record not applicable), and every own
check passes. The ECO adds 216 cells and resizes 34 (250 against 250) and
moves 20. Release 1.0 has not been made, because `signoff run --release` has
not yet been run against the record that this run wrote; that item is listed in
[signoff/pending](signoff/pending).

| | Base | Eco |
|---|---|---|
| Sign-off command | SIGNOFF PASS, 28 checks passed | SIGNOFF PASS, 29 checks passed |
| Own checks | all pass: four-state, floorplan (21 of 21), layout check (11 of 11 at SS and at FF), clock report (core_clk skew 37.9 ps at SS against 40 ps), clock-pin slew at TT (36.4 ps), SDC views (56 of 56), scan shift through all 16 chains, routed-netlist equivalence (EQUIVALENT), SLVT 3.09% and the mutant proof | all pass: four-state, internal-checker bench runs (four runs), layout check (11 of 11 at SS and at FF), clock report (core_clk skew 37.6 ps at SS), clock-pin slew at TT (36.4 ps), SDC views (56 of 56), scan shift through all 16 chains, routed-netlist equivalence (EQUIVALENT) and SLVT 3.29% |
| Hand-off views | built (`make views`) | built (`make eco-views`) |

The runs of both revisions, their layouts and the ECO are recorded in
[ninth-signoff](runs/2026-12-23-ninth-signoff.rst); [runs/README.rst](runs/README.rst)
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

Figures are from the ninth sign-off run (`make signoff` at commit `c35ce92`,
layouts as built from `91ad9b3`; [ninth-signoff](runs/2026-12-23-ninth-signoff.rst))
unless the cell names an own check.

| Target | Specification | Base | Eco |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | met in `func` and `shift` at SS, TT and FF | met |
| Setup slack, `func`, SS, extracted, 5% OCV | >= 0 | +68.0 ps | +24.9 ps |
| Hold slack, `func`, SS / FF | >= 0 | +34.7 / +14.4 ps | +34.2 / +12.5 ps |
| Hold slack, `shift`, FF | >= 0 | +14.4 ps | +12.5 ps |
| Clock-pin slew at TT | <= 60 ps | 35.9 ps, 0 of 19,067 pins over | 35.9 ps, 0 of 19,083 pins over |
| Port-register skew (sign-off clocks check) | <= 47.6 ps (core_clk), 95.2 ps (axi_clk) at each corner | core_clk 13.3 ps, axi_clk 2.7 ps at SS; 0 of 1,454 core port registers over | core_clk 13.4 ps, axi_clk 2.7 ps at SS |
| Slew and capacitance | Liberty's limits | met (worst slew 255.1 ps against 320 ps at SS) | met (255.5 ps at the same pin) |
| Get and put throughput | <= 4.0 cycles a line | 4.00 each (2,048 cycles, 512 lines) | 4.00 each |
| Fabric round trip of the workload | >= 2 x 96 - 8 = 184 cycles | 184 | 184 |
| Snoop response, get retire, put forward | 5, 8, 8 cycles | 5, 8, 8 in every run | 5, 8, 8 |
| SLVT share | <= 25% of cells | 3.09% (own check) | 3.29% (own check) |
| Static IR drop | <= 2% per rail | 1.70% worst rail (estimate) | 1.70% (estimate) |
| Power at the workload | none | 258.3 mW (estimate; 229.1 mW in the register files) | 258.4 mW (estimate) |
| Outline | 1.4:1, at most 34,000 um2 | 218.16 x 155.79 um, 33,987 um2 | the same (sign-off `frozen`) |
| Layers | signal M1 to M7, M8 and M9 power only | held | held |
| Scan | full scan, 16 chains | 1,251 to 1,252 core flops a chain, 297 AXI | 16 new flops joined to existing chains |
| Cells added or resized by the ECO | <= 250 | | 250 (216 added + 34 resized; sign-off goals) |
| Cells moved by the ECO | <= 250 | | 20 |
| Size | about 85,000 cells | 80,224 synthesized, 107,747 routed | 107,951 routed |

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
| `make ci` | The test command: RTL checks with the bench, coverage and mutants, the internal-checker bench runs and the four-state runs, beside synthesis and its equivalence, the layout through detailed routing and the equivalence of its netlist, early sign-off, and the floorplan, layout, clock, SLVT and scan-shift checks, each also seen to fail on a bad input, then the eco revision's synthesis, equivalence, ECO and ECO-netlist equivalence, the last also seen to fail on a netlist with one gate changed (59 steps). The clock report and the base layout's check are judged item by item, each item a step of its own: the skew and the insertion delay of each clock, and the eleven items of the layout check (constraints, macros, supplies, wires, router violations, setup and hold in each mode, slew and capacitance), at SS and at FF. A failed step counts as a listed miss only where its check names the item that missed and a row of `signoff/pending` has exactly that key. Each layout item names the revision whose layout it judges, as in `layout-slack/base/setup/func/SS`, so a row of the ECO layout lists no item of the base, and the layout check itself lists nothing: it fails on every item that misses, in `make signoff` too. CI sees the base layout fail setup at SS on constraints with 200 ps more uncertainty, and sees that item fail under a row of the ECO layout and become a listed miss only under a row of its own. A netlist that the checker finds to differ from its RTL, a run of the checker without an answer, a crash and a missing report always fail. A run without an answer can hide a real difference: in trials on the routed base and ECO netlists built from `9f7a51a` and `7be72bc`, one AND2 gate changed to OR2 ended without an answer after 472 to 497 s instead of with not-equivalent, so no row lists that verdict. The proof of the surviving `hit_taken` mutant (`make mutant-proof`) runs among the own checks of `make signoff`, not in CI. A trial of commit `72d4b09` in a fresh clone with an empty HOME and an empty `build/`, beside the single-threaded timing checks of a sign-off run: 59 passed, 0 failed, no listed miss, 915 s for the steps and 918 s with the installs. Inputs of the same layout had been built in other work trees of the same machine that day, so a machine without those earlier results may take longer, which has not been timed |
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
