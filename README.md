# Sunward-MFC

The Sunward-MFC is the memory flow controller of one tile of a 64-tile coherent
many-core. It takes get and put commands from the tile core and, through an
AXI4-Lite port, from remote tiles, splits them into 128-byte line requests on the
coherent fabric to the north, moves the data between the fabric and the tile's
local store to the south, and answers the fabric's snoops on two ports. An atomic
unit holds eight lock lines and one reservation for get-lock-line-and-reserve and
the conditional and unconditional lock-line puts. The block is hardened flat in
ASAP7 at 1.05 GHz with 96 line trackers and 34 register-file macros.

![Routed layout](runs/2026-12-20-second-signoff-layout.png)

The picture shows the routed base revision of commit `52ed130` (register files,
cells and clock wires), the layout of the sign-off run
[2026-12-20-second-signoff](runs/2026-12-20-second-signoff.rst).

## Status

The design is **not signed off**. The second sign-off run judged every check
(SIGNOFF FAIL, 25 passed). Its two planned fixes, the reserved-bit command check
and the power grid, took effect: the RTL reading now keeps every register file,
and the static drop is 1.70% on VDD and 1.80% on VSS. Both checks still failed
in that run on pending rows that it read at its start and that no longer
covered a failure; the rows are removed, and separate runs of the two checks
pass. The timing audit found one new miss: the AXI clock divider's register,
clocked early on purpose, also drives the `axi_phase` output, so the clocks
check counts it as a port register 271.8 ps ahead of the mean. It stands in
[signoff/pending](signoff/pending) with the planned fix, beside the own
clock report's skew aim.
The late change (the protection window of the ECO revision) is not built yet, so
only the base revision exists.

The RTL is frozen from commit `6e26748`. A later RTL change needs a reason from a
report, a review or a failing test, named in its commit. Since the freeze, commit
`7e77ae6` made a set reserved command bit illegal, for the rtl check's report that
the third slice of each command queue had no reader.

## Targets and results

Figures are from the sign-off run on the layout of commit `52ed130`
([second-signoff](runs/2026-12-20-second-signoff.rst)) unless the last column
names another source.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 952 ps (1.05 GHz) | met in `func` at SS, TT and FF | second-signoff |
| Setup slack, `func`, SS, extracted, 5% OCV | >= 0 | +39.5 ps | second-signoff |
| Hold slack, `func`, SS / FF | >= 0 | +34.6 / +9.9 ps | second-signoff |
| Hold slack, `shift`, SS / FF | >= 0 | +34.6 / +9.9 ps | second-signoff |
| Sign-off slack, every mode and corner | no negative slack | 36 of 36 items pass | second-signoff |
| Get throughput | <= 4.0 cycles a line | 4.00 (2,048 cycles, 512 lines) | bench `+test=workload` |
| Put throughput, both directions at once | <= 4.0 cycles a line | 4.00 (2,048 cycles, 512 lines) | bench `+test=workload` |
| Fabric round trip of the workload | >= 2 x 96 - 8 = 184 cycles | 184 | bench `+test=workload` |
| Snoop response | <= 5 cycles | 5, every snoop | bench, all runs |
| Get retire, north to south | 8 cycles | 8, every line | bench, all runs |
| Put forward, south to north | 8 cycles | 8, every line | bench, all runs |
| SLVT share | <= 25% of cells | 3.5% | flow report of `52ed130` |
| Static IR drop | <= 2% per rail | VDD 1.70%, VSS 1.80% (estimate) | second-signoff |
| Starting utilization | 62% | 62.2% at the floorplan, 69.5% routed | flow report of `52ed130` |
| Outline | rectangle 1.4:1, long edges north and south | 215.6 x 153.9 um die (1.401:1) | [first-placement](runs/2026-12-20-first-placement.rst) |
| Layers | signal M1 to M7, M8 and M9 power only | held by the flow and the layout check | second-signoff (routing) |
| Scan | full scan, 16 chains | 16 chains (1,245 to 1,246 core flops, 297 AXI flops), shifted in simulation | CI `scan-shift` |
| Size | about 85,000 cells as placed | 96 trackers: 78,477 synthesized, 89,737 placed, 107,283 after routing | second-signoff (size), flow report |

Figures from the bench come from the sign-off run's bench on RTL `7e77ae6`.
The register files have only an abstract typical model, so every figure that
rests on them (their timing, power and IR load) is an estimate. The sign-off
run's power figure is 258.56 mW at the workload's activity.

## Using the repository

The project needs the installed tools named in [tools/README.rst](tools/README.rst)
(synthesis, placement and routing, simulation, equivalence), OpenROAD and KLayout,
Verilator, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, rumur for
the protocol models, and the sign-off command `signoff`, which is the project's
sign-off and is not part of this repository.

| Command | What it does |
|---|---|
| `make ci` | The test command (about 40 minutes): RTL checks with the bench, coverage and mutants, synthesis and its equivalence, the layout through detailed routing and the equivalence of its netlist, early sign-off, and the floorplan, layout, clock, SLVT, scan-shift and four-state checks, each also seen to fail on a bad input |
| `make test` | Lock, design and bench checks on the RTL (about 4 minutes) |
| `make synth` | Synthesis into `build/synth/mfc.v` |
| `make flow-final` | Floorplan, power grid, placement, clock tree, routing and the final database |
| `make views` | Hand-off views: GDS, netlist, SPEF, LEF abstract, Liberty timing model, SDC |
| `make signoff` | The layout and views from a clean checkout, then the whole sign-off and every own check |
| `make model` | The three Murphi protocol models, two of them at several window fields (about 16 minutes, outside CI) |

`build/` holds every result and is never committed. Make it a link to a cache
folder if you want results to outlive a work tree.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification of the block, with its floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, protocols, registers, resets and the outcome of every request that can meet another on one address or resource
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/verification.rst](doc/verification.rst): protocol models and testbench runs
- [doc/design_review.rst](doc/design_review.rst): the review of the plan and what covers each finding
- [runs/README.rst](runs/README.rst): the table of runs and their records
