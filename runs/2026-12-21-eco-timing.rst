ECO timing: the eco RTL and the ECO script worked on the setup miss
===================================================================

The first ECO layout with a proved patch (commit ``c6433c4``, recorded in
``2026-12-21-eco-cuts.rst``) missed setup at SS by 753.7 ps. This record follows
the trials that took the miss down, each on the routed base database of commit
``f1e1a08`` (106,174 cells, the layout that the sixth sign-off run passed), each
read from its worst paths before the next was made. The trials were built from
working trees, not from commits, so their rows in the runs table say ``trial``;
the committed result is the last section.

What the worst paths showed
---------------------------

The first layout's worst path ran from ``u_atomic_unit/reserved_q`` through
about 560 ps of added gates (the window snoop), the base PUTLLC decision and
about 390 ps of added gates (the window's close) to ``window_q``. Two causes
were read from it:

* The eco RTL put the whole window snoop (window live, the window line's match,
  the retry) between the late compares of the snooped line and every use of
  the snoop. The base had closed those compares' paths with 80 to 150 ps to
  spare at SS (base timing through the pins that the patch reconnects, read on
  the base layout), so any form that adds more than one or two gates after a
  compare misses.
* The added gates were RVT x1 and x2 cells from an area-driven cone synthesis,
  60 to 100 ps each at SS, and the patch-only repair had resized 3 of them.

Trials
------

====  ==========================================================  =====  ===============  ===============
No.   Change (cumulative)                                         Patch  Added / resized  Final SS setup
====  ==========================================================  =====  ===============  ===============
0     patch of ``c6433c4``; new gates start as SLVT, repair may    162    163 / 9          -353.0 ps
      spend area (``set_opt_config -area_per_period 30``)
1     eco RTL: each use of the snoop drops a retried one by a     180    180 / 17         -230.5 ps
      term that registers decide, one gate after its base
      function (line match, slot matches by the registered slot
      compares, reserved-line WRITE); the window's late closing
      events clear the count in the last gate
2     reserved-line WRITE by "window open and its line held";     196    196 / 17         -83.3 ps
      whether a fill waits from the line sets
3     as 2; new flops with more than four loads take x4 drive     196    198 / 25         -46.4 ps
4     window taken as live line by line (no reduction over the    187    319 / 115        +12.0 ps, over
      lines); whether the base takes the window line by a                                 the cell limit
      compare with the window line's number; repair free
5     as 4; repair sizes new cells only (``-sequence              187    191 / 0          -162.3 ps
      size,vt_swap``)
6     as 5; then also the base cells on the changed nets          187    191 / 13         -65.8 ps
7     as 6; every new flop x4; repair aims at the route           187    190 / 22         -24.8 ps
      repair's margin (40 ps)
====  ==========================================================  =====  ===============  ===============

Three other forms were tried and dropped at the patch: the window line left
out of the base's old lines (the base reads that set in merged forms, so 1,365
endpoints differed after the cuts), the base replacement's choice found
one-hot beside it (242 cells), and each line's tag load cut in place of the
replaced line's number (24 endpoints differed after the cuts, 404 cells).

Trial 4 showed that the free repair closes setup with buffers and base-cell
sizes far over the limit; trials 5 to 7 keep it to sizes. In trial 5 the first
round (new cells alone) gained 18 ps: the late paths ran through base
inverters that the patch's new loads had slowed (``reserved_q``'s inverter
chain drove 18 and 21 fF at 160 to 190 ps slew), which only the second round
(base cells on the changed nets) could size.

Trial 7's last misses: the window count's decrement (a full adder, which has
one size, 202 ps at SS) after the retried snoops; the slot-match terms through
a gate that the repair had moved to RVT; and the fill path through the compare
of the base choice with the window line's number.

====  ==========================================================  =====  ===============  ===============
No.   Change                                                      Patch  Added / resized  Final SS setup
====  ==========================================================  =====  ===============  ===============
8     as 7; the window count of the next cycle found for none,    195    198 / 14         -74.1 ps
      one and two retried snoops, which choose among the three
9     RTL of 7 (commit ``7d3dec2``); the patch's gates copied as  206    212 / 19         -15.5 ps
      the eco synthesis built them, without the cone synthesis
      for area; new gates SLVT again after the setup repair
10    as 9, with the cone synthesis (the control for 9)           187    190 / 22         -24.0 ps
11    as 9; drivers of changed nets over 120 ps of slew take the  206    212 / 26         -16.0 ps
      next stronger cell, before the repair
12    as 11, and again after the repair                           206    212 / 26         -15.6 ps
13    as 12; the nets into cells that changed size count too      206    212 / 27         -9.9 ps
14    as 13; over 100 ps; a flop takes x4 at once                 206    212 / 40         -4.2 ps, over
                                                                                          the cell limit
15    as 14, only drivers on paths within the repair's margin     206    212 / 22         -1.3 ps
      (40 ps)
16    as 15, and the repair sizes once more after the second      206    212 / 28         +8.6 ps
      look at the drivers (commit ``c2b3199``)
====  ==========================================================  =====  ===============  ===============

Trial 8's cone synthesis had rebuilt the line-by-line terms into a chain of six
gates from ``reserved_q`` (about 250 ps): built again for area, the added
gates come out fewer but deeper. Trial 9 keeps the eco synthesis's own gates,
which that synthesis built for the clock (206 cells against 187), and trial 10
is its control with the cone synthesis: 8.5 ps worse. From trial 9 on the
paths that missed ran through base drivers that the patch's loads had slowed
(``u_snoop_unit/write_q[0]`` drove 13 pins and 15.9 fF at 250 ps of slew,
192 ps at SS; an inverter behind ``state_q[7][0]`` drove 165 ps), which the
repair does not size (flops) or did not reach (the driver of a cell that it
had made larger).

The committed ECO
-----------------

At commit ``c2b3199`` (eco RTL of ``7d3dec2``), on the routed base database of
``f1e1a08``: ``make eco-synth`` (79,180 cells), ``make eco-patch THREADS=6``
and ``make eco-layout THREADS=8``.

* Patch: 206 cells (190 gates of which 56 inverters, 16 flops), 67 pins
  reconnected, 12 cells removed; 32 cuts. The equivalence checker proved the
  patched routed netlist equal to the eco netlist with registers paired
  (EQUIVALENT, exit 0) before ``make eco-patch`` kept it.
* ECO: 212 cells added and 28 resized, 240 against the limit of 250; 23 moved
  against 250; 12 removed; 515 nets routed again; the router ended with 0
  violations. 19 drivers of changed nets took a stronger cell before the
  repair and 3 after it.
* Flow's final report (each corner in a session of its own, with its own
  parasitics): setup +8.6 ps at SS and +288.6 ps at FF, hold +32.2 ps at SS and
  +10.7 ps at FF in ``func``; ``shift`` hold +32.2 ps at SS and +12.9 ps at FF.
  106,374 cells, utilization 69.26%, SLVT 7.1%.
* Views (``make eco-views``, one corner a session): setup +8.6 / +213.1 /
  +292.1 ps and hold +32.2 / +21.5 / +10.7 ps at SS / TT / FF.

.. image:: 2026-12-21-eco-layout.png
   :alt: Register files, cells and clock wires of the ECO layout

What was not run in this session: a whole ``mfc-eco`` sign-off run (about 3.5
hours, which did not fit after the layout closed), and therefore ``make
signoff`` of both revisions and the release. The checks that were run on the
eco revision are listed in the README with their results.

Partial sign-off runs of ``mfc-eco``
------------------------------------

``signoff run signoff/mfc.toml -D variant=eco --only ...``, each with its own
``--out``; every verdict line is SIGNOFF PARTIAL, since each left checks out.
On the eco RTL of ``7d3dec2`` (the eco tree was rebuilt to a trial form and
back while these ran; the report's input hashes are those of ``7d3dec2``)::

    PASS  design       14 of 14 items passed, 56 s
    PASS  bench        16 of 16 items passed, 2744 s
    PASS  coverage     4 of 4 items passed, 2751 s
    PASS  mutants      2 of 2 items passed, 4576 s

On the ECO layout of ``c2b3199``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 104 s
    PASS  structure    7 of 7 items passed, 137 s
    PASS  placement    4 of 4 items passed, 142 s
    PASS  grid         7 of 7 items passed, 278 s
    PASS  crossings    2 of 2 items passed, 331 s
    PASS  frozen       10 of 10 items passed, 521 s
    PASS  equiv        6 of 6 items passed, 619 s
    PASS  macros       15 of 15 items passed, 632 s
    PASS  rtl          6 of 6 items passed, 712 s
    PASS  parasitics   3 of 3 items passed, 779 s
    PASS  electrical   13 of 13 items passed, 779 s
    PASS  slack        36 of 36 items passed, 785 s
    PASS  corners      11 of 11 items passed, 785 s
    PASS  routing      6 of 6 items passed, 1312 s
    PASS  lvs          7 of 7 items passed, 358 s
    PASS  drc          3 of 3 items passed, 1535 s

In a third partial run the antenna check reported N/A (the kit has no antenna
rules). Not judged: the timing audits behind clocks, sdc, constrained and
exceptions (single-threaded, still running after 80 minutes) and power and ir
(not ended) were stopped for the end of the session; goals, gatesim, rebuilt,
levels, faults and record were not run. The ECO's own goals on the cell
counts were read from the ECO script's report (240 added or resized, 23
moved), not from the sign-off command.

Own checks on the same layout: ``make eco-check-layout`` 11 of 11 at SS and at
FF; ``make eco-scan-shift`` SCAN PASS through all 16 chains; the SLVT count
7.06% (PASS against 25%); four-state PASS (200 cycles, 0 unknown control
outputs); ``make eco-clock-report`` FAIL at SS on the 40 ps core skew aim
(46.7 ps, the base's tree; axi_clk 7.3 ps passes), and the clock-pin slew at
TT, run by hand, 53.1 ps with 0 of 18,991 pins over 60 ps. ``make
eco-equiv-final``: INCONCLUSIVE (exit 2), also with the base synthesis's
stages as hints and with the resets named (by hand, budget used up at
2,561 s); listed in ``signoff/pending``.
