=====================
Sunward-MFC interface
=====================

The Sunward-MFC takes get and put commands from the tile core and from remote
tiles, splits them into 128-byte line requests on the coherent fabric, moves
the data between the fabric (north) and the local store (south), and answers
the fabric's snoops. An atomic unit holds eight lines and one reservation for
the lock-line commands. This document gives everything you can see at the
ports and registers of module ``mfc``, so that you can verify the block from
it.

Conventions
===========

Every port is synchronous to ``clk`` (SDC ``core_clk``, 952 ps) except the
``s_axi_*`` ports and ``s_axi_aresetn``, which belong to ``axi_clk``. A signal
is *at the pins in cycle n* when it holds its value between the rising edge
that starts cycle n and the one that ends it. The block samples its inputs at
the edge that ends the cycle, and every port is registered at the edge of the
block, so no output depends combinationally on an input.

A line is 128 bytes, sent as 4 beats of 256 bits. Beat b carries bytes 32b to
32b + 31 of the line. Lane l of a 256-bit bus is bits [64l+63:64l], and lane 0
is at the west. ``LINE_TRACKERS`` (T below) is the size parameter of ``mfc``.
It is 96 in the delivered block, and 64, 128 and 160 are also legal.

Every data or address output is driven to zero in a cycle in which its valid
is low: ``fab_cmd_op``, ``fab_cmd_addr``, ``fab_cmd_tag``, ``fab_wr_data``,
``fab_wr_be``, ``ls_wr_addr``, ``ls_wr_data``, ``ls_wr_be``, ``ls_rd_addr``,
``cmd_cpl_tag``, ``cmd_cpl_status``, ``snp_rsp``, ``s_axi_rdata``,
``s_axi_rresp`` and ``s_axi_bresp``. You can therefore check every output in
every cycle.

Ports
=====

Clocks, resets and test
-----------------------

=============== === ===== ===========================================================
Port            Dir Width Meaning
=============== === ===== ===========================================================
clk             in  1     Core clock, 952 ps
rst_n           in  1     Core-domain reset, synchronous, active low
s_axi_aresetn   in  1     AXI-domain reset, synchronous, active low, sampled on ``axi_clk``
axi_phase       out 1     High in every core cycle that ends in a rising edge of ``axi_clk`` (from a register clocked with the core registers, which the divider follows)
fab_in_reset    out 1     Registered copy of the core-domain reset, to the fabric stop
scan_clk        in  1     Scan shift clock, 10 ns
test_mode       in  1     Selects ``scan_clk`` at the roots of both clock trees
scan_en         in  1     Scan shift enable, also opens every clock gate
scan_in         in  16    Chain inputs (chains 0 to 14 core domain, chain 15 AXI domain)
scan_out        out 16    Chain outputs, low in the RTL and connected when the chains are stitched
=============== === ===== ===========================================================

In functional use, hold ``test_mode`` and ``scan_en`` low. ``scan_in`` is then
ignored.

Core command (west)
-------------------

============== === ===== ============================================================
Port           Dir Width Meaning
============== === ===== ============================================================
cmd_valid      in  1     A command is offered
cmd_ready      out 1     The command queue takes the offered command in this cycle
cmd_data       in  128   Command word (see Command word)
cmd_cpl_valid  out 1     One core command completed in this cycle (no back-pressure)
cmd_cpl_tag    out 5     Its tag
cmd_cpl_status out 2     0 OK, 1 FAIL, 2 ERROR
cmd_ctx_switch in  1     One-cycle pulse: context switch
============== === ===== ============================================================

A command is accepted in every cycle in which ``cmd_valid`` and ``cmd_ready``
are both high. The queue holds 32 commands. ``cmd_ready`` is low while the
core domain is in reset and while the queue is full. It is registered: it is
high in a cycle if the queue, counting the commands accepted up to the cycle
before, has a free entry. A command leaves the queue no later than its
completion.

AXI4-Lite slave (west)
----------------------

All of these ports are timed to ``axi_clk``, which is ``core_clk`` divided by
2 inside the block. Drive and sample them only at the end of core cycles in
which ``axi_phase`` is high, and keep the inputs stable across the two core
cycles of an ``axi_clk`` period. The ports have 950 ps of the 1,905 ps period
outside the block.

============== === ===== ===================================================
Port           Dir Width Meaning
============== === ===== ===================================================
s_axi_awvalid  in  1     Write address valid
s_axi_awready  out 1     Write address ready
s_axi_awaddr   in  8     Write byte address
s_axi_wvalid   in  1     Write data valid
s_axi_wready   out 1     Write data ready
s_axi_wdata    in  32    Write data
s_axi_wstrb    in  4     Write strobes (see Registers)
s_axi_bvalid   out 1     Write response valid
s_axi_bready   in  1     Write response ready
s_axi_bresp    out 2     Write response: 0 OKAY, 2 SLVERR
s_axi_arvalid  in  1     Read address valid
s_axi_arready  out 1     Read address ready
s_axi_araddr   in  8     Read byte address
s_axi_rvalid   out 1     Read data valid
s_axi_rready   in  1     Read data ready
s_axi_rdata    out 32    Read data
s_axi_rresp    out 2     Read response: 0 OKAY, 2 SLVERR
============== === ===== ===================================================

The slave has no protection signals. It takes one write and one read at a
time. While a response waits, the slave takes the address and data of one
more write, or the address of one more read, and serves it after that
response. The address and data of a write may arrive in either order. The
ready outputs are low while either domain is in reset, in the cycles given in
Resets.

Fabric (north)
--------------

============== === ===== ==================================================================
Port           Dir Width Meaning
============== === ===== ==================================================================
fab_cmd_valid  out 1     One command in this cycle, using one credit
fab_cmd_op     out 2     0 READ, 1 READ_EXCL, 2 WRITE
fab_cmd_addr   out 41    Line address, byte address [47:7]
fab_cmd_tag    out 8     Tracker index, below T, upper bits zero
fab_cmd_credit in  1     One command credit returned
fab_wr_valid   out 1     Write beat
fab_wr_data    out 256   Beat data
fab_wr_be      out 32    Byte enables of the beat
fab_rd_valid   in  1     Read data beat
fab_rd_tag     in  8     Tracker index of the beat
fab_rd_data    in  256   Beat data
fab_rsp_valid  in  1     Response
fab_rsp_tag    in  8     Tracker index of the response
fab_rsp_code   in  2     0 DONE, 1 RETRY, 2 ERROR
============== === ===== ==================================================================

Snoop (north)
-------------

============= === ===== ===============================================================
Port          Dir Width Meaning
============= === ===== ===============================================================
snp_valid     in  2     Bit p: a snoop on port p
snp_write     in  2     Bit p: 1 WRITE, 0 READ
snp_addr      in  82    Line address of port p at [41p+40:41p]
snp_rsp_valid out 2     Bit p: response of port p
snp_rsp       out 4     Response of port p at [2p+1:2p]: 0 NULL, 1 HIT, 2 RETRY
============= === ===== ===============================================================

Local store (south)
-------------------

================ === ===== ============================================================
Port             Dir Width Meaning
================ === ===== ============================================================
ls_wr_valid      out 1     Write beat, always accepted
ls_wr_addr       out 13    Beat address, local-store byte address [17:5]
ls_wr_data       out 256   Beat data
ls_wr_be         out 32    Byte enables of the beat
ls_rd_valid      out 1     Read request of one beat, always accepted
ls_rd_addr       out 13    Beat address
ls_rd_data_valid in  1     Read data of the oldest request not yet answered
ls_rd_data       in  256   Read data
================ === ===== ============================================================

Commands
========

Command word
------------

The same 128-bit word is used on ``cmd_data`` and in the four proxy staging
registers (word 0 holds bits [31:0]).

========= =================================================================================
Bits      Field
========= =================================================================================
[3:0]     Opcode (table below)
[4]       Fence: the command's first line request comes after every earlier command of its tag and source has retired its last line (see Completion)
[9:5]     Tag
[24:10]   Size in bytes (for GETL and PUTL the size of the list)
[42:25]   Local-store byte address (for GETL and PUTL the address of the list)
[90:43]   Fabric byte address (GETL and PUTL use only bits [47:32])
[127:91]  Reserved: must be zero; a set bit makes the command illegal
========= =================================================================================

====== ======= ==========================================================
Opcode Name    Operation
====== ======= ==========================================================
0      GET     Fabric to local store
1      PUT     Local store to fabric
2      GETL    Get list: one get for each list element
3      PUTL    Put list: one put for each list element
4      GETLLAR Get a lock line and reserve it
5      PUTLLC  Put a lock line if the reservation holds
6      PUTLLUC Put a lock line unconditionally
7-15   none    Illegal
====== ======= ==========================================================

The core and the proxy queue are separate sources. The fence orders a command
only against earlier commands of the same tag from the same source. Apart
from the fence, commands are unordered, also within one tag, and their lines
may complete in any order.

Legal transfers
---------------

A GET, a PUT and every list element are legal when all of the following hold:

* the size is 1, 2, 4 or 8 and both addresses are aligned to it, or the size
  is a multiple of 16 from 16 to 16384 and both addresses are 16-byte aligned
* the fabric address and the local-store address are equal in bits [6:0].

A GETL or PUTL is legal when its list size is a multiple of 8 from 8 to 16384
and its list address is 8-byte aligned. GETLLAR, PUTLLC and PUTLLUC are legal
with size 128 and both addresses 128-byte aligned. Local-store addresses wrap
at 256 KB and fabric addresses at 2\ :sup:`48`, so a transfer that runs past
the end continues at address 0.

A command with any of the reserved bits [127:91] set is illegal, whatever its
opcode and fields.

An illegal command completes with ERROR, sets ``ERROR_STATUS`` bit 0 (core) or
bit 1 (proxy) and issues no line. An illegal list element ends its command
with the same status bits. Lines of earlier elements are finished first, and
no line of that element or of a later one is issued.

List element
------------

A list is an array of 64-bit elements in local store, read little endian from
the list address upwards. Each element is one transfer.

======= ==================================================================================
Bits    Field
======= ==================================================================================
[31:0]  Fabric byte address [31:0] (bits [47:32] come from the command)
[37:32] Reserved, ignored
[48:38] Local-store line, address bits [17:7]
[63:49] Size in bytes, legal as for a GET or PUT
======= ==================================================================================

The local-store address of the element is the line field followed by fabric
address bits [6:0], so both addresses always agree in bits [6:0].

Lines and byte enables
----------------------

A transfer of size S at fabric address A covers every line from A / 128 to
(A + S - 1) / 128. Each line is one fabric request with the byte enables of
the bytes it covers. A get line writes all four of its beats to local store in
order, and a beat without requested bytes goes out with ``ls_wr_be`` zero. A
put line sends all four beats on the fabric in the same way with
``fab_wr_be``. Lock-line commands always move one whole line with every byte
enabled.

The enabled bytes of a line always form one contiguous run, because a legal
transfer covers consecutive bytes. The put buffer relies on this and stores
the byte enables of a line as one run (first and last byte), not beat by beat.

Completion
----------

Each command completes exactly once, after all its lines have retired: a get
line when its last ``ls_wr`` beat is at the pins, a put line when its DONE
arrives. ``cmd_cpl_valid`` comes no earlier than the cycle after that.
Core commands complete on ``cmd_cpl_*``. Proxy commands complete only in the
proxy tag status registers (see Registers).

====== ===================================================================
Status When
====== ===================================================================
OK     Every line retired without fabric ERROR
FAIL   A PUTLLC that did not pass (see Lock lines), with no WRITE sent
ERROR  Illegal command or list element, or any line answered ERROR
====== ===================================================================

Fabric protocol
===============

Commands and credits
--------------------

The block sends at most one command a cycle and holds 8 credits after a core
reset. Each command uses one credit, and the fabric returns one credit with
each ``fab_cmd_credit`` pulse. The block never sends a command without a
credit. The fabric must never return more credits than it has taken.

========= ===================================== =====================================
Command   Used for                              Ends with
========= ===================================== =====================================
READ      GET and GETL lines                    4 data beats, or RETRY, or ERROR
READ_EXCL GETLLAR miss                          4 data beats, or RETRY, or ERROR
WRITE     PUT and PUTL lines, lock-line puts    DONE, RETRY or ERROR
========= ===================================== =====================================

The tag of a command is the index of its line tracker. A tag is outstanding
from its command until its last data beat or its response. The block does not
reuse an outstanding tag.

Write beats
-----------

The 4 beats of a WRITE are at the pins in the cycle of the command and the 3
cycles after it, beat 0 first, with ``fab_wr_valid`` high. The next WRITE
comes 4 cycles after the previous one at the earliest, and READ or READ_EXCL
commands can be sent in the cycles between.

Read beats
----------

The 4 beats of a line come in 4 consecutive cycles, beat 0 first, all with the
same tag. Lines of different tags can come in any order but are never
interleaved. A data beat and a response of another tag can come in the same
cycle.

Responses
---------

DONE ends a WRITE. RETRY ends any command without effect, and the block then
issues the line again, with the same or another tag. A retried WRITE reads its
data from local store again, so the source of a put must stay unchanged until
its command completes. ERROR ends the line without effect and without data,
and its command completes ERROR. A get line ended by ERROR writes nothing to
local store. ERROR on a lock-line WRITE also invalidates the atomic copy of
the line.

What the fabric must do
-----------------------

* Return the last beat or the response of a command no earlier than 16 cycles
  after the command was at the pins (the fabric's minimum round trip).
* Send data and responses only for outstanding tags. A read beat or a
  response whose tag is T or more, or names a free tracker, is dropped and
  sets ``ERROR_STATUS`` bit 2.
* Never snoop this tile for its own request. Another tile's READ_EXCL is
  presented to this tile as a snooped WRITE, because it takes ownership.
* Serve one request of a line at a time at the line's home: snoop the other
  tiles, collect their responses and complete the request before taking the
  next request of that line.
* When this tile answers HIT to a snoop while its own WRITE of the line is in
  flight (see Snoops), serve that WRITE before the request that caused the
  snoop. The WRITE then snoops the requesting tile like any other WRITE.
* While ``fab_in_reset`` is high, discard this tile's outstanding data and
  responses, send it no data, responses, credits or snoops, and restore its 8
  credits. Responses to snoops sent before ``fab_in_reset`` rose may be
  missing and are taken as NULL.

Snoops
======

Each port takes one snoop a cycle without back-pressure. The response to a
snoop at the pins in cycle s is at the pins in cycle s + 5 on the same port,
and ``snp_rsp_valid`` is high in no other cycle. The base revision never
answers RETRY, and the code is used only by the late change. The block never
supplies data on a snoop, because the atomic unit writes through.

A write-through is the WRITE of a passed PUTLLC, or of a PUTLLUC whose line
is held. Every other WRITE, a PUTLLUC of a line that is not held included, is
a plain WRITE.

.. list-table::
   :header-rows: 1
   :widths: 32 10 58

   * - The snooped line is
     - Response
     - Effect
   * - Not in a tracker and not held
     - NULL
     - None
   * - In a READ or plain WRITE tracker
     - NULL
     - None
   * - In a READ_EXCL tracker (GETLLAR miss)
     - NULL
     - A READ or WRITE snoop marks the tracker. Its fill still goes to local
       store, but installs no line and sets no reservation, so the next
       PUTLLC of the line fails
   * - Held in the atomic unit
     - HIT
     - The line is invalidated. A WRITE snoop also ends a reservation on it,
       and a READ snoop keeps it
   * - In a write-through that has been sent and has no DONE yet
     - HIT
     - HIT even when an earlier snooped READ has invalidated the line. A held
       line is invalidated, and the fabric serves the WRITE first (see What
       the fabric must do). A snoop in the cycle of that DONE may answer
       either way
   * - In a write-through not yet sent, or waiting to be sent again after
       RETRY, by a WRITE snoop
     - As held
     - HIT and invalidated if the line is held, else NULL. The write-through
       becomes a plain WRITE: a PUTLLC then completes FAIL and sends nothing,
       and a PUTLLUC goes out as a plain WRITE and answers NULL from then on

Snoops of one line take effect in order of arrival. Two snoops in one cycle
take effect together: both see the line state left by earlier snoops, so both
answer HIT if the line is held, and the reservation ends if either is a
WRITE. A snoop that arrives after another snoop has invalidated the line
answers NULL.

Local store
===========

Writes are never refused. The local store answers every read request with one
``ls_rd_data_valid`` beat, in request order, a fixed number of cycles after the
request. The testbench uses 2 cycles, and the block works with any fixed
latency up to 4.

=========================== ==========================================================================================
Fixed latency               Rule
=========================== ==========================================================================================
Get retire (8)              The first ``ls_wr`` beat of a line is at the pins exactly 8 cycles after its last ``fab_rd`` beat, and its 4 beats follow in 4 consecutive cycles. This holds for READ and READ_EXCL lines alike
Put forward (8)             The WRITE and its beat 0 are at the pins exactly 8 cycles after the ``ls_rd_data`` of beat 0 of the line. The 4 read requests of a line are in 4 consecutive cycles. This holds for every WRITE of a PUT or PUTL line, retries included
=========================== ==========================================================================================

A WRITE of PUTLLC or PUTLLUC carries the line that was read for it and has no
latency goal, and neither has the ``ls_wr`` of a GETLLAR hit. The local-store
read port also carries list elements (four to a beat) and the reads of
retried WRITEs.

Lock lines
==========

The reservation follows the Type 0 machine of the presentation on RISC-V
LR/SC forward progress (Part III, "Type 0 behavior: atomic updates" and
"Type 0 second problem: not fair across HARTs"). It is best effort, and no
fairness across tiles is promised. A snooped write ends it, as another
processor's store does in the presentation's list of reservation loss reasons
(Part IV, "Section 1.7.4.1 reservation loss reasons"), and so does a context
switch, because system software must be able to kill a reservation (Part I,
"ISA alone cannot provide LR/SC guarantees").
There is one reservation for the block, shared by core and proxy commands.

======= ===========================================================================================================
Command Behaviour
======= ===========================================================================================================
GETLLAR A hit in the eight held lines writes the held data to local store without a fabric access. A miss sends READ_EXCL, writes the fill to local store and installs it in an invalid line, else in the least recently used line. A line counts as used when it is installed or hit by a GETLLAR. Where all eight lines are held and the least recently used one has a write-through in flight, the fill replaces the lowest-numbered held line that is neither being read nor taking put data. Only the GETLLAR accepted last sets the reservation; the hit or fill of an older one sets none
PUTLLC  Passes only if the reservation is valid for its line and the line is held. A pass ends the reservation, updates the held line and writes it through with a WRITE. A failure completes FAIL and sends nothing
PUTLLUC Writes unconditionally and ends a reservation on the line. On a held line it updates the held copy and writes through, on any other line it is a plain WRITE
======= ===========================================================================================================

GET and GETL lines never read the held lines. The events that end a
reservation or invalidate a held line are these:

==================================== ==================================================================================================
Event                                Effect
==================================== ==================================================================================================
Snooped WRITE of the line            Held line invalidated, reservation ended
Snooped READ of the line             Held line invalidated, reservation kept (a PUTLLC still fails, because the line is not held)
Context switch                       Reservation ended
WRITE of a PUT or PUTL line          Held line invalidated and its reservation ended when the WRITE issues
PUTLLUC                              Held copy updated, reservation on the line ended
PUTLLC (pass or fail)                Reservation ended
Another GETLLAR                      Reservation moved to its line
==================================== ==================================================================================================

A context switch is a cycle with ``cmd_ctx_switch`` high, or a write of 1 to
``ATOMIC_CONTROL`` bit 0.

A context switch, or an own WRITE of the line (PUT, PUTL or PUTLLUC), acts on
a GETLLAR from the cycle in which the GETLLAR is accepted. If either comes in
or after that cycle and before the GETLLAR completes, the GETLLAR completes
normally and writes local store, but sets no reservation. Its fill still
installs the line.

The reservation compare and the loss decision take one cycle. A snooped WRITE
that meets a PUTLLC decision on the same line in the same cycle is ordered
first, so the PUTLLC fails.

At the ports you can check the following. L is the line, p the cycle in
which the GETLLAR was accepted, and r the cycle of its READ_EXCL if it
missed. A proxy command counts as accepted when it enters the proxy queue,
at the second core clock edge after the ``axi_clk`` edge that raises
``s_axi_bvalid`` for its ``PROXY_CMD3`` write.

* A PUTLLC passes and sends its WRITE if it was accepted after its GETLLAR completed OK, no other
  GETLLAR or PUTLLC was accepted in between, and from p until the PUTLLC
  completes there was no snoop of L, no context switch and no PUT, PUTL or
  PUTLLUC of L. A fabric RETRY of its WRITE does not change this.
* A PUTLLC fails if, before it was accepted, a snoop of L arrived after r
  (miss) or after the first local-store beat of the hit (hit), a context
  switch came in or after cycle p, or a WRITE of a PUT, PUTL or PUTLLUC line
  of L reached the pins after p.
* A snooped WRITE of L at the pins in cycle s, after r (miss) or after the
  first local-store beat of the hit (hit), is never followed by the WRITE of
  the PUTLLC that relies on this GETLLAR after cycle s + 3. A PUTLLC that had
  passed but whose WRITE was not at the pins by then completes FAIL, and so
  does one whose WRITE is answered RETRY after such a snoop. Its WRITE is not
  sent again.
* In every other case, for example a snoop between p and r, or between p and
  the first local-store beat of the hit, the PUTLLC may pass or fail.

A GETLLAR accepted after a PUTLLC neither gives that PUTLLC a reservation nor
takes one from it: every PUTLLC is decided before any GETLLAR accepted after
it is decided as a hit or a miss, core and proxy commands alike, with
acceptance counted as above.

A GETLLAR hit or a fill that meets a snoop of L still in the snoop pipeline is
handled as a miss, or installs nothing, so a reservation can never be set
behind a snoop that has not yet been applied.

Requests that meet
==================

============================================================ ====================================================================================================================
Case                                                         Outcome
============================================================ ====================================================================================================================
Two line requests of one line                                A READ may pass a live READ, so two READ trackers of one line can be live. Every other pair waits until the earlier tracker retires
A request that has to wait                                   It does not hold up the outbound queue, and other requests go by. Every live tracker it matches is flagged, and a later READ of the line waits too
Several waiting requests of one line                         They issue oldest first, each once every tracker of the line that was live when it began waiting has retired. Repeated GETs can therefore not hold a PUT back for ever
Overlapping commands without a fence                         The order is free at line granularity: each line request sees the other's line entirely or not at all
Snoop against a tracker or a held line                       See the table in Snoops
Snooped WRITE and a PUTLLC decision on one line, one cycle   The snoop is ordered first and the PUTLLC fails
Snooped WRITE after a PUTLLC passed                          The PUTLLC is marked. It completes FAIL if its WRITE is not yet at the pins by s + 3 or is answered RETRY (see Lock lines)
Snooped WRITE against a write-through not yet sent           The write-through becomes a plain WRITE (see Snoops). The same holds while it waits to be sent again after RETRY
Snooped READ, then WRITE, while a write-through is sent      Both answer HIT until its DONE, and the fabric serves the write-through first (see Snoops)
Snooped READ against a READ_EXCL in flight                   The tracker is marked as for a WRITE snoop, so the fill installs nothing and the next PUTLLC fails
Another tile's READ_EXCL of a held or reserved line          It arrives as a snooped WRITE: HIT, line invalidated, reservation ended
Two snoops of one line in one cycle                          Both answer as the line stood before them, and their effects combine
GETLLAR hit or fill against a snoop of the line in flight    Handled as a miss, or the fill installs nothing
Own PUT or PUTL to a held line                               The held line is invalidated and a reservation on it ends when the WRITE issues
Context switch or own WRITE against a GETLLAR in flight      The GETLLAR sets no reservation (see Lock lines)
PUTLLC or PUTLLUC against a READ_EXCL of the line in flight  The WRITE waits until the READ_EXCL tracker retires. A PUTLLUC whose line is installed while it waits updates the installed copy
Get retire against a GETLLAR hit on ``ls_wr``                The get retire keeps its fixed slot and the hit uses free cycles
Put line reads against list reads on ``ls_rd``               Every put line, retried or not, reads in 4 consecutive cycles. List element reads use the free cycles (see Performance)
Core and proxy commands                                      Unordered, even with equal tags
Two proxy commands of one tag                                Allowed. ``PROXY_OUTSTANDING`` bit t stays set until both have completed. Keep fewer than 64 proxy commands of one tag in the block at once, because the count behind each bit has 6 bits
AXI write and read waiting at the same ``axi_clk`` edge      The slave serves one access an edge, the write first. A ``PROXY_CLAIM`` read waiting beside a release therefore sees the claim free
Two remote tiles staging proxy commands at once              Only the one whose ``PROXY_CLAIM`` read returned 1 may write the staging words (see Proxy commands)
Proxy tag status across a reset of either domain             See Resets: outstanding state is kept in the core domain, and a core reset reports what it discarded in ``PROXY_LOST``
============================================================ ====================================================================================================================

Performance
===========

With plain GETs and PUTs of many whole lines in both directions at once, the
block carries one line every 4 cycles in each direction while the fabric
round trip R is at most 2 x T - 8 cycles (184 at T = 96) and the fabric
returns each credit within 7 cycles of its command. R counts from a command at
the pins to its last data beat or its DONE at the pins. The credit limit is
tight because a put takes its credit at its first local-store read request,
well before its WRITE. A GETL runs at the same rate. A PUTL loses one
local-store read beat per four list elements. PUTs beside a GETL lose one
local-store read beat per four of its list elements in the same way.

Commands of one line each are limited by the 64 command slots rather than by
the trackers. Each holds its slot for a little more than R, so they reach the
full rate in both directions only while R plus that overhead stays within 128
cycles.

The workload run prints ``FIGURE get_lines``, ``get_cycles``, ``put_lines``
and ``put_cycles`` over its steady state, and ``line_trackers``,
``round_trip_cycles``, ``snoop_response_cycles``, ``get_retire_cycles`` and
``put_forward_cycles``.

Registers
=========

The AXI4-Lite slave decodes ``s_axi_awaddr`` and ``s_axi_araddr`` [7:2] and
ignores bits [1:0]. In the writable registers ``s_axi_wstrb`` selects the byte
lanes that are stored, so a write with strobes 0 stores nothing and answers
OKAY. A write-1-to-clear bit is cleared only by a write that strobes its byte
lane. The actions of a write do not depend on the strobes: a write to
PROXY_CMD3 queues the staged command and a write to PROXY_CLAIM releases the
claim whatever the strobes are. A context switch through ATOMIC_CONTROL needs
strobe 0 and data bit 0 set, because bit 0 lies in byte lane 0. Writes to
read-only registers and reads of write-only registers answer OKAY, and such
reads return 0. Unlisted addresses answer SLVERR on writes and reads, with
read data 0. Bits not listed read 0 and ignore writes.

======= ================= ====== =========================================================================
Address Name              Access Fields
======= ================= ====== =========================================================================
0x00    PROXY_CMD0        W      Staging word 0, command bits [31:0]
0x04    PROXY_CMD1        W      Staging word 1, command bits [63:32]
0x08    PROXY_CMD2        W      Staging word 2, command bits [95:64]
0x0C    PROXY_CMD3        W      Staging word 3, command bits [127:96]. The write queues the command
0x10    PROXY_CLAIM       R/W    [0] R: 1 if staging was free and is now claimed, else 0. Any write releases the claim
0x14    PROXY_QUEUE       R      [4:0] free entries of the proxy queue, 0 to 16. An entry frees when the command intake takes its command, before the command's first line request
0x18    PROXY_OUTSTANDING R      Bit t: a proxy command of tag t is in the block
0x1C    PROXY_ERROR       R/W1C  Bit t: a proxy command of tag t completed ERROR, or FAIL for a PUTLLC
0x20    PROXY_LOST        R/W1C  Bit t: a core reset discarded a proxy command of tag t
0x24    ATOMIC_CONTROL    R/W    [0] W: 1 is a context switch, reads 0. [7:4] stored field, R/W. [16] R: reservation valid
0x28    ERROR_STATUS      R/W1C  [0] illegal core command, [1] illegal proxy command, [2] fabric ERROR or a fabric beat or response dropped for its tag, [3] proxy command dropped. A bit is set no later than the completion of the command that causes it, or within 4 core cycles of a dropped beat or response at the pins
0x2C    ID                R      0x4D46_4301
======= ================= ====== =========================================================================

Proxy commands
--------------

Remote tiles share one set of staging registers. The claim keeps their words
apart: read ``PROXY_CLAIM`` until it returns 1, check ``PROXY_QUEUE``, write
``PROXY_CMD0`` to ``PROXY_CMD2`` and then ``PROXY_CMD3``. The slave has no
master identity, so the claim protects only remotes that follow this
sequence. The staging words are stored whatever the claim state and are
cleared only by an AXI reset, so write all four.

The write of ``PROXY_CMD3`` queues the command and releases the claim. It is
the only write that drops a command: it does so, and sets ``ERROR_STATUS``
bit 3, if staging was not claimed or the proxy queue was full. The response is
OKAY in every case. A write to ``PROXY_CLAIM`` releases the claim without
queueing.

``PROXY_OUTSTANDING`` is kept in the core domain. Its bit is set before the
write response of ``PROXY_CMD3`` and cleared when the last proxy command of
that tag completes. ``PROXY_ERROR`` bit t is set no later than the first
``axi_clk`` cycle in which ``PROXY_OUTSTANDING`` bit t reads 0, so a remote
that polls for completion reads a consistent status.

``ATOMIC_CONTROL`` bit 0 takes effect before the write response is given.
Bit 16 follows the reservation a few cycles late and is for software only.
Bits [7:4] have no effect in the base revision.

Resets
======

Both resets are synchronous and active low, and each can be asserted alone.
Hold ``rst_n`` low for at least 4 core cycles and ``s_axi_aresetn`` low for at
least one ``axi_clk`` rising edge.

Core reset
----------

Let ``rst_n`` be low at the pins in cycles a to b. ``fab_in_reset`` is high in
cycles a + 2 to b + 2, and the core domain acts as in reset in the same
cycles. Cycle b + 3 is the first normal cycle: ``cmd_ready`` is high (the
queue is empty), a snoop at the pins is answered, and fabric and local-store
inputs are taken.

A core reset clears every queue, tracker, buffer pointer, the reservation,
the held lines and ``PROXY_OUTSTANDING``, and sets the credit count to 8. For
every tag whose ``PROXY_OUTSTANDING`` bit was set, it sets the ``PROXY_LOST``
bit. Every command in the block is dropped without completion. Apart from
``PROXY_OUTSTANDING`` and ``PROXY_LOST``, a core reset leaves the registers,
the staging words and the claim as they are. It does clear error and status
events that are still in the core domain and have not yet been handed to the
AXI domain, so an event in the 2 core cycles before the reset can be lost.
Events already handed over are kept.

Every valid output is low from cycle a + 2 to b + 2. The AXI ready outputs are
low from cycle a + 3 at both phases of the divider, and rise again at the
first ``axi_clk`` rising edge after cycle b + 2, so they are high from cycle
b + 4 or b + 5, by phase. One AXI handshake can still complete at the end of
cycle a + 2, and a proxy command that it queues is reported in
``PROXY_LOST``. AXI transfers accepted before the reset still finish.

The clock divider runs through every reset. It restarts with ``axi_clk`` low
in cycle a + 2, which can stretch one ``axi_clk`` period by a core cycle. Its
phase after power-up is arbitrary, so follow ``axi_phase`` rather than
counting cycles.

AXI reset
---------

An AXI reset alone clears the AXI slave, the claim, the staging words,
``PROXY_ERROR``, ``PROXY_LOST``, ``ATOMIC_CONTROL`` [7:4] and
``ERROR_STATUS``. The proxy queue, ``PROXY_OUTSTANDING`` and all core-domain
state are kept.

Error and status events that the core domain reports while the AXI domain is
in reset (a proxy completion with ERROR, an ``ERROR_STATUS`` event) are kept
and recorded once it leaves reset. ``PROXY_LOST`` events in that time are
dropped. The ready outputs go low one ``axi_clk`` edge after the edge that
samples ``s_axi_aresetn`` low, and rise one ``axi_clk`` cycle after the edge
that samples it high. A transfer that you start in the first ``axi_clk`` cycle
after the reset completes normally. A write whose response has not been given
when ``s_axi_aresetn`` is sampled low may or may not have acted, and
``PROXY_OUTSTANDING`` shows whether its command was queued.

Late change
===========

The ``eco`` revision adds a protection window, as in the Type 0A machine of the
same presentation (Part III, "Type 0A: 'eliminating' the losing HART copies").
Only these rules change:

* When a GETLLAR fill installs its line, the window count is loaded from
  ``ATOMIC_CONTROL`` [7:4]. A GETLLAR hit does not reload it.
* While the count is not zero, a snooped WRITE of the reserved line answers
  RETRY and has no other effect. The count drops by the number of snoops
  retried in the cycle and stops at zero. Snooped READs behave as before.
* The window closes (count zero) at the PUTLLC of the line, at a context
  switch and at an own WRITE of the line.
* A count of zero keeps the base behaviour exactly.
