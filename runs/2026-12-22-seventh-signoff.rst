Seventh sign-off run: the mended RTL laid out again
==================================================

Three faults of the RTL and one of the eco RTL were mended, each with a bench
check that fails before the mend and passes after it, and both revisions were
laid out again. The base revision was signed off in a whole run; the eco
revision's ECO on the new base misses its setup and size limits and was judged
by the sign-off command in partial runs only.

RTL mends
---------

================================  ===============================================================  ========================
Fault                             Mend                                                             Bench check
================================  ===============================================================  ========================
A PUTLLC decided on the           GETLLARs and PUTLLCs leave the command and proxy queues in the   ``lock_line`` (core and
reservation of a GETLLAR          order they were accepted, and a GETLLAR waits at the intake       proxy, must fail and must
accepted after it                 until every PUTLLC that left it before is decided (``ee9d569``)  pass)
An illegal list element set no    The splitter's element error raises the illegal-command event    ``lists`` (core and proxy
``ERROR_STATUS`` bit              of the command's source (``ee9d569``)                            GETL and PUTL)
A stray read beat shifted the     Only a beat whose tag is in range and names a tracker with a     ``fabric_errors`` (tag
framing of later lines            live read is counted and written; every other beat is flagged    135 and free tracker 40)
                                  (``ee9d569``)
The eco RTL used                  Declared ahead of its first use (``9f7a51a``)                    design check of the eco
``window_live_line`` before its                                                                    revision
declaration
================================  ===============================================================  ========================

On the RTL of ``edad1ce`` the new checks fail (for example ``core PUTLLC
accepted before a GETLLAR of its line, its line snooped after r: completed with
status 0, expected 1``; ``core GETL with an illegal second element:
ERROR_STATUS reads 0x0, expected 0x1``; ``ls_wr to 0x06e0 that no get or
GETLLAR explains``). On the mended RTL all twelve bench runs pass in the
simulator, and the sign-off command's bench passed 16 of 16 on both revisions.

Layouts
-------

=============  =================================================================  ===============  ===============
Commit         Change                                                             Flow, SS setup   Sign-off slack
=============  =================================================================  ===============  ===============
``9f7a51a``    mended RTL                                                         +26.1 ps         +28.5 ps
``7be72bc``    the atomic unit's snoop terms kept as nets (``0ee89de``)           -0.9 ps          +8.1 ps
trial          as ``7be72bc``, route repair allowed to spend area                 -1.7 ps
               (``set_opt_config -area_per_period 30``)
=============  =================================================================  ===============  ===============

The first layout timed well, but the ECO patch could not be cut on it:
synthesis had merged the reserved-line WRITE term of snoop port 1 into its line
compare (an OR4 of ``reserved_q``, the two snoop bits and a compare bit), so
the routed netlist had no net of that term's base function (``FAIL: the cut
u_atomic_unit/reservation_write[1] has no routed net of its base function``).
Without that cut, 1,023 endpoints differed after the other cuts, far too many
to copy. The base RTL now keeps the snoop terms that the ECO cuts at as nets,
which also fixes them for any later layout.

On the second layout the route repair stopped 7.7 ps short in its own
two-corner session (``RSZ-0062``) on the splitter's 41-bit line increment,
whose capture flop is clocked 46 ps before its launch flop; the flow's
one-corner final report reads -0.9 ps, and the sign-off command +8.1 ps. The
repair's trade-off hint (``RSZ-9933``) was followed in a trial, which gave
-1.7 ps, so it was not kept.

The base layout has 113,927 cells at 71.2% utilization. Its clock tree is
worse than that of the sixth run: the register files, balanced at the clock
tree stage on estimated wires at 306.8 to 461.1 ps, read 320.6 to 486.8 ps
routed, so the own clock report gives a core_clk skew of 166.1 ps at SS and
110.5 ps at FF against its 40 ps aim, and 486.8 ps of insertion delay at SS
against 450 ps (46.7 ps of skew on the layout of ``b3e0665``). These three
items are listed in ``signoff/pending``; the sign-off command's clock checks
are in the table below.

Sign-off of the base revision
-----------------------------

The whole sign-off command ran on a checkout of commit ``7be72bc`` with the
layout of ``make flow-gds`` copied in (``make signoff-base`` with ``THREADS=8``,
``-j 8`` and ``--record``), from 17:43 to 19:58 (2 h 15 min). The verdict was
**SIGNOFF FAIL** for ``mfc-base``: 27 checks passed and one failed.

============  ========  ==================================================================
Check         Verdict   Lines from the report
============  ========  ==================================================================
clocks        fail      12 of 13: ``port_skew/func/SS/core_clk: 0.073529 ns (at most
                        0.0476), u_fabric_interface/credit_q$_DFF_P_/CLK at 0.4015, mean
                        0.3279; 17 of 1454 port registers over``; at TT 46.3 ps and at FF
                        32.7 ps (met); clock-pin slew at TT 47.7 ps against 60 ps
slack         pass      36 of 36: setup +8.1 ps at SS (the splitter's line increment),
                        hold +35.2 ps at SS and +12.5 ps at FF in ``func``, +12.5 ps at FF
                        in ``shift``
bench         pass      16 of 16
coverage      pass      5 of 5
mutants       pass      2 of 2
gatesim       pass      24 of 24
drc, lvs      pass      3 of 3, 7 of 7
equiv, rtl    pass      6 of 6 each
electrical    pass      13 of 13, worst slew 284.4 ps at SS against 320 ps
power, ir     pass      258.9 mW at the workload (an estimate); worst rail 1.70%
goals         pass      9 of 9: die 33,987 um2 against 34,000 um2
others        pass      lock, size, design, placement, structure, grid, crossings,
                        macros, parasitics, corners, routing, sdc, constrained,
                        exceptions; antenna, frozen, rebuilt, levels, faults and record
                        had nothing to judge
============  ========  ==================================================================

The failing item and the own clock report have one cause, read from the clock
path of ``credit_q``: the inner tree buffer ``clkbuf_6_0__f__021028_`` (BUFx8)
drives 18 leaf buffers at 87.6 fF with 156.5 ps of slew at SS, so its own
delay (69.4 ps) and that of the leaf buffers below it (about 74 ps, from the
slow input) put its registers about 70 ps behind the others. The atomic unit's
registers hang on the same buffer, which also sets the launch of the ECO's
worst paths (``capturing_q`` at 446.6 ps).

Own checks after the command (``make -k own-checks``): four-state, floorplan,
clock-pin slew at TT (47.2 ps), scan shift through all 16 chains, the routed
netlist's equivalence (EQUIVALENT), the SLVT count (5.89%) and the mutant proof
passed. The clock report failed on the three items listed in
``signoff/pending``, and the layout check failed on the flow's own setup figure
(-0.9 ps in the final report, against +8.1 ps in sign-off).

A trial of a rule for the tree (not committed): after the register files were
hung, every tree buffer whose output slew exceeded twice the tree's slew aim
(80 ps) took the next stronger tree buffer, twice over. It changed 28 buffers;
``credit_q`` came 36.8 ps earlier and ``capturing_q`` 37.6 ps earlier, and
setup at SS in the flow's final report rose to +43.5 ps, but the register files,
balanced before the change, then spread wider (own core skew 185.9 ps at SS). Placed before the register
files are hung, where the tree's clocks are not yet propagated, the same rule
found no buffer over the bound. With the clocks set propagated at that point
it still found none, so the estimate taken there does not show that slew; the
rule, or a stronger inner buffer chosen by the tree builder, is left for the
next layout.

ECO of the eco revision on the new base
---------------------------------------

The ECO patch of ``7be72bc`` has 218 cells (202 gates, 59 of them inverters,
and 16 flops), reconnects 74 pins and removes 13 cells; the equivalence checker
proved the patched netlist EQUIVALENT to the eco netlist, with registers
paired. The patched netlist first could not be read, because the patch writer
dropped the space after an escaped name that ended a statement (mended in
``7be72bc``).

The ECO layout missed two limits:

==========================================  ==========  ===========================
Figure                                      Limit       ECO layout of ``7be72bc``
==========================================  ==========  ===========================
Cells added and resized                     250         233 + 22 = 255
Cells moved                                 250         28
Setup slack, ``func``, SS (flow report)     >= 0        -72.8 ps, TNS -8,309 ps,
                                                        over 400 endpoints
Hold slack, ``func``, SS / FF               >= 0        +35.2 / +13.1 ps
Router violations                           0           0
Own equivalence of the routed netlist                   EQUIVALENT in 86 s
==========================================  ==========  ===========================

The worst paths start at ``u_atomic_unit/capturing_q`` and ``state_q`` and run
through the base's choice of the line that a fill replaces into the line tag
loads, the lines' clock-gate enables and, through the fill's readiness, the
tracker allocation. On this base layout the clock-gate enable of line 6 had
+32.3 ps of slack; the eco RTL's compare of the base choice with the window
line's number and its multiplexer add about 105 ps after it. On the base of the
last ECO (``f1e1a08``) the same form closed at +8.6 ps. A form that takes the
window line out of the choice beside it, with one gate after the base function,
was reckoned at about 50 cells more, which the 250-cell limit does not leave.
No further ECO trial was made in this session.

Partial runs of the sign-off command on the eco revision (``-D variant=eco
--only ...``, each SIGNOFF PARTIAL or FAIL): on the eco RTL, lock, design,
bench (16 of 16), coverage and mutants passed; on the ECO layout, frozen
(10 of 10), size, placement, structure, grid, crossings, equiv, lvs,
electrical, parasitics, corners, macros, rtl, routing, gatesim (24 of 24)
and drc (3 of 3) passed, slack failed
(``setup/func/SS: -0.053175 ns``, 179 of 40,875 endpoints) and goals failed
(``eco_added_or_resized: 255 (at most 250)``, and the figures that only the
function checks measure were absent from that run). clocks, sdc, constrained,
exceptions, power and ir were not run on the ECO layout.

What was not checked
--------------------

* No whole sign-off run of ``mfc-eco`` was made, and the ECO misses its limits,
  so ``make signoff`` of both revisions and ``signoff run --release`` were not
  run.
* The flow's one-corner final report and the route repair's two-corner session
  disagree by up to 17 ps on the splitter path; the sign-off command's reading
  is the one used.
