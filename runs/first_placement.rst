First placement of both levels (R04, R05)
=========================================

R04 placed both levels at full size with scan flops swapped in and stitched (commit 174efda), on netlists of the
first tile RTL and the first top RTL. The tile missed by 237 ps in the stencil's adders and the top by 428 ps on
the path from the pix_ready input to the output merge. These runs set the floorplan: a tile of 126.5 x 126.6 um
at 68.2% and a top of 645.8 x 319.1 um (2.02 : 1).

R05 placed the R03 tile and the top of commit 3d7c67f. The tile meets 680 ps after placement (worst path +15 ps,
from the stencil's group sums into a product register):

::

   u_stencil.group_sum[0][5][1] -> u_stencil.product_low[0][5][16]
   data arrival 613.95, data required 628.99, slack 15.04 (MET)
   utilization 68.35 % at the floorplan, 70.35 % after placement and repair

The top misses by 171 ps. Of its 749 failing endpoints, 620 are in the output merge: pix_ready arrives 270 ps
into the cycle at the east edge, crosses four long-wire buffers and then a select of the next beat into 545 data
registers.

::

   pix_ready (in) 289.15 -> rebuffer x4 417.71 -> NOR2/OR2 select 518.12 -> buffers 676.13
   -> OA332/AND5/AO221 789.41 at u_out_merge.pix_data[382]/D, required 618.43, slack -170.97

The other groups are the halo link across the spine (48 endpoints, -22 ps), the path from pwr_st_ack through
984 clamps to scan_out under its 680 ps bound (-76 ps), and a few fetch and sequencer registers. The fix is in
the RTL: pix_ready must reach only a clock-gate enable of the output register, with the next beat prepared a
cycle earlier, and the raw acknowledge must fan out to one gate per clamp bank.

======================  =========  =========  ==========  ==========
figure                  R04 tile   R05 tile   R04 top     R05 top
======================  =========  =========  ==========  ==========
WNS (ps)                -237.4     0.0        -428.2      -171.0
TNS (ns)                -227.8     0.0        -205.8      -82.7
worst hold (ps)         -15.6      -6.8       +8.5        +17.6
die (um)                126.5 sq   130.2 sq   645.8x319.1 660.1x326.2
======================  =========  =========  ==========  ==========

Hold before the clock tree comes from port paths and is left to the tree stage. Not run here: clock trees,
routing, the fast corner and sign-off.
