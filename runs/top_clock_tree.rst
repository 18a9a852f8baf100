Top clock tree: SRAM and lane clock pins
========================================

The first tree at the top (``make top-cts``) hung each SRAM clock pin straight on the nearest leaf
net of the register tree. The two seed cache SRAMs stand in the north-east corner, 68 and 80 um
from the nearest leaf buffer, and the seed tag SRAM took that wire and its 25 fF pin: 203 ps of
slew at its clock pin and a clock 120 ps later than the registers' mean (458 ps against 337 ps at
SS). Every path from it failed::

   Startpoint: u_seed_cache.u_tags.u_macro
   Endpoint: u_dispatch.g_lane[0].u_block_gate.u_icg
                         458.5  458.5   clock network delay (propagated)
                  203.3    0.0  458.5 ^ u_seed_cache.u_tags.u_macro/clk (fakeram7_256x34)
                               -78.2   slack (VIOLATED)

Each SRAM now gets a clock buffer of its own beside its clock pin, fed from the net that drives the
nearest leaf buffer. While the SRAM is still clocked more than 10 ps after the mean, its buffer is
fed from one level higher up. The eight SRAMs under the lanes and in the node cache went one level
up, the seed cache SRAMs two, and all ten arrive within 14 ps before to 2 ps after the mean.

The tree builder reaches each lane clock pin early by the latest insertion of the lane's view
(170 ps at SS), while the lane's registers arrive on average 126 ps after its pin. The lane's
registers would have been 44 ps ahead of the top's. Two buffers were added in front of each lane
clock pin, which brought the pins to 215 to 223 ps against the target of 214 ps (the top's mean of
340 ps less 126 ps).

=====================================  ===========  =================
figure, SS, after repair               first tree   SRAM and lane fix
=====================================  ===========  =================
seed tag SRAM clock arrival (ps)       458          339
setup WNS (ps)                         -78.2        +33.2
hold WNS at SS and FF (ps)             +13.5, +8.3  +24.1, +8.0
mean clock arrival SS, FF (ps)         336, 208     340, 210
lane clock pins, SS (ps)               162 to 166   215 to 223
=====================================  ===========  =================

Unchecked here: the lanes' registers themselves, which only flat timing sees.
