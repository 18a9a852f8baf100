Runs
====

Each row is a run that decided something, of the lane or of the top, with the record that tells
its cause, fix and figures. Times are UTC on 25 December 2026 unless a row says otherwise. WNS, TNS and hold are in ps, in
functional mode. The synthesis counts are in ``synthesis.rst`` and the RTL freeze in
``rtl_freeze.rst``.

=============================================  =====  ============  =========  ========  ========  ========  =====  =========  =============================
run                                            level  stage         WNS        TNS       hold      overflow  DRC    area       record
=============================================  =====  ============  =========  ========  ========  ========  =====  =========  =============================
R1 19:23 ``make lane-route``                   lane   10_route      +0.7 (a)   0         +0.2 (a)  0         0 (r)  not kept   ``lane_01_fill.rst``
R2 19:24 ``make lane-route``                   lane   11_final      -1.1       -1.1      +1.9      0         0 (r)  not kept   ``lane_02_first_route.rst``
R3 19:27 ``make lane-views``                   lane   views         +14.3 (b)  0         +5.5      0         0 (r)  not kept   ``lane_02_first_route.rst``
R4 19:28 ``signoff run`` (full, no function)   lane   sign-off      -31.1      -134.8    +5.7      0         0      2,955.0    ``lane_03_signoff_first.rst``
T3 19:41 scratch, scan hold margin 0           lane   sign-off      +9.5       0         +1.7      0         0 (r)  not kept   ``lane_04_scan_window.rst``
T4 19:45 scratch, scan hold margin 3           lane   sign-off      +6.4       0         -0.1      0         0 (r)  not kept   ``lane_04_scan_window.rst``
T6 19:54 scratch, scan hold margin 5           lane   sign-off      +3.6       0         +1.3      0         0 (r)  not kept   ``lane_04_scan_window.rst``
R5 19:58 ``make lane-views lane-picture``      lane   views         +2.2       0         +1.7      0         0 (r)  4,255 (c)  ``lane_05_signoff.rst``
R6 19:59 ``signoff run`` (full, no function)   lane   sign-off      +3.6       0         +1.3      0         0      2,822.8    ``lane_05_signoff.rst``
R7 20:05 ``signoff run --only power,ir``       lane   sign-off      -          -         -         0         -      2,822.8    ``lane_05_signoff.rst``
R8 20:15 ``signoff run`` (full, no function)   lane   sign-off      +3.6       0         +1.3      0         0      2,822.8    ``lane_05_signoff.rst``
T7 20:21 scratch, input hold margin 12         lane   sign-off      +3.2       0         +4.8      0         0 (r)  not kept   ``lane_06_input_hold.rst``
R9 20:27 ``make lane-views``, ``signoff run``  lane   sign-off      +3.2       0         +4.8      0         0      2,833.5    ``lane_06_input_hold.rst``
R10 20:41 ``signoff run --record`` (whole)     lane   sign-off      +3.2       0         +4.8      0         0      2,833.5    ``lane_07_full.rst``
R11 21:01 ``signoff run`` (whole)              lane   sign-off      +3.2       0         +4.8      0         0      2,833.5    ``lane_07_full.rst``
R12 21:58 ``signoff run --record``             lane   sign-off      +3.2       0         +4.8      0         0      2,833.5    ``lane_08_pass.rst``
first RTL, scan                                top    ``6_place``   +22.3      0         +14.2     1         n/a    55.2%      ``top_scan_chains.rst``
first tree                                     top    ``7_cts``     -78.2      n/a       +8.3      n/a       n/a    n/a        ``top_clock_tree.rst``
SRAM and lane clock pins                       top    ``7_cts``     +33.2      0         +8.0      n/a       n/a    n/a        ``top_clock_tree.rst``
route reserve 0.25                             top    ``8_groute``  -684.8     -130,780  +21.4     41,117    n/a    n/a        ``top_global_route.rst``
no reserve, one round                          top    ``8_groute``  -70.9      -429      +27.9     11        n/a    n/a        ``top_global_route.rst``
no reserve, two rounds                         top    ``9_route``   -58.8      -196      +8.3      8         77     n/a        ``top_route.rst``
current RTL, 36 chains                         top    ``10_final``  +37.8      0         +7.5      2         0      55.4%      ``top_route.rst``
flat, both levels                              top    flat timing   +12.3      0         +7.5      n/a       n/a    n/a        ``top_flat_timing.rst``
sign-off, timing, layout                       top    sign-off      +44.1      0         +7.2      2         0      68.9%      ``top_signoff.rst``
budgets and regions                            top    ``6_place``   -52.8      -19,650   -10.0     n/a       n/a    55.1%      ``top_lane_budgets.rst``
budgets to global route                        top    ``8_groute``  -74.2      n/a       +0.9      n/a       n/a    n/a        ``top_lane_budgets.rst``
budgets to the tree                            top    ``8_groute``  +28.0      0         +9.1      0         n/a    n/a        ``top_lane_budgets.rst``
slew repair, old layout                        top    ``9b_eco``    +37.6      0         +7.5      n/a       0      n/a        ``top_slew_eco.rst``
budgets and slew repair                        top    ``10_final``  +38.5      0         +7.2      0         0      54.6%      ``top_slew_eco.rst``
flat, budgets                                  top    flat timing   +12.3      0         +7.2      n/a       n/a    n/a        ``top_lane_budgets.rst``
sign-off, budgets                              top    sign-off      +43.2      0         +7.1      0         0      n/a        ``top_slew_eco.rst``
sign-off, port buffer                          top    sign-off      +43.1      0         +7.1      0         0      n/a        ``top_slew_eco.rst``
sign-off, whole                                top    sign-off      +43.1      0         +7.1      0         0      n/a        ``top_signoff_pass.rst``
copies, regions 20 um                          top    ``7_cts``     -73.2      n/a       +0.8      65        n/a    55.0%      ``top_port_registers.rst``
copies, start select, regions 26 um            top    ``7_cts``     -28.5      n/a       -5.6      3,297     n/a    54.9%      ``top_port_registers.rst``
copies, start select, regions 10 um            top    ``8_groute``  -324.9     n/a       -104.7    3         n/a    54.7%      ``top_port_registers.rst``
copies without regions                         top    ``8_groute``  +21.5      0         +8.5      0         n/a    54.7%      ``top_port_registers.rst``
pipeline, regions in global placement 10 um    top    ``8_groute``  -404.6     n/a       n/a       0         n/a    54.9%      ``top_port_registers.rst``
pipeline without regions                       top    ``8_groute``  +23.8      0         +8.5      0         n/a    54.8%      ``top_port_registers.rst``
pipeline, regions at legalisation 20 um        top    ``7_cts``     -6.6       n/a       -33.1     13        n/a    54.8%      ``top_port_registers.rst``
pipeline, as above, routes over capacity       top    ``8_groute``  -80.3      -1,411    -3.2      n/a       n/a    54.8%      ``top_port_registers.rst``
clean make signoff, ``b20544c``                both   sign-off      +43.1      0         +7.1      0         0      n/a        ``make_signoff.rst``
release, both levels                           both   sign-off      +43.1      0         +7.1      0         0      n/a        ``make_signoff.rst``
third attempt A, registers moved, old plan     top    ``8_groute``  -275.6     -3,419    +8.6      0         n/a    55.1%      ``top_port_registers.rst``
third attempt N, west node SRAM faces west     top    ``8_groute``  +1.1       0         +8.7      0         n/a    55.1%      ``top_port_registers.rst``
third attempt S, port hold made again          top    ``8_groute``  +4.3       0         +8.7      0         n/a    55.1%      ``top_port_registers.rst``
third attempt S, routed with the port ECO      top    flat timing   +12.3      0         +8.7      0         0      55.1%      ``top_port_registers.rst``
third attempt S, sign-off (scratch)            top    sign-off      +21.0      0         +11.2     0         0      n/a        ``top_port_registers.rst``
third attempt U, ECO inputs 20 ps tighter      top    flat timing   +12.3      0         +8.7      0         0 (r)  55.1%      ``top_port_registers.rst``
clean make signoff, ``779b31d``                both   sign-off      +21.0      0         +11.2     0         0      n/a        ``make_signoff.rst``
make signoff again, ``ec93d6e``                both   sign-off      +21.0      0         +11.2     0         0      n/a        ``make_signoff.rst``
release 1.1, both levels                       both   sign-off      +21.0      0         +11.2     0         0      n/a        ``make_signoff.rst``
scan_en free in synthesis, new netlist         top    flat timing   +0.3       0         +8.7      n/a       0 (r)  n/a        ``top_port_sizing.rst``
lane inputs sized, scan_en timed in shift      top    flat timing   +12.3      0         +8.7      0         0 (r)  55.1%      ``top_port_sizing.rst``
sizing, sign-off (scratch)                     both   sign-off      +21.0      0         +11.2     0         0      n/a        ``top_port_sizing.rst``
clean make signoff, ``d365d49``                both   sign-off      +21.0      0         +11.2     0         0      n/a        ``make_signoff.rst``
release 1.2, both levels                       both   sign-off      +21.0      0         +11.2     0         0      n/a        ``make_signoff.rst``
lane, budgets with hold side, buffers          lane   ``11_final``  +20.3      0         +8.4      0         0 (r)  not kept   ``port_budgets_hold.rst``
lane, inputs without hold budget               lane   ``11_final``  +14.5      0         +8.4      0         0 (r)  68%        ``port_budgets_hold.rst``
lane, sign-off of that layout                  lane   sign-off      +12.1      0         +4.4      0         0      n/a        ``port_budgets_hold.rst``
A budgets, all delay cells, no CTS hold        top    ``8_groute``  -6.3       n/a       +8.9      0         n/a    55.3%      ``top_added_cells.rst``
B as A, placement keeps no repair              top    ``8_groute``  -25.4      n/a       +8.1      0         n/a    55.4%      ``top_added_cells.rst``
C as A, one delay cell                         top    ``9_route``   -7.6 (g)   n/a       +8.2 (g)  0         7,461  55.3%      ``top_added_cells.rst``
D as C, lane with delay cells                  top    ``10_final``  +0.1       0         +13.1     0         0 (r)  55.2%      ``top_added_cells.rst``
E inputs without hold budget, margin 6         top    ``10_final``  +50.1      0         +10.9     0         0 (r)  55.3%      ``top_added_cells.rst``
F hold in the ECO alone                        top    ``10_final``  +48.9      0         +10.6     0         0 (r)  55.3%      ``top_added_cells.rst``
F, sign-off (scratch)                          top    sign-off      +59.8      0         +9.8      0         0      n/a        ``top_added_cells.rst``
G as F, placement density 0.70                 top    ``10_final``  +44.2      0         +5.2      0         0 (r)  55.2%      ``top_added_cells.rst``
H as F, scan chains in leaf order              top    ``10_final``  +42.7      0         +11.1     0         0 (r)  55.3%      ``top_added_cells.rst``
H, sign-off (scratch)                          top    sign-off      +56.6      0         n/a       0         0      n/a        ``top_added_cells.rst``
I as H, placement density 0.70                 top    ``10_final``  +48.9      0         +5.6      0         0 (r)  55.2%      ``top_added_cells.rst``
J as H, chains kept whole                      top    ``9b_eco``    +52.2      n/a       -39.9     0         429    55.3%      ``top_added_cells.rst``
K as J, hold also after the tree               top    ``9_route``   +38.6 (g)  n/a       n/a       0         1      55.3%      ``top_added_cells.rst``
F, sign-off with record, working build         both   sign-off      +59.8      0         +9.8      0         0      n/a        ``make_signoff.rst``
clean make signoff, ``441fe04``                both   sign-off      +59.8      0         +9.8      0         0      n/a        ``make_signoff.rst``
release 1.3, both levels                       both   sign-off      +59.8      0         +9.8      0         0      n/a        ``make_signoff.rst``
ECO E1, copied cones                           top    ECO repair    -61.1      n/a       n/a       0         0      not kept   ``eco_cfglock.rst``
ECO E3, wraps nearest the points               top    ECO repair    -24.9      n/a       +5.3      0         0      not kept   ``eco_cfglock.rst``
ECO E4, wraps at the deepest net               top    ECO repair    -120.3     n/a       +5.1      0         0      not kept   ``eco_cfglock.rst``
ECO E5, sign-off, stopped                      top    sign-off      n/a        n/a       n/a       0         n/a    not kept   ``eco_cfglock.rst``
ECO E7, sign-off with record                   top    sign-off      +29.3      0         +9.6      0         0      not kept   ``eco_cfglock.rst``
ECO E8, sign-off, stopped                      top    sign-off      n/a        n/a       n/a       0         n/a    not kept   ``eco_cfglock.rst``
ECO E9, sign-off with record                   top    sign-off      +20.5      0         +9.8      0         0      n/a        ``eco_cfglock.rst``
flat table, ports from the mean (1.4 layout)   top    flat timing   +10.4      0         +9.8      n/a       n/a    n/a        ``flat_scan_groups.rst``
tree trials on the estimate (release 1.5)      top    ``7_cts``     n/a        n/a       n/a       n/a       n/a    n/a        ``top_clock_tree_r15.rst``
T0 release 1.4's flow, RTL with the lock       top    ``9_route``   +1.3 (g)   n/a       -81.0     0         1,183  n/a        ``top_clock_tree_r15.rst``
V1 one-pass tree, hold before routing          top    ``9_route``   +18.8 (g)  n/a       +7.6      0         1,411  n/a        ``top_clock_tree_r15.rst``
V2 as V1, chains in leaf order                 top    ``9_route``   +2.9 (g)   n/a       +10.3     0         181    n/a        ``top_clock_tree_r15.rst``
P2 as V2, padding, slew 60, lane view copy     top    sign-off      +23.9      0         +10.5     0         0      n/a        ``top_clock_tree_r15.rst``
A3 as P2, SRAMs 25 ps early                    top    ``7_cts``     n/a        n/a       n/a       n/a       n/a    n/a        ``top_clock_tree_r15.rst``
A4 as P2, setup aim 40 ps                      top    ``10_final``  +48.0      0         +10.5     0         0      n/a        ``top_clock_tree_r15.rst``
R15 re-derived budgets, bound 30 ps            top    ``9_route``   -20.8 (g)  n/a       +6.3      0         21     n/a        ``top_clock_tree_r15.rst``
R15c as R15, double spacing on the root only   top    ``9_route``   -29.0 (g)  n/a       +6.3      0         1,075  n/a        ``top_clock_tree_r15.rst``
release 1.5, ``make signoff`` (A4 again)       top    sign-off      +46.7      0         +10.2     0         0      n/a        ``make_signoff.rst``
F0 release floorplan, new lane, bound 40       top    ``8_groute``  -44.5      -663      +10.4     2         n/a    55.5%      ``top_corner_r16.rst``
F1 corner blocked, tags level with data        top    ``8_groute``  +36.9      0         +12.2     0         n/a    55.2%      ``top_corner_r16.rst``
F1 as above, new lane                          top    ``7_cts``     n/a        n/a       n/a       n/a       n/a    55.3%      ``top_corner_r16.rst``
F2 corner blocked, tags at the top             top    ``8_groute``  +6.6       0         +10.1     0         n/a    55.3%      ``top_corner_r16.rst``
F2 as above, new lane                          top    ``8_groute``  -5.3       -7        +8.3      0         n/a    55.2%      ``top_corner_r16.rst``
F3 corner blocked, column 20 um                top    ``8_groute``  +38.5      0         +8.9      0         n/a    55.3%      ``top_corner_r16.rst``
F4 corner blocked, column 12 um                top    ``8_groute``  +25.7      0         +10.5     0         n/a    55.2%      ``top_corner_r16.rst``
F4 as above, new lane                          top    ``8_groute``  +41.5      0         +11.1     0         n/a    55.3%      ``top_corner_r16.rst``
F5 corner blocked, tags above the node cache   top    ``10_final``  +53.8      0         +11.7     0         0      55.3%      ``top_corner_r16.rst``
F5 as above, new lane                          top    ``10_final``  +51.7      0         +10.1     0         0      55.2%      ``top_corner_r16.rst``
F5 sign-off, slack, clocks, layout             top    sign-off      +59.3      0         +11.4     n/a       n/a    n/a        ``top_corner_r16.rst``
F5 as above, new lane                          top    sign-off      +57.0      0         +10.0     n/a       n/a    n/a        ``top_corner_r16.rst``
L16a lane, spares after the first placement    lane   sign-off      -          -         -6.8      0         0      n/a        ``spare_cells.rst``
T16a spares, release 1.5's floorplan           top    ``8_groute``  n/a        n/a       n/a       142%      n/a    n/a        ``spare_cells.rst``
T16a' as T16a, corner fixed                    top    ``10_final``  +57.5      0         +10.4     0         0      55.5%      ``spare_cells.rst``
T16b spares after the last placement           top    ``10_final``  +69.2      0         +10.5     0         0      n/a        ``spare_cells.rst``
R16a budgets derived again                     top    ``10_final``  +52.0      0         +10.4     0         0      n/a        ``spare_cells.rst``
R16b tie nets renamed, sign-off                top    sign-off      +57.0      0         +10.4     0         0      n/a        ``spare_cells.rst``
E16 seven ECO trials on R16a and R16b          top    ``1_metal``   -1,781.3   n/a       +10.4     0         0      n/a        ``eco_irqclear.rst``
E16 best of the seven (routed wire x3)         top    ``1_metal``   +52.0      n/a       +10.4     0         0      n/a        ``eco_irqclear.rst``
E16 trials A to H on the release base          top    ``1_metal``   -87.1      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
E16 best of A to H (tap buffers at 10 um)      top    ``1_metal``   +41.5      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
release 1.6, first run (``ea31ac5``)           both   sign-off      +47.4      0         +10.1     0         0      n/a        ``make_signoff.rst``
E16m ECO, every untouched net held             top    ``1_metal``   -28.4      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
E16n as E16m, critical nets routed first       top    ``1_metal``   +13.1      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
E16o as E16n, timed global route               top    ``1_metal``   +33.4      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
E16p as E16o, tapped nets keep wires           top    ``1_metal``   +42.1      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
E16q trial and final route, sign-off           top    sign-off      +47.3      0         +10.1     0         0      n/a        ``eco_irqclear.rst``
release 1.6, second run (``64bff28``)          both   sign-off      +47.3      0         +10.1     0         0      n/a        ``make_signoff.rst``
K1 to K5 skew trim trials                      top    ``9d_skew``   +60.2      n/a       +7.3      0         0      n/a        ``top_skew_trim.rst``
K6 skew trim, three rounds, 23.8 ps            top    ``10_final``  +63.2      n/a       +7.9      0         0      n/a        ``top_skew_trim.rst``
K6 release clone, sign-off of the base         top    sign-off      +50.1      0         +9.1      0         0      n/a        ``top_skew_trim.rst``
K7 least move first, 23.8 ps                   top    ``10_final``  +59.1      n/a       +10.1     0         0      n/a        ``top_skew_trim.rst``
K7 patched top on it                           top    ``10_final``  +40.7      n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
release 1.6, release run (``d727775``)         both   sign-off      +47.2      0         +10.1     0         0      n/a        ``make_signoff.rst``
T17a output hold budgets, sign-off             top    sign-off      +41.5      0         +6.9      0         0      n/a        ``top_hold_cells_r16.rst``
T17a lane under those budgets                  lane   sign-off      +19.9      0         -2.2      0         0      n/a        ``top_hold_cells_r16.rst``
T17a ECO, clock spacing obstructions (h)       top    ``1_trial``   n/a        n/a       n/a       0         n/a    n/a        ``eco_irqclear.rst``
T17b no buffering, first groute round          top    ``8_groute``  -15.3      n/a       +9.2      0         n/a    n/a        ``top_hold_cells_r16.rst``
T17c ends within reach after the tree          top    ``8_groute``  +42.6      n/a       +10.2     0         n/a    n/a        ``top_hold_cells_r16.rst``
T17d skew trim, five rounds                    top    ``10_final``  +47.0      n/a       +9.3      0         0      n/a        ``top_skew_trim.rst``
T17e scan outputs unbudgeted, sign-off         both   sign-off      +61.6      0         +9.4      0         0      n/a        ``top_hold_cells_r16.rst``
T17e patched top, sign-off                     top    sign-off      -369.3     n/a       +7.6      0         0      n/a        ``eco_irqclear.rst``
T17f area priced at 0.6                        top    ``8_groute``  +41.9      n/a       +11.9     0         n/a    n/a        ``top_hold_cells_r16.rst``
T17g slack given for area                      top    ``8_groute``  +40.1      n/a       +11.1     0         n/a    n/a        ``top_hold_cells_r16.rst``
T17h as T17e, scan inputs at 5 ps              top    ``10_final``  +59.6      n/a       +3.4      0         0      n/a        ``top_hold_cells_r16.rst``
T17i threshold swaps alone, T17h base          top    ``10_final``  +61.8      n/a       +10.8     0         0      n/a        ``top_skew_trim.rst``
T17j threshold swaps alone, T17e base          top    ``10_final``  +58.0      n/a       +13.1     0         0      n/a        ``top_skew_trim.rst``
R17a ``make signoff`` at ``cab8391``          both   sign-off      +9.4       0         +10.0     0         0      7,660.9    ``make_signoff.rst``
R17a IRQ_CLEAR in metal on that base          top    ``1_metal``   -379.3     n/a       +10.1     0         0      n/a        ``eco_irqclear.rst``
R17b ``make signoff`` at ``c07f579``          both   sign-off      +51.6      0         +6.3      0         0      8,027.4    ``make_signoff.rst``
release 1.6, from the sources (``f24c195``)    both   sign-off      +47.2      0         +10.1     0         0      n/a        ``make_signoff.rst``
=============================================  =====  ============  =========  ========  ========  ========  =====  =========  =============================

Lane rows
---------

Each row is a run of the lane that decided something. Times are UTC on 25 December 2026, and every
run was made on commit ``5bcd0f7``, ``31d068b``, ``3957fe0`` or ``58599bf`` with the flow's own
changes in the working tree, as its record says. R9 is the current layout of the lane, and R11 its
latest sign-off (OPEN on one bench item). Flow figures come from the stage named, with the slow (SS)
and fast (FF) corners loaded. Sign-off figures come from sign-off's own extraction, and the overflow
of a sign-off row is that of the flow run that made its layout. Runs marked scratch were made with
``make BUILD=<scratch folder> lane-route`` and timed by sign-off from a copy of the configuration
that points at that folder.

WNS, TNS and hold are in ps, in functional mode. The notes:

(a) at ``9_groute``, since the run stopped at fill.

(b) with the false path on the scan inputs' setup that R4 showed to be wrong.

(c) the flow's design area, which counts taps and the key SRAM. Sign-off's figure is the area of
the standard cells alone, without taps, fill and SRAM.

(r) the router's own count after detailed routing. The KLayout deck ran only in sign-off.

(g) at ``8_groute``, where the run stopped before its routing was judged.

(h) the trial route left 12,627 violations, between the obstructions and the held wires of the base.

Top rows
--------

Each row is a run of the top layout that decided something. Timing is at SS in func mode on the
flow's own wires (placement estimate, global routes or extraction), hold at the worst of SS and FF,
and area is the utilisation measured flat over both levels. The record beside each row tells what
was learned.

The first six rows ran on the first RTL with scan (7,957 top flops in 24 chains), the others on the
current RTL (9,190 top flops in 36 chains). The rows of budgets and regions and of budgets to global
route time the lane pins against the lane's budgets, so their WNS is that of a lane-port path. The row of the old
layout is the slew repair run on the routed database of the sign-off row, in a scratch folder.
The area of the budget rows is that of placement. The eight rows of copies and of the pipeline ran on
26 December on the trial RTL of ``top_port_registers.rst`` (9,757 and 9,762 top flops), from
synthesis to global route in scratch folders, and their area is that of placement. Timing of the row with 77 violations is that of its
global routes, because extraction refused the layout. Sign-off's area counts each lane by its
outline, not by its cells, so it reads higher than the flat utilisation.

The rows of the third attempt ran on 26 December on the RTL with the job pipeline stage (9,762 top
flops), in scratch folders. Their global-route and routed timing is flat timing of both levels on
the flow's extracted or estimated wires, with the sign-off constraints (setup at SS, hold at FF),
and their area is that of placement. The sign-off row judged the scratch layout of trial S.

The rows of the lane-input sizing ran on 26 December in the working build of commit ``53b6aeb``
with the changes of ``top_port_sizing.rst``. The first ran the whole top on the netlist that
synthesis gave with all of ``scan_en``'s setup left out, and missed 17 port groups; the second is
the layout kept, on the netlist of release 1.1. The sign-off row is ``make signoff`` in that build,
which failed only ``record`` on both levels (timed endpoints and exceptions, from ``scan_en`` now
timed in shift) and, behind the lane's, ``levels`` at the top.

The rows from the lane's budgets with a hold side to release 1.3 ran on 26 December between 13:00
and 17:05 UTC, the lane rows in the working build and the lettered top rows in the working build or
in scratch copies of it. Their records give the settings of each. The DRC column of rows C, J and K
is the router's count after its last call, which the run did not close: run C was stopped, run J's
ECO left its violations and run K's detailed route its one. The sign-off rows of runs F and H ran
with ``--out`` in scratch folders; run H's passed every timing check but failed the scan structure,
because 12 chains had lost their scan input.

The port-register skew of release 1.3 was traced on 26 December between 18:10 and 19:35 UTC, in a
checkout of commit ``540a547`` with a copy of release 1.3's build and in a clean clone of commit
``d365d49`` that rebuilt release 1.2 (``top_port_skew.rst``). Sign-off's clocks check alone ran on
the rebuild, so it adds no row. The 40.8 ps of the plan is the shift item, which counts every
register and is held to 500 ps, and release 1.2's was 38.3 ps, not 19.2 ps. The functional item,
held to 44.4 ps, went from 19.1 to 31.5 ps, because the flow fed the seed cache SRAMs' clock
buffers from the trunk of half the tree after the tree was balanced. The trials of other feeds ran
on the placement estimate and were not routed.

The rows of the configuration-lock ECO ran on 26 December between 18:50 and 20:40 UTC in the
working build of release 1.3's layout, on the patched RTL (9,764 top flops). Their ECO repair rows
give the layout's own extraction after the repair on the routed top (setup at SS, hold at FF), and
their sign-off rows ran ``signoff/ime_cfglock.toml``. Run E2 was not laid out, and run E6 is E7 with
an added register on a late leaf. E5 failed gate simulation and equivalence and was stopped before
the rule deck, E7 failed only the goal on nets rerouted, and E8 failed only slew and was stopped;
E9 gave SIGNOFF PASS and is the layout of release 1.4 (``eco_cfglock.rst``).

The clock arrival of release 1.4's top was measured on 27 December at 00:03 UTC, in a checkout of
commit ``57ded11`` that read release 1.4's build of the top in place (``top_clock_arrival.rst``).
No layout was made, so it adds no row. The placement estimate after the tree puts the registers'
clock 10.8 to 13.2 ps late on average and at most 20.3 ps, the global routes 52.9 ps late at FF
and at most 93.7 ps at SS. Both miss the correlation bar of 10 ps on the 99th percentile.

The rows of release 1.5's clock tree ran on 26 and 27 December between 23:50 and 02:45 UTC on the
RTL with the lock, in scratch clones and worktrees of the working tree, with the settings that
``top_clock_tree_r15.rst`` gives for each. Timing marked (g) is that of the global routes, where the
run was stopped or failed in detailed routing, whose count is the DRC column. T0, V1 and V2 were
stopped, as was R15c, R15 failed its fourth routing call, and A3 stopped at its own skew check. R15 and R15c
placed the top against the lane built with the re-derived budgets; release 1.5 keeps release 1.4's
budgets, and its layout is A4's, built again from the release commit (``make_signoff.rst``).

The rows of the north-east corner ran on 27 December between 06:45 and 08:30 UTC on the RTL of
release 1.5, each in a top folder of its own, on release 1.5's lane or on the new lane, which was
built from the budgets of ``runs/port_needs_a4.csv`` in a copy of the tree. Their timing is the
flow's, setup at SS and hold at FF, on the global routes or at ``10_final``, and their area is that
of placement. F0 on the new lane ran with the tree stage's window bound raised to 40 ps for this
row alone, and F1 on the new lane stopped at that check (33.7 ps). F5 is the floorplan kept, and
both of its layouts routed in the router's first call. Its sign-off rows ran the slack, clock and
layout groups without power, IR, DRC and LVS, and gave a clock skew of 27.7 and 28.2 ps
(``top_corner_r16.rst``).

The rows of release 1.6 ran on 27 December 2026 between 06:45 and 09:20 UTC. The corner's rows F0
to F5 ran in a worktree of their own against release 1.5's lane and the lane of its re-derived
budgets (``top_corner_r16.rst``). The spare rows ran in the working build of the main checkout on
the commits of the spare stage, and the ECO rows on the routed bases R16a and R16b and on the
release base of the fresh clone (``spare_cells.rst``, ``eco_irqclear.rst``). Timing of the E16
rows is the flow's own on the metal stage's extraction, each row the worst of its trials or the
best, as named; the release's figures are those of ``make_signoff.rst``.

The rows of the ECO's routing and of the skew trim ran on 27 December 2026 between 11:55 and 14:10
UTC on the routed base of the first release run, in the release clone's build, with the scripts
as each row names them (``eco_irqclear.rst``, ``top_skew_trim.rst``). Their timing is the flow's own
on the stage's extraction, setup at SS and hold at FF; the K1 to K5 row gives the best setup and
the worst hold of the five. The release runs are those of ``make_signoff.rst``: the second ran the
committed ECO routing on the untrimmed base, the K6 clone stopped after its top's sign-off
failed on the clock slew, and the release run built K7 and signed off every level; its row gives
the patched top's setup and hold.

The T17 rows ran on 27 December 2026 between 16:00 and 17:40 UTC, each in a clone of its own of the
commit that its record names, with the change of its row in the working tree
(``top_hold_cells_r16.rst``). T17b and T17c started from the release run's databases, T17f, T17g
and T17j from T17e's, T17d from T17a's and T17i from T17h's; T17a, T17e and T17h built the lane and
the top from synthesis. Stage rows give the flow's setup at SS and hold at FF on that stage's
wires; sign-off rows give sign-off's. None of them changed the release (``make_signoff.rst``).

The R17 rows ran on 28 December 2026 between 05:14 and 07:06 UTC, each in a fresh clone of the
commit named with an empty build folder. R17a connected every stage's supplies with the RTL of
release 1.6 and its metal-only IRQ_CLEAR change, and was stopped after that change's routing
stage; R17b is the release run of 1.7, with the change in the RTL. Sign-off rows give sign-off's
setup at SS, hold at FF and the top's cell area in um2; the metal row gives the flow's own on its
extraction.
