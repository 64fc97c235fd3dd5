=========================
Sunward-MFC design review
=========================

The plan was reviewed before design work, with the requirements as the only
other input. The review worked concrete cases through it (area and pin counts
against the floorplan, budgets across boundaries and corners, clocks, power
and the block's own hazards) and kept only faults that it could show with a
failing case. Every finding was fixed in the plan, and no requirement was
eased. Names in code type in the last column are testbench runs
(``+test=NAME``) and the targets of ``make model`` (verification document).
T is ``LINE_TRACKERS`` and R the fabric round trip. The rows from DR-15 on
come from a later review of the late change's RTL and specification, and
their fixes are in its eco revision.

Findings
========

.. list-table::
   :header-rows: 1
   :widths: 6 34 7 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A put-buffer line held from its local-store read until DONE is busy
       R + 11 = 259 cycles at R = 248, so 64 lines give 4.05 cycles a line.
     - high
     - The line is freed once the fourth beat of its WRITE has been read out.
       A retried WRITE reads local store again, so a put's source must stay
       unchanged until its command completes.
     - ``workload`` (put rate), ``fabric_errors`` (RETRY on WRITEs with the
       final data checked)
   * - DR-2
     - With 8 cycles of overhead in each direction, put trackers held for
       about R + 11 need 128.75 trackers at T = 128.
     - high
     - Get trackers are freed about 3 cycles after the last beat, and the
       budget is h_get + h_put <= 16. The fabric's minimum round trip of 16
       cycles keeps a freed read-buffer line from being refilled before it
       drains.
     - ``workload``, ``min_round_trip``
   * - DR-3
     - Tile A's write-through WRITE is in flight while tile B's READ_EXCL of
       the line is served first. If A retries the snoop until its DONE, the
       two tiles deadlock.
     - high
     - The base revision never answers RETRY. A snoop of a READ_EXCL in
       flight answers NULL and marks it. A snoop of a line whose
       write-through is in flight answers HIT, and the fabric orders that
       WRITE first.
     - ``model-messages``, ``lock_line``
   * - DR-4
     - A lock is taken with GETLLAR and PUTLLC and released with a plain PUT.
       The held line still reads locked, so the next GETLLAR spins on a free
       lock for ever.
     - high
     - Every put WRITE is compared with the eight held lines, and a held line
       is invalidated (and its reservation ended) when the WRITE issues.
     - ``lock_line``
   * - DR-5
     - After a core reset alone in mid-traffic, old data and DONEs arrive for
       reused tracker indices, and returned credits overrun the reset count.
     - high
     - The block drives ``fab_in_reset``, and the fabric stop discards the
       tile's outstanding data and responses, sends no snoops and restores
       its credits.
     - ``core_reset``
   * - DR-6
     - The size rule picks T = 160, where 20 read-buffer macros do not fit the
       upper macro row (233 um against 225 um).
     - medium
     - At 160 the fifth macro of each lane is placed in the lower row, and the
       floorplan is drawn for the size chosen after the first synthesis, which
       was 96.
     - Run records Size choice at the first synthesis (T = 96) and First
       placement (run 3)
   * - DR-7
     - Reading beat 0 at edge 3 puts the first local-store beat at cycle 5,
       not 8.
     - medium
     - The read buffer reads beats 0 to 3 at edges 6 to 9.
     - Get retire assertion in every run, ``workload``
   * - DR-8
     - The north band starts at 69% density and reaches about 80% after
       repair, while the lower bands sit near 30%.
     - medium
     - The tracker payload (command slot, local-store line, byte range) moves
       to the spare width of the lower macro row, and only the compare part
       stays north.
     - First placement (density picture, congestion figures)
   * - DR-9
     - Puts at full rate fill every local-store read slot, so a put list of
       one-line elements runs at 4.25 cycles a line.
     - medium
     - The full rate is specified for plain gets and puts. A put list loses
       one read beat per four elements, and a get list keeps the full rate.
     - ``workload``, ``lists``
   * - DR-10
     - Eight list elements within one line wait one after another and hold
       the head of the outbound queue, so the other direction stalls.
     - medium
     - A READ may pass a live READ of the same line, and a waiting request
       does not hold the queue head.
     - ``lists``, ``hazards``
   * - DR-11
     - A context switch while a GETLLAR fill is on its way lets the fill set a
       fresh reservation for the next context.
     - medium
     - A context switch marks every GETLLAR in flight, so its fill sets no
       reservation.
     - ``lock_line``
   * - DR-12
     - Late change: two retried snooped writes in one cycle at count 1 wrap
       the 4-bit counter to 15.
     - low
     - The counter drops by the number retried and stops at zero.
     - ``lock_window`` step ``pair`` (both snoop ports on the window line at
       count 1) on the eco revision, and ``make model`` (window at field 1)
   * - DR-13
     - The snoop pipeline uses all 5 cycles, so the late change has no stage
       of its own.
     - low
     - The window check sits in the existing stage and takes the window
       line's tag match from the compares of the held lines, which the stage
       makes anyway.
     - The eco netlist's synthesis timing estimate (clock met, +5.2 ps on the
       worst path, which is not a snoop path); eco sign-off timing at the slow
       corner not yet run
   * - DR-14
     - The core area was computed from placed cell area, which gives
       31,900 um2 rather than the 30,500 um2 stated.
     - low
     - The 62% utilization counts the scan-swapped synthesized netlist, taps
       and macros, and the die is computed from the first synthesis.
     - Floorplan script prints the utilization it was sized for (62.0%),
       First placement measures it
   * - DR-15
     - Late change: another tile's READ_EXCL of L is retried by the window
       and comes back every R cycles. The PUTLLC of L passes and closes the
       window at its decision, so the next snoop, before the PUTLLC's WRITE
       is at the pins, answers HIT and the PUTLLC completes FAIL. The two
       tiles then swap roles and can livelock.
     - high
     - After a passing PUTLLC the window stays open until the response that
       ends its WRITE, and the count still drops, so the hold-off stays
       bounded. A failing PUTLLC closes the window at its decision. RETRY
       ends the snooping request, so the home of the line is free to serve
       the WRITE and the deadlock of DR-3 does not arise.
     - ``lock_window``, step with snooped WRITEs through a passed PUTLLC's
       write-through (RETRY up to the DONE cycle, HIT after it, PUTLLC OK)
   * - DR-16
     - Late change: a snooped READ invalidates the window line and keeps the
       reservation and the count. A later GETLLAR hit of another held line
       carries that count to its line, and a retried snoop lets its PUTLLC
       pass where the base revision fails it.
     - medium
     - The fill records the window line. The count is cleared as soon as
       that line is no longer held, and a GETLLAR hit keeps it only on the
       window line.
     - ``lock_window``, steps with a hit after a READ of the window line and
       a hit of another line inside the window (both HIT)
   * - DR-17
     - Late change: the reserved line is the least recently used after seven
       later fills, and the next GETLLAR miss replaces it at allocation, so
       the window shuts before that GETLLAR's fill.
     - medium
     - While the count is not zero the window line is left out of
       replacement. A GETLLAR that finds no other line waits, as it does in
       the base revision while every line is filling or writing through,
       until a fill or write-through of another line completes, which needs
       nothing from the waiting GETLLAR.
     - ``lock_window``, step with seven fills behind the window line's fill
       and then a miss (RETRY on the window line, lowest old line replaced)
   * - DR-18
     - Late change: two WRITE snoops of the window line in one cycle at count
       1 are both retried, so a count of 15 allows 16 retries where the
       specification said 15.
     - medium
     - The RTL is kept, because retrying only one of the pair would end the
       reservation through the other. The specification bounds the retries
       by the loaded count plus one, the extra one only for a pair at count
       1.
     - ``lock_window``, step with both snoop ports on the window line at
       count 1 (the case of DR-12)
   * - DR-19
     - Late change: the specification gave two cycles for a context switch
       written to ``ATOMIC_CONTROL``, which disagree for a snoop in the first
       ``s_axi_bvalid`` cycle.
     - medium
     - The AXI slave passes the switch to the core domain at the first core
       edge after the ``axi_clk`` edge that raises ``s_axi_bvalid``, so it
       acts as ``cmd_ctx_switch`` in the first ``s_axi_bvalid`` cycle.
       Registers gives that rule alone, and Late change refers to it.
     - ``lock_window``, step with snoops in the first ``s_axi_bvalid`` cycle
       of the write (RETRY) and in the next (HIT)
   * - DR-20
     - Late change: a write with strobes 0 and data bit 0 set is a context
       switch under one sentence of Registers and not under the next. The
       cycle from which fills load zero after an AXI reset is not given. The
       field is called a count though it holds the length, and r is unclear
       for a READ_EXCL that is retried and sent again.
     - low
     - The strobe rule of Registers names the context switch as its
       exception. Fills load zero from cycle e + 5, where cycle e ends with
       the ``axi_clk`` edge that first samples ``s_axi_aresetn`` low. The
       field is named window length, and r is the first send, because the
       READ_EXCL tracker stays live until it is sent again.
     - ``lock_window``, steps with an AXI reset swept across the last read
       beat and with a bit 0 write that leaves strobe 0 clear inside the
       window (RETRY, reservation kept)

Second reading
==============

A second reading of the revised plan found six further failing cases. Each
rule now stands in the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 34 36 22 8

   * - Failing case
     - Fix
     - Covered by
     - Status
   * - Two tiles both pass a conditional put, because another tile's
       READ_EXCL was taken as a snooped READ and kept the reservation.
     - Another tile's READ_EXCL is presented as a snooped WRITE.
     - ``model-messages``, ``lock_line``
     - fixed
   * - A retried conditional put overwrites a write that should have made it
       fail.
     - A passed PUTLLC marked by a snooped WRITE completes FAIL if its WRITE
       has not issued or is answered RETRY, and is not sent again.
     - ``model-messages``, ``lock_line``
     - fixed
   * - A reservation set while a snoop of the line is still in the snoop
       pipeline survives the snooped write.
     - GETLLAR hits and fills are compared with the snoops in the pipeline
       and then count as a miss or install nothing.
     - ``model-snoop_pipeline``, ``lock_line``
     - fixed
   * - Remote tiles mix their words in the shared staging registers.
     - The claim register gives the staging to one remote at a time.
     - ``axi_proxy``
     - fixed
   * - Proxy tag status is wrong after either reset alone.
     - Outstanding state is kept in the core domain, and a core reset
       reports the commands it discarded in PROXY_LOST.
     - ``core_reset``, ``axi_reset``, ``axi_proxy``
     - fixed
   * - Repeated gets of a line hold a put of that line back for ever.
     - Trackers that a waiting request matches are flagged, later READs wait
       behind it, and waiting requests issue oldest first.
     - ``hazards``
     - fixed
