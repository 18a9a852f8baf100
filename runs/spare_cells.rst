Spare cells of release 1.6
==========================

Release 1.6 puts clusters of spare cells into the base layers of both levels (plan, section Spare
cells). Every run below was made on 27 December 2026 in the working build of the main checkout,
with the lane and top flows of the commits named, and each trial of the top was routed only where
its row says so. Counts are those that the spare stage prints; reach is the Manhattan distance from
a register to the centre of its nearest cluster.

Cluster choice
--------------

The first stage laid the clusters on a diamond lattice of 14 um and added a cluster beside every
register left out of reach. In the lane that gave 15 clusters on the lattice and three more, 180
cells of a ten-cell mix with two NAND2 gates (0.99% at the stage). In the top, 98 of 182 lattice
points fell into macros, channels and blockages, and the 46 clusters added beside registers near
the macros' edges brought the top to 130 clusters and 2.62% of its cells, over the specification's
2%.

The stage then chose clusters greedily from candidates near the points of a grid: each time the one
that brings the most registers within reach. That took the top to 113 clusters. The second NAND2
was dropped, so a cluster holds nine cells, and the stage stops above 2% of its own cells. With
candidates on a 7 um grid the top needed 111 clusters (2.02%, stopped), on a 3.5 um grid 109
(1.98%). On the next lane's views the top placed differently and needed 117 (2.12%, stopped). The
placement reach went from 14 to 15 um, the 99th-percentile bar from 14 to 15 um (35 ps of the
40 ps budget), and the worst-case bar stays at 17 um:

======================================  ========  =====  ==================  ================
stage setting                           clusters  cells  share at the stage  reach, p99 (um)
======================================  ========  =====  ==================  ================
lattice 14 um, ten cells                130       1300   2.62%               14.0, 13.5
greedy, 7 um grid, nine cells           111       999    2.02% (stopped)     14.0, 13.3
greedy, 3.5 um grid, nine cells         109       981    1.98%               14.0, 13.5
as above, next lane                     117       1053   2.12% (stopped)     14.0, 13.5
greedy, 3.75 um grid, reach 15 um       98        882    1.78%               15.0, 14.4
======================================  ========  =====  ==================  ================

Where the top places them
-------------------------

Placed after the top's first global placement (4_gplace), like the lane's, the clusters stood
where the registers were then. The top's last global placement pulls the port registers into rows
under the lanes, and the floorplan check on the routed trial T16a found them far from any cluster::

   check: 855 spares in 95 clusters, 1.66% of 51558 standard cells
   check: FAIL 9764 registers, nearest spare cluster at most 33.7 um, 18.3 um at the 99th
          percentile, over 17 and 15 um

The top's stage therefore moved after its last global placement (``6b_spares``). The logic is
legalised round the clusters, and each spare flop goes into the chain of its nearest chained flop.
On trial T16b and on the release candidate R16a every register had a cluster within 15.0 um at
the stage (14.3 um at the 99th percentile), with 102 and 105 clusters (1.69% and 1.71%).

The lane with spares
--------------------

The lane first placed its clusters after its first global placement too. Its first build with
spares (18 clusters) lost margin on the scan ports: the flow's final timing read +3.7 ps of setup
and -4.4 ps of hold at FF, and sign-off's slack check failed on one path::

   fail hold/func/FF: -0.006786 ns (at least 0), scan_in[11] to u_aes.key_b[61]$_DFF_P_/SI

The scan input's window was 660 ps of budget and 0 of hold, and the chain's first flop there was
clocked 36 ps before the mean at SS, so hold repair could not add delay without losing setup. The
budgets derived again on the first base with spares give the scan inputs 650 ps, and the lane built
with them signed off (setup +15.2 ps, hold +2.5 ps). The floorplan check of the patched top's
sign-off flow then found the routed lane's registers up to 19.0 um from a cluster (14.8 um at the
99th percentile), over the 17 um bar, because the lane's later global placement and repair had
moved them. The lane's stage therefore moved after its last global placement as well, and then put
17 clusters (153 cells) within 15.6 um of every register on the routed lane (14.1 um at the 99th
percentile). The lane's core rose to 70.0 to 70.3%, and the floorplan check's band for the lane,
which has no utilisation target of its own, now ends at 71%.

Trials of the top
-----------------

=====  ================================================  ===========  =============================
run    flow                                              stage        outcome
=====  ================================================  ===========  =============================
T16a   spares at 4_gplace, release 1.5's floorplan       8_groute     overflow, 142% of the tracks
                                                                      at (296.4, 70.7) um, stopped
T16a'  as T16a with the corner's fix                     10_final     routed clean, +57.5 ps setup,
                                                                      reach failed as above
T16b   spares at 6b_spares                               10_final     routed clean, +69.2 ps setup,
                                                                      window 23.3 ps
R16a   T16b on the budgets derived again                 10_final     routed clean, +52.0 ps setup,
                                                                      +10.4 ps hold, window 23.4 ps
=====  ================================================  ===========  =============================

The trials T16a to T16b ran with the tree stage's window bound at 35 ps (``TOP_CTS_SPREAD_LIMIT``
on the command line), because T16a's first tree stood at 32.6 ps; R16a ran with the plan's 30 ps.
Setup and hold are the flow's own at SS and FF on the final extraction. The corner's fix and its
own runs are in ``top_corner_r16.rst``.
