Runs
====

Every run that decided something is listed here, newest last, with a record of its own where it changed the
design or the flow. Slack is at the slow corner (SS, 0.63 V, 100 C) with 5% derates and the locked 20 ps setup
uncertainty. Placement figures use ideal clocks, so hold before the clock tree is only indicative. From the clock tree on, hold is
at the fast corner (FF). Cell counts
are synthesized cells, tiles and SRAMs excluded at the top. A dash means the stage did not produce the figure.
R10, R11, R13, R14 and R19a ran with flow scripts between commits; their commit column names the RTL, and their
record names the flow. R23 ran with the flow of 89f3e7b and a placement change that was not committed. R12's layout was made again at commit a261220 with the same result, figure for figure.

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
R09     20c5a7f     ste_tile    placement       0.0       0.0        +20.3      -         -      70.5%
R09     20c5a7f     ste_tile    clock tree      +15.6     0.0        +9.7       -         -      12,219 um2, 74.6%
R09     20c5a7f     ste_tile    global route    +12.2     0.0        +12.0      0         -      12,433 um2, 75.9%
R09     20c5a7f     ste_tile    final           +13.9     0.0        +7.6       0         0      12,433 um2, 75.9%
R09     20c5a7f     ste_tile    sign-off        +21.5     -          +10.0      -         0      FAIL on stale rows only
R09b    bc3edfd     ste_tile    sign-off        +21.5     -          +10.0      -         0      PASS
R10     5457e6a     latite_ste  placement       0.0       0.0        -          -         -      31,320 cells
R10     5457e6a     latite_ste  clock tree      -45.4     -2.7       +15.0      -         -      8,790 um2
R10     5457e6a     latite_ste  final           -13.9     -0.1       +5.0       0         0      9,420 um2
R11     15c45b1     latite_ste  placement       0.0       0.0        -          -         -      32,761 cells
R11     15c45b1     latite_ste  global route    -0.1      0.0        +4.0       0         -      10,276 um2
R11     15c45b1     latite_ste  final           -23.1     -0.1       -0.7       0         0      10,276 um2
R12     a261220     latite_ste  clock tree      -22.1     -0.1       +3.0       -         -      8,930 um2
R12     a261220     latite_ste  global route    -28.4     -0.1       +6.9       0         -      9,952 um2
R12     a261220     latite_ste  final (ECO)     +1.0      0.0        +5.0       0         0      10,006 um2
R13     15c45b1     latite_ste  final (ECO)     +0.1      0.0        +10.7      0         0      dropped, flat -41.9
R14     15c45b1     latite_ste  final (ECO)     -17.6     -0.0       +12.6      0         0      dropped
R12s    a261220     latite_ste  sign-off        -0.9      -          -0.06      -         0      FAIL, 20 checks pass
R17     4b5a893     latite_ste  final (ECO)     +0.3      0.0        +6.5       0         0      11,188 um2
R09c    b80988e     ste_tile    sign-off        +21.5     -          +10.0      -         0      PASS
R18     bbfc777     latite_ste  placement       0.0       0.0        -          -         -      7,212 um2
R18     bbfc777     latite_ste  clock tree      +0.4      0.0        +4.3       -         -      8,856 um2
R18     bbfc777     latite_ste  detailed route  -19.4     -0.05      +2.6       0         0      9,968 um2
R18     bbfc777     latite_ste  final (ECO)     +2.4      0.0        +8.7       0         0      10,043 um2
R18b    7559304     latite_ste  final (ECO)     +0.5      0.0        +8.7       0         0      10,078 um2
R18c    9476b7c     latite_ste  final (ECO)     +0.5      0.0        +8.7       0         0      10,080 um2
R19a    aae3fe1     latite_ste  final (ECO)     -22.0     -0.03      +11.4      0         0      dropped
R19     69b6be8     latite_ste  detailed route  +0.1      -0.03      +4.9       0         0      9,914 um2
R19     69b6be8     latite_ste  final (ECO)     -4.4      -0.00      +11.4      0         0      10,045 um2
R19     69b6be8     latite_ste  sign-off, part  +1.2      -          +10.8      -         -      ir, electrical pass
R19s    1af4709     latite_ste  sign-off        +1.2      -          +10.8      -         0      FAIL, 27 checks pass
R09d    1a95e45     ste_tile    sign-off        +21.5     -          +10.0      -         0      PASS
R21     adbc15e     latite_ste  final (ECO)     -2.4      -0.00      +12.0      0         0      9,697 um2
R21     adbc15e     latite_ste  sign-off, part  -4.6      -          +11.5      -         -      slack open
R22     89f3e7b     latite_ste  final (ECO)     +0.5      0.0        +12.0      0         0      9,686 um2
R22     89f3e7b     latite_ste  sign-off, part  +0.2      -          +11.5      -         -      slack pass
R23     89f3e7b     latite_ste  detailed route  -35.0     -1.83      +5.6       0         0      10,175 um2
R23     89f3e7b     latite_ste  final (ECO)     +0.2      0.0        +6.1       0         0      10,324 um2
R23     89f3e7b     latite_ste  sign-off, part  +0.2      -          +8.0       -         -      not kept
R22s    c3ce3a9     latite_ste  sign-off        +0.2      -          +11.5      -         0      PASS
R24     cae782c     latite_ste  final (ECO)     +0.1      0.0        +12.0      0         0      9,705 um2
R24     cae782c     latite_ste  sign-off, part  +2.0      -          +11.5      -         -      slack pass
R24s    7535802     latite_ste  sign-off        +2.0      -          +11.5      -         0      PASS
R25     1d7e1b6     ste_tile    final           +18.2     0.0        +9.8       0         0      13,064 um2, 75.9%
R25     1d7e1b6     latite_ste  global route    -74.3     -11.9      +4.3       0         -      stopped, 9,797 um2
R25b    4727901     latite_ste  final (ECO)     -3.1      -0.00      +5.6       0         0      10,089 um2
R25b    4727901     latite_ste  sign-off, part  +1.8      -          +7.4       -         -      slack only
R25b    4727901     both        flat timing     -8.6      -          +1.2       -         -      FAIL, insertion 686.6
R25s    0d96689     ste_tile    sign-off        +22.2     -          +9.4       -         0      FAIL on mutants (83.3%)
R25c    c673b77     latite_ste  final (ECO)     -6.2      -0.14      +12.2      0         0      10,015 um2
R25c    c673b77     latite_ste  sign-off, part  +0.9      -          +7.3       -         -      slack only
R25c    c673b77     both        flat timing     -0.0      -          -1.3       -         -      FAIL, insertion 660.0
R26     17fe637     ste_tile    sign-off        +21.5     -          +10.0      -         0      PASS, clean build
R26     17fe637     latite_ste  sign-off, part  +2.0      -          +11.5      -         -      stopped in drc, 25 pass
R27     8dbc8b4     latite_ste  final (ECO)     -6.2      -0.01      +11.5      0         0      10,016 um2
R27     8dbc8b4     latite_ste  sign-off, part  +1.1      -          +6.4       -         -      slack only
R27     8dbc8b4     both        flat timing     -37.5     -1.31      -4.2       -         -      FAIL, insertion 616.2
R27e    267e9e9     both        flat timing     -2.6      -0.00      +2.4       -         -      FAIL, ECO trial
R28s    7263f68     ste_tile    sign-off        +29.9     -          +6.7       -         0      PASS
R29a    54ac168     both        flat timing     -1.4      -0.00      +2.7       -         -      FAIL
R29     4115091     latite_ste  final (ECO)     -8.2      -0.04      +11.5      0         0      10,071 um2
R29     4115091     latite_ste  sign-off, part  +3.3      -          +11.3      -         -      slack only
R29     4115091     both        flat timing     +0.6      0.0        +2.6       -         -      PASS, insertion 616.2
R29s    4115091     latite_ste  sign-off, part  +3.3      -          +11.3      -         -      stopped in drc, tiles unpowered
R29s    4115091     latite_ste  sign-off        +3.3      -          +11.3      -         0      PASS
R30     89602a2     latite_ste  final (ECO)     -8.9      -0.03      +11.5      0         0      10,107 um2
R30     89602a2     latite_ste  sign-off, part  +3.5      -          +11.3      -         -      slack only
R30     89602a2     both        flat timing     +3.1      -          +9.0       -         -      func only
R31     6b87b1c     ste_tile    final           +15.7     0.0        +9.4       0         0      13,335 um2, 77.4%
R31     6b87b1c     ste_tile    power and ir    -         -          -          -         -      0.325% at 42.35 mW
R32     trial       latite_ste  global route    -43.8     -0.10      +8.0       3         -      stopped
R33     trial       latite_ste  global route    -56.2     -1.69      +4.0       1         -      stopped
R33a    trial       latite_ste  global route    -44.9     -0.44      +4.9       1         -      stopped
R33b    trial       latite_ste  global route    -47.3     -0.38      +5.0       0         -      stopped
R34a    6b87b1c     latite_ste  global route    -59.6     -11.5      +4.1       0         -      stopped, clean build
R34     f54016b     ste_tile    sign-off        +29.9     -          +6.7       -         0      PASS, clean build
R34     f54016b     latite_ste  final (ECO)     -8.9      -0.03      +11.5      0         0      10,107 um2
R34     f54016b     latite_ste  sign-off        +3.5      -          +11.3      -         0      PASS, clean build
R34     f54016b     both        flat timing     +2.8      0.0        +9.0       -         -      PASS, insertion 616.2
R35     trial       latite_ste  global route    -61.1     -18.3      +4.1       1         -      stopped
R35a    trial       latite_ste  final (ECO)     +7.2      0.0        +9.6       0         -      10,395 um2
R35a    trial       latite_ste  sign-off, part  +12.9     -          +8.4       -         -      slack, electrical
R35a    trial       latite_ste  power and ir    -         -          -          -         -      VDD 1.868% over the stream
R35b    trial       latite_ste  final (ECO)     -36.4     -9.24      +13.8      0         -      tile of R34a
R35c    trial       latite_ste  final (ECO)     -15.9     -2.18      +13.8      0         -      tile of R34a
R35d    trial       latite_ste  final (ECO)     -12.1     -0.21      +11.5      0         -      tile of R34a
R35e    trial       latite_ste  global route    -51.4     -13.7      +4.2       0         -      stopped
R35f    trial       latite_ste  global route    -83.7     -24.2      +4.2       0         -      stopped
R36     cf03f64     ste_tile    sign-off        +29.9     -          +6.7       -         0      PASS, clean build
R36     cf03f64     latite_ste  final (ECO)     +7.2      0.0        +9.6       0         0      10,395 um2
R36     cf03f64     latite_ste  sign-off        +12.9     -          +8.4       -         0      FAIL ir, clean build
R36     cf03f64     both        flat timing     -2.7      -0.003     -0.6       -         -      FAIL
R36b    43aeaa8     latite_ste  final (ECO)     +5.8      0.0        +7.5       0         0      10,398 um2
R36b    43aeaa8     latite_ste  sign-off        +9.2      -          +8.4       -         0      PASS, ECO on R36
R36b    43aeaa8     both        flat timing     -1.8      -0.002     -0.1       -         -      FAIL, insertion 624.2
R37a    trial       latite_ste  global route    -81.7     -9.34      +4.1       0         -      stopped
R37b    trial       latite_ste  global route    -41.1     -2.14      +3.9       0         -      stopped
R37c    trial       latite_ste  final (ECO)     -30.0     -6.62      +8.2       0         0      10,278 um2
R37d    trial       latite_ste  global route    -52.3     -3.76      +4.0       0         -      stopped
R37e    trial       latite_ste  final (ECO)     +3.0      0.0        +5.7       0         0      10,148 um2
R37f    trial       latite_ste  sign-off, part  +6.5      -          +7.9       -         -      7 groups pass
R37g    trial       latite_ste  sign-off, part  -5.5      -          -          -         -      slack fails
R37j    trial       latite_ste  sign-off, part  -6.1      -          -          -         -      slack fails
R37k    trial       latite_ste  global route    -42.5     -1.47      +4.0       0         -      stopped
R37     8c6f32b     ste_tile    final           +24.4     0.0        +9.1       0         0      13,133 um2
R37     0e948b2     ste_tile    sign-off        +29.9     -          +6.7       -         0      PASS
R37     066787c     latite_ste  final (ECO)     +9.8      0.0        +10.7      0         0      10,116 um2
R37     066787c     latite_ste  sign-off        +13.5     -          +12.3      -         0      PASS
R37     066787c     both        flat timing     +3.4      0.0        +8.7       -         -      PASS, insertion 619.4
R38a    trial       latite_ste  final (ECO)     -32.8     -3.86      +9.0       0         0      11,141 um2
R38b    trial       latite_ste  final (ECO)     -586.6    -0.59      +10.9      0         0      10,121 um2
R38c    trial       latite_ste  final (ECO)     +2.9      0.0        +10.9      0         0      10,119 um2
R38c    trial       latite_ste  sign-off, part  +6.6      -          +12.4      -         -      slack passes
R38     c36f739     ste_tile    final           +24.4     0.0        +9.1       0         0      13,133 um2
R38     c36f739     ste_tile    sign-off        +29.9     -          +6.7       -         0      PASS, clean build
R38     c36f739     latite_ste  sign-off        -         -          -          -         -      FAIL clocks, stopped
R38d    trial       latite_ste  sign-off, part  +4.2      -          +12.3      -         -      FAIL clocks
R38e    1ee801d     latite_ste  final (ECO)     +2.8      0.0        +10.9      0         0      10,120 um2
R38e    1ee801d     latite_ste  sign-off, part  +6.6      -          +11.7      -         -      slack, clocks pass
R38e    1ee801d     latite_ste  sign-off        +6.6      -          +11.7      -         0      PASS
R38e    1ee801d     both        flat timing     -4.4      -0.004     +9.0       -         -      FAIL, insertion 619.6
R38     f5f9c24     latite_ste  final (ECO)     +9.8      0.0        +10.9      0         0      10,121 um2
R38     f5f9c24     latite_ste  sign-off        +15.5     -          +12.4      -         0      PASS
R38     f5f9c24     both        flat timing     +9.7      0.0        +9.0       -         -      PASS, insertion 619.5
R39     cd9bb5a     ste_tile    final           +20.2     0.0        +9.0       0         0      13,188 um2
R39     cd9bb5a     ste_tile    sign-off        +25.5     -          +8.9       -         0      PASS, drop 0.505% (stream)
R39     cd9bb5a     latite_ste  global route    -8.8      -2.31      +4.1       0         -      11,949 um2
R39     cd9bb5a     latite_ste  final (ECO)     -38.3     -12.51     +9.0       0         0      12,038 um2
R39a    trial       latite_ste  global route    +2.4      -0.36      +7.4       0         -      11,165 um2
R39a    trial       latite_ste  final (ECO)     +7.0      0.0        +1.6       0         0      11,450 um2
R40     ccc07cc     ste_tile    final           +20.2     0.0        +9.0       0         0      13,188 um2
R40     ccc07cc     ste_tile    sign-off        +25.5     -          +8.9       -         0      PASS, clean build
R40     ccc07cc     latite_ste  final (ECO)     +7.0      0.0        +1.6       0         0      11,450 um2
R40     ccc07cc     latite_ste  sign-off, part  +10.5     -          +0.9       -         -      slack passes
R40     ccc07cc     latite_ste  sign-off        +10.5     -          +0.9       -         0      PASS, clean build
R40     ccc07cc     both        flat timing     +7.6      0.0        +0.9       -         -      PASS, insertion 619.1
======  ==========  ==========  ==============  ========  =========  =========  ========  =====  ===============

Records
-------

- `tile_size_and_timing.rst`: runs R01 to R03, the tile RTL from its first synthesis to 680 ps.
- `first_placement.rst`: runs R04 and R05, both levels placed at full size.
- `tile_first_route.rst`: run R06, the tile through its clock tree and routing.
- `tile_first_signoff.rst`: run R07, the tile's first whole sign-off.
- `top_second_pass.rst`: run R08, the reworked top through its clock tree and global route.
- `tile_second_signoff.rst`: run R09, the tile's second whole sign-off, which fails only on stale open items.
- `top_third_pass.rst`: runs R10 to R14, the top through routing, ECO and GDS.
- `top_first_signoff.rst`: run R12s, the top's first whole sign-off, and what R15 to R17 changed after it.
- `top_fourth_pass.rst`: runs R18 to R18c and R09c, the top's grid and bumps, the bridge reset crossing, the ECO stage's design repair, and partial sign-offs.
- `top_fifth_pass.rst`: runs R19a, R19 and R19s, the memories' clock buffers, the ECO stage on sign-off's
  extraction, and the top's whole sign-off.
- `top_sixth_pass.rst`: runs R09d and R21 to R24s, the checks armed after reset, the shift clocks in phase,
  the port references of flat timing, and the top's whole sign-offs.
- `raw_strip_rate.rst`: bench trials on the output rate with one raw strip, and runs R25 to R29s, the
  layout trials and whole sign-offs of a 28-beat input buffer, the top's clock tree and the ECO against the
  tile's clock.
- `clean_build.rst`: run R26, a clean build of commit 17fe637 and the whole sign-offs on it.
- `release_closure.rst`: trials R30 to R33b (the tile's clock latency read from its database, the two
  extractions on the merge's select, the tile grid, power at the peak load, clamps on the final netlist) and
  the clean builds R34a and R34 of release 1.0.
- `clamps_at_pins.rst`: trials R35 to R35f (the clamps beside the tile pins, their enable registers, the tile
  grid and the clock gates again, power over the stream) and the clean build R36 with its ECO R36b.
- `loss_and_reset.rst`: the mends of the loss and reset faults, trials R37a to R37k (the port gates, the
  handshake pins, clock slew at moved port registers, the order of the hold's synchronizer) and run R37.
- `loss_order_eco.rst`: trials R38a to R38f (the acknowledge hold and its first stage moved by the ECO, the
  reg_clk chain's end) and run R38.
- `peak_load_grid.rst`: the power window over the stream, the tile's M5 pitch, run R39, the register tree
  balanced again after global routing (R39a), and the clean build R40.
