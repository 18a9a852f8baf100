Top clock arrival on the estimates and on extraction, release 1.4
==================================================================

The top's clock enters at ``clk`` and drives one tree of LVT buffers to the top's 9,762 registers,
its 26 clock gates and the four lane clock pins. Each SRAM clock pin gets a buffer of its own once
the tree stands, and each lane clock pin gets buffers until the lane's registers meet the top's
mean arrival (plan, section Clock). The tree stage (``7_cts``) times the tree on the placement
estimate of the wires and the global route stage (``8_groute``) on the estimate from its global
routes. Only the ECO and ``10_final`` see extracted wires. This record gives, for the top that
release 1.4 signs off as ``ime``, how far each estimate puts every clock pin from extraction, the
spread of the routed tree, its cells and its clock power.

Measuring
---------

You measure a build's top with these targets, which ``flow/top/clock.mk`` holds. The arrival and
cell sessions run in the layout tool, at most two at a time with ``-j 2``.

================================  =============================================================
command                           what it writes in ``build/top/clock/``
================================  =============================================================
``make top-clock-arrival``        ``<stage>_<corner>.csv`` for ``7_cts``, ``8_groute`` and
                                  ``10_final`` at SS and FF, one session each
``make top-clock-cells``          ``7_cts_cells.csv`` and ``10_final_cells.csv``
``make top-clock-correlation``    ``correlation.rst``, and fails above the bar
``make top-clock-figures``        ``figures.rst``, with the spread, cells, sign-off figures and
                                  power
``make clock-correlation-test``   nothing, since it only shows that the bar can fail
================================  =============================================================

Each arrival CSV holds the early and late arrival of the rising clock at every register, SRAM,
lane and clock gate clock pin, and their midpoint, which is the arrival that the flow's mean clock
arrival averages. The session reads the constraints as its stage does once the tree stands, with
propagated clocks. On ``7_cts`` it estimates the wires from the placement with clock wires priced
on M5, as ``flow/top/7_cts.tcl`` does. On ``8_groute`` it reads ``8_groute_<corner>.spef``, which
that stage wrote from its global routes, and on ``10_final`` it reads ``ime_<corner>.spef``. A
session fails when the mean over its registers differs from the flow's own measure by more than
0.5 ps. In the runs below they agreed within 0.01 ps.

The correlation takes each estimate less extraction, pin by pin, so a positive difference is a
clock that the estimate puts later than the routed top has it. It gives the mean, the 99th
percentile of the absolute difference (p99), the p99 once the mean is taken off, the range and the
three registers with the largest differences. It fails when the registers' p99 exceeds
``TOP_ARRIVAL_BAR`` (10 ps) in any comparison. ``TOP_ARRIVAL_ESTIMATES`` chooses the estimates, so
``make top-clock-correlation TOP_ARRIVAL_ESTIMATES=8_groute`` judges the global routes alone, where
hold would be repaired.

In the figures a lane clock pin counts at its arrival plus the lane's mean register insertion at
SS (``TOP_LANE_INSERTION``, 126.2 ps, from ``build/lane/logs/12_views_ss.log``). It then stands for
the lane's mean register, as the tree stage's lane step treats it. The spread of the lane's own
registers about that mean belongs to the lane's tree and is not counted, and the figures are at SS
alone, since the insertion is read at SS.

To measure another build's top in place, give its folder as ``TOP_ARRIVAL_DIR`` on every call. The
lane's views and ``TOP_LANE_INSERTION`` still come from ``build/lane``, which must then hold that
build's lane. The figures below were measured on 27 December 2026 at 00:03 UTC with
``TOP_ARRIVAL_DIR`` on release 1.4's build of the top and ``build/lane`` linked to its lane views
and view reports. The six arrival sessions and two cell sessions took 11 s in all.

Estimates against extraction
----------------------------

Registers, 9,762 at each corner, in ps:

========  ======  =====  =====  =============  ======  ===================================================
estimate  corner  mean   p99    p99 less mean  worst   registers with the largest differences
========  ======  =====  =====  =============  ======  ===================================================
7_cts     SS      +13.2  18.9   7.8            +20.3   ``u_egress.rsp_data[100]``, ``[96]``, ``[39]``
7_cts     FF      +10.8  15.7   6.9            +16.3   ``u_datapath.computed[24]``,
                                                       ``u_egress.rsp_data[100]``, ``[96]``
8_groute  SS      +65.8  92.2   26.5           +93.7   ``u_pad_buffer.g_pair[1].first[72]``,
                                                       ``lane_job_block[296]``, ``[295]``
8_groute  FF      +52.9  78.1   25.1           +79.3   ``lane_job_block[296]``, ``[365]``, ``[295]``
========  ======  =====  =====  =============  ======  ===================================================

Both estimates put every register later than extraction, by at least 1.5 ps on the placement
estimate and 38.3 ps on the global routes. All four comparisons miss the bar::

   correlation: 7_cts ss registers p99 18.9 ps, over the bar of 10 ps
   correlation: 7_cts ff registers p99 15.7 ps, over the bar of 10 ps
   correlation: 8_groute ss registers p99 92.2 ps, over the bar of 10 ps
   correlation: 8_groute ff registers p99 78.1 ps, over the bar of 10 ps
   FAIL: 4 of the comparisons exceed the bar

The placement estimate is mostly a uniform offset. Once its mean is taken off, the p99 is 7.8 ps at
SS and 6.9 ps at FF, within the bar, so the skew between registers is close to the routed top's.
The offset moves the mean that the port budgets count from by 13.2 ps at SS and 10.8 ps at FF
(318.5 and 200.9 ps in the tree stage's log, against 305.2 and 190.1 ps at ``10_final``).

The global routes are off by far more, and not uniformly. With the mean taken off, the p99 is still
25 to 27 ps, which is skew between registers that the routed top does not have. Hold repaired on
these wires could pad paths by up to that much. At FF, 5,886 registers read more than 50 ps late,
716 more than 70 ps and none more than 80 ps. The 200 registers with the largest differences at FF
stand in the band below the lane row, between x = 123 and 195 um and y = 57 and 99 um (160 of them
above y = 90 um). They are 110 lane job registers, 50 of ``u_datapath``, 39 of ``u_pad_buffer``
and one of ``u_config``. The SRAM, lane and clock gate pins follow the registers
(``correlation.rst``): at FF the SRAMs read 58.7 ps late on average and the lane pins 38.5 ps. The
global-route SPEF gives the clock nets 3.88 pF in all, against 3.35 pF extracted (16% more). The
cause was not traced further.

The 90 ps and 53 ps figures
---------------------------

The plan (section Clock) says that the estimates before routing put some registers' clock up to
90 ps later than the routed top has it. The comment on ``TOP_CTS_HOLD`` in ``flow/top/top.mk`` gives
the mean on the global routes as 55 ps later at FF, and ``runs/top_added_cells.rst`` as 53 ps (243.1
against 190.1 ps). On release 1.4's top the mean is confirmed, at 52.9 ps. The 90 ps is not reached
at FF, where the worst register reads 79.3 ps late, and is passed only at SS, by 595 registers
(worst 93.7 ps). The 90 ps at FF comes from ``runs/top_added_cells.rst`` (section Causes and fixes),
which gives ``u_datapath.partial[169]`` at 296.1 ps estimated and 206.5 ps extracted in its
paragraph on release 1.2. On release 1.4's top that register reads 269.6 against 191.5 ps, 78.1 ps
late, so the 90 ps was seen on another layout. Both figures come from the global routes. The tree
stage's placement estimate is at most 16.3 ps late at FF and 20.3 ps at SS.

=====================================================  =====================  ===============
figure                                                 as given before        release 1.4
=====================================================  =====================  ===============
mean, global routes against extraction, FF             53 ps (55 in top.mk)   +52.9 ps
worst register, global routes, FF                      up to 90 ps            +79.3 ps
worst register, global routes, SS                      not given              +93.7 ps
worst register, placement estimate after the tree, FF  not given              +16.3 ps
=====================================================  =====================  ===============

Spread of the routed top
------------------------

At SS on ``10_final`` (ps):

=========================  =====  ========  ======  ======  =====  =========================================
pins                       count  earliest  latest  spread  mean   latest and earliest
=========================  =====  ========  ======  ======  =====  =========================================
top registers              9,762  282.9     345.5   62.6    305.3  ``u_pad_buffer.return_data[405]``,
                                                                   ``u_egress.rsp_data[16]``
SRAM clock pins            10     270.5     309.7   39.2    289.1  ``u_pad_buffer.u_mac.u_macro``,
                                                                   ``u_pad_buffer.g_pair[0].u_pads.u_macro``
lane pins with insertion   4      305.8     313.6   7.8     310.6  ``u_lane3``, ``u_lane2``
all of them                9,776  270.5     345.5   75.0    305.3  ``u_pad_buffer.return_data[405]``,
                                                                   ``u_pad_buffer.g_pair[0].u_pads.u_macro``
=========================  =====  ========  ======  ======  =====  =========================================

The SRAM clock pins lie 34.7 ps before to 4.5 ps after the registers' mean, and the lanes' mean
registers 0.6 to 8.4 ps after it. The lane clock pins themselves arrive at 179.6 to 187.4 ps. At
the placement estimate the registers spread over 57.8 ps at SS, and on the global routes over
79.0 ps.

Sign-off's report of the top (``build/signoff/ime/report.json``) gives a clock skew of 62.5 ps
(``clock_skew_ns`` 0.062478) and a mean arrival of 310.1 ps at SS. Its clocks check counts 9,776
clock pins (``tree/func``), as many as the last row. The spread of the top registers alone,
62.6 ps on the flow's extraction, matches sign-off's skew within 0.1 ps, while the spread over all
clock pins is 75.0 ps, because the SRAM clock pins arrive earlier than any register. Sign-off's
clock skew is therefore the figure to set against the register spread, and it does not show how
early the SRAMs are clocked. Sign-off's mean lies 4.8 ps later than the flow's extraction gives.
Its shift item (``port_skew/shift/SS/clk``) names ``u_pad_buffer.return_data[405]`` at 350.8 ps
against its mean of 310.1 ps, and the flow's extraction has the same register latest, 40.2 ps
after the mean.

Clock tree cells
----------------

The clock network, walked from ``clk`` through every cell that is not a register, SRAM or lane,
gives the same counts on ``7_cts`` and ``10_final``. The walk met no cell of any other kind.

=================================  =====  ===================================================
cells                              count  masters
=================================  =====  ===================================================
tree buffers                       341    156 ``BUFx12f``, 157 ``BUFx8``, 28 ``BUFx4`` (LVT)
tree inverters                     0
clock gates                        26     9 ``ICGx2``, 5 ``ICGx3``, 2 ``ICGx4``, 1 ``ICGx5``,
                                          9 ``ICGx8DC`` (LVT)
SRAM clock buffers                 10     ``BUFx4`` (LVT)
lane clock buffers                 4      ``BUFx4`` (LVT), one for each lane
clock nets                         382
sinks                              9,776  9,762 registers, 10 SRAMs, 4 lanes
=================================  =====  ===================================================

The 341 tree buffers and 14 SRAM and lane clock buffers agree with the cell census by name
(``runs/top_cells.rst``, kinds ``clock_tree`` and ``clock_pin``).

Clock power
-----------

Sign-off gives the clock network's power in its report, as ``clock_power_mw`` beside the total of
its power check, at TT on the run ``test=workload`` with the activity of that run. Its power log
(``build/signoff/ime/power/power.log``) carries no figure of its own.

==========================================  =========  ==========
sign-off report                             clock, mW  total, mW
==========================================  =========  ==========
top (``ime``)                               2.97       100.79
patched top (``ime_cfglock``)               2.97       100.80
lane (``ime_lane``), each of four           0.63       10.03
==========================================  =========  ==========

The top's total counts each lane with the 10.03 mW of the lane's own run, as the report notes. The
report does not say whether the lanes' clock power is inside the top's 2.97 mW.

The check of the bar
--------------------

``make clock-correlation-test`` builds estimates from ``10_final_ss.csv`` and runs the comparison
on each. An estimate within 3 ps of extraction passes, the same with 195 of the 9,762 registers
(2%) 50 ps late fails, and a uniform offset of twice the bar fails::

   test: good estimate exits 0, expected 0: pass (good ss registers p99 3.0 ps, within the bar of 10 ps)
   test: bad estimate exits 1, expected 1: pass (bad ss registers p99 50.1 ps, over the bar of 10 ps)
   test: offset estimate exits 1, expected 1: pass (offset ss registers p99 20.0 ps, over the bar of 10 ps)
   3 passed, 0 failed

Note that the p99 lets 1% of the registers through. Up to 97 of the 9,762 can be late by any
amount and the comparison still passes, so read the worst registers in the table as well.

Not checked
-----------

- Sign-off's own extraction was not compared pin by pin. Only its report was read.
- The spread figures are at SS. FF's arrivals are in the CSVs, but ``TOP_LANE_INSERTION`` is read
  at SS alone, so the lanes are not placed at FF.
- The patched top of the configuration-lock ECO (``build/eco``) was not measured.
- The cause of the global routes' late clock was looked at only through the clock nets' total
  capacitance.
