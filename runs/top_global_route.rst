Top global routing and its repair
=================================

The first global route of the top (``make build/top/8_groute.odb``) took the lane's setting of a
quarter of each layer's tracks in reserve. The top needs nearly all of them: the busiest cut under
the lanes carries 2,693 nets against 2,647 M4 and M6 tracks (see the plan). The route ended with
an overflow of 41,117 tracks, and repair on those routes gave a worst setup slack of -685 ps at SS.
With no reserve, as in the congestion estimate after placement, the overflow fell to 8 tracks.

Repair on the routed wires then went wrong in a second way. ``repair_design`` took 7,329 nets for
long wires and added 29,925 buffers, which raised the negative slack sixfold. Left out, and with
setup and hold repaired alone, the stage ended at -71 ps. Run after setup repair instead, it still
found 3,662 long wires, added 16,664 buffers and ended at -333 ps, so it stays out of this stage.

A single round of repair leaves nets that the first routes led far round. One such net, from
``u_ingress.data[92]`` towards the walker, had 583 ps of wire on a 78 fF load after the first round.
A second round on the new routes mends most of them.

==============================================  ==========  ==========  =========
run (SS, after repair)                          overflow    WNS (ps)    hold (ps)
==============================================  ==========  ==========  =========
reserve 0.25, repair_design and timing          41,117      -684.8      +21.4
no reserve, repair_design and timing            8           -296.1      +10.9
no reserve, timing only, one round              11          -70.9       +27.9
no reserve, repair_design after setup repair    11          -333.1      +25.0
no reserve, timing only, two rounds             8           -58.8       +28.3
==============================================  ==========  ==========  =========

The last run ended with a total negative slack of -196 ps at SS, against -19,764 ps on the first
routes.

The same one-round script gave -71 ps and -231 ps on two runs, because the clock tree stage differed
by 0.2 ps of slack between them and the first routes followed. Results after one round are
therefore not comparable to a tenth of a nanosecond, which is why the second round was added.

The congestion report of the last run names the strip west of the node cache (x 293 um, y 46 um)
as the tightest place, at 142% of what detailed routing can fill, and 21% of the die above 100%.
The node cache's 14 um column sends all its westward wires over the data SRAM on M6, the only
horizontal layer there.
