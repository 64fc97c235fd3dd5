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

![Routed layout](runs/2026-12-21-sixth-signoff-layout.png)

The picture shows the routed base revision of commit `6aeaeb5` (register files,
cells and clock wires), the layout of the sign-off run
[2026-12-21-sixth-signoff](runs/2026-12-21-sixth-signoff.rst).

## Status

**Base: SIGNOFF PASS** (`mfc-base`, commit `6aeaeb5`). **Eco: the ECO layout
meets its limits and timing in the flow's reports (commit `c2b3199`), but the
revision is not signed off: no whole `mfc-eco` sign-off run has been made.**
Release 1.0 has not been made, because it needs both revisions signed off in
one `make signoff`.

| | Base | Eco |
|---|---|---|
| Sign-off command | SIGNOFF PASS, 27 checks passed, sixth run, commit `6aeaeb5` | no whole run; partial runs on the ECO layout of `c2b3199`, see below |
| Own checks | all pass but the clock report's own skew aim (46.7 ps against 40 ps, listed) | bench checks (4 of 4), four-state, layout checks at SS and FF (11 of 11 each), scan shift through all 16 chains, SLVT 7.06% pass; clock report misses the same 40 ps aim (46.7 ps, the base's tree); routed-netlist equivalence INCONCLUSIVE (listed) |
| Hand-off views | built (`make views`) | built (`make eco-views`) |

The sixth sign-off run, a whole `make signoff-base` from a clean checkout of
commit `6aeaeb5`, gave SIGNOFF PASS for `mfc-base` with 27 checks passed and
none failed ([sixth-signoff](runs/2026-12-21-sixth-signoff.rst)). The fifth
run's one failure, 103.27 ps of clock-pin slew at TT on the AXI divider against
60 ps, was fixed in the clock script (`b3e0665`: the divider is clocked through
a root buffer beside the core clock mux) and reads 54.9 ps. The own checks
(`make -k own-checks`) on that run's layout passed: four-state, floorplan
(21 of 21), layout at SS and FF, clock-pin slew at TT, scan shift through all 16
chains, routed-netlist equivalence, and the SLVT count (6.91%, run by hand,
since make skipped it; `2eb4ca9` makes it run). The one own check that
fails is the clock report's 40 ps core skew aim (46.7 ps; the registers alone
spread over 39.2 ps and the register files over 40.1 ps), listed in
[signoff/pending](signoff/pending) with four attempts; the last, a wider
choice of source nets for the register files at the clock-tree stage, gave
58.8 ps on a scratch build and was not taken. Of the four mutation survivors,
`candidate_valid` stuck at 1 in `hit_taken` is now proved equal to the RTL
(`make mutant-proof`); the other three stay listed as not killed, with their
arguments in [doc/verification.rst](doc/verification.rst).

The eco revision is built as patches in `eco/` (RTL, specification, bench and
reference model). The change was reviewed (findings DR-15 to DR-20) and
model-checked in its first form; the later forms of the RTL were checked by
the bench and its checker only. The eco RTL is written so that the change acts
at signals that the routed base netlist carries as nets, which it keeps, and
since `7d3dec2` so that each late compare of a snooped line gains one gate: a
retried snoop is taken out of each use by a term that registers decide (the
window taken as live line by line, the registered slot compares, "window open
and its line held"), and the window's late closing events clear the count in
the last gate. `make eco-rtl-checks` passes 4 of 4 runs, and the bench's
window checker holds the six properties that the form relies on, each seen to
fail on a planted fault.

`make eco-patch` (cuts at the kept signals, proof by the equivalence checker
with registers paired) writes 206 cells (190 gates, 16 flops). `make
eco-layout` applies them to the routed base database of `f1e1a08`, joins the
new flops to existing clock leaves and scan chains, routes the changed nets,
sizes (new gates SLVT, new flops x4, stronger cells for the base drivers that
the new loads slowed, then the repair by sizes only) and reports: 212 cells
added and 28 resized, 240 against the limit of 250; 23 moved against 250;
router clean; setup +8.6 ps at SS, hold +32.2 ps at SS and +10.7 ps at FF,
shift hold +12.9 ps at FF (flow report, each corner in a session of its own).
The first ECO layout with a proved patch had missed setup by 753.7 ps; the
sixteen trials between are in [eco-timing](runs/2026-12-21-eco-timing.rst),
and the earlier ways of building the patch in
[eco-cuts](runs/2026-12-21-eco-cuts.rst),
[eco-patch-proof](runs/2026-12-21-eco-patch-proof.rst) and
[first-eco](runs/2026-12-20-first-eco.rst).

The sign-off command has judged the eco revision only in partial runs
(`signoff run signoff/mfc.toml -D variant=eco --only ...`, SIGNOFF PARTIAL).
On the eco RTL of `7d3dec2` design, bench (16 of 16), coverage and mutants
passed (the eco tree was rebuilt twice while they ran, to a trial form and
back; the report's input hashes are those of `7d3dec2`). On the ECO layout of
`c2b3199`: lock, size, structure, crossings, frozen (10 of 10: ports, pins,
pin order, outline, clock tree with the new flops excepted, M8 and M9),
placement, grid, macros, equiv, rtl, parasitics, electrical, slack (36 of 36),
corners and routing passed, and in a second partial run drc (3 of 3) and lvs
(7 of 7); antenna is not applicable (the kit has no antenna rules). The
timing audits of clocks, sdc, constrained and exceptions were still running
after 80 minutes, and power and ir had not ended, when they were stopped for
the end of the session; goals, gatesim, rebuilt, levels, faults and record
were not run. A whole `mfc-eco` run and `make signoff` of both revisions have
not been run, so the eco revision is not signed off and release 1.0 is not
made. The own routed-netlist equivalence of the ECO (`make eco-equiv-final`)
ends without an answer (listed in `signoff/pending` with what was tried),
while the sign-off command's rtl and equiv checks passed on the same netlist.

The RTL is frozen from commit `6e26748`. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze,
`7e77ae6` made a set reserved command bit illegal (rtl check), `f898aa0` and
`acc5673` moved `axi_phase` onto a register of its own fed from the core tree
(clocks check, then gatesim), and `7e53cc2` made the divider follow that
register, so that no core register reads the early-clocked divider (gatesim).

## Targets and results

Base figures are from the sixth sign-off run (SIGNOFF PASS) on the layout of
commit `6aeaeb5` ([sixth-signoff](runs/2026-12-21-sixth-signoff.rst)) unless
the cell names another source. The eco revision has had no whole sign-off run.
Its column gives the eco RTL's bench and synthesis results and the flow report
and own checks of the ECO layout of commit `c2b3199` on the routed base
database of `f1e1a08` ([eco-timing](runs/2026-12-21-eco-timing.rst)); the
earlier ECO layouts are in the same record and in
[eco-cuts](runs/2026-12-21-eco-cuts.rst).

| Target | Specification | Base (`6aeaeb5`, sixth run) | ECO |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | met in `func` at SS, TT and FF | met in `func` at SS, TT and FF (flow report and views sessions) |
| Setup slack, `func`, SS, extracted, 5% OCV | >= 0 | +63.9 ps | +8.6 ps (flow report) |
| Hold slack, `func`, SS / FF | >= 0 | +33.4 / +7.8 ps | +32.2 / +10.7 ps (flow report) |
| Hold slack, `shift`, FF | >= 0 | +12.7 ps | +12.9 ps (flow report) |
| Clock-pin slew at TT | <= 60 ps | 54.9 ps, worst pin the AXI divider, 0 of 18,975 pins over | 53.1 ps, worst pin the AXI divider, 0 of 18,991 pins over (own clock report at TT, run by hand, since `make eco-clock-report` stops at the SS skew aim) |
| Slew and capacitance | Liberty's limits | met (worst slew 286.9 ps against 320 ps at SS) | 0 pins over at SS and FF (own layout check) |
| Get and put throughput | <= 4.0 cycles a line | 4.00 each (2,048 cycles, 512 lines) | bench passes on the patched RTL |
| Fabric round trip of the workload | >= 2 x 96 - 8 = 184 cycles | 184 | same bench |
| Snoop response, get retire, put forward | 5, 8, 8 cycles | 5, 8, 8 in every run | same bench |
| SLVT share | <= 25% of cells | 6.91% (own check on the run's layout) | 7.06% (own check) |
| Static IR drop | <= 2% per rail | 1.70% worst rail (estimate) | not judged |
| Power at the workload | none | 257.4 mW (estimate) | not judged |
| Outline | 1.4:1, at most 34,000 um2 | 218.16 x 155.79 um, 33,987 um2 | the same (sign-off `frozen`, 10 of 10, partial run) |
| Layers | signal M1 to M7, M8 and M9 power only | held | held |
| Scan | full scan, 16 chains | 1,245 to 1,246 core flops a chain, 297 AXI | 16 new flops in eight chains; shift through all 16 chains passes (own check) |
| Cells added or resized by the ECO | <= 250 | | 212 added + 28 resized = 240 (ECO layout of `c2b3199`); first ECO with a proved patch 166 at -753.7 ps, first trial 2,516 |
| Cells moved by the ECO | <= 250 | | 23 (ECO layout of `c2b3199`) |
| Size | about 85,000 cells | 80,235 synthesized, 106,174 routed | 79,180 synthesized (`7d3dec2`); 106,374 routed (ECO layout of `c2b3199`) |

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
| `make ci` | The test command: RTL checks with the bench, coverage and mutants, the internal-checker bench runs and the four-state runs, beside synthesis and its equivalence, the layout through detailed routing and the equivalence of its netlist, early sign-off, and the floorplan, layout, clock, SLVT and scan-shift checks, each also seen to fail on a bad input, then the eco revision's synthesis, equivalence, ECO and ECO-netlist equivalence. The proof of the surviving `hit_taken` mutant (`make mutant-proof`) runs among the own checks of `make signoff`, not in CI: a trial of `b8ab180` with it beside the ECO step took 2,109 s (22 passed, 3 listed), and the function lane's mutants, which ran beside it, took 2,077 s against 1,784 s in the trial of `9af39b8`. A trial of commit `9af39b8` in a fresh clone with an empty HOME (beside the single-threaded timing audits of a sign-off run): 21 passed, 0 failed, 3 listed misses (clock report, ECO, ECO netlist equivalence), 1,799 s for the steps and 30 min 8 s with the installs; the function lane's mutants (1,784 s) set the time. A trial of `0f04ecd` the same way: 21 passed, 0 failed, 3 listed misses, 4,263 s, because its ECO step now builds the cut patch (its script's own SAT proof, since replaced by the equivalence checker's, was still running when a stop meant for another run ended the step at about 63 minutes); with the patch written, the ECO step goes on to the ECO layout, so CI is well over its 30-minute aim. Since `a709d1f` the patch is a step of its own (25 steps), each ECO stage a make call of its own; CI's time at `c2b3199` was not measured |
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
