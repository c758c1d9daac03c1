Tile size and timing at synthesis (R01 to R03)
==============================================

The first complete tile (commit aa66ae6) matched the reference model on every case but came out at 64,493
cells, against the plan's estimate of 36,000, and its synthesis estimate missed 680 ps by 292 ps. Synthesis by
module showed where the cells went:

==============  ============
module          cells (R01)
==============  ============
input buffer    29,547
stencil         12,904
lanes (four)    10,892
line store      6,901
window          2,046
header parser   1,685
==============  ============

Five full read ports of 32 bits into a 192-word buffer (one for each lane and one for the header parser) cost
about 23,000 cells of multiplexers. The buffer was banked by word into eight banks of 24 words with one read port
each, and every reader was given a fixed rotating bank slot (lane r reads bank (c + 2r) mod 8 in cycle c, the
parser the odd offsets), so that no two readers meet on a bank. Each lane keeps three row rings so that it never
starves after it falls out of phase. The tile fell to 54,454 cells (R02), the buffer to 12,219.

R02 still missed 680 ps. Module by module at a 470 ps clock (about 450 ps of logic), the lane missed by 108 ps
in its Rice value stage, in the pick of the next buffer word and in a three-operand add in front of the MED loop.
The whole-tile run was worse because one failing path makes the synthesis tool relax the clock for the whole
block. R03 (commit 4380a36) registers the lane's fetch address a cycle earlier, gives the Rice value its own stage,
replaces b - c + d by a registered difference from the lane above, and gives every output row its own copy of the
coefficients. The lane is one step deeper, so the window lag rose from 44 to 46 steps.

=========================  ===========  ===========  ===========
figure                     R01          R02          R03
=========================  ===========  ===========  ===========
cells                      64,493       54,454       55,831
registers                  14,910       18,146       19,416
worst register path (ps)   -292         -287         -20
output ports (ps)          -            -            -37
=========================  ===========  ===========  ===========

The output ports of R03 miss against the synthesis tool's own clock-tree estimate; OpenSTA on the same netlist
gives them +218 ps. The count stays about 55% over the plan's estimate. The buffer's 6,144 data flops, the lane
rings, the stencil's 24 multipliers and the own-row delay lines are all needed by the function, so the estimate,
not the design, is taken as wrong; the level's cell limit is 72,000.

Not checked here: equivalence of the R03 netlist (see the equivalence records) and timing at the fast corner.
