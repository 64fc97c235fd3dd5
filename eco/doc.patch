diff --git a/doc/interface.rst b/doc/interface.rst
index c881d39..aa998b8 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -349,15 +349,19 @@ What the fabric must do
   responses, send it no data, responses, credits or snoops, and restore its 8
   credits. Responses to snoops sent before ``fab_in_reset`` rose may be
   missing and are taken as NULL.
+* When this tile answers RETRY to a snoop, end the request that caused it
+  without effect and answer it RETRY, so that its tile sends it again later
+  (see Late change).
 
 Snoops
 ======
 
 Each port takes one snoop a cycle without back-pressure. The response to a
 snoop at the pins in cycle s is at the pins in cycle s + 5 on the same port,
-and ``snp_rsp_valid`` is high in no other cycle. The base revision never
-answers RETRY, and the code is used only by the late change. The block never
-supplies data on a snoop, because the atomic unit writes through.
+and ``snp_rsp_valid`` is high in no other cycle. RETRY is answered only to
+snooped WRITEs of the window line while the protection window is open (see
+Late change). The block never supplies data on a snoop, because the atomic
+unit writes through.
 
 A write-through is the WRITE of a passed PUTLLC, or of a PUTLLUC whose line
 is held. Every other WRITE, a PUTLLUC of a line that is not held included, is
@@ -370,6 +374,12 @@ a plain WRITE.
    * - The snooped line is
      - Response
      - Effect
+   * - The window line, held, by a WRITE snoop while the window is open.
+       This row comes before the others
+     - RETRY
+     - None, apart from the window count, which drops by one. The line stays
+       held, and neither the reservation nor a write-through of the line is
+       affected
    * - Not in a tracker and not held
      - NULL
      - None
@@ -400,9 +410,9 @@ a plain WRITE.
 
 Snoops of one line take effect in order of arrival. Two snoops in one cycle
 take effect together: both see the line state left by earlier snoops, so both
-answer HIT if the line is held, and the reservation ends if either is a
-WRITE. A snoop that arrives after another snoop has invalidated the line
-answers NULL.
+answer HIT if the line is held, and the reservation ends if either is a WRITE
+that is not retried. Both also see the same window count (see Late change). A
+snoop that arrives after another snoop has invalidated the line answers NULL.
 
 Local store
 ===========
@@ -451,7 +461,7 @@ reservation or invalidate a held line are these:
 ==================================== ==================================================================================================
 Event                                Effect
 ==================================== ==================================================================================================
-Snooped WRITE of the line            Held line invalidated, reservation ended
+Snooped WRITE of the line            Held line invalidated, reservation ended, unless the snoop is answered RETRY (see Late change)
 Snooped READ of the line             Held line invalidated, reservation kept (a PUTLLC still fails, because the line is not held)
 Context switch                       Reservation ended
 WRITE of a PUT or PUTL line          Held line invalidated and its reservation ended when the WRITE issues
@@ -471,11 +481,15 @@ installs the line.
 
 The reservation compare and the loss decision take one cycle. A snooped WRITE
 that meets a PUTLLC decision on the same line in the same cycle is ordered
-first, so the PUTLLC fails.
+first, so the PUTLLC fails. Inside the protection window such a snoop is
+answered RETRY and the PUTLLC passes (see Late change).
 
 At the ports you can check the following. L is the line, p the cycle in
-which the GETLLAR was accepted, and r the cycle of its READ_EXCL if it
-missed. A proxy command counts as accepted when it enters the proxy queue,
+which the GETLLAR was accepted, and r the cycle in which its READ_EXCL was
+first at the pins if it missed. A READ_EXCL answered RETRY keeps its tracker
+until it is sent again, so a snoop between the two sends counts as one after
+r. A snoop answered RETRY is left out of these rules, because it has no
+effect. A proxy command counts as accepted when it enters the proxy queue,
 at the second core clock edge after the ``axi_clk`` edge that raises
 ``s_axi_bvalid`` for its ``PROXY_CMD3`` write.
 
@@ -516,14 +530,17 @@ A request that has to wait                                   It does not hold up
 Several waiting requests of one line                         They issue oldest first, each once every tracker of the line that was live when it began waiting has retired. Repeated GETs can therefore not hold a PUT back for ever
 Overlapping commands without a fence                         The order is free at line granularity: each line request sees the other's line entirely or not at all
 Snoop against a tracker or a held line                       See the table in Snoops
-Snooped WRITE and a PUTLLC decision on one line, one cycle   The snoop is ordered first and the PUTLLC fails
-Snooped WRITE after a PUTLLC passed                          The PUTLLC is marked. It completes FAIL if its WRITE is not yet at the pins by s + 3 or is answered RETRY (see Lock lines)
+Snooped WRITE and a PUTLLC decision on one line, one cycle   The snoop is ordered first and the PUTLLC fails. While the window is open the snoop is answered RETRY instead, and the PUTLLC passes
+Snooped WRITE after a PUTLLC passed                          The PUTLLC is marked. It completes FAIL if its WRITE is not yet at the pins by s + 3 or is answered RETRY (see Lock lines). While the window is open, which lasts until the response that ends that WRITE, the snoop is answered RETRY instead and the PUTLLC is not marked
 Snooped WRITE against a write-through not yet sent           The write-through becomes a plain WRITE (see Snoops). The same holds while it waits to be sent again after RETRY
 Snooped READ, then WRITE, while a write-through is sent      Both answer HIT until its DONE, and the fabric serves the write-through first (see Snoops)
 Snooped READ against a READ_EXCL in flight                   The tracker is marked as for a WRITE snoop, so the fill installs nothing and the next PUTLLC fails
 Another tile's READ_EXCL of a held or reserved line          It arrives as a snooped WRITE: HIT, line invalidated, reservation ended
-Two snoops of one line in one cycle                          Both answer as the line stood before them, and their effects combine
-GETLLAR hit or fill against a snoop of the line in flight    Handled as a miss, or the fill installs nothing
+Two snoops of one line in one cycle                          Both answer as the line stood before them, and their effects combine. Inside the window both WRITEs are retried and the count drops by two, stopping at zero
+Snooped WRITE and a context switch inside the window         The snoop is answered RETRY if it is at the pins no later than ``cmd_ctx_switch``, and the window closes (see Late change)
+Own PUT, PUTL or PUTLLUC of the reserved line in the window  The window closes, and snoops after that act as in the base revision (see Late change)
+GETLLAR hit or fill against a snoop of the line in flight    Handled as a miss, or the fill installs nothing. A snoop answered RETRY does not count, so the GETLLAR hits
+GETLLAR miss while the window is open                        The fill does not replace the window line, and the GETLLAR waits if no other line can take it (see Late change)
 Own PUT or PUTL to a held line                               The held line is invalidated and a reservation on it ends when the WRITE issues
 Context switch or own WRITE against a GETLLAR in flight      The GETLLAR sets no reservation (see Lock lines)
 PUTLLC or PUTLLUC against a READ_EXCL of the line in flight  The WRITE waits until the READ_EXCL tracker retires. A PUTLLUC whose line is installed while it waits updates the installed copy
@@ -566,13 +583,14 @@ The AXI4-Lite slave decodes ``s_axi_awaddr`` and ``s_axi_araddr`` [7:2] and
 ignores bits [1:0]. In the writable registers ``s_axi_wstrb`` selects the byte
 lanes that are stored, so a write with strobes 0 stores nothing and answers
 OKAY. A write-1-to-clear bit is cleared only by a write that strobes its byte
-lane. The actions of a write do not depend on the strobes: a write to
-PROXY_CMD3 queues the staged command and a write to PROXY_CLAIM releases the
-claim whatever the strobes are. A context switch through ATOMIC_CONTROL needs
-strobe 0 and data bit 0 set, because bit 0 lies in byte lane 0. Writes to
-read-only registers and reads of write-only registers answer OKAY, and such
-reads return 0. Unlisted addresses answer SLVERR on writes and reads, with
-read data 0. Bits not listed read 0 and ignore writes.
+lane. Apart from the context switch, the actions of a write do not depend on
+the strobes: a write to PROXY_CMD3 queues the staged command and a write to
+PROXY_CLAIM releases the claim whatever the strobes are. A context switch
+through ATOMIC_CONTROL needs strobe 0 and data bit 0 set, because bit 0 lies
+in byte lane 0. Writes to read-only registers and reads of write-only
+registers answer OKAY, and such reads return 0. Unlisted addresses answer
+SLVERR on writes and reads, with read data 0. Bits not listed read 0 and
+ignore writes.
 
 ======= ================= ====== =========================================================================
 Address Name              Access Fields
@@ -586,7 +604,7 @@ Address Name              Access Fields
 0x18    PROXY_OUTSTANDING R      Bit t: a proxy command of tag t is in the block
 0x1C    PROXY_ERROR       R/W1C  Bit t: a proxy command of tag t completed ERROR, or FAIL for a PUTLLC
 0x20    PROXY_LOST        R/W1C  Bit t: a core reset discarded a proxy command of tag t
-0x24    ATOMIC_CONTROL    R/W    [0] W: 1 is a context switch, reads 0. [7:4] stored field, R/W. [16] R: reservation valid
+0x24    ATOMIC_CONTROL    R/W    [0] W: 1 is a context switch, reads 0. [7:4] R/W: window length, 0 to 15. [16] R: reservation valid
 0x28    ERROR_STATUS      R/W1C  [0] illegal core command, [1] illegal proxy command, [2] fabric ERROR or a fabric beat or response dropped for its tag, [3] proxy command dropped. A bit is set no later than the completion of the command that causes it, or within 4 core cycles of a dropped beat or response at the pins
 0x2C    ID                R      0x4D46_4301
 ======= ================= ====== =========================================================================
@@ -613,9 +631,14 @@ that tag completes. ``PROXY_ERROR`` bit t is set no later than the first
 ``axi_clk`` cycle in which ``PROXY_OUTSTANDING`` bit t reads 0, so a remote
 that polls for completion reads a consistent status.
 
-``ATOMIC_CONTROL`` bit 0 takes effect before the write response is given.
+A write of 1 to ``ATOMIC_CONTROL`` bit 0 acts as ``cmd_ctx_switch`` high at
+the pins in the first cycle in which ``s_axi_bvalid`` is high for that write.
 Bit 16 follows the reservation a few cycles late and is for software only.
-Bits [7:4] have no effect in the base revision.
+Bits [7:4], the window length, are the count of retried snoops that a GETLLAR
+fill loads into the protection window (see Late change). A read returns the
+value written, not the count left. The bits lie in byte lane 0, so only a
+write with strobe 0 changes them. Zero, the value after an AXI reset, opens
+no window.
 
 Resets
 ======
@@ -634,7 +657,8 @@ queue is empty), a snoop at the pins is answered, and fabric and local-store
 inputs are taken.
 
 A core reset clears every queue, tracker, buffer pointer, the reservation,
-the held lines and ``PROXY_OUTSTANDING``, and sets the credit count to 8. For
+the window count, the held lines and ``PROXY_OUTSTANDING``, and sets the
+credit count to 8. For
 every tag whose ``PROXY_OUTSTANDING`` bit was set, it sets the ``PROXY_LOST``
 bit. Every command in the block is dropped without completion. Apart from
 ``PROXY_OUTSTANDING`` and ``PROXY_LOST``, a core reset leaves the registers,
@@ -661,7 +685,7 @@ AXI reset
 An AXI reset alone clears the AXI slave, the claim, the staging words,
 ``PROXY_ERROR``, ``PROXY_LOST``, ``ATOMIC_CONTROL`` [7:4] and
 ``ERROR_STATUS``. The proxy queue, ``PROXY_OUTSTANDING`` and all core-domain
-state are kept.
+state are kept, an open protection window with its count included.
 
 Error and status events that the core domain reports while the AXI domain is
 in reset (a proxy completion with ERROR, an ``ERROR_STATUS`` event) are kept
@@ -676,15 +700,127 @@ when ``s_axi_aresetn`` is sampled low may or may not have acted, and
 Late change
 ===========
 
-The ``eco`` revision adds a protection window, as in the Type 0A machine of the
-same presentation (Part III, "Type 0A: 'eliminating' the losing HART copies").
-Only these rules change:
-
-* When a GETLLAR fill installs its line, the window count is loaded from
-  ``ATOMIC_CONTROL`` [7:4]. A GETLLAR hit does not reload it.
-* While the count is not zero, a snooped WRITE of the reserved line answers
-  RETRY and has no other effect. The count drops by the number of snoops
-  retried in the cycle and stops at zero. Snooped READs behave as before.
-* The window closes (count zero) at the PUTLLC of the line, at a context
-  switch and at an own WRITE of the line.
-* A count of zero keeps the base behaviour exactly.
+The ``eco`` revision adds a protection window to the reservation, as in the
+Type 0A machine of the same presentation (Part III, "Type 0A: 'eliminating'
+the losing HART copies"). While the window is open, a snooped WRITE of the
+window line is answered RETRY and has no other effect, so the requesting
+tile tries again later and the PUTLLC of this tile can still pass. The window
+stays open after a passing PUTLLC until its WRITE has been served, because a
+request that was held off would otherwise come back just after the decision
+and make that PUTLLC fail. A count loaded by each GETLLAR fill bounds the
+window. A fill that loads a count of zero opens no window, so with
+``ATOMIC_CONTROL`` [7:4] at zero, its value after an AXI reset, the block
+behaves exactly as the base revision once any window opened before has
+closed.
+
+A snoop answered RETRY has no effect anywhere in the block. It invalidates no
+line, ends no reservation, marks no tracker and turns no write-through into a
+plain WRITE. Every rule of the other sections about a snoop applies only to
+snoops that are not answered RETRY.
+
+Window count
+------------
+
+The window has a 4-bit count and lies on one line, the window line. A GETLLAR
+fill that installs its line and sets the reservation loads the count from
+``ATOMIC_CONTROL`` [7:4] and makes that line the window line. The window is
+open while the count is not zero and one of these holds:
+
+* The reservation is valid and the window line, which is then the reserved
+  line, is held.
+* A PUTLLC of the window line has passed, the line is still held, and the
+  response that ends its WRITE has not yet come.
+
+The count is cleared as soon as neither holds, so it is never left for a
+later GETLLAR of that line or of another one. A snooped READ of the window
+line therefore acts as in the base revision and, because it invalidates the
+line, also shuts the window.
+
+=================================================== ==================================================================
+Event                                               Count
+=================================================== ==================================================================
+GETLLAR fill that installs and sets the reservation Loaded from ``ATOMIC_CONTROL`` [7:4], and its line becomes the window line
+GETLLAR hit that sets the reservation               Kept if the hit line is the window line, else cleared
+Snooped WRITE answered RETRY                        Reduced by one, and by two for two in one cycle, stopping at zero
+PUTLLC that passes                                  Kept until the response that ends its WRITE, then cleared
+PUTLLC that fails, of any line                      Cleared
+Context switch                                      Cleared
+PUTLLUC of the reserved line                        Cleared at its decision
+WRITE of a PUT or PUTL line of the reserved line    Cleared when the WRITE is at the pins
+Snooped WRITE of the reserved line not retried      Cleared, as the reservation ends
+Core reset                                          Cleared
+=================================================== ==================================================================
+
+A second GETLLAR that misses leaves the reservation and the window as they are
+until its fill sets the reservation and loads the count again. While the
+count is not zero, a fill never replaces the window line. A GETLLAR miss that
+finds no other line to replace waits, as it does in the base revision while
+every line is filling or writing through, until another line can be replaced
+or the window closes. A fill that sets no reservation changes nothing.
+
+Two WRITE snoops in one cycle see the same count, so both are answered RETRY
+even when the count is 1. A fill therefore lets this tile retry at most the
+loaded count plus one snoops, the extra one only when the last two arrive in
+one cycle (16 for a count of 15). The next snooped WRITE of the line then
+acts as in the base revision. The reservation itself stays valid when the
+window runs out, and a PUTLLC then passes or fails as in the base revision.
+
+Cycles at the ports
+-------------------
+
+L is the window line, and a snoop is said to be at cycle s when it is at the
+pins in cycle s. Each snoop sees the window as the events of earlier cycles
+left it, as follows:
+
+* A GETLLAR fill whose last read beat is at the pins in cycle f installs L,
+  sets the reservation and loads the count for snoops from cycle f + 1. It
+  loads ``ATOMIC_CONTROL`` [7:4] as left by the last write whose
+  ``s_axi_bvalid`` was first high in cycle f or earlier. A snoop of L from r
+  to f makes the fill install nothing, as in the base revision, and no
+  window opens.
+* A snooped WRITE of L at cycle s is answered RETRY if the window is open for
+  cycle s, and the count drops for snoops from cycle s + 1.
+* A snooped READ of L at cycle s answers HIT and invalidates L, so no WRITE
+  snoop from cycle s + 1 is retried. A WRITE snoop in cycle s on the other
+  port is still retried.
+* A context switch in cycle c (``cmd_ctx_switch`` at the pins, or the cycle
+  that Registers gives for a write of ``ATOMIC_CONTROL`` bit 0) closes the
+  window for snoops from cycle c + 1. A snoop at cycle c is still retried.
+* The WRITE of a PUT or PUTL line of L at the pins in cycle w closes the
+  window for snoops from cycle w.
+* A PUTLLC, a PUTLLUC of L and a GETLLAR hit act at their decision, which
+  lies after their acceptance and before their WRITE or completion. A snoop
+  of L in that interval may be answered RETRY or as in the base revision,
+  and its response tells which.
+* After a passing PUTLLC of L, the response at the pins in cycle d that ends
+  its WRITE (DONE, ERROR, or the RETRY with which it completes FAIL) closes
+  the window for snoops from cycle d + 1. A snoop at cycle d is still
+  retried. A RETRY after which the WRITE is sent again leaves the window
+  open.
+* A core reset closes the window. Responses to snoops sent before
+  ``fab_in_reset`` rose may be missing, RETRY among them, and are taken as
+  NULL as in the base revision. After the reset the block acts as the base
+  revision until a fill loads a count that is not zero.
+
+An AXI reset clears ``ATOMIC_CONTROL`` [7:4] and leaves an open window with
+its count. Let cycle e be the cycle that ends with the ``axi_clk`` rising edge
+that first samples ``s_axi_aresetn`` low. A fill whose last read beat is at
+the pins in cycle e + 5 or later loads zero, and an earlier one loads the
+field as the last write left it.
+
+PUTLLC outcome
+--------------
+
+The rules of Lock lines hold with every snoop answered RETRY left out. A
+PUTLLC of L therefore passes when its GETLLAR completed OK, no other GETLLAR
+or PUTLLC was accepted in between, and from p until it completes every snoop
+of L was a WRITE answered RETRY and there was no context switch and no PUT,
+PUTL or PUTLLUC of L. A snooped WRITE in the cycle of the PUTLLC decision is
+still answered RETRY, and the PUTLLC passes.
+
+After a passing PUTLLC, a snooped WRITE of L is answered RETRY until the
+response that ends its WRITE, while the count lasts. A PUTLLC that passed can
+therefore complete FAIL only through a snooped WRITE that comes once the
+window has closed, after the count has run out for example, as Lock lines
+states. The fabric ends each retried request, so the home of the line is free
+to serve the WRITE. A PUTLLC that fails closes the window at its decision.
