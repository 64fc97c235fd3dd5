===============================
Sunward-MFC integration notes
===============================

The Sunward-MFC is hardened flat as one block, ``mfc``, and placed once in
every tile between the coherent fabric stop to its north and the local store
to its south. These notes give what you need to place it in the tile and
close the tile around it. The port behaviour is in the interface
specification, and the floorplan and budgets are in the plan.

Pins
====

============ ============================================================================ ============
Edge         Ports                                                                        Layers
============ ============================================================================ ============
North        ``fab_*``, ``snp_*``, ``fab_in_reset``                                       M5
South        ``ls_*``                                                                     M5
West         ``cmd_*`` (upper third), clocks, resets, ``axi_phase``, scan (middle),
             ``s_axi_*`` (lower third)                                                    M4
East         none
============ ============================================================================ ============

Bit i of every 256-bit bus has its north and south pins above and below lane
i / 64, with lane 0 at the west, so the fabric stop and the local store should
order their buses the same way to keep the tile's wires straight. Every port
is registered at its edge inside the block. The external delays that the
block was closed against are the specification's and are listed in the plan
(Timing budget), so your tile paths to and from the pins must fit within
them.

Clocks
======

Drive ``clk`` with the tile's core clock (952 ps). The block makes
``axi_clk`` itself by dividing ``clk`` by 2 and drives out its phase on
``axi_phase``, from a register clocked with the core registers, so the pin
behaves as every other output of the core clock. The divider register
follows that register one cycle later. The AXI4-Lite master must run on the core clock and use
``axi_phase`` as its clock enable: it changes its outputs and samples the
block's outputs only at the end of core cycles in which ``axi_phase`` is high.
In your timing, the paths between that master and the ``s_axi_*`` pins are
two-cycle paths on the core clock, because of that enable. The block's own
budget for them is 950 ps outside the block in the 1,905 ps ``axi_clk``
period. A core reset resets the divider phase, so the master must follow
``axi_phase`` and never count cycles.

``scan_clk`` (10 ns) is used only in scan shift. Tie ``test_mode`` and
``scan_en`` low in functional use.

Resets
======

Both resets are synchronous, so ``clk`` must run while either is low. Hold
``rst_n`` low for at least 4 core cycles and ``s_axi_aresetn`` low for at
least one ``axi_clk`` rising edge. You can assert them together at power-up
or each alone later, in any order. The interface specification (Resets) gives
what each does alone.

``fab_in_reset`` tells the fabric stop that this tile's core domain is in
reset. While it is high, the stop must discard the tile's outstanding read
data and responses, send it no data, responses, credits or snoops, and
restore its 8 command credits. Snoop responses that were due while it rose
are taken as NULL. The stop may send traffic again in the first cycle in
which ``fab_in_reset`` is low.

The local store must answer every read request at its fixed latency, which
must not exceed 4 cycles, and needs no reset of its own for the block.

Scan
====

The block has 16 scan chains with inputs and outputs on the west edge.
Chains 0 to 14 are clocked from the core tree and chain 15 from the AXI tree.
For shift, set ``test_mode`` high, which selects ``scan_clk`` at the root of
both trees, and ``scan_en`` high, which also opens every clock gate. The
chains are stitched after placement, so the netlist of each revision lists
their order and length. At the block level only the shift mode is timed.

Power
=====

The supply pins ``VDD`` and ``VSS`` are on M9 across the top of the block. M8
and M9 inside the block carry power only, and signals stay on M1 to M7. Do
not route tile signals over the block. Connect the tile's grid to the M9
pins along their whole length. The specification's static IR-drop limit of
2% per rail is met inside the block from its M9 pins, so the drop of the
tile's grid up to those pins adds to it and must be budgeted by the tile.

The ninth sign-off run of the base revision measured 258.3 mW at the
workload's activity (229.1 mW of it counted in the register files, from
their Liberty views and the specification's figures) and a static drop of
1.70% (11.9 mV) on the worst rail. The tile's grid may therefore drop at most
0.30% (1.9 mV) up to the block's pins for the 2% limit to hold from the
tile's supply. Both figures rest on the register files' abstract views and
are estimates. The eco revision's run in the same ``make signoff`` (see Revisions)
measured 258.4 mW and the same 1.70% drop; its layout holds 107,951 cells against the
base's 107,747 and keeps the base's grid.

Revisions
=========

The block is specified in two revisions: ``base``, and ``eco``, which adds the
protection window of the late change (the interface specification of the eco
revision, Late change). The ``eco`` revision is made on the routed base
database by an ECO, so that it keeps the same pins, outline, macros, clock
tree and power grid and can be swapped in without changing the tile floorplan
or its grid. With ``ATOMIC_CONTROL`` [7:4] at 0, its reset value, the ``eco``
revision is specified to behave as the base revision at every port. Its
synthesized netlist, with the window's new registers held at zero, was proved
equal to the base netlist at 25,102 of 25,105 endpoints, none found different
and three left undecided.

Both revisions have a layout and views. The ECO adds 216 cells and resizes 34
of the routed base (250 against the specification's limit of 250) and moves
20. Both revisions are signed off by one whole run of the sign-off command
each, made by one ``make signoff``. The project's README states where each revision stands.

Take ``base`` while the fabric does not accept RETRY in answer to a snoop of a
lock line. Take ``eco`` once it does: every snoop response of RETRY makes the
fabric send that snoop's request again, as for any other RETRY. Software then
chooses the window length at run time through ``ATOMIC_CONTROL`` [7:4].

Hand-off views
==============

Every view below is built by the Makefile from the routed database of its
revision: ``make views`` writes those of the base revision to
``build/views``, and ``make eco-views`` writes those of the eco revision to
``build/eco/views``, each corner in a session of its own as for the base.

=================== ==========================================================================
View                Contents
=================== ==========================================================================
GDS                 Full layout with the standard cells merged in; the register files are
                    left as empty cells with their names (see below)
Netlist             Verilog gate-level netlist after routing, with scan chains and clock tree
SPEF                Parasitics extracted from the routed database at the slow, typical and
                    fast corners, each in a session of its own (the kit has one set of
                    extraction rules, so the three files hold the same values)
LEF abstract        Outline, pins with layers, supply pins on M9, blockages on M1 to M9
Liberty             Timing model of the block at the slow corner (setup), the typical corner
                    and the fast corner (hold), each written in a session with that corner
                    alone, from constraints without the input driving cell, so the clock
                    port's driver is not counted into every arc
SDC                 Constraints of the functional and shift modes, one file each, written
                    by the timer from the routed database after the clock tree. Clocks are
                    propagated, and every port budget counts from the clock pin of one
                    register of its clock (-reference_pin), behind no clock gate, whose
                    early and late arrivals lie nearest the clock's mean early and late
                    arrivals at every corner, each corner read alone. The files are plain
                    SDC in ps and fF and need only the netlist, the libraries and the SPEF;
                    read so, they give each clock's worst slack within 3 ps (functional)
                    and 10 ps (shift) of the committed constraints read after the tree
=================== ==========================================================================

A timer that reads the kit's clock-gate Liberty as it is passes no rising edge
through a gate whose test enable is held at 1, so in shift mode it leaves the
registers behind the gates untimed. The ports stay timed, because each budget
counts from an ungated register.

Register files
==============

The 34 register files are the kit's abstract macros: a LEF, a Liberty view at
one typical corner, which sign-off uses at every corner with a 10% derate, and
no layout. Their GDS is not delivered, so the GDS holds an empty cell for
each. Every timing, power and IR-drop figure that includes them is therefore
an estimate, and the tile must take the register files' final views from the
memory supplier.

The project's README states whether each revision has passed sign-off.
