First placement
===============

The layout flow was run through placement on two synthesized netlists of the
block: one at 128 line trackers (88,558 cells, 38 macros) and the current one at
96 line trackers (77,179 cells, 34 macros). Each run sized the die at 62%
utilization and 1.4:1, swapped every flop for its scan twin, stitched 16 chains
after global placement, repaired and legalized, and timed the placed design in
``func`` at the slow corner with ideal clocks, 5% OCV and 30 ps of setup
uncertainty. Congestion was estimated with a global route.

.. image:: 2026-12-20-first-placement.png
   :alt: Placement density of the 96-tracker netlist over the macros and pins

The picture shows the 96-tracker run. The north band holds the tracker compare
part and the snoop pipeline at 80 to 100% density. The read-buffer pairs of the
upper row stand in lane order, with the odd banks of lanes 0 and 1 (and 2 and 3)
back to back across the lane boundaries.

Results
-------

======================================  ============  ============  ============
Figure                                  128, run 1    128, run 2    96, run 3
======================================  ============  ============  ============
Placed cells (taps included)            99,198        99,506        87,750
Utilization                             64.15%        64.18%        64.43%
Setup WNS, ``func``, slow (ps)          +23.2         -4.8          -374.2
Setup TNS, ``func``, slow (ps)          0             -4.8          -191,156
First-route overflow (tracks)           16,555        16,455        11,089
Final global-route overflow             0             0             0
Die above detailed-route capacity       8.7%          9.1%          7.0%
Core scan chains (flops)                1,322-1,323   1,322-1,323   1,187-1,188
AXI chain (flops)                       293           293           293
SLVT share of cells                     13.4%         13.0%         13.8%
======================================  ============  ============  ============

Run 1 meets the placement target (WNS no worse than -48 ps). Run 3, on the
current RTL, misses it by 326 ps.

Run 1: check failure on the chains
----------------------------------

The floorplan check failed on the first real netlist while the layout was
correct::

    check_floorplan: FAIL scan chains: 16 chains of 355 383 205 197 ... flops, 15650 unchained

Timing repair had rebuffered some QN nets with inverter pairs, and the check
followed chains only through buffers. The check now follows buffers and
inverters, and the same database gives 16 chains of 1,322 to 1,323 flops (293 on
the AXI chain), none unchained, and 19 of 19 checks passed. The early sign-off
run on the run 1 layout passed lock, taps, SDC, constrained endpoints and
exceptions (``SIGNOFF PARTIAL``, its best verdict).

Run 2: congestion
-----------------

The tightest global-route cells of run 1 lie over the lane 2 put-buffer macro
(161.9, 50.2 um), where only M5 to M7 are open and the lane buses cross. Run 2
took two changes at once: routability-driven global placement, and the register
files' M5 straps at 5.4 um in place of 2.7 um to free vertical tracks over the
macros. The share of the die above detailed-route capacity rose from 8.7% to
9.1%, and a run with the strap change alone gave the same figures, so the
placement mode changed nothing. WNS fell by 28 ps with no gain in routing
capacity, so both changes were taken back, and run 1 was repeated with the same
figures.

Run 3: the 96-tracker netlist
-----------------------------

The floorplan first stopped on three read-buffer banks a lane, since the upper
row placed only pairs within a lane. The odd banks now pair across the lane
boundaries, as the picture shows.

The run then missed timing by 374 ps. Synthesis had already estimated a miss of
474 ps for this netlist, and the worst path is 50 cells deep with about 1.26 ns
of cell delay and no long wire, so the cause lies in the RTL, not the
placement::

    Startpoint: u_list_unit/g_channel[1].element_out_q[53]$_DFF_P_
    Endpoint: u_outbound_queue/compare_q[59]$_DFF_P_
    -374.2   slack (VIOLATED)

Failing endpoints by unit:

=============================  =========  ================
Unit                           Endpoints  Worst slack (ps)
=============================  =========  ================
``u_outbound_queue``           106        -374.2
``u_command_unit``             657        -298.4
``u_fabric_interface``         82         -252.9
``u_local_store_interface``    120        -218.5
``u_list_unit``                61         -211.9
``u_atomic_unit``              187        -163.8
``u_tracker_file``             409        -125.8
``u_splitter``                 5          -73.9
``u_put_buffer``               3          -18.1
=============================  =========  ================

The worst paths of ``u_outbound_queue`` and ``u_command_unit`` start at the list
element registers (``u_list_unit/g_channel[*].element_out_q``) and run through
the splitter into the outbound compare and the command slot counts. They need
pipelining in the RTL.

Not checked
-----------

Hold was not judged, because the clocks are still ideal. Nothing was routed in
detail, so there is no DRC count. The early sign-off run was made on run 1 only.
Static IR drop of the grid was not measured.
