Cells that the top's layout adds, recovered at their causes
===========================================================

In release 1.2 the top's layout added 24,292 standard cells to its 34,648 synthesized ones, of
them 8,174 hold buffers and 11,151 timing buffers (``runs/top_cells.rst`` of that release). The
census of ``runs/top_hold_buffers.rst`` put each hold buffer in a class by the path it serves.
Two thirds of them stood in chains of two to eight ``BUFx2`` or ``BUFx4``, and the classes were
scan shift paths (2,656), south-edge inputs (2,642), lane outputs (1,848) and SRAM pins (869).
The fixes below went in one cause at a time, each judged on the full layout, and the targets were
16,000 added cells and 4,000 hold buffers.

All runs were made on 26 December 2026 between 13:00 and 16:15 UTC, on the RTL of release 1.2, in
the working build or in copies of it with build folders of their own. Counts are standard cells of the top,
timing is the flow's own at ``10_final`` (SS setup, FF hold), in ps.

Causes and fixes
----------------

Lane outputs and zero hold budgets
   The layout's copy of the budgets asked every lane output to be held 10 ps before the mean, so
   the top padded each lane-output path. The budgets now have a hold side (flow guide, section
   Port budgets): the lane keeps its outputs until 30 ps after the mean. A first version also gave
   the lane inputs a hold budget of 10 ps. It cost the top 819 hold buffers on the lane-input paths
   and saved the lane none, because the lane's registers need none of their inputs held past the
   mean, so the inputs now have none.

Chains of small buffers
   Hold repair now adds ``HB4xp67`` delay cells alone, about 43 ps each at FF where a ``BUFx2``
   gives 12 ps. Freeing all four sizes of delay cell was tried first: hold repair took the smallest
   (3,401 of 5,794 hold cells were ``HB1xp67``), and setup repair sized about 2,500 timing and port
   buffers down to them. The longest hold chain fell from eight cells to three.

Hold repaired twice, and on wrong clock arrivals
   Release 1.2 repaired hold after the tree (2,808 buffers) and again on the global routes. On the
   global routes the estimate put the mean clock arrival at 243.1 ps at FF, against 190.1 ps once
   extracted, and the clock of some lane-output capture registers 90 ps later than on the routed
   top (``u_datapath.partial[169]``: 296.1 ps estimated, 206.5 ps extracted). Hold repair there
   gave paths that had 16.5 ps to spare on the routed top two delay cells (81 ps). The top now
   repairs hold only in the ECO on the extracted wires, where the layout's timer was within 2.1 ps
   of sign-off at the endpoints near the margin (``runs/top_hold_margin.rst``).

Repair margin on top of the uncertainty
   The margin was 8 ps on top of sign-off's 8 ps hold uncertainty. The table of the layout's timer
   against sign-off on the release 1.2 layout supports 6 ps on the global routes and 5 ps in the
   ECO (worst 5.8 and 4.7 ps at the endpoints near the margin), and those are the margins now.
   The ECO's setup repair now aims at 10 ps instead of 0, because the ECO's hold cells took 24 ps
   of setup on one SRAM read path.

Scan order across clock leaves
   The chains are stitched by location before the tree is built. On run F's layout, 1,051 of the
   1,067 scan hold cells stood on shift paths from a flop of one clock leaf to a flop of another,
   which carry the skew between the leaves, and the 6,092 shift paths inside one leaf carried one.
   ``flow/top/scan_leaves.tcl`` stitches each chain again once the tree stands, with the flops of
   one leaf in a row, and shift paths between leaves fell from 3,634 to about 780. It took the
   scan hold cells to about 200, but no layout built so routed, so it is off in this release
   (``TOP_SCAN_LEAVES`` = 0); see runs H to K below.

Port buffers followed by a timing buffer
   This did not stand out in the census. The 628 port buffers that drive one buffer alone drive a
   hold cell (626) or a timing buffer (2), on the south-edge inputs, and no hold chain ends at an
   output port.

Runs
----

=========================================  ==========  ======  =========  =====  =============  =========================
run                                        hold, top   added   rebuffers  remap  setup / hold   outcome
=========================================  ==========  ======  =========  =====  =============  =========================
release 1.2                                8,174       24,292  11,151     3,796  +21.9 / +11.3  before
A budgets, all delay cells, no CTS hold    5,794 (g)   n/a     12,473     2,024  -6.3 / +8.9    stopped in routing
B as A, placement keeps no repair          6,214 (g)   n/a     12,403     2,919  -25.4 / +8.1   more cells, slower
C as A, one delay cell                     4,658 (g)   n/a     12,070     2,537  -7.6 / +8.2    routing did not converge
D as C, lane with delay cells              5,816       21,202  11,615     1,546  +0.1 / +13.1   input hold budget costly
E inputs without hold budget, margin 6     4,975       20,508  11,300     3,046  +50.1 / +10.9  outputs padded twice
F hold in the ECO alone                    3,611       19,133  11,300     3,046  +48.9 / +10.6  kept
G as F, placement density 0.70             3,218       17,776  10,955     1,759  +44.2 / +5.2   thin hold
H as F, scan chains in leaf order          2,667       17,018  10,675     2,324  +42.7 / +11.1  12 chains broken
I as H, placement density 0.70             2,626       17,157  10,363     2,677  +48.9 / +5.6   12 chains broken
J as H, chains kept whole                  n/a         n/a     n/a        n/a    +52.2 (r)      ECO left 429 violations
K as J, hold also after the tree           1,028 (t)   n/a     n/a        n/a    +38.6 (g)      1 violation left
=========================================  ==========  ======  =========  =====  =============  =========================

(g) at ``8_groute``, the run being stopped or judged there, with its WNS at that stage. (r) setup
on the routed wires before the ECO. (t) the hold cells of the repair after the tree.

Run C's detailed routing left 40,630 violations after the first pass and 7,461 after five, most
of them between x = 175 and 200 um and y = 75 and 100 um, where run D, with the same settings and
the lane of delay cells, routed clean. Its global routes used 26.9% of the tracks against 24.7% in
run D. The cause was not found, and run C was stopped.

Run D's routed wires left setup at -23.9 ps, which the ECO's setup repair brought to +0.1 ps with
its aim of 0. Its clock tree had 660 buffers against 458 in release 1.2 and a mean arrival of
385.5 ps at SS, and run E's had 341 and 311.1 ps on the same flow: the tree varies by that much
between placements.

Run F, in a scratch sign-off (``--out build/signoff/ime_v6``), passed every design check: setup
+59.8 ps at SS, hold +9.8 ps at FF, electrical, IR, DRC and LVS. It failed only the record, whose
figures were those of release 1.2, and the levels check, since no lane run stood beside it. Built
again from the committed flow, it came out byte for byte the same (``10_final.def``, MD5
``91b4a595``).

Run G put the placement's target density from 0.60 to 0.70, against the wire length of the
repairs. It added 1,357 cells fewer than run F, but its hold at FF was 5.2 ps on the flow's wires
against 10.6 ps. Its first database was rebuilt with the default density by a later make call in
the same folder before it was counted, so its figures come from a second run of the same settings.

Run H stitched the chains in leaf order. Its first version moved the first flop of 12 chains away
from the front, so those chains lost their scan input. The layout still passed every timing,
electrical, IR and LVS check of a scratch sign-off (``--out build/signoff/ime_v8``), but the scan
flush of ``make checks`` failed 12 chains with 2,983 flops on none, and sign-off's structure check
found 11 scan inputs unread. Its counts are therefore not a result. Run I, the same with density
0.70, broke the same chains. The fixed version (run J) keeps each chain whole and follows every
chain afterwards; run on the first version's grouping, that check stopped the stage. Run J's ECO
then added 2,611 hold cells, and its routing left 429 violations, most of them end-of-line and short
faults on M2 to M6 between x = 40 and 140 um under the lanes, after three calls. Routing the nets of
those violations anew, globally and in detail, left 782 and was not kept. Run K also repaired hold
after the tree, on the placement's estimate (1,028 cells), so that the ECO had less to add, but its
detailed routing kept one M4 spacing fault through four calls. The detailed route stage now fails
on any violation left, where before the extraction of the ECO refused the layout. With one more
run at a cause that routing can bear, the chains in leaf order would remove about 900 hold cells;
this release keeps run F.

Result
------

Run F is the layout of release 1.3.

=================================================  ===========  ===========  ========
figure                                             release 1.2  release 1.3  target
=================================================  ===========  ===========  ========
top, standard cells synthesized                    34,648       34,800
top, standard cells added by the layout            24,292       19,133       16,000
top, hold buffers                                  8,174        3,611        4,000
top, timing buffers                                11,151       11,300
lane, hold buffers                                 1,211        878
lane, standard cells as placed                     19,447       19,717
whole design, standard cells as placed             136,728      132,801      118,000
top, standard-cell power at the workload (mW)      13.18        12.75
lane, standard-cell power at the workload (mW)     4.14         see below
=================================================  ===========  ===========  ========

The hold target is met. The target for added cells is missed by 3,133 cells after attempts at
four causes: the hold cells (runs D to F), the placement's repair passes (run B), the placement's
spread (runs G and I) and the scan order across clock leaves (runs H to K, which did not route).
The timing buffers limit it: 11,300 of the 19,133, placed by the timing-driven placement (6,616) and
the repairs after it (4,459 in placement, 225 after the tree), on nets from registers to logic
(2,142), to the SRAMs' inputs (1,577, and 951 to logic and an SRAM), between logic cells (1,495)
and from the south-edge inputs (649). The top spreads ten SRAMs, whose pins all lie on one edge, and
four lanes over 375 by 188 um, so these are repeaters on long nets. Placement without its repair
passes (run B) added more of them in the repairs that followed, and a denser placement (run G)
saved 1,357 cells at the cost of half the hold margin at FF. The whole design keeps 14,801 cells
over the specification's estimate of about 118,000.
