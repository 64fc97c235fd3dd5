========================
Sunward-MFC verification
========================

The block is verified at two levels. Small Murphi models check the lock-line
and snoop protocol, and were run before the RTL was written. A third model
and an extension of the snoop pipeline model check the protection window of
the eco revision. The self-checking testbench then checks the RTL at its ports
against the interface specification and a reference model. The rules that the
base models showed to be needed stand in the interface specification (What
the fabric must do, Snoops and Lock lines). The window models follow the Late
change section of the eco revision's specification.

Protocol models
===============

``make model`` translates each model with rumur, compiles it with ``-O2
-mcx16`` and runs it on one thread. Each model is checked with every design
rule in place, the snoop pipeline model at window fields (``ATOMIC_CONTROL``
[7:4]) of 0 and 1, and the window model at 0, 1 and 2 and once more at 2 with
one held line a block. It is then checked once with each rule switched off,
in which case the checker must report the error named in
``murphi/model.mk``. Every run is stopped after 300 s. The whole target takes
about 16 min on one thread, so it runs outside CI. ``make model-messages``,
``make model-snoop_pipeline`` and ``make model-window`` run one model each.

============== ===== ========== ========= =========== ======
Model          Field Held lines States    Rules fired Time
============== ===== ========== ========= =========== ======
messages       0     1          1,952,994 8,311,056   75 s
snoop_pipeline 0     2          440,340   3,294,258   128 s
snoop_pipeline 1     2          617,823   4,305,439   169 s
window         0     2          369,788   1,720,192   21 s
window         1     2          506,392   2,358,908   32 s
window         2     2          547,504   2,541,852   34 s
window         2     1          260,041   1,207,550   16 s
============== ===== ========== ========= =========== ======

Held lines is the number of lines that one block can hold at once.

Field 0 leaves the snoop pipeline model with exactly the states and rule
firings it had before the window was added.

Message model
-------------

``murphi/messages.m`` has two instances of the block and the home of one
line, whose value is 0, 1 or 2. Each block has one tracker, one held line and
one reservation, and takes GETLLAR (hit or miss), PUTLLC, PUTLLUC, plain PUT,
plain GET and context switches in any order. The home serves one request at a
time: it snoops the other block, collects its answer, serves a WRITE ordered
ahead by a HIT first (snooping the requester for it) and then completes the
request. Either WRITE can be answered RETRY. A message that the receiving
state does not expect is an error.

It checks that at most one block holds the line, that a held line equals the
home value outside its own write-through, that a PUTLLC is applied only if no
other block wrote since its GETLLAR read, and only from the current value,
that no reservation survives a context switch, and that every command
completes and the home returns to idle. A state in which no rule changes
anything counts as a deadlock.

It leaves out the timing of the snoop pipeline, more than one line, more
than one tracker a block (so no hazard waiting), credits, RETRY of READ and
READ_EXCL, fabric ERROR, resets, the proxy path, byte enables and the late
change, which the window model covers.

Snoop pipeline model
--------------------

``murphi/snoop_pipeline.m`` steps the snoop pipeline cycle by cycle: two
ports with the address register, match registers, reduce and response stages,
two trackers, two atomic tags with their LRU bit, one reservation and two
lines. In each cycle each port can take a snoop and the core side one event:
GETLLAR, PUTLLC, a fill (alone or with a context switch), a plain put issuing
or a context switch. One run is limited to 2 snoops, 3 lock-line commands,
1 put and 1 context switch.

It checks that every response is at the pins exactly 5 cycles after its
snoop, that no PUTLLC passes after a snooped WRITE of its line, that a
reservation, a held line or an unmarked READ_EXCL outlives a snooped WRITE of
its line only while that snoop is still in the stages that have not applied
it, and that the pipeline drains and every tracker returns. Every run ends in
idle cycles that leave the state as it is, so only a state with no enabled
rule counts as a deadlock here.

With a window field of 1 the model also carries the window count and the
window line, which a fill that installs its line loads. A snooped WRITE of the
window line is retried in the reservation stage while the count is not zero
and the line is held, under the reservation or by the write-through of a
passed PUTLLC. Its match registers and response carry the decision, and it is
never applied to the tags, the trackers or the reservation. A GETLLAR hit
keeps the count on the window line and clears it on any other line, and a
GETLLAR miss leaves it until its fill. A passed PUTLLC keeps it until the
response that ends its write-through (the return of its tracker), and a
failing PUTLLC, a context switch and a plain put of the reserved line clear
it. A snooped READ of the window line clears it in the reservation stage.

The checker keeps its own count and window line by the rules of Late change
and expects RETRY at the pins exactly for the WRITEs that meet the window it
holds open. A snoop answered RETRY makes no copy stale. This covers the count
running out in the cycle of a PUTLLC decision, two snoops of the line in one
cycle at count 1, a context switch beside a retried snoop, and a snooped READ
beside a WRITE or one cycle before it.

It leaves out the outbound queue (a request that finds no free tracker, or a
tracker on its line, leaves the state unchanged), data values, the fabric's
responses other than the return of a tracker, the other tile and credits. Two
trackers and two tags stand for the 96 trackers and eight lines. Four
features of the base model differ from the RTL and are kept, so that field 0
stays as it was:

* A snoop is applied to the atomic tags from the match registers, a cycle
  later than the atomic unit of the RTL applies it. The window therefore
  follows a snooped READ from the reservation stage, as the RTL does.
* A fill chooses the line it replaces when it returns, not when its READ_EXCL
  is allocated. The same fill moves the window to its own line, so the rule
  that no fill replaces the window line cannot be seen here, and the window
  model checks it.
* A failing PUTLLC leaves the reservation in place, where Lock lines ends
  it. The failing PUTLLC still clears the count.
* A GETLLAR hit is taken while a tracker of its line is live. The block holds
  such a GETLLAR back until the tracker retires (Requests that meet), so at
  the ports no hit comes between a passed PUTLLC and the response that ends
  its write-through. The model still clears the count at that response, as
  the count table of Late change gives it.

Window model
------------

``murphi/window.m`` is the message model extended to two lines and the
protection window. Each of the two blocks has one tracker, held copies of both
lines (values 0 and 1), one reservation, the window count and the window line,
and takes GETLLAR, PUTLLC, PUTLLUC, plain GET and context switches in any
order. The window field is a constant of each run. The home of a line serves
a request in one step: it snoops the other block, ends the request with RETRY
if the snoop was answered RETRY, serves a WRITE ordered ahead by a HIT first,
and completes the request. Replies travel on their own, so a snoop can still
meet a fill, a DONE or a RETRY on its way back.

The constant ``SLOTS`` is the number of lines that a block can hold. At 2 no
line is ever replaced. At 1 every GETLLAR miss of the other line drops the
held line when its READ_EXCL is sent, unless that line carries the window. The
GETLLAR then waits until the window closes, where the RTL would replace one of
its other seven lines.

The block follows the RTL. Its window is live while the count is not zero and
the window line is held, either under the reservation or by a write-through,
and the count is cleared as soon as the window is not live. A fill that
installs its line and sets the reservation loads the count. A GETLLAR hit of
another line, a failing PUTLLC, a PUTLLUC of the reserved line and a context
switch clear it, the last even during a write-through. The checker keeps a
second count and window line, which follow the count table of Late change and
its definition of an open window, and checks these rules:

* A snooped WRITE is answered RETRY exactly when it meets the window that the
  checker holds open. Each retry takes one from the checker's count, so one
  fill retries at most N snooped WRITEs, N being the field.
* A PUTLLC passes and completes OK if, since its GETLLAR was accepted, every
  snoop of its line was answered RETRY and there was no context switch and no
  own WRITE of the line. This is PUTLLC outcome in Late change, and at field 0
  the first rule of Lock lines.
* A reservation inside the window lies on the window line.
* No fill replaces the window line while the count is not zero.
* Ownership, held data and the reservation hold as in the message model, on
  both lines, and a PUTLLC succeeds only from the value it read, so at most
  one PUTLLC succeeds on one value of a line.
* Every command can complete, and a state in which no rule changes anything
  counts as a deadlock.

No setting finds an error with every rule in place, so the rules of Late
change break none of these properties in this model. With a field of 0 no
snoop is retried and every base check holds. The runs reach a window that
stays open across a GETLLAR miss of the other line, a RETRY while the DONE of
a passed PUTLLC is on its way back, and two blocks whose windows hold back
each other's WRITEs (a PUTLLUC of a line that is not held is a plain WRITE and
leaves the window of its block open). Because each retried snoop takes one
from the count, both windows close after at most N retries each, and every
command still completes. The count bounds how long one fill holds other tiles
back. It does not make a PUTLLC pass whose core decides it after N snooped
WRITEs of the line, and two such cores can still take the line from each other
again and again, as in the base revision. Completion is checked only as
reachable from every state, so a livelock such as that of design review
finding DR-15 is not detected by the model. The model instead checks that the
window holds through the write-through, which removes its cause.

A snooped READ of the window line clears the count in the RTL, but here the
line comes back only with a fill, which loads the count again. This model
therefore shows ``WINDOW_FOLLOWS_LINE`` only through the DONE of a passed
PUTLLC, and the snoop pipeline model shows the READ at its cycle. The rule
that a failing PUTLLC and the response of a passed one clear the count was
switched off here as ``PUTLLC_CLOSES_WINDOW`` before. It is no longer in the
list, because both events end the window's hold on its line, so
``WINDOW_FOLLOWS_LINE`` clears the count anyway. They would differ only after
a GETLLAR hit of the line during the write-through, which the block holds
back until the write-through's tracker retires.
``GETLLAR_CLOSES_WINDOW``, which closed the window at any GETLLAR of another
line, is replaced by ``OTHER_HIT_CLOSES_WINDOW``, because Late change now
leaves the window open across a GETLLAR miss until its fill and keeps the count
at a hit of the window line.

It leaves out the timing of the snoop pipeline (two snoops in one cycle and
the cycle in which each event takes effect are in the snoop pipeline model),
more than two tiles (so a request never meets two windows), more than one
tracker a block, plain PUT (a PUTLLUC of a line that is not held stands for an
own plain WRITE), fabric RETRY and ERROR of the block's own requests, credits,
resets and the proxy path. The field is constant in each run, so a write of
the field or an AXI reset while a window is open is not covered, and a PUTLLC
is always of the line of the last GETLLAR.

Rules switched off
------------------

Each row is one design rule of a model, switched off, with the error the
checker then found and the length of its trace. Every counterexample is
rerun by ``make model`` itself. The last column names the testbench run that
also has the case.

.. list-table::
   :header-rows: 1
   :widths: 24 30 8 38

   * - Rule switched off
     - Error found
     - Trace
     - Testbench case
   * - ``EXCLUSIVE_AS_SNOOPED_WRITE`` (messages)
     - lost update: another tile wrote between GETLLAR and PUTLLC
     - 25
     - ``lock_line``: another tile's READ_EXCL arrives as a snooped WRITE
   * - ``MARKED_PUT_FAILS`` (messages)
     - lost update: another tile wrote between GETLLAR and PUTLLC
     - 19
     - ``lock_line``: passed PUTLLC snooped before DONE, WRITE answered RETRY
   * - ``WRITE_THROUGH_ANSWERS_HIT`` (messages)
     - lost update: another tile wrote between GETLLAR and PUTLLC
     - 25
     - Model run only
   * - ``SNOOPED_WRITE_ENDS_WRITE_THROUGH`` (messages)
     - lost update: another tile wrote between GETLLAR and PUTLLC
     - 25
     - Model run only
   * - ``PUT_INVALIDATES_HELD_LINE`` (messages)
     - invariant "held line equals the home value" failed
     - 13
     - ``lock_line``: plain put releases a lock the atomic unit still holds
   * - ``SWITCH_MARKS_FILL`` (messages)
     - invariant "reservation never survives a context switch" failed
     - 8
     - ``lock_line``: context switch while a GETLLAR is in flight
   * - ``SNOOP_BEFORE_PUT`` (snoop pipeline)
     - PUTLLC passes after a snooped WRITE of its line
     - 4
     - Model run only
   * - ``HIT_MEETS_PIPELINE`` (snoop pipeline)
     - invariant "stale reservation only while its snooped WRITE is in the
       address register" failed
     - 4
     - ``lock_line``: snooped WRITE in the snoop pipeline while a GETLLAR hits
   * - ``FILL_MEETS_PIPELINE`` (snoop pipeline)
     - as above
     - 3
     - ``lock_line``: snooped WRITE in the snoop pipeline while the fill
       arrives
   * - ``WINDOW_COVERS_MATCH_STAGE`` (snoop pipeline)
     - as above
     - 4
     - ``lock_line``: the same sweep, fill 2 cycles after the snoop
   * - ``RETRY_DECIDED_ONCE`` (snoop pipeline, field 1)
     - invariant "RETRY exactly for the snoops that meet an open window"
       failed
     - 7
     - ``lock_window`` case ``fill_edge``: snooped WRITE swept across the
       last fill beat
   * - ``RETRIED_SNOOP_KEEPS_HIT`` (snoop pipeline, field 1)
     - fill meets a held line
     - 6
     - Not yet in the testbench
   * - ``COUNT_STOPS_AT_ZERO`` (snoop pipeline, field 1, 3 snoops)
     - invariant "stale reservation only while its snooped WRITE is in the
       address register" failed
     - 5
     - ``lock_window`` case ``pair``: both ports on the window line at count 1
   * - ``WINDOW_FOLLOWS_LINE`` (snoop pipeline, field 1)
     - as above
     - 5
     - ``lock_window`` cases ``pair`` (READ beside a retried WRITE) and
       ``read`` (WRITE long after a READ). A WRITE one cycle after the READ
       is not yet in the testbench
   * - ``SNOOP_RETRY_ENDS_REQUEST`` (window)
     - invariant "reservation implies no other tile wrote since the
       reserving read" failed
     - 7
     - ``lock_window`` case ``putllc``: retried snoops, then the PUTLLC passes
   * - ``RETRIED_SNOOP_HAS_NO_EFFECT`` (window)
     - PUTLLC fails although every snoop of its line was retried
     - 7
     - ``lock_window`` case ``putllc``: reservation bit read after two
       retried snoops
   * - ``COUNT_DROPS_ON_RETRY`` (window)
     - snoop retried outside its window
     - 10
     - ``lock_window`` case ``putllc``: the window runs out
   * - ``HIT_KEEPS_COUNT`` (window)
     - as above
     - 8
     - ``lock_window`` case ``putllc``: a hit after the PUTLLC answers HIT.
       A hit after a context switch is not yet in the testbench
   * - ``MARKED_FILL_LOADS_NOTHING`` (window)
     - as above
     - 16
     - Not yet in the testbench
   * - ``SWITCH_CLOSES_WINDOW`` (window)
     - as above
     - 8
     - Not yet in the testbench (case ``switch`` has the context switch
       before the PUTLLC only)
   * - ``OWN_WRITE_CLOSES_WINDOW`` (window)
     - as above
     - 7
     - ``lock_window`` case ``own_write``, with the snoop after the
       PUTLLUC's DONE. A snoop before its WRITE is sent is not yet in the
       testbench
   * - ``OTHER_HIT_CLOSES_WINDOW`` (window)
     - as above
     - 10
     - ``lock_window`` case ``hit``: a hit of another line inside the window
   * - ``WINDOW_FOLLOWS_LINE`` (window)
     - as above
     - 11
     - ``lock_window`` case ``putllc``: a hit after the PUTLLC answers HIT
   * - ``WINDOW_HOLDS_PASSED_PUTLLC`` (window)
     - snooped WRITE not retried inside its window
     - 7
     - ``lock_window`` cases ``decision`` and ``write_through``
   * - ``FILL_SPARES_WINDOW_LINE`` (window, one line a block)
     - window line replaced while its count is not zero
     - 5
     - ``lock_window`` case ``replacement``

Trace lengths are in states. The closing comments of each model file give
every counterexample as a sequence of actions at the ports, with the state and
the outcome that the block must show. The window cases are for the eco
revision, with ``ATOMIC_CONTROL`` [7:4] written before the first GETLLAR.
``lock_window`` is the run that the eco revision's bench adds, and a case of
it is selected with ``+window_case=NAME``. With every rule in place, neither
window model found a counterexample at any setting, so no rule of Late change
had to be kept against a failing property.

Testbench
=========

The testbench drives every port of ``mfc``, plays the fabric, the local store
and the AXI4-Lite master, and compares every output in every cycle with the
interface specification and the reference model. In every run the fixed
latencies (snoop 5, get retire 8, put forward 8) are assertions, data and
address outputs must be zero while their valid is low, the AXI ready outputs
must be low in either reset, and the local store and the fabric memory are
compared with the reference model at the end. You select a run with
``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Covers
   * - ``workload``
     - Sixteen 16 KB gets and puts at once at R = 2 x T - 8 (184), with a few
       snoops and same-line requests. It prints the ``FIGURE`` lines of the
       throughput (interface specification, Performance) and gives the
       activity for power
   * - ``min_round_trip``
     - The fabric's minimum round trip of 16 cycles with jitter, 160 random
       gets and puts of 1 byte to 6 lines, tracker indices reused quickly
   * - ``random +seed=1``, ``random +seed=2``
     - A random mix of every command, illegal opcodes and sizes, fences, lists
       and lock-line commands, with fabric RETRY, snoops, remote writes and
       context switches
   * - ``lists``
     - Gather and scatter lists, a gather within one line beside a put stream,
       list rates with one-line elements, an illegal element and list size,
       a fenced put list behind a get list of its tag, and an illegal second
       element alone in a core and a proxy get and put list, each followed by
       a read of ``ERROR_STATUS``
   * - ``lock_line``
     - Reservation, hits, a plain put that releases a held lock, another
       tile's READ_EXCL, a snooped PUTLLC answered RETRY, snoops swept across
       fills and hits, context switches by pulse and by register, snooped
       READ, PUTLLUC, both snoop ports on one line, LRU replacement in fill
       order and after hits have refreshed two of eight held lines, snoops in
       every window of a GETLLAR and PUTLLC pair, and a core and a proxy
       PUTLLC queued behind two 2 KB PUTs with a GETLLAR accepted after it,
       which must not decide it (one must fail, one must pass)
   * - ``hazards``
     - Same-line ordering: gets that keep a line live while a put waits,
       get and put of one line in both orders, fences, gets of one line from
       many tags, sub-line puts from two tags
   * - ``core_reset``
     - A core reset alone in mid-traffic with proxy commands outstanding, an
       access in the first cycle after it, reused tracker indices, a second
       reset from idle
   * - ``axi_reset``
     - An AXI reset alone in mid-traffic, the state it clears and keeps, a
       read offered during it, the reservation kept through it
   * - ``axi_proxy``
     - The register map, the claim, two masters staging through it, staging
       without a claim, illegal and failing proxy commands, proxy lock-line
       commands, ``PROXY_OUTSTANDING`` and a full proxy queue
   * - ``fabric_errors``
     - Retried reads and writes with the data finally checked, random retries
       under load, fabric ERROR on READ, WRITE and READ_EXCL, illegal commands,
       and a single read beat for a tag of T or more and for a free tracker,
       each followed by whole lines that must retire as usual
   * - ``sweep``
     - One byte at every offset of a line, credits returned 40 cycles late,
       credits withheld for 300 cycles while 96 put lines queue and then
       returned in a burst, an illegal command in every command slot, every
       tracker with a write-through that is snooped and retried, and every
       tracker in the fabric at once

Eco revision
------------

The eco revision's bench and reference model are ``eco/bench.patch``, which
``make eco-tree`` applies with the RTL and specification patches to a copy of
the tree. The sign-off command takes at most twelve runs, so in the patched
``design.json`` the run ``lock_window`` takes the place of ``lock_line``. It
runs every ``lock_line`` step first and then 14 window cases, which you can
also run one at a time with ``+test=lock_window +window_case=NAME``. The
reference model predicts every snoop response and PUTLLC outcome with the
window. Every other run is unchanged, and all twelve pass on both revisions
with the window field at 0. ``lock_window`` answers 69 snoops with RETRY, so it
reaches the snoop unit's RETRY branch, which coverage excludes in the base
revision only.

The window cases are a count of zero, snooped WRITEs retried until the PUTLLC
passes, the count running out (one and two snoops a cycle), a pair of snoops at
count 1, a context switch by pulse and by ``ATOMIC_CONTROL``, a core reset,
a snoop beside the PUTLLC decision, snooped READs, an own PUT, PUTL and
PUTLLUC, a GETLLAR hit that keeps the count and one of another line that clears
it, a fill that may not replace the window line, the window held through a
passed PUTLLC's write-through, and the field written, read back and cleared by
an AXI reset. Twelve of the 14 cases fail on the base RTL with a non-zero
field; the other two (``field`` and ``hit``) pass there, as the base behaves as
the eco revision is specified to in them.

Faults planted by hand in a copy of the patched RTL, each against its case:

=========================================================== ==========================
Fault                                                       Caught by
=========================================================== ==========================
Count wraps to 15 instead of stopping at zero               ``pair``
Retried snoop still invalidates the line                    ``putllc``
GETLLAR hit of another line keeps the count                 ``hit``
Window closes at the PUTLLC decision, not at its DONE       ``write_through``
Fill replaces the window line                               ``replacement``
Field not cleared by an AXI reset                           ``field``
Own-PUT term removed from the window close                  nothing
=========================================================== ==========================

The last fault changes nothing at the ports: the PUT's WRITE also invalidates
the held line, which shuts the window in the same cycle.

Window checker
~~~~~~~~~~~~~~

The eco RTL is written so that the ECO on the routed base database can reach it
(see Late change in the plan). It takes the window snoop from the window line's
own tag match, takes a retried snoop out of every other match of the atomic
unit by terms that registers decide (whether the window is live at a line, the
registered compares of the issue slots' lines with the tag of the line where
the window is live, whether the window is open and its line held), loads the
one-hot window line from the lines that install, keeps the base revision's
choice of the line that a fill replaces and swaps the window line out of it,
and leaves the snooped and plain WRITEs of the reserved line out of the
window's close. Each of these rests on a property of the design rather than of
the RTL, so the eco bench binds a checker into the atomic unit
(``mfc_window_check`` in the patched ``tb/mfc_rtl_checks.sv``), which fails the
run in the first cycle that breaks one of them:

* While the window is live, the window line's tag is the reserved line. A
  window kept across a GETLLAR hit of another line broke it.
* A retried snoop matches the window line and no other line. A window snoop
  taken from the match of any line broke it.
* While the window is live, the registered compare of each issue slot's line
  with the window line's tag equals the compare of the two (a slot that was
  never loaded is left out). A copy whose registered put-slot compare reads
  false at the window line while the window is live broke it.
* At most one line installs in a cycle. A copy in which every line installs
  with any fourth beat broke it.
* At most one line is the least recently used. A copy in which every old line
  counts as least recently used broke it.
* A snooped WRITE of the reserved line that is not retried, or a plain WRITE of
  it, leaves the window shut in the next cycle, unless a fill loads it again. A
  window held whatever the state of its line broke it.

``make eco-rtl-checks`` runs ``lock_line``, ``hazards``, ``random`` and
``lock_window`` with the checker. All four pass. ``lock_window`` keeps a window
live for 4,300 cycles, retries 74 snoops and writes the reserved line 15 times
inside a live window, while the other three runs open no window, so the
properties are seen on the directed cases alone. Each fault above was planted
in a copy of the patched RTL, and ``lock_window`` stopped at the checker's
message for it.

Known gaps: the specification does not say which line a fill replaces when the
least recently used line is the window line (the RTL takes the lowest-numbered
other held line, the model the next least recently used, and they agree in the
cases run). PUTLLC, PUTLLUC and GETLLAR-hit decisions are not visible at the
pins, so in those intervals the model accepts either RETRY or the base answer
and checks the PUTLLC's outcome once the response shows which it was. A field
write close to a fill's last beat is modelled but not swept, and no run
retries a remote write that changes data.

Clock phase monitor
-------------------

A monitor checks ``axi_phase`` and the AXI slave outputs in every run, so a
run fails at the first cycle that breaks one of these rules:

* ``axi_phase`` is high and low in turn, one core cycle each.
* For a core reset whose first ``rst_n`` low cycle is a, ``axi_phase`` is low
  in cycle a + 1 and high in cycle a + 2. When it was already low in cycle a,
  these are the two low cycles of the stretched ``axi_clk`` period, and no
  other pair of low cycles is allowed.
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_bresp``,
  ``s_axi_arready``, ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp``
  change only at a core clock edge that ends a cycle with ``axi_phase`` high.
* ``axi_phase`` is never unknown.

The divider sees the reset pin two cycles late and its phase before that is
arbitrary, so the monitor starts in cycle a + 3 of the reset that every run
begins with. The ``core_reset`` run starts one reset in each phase and so
covers the stretch once. The monitor prints its cycle, reset and output change
counts at the end of each run.

Two copies of the RTL, one with ``axi_phase`` inverted and one with it delayed
by a register, fail ``core_reset`` and ``axi_proxy`` in cycle 6, when the AXI
reset first moves the outputs. A copy that drives ``axi_phase`` from a
register of its own, loaded with the phase of the next cycle, passes both.

Atomic unit cancel branch
-------------------------

Coverage excludes the cancel branch of the line state update in the atomic
unit (``end else if (cancel_match[l]) begin``) as unreachable. A PUTLLC WRITE
is cancelled only after a snooped WRITE of its line marked its tracker, and
that snoop made the held line invalid in the cycle it arrived. The line is
therefore no longer being written when the cancel comes, and the branch
needs a line in that state.

``tb/mfc_rtl_checks.sv`` binds a checker into every instance of
``mfc_atomic_unit``. It takes the branch condition with the same priority as
the state update and fails the run in the first cycle in which the branch is
taken. Every run prints whether a checker was bound, how many WRITEs were
cancelled and how often the branch was taken.

The file is listed in ``tb/files.f``, the file list for runs of the testbench
on the RTL, and not among the bench files of ``design.json``. The sign-off
design check rejects a bench that reaches inside the design, and the
synthesized and routed netlists have no ``mfc_atomic_unit`` to bind to. The
bench runs of the sign-off command therefore do not carry this check, and
print that no checker was bound.

The branch was never taken in any of the twelve runs on the RTL with the
checker bound. ``lock_line`` cancels 10 PUTLLC WRITEs, and each time the line
was already invalid. The branch therefore serves no function in the base
revision. A copy of the RTL in which a snooped WRITE no longer invalidates a
line that is being written takes the branch 10 times in ``lock_line``, and
the checker fails the run in cycle 10,912, about 1,500 cycles before the
first mismatch at the ports.

Mutation results
================

The mutation check left four mutants alive. One of them is proved equal to
the RTL by the equivalence checker (``make mutant-proof``); the other three
stay listed as not killed, with the argument below. Each was applied to a
copy of the RTL and run through all twelve testbench runs, with a copy of the
testbench that also wrote every input and output of ``mfc`` in every cycle to a
file (the committed testbench writes no files). All four pass every run, and
the pin trace of every run is identical to that of the unchanged RTL. A mutant
that marks a just-used lock line as the oldest, run the same way as a control,
gave a different trace and fails ``lock_line``. The table gives, for each, the state
it touches and why no port sequence can reveal it.

.. list-table::
   :header-rows: 1
   :widths: 26 12 62

   * - Mutant
     - Caught by
     - Why it cannot be seen at the ports
   * - ``mfc_atomic_unit.sv:471``, reset value of ``older_q`` stuck at 1
     - None
     - Row l of ``older_q`` is read only through ``least_recent[l]``, which
       also needs line l to be valid. Every valid line has been installed
       since the last reset, and its install touched the line and cleared its
       whole row. The reset value of a row is therefore overwritten before it
       can be read, whatever it is
   * - ``mfc_fabric_interface.sv:118``, ``rd_tag_q`` not reset
     - None
     - The register loads ``fab_rd_tag`` in every cycle out of reset, so it
       differs from the RTL only during a core reset and in the first cycle
       after it, when it holds the tag pins of the last reset cycle instead
       of 0. ``rd_valid_q`` and ``rd_last_q`` are low from the reset in those
       cycles, and every use of the tag (read buffer write, get retire,
       tracker lookup, atomic fill and the error flag) is gated by one of
       them
   * - ``mfc_atomic_unit.sv:290``, ``candidate_valid`` stuck at 1 in
       ``hit_taken``
     - Proof (``make mutant-proof``)
     - The outbound queue raises ``take`` only through ``issue_go``, which is
       ``candidate_valid`` and not blocked. The removed term is implied by
       ``take`` in every state, also in reset and during scan shift, so the
       mutant is the same logic function as the RTL. The mutation check
       cannot prove this alone because ``take`` comes from another instance.
       ``make mutant-proof`` elaborates the mutant RTL and proves it equal to
       the synthesized base netlist, as ``make equiv`` proves the RTL itself;
       the checker proved it equal, with an accepted certificate. As a bad
       input, the same line with ``take`` stuck at 1 is not proved equal (the
       checker reached no verdict, which the target counts as a failure)
   * - ``mfc_local_store_interface.sv:108``, bit 5 of the next
       ``buffer_line_q`` stuck at 0
     - None
     - The counter hands each put line a put-buffer line in rotation, and
       the mutant rotates over 32 lines instead of 64. A put line takes its
       buffer line at its first local-store read, which needs a fabric
       credit and fewer than four put jobs waiting for data, and it is read
       out for its WRITE 8 cycles after its first data beat. No more than six
       lines are therefore in use at once. A line is handed out again only
       after 32 more put lines, long after its WRITE has left. Bit 5 only
       selects which of the two equal register-file banks holds the line

The testbench fabric drives ``fab_rd_tag`` to 0 while ``fab_rd_valid`` is
low, so in these runs the unreset ``rd_tag_q`` also held 0 through each reset.
A copy of the testbench that drove a changing tag while ``fab_rd_valid`` was
low was therefore run as well, on ``core_reset``, ``axi_reset``,
``lock_line``, ``fabric_errors`` and both ``random`` seeds. The register then
held a nonzero tag in every reset, and the traces were again identical.

The last two rows were checked again with the present testbench, which
adds the clock phase monitor and a step in ``sweep`` that withholds every
fabric credit for 300 cycles while 96 put lines queue. Both mutants still
pass all twelve runs. Withheld credits do not fill the put buffer, because a
put line without a credit never reads local store. Every run prints the
largest number of plain put lines seen at the ports between their first
local-store read and their WRITE, and it is 3 or less in every run. A copy of
the RTL that counted the put-buffer lines in use also reached 3 at most. As a
control, bit 5 of the buffer line forced to 0 in the put buffer's write bank
select alone, or in its read bank select alone, fails ``sweep`` in cycle 168
with WRITE data that differs from the local store.

Near the first mutant, a change of the recency update that made a touched
line the oldest instead of the newest also passed every run, because the
nine-line fill in ``lock_line`` replaces lines in index order. ``lock_line``
now refreshes two of eight held lines by hits before two more fills and checks
that every held line hits and a replaced line sends READ_EXCL. That change
now fails ``lock_line`` ("missed although line ... is held"), and the first
mutant still passes it with an identical trace.
