Eighth sign-off run: register files balanced by the tree builder
=================================================================

The seventh run's base layout failed the port-register skew of the clocks
check, and its ECO missed its setup and size limits. This record covers the
clock-tree change that mends the first, the base layout built from it, the
ECO script changes on that layout, and the sign-off runs.

Clock tree
----------

On the layout of ``7be72bc`` the register files were hung on the finished
tree: each got a buffer beside its clock pins, fed from a tree net chosen by
query. Read on that layout (``clock_macro_buffer_*`` at SS, extracted), 13 of
the 34 register-file buffers hung on one branch net, driven by
``clkbuf_6_0__f__021028_`` (BUFx8), 55 to 149 um from its driver; the net
reached 87.6 fF and 156.5 ps of slew, and that branch's registers came about
70 ps behind the rest.

On the placed database of the same netlist, three states of the tree were
read at the tree stage (SS, estimated wires, core_clk registers only):

=====================================================  =========================  =========================
Tree                                                   Registers                  Register files
=====================================================  =========================  =========================
Tree builder's tree alone, register files off          337.1 to 358.5 ps          (not clocked)
Register files hung afterwards, at most two on a net,  340.2 to 396.9 ps          307.3 to 409.2 ps
overloaded tree buffers sized up (trial, not kept)     (1st to 99th percentile)
Each register file's buffer on the core root before    324.8 to 350.2 ps          325.3 to 349.0 ps
the tree (``6d2b29e``)
=====================================================  =========================  =========================

The tree builder's own tree spreads its registers over 21.4 ps; hanging the
register files afterwards, even spread over many nets, loaded the branch nets
near the register-file rows and put whole branches 40 to 60 ps late. With a
buffer of its own on the core root before the tree is built, each register
file is one of the tree's sinks, timed behind its buffer, and the builder
balances it with the registers. The query-based choice of net and size was
removed.

On the first layout of that change (``6d2b29e``) the own clock-slew check read
59.7 ps at TT on the AXI divider's clock pin, against the 60 ps that sign-off
allows: the net that lines the AXI tree up with the core tree was the core
root, whose mux stood 152 um from the divider, and one buffer beside the mux
drove the whole wire. ``884b4d2`` splits that wire by repeaters into lengths
of at most 80 um (one repeater here); the worst register clock-pin slew at TT
is then 33.6 ps.

Layouts
-------

=============  ===============================================  ========  ==========  ===============  =============  =================
Commit         Change                                           Cells     Setup, SS   Hold, SS / FF    Core skew,     Clock-pin slew,
                                                                          (flow)      (flow)           SS / FF (own)  TT (own)
=============  ===============================================  ========  ==========  ===============  =============  =================
``7be72bc``    seventh run's layout                             113,927   -0.9 ps     +35.2 / +12.5    166.1 / 110.5  47.2 ps
``6d2b29e``    register files on the root before the tree       111,766   +51.2 ps    +37.1 / +11.3    40.5 / 32.4    59.7 ps
``884b4d2``    the divider's clock wire repeated                113,353   +78.0 ps    +37.6 / +13.7    40.3 / 27.9    33.6 ps
=============  ===============================================  ========  ==========  ===============  =============  =================

The own clock report's core_clk skew at SS stays 0.3 ps over the flow's own
40 ps aim on ``884b4d2`` (register files at 327.5 to 359.8 ps, all clock pins
at 327.5 to 367.8 ps); the item is listed in ``signoff/pending``. Insertion
delay is 367.8 ps at SS against 450 ps.

Sign-off of the base revision
-----------------------------

A whole run of ``make signoff-base`` (``THREADS=8``, ``-j 8``, ``--record``) on
the layout of ``6d2b29e`` was stopped after its slack check failed only on a
pending row that no longer had anything under it (``mfc:slack:setup/func/SS``,
listed for the flow's own report on the layout of ``7be72bc``; that row is
removed, and the layout check now names its items ``layout-slack/...`` and
``layout-limits/...`` so that its rows no longer stand under a sign-off check).
A second whole run on the same layout was stopped when the divider's clock-pin
slew was read at 59.7 ps, which would leave no room at the limit of 60 ps.

The layout was built again from committed files on a new machine
(``make flow-gds views THREADS=8`` at ``ad03ba6``) and came out as before:
113,353 cells, flow setup +78.0 ps and hold +37.6 ps at SS, hold +13.7 ps at
FF. A whole run of ``make signoff-base`` on it, with three partial runs of the
eco revision beside it, ran the machine out of memory after its mutants
check (2,077 s), and the kernel stopped it; 23 checks had passed. The run was
made again at ``2bd73f9``, with one partial eco run beside it:

.. code-block:: text

   SIGNOFF PASS mfc-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1824 s
   PASS  clocks       13 of 13 items passed, 6098 s
   PASS  sdc          21 of 21 items passed, 6100 s
   PASS  goals        9 of 9 items passed, 0 s

Setup slack +87.2 ps at SS in ``func``, hold +36.6 ps at SS and +13.2 ps at
FF; port-register skew 13.7 ps (core_clk) and 6.2 ps (axi_clk) at SS against
47.6 ps and 95.2 ps; clock-pin slew 31.8 ps at TT; worst data slew 290.8 ps
against 320 ps; power 258.4 mW at the workload (229.2 mW in the register
files) and a static drop of 1.70% (11.9 mV) on VDD, both estimates resting on
the register files' abstract views. The run wrote its figures to
``runs/signoff.csv`` (``--record``).

Own checks of the same ``make signoff-base``: four-state, floorplan (21 of
21), the layout check (11 of 11 at SS and at FF), clock-pin slew at TT
(33.6 ps), SDC views (56 of 56), scan shift through all 16 chains (1,316
cycles), routed-netlist equivalence (EQUIVALENT, kept from the first run's own
checks, whose inputs had not changed), SLVT 8.80% and the mutant proof passed;
the clock report missed core_clk skew at SS (40.3 ps against the 40 ps aim),
which ``signoff/pending`` lists.

ECO of the eco revision
-----------------------

The ECO patch of the eco netlist against the routed base netlist was made
again for each base layout (219 cells: 203 gates and 16 flops; 14 cells
removed); each time the equivalence checker proved the patched netlist
EQUIVALENT to the eco netlist.

=========================================================  =============  ===========  ==============  ===============
ECO script (base layout)                                   Added +        Setup, SS    Setup, SS       Hold, FF
                                                           resized        (flow)       (sign-off)      (flow)
=========================================================  =============  ===========  ==============  ===============
``b0b088e`` on ``6d2b29e``                                 225 + 34       -9.6 ps      +5.1 ps         +11.3 ps
``6a2a2aa`` on ``6d2b29e``: hold padded only below the     219 + 29       -10.3 ps                     +11.3 ps
margin, base resizes given back where timing keeps
``6a2a2aa`` on ``884b4d2``                                 224 + 16       -40.0 ps                     +8.6 ps
trial: late new gates moved half way between their         222 + 16       -43.7 ps                     +8.6 ps
latest input's driver and their loads
trial: base gates within 10 ps of the worst path sized      224 + 40       -27.4 ps                     +8.6 ps
trial: and late new gates read ahead of base buffer        224 + 34       +2.7 ps                      +8.6 ps
chains
``aed7ccd``: and resizes given back down to 250 while      224 + 26       -2.3 ps      +15.9 ps        +8.6 ps
setup holds in the repair's session
=========================================================  =============  ===========  ==============  ===============

On ``884b4d2`` the worst paths run from ``u_atomic_unit/state_q[1][1]``
through the patch's gates into the base's fill-readiness logic and on to the
tracker entries' clock-gate enables, whose clock arrives about 170 ps before
the launch. The patch read the line state at the end of a base buffer chain
(a BUFx3 and two inverters, about 70 ps after the register), because the patch
prefers the net named as in the eco netlist. Reading it from the chain's first
net, a change of pins only that the routed-netlist equivalence covers, took
setup after the patch from -289.5 ps to -107.0 ps. The ECO script's own
setup count (1.1 ps in its repair session) and the flow's final report
(-2.3 ps) differ by the final extraction. The hold repair ran because the
worst hold slack (+8.6 ps at FF) lay below the 10 ps margin, and added 5
buffers.

The ECO of ``aed7ccd`` on ``884b4d2`` adds 224 cells and resizes 26 (250
against the limit of 250) and moves 44 (against 250). Its flow report reads
setup -2.3 ps at SS (one endpoint, TNS -2.3 ps), which the own layout check
fails and ``signoff/pending`` lists, hold +30.7 ps at SS and +8.6 ps at FF,
and +302.6 ps of setup at FF.

Constraints view
----------------

The own SDC view check (``make check-sdc-view``, ``make eco-check-sdc-view``)
failed on both layouts of ``884b4d2``: read alone in the plain timer, the view
gave axi_clk a worst setup slack at SS 3.4 ps above the committed SDC's (175.0
against 171.6 ps on the base, 174.9 against 171.5 ps on the ECO layout; the
check allows 3 ps in ``func``). Both worst paths run from the input
``s_axi_rready`` to ``u_axi_slave/rdata_q[14]``, and the two readings differ
only in the port's arrival, 3.42 ps earlier under the view: the view's
reference register ``u_axi_slave/proxy_lost_q[14]`` lay 0.7 ps from the
committed SDC's (``g_staging[2].word_q[29]``, behind a clock gate) by the
arrival midway between early and late, but its late arrival, from which a
setup budget counts, was 3.4 ps earlier. Since ``2bd73f9`` each clock's
reference is the ungated register whose early and late arrivals lie nearest
the clock's mean early and late arrivals at every corner, each corner read in
a session of its own. The views were built again from both layouts; the
base's axi_clk reference is ``u_axi_slave/proxy_error_q[4]`` (1.7 ps from the
means at most), its worst setup slack at SS reads 172.9 ps against 171.6 ps
(+1.3 ps), and every item of both checks passes (56 on each layout).
``make check-sdc-view-bad`` still fails each of its four bad views on its
own fault.

Sign-off of the eco revision
----------------------------

The first whole run of the base and three
partial runs of the eco revision side by side (``-j 8`` and three of
``-j 4``) ran the machine out of memory, and the kernel stopped the base
run. The eco revision was then judged by partial runs of the sign-off
command on the ECO layout of ``aed7ccd`` (each a run with ``--only``, so no
sign-off):

=========  ==================  =============================================================================
Run        Commit, cores       Checks (every one passed; n/a: not applicable)
=========  ==================  =============================================================================
timing     ``ad03ba6``, -j 4   slack 36/36, clocks 13/13, sdc 21/21, constrained 19/19, exceptions 3/3,
                               electrical 13/13, corners 11/11, parasitics 3/3 (3,945 s)
layout     ``ad03ba6``, -j 4   placement 4/4, structure 7/7, grid 7/7, crossings 2/2, equiv 6/6, lvs 7/7,
                               rtl 6/6, macros 15/15, routing 6/6, power 4/4, ir 2/2; antenna and rebuilt n/a
function   ``ad03ba6``, -j 4   lock 2/2, design 14/14, bench 16/16, coverage 4/4, mutants 2/2, gatesim 24/24,
                               drc 3/3, frozen 10/10, size 2/2, placement 4/4, goals 11/11; levels and faults
                               n/a (6,721 s)
=========  ==================  =============================================================================

Setup slack +15.9 ps at SS in ``func``, hold +29.3 ps at SS and +7.9 ps at
FF; port-register skew 16.7 ps (core_clk) and 6.3 ps (axi_clk) at SS;
clock-pin slew 45.4 ps at TT; power 258.5 mW and a static drop of 1.70%
(estimates); goals: 250 cells added or resized against 250, 44 moved.
The record check, which compares a whole run's figures with
``runs/signoff.csv``, was not run on the eco revision.

Own checks of the eco revision (``make eco-own-checks`` at ``ad03ba6``, and
``make eco-check-sdc-view`` again at ``2bd73f9`` on views built there):
four-state, the internal-checker bench runs (lock_line, hazards, random,
lock_window), clock-pin slew at TT (47.7 ps), scan shift through all 16
chains (1,318 cycles), routed-netlist equivalence (EQUIVALENT) and SLVT
8.95% passed, and the SDC views 56 of 56 at ``2bd73f9`` (at ``ad03ba6`` the
view check failed on axi_clk setup at SS, see Constraints view). The layout
check missed the flow's own setup figure at SS (-2.3 ps) and the clock report
core_clk skew at SS (40.3 ps); both are listed in ``signoff/pending``.


Whole run of the eco revision
-----------------------------

``make signoff-eco THREADS=8 SIGNOFF_ARGS=--record`` with the code and
constraints of ``2bd73f9`` rebuilt the eco revision's synthesis, patch, ECO
layout and views (the same layout as above) and ran the sign-off command on
it:

.. code-block:: text

   SIGNOFF PASS mfc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   slack    36 of 36 items passed
   clocks   13 of 13 items passed
   goals    11 of 11 items passed
   record   n/a

Setup slack +15.9 ps and hold +7.9 ps (worst over corners),
port skew figure 207.9 ps (scan_clk, against 500 ps), clock-pin slew
45.4 ps at TT, power 258.5 mW, static drop 1.70%. The run wrote its
figures to ``runs/signoff.csv`` (``--record``). The base and eco revisions
were signed off in two runs, not together in one ``make signoff``.

What was not checked
--------------------

- The own checks that ``make signoff-eco`` starts after the sign-off run were
  stopped unfinished for lack of session time; those made at ``ad03ba6`` on
  the same ECO layout (and the SDC view check at ``2bd73f9``) stand.
- Release 1.0 was not made: both revisions were signed off, but in two
  runs rather than one ``make signoff``, and ``signoff run --release`` was
  not run.
- The own clock report's core_clk skew at SS (40.3 ps on both layouts) stays
  0.3 ps over the flow's own 40 ps aim, and the ECO layout's flow report
  reads setup -2.3 ps at SS; both are listed. No further ECO trial was made
  to close the second, which sign-off's slack check reads as +15.9 ps.
- The register files have only abstract typical views, so their timing,
  power and drop figures are estimates.
