ECO patch by cuts at kept signals
=================================

The functional patch of the late change was built a sixth way, on the routed
base netlist of commit ``f1e1a08`` (a fresh ``make flow-gds THREADS=8``: 106,174
cells, SLVT 6.9%, the same figures as the layout of ``b3e0665`` that the sixth
sign-off run passed). On the committed eco RTL, ``make eco-patch THREADS=8``
(commit ``c6433c4``) now writes a patch of 162 cells
(146 gates and 16 flops), within the limit of 250 added or resized cells, and
the equivalence checker proved the patched routed netlist equal to the eco
netlist with registers paired. The ECO layout, its equivalence, the eco views
and an ``mfc-eco`` sign-off run were not made in this session.

Eco RTL in a form that the patch can reach
------------------------------------------

The earlier attempts failed because the flat base synthesis reads merged forms
of the changed signals. The eco RTL (``eco/rtl.patch``, commit ``6dc44dc``) was
therefore written again so that the change acts at signals that the routed
netlist carries as nets, each marked keep:

* A retried snoop is taken out of the atomic unit at the raw line matches
  (``snoop_match`` from ``line_match``), at the reserved-line term of a snooped
  WRITE (``reservation_write``) and, through ``snoop_taken``, inside the
  compares with the issue slots' lines.
* The window line is one-hot and is loaded from the installing line.
* The base replacement stays, and where it takes the window line the lowest
  other old line takes its place (``fill_victim``, ``fill_ready``).
* The snooped and plain WRITEs of the reserved line leave the window's close,
  since they invalidate the window line in the same cycle.

The behaviour at the ports is that of the specification's Late change section.
``make eco-rtl-checks`` passes all four runs, the eco sign-off bench
(``signoff run signoff/mfc.toml -D variant=eco --only lock,design,bench``)
passed 16 of 16 runs in 1,423 s on the final eco tree, and ``make eco-equiv``
proved the eco netlist equal to the eco RTL. The properties that this form
relies on are checks of the eco bench's window checker, and each check stopped
``lock_window`` on a fault planted for it::

    protection window line: install lines 11111111 are more than one
    protection window line: least recently used lines 00000011 are more than one
    protection window: still live a cycle after a WRITE of the reserved line
    protection window tag: line 2 holds 00000800182 while the reserved line is 00000800181
    protection window snoop: port 1 matches lines 00000100, the window line is 00001000

Patch
-----

``scripts/eco_patch.py --match cut`` now takes the cuts by name (``--cuts``),
finds the routed net that carries each cut's base function (by hashing, by
signature and proof, and for functions that the vectors seldom move, in the
routed cones of the registers that the cut reaches), moves its loads to a copy
of the cut's eco logic, and then proves every endpoint after the cuts equal to
the eco netlist; an endpoint that is not proved reads a copy of its eco cone.
``--inner-cuts`` cuts the snoop valid only inside the routed cones of the slot
compares. Cone synthesis now runs before the limit is judged.

==============================================  ============  ============  ============
Build                                           A             B             C
==============================================  ============  ============  ============
Cuts (routed nets), inner cuts                  37, 3         38, 3         28, 3
Gates copied for the cuts                       111           111           100
Endpoints proved after the cuts                 1,688 of      516 of 558    1,689 of
                                                1,691                       1,691
Endpoints without an answer                     3 (300 s)     1 (300 s)     2 (300 s)
Endpoints reading a copy of their eco cone      23            not finished  22
Cells added (gates, inverters, flops)           371 (355,                   222 (206,
                                                100, 16)                    61, 16)
After cone synthesis                            293 (277,                   179 (163,
                                                59, 16)                     47, 16)
Cells removed                                   105                         33
Random check of 16,384 vectors                  passed                      passed
==============================================  ============  ============  ============

Builds A and B ran on working forms of the eco RTL and of the script between
``f1e1a08`` and ``6dc44dc`` that were not committed as such; C is ``6dc44dc``
with the script of ``d0c8cfa``, whose cut list ``make eco-patch`` passes. The
Cells column of the runs table gives A's count. A cuts the line matches, the
reserved-line term, the replacement candidates and the chosen line. Of its 182
gates for endpoints, 110 feed ``u_atomic_unit/reserved_equal_q``, whose proof
gave no answer in 300 s: its next state holds eight 41-bit compares of the put
line with the held tags, reached only through the retried-out matches of the
installing line, and the solver cannot match the two syntheses' compare trees
in time. The new registers' next states took 55 gates, and 13 went to
``u_outbound_queue/slot_conflict_q``. B fed the installing line's check from
the raw matches, so that ``reserved_equal_q`` no longer changes, and cut the
routed check back to its base function, but 41 bits of ``reserved_line_q`` were
then proved different, since the routed install logic also reads the matches
outside that check. C is the committed RTL (the replacement swapped rather than
rebuilt, which saves 11 gates of cuts). Its first build, with 1,800 s for each
proof, counted 108 endpoints as not equal and was stopped before it listed
them. Two later builds of the same RTL and routed netlist with 300 s for each
proof, one by hand on 4 solver processes and one in the CI trial of ``0f04ecd``
on 3, proved 1,689 of the 1,691 endpoints and left only
``u_outbound_queue/slot_conflict_q[0]`` and ``[1]`` without an answer, so the
108 were not reproduced, and why that build differed was not found.

Proving the endpoints after the cuts on 8 solver processes took 627 s for A,
against 1,242 s one at a time, most of it the endpoints that end without an
answer.

In C, ``reserved_equal_q`` was proved equal after the cuts, and 22 endpoints
read copies of their eco cones: the 16 new registers, the two snoop-unit
``retry_q[2]`` bits, the trackers' two ``snoop_write_q`` bits, and the two
``slot_conflict_q`` bits without an answer. The copied gates are 172, 100 of
them for the cuts, and 34 inverters take routed nets of the other polarity;
cone synthesis brings the 206 gates down to 163, 47 of them inverters::

    cut: 22 endpoints read copies of their eco cone; eco nets found as routed nets 96, through an inverter 34, copied gates 172, ...
    patch: cells added 222 (206 gates of which 61 inverters, 16 flops), pins reconnected 67, cells removed 33, nets added 223; ...
    check: 25121 endpoints, 9374 structurally identical to the eco netlist, 0 differ on 16384 random vectors (seed 12)
    cone synthesis 1, 0 inputs taken from their complements: cells added 179 (163 gates of which 47 inverters, 16 flops), ...
    proof: 9782 endpoints reached by the patch or the change, 5 identical after hashing, 9777 left to the solver, ...

Proof by the equivalence checker
--------------------------------

The script's own proof of C's patch, every reached endpoint on the solver, had
not ended after an hour on 8 processes, with many proofs of 10 minutes and more,
and it was stopped. A build of C taken at the same time counted a third
endpoint without an answer and came to 307 cells, which shows that the result
depended on the machine's load. That rejected patch was applied and proved by
the equivalence checker against the eco netlist with registers paired
(``make eco-patch-prove``), in about four minutes::

    No difference was found.
    Verdict: EQUIVALENT (exit 0)

So the cuts are correct on the whole netlist, not only on the vectors. ``make
eco-patch`` now leaves the proof to the checker (``--skip-proof``): it writes
the patch as unproved, proves it with ``eco-patch-prove`` and only then keeps
it, and an endpoint that the solver leaves without an answer after the cuts is
no longer copied, since the checker decides it.

Written patch
-------------

With the proof left to the checker, an endpoint without an answer is no longer
copied, so 20 endpoints read copies of their eco cones (the 16 new registers,
the two ``retry_q[2]`` bits and the trackers' two ``snoop_write_q`` bits). The
random check failed on the first swapped patch of the self-test, as it must,
and the patch was kept only after the checker's proof (``make eco-patch``,
860 s for the script, about two minutes for the proof)::

    patch: cells added 198 (182 gates of which 50 inverters, 16 flops), pins reconnected 65, cells removed 11, ...
    cone synthesis 1, 0 inputs taken from their complements: cells added 163 (147 gates of which 41 inverters, 16 flops), ...
    cone synthesis 2, 2 inputs taken from their complements: cells added 162 (146 gates of which 41 inverters, 16 flops), ...
    self-test: MISMATCH u_tracker_file/snoop_write_q[1]/D differs on 2640 of 16384 vectors
    wrote build/eco/patch.unproved.tcl: cells added 162 (146 gates of which 41 inverters, 16 flops), pins reconnected 65, cells removed 11
    Verdict: EQUIVALENT (exit 0)

The script's line for the endpoints after the cuts still counts the two
endpoints without an answer among the equal ones ("1691 equal, 2 without an
answer"); the count of proved endpoints is 1,689.

A wrong patch that the random check passes is caught by the checker: with the
nets of two moved loads of the cuts swapped (``_112941_/A1`` and
``_112937_/A1``, the retried-out valid of the two snoop ports in one slot
compare), the random check found no difference on 16,384 vectors and
``make eco-patch-prove`` ended ``Verdict: NOT-EQUIVALENT (exit 1)``.

ECO layout
----------

``make eco-layout THREADS=8`` then ran with the written patch on the routed base
database (about six minutes to the final timing). The counts are within the
limits and the routing is clean, but setup at SS fails by far:

======================================  ==================  ==================
Figure                                  ECO layout          Limit
======================================  ==================  ==================
Cells added and resized                 163 + 3 = 166       250
Cells moved                             1                   250
Cells removed                           11
Nets routed again                       304
Router violations at the end            0                   0
Setup at SS, after the patch            -814.3 ps
Setup at SS, final (flow report)        -753.7 ps,          0
                                        TNS -843,192 ps
Hold at SS / FF, final                  +32.1 / +10.8 ps    0
Setup at FF, final                      +104.9 ps           0
Hold in ``shift`` at FF                 +12.9 ps            0
======================================  ==================  ==================

The 16 flops joined ungated leaves of the core tree beside atomic-unit and
AXI-slave registers and were spread over nine chains. The worst path runs from
``u_atomic_unit/reserved_q`` through the window snoop (``eco_cell_347`` to
``eco_cell_368``, 560 ps), the retried-out reserved-line term and the base
PUTLLC decision that gives ``fail_taken`` (240 ps), and the window's close
(``eco_cell_426`` to ``eco_cell_464``, 390 ps) to ``u_atomic_unit/window_q[2]``,
1,971.8 ps of arrival against 1,218.1 ps required. The added gates are x1 and
x2 cells of about 60 to 100 ps each at SS, and the repair, kept to the patch's
nets, resized three cells and added one. The next ECO layout must shorten that
chain in the eco RTL (for example, a register on a term of the window's close
where the specification's cycle rules leave room, which was not checked, or
the window snoop from fewer levels) and let the repair size the new cells,
within the 84 cells left.

What follows
------------

The eco-equiv-final proof, the eco own checks and views and the ``mfc-eco``
sign-off run follow once the ECO layout meets setup at SS.
