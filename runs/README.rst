Run records
===========

One row per layout or synthesis run that decided something. Slacks are in ps at the SS corner, with ideal clocks
until the clock tree exists. Overflow and DRC count stay empty until a run reaches global and detailed routing. Area
is the cell and macro area that the stage reports. The record named in the last column gives the cause, the fix and
the figures before and after.

====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================
Run   Commit   Stage reached        WNS    TNS    Hold   Overflow  DRC    Area um2    Record
====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================
1     none     synthesis            .      .      .      .         .      30,363      first synthesis: 130,085 cells
2     daaafe3  synthesis            .      .      .      .         .      28,758      fraction table gates: 116,856
3     3c882f7  placement            +21.5  0      .      .         .      31,699      first placement (scan false path)
4     5da5903  placement            +9.8   0      .      .         .      31,719      first placement
5     6a2a978  placement            +20.9  0      .      .         .      31,803      neighbor pins copy
6     cd3861d  global route         +11.8  0      +10.0  0         .      .           clock tree, global route
7     51d5309  detailed route       +12.1  0      +8.9   0         1,959  .           first detailed route
====  =======  ===================  =====  =====  =====  ========  =====  ==========  ===============================

The records are ``first_synthesis.rst`` (runs 1 and 2), ``first_placement.rst`` (runs 3 to 5) and
``clock_tree_global_route.rst`` (run 6, whose hold figure is the worse of SS and FF) and ``first_detailed_route.rst``
(run 7). Runs 4 and 5 are the
CI target (``make test``) on a clean clone of the commit named.
