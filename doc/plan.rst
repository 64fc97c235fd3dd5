================
Sunward-MFC plan
================

The Sunward-MFC is the memory flow controller of one tile of a 64-tile
coherent many-core. It takes get and put commands from the tile core and from
remote tiles, splits them into 128-byte line requests on the coherent fabric,
moves the data between the fabric stop to the north and the local store to the
south, and answers the fabric's snoops. An atomic unit holds eight lines and
one reservation for the lock-line commands. The block is hardened flat in
ASAP7 at 1.05 GHz. At its chosen size of 96 line trackers it has about 88,000
standard cells as placed and 34 SRAM macros. Everything visible at the ports
and registers is specified in the interface specification. This plan covers
how the block is built.

Units
=====

=============================== ========================================================================================= ===========
Unit                            Job                                                                                       Macros
=============================== ========================================================================================= ===========
Command queue                   32 core commands of 128 bits, valid/ready                                                 3 x 32x46
AXI slave and registers         AXI4-Lite slave, proxy staging and claim, tag status, atomic control, error status        none
Proxy queue                     16 remote commands (rows 16 to 31 unused)                                                 3 x 32x46
Command unit                    Intake of both queues, fence check, 64 command slots, completion                          none
List unit                       Stages 128 list elements of 8 bytes from local store                                      1 x 128x64
Splitter                        Two sequencers (gets and puts), each able to produce a line request a cycle               none
Outbound queue                  64 line requests waiting for a tracker and a credit, 32 for gets and 32 for puts          1 x 64x64
Tracker file, compare part      T line addresses, kinds and states, with the hazard compare and both snoop compares       none
Tracker file, payload part      Command slot, local-store line and byte range of each tracker                             none
Snoop unit                      Two snoop pipelines with a fixed response latency                                         none
Atomic unit                     Eight line tags with state and LRU, one reservation, rows of line x 4 + beat              6 x 32x46
Read buffer                     Get data by tracker index, 4 lanes of 64 bits with T / 32 macros each                     12 x 128x64
Put buffer                      64 lines, 4 lanes x 2 macros                                                              8 x 128x64
Fabric and local-store ports    Port registers at the north and south edges, credits, fixed-latency slots                 none
=============================== ========================================================================================= ===========

In the read buffer the word address is line x 4 + beat and the macro within a
lane is line / 32. Each half of the outbound queue has its own issue slot, so
a get waiting for a tracker or a credit never holds back a put, and the other
way round. A command holds one of the 64 command slots from its intake until
it completes. GETLLARs and PUTLLCs of the two sources leave the command intake
in the order they were accepted, and a GETLLAR waits at the intake until every
PUTLLC that left the intake before it has been decided in an issue slot of the
outbound queue. The six atomic macros give 6 x 46 = 276 bits a row for the
256 data bits of a beat. The command queue and proxy queue macros give 138
bits a row for the 128-bit command.

Pipelines
=========

Cycles are counted at the pins. Every SRAM read is registered beside the
macro before any logic, because the macro's 218 ps clock-to-output leaves too
little of the cycle for a further path.

Get
---

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     Last beat of the line at the north pins
1     North register
2     Read buffer write of the last beat
3-5   Tracker payload lookup (local-store line, byte range), tracker released
6-9   Read buffer reads of beats 0 to 3 (one per edge)
7     Lane register of beat 0
8     South register, first ``ls_wr`` beat at the south pins
===== ==========================================================================

Put
---

===== ==========================================================================
Cycle Step
===== ==========================================================================
0     ``ls_rd_data`` of beat 0 at the south pins
1     South register
2-5   Put buffer writes of beats 0 to 3
6-9   Put buffer reads of beats 0 to 3
7     Lane register of beat 0
8     North register, WRITE and ``fab_wr`` beat 0 at the north pins
===== ==========================================================================

The tracker and the credit of a put line are reserved before its first
``ls_rd`` request, so that the WRITE can leave in its fixed slot.

Snoop
-----

===== ============================================================================================
Cycle Step
===== ============================================================================================
0     Snoop address at the north pins
1     Snoop register, broadcast to every tracker and the eight atomic tags, reservation compare
2     Match registers
3     Reduce, update atomic line state
4     Response register
5     Response at the north pins
===== ============================================================================================

The reservation compare and the loss decision complete in cycle 1, against
the registered snoop address and any conditional put decided in the same
cycle. This is the one deliberate single-cycle loop in the design.

Throughput
==========

Each direction must carry one line every 4 cycles at once. Let R be the
fabric round trip, from a command at the north pins to its last data beat or
its DONE. A tracker is held for R plus an overhead h. A get tracker is held
from its issue until its last beat is registered and its local-store line has
moved into the retire pipeline, so h_get is about 3. A put tracker is held
from its first local-store read request, through the 2 cycles of local-store
latency and the 8 cycles of the put pipeline, until DONE, so h_put is about
12.

At one line every 4 cycles per direction, the trackers in use are
(R + h_get) / 4 + (R + h_put) / 4, so full rate needs::

    2R + h_get + h_put <= 4 x T

The plan budgets h_get + h_put <= 16, which allows R <= 2 x T - 8. At T = 96
this is R = 184 cycles, the round trip at which the workload runs, and the
estimated overheads (15 cycles) leave one quarter of a tracker spare there.

The trackers bound the rate only for commands of many lines. A command of one
line holds a command slot for a little more than R, and the 64 slots are
shared by both directions, so one-line commands at full rate need R plus that
overhead to stay within 128 cycles. The slots, not the trackers, then set the
limit.
The fabric's minimum round trip is 16 cycles, so a released read-buffer line
has been read out (cycle 9) before a new line can arrive for its index.

The other resources at full rate:

================================ ========================================================== ===========
Resource                         Use at one line every 4 cycles per direction                Load
================================ ========================================================== ===========
Put buffer, 64 lines             Held about 14 cycles a line (read request to last readout)  4 lines
Fabric command channel           One READ and one WRITE per 4 cycles                         50%
Command credits, 8               Two commands per 4 cycles, so 8 credits cover 16 cycles     7-cycle return asked
Read buffer, 1R1W                One beat written and one read per cycle at most            100% peak
Local-store read port            Four put beats per 4 cycles                                 100%
================================ ========================================================== ===========

A put takes its credit at its first local-store read request, well before its
WRITE is at the pins, so each credit must come back within 7 cycles of its
command (interface specification, Performance). A put buffer line is released
once the fourth beat of its WRITE has been read out, so a retried WRITE reads
local store again. The local-store read port is
full with puts alone, so the full rate holds for plain gets and puts, and a
put list gives up one read beat per four list elements.

Memories
========

All macros are 1R1W register files on the core clock, used only through the
SRAM wrapper. Figures below that rest on the abstract macro views are
estimates.

================== ============= ===== ========== ===================================================
Macro              Size (um)     Count Area (um2) Served unit
================== ============= ===== ========== ===================================================
fakeregfile_128x64 8.36 x 33.6   21    5,899      Read buffer (12), put buffer (8), list unit (1)
fakeregfile_64x64  8.36 x 28.0   1     234        Outbound queue
fakeregfile_32x46  6.08 x 16.8   12    1,226      Command queue (3), proxy queue (3), atomic unit (6)
Total                            34    7,359
================== ============= ===== ========== ===================================================

The read buffer has T / 32 macros a lane, so the count is 30 at T = 64, 34 at
96, 38 at 128 and 42 at 160.

Size parameter
==============

``LINE_TRACKERS`` (T) accepts 64, 96, 128 and 160. The first synthesis counted
the cells, and T was then set, within that range, to the value that comes
nearest 85,000 cells as placed. Both sizes were synthesized from the same RTL
and script, and the 128-tracker netlist was also placed with scan flops, which
grew it by 12%. The 96-tracker figure as placed applies that growth.

======== =========== ====== ====== =============== ==================
T        Synthesized Flops  Macros Cell area (um2) As placed
======== =========== ====== ====== =============== ==================
128      88,558      20,129 38     12,963          99,198 (placed)
96       77,510      18,124 34     11,294          about 86,800
======== =========== ====== ====== =============== ==================

T is therefore 96, and the workload runs at R = 2 x 96 - 8 = 184. Only about
2,000 flops and 11,000 cells follow T, because the 256-bit data paths, the
queues and the port registers do not scale with it. The plan's estimate of
78,500 cells at 128 was low by about a fifth. The floorplan below is drawn for
96. At 160 the fifth read-buffer macro of each lane would stand in the lower
macro row, because 20 macros do not fit the upper row.

Clocking
========

``core_clk`` on port ``clk`` has a period of 952 ps. ``axi_clk`` is
``core_clk`` divided by 2 by a synchronous divider register, so the two clocks
have a fixed phase and there is no asynchronous crossing in the functional
mode. The divider runs free: a phase register on the core tree toggles every
cycle, and the divider register, clocked ahead to line up the ``axi_clk``
tree, follows it one cycle later. ``axi_phase`` is the phase register, and
marks the core cycle that ends in an ``axi_clk`` rising edge, so that the AXI4-Lite master outside stays
synchronous. A pulse from the core domain to the AXI domain is stretched until
an ``axi_clk`` edge takes it, and a pulse into the core domain lasts exactly
one core cycle. Registers of either domain that the other samples change only
at core edges where ``axi_clk`` does not rise, so that a zero-delay simulation,
in which the divided clock rises a few deltas after ``clk``, sees what the
hardware sees.

In scan shift, ``test_mode`` selects ``scan_clk`` (10 ns) at the root of both
trees through the clock-mux wrappers ``u_core_clock_mux`` and
``u_axi_clock_mux``, and ``scan_en`` opens every clock gate. Clock gates sit
on tracker entries, queue staging registers and buffer data-path registers.

Clock tree
----------

The tree builder makes the ``core_clk`` and ``axi_clk`` trees from the mux
outputs. Before the tree is built, each register file gets a buffer of its
own beside its clock pins, fed from the core root, so the builder times the
register file behind that buffer as one of the tree's sinks and balances it
with the registers. Left on the root as sinks, the register files would get a
tree of their own, clocked well ahead of the registers; hung on the finished
tree instead, their buffers loaded its branch nets and put whole branches of
registers 40 to 60 ps behind the rest.
The divider register is clocked from the level of the core
tree that lines the ``axi_clk`` registers up with the ``core_clk`` registers.

The skew aim follows from the port budgets. Sign-off counts every port budget
from the mean clock arrival at the port registers and allows each port
register 5% of the period (47.6 ps) from that mean. A tree whose registers and
register files all lie within a 40 ps window keeps every port register inside
that limit whatever the mean, with 7.6 ps to spare. The same 40 ps is 4.2% of
the period against the setup budgets, and on the shortest paths it is what
hold repair must pad at most, on top of the 8 ps hold uncertainty. The aim of
450 ps of insertion delay keeps the tree's share of OCV (5% of the insertion
delay on the unshared part) under about 20 ps. The tree builder is given a
skew bound of 25 ps, because routing and extraction widen the spread at SS by
10 to 13 ps over the builder's bound, and the routed tree must stay inside
the 40 ps aim.

Repair margins
--------------

Setup repair on the global routes keeps 40 ps of margin, because detailed
routing and extraction took up to 27 ps from a path's global-route slack.
Hold repair there keeps 15 ps at both corners. A last repair then runs on the
routed database: the wires are extracted, setup is repaired to 10 ps and hold
to 10 ps on those parasitics with every unchanged cell locked in place, and
only the nets of new and resized cells are routed again. The flow then times
each corner in a session of its own on the final extraction, as sign-off
does. Fast-corner hold kept 10 ps there and read within 1.5 ps of sign-off in
earlier runs, so it stays positive at sign-off.

Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the AXI domain. Both
are synchronous and active low, registered at the west edge, and distributed
by a replicated register tree to the leaves. ``fab_in_reset`` is driven from
the same tree level as the core-domain leaves, so it falls in the cycle in
which the core domain starts normal work. ASAP7 scan flops have no
asynchronous reset, which the synchronous resets allow for. Only pure data
behind a valid bit is left without reset. What each reset alone does is
specified in the interface specification (Resets).

Floorplan
=========

Die size
--------

The outline was sized once, from the frozen netlist after the scan swap, at
62% utilization and an aspect ratio of 1.4:1, with the long edges north and
south. Utilization counts the standard cells of that netlist, the tap cells
and the macros over the core area. The core edges are rounded to the
placement grid, and the die adds a 1.08 um margin on each side. The
floorplan script takes the core as fixed settings (``CORE_WIDTH`` and
``CORE_HEIGHT``), prints the starting utilization that they give the netlist
it reads, and stops if that is more than 3 points over 62%. The late change
keeps this outline, with the pins, macros and grid.

=================================== ==========================
Item                                Value
=================================== ==========================
Standard cells, with scan flops     13,104.7 um2
Tap cells                           116.1 um2
34 macros                           7,358.6 um2
Total at 62.0%                      20,579.4 / 0.62 = 33,193 um2
Core                                216.000 x 153.630 um (569 rows)
Die                                 218.160 x 155.790 um (1.400:1), 33,987.1 um2
=================================== ==========================

The die area is within the specification's goal of 34,000 um2.

Bands and lanes
---------------

The data flows from north to south, so the core is three horizontal bands
sliced across the width into four 64-bit lanes. Bit i of every 256-bit bus
has its pins above and below lane i / 64, which is 54.0 um wide.

============= =========== =====================================================================================================
Band          Height (um) Contents
============= =========== =====================================================================================================
North         69.42       Fabric and snoop port registers along the edge, snoop pipelines at the centre, tracker compare part across the band, atomic unit and its 6 macros at the north-east, command queue macros and intake at the north-west
Macro field   67.20       Upper row: read buffer, 3 macros a lane. Lower row: put buffer, 2 macros a lane, list and outbound macros at the west end, lane data registers and the tracker payload part in the spare width
South         17.01       Local-store port registers along the edge, proxy queue macros and the AXI slave at the south-west
============= =========== =====================================================================================================

The macro field is two rows of 33.6 um macros, one on top of the other. The
south band is as tall as a proxy-queue macro (63 rows), so the lower macro row
sits on it without short rows. The tracker payload sits in the lower row
because the north band would otherwise start near 70% density and reach about
80% after repair.

Macro rows
----------

Macros keep R0 or MY and never turn by a quarter, because their pins are M4
shapes on one long edge. They stand in back-to-back pairs, so every pin edge
faces a channel of at least 6 um, which also carries that lane's north-south
wires. M5 and M7 cross the macros, which block M1 to M4 only.

=========== ================= =================== ===================================================
Row         Macros at T = 96  Macro width (um)    Channels (um)
=========== ================= =================== ===================================================
Upper       12 in 6 pairs     6 x 16.72 = 100.3   14.46 in lanes 0 and 3, 19.28 in lanes 1 and 2
Lower       10 in 5 pairs     5 x 16.72 = 83.6    13.07 at the west end, 18.64 in lanes 1 to 3
=========== ================= =================== ===================================================

Each lane of the read buffer has three macros, so one pair stands within the
lane and the odd macro pairs with its neighbour across a lane boundary: the
odd macros of lanes 0 and 1 stand back to back on the boundary between them,
and so do those of lanes 2 and 3. The lower row holds the list and outbound
macros and the put-buffer pair of lane 0 in lane 0, and one put-buffer pair
in each other lane. The wide channels of the lower row take the payload and
the lane registers. The area beside the atomic macros and the snoop response
registers is placed at lower density, for the late change.

Pins
----

=========== ====== ====================================================================
Edge        Pins   Ports
=========== ====== ====================================================================
North       711    ``fab_*``, ``snp_*``, ``fab_in_reset``
South       573    ``ls_*``
West        276    ``cmd_*`` in the upper third, clocks, resets, ``axi_phase`` and scan in the middle, ``s_axi_*`` in the lower third
=========== ====== ====================================================================

Signal pins on the north and south edges are on M5, and on the west edge on
M4. The north edge gives about 0.30 um of edge per pin, which is 6 M5 tracks
at 48 nm.

Power grid
----------

The standard-cell rows have M1 and M2 rails. Straps on M5 and M6 (5.4 um
pitch a net) cover the whole core and the macros, and reach the macros' M4
supply stripes from M5, with extra M5 straps at 1.35 um over each macro. M7
straps run at 5.4 um, and M8 and M9, which carry power only, at 10.8 um. The
block's supply pins are on M9: each M9 strap's pin is split into 10.8 um
segments (300 a rail), so that the parent grid's connection points, and the
feed of the static drop analysis, spread over the whole core. Signals route on M1
to M7. Static IR drop must stay within 2% per rail (12.6 mV at 0.63 V). The
macros draw 21 x 1.2 + 1 x 1.2 + 12 x 0.5 = 32.4 mW in the analysis, and the
cells draw what the workload's activity gives.

Timing budget
=============

Budgets hold at SS, 0.63 V, 100 C, with 5% OCV, 30 ps setup and 8 ps hold
uncertainty, and hold also at FF. Every port is registered at its edge, so the
time left inside is the period less the external delay and the setup
uncertainty.

=============================== ============ ============== ============
Interface                       External     Inside (in)    Inside (out)
=============================== ============ ============== ============
Fabric data and command         400 / 400 ps 522 ps         522 ps
Snoop address in, response out  430 / 380 ps 492 ps         542 ps
Local store                     340 / 360 ps 582 ps         562 ps
Core command                    450 / 450 ps 472 ps         472 ps
AXI4-Lite (1,905 ps period)     950 ps       925 ps         925 ps
=============================== ============ ============== ============

Every inside budget is at least 470 ps for the wire from the pin and the
register, so the port registers stand at their pins. The macros' 218 ps
clock-to-output, derated 10% to 240 ps at sign-off, goes straight into a
register beside the macro.

The snoop broadcast is a buffered tree from the snoop register to every
tracker and the eight atomic tags, with the whole of cycle 1 for the fan-out
and the 41-bit compares (about 450 ps estimated). The reservation loop (tag
compare, loss decision and the same-cycle conditional put) is about 400 ps.
Paths between ``core_clk`` and ``axi_clk`` are timed as single core cycles,
which the fixed phase allows, so no exception is needed there.

Placed timing, with scan flops, clock gates, OCV and uncertainty, must be
within 5% of the period (48 ps) at the slow corner before routing starts.

Test structures
===============

Full scan runs on 16 chains. Chains 0 to 14 are in the core domain and chain
15 in the AXI domain, so no chain crosses clock trees. The chains are
stitched by location after the first global placement. At T = 96 each core
chain has about 1,190 flops and the AXI chain about 290, so a load takes
about 12 us at the 100 MHz shift clock. Every clock gate is an ICG behind
the clock-gate wrapper with its test enable on ``scan_en``. The scan ports
stand in the RTL with outputs tied low and are listed as inserted.

Verification
============

The protocol models, the testbench runs and what each covers are described in
the verification document. The fixed latencies are assertions in every run.
Own scripts cover a scan shift through every chain, a four-state run with no
unknown control output after reset, the SLVT share, utilization and the
floorplan targets.

Late change
===========

The late change adds the protection window of the Type 0A machine (the
presentation on RISC-V LR/SC forward progress, Part III, "Type 0A:
'eliminating' the losing HART copies"). Once a GETLLAR holds its line
exclusive, snooped writes to the line are answered RETRY until the
conditional put, or until a count loaded from ``ATOMIC_CONTROL`` [7:4] has run
out. A count of zero keeps the base behaviour. It awaits the fabric team's approval
of RETRY on lock-line snoops, so both revisions ship.

The base revision already has the RETRY code, the stored field and the space
beside the atomic macros. The change is about 80 gates and a 4-bit counter on
the snoop response path, checked in the existing reservation stage, because
the snoop pipeline has no spare cycle. The counter drops by the number of
snoops retried in a cycle and stops at zero.

The change is a script on the routed base database. Macros, pins, clock tree
and power grid stay frozen, at most 250 cells may be added or resized and at
most 250 moved, and new flops join existing clock leaves and scan chains. The
script reports its added and moved counts against those limits, its netlist
is proved equivalent to the changed RTL, and it is signed off to the same
targets as the base.

The frozen RTL, bench and documents are never edited for the change. Its RTL,
its revision of the interface specification and its bench cases are patches in
``eco/``, one file for each kind. ``make eco-tree`` copies the frozen sources
into ``build/eco/tree``, applies every patch there in name order and stops if
one does not apply exactly. It also writes ``build/eco/design.json``, whose
source, bench and constraint paths point into that tree, so that you can run
the sign-off command on the eco revision from the project root. ``make
eco-synth`` and ``make eco-equiv`` run the base synthesis and equivalence
rules inside the patched tree, keyed on its content, and leave the netlist in
``build/eco/synth``.

Note that the base netlist has no core-domain copy of the window field,
because synthesis removes that register while nothing reads it. The layout
change therefore adds 16 flops: the counter, the one-hot window line and that
copy. The window line keeps the count on the line that loaded it and that line
out of replacement, and the window stays open through a passed PUTLLC's
write-through, because a writer held off by the window would otherwise return
just after the decision and fail it.

The base was synthesized flat, so its logic after a changed signal mostly
reads a merged form of that signal's inputs, and a copy of each changed
endpoint's eco cone would be far over the limit. The eco RTL is therefore
written so that the change acts at a few signals that the routed netlist
carries as nets, and marks them keep: the matches of the snooped line with
the held lines and with the issue slots' lines, the reserved-line term of a
snooped WRITE, each line's load of a new tag and whether a fill can be placed.
The replacement itself stays the base revision's, and the window line is
swapped out of its choice. ``make
eco-patch`` moves the loads of each routed net that carries such a signal's
base function to a copy of its eco logic. The equivalence checker proves the
patched netlist equal to the eco netlist, with registers paired, before ``make
eco-patch`` keeps the patch.

The compares of a snooped line with the held lines, the issue slots' lines and
the reserved line arrive late in the cycle, and the base closed their paths
with about 80 to 150 ps to spare at the slow corner. So each of these signals
takes a retried snoop out one gate after its base function, by a term that
registers alone decide. As the window line is one-hot, the window is taken as
live line by line (open, the window line, and held), without first reducing it
over the lines: a line's match drops a snooped WRITE where the window is live
at that line, the issue slots' matches drop it by the registered compares of
each slot's line with the tag of the line where the window is live, and the
reserved-line WRITE drops it while the window is open and its line held. In
the replacement, each line's load of a new tag is the base revision's load, or
in its place the other old line's where the window line would be replaced,
chosen one gate after the base load; and whether a fill waits (no free line
and no old line but the window line) is found from the line sets beside the
base choice. The events that close the window late in the cycle (a failing
PUTLLC, a PUTLLUC of the reserved line, a hit that reserves another line) clear
the count in the last gate before its register. In the ECO, the new gates
start as SLVT cells of the size that synthesis chose, new flops with more than
four loads take the x4 scan flop, and the repair sizes from there. The
properties of the design that this form of the RTL relies on are held by a
checker in the eco bench, as the verification document describes.
