ECO patch by cuts at kept signals
=================================

The functional patch of the late change was built a sixth way, on the routed
base netlist of commit ``f1e1a08`` (a fresh ``make flow-gds THREADS=8``: 106,174
cells, SLVT 6.9%, the same figures as the layout of ``b3e0665`` that the sixth
sign-off run passed). No patch within the limit of 250 added or resized cells
came out of it, so the ECO layout, its equivalence and an ``mfc-eco`` sign-off
run were again not made.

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
Endpoints proved after the cuts                 1,688 of      516 of 558    1,581 of
                                                1,691                       1,691
Endpoints without an answer                     3 (300 s)     1 (300 s)     2 or more
                                                                            (1,800 s)
Endpoints reading a copy of their eco cone      23            not finished  not finished
Cells added (gates, inverters, flops)           371 (355,
                                                100, 16)
After cone synthesis                            293 (277,
                                                59, 16)
==============================================  ============  ============  ============

Builds A and B ran on working forms of the eco RTL and of the script between
``f1e1a08`` and ``6dc44dc`` that were not committed as such; C is ``6dc44dc``
with the script of ``d0c8cfa``, whose cut list ``make eco-patch`` passes. The
Cells column of the runs table gives A's count. A cuts the line matches, the
reserved-line term, the replacement candidates and the chosen line. Of its 182 gates for endpoints, 110 feed
``u_atomic_unit/reserved_equal_q``, whose proof gave no answer in 300 s: its next
state holds eight 41-bit compares of the put line with the held tags, reached
only through the retried-out matches of the installing line, and the solver
cannot match the two syntheses' compare trees in time. The new registers' next
states took 55 gates, and 13 went to ``u_outbound_queue/slot_conflict_q``. B
fed the installing line's check from the raw matches, so that
``reserved_equal_q`` no longer changes, and cut the routed check back to its
base function, but 41 bits of ``reserved_line_q`` were then proved different,
since the routed install logic also reads the matches outside that check. C is
the committed RTL (the replacement swapped rather than rebuilt, which saves 11
gates of cuts) with 1,800 s for each proof. Its solver proved 108 endpoints
different from the eco netlist, which A had not had, and it was stopped before
it listed them or finished, so which routed logic reads the replacement around
``fill_victim`` was not traced. Each of those endpoints would read a copy of its
eco cone, so its patch would again be over the limit.

Proving the endpoints after the cuts on 8 solver processes took 627 s for A,
against 1,242 s one at a time, most of it the endpoints that end without an
answer.

What follows
------------

The next attempt must keep ``reserved_equal_q`` and the routed install logic
out of the cuts' reach, for example by taking the retried snoop out of the
matches only for the held lines (the state update and the snoop response) and
not for the filling line that installs, which needs a cut per consumer of the
matches instead of one per match, or must prove that endpoint by sweeping the
equal compare nodes of the two netlists first. The layout ECO, its equivalence,
the eco views and the ``mfc-eco`` sign-off run follow on a patch within the
limit.
