Fifth sign-off run
==================

The whole sign-off command ran from a clean checkout of commit ``4834d16``
(``make signoff-base`` with ``THREADS=8``, ``-j 8`` and ``--record``). That
commit has the divider that follows the ``axi_phase`` register (``7e53cc2``)
and the bench that drives ``rst_n`` at the falling clock edge (``41d37b1``),
and it is the first whole run of the scan-enable slew repair (``b36deb0``).
The layout: 106,482 cells, setup +18.9 ps at SS and hold +10.6 ps at FF in
the flow's final report.

It ran from 00:20 to 03:59 (3 h 39 min including the 8-minute layout; the
largest single process took 12.2 GB). The verdict was SIGNOFF FAIL with 26
checks passed and one failed: clocks, on the slew of one clock pin.

.. image:: 2026-12-21-fifth-signoff-layout.png
   :alt: Register files, cells and clock wires of the routed layout

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
design        pass      14 of 14
bench         pass      16 of 16
coverage      pass      5 of 5, lines 99.8%, branches 99.8%
mutants       pass      2 of 2, 93.3% killed (control 90%)
gatesim       pass      24 of 24, ``core_reset`` on both netlists from every start
size          pass      2 of 2
structure     pass      7 of 7
crossings     pass      2 of 2
equiv         pass      6 of 6
rtl           pass      6 of 6
placement     pass      4 of 4
macros        pass      15 of 15
grid          pass      7 of 7
routing       pass      6 of 6
drc           pass      3 of 3
lvs           pass      7 of 7
corners       pass      11 of 11
parasitics    pass      3 of 3
slack         pass      36 of 36: setup +36.7 ps at SS, hold +33.0 ps at SS and +10.1 ps
                        at FF in ``func``, +11.7 ps at FF in ``shift``
clocks        fail      11 of 13: ``slew/func/TT: 103.27 ps (at most 60),
                        u_clock_divider/axi_clock_q$_DFF_P_/CLK; 1 of 18975 pins over``,
                        and the same in ``shift``; port skew 27.3 ps at SS against 47.6 ps
electrical    pass      13 of 13, the 38 scan-enable pins of the fourth run now within the
                        limit (worst slew 266.9 ps against 320 ps)
power         pass      4 of 4: 257.4 mW at the workload's activity (an estimate)
ir            pass      2 of 2: worst rail 1.70% (11.9 mV)
sdc           pass      21 of 21
constrained   pass      19 of 19
exceptions    pass      3 of 3
goals         pass      9 of 9: die 33,987 um2 against the goal of 34,000 um2
record        n/a       25 figures written to ``runs/signoff.csv``
lock          n/a       the clean checkout had no lock folder beside it
============  ========  ==================================================================

The own checks after the command: the four-state run, the floorplan check
(21 of 21), the layout check at SS and FF, the scan shift through all 16
chains and the routed netlist's equivalence (EQUIVALENT) passed. The clock
report failed on its own skew aim (core 49.3 ps against 40 ps, AXI 15.9 ps),
a miss listed in ``signoff/pending``. Make then skipped the SLVT count, which
is the own-checks rule's own recipe; it was not run on this layout.

Causes and fixes
----------------

Gatesim, the fourth run's failure, passed. The ``axi_phase`` register now
toggles on the core tree and the divider register follows it, so no core
register reads the early-clocked divider. The earlier trial of that form
(``aa730b2``) had failed ``core_reset`` on the synthesized netlist too, and a
trace of that netlist showed why: the bench assigned ``rst_n`` at the rising
edge, and the simulation of a netlist without delays let a register take the
new value at that edge. The bench now drives ``rst_n`` at the falling edge.

Clocks: the divider register's clock pin had 103.27 ps of slew at TT, against
the 60 ps that sign-off allows a clock pin of ASAP7. The clock script hangs the
divider on the core root, the net that lines the AXI tree up with the core
tree. That net is driven by the core clock mux (``AO22x2``), which the tree
builder moves to the middle of the die, while the divider stands at the west
edge beside the AXI mux, 113 um away. Commit ``b3e0665`` drives the divider
through a root buffer placed beside the mux. The own checks timed clock pins
only at SS and FF, where no such limit is set, so ``make clock-slew``
(``ca1da17``) now holds every register's clock pin to 60 ps at TT; it
measures 101.9 ps on this run's layout and 53.0 ps on the rebuilt one.

What was not checked
--------------------

The rebuilt layout of ``b3e0665`` has not had a whole sign-off run. Its own
figures are in the runs table.
