Third sign-off run (stopped)
============================

The whole sign-off command ran from a clean checkout of commit ``7386d3b``
(``make signoff`` with ``-j 8`` and ``--record``), on the layout of the
closure flow changes (107,943 cells). It was stopped after 52 minutes, once
it had shown a failure that needed a new layout, so that the next run could
start at once.

Results up to the stop
----------------------

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
size          pass      2 of 2
design        pass      14 of 14
placement     pass      4 of 4
structure     pass      7 of 7
grid          pass      7 of 7
equiv         pass      6 of 6
crossings     pass      2 of 2
lvs           pass      7 of 7
rtl           pass      6 of 6
bench         pass      16 of 16
coverage      pass      5 of 5
electrical    fail      11 of 13: ``slew/func/SS: 40 pins over; worst _094875_/Y 0.3624 ns
                        (at most 0.32), u_tracker_file/g_entry[69].u_clock_gate/u_icg/SE
                        0.3375 ns (at most 0.32)``, and the same in ``shift``
parasitics    pass      3 of 3
slack         pass      36 of 36
corners       pass      11 of 11
============  ========  ==================================================================

The timing audit (clocks), power, IR drop, DRC, gate-level simulation,
mutants, constraints and goals had not finished, and are not judged here.

Cause and fix
-------------

The flow's own limits report of this layout named the same two drivers,
``_094875_`` (``AO32x1``, 361.9 ps) and ``_094872_`` (331.9 ps), but no check
of the flow failed on it. The new repair stage on the routed database had
padded hold with 1,794 buffers and repaired setup, and ran no slew repair
after them. Commit ``78870e7`` adds ``repair_design`` to that stage, which
found the two slew violations and resized both drivers, and the layout check
now fails on any pin over the library's slew or capacitance limit at each
corner. The next run is on commit ``50a1840``.
