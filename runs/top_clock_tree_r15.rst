Top clock tree of release 1.5
=============================

Release 1.5 builds the top's clock tree in one pass over every sink (plan, section Clock). Until
release 1.4 the tree builder ran with the SRAM clock pins taken off the net, which were then hung
on the built tree by a loop that climbed it, and buffers were added in front of the lane clock
pins. That gave 62.5 ps of clock skew and 31.5 ps of functional port-register skew at sign-off
(``runs/top_port_skew.rst``), and estimates before routing that put the registers' clock up to
94 ps later than extraction (``runs/top_clock_arrival.rst``).

Every run below was made on 26 and 27 December 2026 on the RTL with the configuration lock
(34,275 synthesised cells, 9,764 top registers), with the lane of release 1.4, in scratch folders
of the working tree. Times are in ps at SS unless a line says otherwise.

Trials of the tree on the placement estimate
--------------------------------------------

Each trial built the tree on one placed top (``6_place`` of the first full run) and timed it on
the placement estimate, in about a minute. The window is the latest less the earliest register at
SS; the lane offset is the lane's registers (pin plus the mean insertion of 126.2 ps) against the
top's mean.

======================================================  =======  ======  ==========  =========================
builder settings and steps                              buffers  window  lane        what it showed
======================================================  =======  ======  ==========  =========================
platform wire values, all sinks on the net              542      27.9    -2 to -29   estimates as in 1.4
extraction rules, all sinks on the net                  524      19.5    -25 to -29  SRAMs within -10 to +7
as above, lanes 24 ps later by ``-latency_as_skew``     1,129    13.5    +3 to +5    twice the buffers
as above, bound 55 ps                                   603      14.3    +9          buffers still up 15%
gates moved to their registers, bound 55, slew 70       329      24.3    -5          a third fewer buffers
as above, slew 60                                       343      29.5    -13 to -18  lanes early again
as above, lanes by a midpoint view (``tree_view.py``)   336      25.3    -2 to -6    lanes at the mean
as above, SRAMs 25 ps early by the same means           325      29.9    -2 to -3    SRAMs -12 to -20
======================================================  =======  ======  ==========  =========================

The builder balances a lane pin by the latest insertion of the lane's view, at the slew it gives
the pin, and where it lands against the mean varied between -5 and -29 ps from one tree to the
next. A midpoint copy of the view put every lane within 6 ps in every trial that used it.
``-latency_as_skew`` on the lane pins met the lanes too, but doubled the leaves. Moving the 26
clock gates to the middle of their registers took the tree from 524 to 329 buffers, because the
gated subtrees no longer ran back to the gates' enable logic.

Full runs
---------

=====  =============================================================  ==========  ==========================================
run    flow                                                           stage       outcome
=====  =============================================================  ==========  ==========================================
T0     release 1.4's flow on the RTL with the lock                    9_route     1,183 violations at iteration 8, stopped
V1     one-pass tree, gates moved, rules, hold after the tree and     9_route     1,411 violations at iteration 8, stopped
       on the global routes, slew 70
V2     V1 with the chains stitched in leaf order                      9_route     181 violations at iteration 10, stopped
P1     V2 with routability-driven placement                           6_place     placement as V1's (26.53% of the tracks),
                                                                                  stopped
P2     V2 with a site of padding in placement, slew 60, lanes by      sign-off    routed clean; the layout judged below
       the midpoint view
A3     P2 with the SRAMs 25 ps early                                  7_cts       window 42.5 ps, the stage stopped
A4     P2 with setup repaired to a 40 ps aim                          10_final    setup +48.0, used for the budgets
R15    A4 on the lane of the re-derived budgets, builder bound 55     7_cts       window 36.3 ps, the stage stopped
R15    as above, builder bound 30                                     9_route     21 violations after four calls
R15c   as above, double spacing on the root net only                  9_route     1,075 violations at iteration 10, stopped
=====  =============================================================  ==========  ==========================================

T0, V1 and V2 did not route. Their violations lay in one place, under the west half of
``u_lane2``'s pins (x = 180 to 200 um, y = 80 to 100 um): 858 of V1's 1,296 in the last report. The
placement of the RTL with the lock put 25% more cell area there than release 1.4's did (199 against
160 um2 in that 20 um square at ``6_place``), with logic of ``u_transactions`` among the lane-port
registers. The global routes had no overflow (26.3% of the tracks against 23.9% in release 1.4), so
the fault is pin access, not tracks, and the hold cells that the new flow places before routing
(3,682 in V1, where release 1.4 added them in the ECO after routing) made it worse. V2's restitched
chains took 900 scan hold cells out and its violations to a seventh of V1's, but the count stopped
falling.

Routability-driven placement (P1) changed nothing, since the global routes have no overflow for it
to see. A site of padding on each side of every cell (P2) opens pin access everywhere: P2's first
passes left 2,899 violations at iteration 3 against V1's 8,180, and it routed clean in 25 minutes.
Its last violations stood in the corner where the north-east column meets the band (x = 290 to
310 um, y = 80 to 100 um), which every wire from the dispatch and seed cache logic passes. A make
call in P2's folder with the settings left at their defaults rebuilt its placement without padding
and without leaf order (an error of this work, not a trial), and its detailed route again stopped,
at 1,059 violations, with the router's own advice of lower density or more padding.

A3 gave the SRAM clock pins 25 ps of insertion in the tree's copies of their views, so that the
tree would clock them early and their inputs, which need about 50 ps of hold, would need fewer hold
cells. The builder put the registers near the node cache SRAMs on the SRAMs' leaves, 28 ps before
the mean, and the window grew to 42.5 ps. The stage stopped on its bound, and the SRAMs stay plain
sinks.

Budgets derived again
---------------------

A4's flat table and the lane of release 1.4 (``make lane-needs``) gave new budgets by the rule of
the flow guide (``runs/port_needs_a4.csv``): data inputs 440 ps, pad outputs 380 ps with 40 ps of
hold, reset 540 ps, functional scan 630 and 680 ps. They change the lane's constraints, so the lane
was synthesised and laid out again, and signed off (setup +27.4 ps, hold +5.8 ps). The top
synthesised against the new lane's views (34,251 cells) placed differently. With the builder's
bound of 55 ps the tree came out at 36.3 ps, because the builder accepts any skew of its own up to
its bound, and the stage stopped. With a bound of 30 ps the window was 17.3 ps (580 buffers), but
the global routes missed setup by 20.8 ps at SS and detailed routing left 21 violations after
four calls, all in the channel between the node cache and ``u_lane3`` (x = 290 to 310 um, y = 80 to
100 um). The nets in the last report include the upper levels of the gated subtree of
``u_dispatch.g_lane[0].u_block_gate``, whose gate stands among its registers in the north-east
column and whose subtree runs back through the channel with double spacing. R15c took the double
spacing off every net but the root; its detailed routing still stood at 1,075 violations after ten
iterations, where P2's had reached 126, and it was stopped.

Release 1.5 keeps release 1.4's budgets. With them the lane rebuilds byte for byte as released and
the top places as in P2 and A4.

P2 and A4
---------

Both come from the same placement and tree, and differ only in the setup aim of the repairs after
the tree, on the global routes and in the ECO. P2's sign-off ran ``--only slack,clocks,electrical``
on its routed top.

==============================================  ===============  ===============  ===============
figure                                          release 1.4      P2               A4
==============================================  ===============  ===============  ===============
window of the built tree, SS (estimate)         75.7 (timer)     22.5             22.5
lanes' registers from the mean, SS (estimate)   n/a              +0.5 to +1.6     +0.5 to +1.6
clock tree buffers                              341, and 14 on   396              396
                                                SRAM and lane
                                                pins
setup WNS, SS, ``10_final``                     +48.9 (1.3)      +22.2            +48.0
setup WNS, SS, sign-off                         +20.5            +23.9            not run
hold WNS, FF, sign-off                          +9.8             +10.5            not run
clock skew, sign-off                            62.5             32.8             not run
port-register skew, func, SS, sign-off          31.4             9.7              not run
clock slew at TT, sign-off                      45.4             45.1             not run
hold cells, all / after detailed routing        3,611 / 3,559    2,872 / 43       2,666 / 40
cells added by the top's layout                 19,133           19,109           20,458
==============================================  ===============  ===============  ===============

The estimates now follow extraction. On P2 the registers' clock at ``7_cts`` came within 9.2 ps
(SS) and 8.1 ps (FF) of the routed top at the 99th percentile, and on the global routes within 3.8
and 2.9 ps, against 18.9, 15.7, 92.2 and 78.1 ps on release 1.4's flow (``make
top-clock-correlation``). Hold is therefore repaired after the tree and on the global routes, and
the ECO added 43 hold cells on P2 and 40 on A4.

Routing spreads the tree: P2's window of 22.5 ps on the estimate read 32.8 ps at sign-off, with
the latest registers in the north-east column (``u_dispatch.g_lane[3].block``, +21.6 ps), whose
estimate was 12.4 ps early against extraction, the largest miss of the correlation. The
functional port registers lie within 9.7 ps of the mean.

The hold cells stand on the south-edge inputs (about one for each of the 636 inputs, whose
minimum delay is 0 against the mean), the lane outputs (804, where the 5% derate on the unshared
clock path takes most of the 30 ps hold budget), the SRAM inputs (about 900) and the scan paths
between leaves (about 200). The cells that the layout adds are mostly timing buffers (12,422 in
P2, 13,628 in A4); the 40 ps setup aim cost A4 1,349 cells more than P2.

The picture of A4's routed clock nets shows the trunk along the row under the lanes and the densest
clock wiring in the north-east column beside the seed cache, where the dispatch registers stand.

Release layout
--------------

The release commit builds A4's layout again: in a fresh clone, with release 1.4's budgets, the
lane's ``11_final.def`` came out with release 1.4's MD5 (``bcf32b0b``) and the top's ``6_place``,
``7_cts``, ``8_groute``, ``9_route`` and ``10_final`` DEF files equal A4's byte for byte. Its
sign-off, before and after, with the targets of the release:

==============================================  ================  ===============  =============
figure                                          release 1.3/1.4   release 1.5      target
==============================================  ================  ===============  =============
clock skew, top registers, SS                   62.5 ps           37.7 ps          30 ps
port-register skew, func, SS                    31.5 / 31.4 ps    9.9 ps           20 ps
clock arrival, tree estimate, p99, SS and FF    18.9 and 15.7 ps  14.4 and 12.0    10 ps
clock arrival, global routes, p99, SS and FF    92.2 and 78.1 ps  3.6 and 3.6 ps   10 ps
hold cells, all / after detailed routing        3,611 / 3,559     2,666 / 40       2,000 / 300
cells added by the top's layout                 19,133            20,458           16,000
setup WNS, func, SS                             +59.8 / +20.5 ps  +46.7 ps         +40 ps
hold WNS, func, FF                              +9.8 ps           +10.2 ps         0
clock tree buffers                              341, and 14 on    396              no more
                                                SRAM and lane
                                                pins
clock power at the workload                     2.97 mW           3.18 mW          no more
clock slew at register pins, TT                 45.4 ps           46.1 ps          60 ps
==============================================  ================  ===============  =============

Four targets are met. The misses and their causes:

- Clock skew. The tree leaves the stage at 22.5 ps and routing spreads it to 37.7 ps; its latest
  registers are the dispatch registers in the north-east column (``u_dispatch.g_lane[3].block``),
  whose clock wires detour through the channel between the node cache and ``u_lane3``. P2, with
  the same tree and the 10 ps setup aim, read 32.8 ps, because the 40 ps aim's extra buffers on the
  global routes crowd that channel further. A bound of 30 ps for the builder gave 17.3 ps at the
  stage on the other placement, but that layout did not route.
- The tree stage's estimate. On P2 it was 9.2 and 8.1 ps; on the release layout the same
  registers move by up to 18.2 ps between the tree and extraction, through the same detours. The
  global routes see the detours, and hold is repaired there on wires that are within 3.6 ps.
- Hold cells. 729 stand on the south-edge inputs, whose minimum delay of 0 against the mean meets a
  capture clock that the 5% derate puts later; 804 on the lane outputs, where the derate on the
  unshared clock path takes most of the 30 ps hold budget; 879 on the SRAM inputs, which need about
  50 ps of hold. Leaf order took the scan class from 1,067 to 207. Clocking the SRAMs 25 ps early
  (A3) dragged their neighbours with them and was stopped.
- Added cells. 13,628 of them are timing buffers. The 40 ps setup aim cost 1,349 cells over P2's
  10 ps aim (19,109 added), and the hold cells are 945 fewer than in release 1.4.
- Tree cells and clock power. The one-pass tree has 396 buffers where release 1.4's had 341 and
  14 on the SRAM and lane pins, because the SRAM clock pins are now balanced sinks of their own
  leaves; clock power rose by 0.21 mW.

Not checked
-----------

- A4 itself was not signed off; the release commit built its layout again, and that was signed off
  (``runs/make_signoff.rst``, Release 1.5).
- T0, V1 and V2 were stopped in detailed routing, so their timing after routing is not known.
- The trials on the estimate ran on one placement; the builder's results moved by up to 15 ps
  between settings that should not matter, so single figures from them are not a trend.
