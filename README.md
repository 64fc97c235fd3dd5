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

![Routed layout](runs/2026-12-22-seventh-signoff-layout.png)

The picture shows the routed base revision built from commit `7be72bc`
(register files, cells and clock wires), the layout of the sign-off run
[2026-12-22-seventh-signoff](runs/2026-12-22-seventh-signoff.rst).

## Status

**Base: SIGNOFF FAIL** (`mfc-base`, seventh run, layout built from commit `7be72bc`): 27 checks passed and the clock check failed on one item, the core_clk skew of the port registers at SS (73.5 ps against 47.6 ps). **Eco: not signed off.** On the new base layout the
ECO misses two of its limits: setup at SS by 72.8 ps in the flow's report, and
255 cells added or resized against 250. No whole `mfc-eco` sign-off run was
made. Release 1.0 has not been made, because it needs both revisions signed
off in one `make signoff`. Every miss is listed in
[signoff/pending](signoff/pending).

| | Base | Eco |
|---|---|---|
| Sign-off command | SIGNOFF FAIL, 27 checks passed, clocks 12 of 13 (port-register skew at SS), seventh run, layout of `7be72bc` | no whole run; partial runs: function checks on the eco RTL pass (bench 16 of 16, coverage, mutants); on the ECO layout frozen, drc, lvs, gatesim and 12 other checks pass, slack fails (-53.2 ps at SS) and goals fails (255 cells added or resized against 250) |
| Own checks | four-state, floorplan (21 of 21), clock-pin slew at TT (47.2 ps), scan shift through all 16 chains, routed-netlist equivalence, SLVT 5.89% and the mutant proof pass; the clock report misses three items and the layout check the flow's own setup figure (-0.9 ps, +8.1 ps in sign-off), all listed | routed-netlist equivalence EQUIVALENT (86 s); clock report misses core_clk skew (311.1 ps at SS, 186.0 ps at FF) and insertion delay at SS (487.6 ps); other own checks not run on this ECO layout |
| Hand-off views | built (`make views`) | built (`make eco-views`) from the ECO layout that misses its limits |

The RTL of both revisions changed in `ee9d569` for three faults, each with a
bench check that fails before the change and passes after it: a PUTLLC was
decided on the reservation of a GETLLAR accepted after it (GETLLARs and PUTLLCs
now leave the command and proxy queues in acceptance order, and a GETLLAR waits
at the intake until every earlier PUTLLC is decided), an illegal list element
set no `ERROR_STATUS` bit, and a stray read beat shifted the framing of later
lines. The eco RTL declares `window_live_line` before its use (`9f7a51a`), and
the base keeps the atomic unit's snoop terms as nets for the ECO's cuts
(`0ee89de`). Both revisions were laid out again; the record is
[seventh-signoff](runs/2026-12-22-seventh-signoff.rst).

The new base layout's clock tree is worse than the last one: the register
files arrive at 320.6 to 486.8 ps against a mean of 357.7 ps, so the own clock
report reads a core_clk skew of 166.1 ps at SS and 110.5 ps at FF against the
flow's 40 ps aim, and 486.8 ps of insertion delay at SS against 450 ps (the
sixth run's layout read 46.7 ps of skew). These items are listed.

The ECO patch (218 cells, proved equal to the eco netlist) applies, routes
clean and is proved equal to the eco RTL after routing, but the base layout
left the fill path (from `capturing_q` through the choice of the line a fill
replaces to the lines' clock-gate enables) only 32.3 ps of slack, and the eco
RTL's compare of that choice with the window line adds about 105 ps. The ECO
that closed on the previous base (`c2b3199`, +8.6 ps, 240 cells) is described
in [eco-timing](runs/2026-12-21-eco-timing.rst), the ways of building the
patch in [eco-cuts](runs/2026-12-21-eco-cuts.rst) and
[eco-patch-proof](runs/2026-12-21-eco-patch-proof.rst).

The eco revision is built as patches in `eco/` (RTL, specification, bench and
reference model), and its RTL acts at signals that the routed base netlist
carries as nets. Of the four mutation survivors of the base, `candidate_valid`
stuck at 1 in `hit_taken` is proved equal to the RTL (`make mutant-proof`);
the other three stay listed as not killed, with their arguments in
[doc/verification.rst](doc/verification.rst).

The RTL is frozen from commit `6e26748`. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze,
`7e77ae6` made a set reserved command bit illegal (rtl check), `f898aa0` and
`acc5673` moved `axi_phase` onto a register of its own fed from the core tree
(clocks check, then gatesim), `7e53cc2` made the divider follow that register,
so that no core register reads the early-clocked divider (gatesim), and
`ee9d569` mended the three faults above (bench checks).

## Targets and results

Base figures are from the seventh sign-off run on the layout built from commit
`7be72bc` ([seventh-signoff](runs/2026-12-22-seventh-signoff.rst)) unless the
cell names another source. The eco column gives the flow report and checks of
the ECO layout on that base.

| Target | Specification | Base (`7be72bc`, seventh run) | ECO (`7be72bc`) |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | met in `func` at SS, TT and FF | missed at SS (-53.2 ps in sign-off's slack check) |
| Setup slack, `func`, SS, extracted, 5% OCV | >= 0 | +8.1 ps | -53.2 ps (sign-off, partial run); -72.8 ps (flow report) |
| Hold slack, `func`, SS / FF | >= 0 | +35.2 / +12.5 ps | +12.4 ps worst (sign-off, partial run) |
| Hold slack, `shift`, FF | >= 0 | +12.5 ps | +13.1 ps (flow report) |
| Clock-pin slew at TT | <= 60 ps | 47.7 ps, worst pin the AXI divider, 0 of 19,067 pins over | 59.2 ps (own clock report) |
| Port-register skew (sign-off clocks check) | <= 47.6 ps at SS | **73.5 ps at SS, 17 of 1,454 port registers over** (46.3 ps at TT, 32.7 ps at FF) | not judged |
| Slew and capacitance | Liberty's limits | met (worst slew 284.4 ps against 320 ps at SS) | met (sign-off electrical, partial run) |
| Get and put throughput | <= 4.0 cycles a line | 4.00 each (2,048 cycles, 512 lines) | 4.00 each (bench on the eco RTL, partial run) |
| Fabric round trip of the workload | >= 2 x 96 - 8 = 184 cycles | 184 | 184 |
| Snoop response, get retire, put forward | 5, 8, 8 cycles | 5, 8, 8 in every run | 5, 8, 8 |
| SLVT share | <= 25% of cells | 5.89% (own check) | 6.0% (ECO script's report) |
| Static IR drop | <= 2% per rail | 1.70% worst rail (estimate) | not judged |
| Power at the workload | none | 258.9 mW (estimate) | not judged |
| Outline | 1.4:1, at most 34,000 um2 | 218.16 x 155.79 um, 33,987 um2 | the same (sign-off `frozen`, 10 of 10, partial run) |
| Layers | signal M1 to M7, M8 and M9 power only | held | held |
| Scan | full scan, 16 chains | 1,251 to 1,252 core flops a chain, 297 AXI | 16 new flops joined to existing chains |
| Cells added or resized by the ECO | <= 250 | | **255** (233 added + 22 resized) |
| Cells moved by the ECO | <= 250 | | 28 |
| Size | about 85,000 cells | 80,224 synthesized, 113,927 routed | 80,238 synthesized (the patch script's count, which gives 80,258 for the base); 114,147 routed |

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
| `make ci` | The test command: RTL checks with the bench, coverage and mutants, the internal-checker bench runs and the four-state runs, beside synthesis and its equivalence, the layout through detailed routing and the equivalence of its netlist, early sign-off, and the floorplan, layout, clock, SLVT and scan-shift checks, each also seen to fail on a bad input, then the eco revision's synthesis, equivalence, ECO and ECO-netlist equivalence, the last also seen to fail on a netlist with one gate changed (35 steps). The clock report is judged item by item, the skew and the insertion delay of each clock at SS and at FF. A failed step counts as a listed miss only where its check names the item that missed and a row of `signoff/pending` has exactly that key; the rows now list core_clk skew at SS and at FF and core_clk insertion delay at SS. A netlist that the checker finds to differ from its RTL, a run of the checker without an answer, a crash and a missing report always fail. A run without an answer can hide a real difference: in trials on the routed base and ECO netlists built from `9f7a51a` and `7be72bc`, one AND2 gate changed to OR2 ended without an answer after 472 to 497 s instead of with not-equivalent, so no row lists that verdict. The proof of the surviving `hit_taken` mutant (`make mutant-proof`) runs among the own checks of `make signoff`, not in CI: a trial of `b8ab180` with it beside the ECO step took 2,109 s (22 passed, 3 listed), and the function lane's mutants, which ran beside it, took 2,077 s against 1,784 s in the trial of `9af39b8`. A trial of commit `9af39b8` in a fresh clone with an empty HOME (beside the single-threaded timing audits of a sign-off run): 21 passed, 0 failed, 3 listed misses (clock report, ECO, ECO netlist equivalence), 1,799 s for the steps and 30 min 8 s with the installs; the function lane's mutants (1,784 s) set the time. A trial of `0f04ecd` the same way: 21 passed, 0 failed, 3 listed misses, 4,263 s, because its ECO step now builds the cut patch (its script's own SAT proof, since replaced by the equivalence checker's, was still running when a stop meant for another run ended the step at about 63 minutes); with the patch written, the ECO step goes on to the ECO layout, so CI is well over its 30-minute aim. The patch is a step of its own, and each ECO stage a make call of its own; CI's time with them has not been measured |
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
