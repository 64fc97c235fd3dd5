Shift-mode hold and core skew
=============================

The flow was run from the floorplan to the final database on the netlist of
the RTL at commit 6e26748 (78,986 cells as synthesized). The layout
closed hold in the functional mode but missed it by up to 297 ps in the scan
shift mode, where ``test_mode`` selects ``scan_clk`` at both clock muxes.

Cause
-----

In the functional mode the AXI tree starts at the divider register
``u_clock_divider/axi_clock_q``, which the core tree clocks from its root. The
AXI registers are therefore clocked after the core mux, the divider's
clock-to-output and its inverter, about 107 ps behind the divider's clock pin at
SS. The netlist fed the AXI mux's scan input straight from the ``scan_clk``
port, so in shift the AXI tree skipped all of that, while the core tree kept its
full depth. The worst path at SS ran from an AXI staging register into the
proxy queue's register file::

    Startpoint: u_axi_slave/g_staging[2].word_q[18]$_DFFE_PP_
    Endpoint: u_proxy_queue/g_slice[1].u_sram/g_32x46.u_macro
     265.8  265.8   clock network delay (propagated)
     654.1  654.1   clock network delay (propagated)
           -296.8   slack (VIOLATED)

All but 3 of the 526 ends that missed at SS were launched by the AXI tree:
128 data pins of the proxy queue's register files, 353 D pins of core-domain
registers (the core side of the AXI slave and the atomic unit), and 42 output
ports (the AXI outputs and ``scan_out[15]``). No scan chain link missed,
because each chain stays within one tree. The other 3 were ``fab_rd_data``
inputs at -7.9 ps.

The flow's own shift report was worse still (-542 ps). It read the shift
constraints before the shift mode had scenes, so the port budgets could not
find the mean ``scan_clk`` arrival and fell back to the ideal clock edge.

Fix
---

The clock tree stage now connects the AXI mux's scan input to the net that
clocks the divider, through a chain of clock buffers beside the mux. Buffers
are added one at a time until the scan input lags the divider's clock pin in
shift by as much as the mux's functional input lags it in the functional mode.
Three ``BUFx4`` cells gave 115.7 ps against 107.6 ps. The mux still passes
``scan_clk`` in shift and the divider otherwise, so the function is unchanged.
Both trees now start at the core mux in shift, with the same offset as in the
functional mode, and the hold repair of the functional mode covers the
crossings. The shift constraints are read again once the shift scenes exist,
and the clock tree and route stages repair hold with both modes loaded. At the
clock tree stage the shift mode then added 411 hold buffers to the 8,294 that
the functional mode needs.

The same structure can be built in the RTL: connect ``clk1`` of
``u_axi_clock_mux`` to the output of ``u_core_clock_mux`` instead of the
``scan_clk`` port. The flow would then only move that pin down the tree.

Core skew
---------

On this netlist the register files, each hung through a buffer of its own on
the nearest leaf of the ungated core tree, were clocked within the spread of
the registers (393.8 to 439.8 ps against 383.6 to 445.6 ps at SS). The skew
came from the leaves: with a 60 ps slew aim the tree builder
left 38 ps of skew at placement, which routing stretched to 62 ps. A 40 ps aim
gave 21 ps at placement for 128 more leaf buffers.

Results
-------

Figures of the final database at each corner, with extracted wires, 5% OCV
and the constraints' uncertainties. The clock figures come from the clock
report over registers and register-file clock pins, the AXI divider left out.

The first column is the flow as it stood, the second the shift fix with the
new route margins (commit 87da326), the third the 40 ps slew aim with the
register files moved (commit de392fc). All three ran on the same netlist. The
shift figures of the first column are read with the port budgets at the mean
``scan_clk`` arrival, as sign-off reads them.

======================================  ================  ================  ================
Figure                                  Before            Shift fix         Skew fix
======================================  ================  ================  ================
Setup WNS / TNS, ``func``, SS (ps)      -18.9 / -49.6     +38.2 / 0         +45.4 / 0
Hold WNS / TNS, ``func``, SS (ps)       +19.4 / 0         +24.1 / 0         +31.5 / 0
Setup WNS / TNS, ``func``, FF (ps)      +263.0 / 0        +283.1 / 0        +278.4 / 0
Hold WNS / TNS, ``func``, FF (ps)       -5.7 / -7.0       -1.8 / -1.8       +5.8 / 0
Hold WNS / TNS, ``shift``, SS (ps)      -296.8 / -66,114  +24.1 / 0         +31.5 / 0
Hold WNS / TNS, ``shift``, FF (ps)      -194.5 / -46,683  +5.9 / 0          +6.1 / 0
Setup WNS, ``shift``, SS / FF (ps)      +5163.9 / +5570   +5271 / +5640     +5378 / +5690
Router violations                       0                 0                 0
Gcell edges short of tracks             0                 0                 0
Cells (taps and fill left out)          103,318           108,747           105,311
Utilization (fill left out)             68.16%            69.57%            68.83%
SLVT share of cells                     4.8%              4.2%              7.5%
Core skew, SS (ps)                      62.0              61.5              51.8
Core insertion delay, SS (ps)           383.6 to 445.6    385.0 to 446.5    442.1 to 493.9
Core skew, FF (ps)                      not run           not run           38.0
Core insertion delay, FF (ps)           not run           not run           244.2 to 282.2
Register files, SS (ps)                 393.8 to 439.8    394.3 to 441.2    442.1 to 493.9
AXI skew, SS (ps)                       8.7               6.7               11.2
AXI skew, FF (ps)                       not run           not run           8.2
AXI insertion delay, SS (ps)            480.2 to 488.9    484.4 to 491.0    477.1 to 488.2
AXI insertion delay, FF (ps)            not run           not run           253.5 to 261.7
======================================  ================  ================  ================

Global routing left 812 tracks over the adjusted capacity in the last run
(1,089 before), all on edges that still had free tracks. The earlier clock
report counted the AXI registers under ``core_clk`` once the AXI mux's scan
input hung on the core tree, which showed 106 ps of core skew. The report now
takes a register only under the clocks that reach it past case analysis.

The 40 ps slew aim alone (without moving the register files) gave 88.7 ps of
core skew at SS. The registers spread over about 46 ps, but the register files
came at 461 to 533 ps against a mean of 463 ps. The clock tree stage now
measures each register file after hanging it and moves its buffer to the tree
net, within 40 um, whose arrival best cancels the difference. Twenty-two of
the 34 buffers moved.

The chain was run again from the floorplan at the end. The floorplan database
came out unchanged, so every later stage stood as keyed. ``make views`` wrote
the GDS, netlist, SPEF and Liberty model for SS and FF, the abstract and the
constraints in 1 min 24 s. ``make check-layout`` passed all 14 items with an
empty pending list.

Not checked
-----------

The clock report still fails its own limits at SS: 51.8 ps of core skew
against 40 ps, and 493.9 ps of insertion delay against 450 ps, which the
40 ps slew aim added. The register-file step moves only register files that
come late. The routed netlist with the AXI mux's scan input moved was not
proved equal to the RTL, and the scan chains were not flushed in simulation.
The shift mode was not timed at TT. The register files have no GDS, so DRC and
LVS were not run. Static IR drop, antennas and power were not measured.
The sign-off command was run on the last layout with the slack and electrical
checks only::

    PASS  electrical   13 of 13 items passed, 817 s
    PASS  slack        36 of 36 items passed, 820 s
    figures: period_ns=0.952 setup_slack_ns=0.061474 hold_slack_ns=0.002795

The thinnest hold end is ``func`` at FF, 2.8 ps from an AXI staging register
into the proxy queue's register file, where the flow read 5.8 ps. Sign-off times
one corner a session, so the AXI tree gets its own fast latency there. The
other sign-off checks, the clock check among them, were not run.
