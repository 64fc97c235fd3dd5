Closure of the base revision: flow changes
==========================================

The second sign-off run left one failing check of the design's own (the
``axi_phase`` port register) and three weak spots in the flow: the register
files' clock balance changed from build to build, the flow's final report
timed both corners in one session and read fast-corner hold 1.5 ps away from
sign-off, and the last setup and hold misses had no repair on the routed
database. These runs took the flow to the layout of the third and fourth
sign-off runs. Every build ran at 8 threads.

Port register of ``axi_phase``
------------------------------

The clocks check of the second run read ``port_skew/func/SS/core_clk: 0.27184
ns (at most 0.0476), u_clock_divider/axi_clock_q$_DFF_P_/CLK at 0.06894, mean
0.3408``. The divider register is clocked early on purpose, and it drove the
``axi_phase`` output through a gate. Commit ``f898aa0`` registers the flag on
the core tree, one cycle ahead, from the same pin sample and divider state.
The bench's new ``axi_phase`` monitor passes on it, and fails on copies of the
RTL in which the flag is inverted or a cycle late.

Outline
-------

The core is now the fixed setting 216.000 x 153.630 um (die 218.160 x
155.790 um, 33,987.1 um2), which the floorplan of the frozen netlist gave at
62% and 1.4:1. The netlist with the ``axi_phase`` register starts at 62.1%.

Clock tree and repair
---------------------

The first build of ``f898aa0`` met setup by -7.1 ps at SS in the old final
report. Its worst path ran from ``u_command_unit/intake_word_q[49]`` to
``intake_word_q[28]`` with the capture register clocked 59 ps before the
launch one, and its last gate (``OA331x1``, 10.8 fF, 131 ps of slew) had
been left at its smallest size. Global routing had read -40.8 ps before its
repair, and its 20 ps margin did not survive detailed routing.

Three changes followed, each judged on a full build:

- The register files' buffers now take both a tree net and a buffer size by
  query. The delay from each buffer's input to its register file's pins is
  measured at every size, and the pair nearest the register mean is taken.
  The register files' spread at the tree stage went from 47 ps (368.6 to
  415.9 ps) to 37 ps (361.4 to 398.2 ps). A trial that let the buffers reach
  80 um for earlier nets made it worse (377.5 to 432.8 ps), because the long
  input wires and the loads they add to the upper tree nets were not in the
  prediction, so the reach stays at 40 um.
- A repair stage on the routed database: extraction with the kit's via
  resistance (the technology LEF gives the cuts none), setup and hold repair to
  10 ps with every unchanged cell locked, slew and capacitance repair, and
  detailed routing of the touched nets only. On the build above it took setup
  from +0.2 to +14.3 ps and fast-corner hold from +10.2 to +12.9 ps in about
  five minutes.
- The final report times each corner in a session of its own. The views
  session now reads the same figures (setup +35.1 ps at SS, hold +13.4 ps at
  FF on ``50a1840``).

============================  ==========  ==========  ==========  ===========  ============
Build                         Setup SS    Hold FF     Cells       Core skew    AXI skew
============================  ==========  ==========  ==========  ===========  ============
``f898aa0``                   -7.1        +10.1       104,928     63.5         14.7
trial, no repair stage        +0.2        +10.2       106,443
``7386d3b``                   +35.5       +13.4       107,943     41.1         69.5
``50a1840``                   +35.1       +13.4       107,943     41.1         69.5
============================  ==========  ==========  ==========  ===========  ============

Slack in ps from the flow's final report (the first row from the old report
with both corners in one session), skew in ps from the own clock report at SS.

The repair stage's hold repair padded 4,618 endpoints that met hold by less
than the router's own allowance for coupling and variation, with 1,794 buffers,
although no endpoint failed. That costs area and power but no slack.

What is still open
------------------

The own clock report misses its 40 ps aim on both clocks. The core tree's
register files still reach 417.5 ps against registers from 376.4 ps, because
the nets within 40 um of some register files are not early enough. On the AXI
tree, one staging word's clock gate stands 17 um from its registers, and the
branch it drives arrives 60 ps after the other AXI registers. A trial that moved
every clock gate to the centre of its registers before the tree brought the
AXI skew to 6.5 ps, but the tree builder then rebuilt the core tree with 196
leaves instead of 365, and the register files came up to 478.3 ps (core skew
141.2 ps), so it was not taken. Both misses stand in ``signoff/pending``.
