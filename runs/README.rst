Runs
====

Every run that decided something is listed here, newest last, with a record of its own where it changed the
design or the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked 20 ps setup
uncertainty. Placement figures use ideal clocks, so hold before the clock tree is only indicative. From the clock tree on, hold is
at the fast corner (FF). Cell counts
are synthesized cells, tiles and SRAMs excluded at the top. A dash means the stage did not produce the figure.

Run table
---------

======  ==========  ==========  ==============  ========  =========  =========  ========  =====  ===============
run     commit      level       stage reached   WNS (ps)  TNS (ns)   hold (ps)  overflow  DRC    area
======  ==========  ==========  ==============  ========  =========  =========  ========  =====  ===============
R01     aa66ae6     ste_tile    synthesis       -292      -          -          -         -      64,493 cells
R02     e3face7     ste_tile    synthesis       -287      -          -          -         -      54,454 cells
R03     4380a36     ste_tile    synthesis       -20       -          -          -         -      55,831 cells
R04     174efda     ste_tile    placement       -237.4    -227.8     -15.6      -         -      126.5 x 126.6 um
R04     174efda     latite_ste  placement       -428.2    -205.8     +8.5       -         -      645.8 x 319.1 um
R05     3d7c67f     ste_tile    placement       0.0       0.0        -6.8       -         -      130.2 x 130.1 um, 70.4%
R05     3d7c67f     latite_ste  placement       -171.0    -82.7      +17.6      -         -      660.1 x 326.2 um
R06     f6e277b     ste_tile    clock tree      +14.4     0.0        +12.0      -         -      12,263 um2, 74.9%
R06     f6e277b     ste_tile    global route    +16.9     0.0        +12.0      0         -      12,411 um2, 75.8%
R06     f6e277b     ste_tile    detailed route  +16.8     0.0        +12.0      0         0      12,411 um2, 75.8%
R07     f6e277b     ste_tile    sign-off        +21.8     -          +9.4       -         0      FAIL, 18 checks pass
R08     5c87a54     latite_ste  placement       -96.9     -0.6       +2.5       -         -      30,474 cells
R08     5c87a54     latite_ste  clock tree      -314.5    -29.8      -92.4      -         -      8,783 um2
R08     5c87a54     latite_ste  global route    -212.9    -38.8      +2.9       0         -      10,084 um2
======  ==========  ==========  ==============  ========  =========  =========  ========  =====  ===============

Records
-------

- `tile_size_and_timing.rst`: runs R01 to R03, the tile RTL from its first synthesis to 680 ps.
- `first_placement.rst`: runs R04 and R05, both levels placed at full size.
- `tile_first_route.rst`: run R06, the tile through its clock tree and routing.
- `tile_first_signoff.rst`: run R07, the tile's first whole sign-off.
- `top_second_pass.rst`: run R08, the reworked top through its clock tree and global route.
