Power grid for the static drop limit
====================================

The first sign-off run (layout ``de392fc``) failed the static drop limit of 2%
with 4.53% on VDD and 4.22% on VSS. This record follows the two grid changes
that answer it. Both layouts were built from RTL ``7e77ae6`` (a set reserved
command bit is illegal) with the flow pinned at 8 threads.

Layouts
-------

=========  ==========================================================  =========  =========  ==========
Commit     Grid                                                        VDD drop   VSS drop   Run
=========  ==========================================================  =========  =========  ==========
de392fc    one M9 pin a strap (10 a rail), M7 10.8 um, M8 and M9       4.53%      4.22%      first sign-off run
           21.6 um, register-file M5 2.7 um
0591087    M9 pins split into 10.8 um segments (300 a rail), M8 and    3.73%      3.34%      ``--only power,ir``
           M9 10.8 um
52ed130    as 0591087, with M7 5.4 um and register-file M5 1.35 um     see below  see below  whole sign-off run
=========  ==========================================================  =========  =========  ==========

The partial run on ``0591087`` (``signoff run signoff/mfc.toml --only power,ir``)
reported, with a workload power of 257.27 mW:

::

    fail drop/VDD: 3.7253 % (at most 2), 26.1 mV at u_proxy_queue/g_slice[1].u_sram/g_32x46.u_macro (22.2, 9.648)
    fail drop/VSS: 3.3376 % (at most 2), 23.4 mV at u_atomic_unit/g_slice[2].u_sram/g_32x46.u_macro (171.8, 93.456)
    note: static, with ideal supplies: VDD over its 300 pin shapes on M9; VSS over its 300 pin shapes on M9

Cause
-----

Splitting the M9 pins spread the feed over the core, but the drop stayed at the
register files. The voltage report of that run, binned in 20 um windows, was
below 10 mV everywhere except in the two bands that hold the 32x46 register
files (the command and proxy queues in the west, the atomic unit in the east),
where it reached 19 to 26 mV; the 128x64 and 64x64 register files read 7 to
9 mV. The run's per-segment current report shows the path: each register file's
current enters at one node of one M4 supply stripe in the middle of the macro,
reaches the two M5 straps over it (0.3 to 0.45 mA through single via stacks),
then runs up to 2.6 um along an M6 strap, carrying about 2.7 mA, to the nearest
M7 strap, which at 10.8 um pitch serves a whole row of macros and cells.

Change
------

Commit ``52ed130`` halves the M7 strap pitch to 5.4 um and the M5 strap pitch
over the register files to 1.35 um. M7 carried 38% of its signal capacity in
the global route of ``0591087``, so the straps cost little there; M6, at 54% the
most used layer, keeps its 5.4 um straps. Variants were compared before the
change with the layout tool's static drop analysis on the placed layout, fed at
the M9 segments with the instance powers of the partial run; in that study this
grid gave about 12 mV (1.7%) against 26 mV, denser register-file M5 straps alone
20.5 mV, and M6 at 2.7 um as well 8.4 mV. The study is not a sign-off figure;
the figure that counts is the sign-off run's on the routed layout.

The routed layout of ``52ed130`` has 107,283 cells at 69.5% utilization, setup
+34.2 ps at SS, hold +33.3 ps at SS and +11.4 ps at FF in ``func`` (flow report),
and no router violation.
