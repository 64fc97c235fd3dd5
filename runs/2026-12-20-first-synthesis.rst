First synthesis
===============

The first synthesis of the whole block ran once ``rtl/mfc.sv`` instantiated every unit,
from commit b478588 at 128 line trackers. After the tracker count was set to 96, the same
steps ran from commit 7c9d1eb. Both runs were ``make synth`` and ``make synth-timing`` on a
clean export of the commit, with the SS libraries of RVT, LVT and SLVT, registers kept
under their RTL names and polarity, and the functional constraints.

Cell count
----------

=====================  ========  ========
Cells                  128       96
=====================  ========  ========
total                  89,620    77,510
flip-flops             20,720    18,124
clock gates            374       310
register-file macros   38        34
buffers                307       177
inverters              17,200    15,719
other logic            50,981    43,146
SLVT share             5.0%      6.1%
standard-cell area     13,186    11,294
macro area             8,098     6,997
=====================  ========  ========

Areas are in um2. The tracker file holds 10,626 of the 21,094 flip-flops and clock gates
at 128 trackers, and the block grows by about 378 cells for each tracker. At 128 the first
placement held 99,198 cells, so 96 trackers is the size nearest 85,000 cells as placed.

An earlier run from the working tree kept only 36 of the 38 macros. The command word is
stored in three 46-bit slices, and the third holds only reserved bits (91 to 127), which
nothing reads, so synthesis removed that macro from the command and the proxy queue
together with the registers that write it. The script now keeps every macro, as the
floorplan expects them.

Timing
------

The synthesis estimate, which counts wires, the clock tree and the buffers left to layout,
missed the 952 ps clock in both runs:

.. code-block:: text

   128: the clock of 952 ps is missed by 385 ps
        u_fabric_interface/stage_job_q[7] to u_outbound_queue/compare_q[65], 42 gates
   96:  the clock of 952 ps is missed by 318 ps
        u_tracker_file/state_q[93][0] to u_fabric_interface/retry_request_q[41], 30 gates

When one path misses by this much, synthesis stops trading area for speed on the other
paths as well, so the whole netlist came out slow. The timing target confirms it. With ideal
clocks, no wire load and the high-fanout nets buffered, the functional mode reads:

==================================  ============  ============
Functional mode                     128           96
==================================  ============  ============
setup WNS, netlist as written (ps)  -885.6        -576.6
setup WNS, buffered (ps)            -654.9        -505.2
setup TNS, buffered (ps)            -1,072,478    -524,885
failing register inputs, buffered   5,365         2,400
hold WNS (ps)                       -20.9         -20.9
shift mode setup WNS (ps)           5,529.4       5,536.9
==================================  ============  ============

At 96 trackers the failing register inputs lie in these units:

=========================  ========  ==============
Unit                       Failing   Worst (ps)
=========================  ========  ==============
u_command_unit             650       -505.2
u_outbound_queue           108       -496.0
u_atomic_unit              830       -292.1
u_tracker_file             576       -270.0
u_fabric_interface         55        -269.1
u_list_unit                61        -259.2
u_local_store_interface    92        -250.0
u_put_buffer               10        -163.6
u_splitter                 17        -132.8
u_proxy_queue              1         -15.0
=========================  ========  ==============

The fix lay in the RTL, where the long paths were cut by register stages and decisions
taken a cycle earlier (commits 13438e1 and 6b26f60 among others). At commit d55fd02 the
synthesis estimate meets the clock with 4 ps to spare, and the timing target reads:

==================================  ============  ============
Functional mode, 96 trackers        7c9d1eb       d55fd02
==================================  ============  ============
cells                               77,510        78,271
setup WNS, buffered (ps)            -505.2        -15.7
setup TNS, buffered (ps)            -524,885      -338.7
failing register inputs, buffered   2,400         58
==================================  ============  ============

The 58 inputs that still fail lie in u_put_buffer (31), u_local_store_interface (26) and
u_tracker_file (1). The hold figure comes from inputs with a zero minimum delay
that reach a flip-flop through no logic. Layout inserts hold buffers there, so it is no
fault of the netlist. Shift mode meets easily at 10 ns.

Constraints
-----------

``signoff run signoff/mfc.toml --early build/synth/mfc.v`` on the 96-tracker netlist of
commit 30a85bb passed
every check that an early run makes, in both modes: lock, sdc (periods, uncertainty, 5% and
10% derates, port budgets, drivers and loads), constrained (no unconstrained endpoint, input
or output, every generated clock reaches its master) and exceptions (4 exceptions, each
with a reason, none unmatched). The verdict is SIGNOFF PARTIAL, as an early run always is.

Equivalence
-----------

The equivalence job proved the 96-tracker netlist of commit 30a85bb equal to the RTL in
about two minutes, and ``make equiv`` did the same for commit d55fd02, with registers
free, the 34 macros compared at their pins, and an unknown value of the RTL allowed to
match any value. That last setting is needed because the RTL reads past the end of some
tracker arrays, where simulation gives x. Two earlier jobs, one that required equal values
even there and one that paired registers by name, ended without an answer (exit 2) after
30 and 6 minutes.

What was not checked
--------------------

Timing with placed wires and a built clock tree was not measured here, and the 128-tracker
netlist was not checked for equivalence.
