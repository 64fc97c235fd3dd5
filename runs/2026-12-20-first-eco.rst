First ECO trial of the late change
==================================

The ECO script ran for the first time on the routed base database of commit
``50a1840`` (``make eco-patch eco-layout``, 8 threads), with the patch that
``scripts/eco_patch.py`` computed from the base and eco synthesized netlists
and the routed netlist. It was a trial of the mechanics, and it showed that the
patch itself is not yet fit for the layout.

Patch
-----

The script found 1,701 endpoints whose next state changes, all of them reading
one of the 11 new registers (``window_q[3:0]``, ``window_line_q[2:0]`` and the
core copy ``u_axi_slave/window_count_q[3:0]``). Synthesis of the patched RTL had
refactored logic far from the change, so 13,994 endpoints differed in structure
only, and the script matches nets by simulated function as well as by
structure. Its patch added 385 gates and 11 flops, reconnected 26 pins and
removed 16 cells. Its own check, random simulation of every changed register's
next state against the eco netlist on vectors the patch was not built from,
passed.

Layout
------

======================================  =================  ==================
Figure                                  ECO trial          Limit
======================================  =================  ==================
Cells added and resized                 2,119 + 397        250
Cells moved                             18                 250
Cells removed                           16
Setup at SS, after the patch            -936.6 ps
Setup at SS, final                      -872.3 ps          0
Hold at FF, final                       +13.5 ps           0
Frozen check                            9 of 10 items      (one exception
                                                           pattern matched
                                                           nothing)
======================================  =================  ==================

The worst path ends at ``u_atomic_unit/reserved_q``: the base cone of that
register runs to ``_141190_`` at 1,225 ps, and the patch then adds 17 of its own
gates in series (``eco_cell_224`` to ``eco_cell_368``) before the register. The
patch reuses the latest net whose function matches and rebuilds the rest of the
eco netlist's logic on top of it, with no regard for depth. The repair after
the patch could not recover that, and its setup and hold repair added about
1,720 cells to the patch's 396 and resized 397.

The flops joined ungated leaves of the core tree, beside the atomic unit's
registers, but 10 of the 11 went into one scan chain (1,255 flops against
1,245). The script now spreads them one a chain. The frozen check passed the
ports, pins, pin order, outline, clock tree (with the 11 new flops as its
exceptions) and the power-only layers.

The equivalence checker did not prove the ECO's netlist equal to the patched
RTL: it ended INCONCLUSIVE after 8 minutes, with 189 points that differ and its
first suspects in the command unit, far from the change. Whether the patch or
the checker's register pairing is at fault is not settled.

What follows
------------

The patch must shrink to well under 250 cells and be built for depth: the
copied logic re-synthesized on its own from the cut, inverters absorbed into
the gates that read them, and rare conditions (a 41-bit line compare, a
reserving fill) matched with biased vectors so that existing nets are reused.
The layout ECO, its equivalence and the eco sign-off run follow on that patch.
