Lane-port registers at their pins
=================================

Flat timing of the routed top leaves 18 of the 80 lane-port groups outside their budget
(``runs/lane_port_slack.rst``, layout of ``cf2d413``). ``runs/top_lane_budgets.rst`` names two
causes: the job registers drive their lane pin and also hold their own next state, so the placer
leaves them between the two and repair buffers carry them to the pin, and the capture registers of
``pad_*`` and ``part_*`` stand far from their pins behind a hold and a repair buffer. The trials
below put those registers at their pins, first as copies, then behind a pipeline stage, and at
last behind that stage with the node cache turned and the registers moved without fences. The
first two attempts did not close and are kept in commits ``0b38b2a`` and ``5496732``, each taken
out again in the commit after it. The third is the design's layout now and leaves one group 0.2 ps
outside.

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

Result of the first two attempts
--------------------------------

Registers at the pins remove the fan-out conflict that the first cause names, and a pipeline stage
takes the job's transport out of the seed-hit cycle, but the band under the lanes is also where the
top's logic crosses between the lane row, the pad SRAMs and the node cache. Holding 1,000 to 1,300
cells a lane there, whether in global placement or only at legalisation, either pushed that logic
out and lengthened its wires, or left the strip west of the node cache short of tracks. Neither
attempt closed.

Third attempt: the cut west of the node cache, and registers moved without fences
---------------------------------------------------------------------------------

The third attempt keeps the pipeline stage of the second (``LANE_JOB_STAGES`` = 1, recorded in
``runs/rtl_freeze.rst``) and changes three things at their causes, each found in the paths, the
congestion reports and the placements of the trials below.

- **Registers moved, not fenced** (``flow/top/port_pull.tcl``, ``flow/top/port_paths.tcl``). After
  each global placement, every register whose only load is one lane job pin (through buffers and
  inverters), and every register that one lane output pin alone loads, is moved in front of its
  pin in the 16 rows under the lane's halo, with the buffers and inverters between them; nothing
  else moves and nothing is fenced, so legalisation pushes the neighbours only as far as it must.
  That is 143 job registers and 201 capture registers a lane. The hash and configuration registers
  are left where placement puts them: moving them as well (trials A to Q) drew the walker's staging
  logic west, away from the node SRAMs that it reads.
- **The node cache's west data SRAM faces west** (``TOP_NODE_WEST_ORIENT`` = R0, node tag SRAM 20 um
  west of it instead of 6). Both data SRAMs faced the 14 um column between them, so every wire of
  the walker's 512-bit staging register crossed the cut west of the node cache, over M6 or through
  the 6 um gap between the SRAM's top and the lane row. In every trial until then the worst paths
  ran there: ``u_ingress.data[161]`` to ``u_walker.staging[161]`` through a mux in the column and a
  58 fF wire round the SRAM (-111.5 ps at SS, trial G1). The west SRAM's pins now face the staging
  registers that read them, and only the east half crosses; the tightest area of the global routes
  moved from (296.4, 55.9) um at the SRAM's west edge to the rows under the lanes.
- **Hold on the port paths made once, on the final routes.** The budgets' minimum delays took the
  reference register's spread the wrong way round for the inputs, and the repair after the clock
  tree added hold buffers on the port paths that the global routes then did not need: the first
  trials carried up to four on a path, 96 ps at SS for 20 ps of hold at FF, out of the same
  budget. ``flow/top/lane_budgets.sdc`` now takes the spread by corner and side, the repair after
  the tree leaves the ports' hold alone (``TOP_CTS_PORT_HOLD`` = 0), the repair on the global routes
  keeps the budgets (``TOP_GROUTE_BUDGETS``), and after its last round every hold buffer on a
  port path is taken off and the hold repair puts back only what the settled routes need
  (``flow/top/port_unhold.tcl``; 2,028 buffers in the final run). The outputs ask for 10 ps more
  hold than the mean (``TOP_OUTPUT_HOLD_EXTRA``), the margin by which the flat check found them
  short on the global routes, and the ECO on the routed top repairs the ports against their budgets
  once more on the extracted wires, the inputs' budgets less the 20 ps of reconvergence credit that
  the reference register earns and the flat check does not give (``TOP_ECO_INPUT_TIGHTEN``).

The outline is held at its size at RTL freeze (``TOP_CORE_SIZE``), so the 572 flops of the stage
show up as utilisation (55.1% placed, flat).

Each trial ran from synthesis to ``8_groute`` in a scratch folder with ``make TOP=<folder>
top-flat-groute`` on the pipeline RTL. Flat setup is the worst flat slack at SS in functional mode
on the global routes (the sign-off constraints, real paths); rows counts the rows of the flat
table outside their budget, of 80 (4 lanes, 5 groups, 2 modes, 2 corners).

=====  ==========================================================  ==========  ====  =============================
trial  change                                                      flat setup  rows  what it showed
=====  ==========================================================  ==========  ====  =============================
A      registers of all lane pins moved, old floorplan and         -275.6      20    staging paths detoured round
       budgets                                                                       the node SRAM (402 ps wire)
B      A, capture registers not moved                              -422.6      27    worse detours
C      A, inputs' hold spread corrected, budgets on the global     -46.3       10    inputs close by sizing
       routes
D      C without budgets on the global routes                      -118.3      19
G      C, outputs' hold margin given back                          -55.8       8     outputs meet SS, miss FF by
                                                                                     6 ps; staging detours stay
G1     G, spread by corner, third round on the global routes       -111.5      12
J      G1 with routability-driven placement                        -111.5      12    identical: the placer already
                                                                                     works routability-driven
K      J at density 0.55                                           stopped     --    more congestion (21%)
L2     G1, job registers only moved                                -358.0      14
N      G1, west node SRAM facing west, tag SRAM 20 um away         +1.1        16    real paths met; inverters
                                                                                     left 90 um from their flops
P      N, repeaters moved with the registers                       -12.5       16    hold buffers on the inputs
P2     P, outputs' hold left to the global routes                  -3.7        18
Q2     P, every port's hold left to the global routes, half the    -2.7        16    hold over-fixed in the first
       margin given back                                                             rounds (56 ps spare at FF)
R      Q2, port hold buffers made again after the last round       +2.4        14
R2     R, job registers only moved                                 +12.3       12
S      R2, outputs ask 10 ps more hold, no margin given back       +4.3        10    5 groups, worst 12.4 ps
T      S, leaves of port registers fed one level up                stopped     --    no leaf later than the mean
                                                                                     at the tree stage
=====  ==========================================================  ==========  ====  =============================

Trial S was routed, with the ECO repairing the ports on the extracted wires: flat setup +12.3 ps
at SS and hold +8.7 ps at FF, and 2 rows outside, the inputs of ``u_lane2`` at SS by 0.2 ps
(``hash_block[6]``). The flow's own check saw that pin with 6.3 ps to spare: its reference
register shares the launch register's clock path and earns 20.4 ps of reconvergence credit, which
the flat check, counting from the mean, does not give. The ECO now takes that credit off the
inputs' budgets.

Routed result
-------------

The layout of trial S (flow of commit ``d192dbe``), routed with the ECO and timed flat with the
extracted wires of both levels (``runs/lane_port_slack.rst``):

==============================================  ======================  ======================
figure, routed top                              signed-off layout       third attempt
                                                (``cf2d413``)           (trial S)
==============================================  ======================  ======================
rows of the table outside their budget (of 80)  18                      2
most used of 190 ps, inputs, SS (ps)            332.7 (``u_lane0``)     190.2 (``u_lane2``)
most used of 160 ps, outputs, SS (ps)           203.8 (``u_lane3``)     153.2 (``u_lane3``)
least early margin, outputs, FF (ps)            +11.7                   +0.1 (``u_lane3``)
most used of 430 ps, ``rst_n``, SS (ps)         329.7                   395.2 (``u_lane0``)
flat setup WNS SS, hold WNS FF (ps)             +12.3, +7.2             +12.3, +8.7
pad latency (cycles)                            29                      30
==============================================  ======================  ======================

The sign-off command judged that layout with every check passing except ``record``, whose figures
then changed, and ``levels``, which needs the lane's own run in the same build (run from the
scratch folder); ``runs/make_signoff.rst`` records the clean-checkout runs of the final commits.

That run read the top's power as 61.1 mW: from the scratch folder it found no run of the lane's
own in the same build, and counted the four lanes (9.9 mW each) as nothing. The clean-checkout run
reads 100.7 mW, as before the change, and its figure is the one recorded.

One group stays outside: the job, hash and configuration inputs of ``u_lane2`` at SS, by 0.2 ps
in both modes, at ``hash_block[6]``. Its register is a hash register, which the flow leaves where
placement puts it, and its path (82.1 ps from clock to output of an ``SDFHx1``, an ``INVx4`` and a
``BUFx2`` driving 11.2 fF) is one that sizing would close, but the flow's own check gives that pin
6.3 ps to spare, from the reconvergence credit that its reference register earns, so no repair
touches it. Taking that credit off in the ECO (trial U) added hold buffers that cost the outputs
more than the input gained, and was not kept. The outputs' early margins at FF are the other thin
side, at 0.1 to 6.5 ps.

This was the third well-founded attempt that the specification asks for. The group stays in
``signoff/pending`` with this figure and cause, and the release goes on from this layout, which is
the best routed database: 2 rows outside instead of 18, and every other own check and sign-off
check passing.

