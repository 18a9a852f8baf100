Top corner between the node cache and lane3
============================================

Release 1.5 routed the top on one placement only. Its detailed routing closed its last violations
in the channel between the node cache and ``u_lane3`` (x = 290 to 310 um, y = 80 to 100 um), and
on the lane of the re-derived port budgets the same flow did not route there (R15 and R15c,
``top_clock_tree_r15.rst``). This record finds the cause in the floorplan, gives the change, and
shows the top routed clean on both placements with the same settings.

Every run below was made on 27 December 2026 between 06:45 and 08:30 UTC, on the RTL of release
1.5, each in a top folder of its own (``make TOP=build/top_<run> ...``) with four threads, and six
for detailed routing. Release 1.5's lane is the one in ``build/lane``. The new lane, that of the
re-derived budgets, was built in a copy of the tree in which ``runs/port_needs_a4.csv`` had been
written by ``scripts/port_budgets.py write``, with ``make lane-views lane-gds`` into a build folder
of its own (``11_final``: setup +24.6 ps at SS, hold +2.7 ps at FF); the budget change is not
committed. Times are in ps.

Cause
-----

East of x = 296 um the band is closed by the node cache, whose data SRAMs stand 84 um tall on the
south edge. Whatever stands north of them, the seed cache and anything else the placer puts
beside it, reaches the band through the gap between the node cache's top (y = 86.16 um) and the
foot of ``u_lane3`` (y = 101.52 um) on M2, M4 and M6, or over the west node SRAM on M6 alone.
``runs/top_corner.tcl`` counts the nets with pins on both sides of the cut x = 300 um, their global
routes across it by layer and the tracks of the cut less the supply straps: 356 on M2, 320 on M4
and 209 on M6 in the gap, and 1,152 on M6 over the SRAM.

On release 1.5's layout the column north of the node cache held 1,308 um2 of cells, where the seed
cache and the region check take about 350 um2. The rest was logic of the band that the placer had
parked in the empty rows east of the seed data SRAM: 396 of the dispatch's 512 block registers
(``u_dispatch.g_lane[].block``) and the node cache's 256 valid bits. The block registers' loads
are the job pipeline registers under the four lanes, so the job buses crossed the gap, beside the
walker's fill of the seed data SRAM, which 402 staging registers feed and which stays::

   corner: north-east column cells 1308 um2
   corner: north-east column u_dispatch          310 um2
   corner: nets across the cut, north-east signal          920
   corner: M2 routes through the cut in the gap         343 nets on   356 tracks
   corner: M4 routes through the cut in the gap         314 nets on   320 tracks
   corner: M6 routes through the cut in the gap         215 nets on   209 tracks
   corner: column registers with loads west of the cut  u_dispatch.g_lane[].block[]   396
   corner: their loads west of the cut                  lane_job_block[]              396
   corner: registers west of the cut feeding the column u_walker.staging[]            402

The router's estimate of a first detailed pass (``check_routability``) put the three most crowded
gcells of the die in the gap (x = 296 to 306 um, y = 91 to 100 um, 362 to 532 violations each).
On the lane of the re-derived budgets the same floorplan put 1,377 um2 north of the node cache,
1,098 nets crossed, and their routes overfilled the gap on all three layers (390, 343 and 226).
The dispatch's registers were also the latest of that tree (``u_dispatch.u_entry_gate``, +21.7 ps
at ``7_cts``), whose window of 36.3 ps stopped the stage.

Fix
---

The floorplan blocks the area east of the seed column and above the node cache, and cuts its rows
before the taps go in. The seed tag SRAM, which stood in the north-east corner, faces the data
SRAM across a 10 um column and stands two halos above the node cache, so that the column ends at
the gap and the tag hit, whose paths to ``u_transactions.status`` and the dispatch bind at SS, has
the shortest way into the band. The settings are ``TOP_SEED_COLUMN`` (now the column's width),
``TOP_SEED_TAGS_ALIGN`` (node, data or top) and ``TOP_SEED_EAST_BLOCKED``. The dispatch is then
placed in the band under ``u_lane3``, with its block gates at x = 244 to 288 um, y = 82 to 90 um,
and the gap carries the seed and lookup nets on at most 58% of its tracks on any layer.

Trials to global routing
------------------------

Each trial ran from the floorplan to ``8_groute`` on both lanes where it was a candidate. F0 is
release 1.5's floorplan: on release 1.5's lane it is the release build itself, and on the other
lane the stage's window bound was raised to 40 ps for this trial alone, so that its routes could be
counted. The window is that of the built tree at SS, which the stage holds to 30 ps; the overflow
is that of the first routes and at the end of the stage; setup is at SS and hold at FF after the
repairs on the global routes.

===  =====================================  =====  ==========  ===========  ================  ==============
run  floorplan                              lane   6_place     window       overflow          setup, hold
                                                   setup                    first, final
===  =====================================  =====  ==========  ===========  ================  ==============
F0   release 1.5                            1.5    -27.2       22.5         108,086, 0        +34.3, +9.2
F0   release 1.5                            new    -84.4       36.3, stops  122,967, 2        -44.5, +10.4
F1   blocked, column 10, tags level with    1.5    +6.4        26.0         53,997, 0         +36.9, +12.2
     the data SRAM
F1   as above                               new    +1.8        33.7, stops  68,873, 0         +32.9, +10.1
F2   blocked, column 10, tags at the top    1.5    -26.7       28.6         40,438, 0         +6.6, +10.1
F2   as above                               new    -9.8        22.4         54,166, 0         -5.3, +8.3
F3   blocked, column 20, tags level         1.5    -4.9        27.9         70,208, 0         +38.5, +8.9
F4   blocked, column 12, tags level         1.5    +16.4       24.0         61,976, 0         +25.7, +10.5
F4   as above                               new    +12.6       29.3         67,199, 0         +41.5, +11.1
F5   blocked, column 10, tags above the     1.5    +38.1       25.6         49,100, 0         +46.9, +11.6
     node cache (kept)
F5   as above                               new    +18.0       26.3         83,108, 0         +42.3, +7.7
===  =====================================  =====  ==========  ===========  ================  ==============

The corner's counts on the same runs, with the router's estimate of a first detailed pass:

===  ====  ==============  ======  ==================  ========
run  lane  cells north of  nets    routes in the gap,  estimate
           the node cache  across  M2, M4, M6
           (um2)
===  ====  ==============  ======  ==================  ========
F0   1.5   1,308           920     343, 314, 215       20,717
F0   new   1,377           1,098   390, 343, 226       24,815
F1   1.5   402             440     133, 165, 111       5,544
F1   new   409             429     141, 169, 106       5,384
F2   1.5   381             434     137, 163, 102       4,055
F2   new   373             486     178, 188, 119       4,547
F3   1.5   688             692     259, 265, 177       6,111
F4   1.5   509             488     163, 178, 120       5,884
F4   new   452             543     204, 217, 125       5,651
F5   1.5   391             407     121, 166, 101       5,675
F5   new   349             475     156, 186, 121       15,868
===  ====  ==============  ======  ==================  ========

Every blocked floorplan halves the traffic through the gap. The tag SRAM's height decides the
timing: at the top (F2) the hit runs from the north-east corner into the band and misses setup on
the new lane, u_seed_cache.u_tags.u_macro to ``u_transactions.status[5][0]`` at -5.3 ps, and the
lower it stands the better setup gets. A wider column (F3, F4) lets logic back in north of the node
cache and raises the count again. F1's tree on the new lane came out at 33.7 ps, between ungated
registers at -16.3 ps, the earliest of them the MAC queue's at x = 220 um, and pad pair 0's second
registers at +17.4 ps, x = 56 um. Neither stands near the corner, so that miss is the tree
builder's, which accepts any skew up to its own bound of 55 ps. F5 is kept.

Detailed routing and after
--------------------------

F5 was routed with ``make TOP=build/top_<run> top-route`` on both lanes, the new lane first, one at
a time, and finished with ``make top-final``. ``make top-clock-correlation`` and ``make top-flat``
(with ``TOP_PORT_TABLE`` in the run's folder) followed, and sign-off's slack and clock groups
(``signoff run signoff/ime.toml --only slack,clocks -D top=build/top_<run> --out ...``). Both
layouts closed in the router's first call::

   [INFO DRT-0199]   Number of violations = 15442.      (new lane, first iteration)
   ...
   [INFO DRT-0199]   Number of violations = 0.
   route: 0 violations before call 2
   route: 0 antenna violations
   PASS  clocks       10 of 10 items passed, 680 s                  (new lane, sign-off)
   figures: period_ns=0.8888 setup_slack_ns=0.057003 hold_slack_ns=0.010034

F0 on release 1.5's lane is the release layout, with the figures of its own records; F0 on the new
lane did not route (R15 and R15c).

==============================================  =====================  =====================
figure                                          release 1.5's lane,    new lane, F5
                                                F0 and F5
==============================================  =====================  =====================
detailed route                                  31 min 50 s and        0 violations after
                                                2 min 23 s, both to 0  3 min 19 s
violations after the first iteration            23,904 and 17,414      15,442
wire length after detailed routing (um)         1,204,322 and          1,158,297
                                                1,146,057
setup at SS, hold at FF, ``10_final``           +48.0, +10.5 and       +51.7, +10.1
                                                +53.8, +11.7
hold cells added by the ECO                     40 and 30              28
setup at SS, hold at FF, sign-off               +46.7, +10.2 and       +57.0, +10.0
                                                +59.3, +11.4
clock skew, sign-off (target 30 ps)             37.7 and 27.7          28.2
port-register skew, func, SS, sign-off          9.9 and 9.7            11.5
spread of the top's registers, flow's           34.4 and 23.6          24.6
extraction, SS
latest register, flow's extraction, SS          dispatch block         a region limit
                                                registers, +24.4 and   register of
                                                +12.9                  ``u_config``, +14.3
clock at ``7_cts`` against extraction, p99,     14.4 and 12.0, 4.3     11.6 and 8.7
SS and FF (bar 10 ps)                           and 4.2
clock on the global routes, p99, SS and FF      3.6 and 3.6, 3.6 and   4.0 and 3.3
                                                3.6
lane-port groups within budget, flat            every group; 41.2 and  every group; 29.3
(thinnest margin at SS, early margin at FF)     18.0, 44.8 and 17.9    and 11.8
==============================================  =====================  =====================

On the new lane the lane-port table is that of the re-derived budgets, and every group keeps them.
The tree stage's estimate lands within the bar on release 1.5's lane. On the new lane it misses at
SS by 1.6 ps: the estimate is 4.5 ps early on average, and the largest differences are at
``u_region.in_region`` (x = 277 um, y = 81 um, -19.2 ps) and the job pipeline registers under
``u_lane2``'s pins (x = 190 um, y = 95 um, about -13 ps), whose clock wires the routes lead round
the crowding there.

Pictures
--------

``doc/images/top_corner_before.png`` is release 1.5's ``8_groute`` and
``doc/images/top_corner_after.png`` is F5's on release 1.5's lane, from x = 180 um to the east edge.
Lanes are light grey, SRAMs dark grey, blocked area pink, the dispatch's cells red, the seed
cache's blue, other cells grey; the violet squares are the gcells of ``check_routability``'s
report, the darker the more violations, and the dotted line is the cut. Each was drawn by the
layout tool running ``runs/top_corner.tcl`` on the stage's database with the stage's own settings,
and ``runs/top_corner_picture.py`` drawing the shapes it wrote, as ``make top-corner`` now does
(``build/top/corner/corner.png``), with ``build/top_f5`` in place of ``build/top`` for the second.

Not checked
-----------

- Sign-off ran its slack and clock groups and its placement, macro, grid, routing and electrical
  checks on both layouts of F5, which all passed. The function, power, IR, DRC and LVS checks were
  not run, and no GDS was streamed.
- Sign-off measures the core by its rows, and the blocked area has none, so its core area reads
  63,747.7 um2 against the 70,384.3 um2 of ``runs/signoff.csv`` (the die is unchanged), and the
  wire length 1,146,057 um against 1,203,880 um. Both move by more than the 2% that the record
  check allows, so the next full sign-off must be run with ``--record``.
- The crowding has moved under the pins of ``u_lane2`` (x = 185 to 200 um, y = 92 to 100 um),
  where T0, V1 and V2 stalled before padding. It holds the new lane's worst clock estimates, and
  it is where the next growth of the band will fail.
- The window check of ``7_cts`` still rests on the tree builder: F1 missed it on the new lane with
  nothing in the corner at fault. F5 passed with 25.6 and 26.3 ps, about 4 ps inside the bound.
- The clock gates' places in the plan (section Clock) and its release figures are those of release
  1.5's layout.
