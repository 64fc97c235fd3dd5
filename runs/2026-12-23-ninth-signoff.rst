Ninth sign-off run: both revisions in one make signoff
======================================================

The eighth run signed off both revisions, but in two runs, and two of the
project's own checks stayed listed: the own clock report's core_clk skew at
SS (40.3 ps against the 40 ps aim) and the flow's own setup figure of the ECO
layout at SS (-2.3 ps). This record covers the clock-tree bound that mends
both, the layouts built from it, and the one ``make signoff`` of both
revisions with the release bars.

Clock tree
----------

The tree builder was bounded at 30 ps of skew. On the base layout of
``884b4d2`` the routed core_clk tree spread over 40.3 ps at SS, from a
register file's clock pin at 327.5 ps to a register at 367.8 ps, so routing
and extraction had added about 10 ps to the builder's bound. ``91ad9b3``
bounds the builder at 25 ps. The routed tree then spreads over 37.9 ps at SS
and 25.2 ps at FF, with the register files at 369.5 to 386.8 ps inside the
registers' window. The tree is about 36 ps longer (insertion delay 403.5 ps
at SS against the 450 ps aim), and hold repair after the tree added 6,798
buffers instead of 12,875, so the layout holds 5,606 fewer cells.

Layouts
-------

=============  ====================  ========  ==========  ===============  =============  =================
Commit         Layout                Cells     Setup, SS   Hold, SS / FF    Core skew,     Clock-pin slew,
                                               (flow)      (flow)           SS / FF (own)  TT (own)
=============  ====================  ========  ==========  ===============  =============  =================
``884b4d2``    base, bound 30 ps     113,353   +78.0 ps    +37.6 / +13.7    40.3 / 27.9    33.6 ps
``91ad9b3``    base, bound 25 ps     107,747   +58.4 ps    +35.3 / +15.3    37.9 / 25.2    36.4 ps
``aed7ccd``    ECO on ``884b4d2``    113,563   -2.3 ps     +30.7 / +8.6     40.3 / 28.5    47.7 ps
``91ad9b3``    ECO on the above      107,951   +8.3 ps     +34.8 / +13.0    37.6 / 25.2    36.4 ps
=============  ====================  ========  ==========  ===============  =============  =================

The ECO script is unchanged. On the new base it adds 216 cells and resizes
34 (250 against the limit of 250), moves 20 and removes 12, and its repair
session read setup +7.8 ps before the final extraction. No hold repair was
needed (+12.3 ps in every mode and corner against the 10 ps margin).

Before the whole run, partial runs of the sign-off command (``--only
slack,electrical``, ``-j 4``) passed on both layouts: setup +68.0 ps and hold
+14.4 ps on the base, setup +24.9 ps and hold +12.5 ps on the ECO layout.

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--release`` was started first in a
fresh clone of ``c35ce92`` with an empty ``build/``. The sign-off command
refused ``--release`` together with ``--record`` (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``),
so that run was stopped after its base own checks and the eco patch. ``make
signoff THREADS=8 SIGNOFF_ARGS=--record`` then ran in the same clone at the
same commit. It reused the layouts, views and routed-netlist equivalence that
the first call had built there from the empty folder (each stage is keyed on
its inputs' content, and the base and ECO layouts equal those of the trial
build, byte for byte in DEF). It exited 0:

.. code-block:: text

   SIGNOFF PASS mfc-base: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  slack        36 of 36 items passed, 1646 s
   SIGNOFF PASS mfc-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   goals eco_added_or_resized 250 (at most 250)
   goals cells_moved 20 (at most 250)

==========================================  ==========================  ==========================
Figure (sign-off command)                   Base                        Eco
==========================================  ==========================  ==========================
Setup slack, func, SS                       +68.0 ps                    +24.9 ps
Hold slack, func, SS / FF                   +34.7 / +14.4 ps            +34.2 / +12.5 ps
Port-register skew at SS, core / axi        13.3 / 2.7 ps               13.4 / 2.7 ps
Clock-pin slew at TT                        35.9 ps                     35.9 ps
Worst data slew at SS                       255.1 ps                    255.5 ps
Power at the workload (estimate)            258.3 mW                    258.4 mW
Static drop, worst rail (estimate)          1.70% (11.9 mV)             1.70% (11.9 mV)
Placed cells, cell area                     107,747, 15,680 um2         107,951, 15,706 um2
==========================================  ==========================  ==========================

The run wrote its figures to ``runs/signoff.csv`` (``--record``). Its longest
checks were the timing audits, 5,272 s on the base and 5,157 s on the eco
revision.

Every own check of the same ``make signoff`` passed. Base: four-state,
floorplan (21 of 21), layout check (11 of 11 at SS and at FF), clock report
(core_clk skew 37.9 ps at SS and 25.2 ps at FF), clock-pin slew at TT
(36.4 ps), SDC views (56 of 56), scan shift through all 16 chains (1,316
cycles), routed-netlist equivalence (EQUIVALENT, proved by the first call and
kept, since its inputs had not changed), SLVT 3.09% and the mutant proof. Eco:
four-state, the internal-checker bench runs (lock_line, hazards, random,
lock_window), layout check (11 of 11 at SS and at FF), clock report (core_clk
skew 37.6 ps at SS), clock-pin slew at TT (36.4 ps), SDC views (56 of 56),
scan shift through all 16 chains (1,318 cycles), routed-netlist equivalence
(EQUIVALENT) and SLVT 3.29%.

What was not checked
--------------------

- ``signoff run --release`` was not run: it compares its figures with the
  record that this run wrote, and needs a whole run of its own for each
  revision, so release 1.0 is not made.
- The register files have only abstract typical views, so their timing,
  power and drop figures are estimates.
