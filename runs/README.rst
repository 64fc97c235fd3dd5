Runs
====

Each row is a run that decided something, with its record beside this file.
Timing is setup in ``func`` at the slow corner, in ps. Area counts standard
cells and macros.

==============================  ===========  =======  ========  ==================  ========  =====  =========
Record                          Stage        WNS      TNS       Hold                Overflow  DRC    Area (um2)
==============================  ===========  =======  ========  ==================  ========  =====  =========
2026-12-20-first-placement      placement    -374.2   -191,156  not judged (ideal)  0         n/a    20,843
==============================  ===========  =======  ========  ==================  ========  =====  =========
