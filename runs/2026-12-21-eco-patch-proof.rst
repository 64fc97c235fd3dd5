Proof of the ECO patch
======================

The functional patch of the late change was computed again on the base set of
commit ``4834d16`` (synthesized netlist and routed netlist of one whole build),
against eco netlists of two RTL forms of the change. The patch script now
proves its result with a SAT solver before it writes it. No patch built from
random-vector matches passed that proof. Two later ways of building it, on the
layout of commit ``b3e0665`` (section Patches proved by construction), give
patches correct by construction, one of them proved, but of 18,107 cells and
more than 1,596 gates against the limit of 250, so ``make eco-patch`` writes
none and ``make eco-patch-equiv`` was not reached.

Window snoop
------------

The eco RTL compared each snooped line with ``reserved_line_q`` in a compare of
its own, because the base merges ``reserved_q`` into its reservation compare.
While the window is live, the window line is held and its tag equals
``reserved_line_q``: the reserving fill loads both from that line, the tag
cannot change while the line is VALID or WRITING, the line is left out of
replacement, and a GETLLAR hit of another line closes the window in the cycle
in which it moves the reserved line. The retried snoop is therefore taken from
the existing tag match of the window line, ``snoop_match[p][window_line_q]``
with ``snoop_write[p]``, and the eco RTL adds no compare of the snooped line.

The invariant is checked by a bound checker in the eco bench, not argued in
the specification. ``make eco-rtl-checks`` runs ``lock_line``, ``hazards``,
``random`` and ``lock_window`` with it, and each stops at the first cycle in
which a live window line's tag differs from ``reserved_line_q``. All four pass,
but only ``lock_window`` opens a window (4,300 live cycles, 74 retried snoops),
so the invariant is seen on directed cases alone. With the window kept across a
GETLLAR hit of another line, a fault put in a copy of the RTL, the checker
stopped ``lock_window`` with::

    protection window tag: line 2 holds 00000800182 while the reserved line is 00000800181

=========================================  ===========================  ===========================
Figure                                     Own compare (main)           Tag match (``59d54cf``)
=========================================  ===========================  ===========================
Eco netlist                                79,560 cells, 11,784.2 um2   80,206 cells, 11,816.3 um2
Eco netlist against patched RTL            not run here                 proved, 52 s
``lock_window``                            not run here                 pass, 4.7 s
Eco sign-off bench (lock, design, bench)   not run here                 16 of 16, 28 min 24 s
=========================================  ===========================  ===========================

Proof
-----

The script hashes the cone of every endpoint in both netlists into one
and-inverter graph, with registers paired by name, the new registers free and
``scan_en`` and ``test_mode`` at 0. It then asks the solver, one endpoint at a
time, for leaf values under which the patched routed netlist and the eco
netlist differ. It proves every endpoint that the patch reaches and every one
whose function the change reaches, which is also the claim of
``make eco-patch-equiv``. A solver model is simulated again on both netlists
before it counts, and a proof without an answer is a failure. Each
counterexample is tried on the later endpoints before the solver is asked, so
one proof of the 1,708 reached endpoints takes about 20 s.

The same prover, with the new registers held at zero, found the base and eco
netlists equal at 25,102 of 25,105 endpoints, with none different and three
left without an answer after 60 s each. The eco netlist thus keeps the base
behaviour while the window is shut, as Late change requires. The self-test now
asks for two results on every run: the solver must refute the patch with two
connections swapped, and it must prove the routed netlist equal to the base
synthesized netlist at every endpoint that the patch reaches (10,056 endpoints
for the last patch below, 8 of them equal after hashing and the rest proved in
114 s).

Patches that pass the random check are wrong in rare cases. The three
patches below were built on the same base set. The first is the one that the
script of ``4834d16`` wrote and passed for the RTL of main. The second is that
script's patch for the tag-match RTL, which its random check rejected at
``u_atomic_unit/reserved_q``. The third is the last of six builds of the
present script (``make eco-patch``, 29 min 43 s with the self-test).

====================================  ====================  ====================  ====================
Patch                                 Own compare,          Tag match,            Tag match,
                                      old script            old script            this script
====================================  ====================  ====================  ====================
Cells added                           212                   232                   342
Gates, of them inverters              201, 50               221, 75               331, 105
Flops                                 11                    11                    11
Pins reconnected                      23                    22                    18
Cells removed                         46                    25                    72
Random check, endpoints that differ   0                     1                     4
Proof, endpoints that differ          437                   not run               374
Equivalence checker                   NOT-EQUIVALENT        NOT-EQUIVALENT        not run
====================================  ====================  ====================  ====================

The proof stops asking the solver after 48 counterexamples, so each count of
differing endpoints is a floor. The equivalence checker, with registers paired
as in ``make eco-patch-equiv`` and run by hand on the patched netlists, named
``u_atomic_unit/state_q[0][0]``, ``[0][1]`` and ``[2][0]`` for the first patch
and the D pins of the seven atomic-unit window registers for the second. The
endpoints that the proof found different include ``capturing_q``,
``line_fill_slot_q`` and ``line_tag_q`` of the atomic unit and tracker and
fabric state behind the issue stage. Their counterexamples hold a live window
with a snooped line equal to a held tag, so the random vectors almost never
meet them. A counterexample was simulated on both netlists for
``capturing_q[0]``, whose register has an ungated clock, and the two next
states differed.

The script of ``4834d16`` gave the new registers a one at QN when it meant
them to hold zero, so its counterparts of routed nets were taken with the
window open on line 7. With that mended, 96 routed nets change function
instead of 22, and none has counterparts that disagree instead of 5.

Counterexamples as vectors
--------------------------

Two ways of feeding the counterexamples back were tried, and neither
converged:

* As the first vectors of every set (``--proof-rounds``): the next build had
  941 routed nets that change and 484 that need a new driver, and after seven
  repairs it had 615 gates and 430 endpoints still wrong.
* In the audit of the matches alone (the default): each build bars the
  matches that a counterexample shows wrong. Over six builds the patch grew
  from 274 to 342 cells, and the last still differed at 374 endpoints.

The endpoints that differ lie behind the issue decision and the choice of the
line to replace. The counterparts of routed nets are matched on random
vectors, and in these rare cases the replaced drivers and matches of a build
give other functions than the eco netlist. Where the first difference arises
in the routed logic was not traced.

Routed nets of the base signals
-------------------------------

To see where a smaller cut could lie, a copy of the base RTL with 88 signals of
the atomic unit brought out to a port was synthesized, and the prover searched
the routed netlist for a net equal to each. Nets were proved for
``get_snooped``, ``put_snooped``, all 16 bits of ``snoop_match``,
``snoop_any`` of six lines, ``old_lines`` and ``held`` of every line,
``hit_taken``, ``fail_taken``, ``held_line``, ``getllar_hit``, ``putllc_pass``,
``victim_line`` and ``filling``. None was found for ``reservation_snooped``
(merged with ``reserved_q``), ``snoop_any`` of lines 6 and 7,
``candidate_ready``, ``candidate_through``, ``victim_found`` and
``reservation_kill``. A second search, with candidates of the same leaf
support where the random vectors hold almost only zeros, proved nets for
``put_held``, ``install_reserves``, ``reserve_from_hit``, ``snoop_hit[0]`` and
for ``install_select`` and ``plain_write_match`` of five lines each. It found
none for the other three lines of each, for ``putlluc_allocated``,
``reservation_from_candidate``, ``snoop_hit[1]``, the PUTLLC decision that ends
the reservation, or a compare of a line's tag with the last plain WRITE.

A patch that drives the eco form of these signals into the proved nets, rather
than matching counterparts on random vectors, would need the missing ones built
again: the window line's index from all eight ``install_select`` bits, and the
reservation kill without the merged reservation compare. It was not built.

Patches proved by construction (commit ``17d1ed3``)
---------------------------------------------------

Two further ways of building the patch were tried on the layout of commit
``b3e0665`` (routed netlist of 86,888 logic cells and 18,975 registers) and the
eco netlist of the tag-match RTL (80,206 cells). Both hash the eco and the
routed netlist into one and-inverter graph, with registers paired by name, the
new registers free and scan held off, so that every routed net that a patch
reads is equal to the eco net that it stands for by construction, with no
vectors involved.

Of 25,132 endpoints, 1,699 change (11 of them the new registers): 957 in the
tracker file, 565 in the atomic unit, 84 in the local-store interface, 55 in
the fabric interface, 24 in the outbound queue, 8 in the command unit, 4 in the
AXI slave and 2 in the snoop unit. The window reaches 3,172 eco nets; only 3
of them, with the window shut, hash to the node of a routed net, and of the
other 80,418 eco nets 47,023 do. The two syntheses thus share little structure
away from the registers.

* **Copy of the changed cones** (``--match hashing``, ``python3
  scripts/eco_patch.py`` by hand, 14 min 13 s). Each changed endpoint reads a
  copy of its eco cone down to routed nets of the same node (17,059 found, 2,010
  more through an inverter); 8,869 other endpoints were equal after hashing and
  14,548 proved equal by the solver. The patch added 18,107 cells (16,086
  copied gates, 2,010 inverters, 11 flops), reconnected 1,688 pins and removed
  15,339 cells, with up to 25 added gates in a row. The solver proved it at all
  11,095 endpoints that it reaches (1,886 equal after hashing, 9,209 in 173 s).
  It is correct and 72 times the limit of 250 cells.
* **Cuts at proved counterparts** (``--match cut``). In eco order, each tainted
  eco net whose window-shut function a routed net is proved to carry is a
  counterpart; where the routed logic after the cuts so far does not already
  give the eco function, the routed net's loads move to a copy of the eco
  driver. Taken from the eco netlist, 852 cuts were needed for 1,102
  counterparts after 1,750 of the 3,172 tainted nets, and the run was stopped.
  Taken from a second synthesis of the eco RTL, made by hand from a copy of the
  patched tree with ``(* keep *)`` on 16 changed signals (``get_snooped``,
  ``put_snooped``, ``snoop_taken``, ``old_lines``, ``tracker_snoop_write``,
  ``snoop_retry`` and others; 79,287 cells), the cuts went through all 2,989
  tainted nets: 2,718 counterparts, 1,122 of them already right after the cuts
  before them, 1,596 cuts, 8,000 solver calls (3 undecided, taken as unequal),
  26 min. Each cut adds at least one gate, so this form is over the limit as
  well; its build then stopped on an eco net that had no routed net of its
  function outside the cuts' fan-out. The kept synthesis is not part of make.

The cuts show where the size comes from: even where a routed net carries a
changed signal, the routed logic after it mostly does not read that net but a
merged form of the signal's inputs, so the change has to be made again at each
of those places. ``make eco-patch`` now builds by hashing and refuses a patch
over 250 cells as soon as the copies of the changed endpoints' cones pass it
(69 s), without proving the rest; it writes no patch.

Not done
--------

* No patch both passed the proof and kept within 250 cells, so the size goal
  of about 150 cells, the ``make eco-patch-equiv`` run and the layout ECO were
  not reached.
* A rectification that takes its points on the routed structure (routed nets
  whose function changes, whichever eco net they match) was not tried.
* The solver refuted the swapped patch, but the patch itself was refuted too,
  so these runs do not show the swap caught on its own.
* The cone synthesis only runs on a patch that passes the random check, so no
  synthesized size exists for the tag-match form.
* The invariant checker sees windows in ``lock_window`` only.
* The eco netlist's snoop paths were not timed apart from the synthesis
  estimate, which meets the clock with 5.2 ps to spare on its worst path.
