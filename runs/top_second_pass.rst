Reworked top through the clock tree and global route (R08)
==========================================================

The top RTL of commit 5c87a54 (pix_ready and the AXI handshakes reduced to clock-gate enables, a clock gate per
output FIFO entry, per-bank clamp gates) synthesizes to 30,474 cells, against 49,960 before. It was placed on the
floorplan of R05, with the tile views of R07, and taken through the clock tree and global route.

After placement (ideal clocks) the top misses by 96.9 ps, against 171 ps in R05; the pix_ready paths that
dominated R05 now have +171 ps in synthesis. The first clock-tree run stopped with -3,735 ps: the stage script
took the last clock gate on the clock port as the tile clock gate, and built no tree below the 21 clock gates
that the reworked RTL adds. The script now finds the tile gate by the tile pins that it drives and lists every
gated net of the register tree for the tree builder (commit of this record). With that fix:

::

   cts: at ss tiles 627.1 ps, top registers 743.0 ps
   [INFO CTS-0901]  Latency 190.9 - 402.7 ps, skew 211.8 ps ... (net clock_trunk_8_clock, 4037 sinks)
   summary global_route_repaired: ss setup -212.94 hold 31.16, ff setup -5.01 hold 2.93
   route: no detailed route, overflow 0 and setup -212.94 ps at global route

Global route has no overflow, and hold was repaired (10,854 buffers at the last round), but setup misses by 213 ps
and detailed routing was not started. Two causes remain, and neither is fixed here:

- The register tree under the trunk spreads its arrivals over 212 ps, and the top's registers see the clock
  116 ps after the tiles (743 against 627 ps at SS). Port budgets count from the mean arrival, so a capture
  register clocked 234 ps ahead of the mean (axi_rvalid into u_fetch.outstanding, -198.9 ps) loses that much.
  The top's insertion delay of 743 ps is also over the 650 ps target.
- The scan ports are given 100 ps budgets in the functional mode, and the paths from scan_in to the tiles'
  scan inputs cross up to 700 um of wire (scan_in[7] to u_tile3/scan_in[1], -212.9 ps). Scan data is captured
  only in shift mode, where the budget is 2 ns.

=========================  ==========  ==========  ==========
figure                     R05 top     R08 top     change
=========================  ==========  ==========  ==========
cells                      49,960      30,474      -39%
placed WNS (ps)            -171.0      -96.9
global route WNS (ps)      -           -212.9
top register arrival (ps)  -           743.0       target 650
=========================  ==========  ==========  ==========

Not run: detailed route, GDS and sign-off of the top.
