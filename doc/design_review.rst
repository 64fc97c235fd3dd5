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
T is ``LINE_TRACKERS`` and R the fabric round trip.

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
     - Late-change bench case with both snoop ports on the protected line,
       on the eco revision (not yet built)
   * - DR-13
     - The snoop pipeline uses all 5 cycles, so the late change has no stage
       of its own.
     - low
     - The window check sits beside the reservation compare in the existing
       stage.
     - Eco sign-off timing at the slow corner (not yet run)
   * - DR-14
     - The core area was computed from placed cell area, which gives
       31,900 um2 rather than the 30,500 um2 stated.
     - low
     - The 62% utilization counts the scan-swapped synthesized netlist, taps
       and macros, and the die is computed from the first synthesis.
     - Floorplan script prints the utilization it was sized for (62.0%),
       First placement measures it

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
