Tile clock tree and routing (R06)
=================================

The tile of run R05 (RTL of commit 4380a36) was taken through the clock tree, global route and detailed route
with the stage scripts of commit f6e277b, which repair setup and hold with the slow (SS) and fast (FF) corners
loaded together.

The tree is built of strong SLVT buffers on M5 wire RC with a 40 ps skew bound. Right after it is built, before
repair, setup is -10 ps and hold -58 ps at SS, because the clock gates are reached up to 137 ps before the last
registers:

::

   [INFO CTS-0901]  Latency 229.7 - 247.5 ps, skew 17.8 ps, largest slew at a register 47.2 ps, wire 45862 um
   cts: mean clock arrival at ss 229.4 ps
   cts: mean clock arrival at ff 141.9 ps
   summary tree: ss setup -10.01 hold -58.19, ff setup 181.02 hold -46.60, tns max -297.93

After the constraints were read again with the tree built (port budgets follow the mean arrival) and timing was
repaired, every stage met both corners:

===============  ==============  ==============  ========  =====  ==============
stage            SS setup (ps)   FF hold (ps)    overflow  DRC    cell area
===============  ==============  ==============  ========  =====  ==============
clock tree       +14.35          +11.96          -         -      12,262.7 um2
global route     +16.92          +12.01          0         -      12,410.7 um2
detailed route   +16.77          +12.01          0         0      12,410.7 um2
===============  ==============  ==============  ========  =====  ==============

The router's check and the antenna check found nothing, and 53,652 fillers complete the rows. Utilization rose
from 68.4% at the floorplan to 75.8%, mostly through hold buffers and repair.

The tile tree's insertion delay is about 230 ps at SS, 50 ps over the 180 ps share that the clock budget gives the
tile tree. The whole budget of 650 ps through both levels still has the trunk's 420 ps and the 50 ps spare, so the
top's trunk must stay under 420 ps to keep the total; that is checked only when the top is built.

Not run here: extraction, sign-off timing and the sign-off decks (see the first sign-off record of the tile).
