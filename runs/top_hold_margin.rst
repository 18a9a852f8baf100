Hold repair margin against sign-off
===================================

The top repairs hold with ``repair_timing -hold -hold_margin 8`` (``TOP_HOLD_MARGIN``, in ps) on
the global routes in ``8_groute`` and on the extracted wires in the ECO of ``9b_eco``. The margin
lies on top of the 8 ps hold uncertainty that ``constraints/ime.sdc`` gives every stage and
sign-off alike. This run sets the layout's hold slack at each endpoint against sign-off's at the
same endpoint of the release-1.2 layout, so that you can see how far the margin may shrink.

Method
------

``scripts/hold_margin.tcl`` times a stage database in the layout tool as the stage's repair did
(``read_corner_libraries``, ``read_constraints`` with the tree built, the lane budgets read at the
point where the stage read them, set by ``STAGE_BUDGETS``, and the stage's own parasitics at every
corner). It writes the worst hold path of every endpoint at each corner: its slack, its class, its
startpoint, and whether a hold buffer (an instance named ``hold*``) lies in its fan-in. Sign-off's
side is its own table of every endpoint's worst hold slack (``timing/func/CORNER/sta.tsv``).

The hold buffers are counted in the stage's own netlist, so an endpoint counts as repaired at
``8_groute`` by the 7,675 hold buffers of ``7_cts`` and ``8_groute``, and at the later stages by
all 8,174.

``scripts/hold_margin.py`` pairs the endpoints by name and takes the layout's slack from
sign-off's, so a negative difference means that sign-off reads less hold than the layout did. It
fails when the worst slack of a sign-off corner differs from sign-off's ``hold.rpt`` by more than
0.1 ps, or when a stage lacks a sign-off endpoint.

Three layout views were compared:

- ``8_groute``, the repair on the global routes, with the SPEF that the stage wrote from its own
  estimate (``8_groute_ff.spef``, the same model for both corners).
- ``9b_eco``, the ECO, on its extraction (``9b_eco.spef``) with the budgets read after it.
- ``10_final``, the final layout on the layout's own extraction and without budgets, as
  ``flow/top/10_final.tcl`` times it. It is the same layout as sign-off's, so it separates the two
  timers and extractions from the changes that each stage makes afterwards.

All 23,849 sign-off endpoints were found at each stage. The layout has 9,792 more, the ``SE``
pins of 9,788 registers and the ``scan_en`` pins of the four lanes, which sign-off holds at 0 by
case analysis. They are left out.

The classes are register ``D`` and ``SI`` pins, SRAM inputs, lane pins without a budget (the
lanes' 48 ``scan_in`` pins, which both timers read through the lane's view), output ports and
clock-gate enables. The lane-port paths are kept apart, because the layout times them against
``flow/top/lane_budgets.sdc`` and sign-off against the lane's Liberty view. They are the lane
input pins that carry a budget (``job_*``, ``hash_*``, ``cfg_*``, ``rst_n``) and the lane output
captures, the endpoints whose worst path starts at a ``pad_*`` or ``part_*`` pin in either view.
An endpoint counts as near the margin when its layout slack is under 20 ps, within 12 ps of the
present margin.

The sessions ran in the clean clone of commit ``d365d49`` that built and signed off release 1.2
(``runs/make_signoff.rst``), so that the stage scripts, constraints and settings are those that
built the layout. The lane budgets take ``OUTPUT_HOLD_EXTRA`` from the make settings, so a later
tree would change the lane-port figures. The two scripts came from a checkout of commit
``052839c``, which adds them. With ``R`` the release clone, ``P`` that checkout,
``S=$R/build/signoff/ime`` and ``H`` a folder of your own, you run in the release clone, for each
stage (shown for ``8_groute``, and for ``9b_eco`` with ``9b_eco.spef``, ``'ss ff'`` and
``after``, and ``10_final`` with ``ime_ff.spef``, ``'ss tt ff'`` and ``none``)::

   make -s --eval="x: ; \$(call layout_stage,\$(top_late_env) RESULTS=$H/8_groute \
       STAGE_DB=$R/build/top/8_groute.odb STAGE_SPEF=$R/build/top/8_groute_ff.spef STAGE_CORNERS='ss ff' \
       STAGE_BUDGETS=before HOLD_ENDPOINTS=$H/8_groute.tsv,$P/scripts/hold_margin.tcl,$H/8_groute.log)" \
       x BUILD=$R/build THREADS=4

and then::

   python3 $P/scripts/hold_margin.py --signoff ff=$S/timing/func/FF/sta.tsv --signoff ss=$S/timing/func/SS/sta.tsv \
       --report ff=$S/timing/func/FF/hold.rpt --report ss=$S/timing/func/SS/hold.rpt \
       --layout 8_groute=$H/8_groute.tsv --layout 9b_eco=$H/9b_eco.tsv --layout 10_final=$H/10_final.tsv \
       --out $H/hold_margin_tables.rst

The three sessions took under a minute in all.

Checks
------

Sign-off's tables and each layout view give the worst hold slack of the report they stand for::

   check: ff worst hold 11.214 ps, $S/timing/func/FF/hold.rpt 11.2 ps, agrees
   check: ss worst hold 24.168 ps, $S/timing/func/SS/hold.rpt 24.2 ps, agrees

=========  =============================  ==========================  ========================
view       worst hold, this run (ps)      reference                   reference (ps)
=========  =============================  ==========================  ========================
sign-off   FF +11.214, SS +24.168         ``timing/func/*/hold.rpt``  FF +11.2, SS +24.2
           (``sta.tsv``)
8_groute   SS -35.059, FF -39.758         ``logs/8_groute.log``       SS -35.1, FF -39.8
9b_eco     SS -15.770, FF -21.762         ``logs/9b_eco.log``         SS -15.8, FF -21.8
10_final   SS +25.045, TT +18.230,        ``logs/10_final.log``       SS +25.0, TT +18.2,
           FF +11.268                                                 FF +11.3
=========  =============================  ==========================  ========================


Sign-off less layout, FF
------------------------

Differences in ps over the paired endpoints. The minimum is how far sign-off reads below the
layout at its worst endpoint.

========  ====================  ======  ======  =====  =====  ======  ======  ======  =====
stage     endpoints             count   mean    p1     p5     p50     p95     p99     min
========  ====================  ======  ======  =====  =====  ======  ======  ======  =====
8_groute  all                   21,381  +0.6    -21.3  -9.8   -0.4    +12.9   +21.8   -53.2
8_groute  repaired              2,736   +4.1    -9.4   -5.3   +4.7    +12.2   +16.0   -15.5
8_groute  layout under 20 ps    1,246   +1.8    -3.3   -2.0   +0.0    +12.5   +15.1   -5.8
8_groute  lane ports            2,468   +54.3   +6.7   +11.6  +36.0   +122.7  +132.1  -4.4
8_groute  lane ports, repaired  806     +108.5  +80.0  +87.1  +109.1  +130.2  +135.7  +69.9
9b_eco    all                   21,381  -0.3    -10.2  -4.5   -0.7    +7.1    +13.8   -24.1
9b_eco    repaired              3,006   -0.3    -4.1   -3.0   -0.7    +3.2    +3.8    -12.4
9b_eco    layout under 20 ps    1,033   -0.6    -1.8   -1.4   -0.5    -0.1    +0.1    -4.7
9b_eco    lane ports            2,468   +48.2   +16.2  +19.9  +30.4   +105.5  +115.5  +9.0
9b_eco    lane ports, repaired  817     +91.4   +29.1  +71.8  +91.3   +112.8  +117.5  +9.0
10_final  all                   21,382  -0.3    -10.3  -4.5   -0.7    +7.1    +13.8   -24.2
10_final  repaired              3,006   -0.3    -4.1   -3.0   -0.7    +3.2    +3.8    -9.3
10_final  layout under 20 ps    1,033   -0.6    -1.7   -1.4   -0.5    -0.1    +0.1    -2.1
10_final  lane ports            2,467   -1.3    -4.2   -3.4   -1.6    +1.2    +1.5    -5.4
10_final  lane ports, repaired  817     +0.5    -1.1   -0.3   +0.4    +1.4    +1.6    -2.0
========  ====================  ======  ======  =====  =====  ======  ======  ======  =====

The rows other than the lane ports leave the lane-port paths out. One endpoint moves between the
two groups at ``10_final``, where its worst path no longer starts at a lane output.

By class on the global routes (``8_groute``, FF):

=============================  =====  ======  =====  =====  ======  ======  ======  =====
endpoints                      count  mean    p1     p5     p50     p95     p99     min
=============================  =====  ======  =====  =====  ======  ======  ======  =====
register D                     8,936  +0.7    -29.3  -13.3  -0.4    +14.0   +23.4   -53.2
register D, repaired           789    +5.9    -2.4   -0.7   +5.9    +11.9   +15.8   -7.4
register SI                    9,762  +0.1    -9.5   -4.6   -0.4    +8.7    +13.5   -44.1
register SI, repaired          1,410  +3.8    -10.9  -7.5   +3.6    +13.1   +17.8   -15.5
SRAM pin                       1,885  -1.0    -25.3  -16.2  -2.1    +15.9   +27.6   -37.7
SRAM pin, repaired             529    +2.1    -4.8   -3.8   -1.1    +11.0   +12.7   -7.2
lane pin, no budget            48     -5.4    -29.7  -21.3  -7.0    +10.7   +12.6   -35.4
lane pin, no budget, repaired  8      -0.4    -2.8   -2.6   -0.8    +2.1    +2.2    -2.8
output port                    724    +11.5   -4.7   +2.1   +11.8   +20.2   +26.0   -15.8
clock-gate enable              26     -1.7    -16.8  -11.1  -3.9    +10.4   +13.6   -18.7
lane input pin                 1,660  +27.9   +5.4   +9.8   +28.0   +45.7   +50.4   -4.4
lane output capture            808    +108.5  +80.0  +87.2  +109.1  +130.2  +135.7  +69.9
lane output capture, repaired  806    +108.5  +80.0  +87.1  +109.1  +130.2  +135.7  +69.9
=============================  =====  ======  =====  =====  ======  ======  ======  =====

No output port, clock-gate enable or budgeted lane input has a hold buffer in its fan-in at this
stage.

The differences widen with the slack, as a long hold path carries more wire and clock tree on
which the views can differ. By layout slack at FF, lane ports left out:

=================  ==============  ===========  ============  ============  =========  ==========  ==============  ===========  ============
layout slack (ps)  8_groute count  8_groute p1  8_groute min  9b_eco count  9b_eco p1  9b_eco min  10_final count  10_final p1  10_final min
=================  ==============  ===========  ============  ============  =========  ==========  ==============  ===========  ============
under 8            0                                          0                                    0
8 to 12            22              +0.0         -0.0          2             -0.1       -0.1        2               -0.1         -0.1
12 to 16           347             -1.3         -2.4          204           -1.3       -1.5        206             -1.3         -1.5
16 to 20           877             -3.5         -5.8          827           -1.8       -4.7        825             -1.8         -2.1
20 to 30           5,474           -4.9         -9.4          5,314         -2.1       -3.7        5,314           -2.1         -3.7
30 to 50           6,530           -9.4         -16.5         6,814         -3.3       -12.4       6,814           -3.3         -6.6
50 to 100          4,450           -14.5        -44.1         4,580         -4.9       -9.3        4,581           -4.9         -9.3
100 and over       3,681           -37.7        -53.2         3,640         -14.5      -24.1       3,640           -14.6        -24.2
=================  ==============  ===========  ============  ============  =========  ==========  ==============  ===========  ============

Sign-off less layout, SS
------------------------

========  ==========  ======  ======  =====  =====  =====  ======  ======  =====
stage     endpoints   count   mean    p1     p5     p50    p95     p99     min
========  ==========  ======  ======  =====  =====  =====  ======  ======  =====
8_groute  all         21,381  +0.9    -35.6  -16.6  -0.6   +23.7   +32.9   -84.3
8_groute  repaired    2,736   +4.6    -13.4  -7.6   +4.0   +19.5   +27.9   -21.2
8_groute  lane ports  2,468   +122.9  +33.1  +45.8  +90.3  +250.2  +271.5  +11.5
9b_eco    all         21,381  -0.5    -18.7  -8.6   -1.3   +15.3   +28.5   -33.6
9b_eco    repaired    3,006   -1.5    -7.5   -5.4   -1.5   +1.6    +3.4    -24.9
9b_eco    lane ports  2,468   +113.5  +44.0  +52.1  +80.3  +231.3  +252.4  +28.7
10_final  all         21,382  -0.5    -18.7  -8.6   -1.3   +15.3   +28.5   -33.6
10_final  repaired    3,006   -1.5    -7.5   -5.4   -1.5   +1.6    +3.3    -14.4
10_final  lane ports  2,467   -2.8    -8.9   -7.2   -3.7   +2.4    +3.0    -11.8
========  ==========  ======  ======  =====  =====  =====  ======  ======  =====

Hold does not bind at SS. No paired endpoint outside the lane ports has less than 21.4 ps of
layout slack there at any stage, so there is no endpoint near the margin to judge.

Lane ports
----------

The lane-port differences measure the budgets, not the timers. On the final layout, which the
layout times against the lane's views as sign-off does, they lie between -5.4 and +2.8 ps at
FF. On the global routes sign-off reads the lane output captures 69.9 to 140.5 ps better than the
layout. Their budget (``set_input_delay -min``, -1.7 ps from the reference register's clock on the
global routes) lets the lane output change at about the mean clock arrival, while the view's
clock-to-output arc keeps it stable much longer. The worst hold of the stage is such a path::

   u_pad_buffer.return_data[433]$_DFF_P_/D from u_lane3/pad_data[49]
   8_groute -39.8 ps, 9b_eco -21.8 ps, 10_final +71.0 ps, sign-off +71.1 ps

Sign-off reads the budgeted lane inputs 28.0 ps better at the median on the global routes, and
4.4 ps worse at the worst pin. In the ECO it reads every one at least 9.0 ps better. The lane
ports therefore tell nothing about the margin of the other endpoints, and the margin below is
drawn from those alone.

Margin
------

An endpoint that a repair leaves at a layout slack of exactly M signs off at M plus its
difference. The margin that a set of endpoints supports is therefore the negative of its worst
difference (every endpoint passes), or of its first percentile (99 % pass). At FF, lane ports
left out:

========  ======  =====================  ======  =============  ===============  =======  ================  =============  ============
stage     corner  endpoints              count   lowest layout  lowest sign-off  failing  worst difference  margin, every  margin, 99 %
========  ======  =====================  ======  =============  ===============  =======  ================  =============  ============
8_groute  ff      all                    21,381  +8.9           +11.2            0        -53.2
8_groute  ff      layout under 20 ps     1,246   +8.9           +11.2            0        -5.8              5.8            3.3
8_groute  ff      repaired, under 20 ps  132     +12.4          +13.8            0        -3.6              3.6            3.3
8_groute  ff      repaired               2,736   +12.4          +13.8            0        -15.5             15.5           9.4
9b_eco    ff      all                    21,381  +11.3          +11.2            0        -24.1
9b_eco    ff      layout under 20 ps     1,033   +11.3          +11.2            0        -4.7              4.7            1.8
9b_eco    ff      repaired, under 20 ps  83      +15.1          +13.8            0        -2.1              2.1            2.0
9b_eco    ff      repaired               3,006   +15.1          +13.8            0        -12.4             12.4           4.1
10_final  ff      all                    21,382  +11.3          +11.2            0        -24.2
10_final  ff      layout under 20 ps     1,033   +11.3          +11.2            0        -2.1              2.1            1.7
10_final  ff      repaired, under 20 ps  83      +15.1          +13.8            0        -2.1              2.1            2.0
10_final  ff      repaired               3,006   +15.1          +13.8            0        -9.3              9.3            4.1
========  ======  =====================  ======  =============  ===============  =======  ================  =============  ============

The worst endpoints near the margin on the global routes and in the ECO, and the worst repaired
endpoint on the global routes, are scan shifts whose slack moved after the stage. The two timers
hardly disagree on them at the same layout:

============================================  ========  ======  ========  ========
endpoint                                      8_groute  9b_eco  10_final  sign-off
============================================  ========  ======  ========  ========
``u_datapath.partial[217]$_DFF_P_/SI``        +19.9     +14.9   +14.9     +14.1
``u_datapath.g_hash[2].block[9]$_DFF_P_/SI``  +17.4     +17.4   +12.7     +12.7
``u_config.tree_base[98]$_DFF_P_/SI``         +41.6     +26.4   +26.4     +26.1
============================================  ========  ======  ========  ========

The second loses 4.7 ps at ``9c_ports``, where its launch register
``u_datapath.g_hash[2].block[20]`` is sized from ``SDFHx1`` to ``SDFHx4`` for the lane input that
it also drives (``9c_sizing.tcl``). The third is the worst repaired endpoint on the global routes.
It loses 15 ps between the global-route estimate and the ECO's extraction, after which both timers
agree within 0.3 ps.

Finding
-------

Sign-off passes every endpoint of the release-1.2 layout (worst +11.2 ps at FF), and the layout
left none below 8.9 ps. Read literally, the rule that every endpoint at or above M passes sign-off
holds at every margin, and the table has no endpoint below 8 ps with which to test a smaller one.
The differences decide instead. On the endpoints near the margin at FF, sign-off reads at most
5.8 ps less hold than the global routes (1,246 endpoints) and 4.7 ps less than the ECO's
extraction (1,033), with 99 % of them within 3.3 and 1.8 ps. A margin of 6 ps for both repairs is
the smallest whole figure that every such endpoint supports, with sign-off's 8 ps uncertainty kept
as it is.
The repaired endpoints as a whole do not support a cut. They sit well above the margin at FF
(median 31.4 ps on the global routes), and their worst differences are -15.5 ps on the global
routes and -12.4 ps in the ECO. Every repaired endpoint with a difference worse than -5.8 ps has
26.6 ps or more of layout slack on the global routes (129 endpoints) and 40.1 ps or more in the
ECO (8 endpoints). A repair to a smaller margin can leave such an endpoint with one hold buffer
fewer, and a table of one layout cannot show where it would then end. A layout built with a 6 ps
margin must therefore pass sign-off before the margin is kept.

Not checked
-----------

- The scan-enable pins (9,792 endpoints) are timed in the layout only.
- Re-estimating the global-route parasitics from ``8_groute.odb`` (``estimate_parasitics
  -global_routing``) gave a worst FF hold of -40.8 ps, 1.0 ps under the stage's report, so the
  SPEF that the stage wrote was used instead.
- Each view was timed in func mode alone. The shift mode and the TT corner of sign-off were not
  compared.
- The figures come from one layout. The tail beyond the first percentile holds a few endpoints
  only (12 near the margin on the global routes).

Files read
----------

Every file below lies in the build folder of the release 1.2 clone (``$R/build``).

===================================================================  ===============================
files                                                                use
===================================================================  ===============================
``top/8_groute.odb``, ``top/8_groute_ff.spef``                       global-route view
``top/9b_eco.odb``, ``top/9b_eco.spef``                              ECO view
``top/10_final.odb``, ``top/ime_ff.spef``                            final view
``top/logs/8_groute.log``, ``9b_eco.log``, ``10_final.log``          check of the layout views
``lane/ime_lane_ss.lib``, ``ime_lane_tt.lib``, ``ime_lane_ff.lib``   lane views
``lane/ime_lane.lef``                                                lane outline
``signoff/ime/timing/func/FF/sta.tsv``, ``SS/sta.tsv``               sign-off's endpoint slacks
``signoff/ime/timing/func/FF/hold.rpt``, ``SS/hold.rpt``             check of sign-off's tables
===================================================================  ===============================

The final view reads ``ime_ff.spef`` at every corner, since ``ime_ss.spef`` and ``ime_tt.spef``
are the same file. The stage scripts, ``constraints/ime_func.sdc``, ``constraints/ime.sdc`` and
``flow/top/lane_budgets.sdc`` were read from the copy of the release checkout.
