Sixth sign-off run
==================

The whole sign-off command ran from a clean checkout of commit ``6aeaeb5``
(``make signoff-base`` with ``THREADS=8``, ``-j 8`` and ``--record``). That
commit has the clock script of ``b3e0665``, which drives the AXI divider's
clock pin through a root buffer beside the core clock mux; its layout files
(final DEF and routed netlist) are byte for byte those of the ``b3e0665`` row
in the runs table. The layout: 106,174 cells, setup +47.6 ps at SS and hold
+10.6 ps at FF in the flow's final report.

It ran from 06:25 to 09:58 (3 h 34 min including the 8-minute layout; the
largest single process took 12.9 GB). The verdict was **SIGNOFF PASS** for
``mfc-base``: 27 checks passed, none failed, and lock, frozen, antenna,
rebuilt, levels, faults and record had nothing to judge.

.. image:: 2026-12-21-sixth-signoff-layout.png
   :alt: Register files, cells and clock wires of the routed layout

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
design        pass      14 of 14
bench         pass      16 of 16
coverage      pass      5 of 5, lines 99.8%, branches 99.8%
mutants       pass      2 of 2, 93.3% killed (control 90%)
gatesim       pass      24 of 24
size          pass      2 of 2, 79,968 logic cells
structure     pass      7 of 7
crossings     pass      2 of 2
equiv         pass      6 of 6
rtl           pass      6 of 6
placement     pass      4 of 4
macros        pass      15 of 15
grid          pass      7 of 7
routing       pass      6 of 6, 0 router violations
drc           pass      3 of 3
lvs           pass      7 of 7
corners       pass      11 of 11
parasitics    pass      3 of 3
slack         pass      36 of 36: setup +63.9 ps at SS, hold +33.4 ps at SS and +7.8 ps
                        at FF in ``func``, +12.7 ps at FF in ``shift``
clocks        pass      13 of 13: ``slew/func/TT: 54.916 ps (at most 60),
                        u_clock_divider/axi_clock_q$_DFF_P_/CLK; 0 of 18975 pins over``;
                        ``port_skew/func/SS/core_clk: 0.020261 ns (at most 0.0476)``
electrical    pass      13 of 13, worst slew 286.9 ps at SS against 320 ps
power         pass      4 of 4: 257.4 mW at the workload's activity (an estimate)
ir            pass      2 of 2: worst rail 1.70% (11.9 mV)
sdc           pass      21 of 21
constrained   pass      19 of 19
exceptions    pass      3 of 3
goals         pass      9 of 9: die 33,987 um2 against the goal of 34,000 um2
record        n/a       25 figures written to ``runs/signoff.csv``
lock          n/a       the clean checkout had no lock folder beside it
============  ========  ==================================================================

Own checks after the command (``make -k own-checks``): the four-state run
passed, the floorplan check 21 of 21, the layout check 11 of 11 at SS and at
FF, the clock-pin slew at TT (53.0 ps against 60 ps), the scan shift through
all 16 chains, and the routed netlist's equivalence (proved equal). The clock
report failed on its own skew aim, core 46.7 ps against 40 ps (AXI 7.4 ps),
the miss listed in ``signoff/pending``. Make then skipped the SLVT count once
more, because it was the own-checks rule's own recipe; run by hand on this
run's layout it passed (7,333 SLVT cells of 106,174, 6.91%, limit 25%), and
commit ``2eb4ca9`` makes it a prerequisite of its own, so ``make -k`` runs it
after a failure.

Before and after
----------------

======================================  ==========================  ==========================
Figure                                  Fifth run (``4834d16``)     Sixth run (``6aeaeb5``)
======================================  ==========================  ==========================
Verdict                                 FAIL, 26 passed, 1 failed   PASS, 27 passed
Clock-pin slew at TT, worst pin         103.27 ps, divider          54.9 ps, divider
Setup slack, ``func``, SS               +36.7 ps                    +63.9 ps
Hold slack, ``func``, SS / FF           +33.0 / +10.1 ps            +33.4 / +7.8 ps
Hold slack, ``shift``, FF               +11.7 ps                    +12.7 ps
Cells, cell area                        106,482, 15,435 um2         106,174, 15,423 um2
Power, worst rail's static drop         257.4 mW, 1.70%             257.4 mW, 1.70%
Own clock report, core skew             49.3 ps                     46.7 ps
======================================  ==========================  ==========================

Hold at FF is +7.8 ps in sign-off against +10.6 ps in the flow's final report
and in the views session of the same layout; the fifth run read +10.1 ps
against the flow's +10.6 ps. The flow's figure is thus 0.5 to 2.8 ps above
sign-off's on these two layouts, within the route repair's hold margin.

What was not checked
--------------------

* The eco revision has no layout (see the ECO patch record of this day), so
  ``make signoff`` of both revisions and ``signoff run --release`` were not
  run.
* The own clock report still misses its 40 ps aim.
