Top through routing, ECO and GDS (R10 to R13)
=============================================

R08 left the top 213 ps short at global route, for three reasons: the register tree spread its arrivals over
212 ps and reached the top's registers 116 ps after the tiles' (743 against 627 ps), scan ports carried
functional budgets across the die, and several input ports went through logic or straight into clock-gate
enables. These runs took the top to GDS one cause at a time. Each was made in a scratch copy of the
repository at the named commit, with the tile views of R09.

Clock
-----

The register tree is now built by the tree builder from the clock port, so that gated branches are balanced
against the rest, and delayed at its root until its mean meets the tiles'. The trunk and H-tree to the
tiles are built by hand beside it. The single tile clock gate at the end of the trunk saw the clock about
300 ps before the registers that decide its enable, and a register clocked early for it gave 374 ps of
skew; the RTL now has one gate for each tile, beside its clock pin, each with its own enable register
(commits e7a0cd2 and 5457e6a).

The port budgets count from the mean arrival with the late derate on one side and the early one on the
other, which costs a port path about 64 ps at SS and 42 ps at FF on a 630 ps tree. Registers at port pins on
branches whose delay is mostly wire stayed late at FF and needed hold buffers that broke setup (axi_rvalid
into u_fetch.port_valid: capture 86 ps after the reference at FF). Each port register now moves, within its
ungated branch, to the leaf that serves its port best at both corners, at the clock tree and again on the
global routes.

Ports and floorplan
-------------------

Scan ports reach the tiles only in scan mode (commit 9187877), which removed every functional scan path
(R08's worst, -212.9 ps). The R channel lands in a port register, the AR registers load only while arvalid
is low, and the stream handshake is registered beside the pin (commit 15c45b1). Registers at the stream and
read port pins are placed beside their pins, and the stream pins are kept within 60 um of the spine's middle.
A strip along each tile's pin edge is kept free of logic; the one global-route overflow lay there.

ECO stage
---------

Global-route estimates came out about 20 ps better than the extracted wires at the port paths. An ECO stage
on the routed database extracts the wires, reads them at both corners, repairs setup and hold, and routes
again only the 1,951 nets that the repair touched::

    summary eco_before: ss setup -4.56 hold 31.00, ff setup 146.53 hold 4.61
    eco: 1951 nets touched by the repair are routed again
    summary final: ss setup 0.97 hold 37.32, ff setup 144.28 hold 4.98, tns max 0.00

Results
-------

Slack is at SS for setup and FF for hold, from the flow's own reports; flat timing is the project's script on
both levels' final netlists and SPEF (func mode).

=========================  ==========  ==========  ==========  ==========
figure                     R08         R10         R11         R12
=========================  ==========  ==========  ==========  ==========
RTL commit                 5c87a54     5457e6a     15c45b1     15c45b1
placed WNS (ps)            -96.9       0.0         0.0         0.0
clock tree WNS (ps)        -314.5      -45.4       -30.4       -22.1
global route WNS (ps)      -212.9      -52.5       -0.1        -28.4
overflow                   0           0           0           0
detailed route DRC         -           0           0           0
final setup / hold (ps)    -           -13.9/+5.0  -23.1/-0.7  +1.0/+5.0
flat setup / hold (ps)     -           -22.8/-3.5  -22.7/-0.7  -4.6/-7.5
flat insertion (ps)        -           647.7       651.3       640.0
flat skew (ps)             -           54.4        51.4        56.8
=========================  ==========  ==========  ==========  ==========

The commit message of 292e485 gives -9.8 ps as R10's placed slack; that figure came from the run before it, on
the RTL of e7a0cd2, and R10 itself placed with no miss. R11 had no ECO stage yet. In R12 every flat miss is on an output port (pix_data hold at FF, axi_araddr
setup at SS): flat timing sees the top's registers 14 ps earlier than the tiles' at SS and 9 ps at FF, while
the flow balanced them on the tiles' views.

Two tries to close that gap were dropped:

- R13 aimed the register tree 14 ps later than the tiles' views give. Flat timing then saw the top's
  registers 18.6 ps later than the tiles', not level with them, and missed by 41.9 ps on axi_araddr with
  670.0 ps of insertion.
- R14 kept 10 ps of setup and 12 ps of hold in hand in the ECO stage. The hold repair touched 11,020 nets
  and the final setup fell to -17.6 ps.

The flow stays as in R12 (commit a261220), and the flat misses stand open with their figures.
