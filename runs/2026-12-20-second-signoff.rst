Second sign-off run
===================

The whole sign-off command ran on the base revision with the reserved-bit
command check (RTL ``7e77ae6``) and the power grid of commit ``52ed130``:
107,283 cells after routing, 34 register files, with ``-j 8`` and ``--record``.
It started at 12:37 and ended at 16:05 (3 h 28 min). The testbench it ran is that of
commit ``7e77ae6``; the later LRU step of ``lock_line`` (commit ``07d177a``)
passed in a separate run of lock, design and bench.

.. image:: 2026-12-20-second-signoff-layout.png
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
mutants       pass      2 of 2 (four survivors, see the verification notes)
gatesim       pass      24 of 24
size          pass      78,477 cells against the ceiling of 170,000
structure     pass      7 of 7, four AXI byte-offset address bits listed as unread
crossings     pass      2 of 2, mode ``shift`` not searched
equiv         pass      6 of 6, with ``scan_en`` and ``test_mode`` at 0
rtl           fail      6 of 7: ``pending/macros: nothing fails under the pending row
                        mfc:rtl:macros: remove the row``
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
ir            fail      2 of 3: both drop items pass (VDD 1.70%, VSS 1.80%), and
                        ``pending/drop/*: nothing fails under the pending row
                        mfc:ir:drop/*: remove the row``
clocks        fail      10 of 13: ``port_skew/func/SS/core_clk: 0.27184 ns (at most
                        0.0476), u_clock_divider/axi_clock_q$_DFF_P_/CLK at 0.06894,
                        mean 0.3408; 1 of 1453 port registers over``, and the same at TT
                        (0.207 ns) and FF (0.171 ns)
sdc           pass      21 of 21
constrained   pass      19 of 19
exceptions    pass      3 of 3
goals         pass      8 of 8
record        n/a       25 figures written to ``runs/signoff.csv``, not compared
frozen        n/a       the configuration freezes nothing
antenna       n/a       the kit has no antenna rules
levels        n/a       no hardened block
============  ========  ==================================================================

Worst slack from the run's timing reports (ps):

======  ======  =====  =====
Mode    Corner  Setup  Hold
======  ======  =====  =====
func    SS      +39.5  +34.6
func    TT      +208.4 +19.6
func    FF      +255.5 +9.9
shift   SS      +5526  +34.6
shift   FF      +5745  +9.9
======  ======  =====  =====

The IR check's report:

::

    Worstcase IR drop: 1.19e-02 V   Percentage drop  : 1.70 %   (VDD)
    Worstcase IR drop: 1.26e-02 V   Percentage drop  : 1.80 %   (VSS)

Misses
------

The two fixes of this run both took effect. The rtl check's macros item
passes, since a set reserved bit now makes a command illegal, and the drop is
within 2% on both rails (see the power grid record). But the pending list that
the run read at its start still held the rows of both misses, and the command
fails a check whose pending row no longer covers a failure. Both rows were
removed while the run was going (commit ``3d37303``). A separate ``--only rtl``
run with the rows removed passed 6 of 6, and ``--only power,ir`` passed both drop items (power 258.56 mW).

The timing audit, which the first run did not reach, took about 2 h 25 min
(one session a mode at SS, each working through 1,549 to 1,552 ports twice).
It found one new miss. The register of the AXI clock divider
(``u_clock_divider/axi_clock_q``) is clocked early on purpose, so that the
divided ``axi_clk`` tree lines up with ``core_clk``, but it also drives the
``axi_phase`` output through a gate, so the clocks check counts it as a port
register 271.8 ps ahead of the mean at SS. The answer is to drive ``axi_phase``
from a register of its own on the balanced core tree, which is an RTL change
with this report line as its reason. It stands in ``signoff/pending``.

The run's verdict is SIGNOFF FAIL: 25 checks passed, and rtl, ir and clocks
failed, the first two only on their stale pending rows.

The register files have only an abstract typical model and the power per macro
given by the specification, so their timing, power and drop are estimates.

Not done
--------

The flow's final report times SS and FF in one session from one parasitics
file, and read +11.4 ps of hold at FF where the sign-off run read +9.9 ps and
the one-corner session of the hand-off views +7.0 ps. Reading the parasitics
for each corner on its own, or one corner a session, is the next change to the
report. The own clock report still misses its skew aim (62.3 ps against 40 ps),
which stands in ``signoff/pending``. Neither that nor the clocks miss has been
worked on since the run.
