First route
===========

The flow was run from the floorplan through the clock tree, routing and the
final database on the pipelined 96-tracker netlist (74,343 cells as
synthesized). The clock tree stage builds the core and AXI trees, hangs the
register files on the register tree, and repairs setup and hold at the SS and FF
corners. The route stage repairs again on the global routes and routes on M2 to
M7. The final stage adds fill, connects every supply pin, extracts the wires and
times both corners.

.. image:: 2026-12-20-first-route.png
   :alt: Register files, cells and clock wires of the routed layout

Results
-------

The figures are those of the final database, with extracted parasitics, 5% OCV
and the uncertainties of the functional constraints.

======================================  ==================
Figure                                  Final run
======================================  ==================
Setup WNS / TNS, ``func``, SS (ps)      +32.4 / 0
Hold WNS / TNS, ``func``, SS (ps)       +19.4 / 0
Setup WNS / TNS, ``func``, FF (ps)      +280.0 / 0
Hold WNS / TNS, ``func``, FF (ps)       +5.1 / 0
Global-route overflow                   0
Router violations                       0
Cells (taps and fill left out)          94,545
Utilization (fill left out)             67.40%
SLVT share of cells                     8.0%
Core clock insertion delay, SS (ps)     374 to 423
Core clock skew, SS (ps)                48.6
AXI clock insertion delay, SS (ps)      509 to 513
======================================  ==================

The clock figures come from ``make clock-report`` on the extracted wires and
count every register and register-file clock pin. The AXI divider is left out
of the core skew, because it is clocked early on purpose.

Router violations
-----------------

The first route left 1,921 markers, almost all on M4 at the pin edges of six
register files. Their wires overshot the pins into the macros' M4 supply
stripes, which start 48 nm behind the pins::

    Short net:_019395_ net:VDD 81.4180 60.5280 81.4330 60.5520 M4
    Metal Spacing net:_019395_ inst:u_read_buffer/g_lane[1].g_bank[0]... 81.4330 60.5280 M4

Each such net runs from a pin to a cell on the far side of its own macro. The
router dropped a via from M5 straight onto the pin and climbed over the macro,
and the via's M4 enclosure reached the stripe. Pins whose cells stand in the
channel in front of them were entered on M4 from outside and stayed clean. The
route stage now puts a V4 and M5 obstruction along every pin edge, 0.1 um
inside the macro and 0.02 um outside, so each pin is entered on M4 from the
channel.

The steps below were judged by the markers that detailed routing left, which
took about two minutes a run. Padding the read-buffer cells, turning the east
macro of each pair by R180 (1,244) and holding back M4 and M5 beside the pin
edges in global routing (1,234) moved the count by less than the spread between
runs, and were dropped. The quarter held back on every layer was kept.

======================================================  ===========
Change                                                  Markers
======================================================  ===========
Plan floorplan, 1.5 um halo                             1,921
3.0 um halo, lane 0's lower pairs spread to 12.7 um     1,358
Read-buffer cells padded by 2 sites                     1,567
The same, a quarter of every layer held back            1,214
Vias kept off the register-file pin edges               6
Macro rows lifted 0.192 um off the row below            0
======================================================  ===========

The six markers that were left sat where a pin at the foot of an upper-row
macro lay one M4 track above the obstruction of the macro below. The rows now
stand four M4 tracks apart.

Clock tree
----------

The tree builder started the AXI tree from the divider as a leaf of the core
tree, so AXI registers were clocked about 370 ps after the core registers at
placement. The path from ``u_axi_slave/wready_q`` to ``scan_out[15]``, which the
functional constraints time against ``core_clk``, then missed setup by 86.0 ps,
and every crossing needed hold buffers. The divider is now clocked from the
level of the core tree that lines the two trees up, and its data loads get a
net of their own so that hold repair can pad them. On the routed layout the
AXI registers still come 122 ps after the core mean at SS.

===================================  ==============  ==============
Clock tree stage, SS (ps)            Divider a leaf  Divider moved
===================================  ==============  ==============
Setup WNS                            -86.0           +18.1
Hold WNS                             +24.8           +20.9
===================================  ==============  ==============

The first column is the run with the 3.0 um halo, the second the final run.
Hold repair adds 9,503 buffers over both stages, mostly between neighbours on a scan
chain and behind input ports, because the ports' minimum delays count from the
mean clock arrival and the tree's 5% early derate lies against them.

Sign-off
--------

The sign-off command was run on the final DEF with the placement, grid, macro,
electrical, slack, routing and clock checks::

    PASS  placement    4 of 4 items passed
    PASS  grid         7 of 7 items passed
    PASS  macros       15 of 15 items passed
    FAIL  electrical   10 of 13 items passed
            fail slew/func/SS: 2 pins over; worst u_core_clock_mux/u_mux/A2 0.3802 ns (at most 0.32)
            fail port_buffers: 64 ports meet logic with no buffer or pad between
    FAIL  slack        30 of 36 items passed
            fail hold/shift/SS: -0.27582 ns, ... 505 of 39085 endpoints miss
            fail output_hold/shift/SS: -0.14984 ns, u_axi_slave/bvalid_q to s_axi_bvalid
    PASS  routing      6 of 6 items passed

Every functional item passed at SS, TT and FF. The tree builder moves the core
clock mux to the middle of its registers and leaves the mux's select inverter at
the west edge, which explains the slew, and no step buffered the ports. Both now
have a step in the flow. The shift mode clocks the AXI tree straight from
``scan_clk``, about 180 ps ahead of the core tree, so the crossings from the AXI
slave into the proxy queue miss hold there. The flow repairs the functional mode
only, and a trial of hold repair in both modes found 6,708 ends to pad and was
stopped.

Newest netlist
--------------

The chain was run once more on the netlist of the pipelined RTL at commit
d55fd02 (78,271 cells as synthesized), with the ports buffered and the select
inverters beside their muxes. In that run the inverter on the ``scan_clk`` path
was moved as well, which the committed script no longer does. Routing closed
again with no violation, but two functional ends miss::

    final: setup SS WNS -0.6 ps, TNS -1.1 ps
    final: hold FF WNS -2.9 ps, TNS -10.1 ps
    final: hold shift_SS WNS -440.8 ps, TNS -353804.4 ps

The tree had 54 leaf buffers in its ungated part, against 219 before, so the
register files were hung from leaves up to tens of microns away. They are
clocked at 478 to 552 ps at SS, against a register mean of 394 ps, and the core
skew over registers and register files comes to 208 ps. Hanging them from a
tree net near each macro is the next change.

==========================================  ==============  ==============
Figure                                      74,343 cells    78,271 cells
==========================================  ==============  ==============
Setup WNS, ``func``, SS / FF (ps)           +32.4 / +280.0  -0.6 / +273.4
Hold WNS, ``func``, SS / FF (ps)            +19.4 / +5.1    +16.6 / -2.9
Hold WNS, ``shift``, SS / FF (ps)           not timed       -440.8 / -241.5
Router violations                           0               0
Cells as placed at the end                  94,545          107,836
Utilization                                 67.40%          69.71%
==========================================  ==============  ==============

Not checked
-----------

The shift mode was timed by the flow but not repaired. Sign-off was run on the
first netlist only, and its clock check had not finished when this record was
written. The register files have no GDS, so
the stream holds them as empty cells, and DRC and LVS were not run. Static IR
drop, antennas and power were not measured. The clock report fails its own
limit of 40 ps of core skew at SS. The netlist was not proved equal to the RTL
after layout.
