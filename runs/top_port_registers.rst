Lane-port registers at their pins
=================================

Flat timing of the routed top leaves 18 of the 80 lane-port groups outside their budget
(``runs/lane_port_slack.rst``, layout of ``cf2d413``). ``runs/top_lane_budgets.rst`` names two
causes: the job registers drive their lane pin and also hold their own next state, so the placer
leaves them between the two and repair buffers carry them to the pin, and the capture registers of
``pad_*`` and ``part_*`` stand far from their pins behind a hold and a repair buffer. The trials
below put those registers at their pins, first as copies and then behind a pipeline stage. None
closed the budgets, and the design stays on the layout that was signed off. The trials are kept in
commits ``0b38b2a`` and ``5496732``, each taken out again in the commit after it.

Register copies
---------------

The RTL gave every job register that also holds its own next state (block, slot, domain, key type
and tag, 142 bits a lane) a copy in the same pipeline stage that drives nothing but the lane pin,
and the hash domain a held register beside its four pin registers. The bench passed all 12 runs
with 12.71 cycles a line and a pad latency of 29 cycles, unchanged, on both versions of the RTL
below. Mutants and coverage passed on the first version and were not run on the second. In the layout, every register behind a lane pin was found by following the pin's net
through buffers, inverters and one reset or enable gate, 1,031 cells (243 um2) a lane, and kept in
a region under its lane (``flow/top/port_regions.tcl``). The top leaves ``part_valid`` of every
lane unloaded, so that pin has no register.

Each trial ran from synthesis to ``8_groute`` in a scratch folder with ``make TOP=<folder>
top-flat-groute``, which times both levels flat on the global routes and writes the lane-port
table. Setup is the flow's WNS at SS in functional mode.

=====  =========================================  ===========  ===========  ========================  =============
trial  change                                     6_place WNS  7_cts WNS    global route              groups outside
=====  =========================================  ===========  ===========  ========================  =============
old    signed-off flow (``cf2d413``)              -14.6        -37.1 (a)    0 overflow, WNS +28.0     18 (routed)
1      copies, regions 20 um deep                 -68.0        -73.2        65 overflow, stopped      not timed
2      as 1, block selected by the early start,   -15.0        -28.5        3,297 overflow, stopped   not timed
       regions 26 um deep, 6 um inside the lane
3      as 2, regions 10 um deep                   +13.8        -1.6         3 overflow, then WNS      32
                                                                            -324.9, hold -104.7 (b)
4      as 2, without regions                      -5.2         -30.0        0 overflow, WNS +21.5     20
=====  =========================================  ===========  ===========  ========================  =============

(a) on the lane pins' budgets, which the flow reads up to the repair after the tree.

(b) with the first global route allowed to finish over its capacity.

What was seen
-------------

In trial 1 the worst paths ran from the seed tag SRAM in the north-east corner to the new copies
under ``u_lane0``, 300 um away, in the cycle in which the seed hit turns a start into a go::

   u_seed_cache.u_tags.u_macro/rd_out[10] (fakeram7_256x34)   239.8  239.8
   ...
   rebuffer15439/Y (BUFx6f_ASAP7_75t_L)                        39.7  863.9
   u_dispatch.g_lane[0].port_block[108]$_DFF_P_/D               12.0  875.9
   slack (VIOLATED)                                                  -50.9

Trial 2 selects the block by the start alone, which is known early, and leaves the late hit only
at the clock gate, which loads nothing on a start without a go. That brought the placement back to
the old figures, but global routing failed: 19% of the die asked for more than detailed routing
can fill, 302% at (301.0, 108.3) um, at the corner of ``u_lane3`` and the seed cache, and 2,399
nets had to cross x = 297.5 um where the router counts 2,199 tracks. At ``6_place`` 2,425 nets
crossed that line against 1,793 in the old layout, and the wirelength of the global routes grew
from 1,322,802 um to 1,566,743 um. The layout picture showed why: with the band under the lanes
taken by the regions, the placer moved a block of logic into the empty north-east corner, whose
nets then run west through the strip between the node cache and ``u_lane3``.

Trial 3 kept the regions to 10 um and placed and built the tree well, with 3 tracks of overflow
left in the strip west of the node cache at (297.5, 50.2) um. Let through, those routes went round
the strip, and two rounds of repair could not recover: the walker's staging registers to the hash
block registers of ``u_lane1`` missed setup by 324.9 ps, and hold at FF by 104.7 ps, so 32 groups
fell outside.

Trial 4, the copies without regions, routed and met timing, but the copies stood where the original
registers had stood, since nothing but the budgets pulled them to the pins: the job inputs used up
to 126.8 ps more than their 190 ps (``u_lane1``), and 20 groups fell outside.

Pipeline register at the job pins
---------------------------------

The second attempt took the transport out of the seed-hit cycle. A register stage between the
dispatch and the lanes' job pins (``LANE_JOB_STAGES`` = 1 in the RTL package) gives the job its own
cycle to cross to the pins, and the dispatch's idle count grows by the same cycle. The bench passed
all 12 runs with 12.71 cycles a line and a pad latency of 30 cycles, at the goal's bar of 30. The
trials are kept in commit ``5496732``. The regions were made from the lane's pin span (each lane's
signal pins take only the west 51 um of its south edge), and in trials P4 to P9 only just before
detailed placement, because in global placement a region is a fence that also keeps every other
cell out of the band.

=====  ===========================================  ===========  ===========  =========================  =============
trial  change                                       6_place WNS  7_cts WNS    global route               groups outside
=====  ===========================================  ===========  ===========  =========================  =============
P1     regions 10 um deep in global placement       +35.6        -0.9         0 overflow, WNS -404.6     24
P2     no regions                                   -24.3        -43.5 (a)    0 overflow, WNS +23.8      16
P3     regions 20 um deep in global placement       +2.1         -6.3         3,634 overflow, stopped    not timed
P4     regions 10 um deep at legalisation           -100.1 (a)   -6.1         708 overflow, stopped      not timed
P5     regions 20 um deep at legalisation           -73.2 (a)    -0.1         86 overflow, stopped       not timed
P6     as P5, regions spanning the lane's pins      -93.1 (a)    -6.6         13 overflow, stopped       not timed
P7     as P6, 24 um deep                            -311.5 (a)   -28.6        12 overflow, stopped       not timed
P8     as P6, placement density 0.55                -192.7 (a)   -3.7         17 overflow, stopped       not timed
P9     as P6, first routes let over capacity        -93.1 (a)    -6.6         WNS -80.3, hold -3.2 (FF)  28
=====  ===========================================  ===========  ===========  =========================  =============

Without regions (P2) the layout routed and met timing like the old one, flat +12.3 ps at SS and
+8.7 ps hold at FF, but the pipeline registers still stood between the dispatch and the pins: the
job inputs used 58 to 88 ps more than their budget, the outputs 29 to 52 ps more, and 16 groups
fell outside. Every trial that brought the lane-port registers into the band left tracks over in
the strip west of the node cache, whose SRAM has all its pins on that edge, and the one that was
let through (P9) came back with a deeper tree (mean arrival 427.0 ps at SS against 317.4 ps) and
80.3 ps of negative setup slack, and 28 groups outside, ``rst_n`` among them. P1 routed, but its
fenced band sent ``u_ingress.data[193]`` to ``u_walker.staging[193]`` over a 221 ps wire.

The capture registers were not clocked later. A lane output may change at the mean clock arrival
(every minimum delay of the budgets is 0), so a capture register clocked at or after the mean needs
the data held past it, and the group's early margin, which must be 0 or more, would go negative by
its hold time and uncertainty unless buffers were added on the data path. In the trials the early
margins of the outputs fell to -6.5 ps at FF with the registers at their pins and their clocks
unchanged (P9), so moving the clocks later would only widen that miss.

Result
------

Registers at the pins remove the fan-out conflict that the first cause names, and a pipeline stage
takes the job's transport out of the seed-hit cycle, but the band under the lanes is also where the
top's logic crosses between the lane row, the pad SRAMs and the node cache. Holding 1,000 to 1,300
cells a lane there, whether in global placement or only at legalisation, either pushes that logic
out and lengthens its wires, or leaves the strip west of the node cache short of tracks. Neither
attempt closed, and both cost more than they gained: the copies add 567 flops, the pipeline 572 and a cycle
of pad latency. The design stays on the layout that was signed off, and the budgets stay open in
``signoff/pending`` with its figures: 18 of 80 groups outside, the top side using up to 332.7 ps of
the 190 ps of ``u_lane0``'s inputs. A third attempt would have to make room in the band first, for
example by moving the node cache's pins or the seed cache so that fewer nets cross under the lanes,
which changes the floorplan.
