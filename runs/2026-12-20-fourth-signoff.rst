Fourth sign-off run
===================

The whole sign-off command ran from a clean checkout of commit ``50a1840``
(``make signoff`` with ``-j 8`` and ``--record``), on the layout with the
repair stage's slew repair: 107,943 cells, setup +35.1 ps at SS and hold
+13.4 ps at FF in the flow's final report.

It ran from 19:10 to 22:26 (3 h 16 min including the layout, 11.2 GB for the
largest single process). The verdict was SIGNOFF FAIL with 25 checks passed
and two failed.

.. image:: 2026-12-20-fourth-signoff-layout.png
   :alt: Register files, cells and clock wires of the routed layout

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
design        pass      14 of 14
bench         pass      16 of 16
coverage      pass      5 of 5, lines 99.8%, branches 99.8%
mutants       pass      2 of 2, 93.3% killed
gatesim       fail      23 of 24: ``final/test=core_reset: fails from seed1, seed2, seed3,
                        ones: BENCH FAIL cycle 440: axi_phase monitor: axi_phase high in
                        cycle a + 1 of a core reset, where the divider restarts``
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
slack         pass      36 of 36: setup +44.4 ps at SS, hold +33.1 ps at SS and +13.1 ps
                        at FF, in both modes
clocks        pass      13 of 13: the ``axi_phase`` register now lies within the port-skew
                        limit
electrical    fail      11 of 13: ``slew/func/SS: 38 pins over; worst
                        u_tracker_file/g_entry[69].u_clock_gate/u_icg/SE 0.3375 ns (at
                        most 0.32)``, and the same in ``shift``
power         pass      4 of 4: 257.7 mW at the workload's activity (register files
                        229.2 mW, an estimate)
ir            pass      2 of 2: worst rail 1.70% (11.9 mV)
sdc           pass      21 of 21
constrained   pass      19 of 19
exceptions    pass      3 of 3
goals         pass      9 of 9: die 33,987.1 um2 against the goal of 34,000 um2
record        n/a       figures written to ``runs/signoff.csv``
lock          n/a       the clean checkout had no lock folder beside it
============  ========  ==================================================================

The own checks after the command: the four-state run and the layout check
passed, and the clock report failed on its own aims (core skew 41.1 ps, AXI
skew 70.1 ps), listed in ``signoff/pending``. Make stopped there, so the scan
shift and the routed netlist's equivalence did not run in this session; both
passed on the same layout in a CI trial of commit ``50a1840``.

Causes and fixes
----------------

Electrical: 38 pins of the scan-enable tree, at up to 337.5 ps of slew against
the library's 320 ps (``slew/func/SS: 38 pins over; worst
u_tracker_file/g_entry[69].u_clock_gate/u_icg/SE 0.3375 ns``). Both modes hold
``scan_en`` constant, so the flow's timer gave those nets no slew and its
repair never saw them, while sign-off judges them as wired. With the case
analysis lifted, the layout check found exactly these 38 pins on this layout.
Commit ``b36deb0`` lifts it for the repair stage's ``repair_design``, which
then resized 4 drivers and added 2 buffers, and a run of the electrical check
alone on that layout passed 13 of 13.

Gatesim: ``final/test=core_reset: fails from seed1, seed2, seed3, ones: BENCH
FAIL cycle 440: axi_phase monitor: axi_phase high in cycle a + 1 of a core
reset, where the divider restarts``. The ``axi_phase`` register read the
divider register, which the clock tree clocks from an upper level, well ahead
of the phase register's leaf. The layout meets hold on that path, but a
simulation without cell delays lets the phase register take the divider's new
value. The synthesized netlist, with ideal clocks, passed.

A first fix (``acc5673``) fed the phase register from a copy of the
divider state on the core tree. A run of the gatesim check alone failed every
synthesized run from seed2 (``AXI ready high in the first axi_clk cycle after
the AXI reset``): the copy equals the divider only after a restart, and a start
with the reset pin already low gives none. A second (``aa730b2``) made the
divider follow the phase register, so that no core register reads the early
divider; it passes on the RTL, but failed ``core_reset`` on both netlists
(``axi_phase high in cycle a + 1 of a core reset``), for a reason not yet
found. Commit ``89c964e`` returns the divider to the form of this run, and
the failure stands in ``signoff/pending`` with both attempts.

