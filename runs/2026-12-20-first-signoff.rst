First sign-off run
==================

The whole sign-off command ran once on the base revision: RTL at the freeze
commit ``6e26748``, layout from commit ``de392fc`` (105,311 cells after
routing, 34 register files), with ``-j 8`` and ``--record``, and used up to
36 GB. An earlier attempt on an older layout was stopped by the machine running
out of memory while a second sign-off subset ran beside it, so only one
sign-off runs at a time.

The run was stopped after 97 minutes, before it ended. By then every check had
given its verdict except ``clocks``, ``sdc``, ``constrained``,
``exceptions``, ``goals`` and ``record``, which wait for the timing audit. That
audit runs one single-threaded session for each mode and corner and works
through the ports one at a time; it had covered 318 of about 1,400 ports in 36
minutes (about 7 s a port), so it would have needed about two more hours. These
six checks are therefore not judged by this run, and ``runs/signoff.csv`` was
not written. The early run of CI judges ``sdc``, ``constrained`` and
``exceptions`` on the placed layout, where they pass, and the bench figures
that ``goals`` reads are in the table of the README.

.. image:: 2026-12-20-signoff-layout.png
   :alt: Register files, cells and clock wires of the routed layout

Results
-------

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
lock          pass      2 of 2
design        pass      14 of 14
bench         pass      16 of 16, every run of the bench on the RTL
coverage      pass      5 of 5 (two branches excluded with their reasons)
mutants       pass      28 of 30 and 19 of 20 caught
gatesim       pass      24 of 24, the synthesized and the final netlist from random starts
size          pass      78,735 cells against the ceiling of 170,000
structure     pass      7 of 7, four AXI byte-offset address bits listed as unread
crossings     pass      2 of 2, mode ``shift`` not searched
equiv         pass      6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl           fail      macros: only in the final netlist: the third slice of the command
                        queue and of the proxy queue
placement     pass      4 of 4
macros        pass      15 of 15
grid          pass      7 of 7
routing       pass      6 of 6
drc           pass      3 of 3 (71 of 352 windows; markers of the 14 rules that stock
                        blocks break are not judged)
lvs           pass      7 of 7 (metal and vias traced, register files as black boxes)
corners       pass      11 of 11
parasitics    pass      3 of 3
slack         pass      36 of 36, every mode at SS, TT and FF
electrical    pass      13 of 13
power         pass      4 of 4
ir            fail      VDD 4.53% (31.7 mV), VSS 4.22% (29.5 mV) against 2%
clocks        not run   the timing audit had not finished when the run was stopped
sdc           not run   the same
constrained   not run   the same
exceptions    not run   the same
goals         not run   the same
record        not run   the same; runs/signoff.csv is not written yet
============  ========  ==================================================================

Misses
------

The ``rtl`` check reads the RTL as written and drops the third slice of each
command queue, because that slice stores only the reserved command bits 91 to
127 and nothing reads them. Synthesis keeps every register file, so the final
netlist has two macros that the RTL reading lacks. Making a set reserved bit an
illegal command gives the slice a reader and removes the difference; that is
an RTL change after the freeze and waits for its own run.

The static drop is highest at the register files in the south-west (proxy
queue, VDD) and north-east (atomic unit, VSS) corners of the macro field. The
grid is fed over only ten M9 pin shapes a rail, so those corners lie far from
any feed. More M9 pins spread over the core and denser M5 and M6 straps over
the register files are the next change to the power grid.

Both misses stand in ``signoff/pending``. The register files have only an
abstract typical model and the power per macro given by the specification, so
their timing, power and drop are estimates.
