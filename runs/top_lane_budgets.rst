Top lane-port budgets in the layout flow
========================================

Flat timing of the routed top (``runs/top_flat_timing.rst``) found 34 of the 80 lane port groups
outside their budget. The top's timing reads each lane through its timing view, whose arcs are the
lane's real and short internal paths, so the top saw most of the period behind every lane pin. Its
lane-port registers were placed far from their pins, behind chains of small buffers, and nothing
in the flow asked for more.

Cause and fix
-------------

The layout now reads ``flow/top/lane_budgets.sdc`` after the mode's constraints, from global
placement to the repair after the clock tree. Sign-off never reads it. It gives each lane pin the
share of the period that the lane's budgets leave to the top, counted from the mean clock arrival
at the registers with ``at_mean_arrival``, as the lane's own constraints are:

==================================  ==============================  ===================================
lane pins                           constraint on the lane pin      check
==================================  ==============================  ===================================
``job_*``, ``hash_*``, ``cfg_*``    output delay, max               arrival at most 190 ps after the mean
``rst_n``                           output delay, max               arrival at most 430 ps after the mean
``pad_*``, ``part_*``               input delay, max                top side at most 160 ps of the period
``pad_*``, ``part_*``               input delay, min                capture hold met with the output
                                                                    changing at the mean
all of them                         min 0                           no input before the mean
==================================  ==============================  ===================================

A delay on a lane pin takes the place of the view's own check there. Two corrections keep the
flow's check equal to the table's. An input's budget ends at the lane pin, and the lane charges the
clock uncertainty on its own side, so the 27 ps of setup uncertainty is added back to the input
budgets. The reference register that ``at_mean_arrival`` names is timed late in setup and early in
hold, about 16 ps each way at SS with the 5% derates, so the file measures that spread and takes it
off.

Placement regions were tried as well. Every register behind a job, hash, configuration, pad or
partial-hash pin was found by following the lane pin's net through buffers and inverters (1,029
cells a lane, 242 um2), and kept in a region 24 um deep in front of its lane. The registers then
stood near their pins, but the logic that loads the job registers lies far away, near the south
pins, and its paths failed at once:

==========================  ===========================  =====================================
after ``6_place``, SS       budgets alone                budgets and regions
==========================  ===========================  =====================================
setup WNS (ps)              -14.6                        -52.8
total negative slack (ps)   -240.6                       -19,649.6
worst endpoint              ``u_lane1/job_block[95]``    ``u_dispatch.g_lane[1].block[84]`` D
==========================  ===========================  =====================================

The regions were therefore left out.

Trials at global route
----------------------

Each trial ran from synthesis to ``8_groute`` in a scratch folder (``make TOP=build/top_try
top-flat-groute``). That target writes the netlist and the estimated SPEF of the global routes and
runs the lane-port table on them, with the same scripts as ``make top-flat``. The worst margin of
each lane is that of the job, hash and configuration inputs (in) and the pad and partial-hash
outputs (out) at SS. Real paths are judged by the flat setup WNS, which excludes the budgets.

=====  ===========================================  ======================  ======================  ======  ========
trial  budgets                                      margin in, lanes 0..3   margin out, lanes 0..3  groups  flat WNS
=====  ===========================================  ======================  ======================  ======  ========
1      placement to global route, uncorrected       -40, -32, -18, -20      -42, -40, -43, -43      16      -29.7
3      placement to global route, corrected         -57, -44, -25, -1       -29, -50, -57, -45      16      -59.4
4      as 3, a third round of repair without them   -119, -83, -44, -2      -29, -50, -57, -45      16      -33.9
5      placement and clock tree only                -139, -115, -81, -54    -35, -15, -13, -36      18      +12.3
=====  ===========================================  ======================  ======================  ======  ========

With the budgets in the repair after global routing (trials 1, 3 and 4), the repair stopped on the
lane-port ends that it could not close, and real paths were left open: ``u_walker.staging[345]`` to
``scan_out[80]`` at -74.2 ps in the flow in trial 3, and ``u_walker.level[0]`` at -33.9 ps after
the third round of trial 4. The previous flow had +13.3 ps at this stage. Trial 5 keeps the budgets
in placement and in the repair after the clock tree, and repairs on the global routes against the
sign-off constraints alone. Its real paths end at +28.0 ps in the flow, and every early margin is
positive. Its groups fail by more than in the other trials, but without a cost in real slack, so it
was kept.

The remaining misses are of two kinds, seen in trial 5:

- A job register drives the lane pin and logic of its own block (a fan-out of 2 at ``QN`` and at
  the inverter behind it), so the placer leaves it between the two, and repair buffers carry it to
  the pin. On the placement's wire estimate ``u_dispatch.g_lane[0].block[44]`` takes 118.6 ps from
  clock to ``QN`` and 135 ps more through an ``INVx6`` and two ``BUFx6f`` to
  ``u_lane0/job_block[44]``.
- The capture registers of the lane outputs are clocked up to 34 ps before the mean at SS. With
  27 ps of uncertainty and 42 ps of setup, that leaves 57 ps from the lane pin to the register, and
  ``u_lane0/part_hash[43]`` to ``u_datapath.partial[43]`` takes 95 ps through a hold buffer and a
  repair buffer.

A register of its own for the lane pin in each case, or the capture registers clocked from a later
point of the tree, would close most of what is left.

Result
------

The run that counts is one ``make top-final`` with trial 5's settings, followed by ``make top-gds``
and ``make top-flat``.

It took 17 minutes, 13 of them in detailed routing. Its global routes reproduced trial 5 exactly
(+28.0 ps at SS). On the routed top the table fails on 18 of the 80 groups, against 34 before::

   table: FAIL func ss u_lane0 job_*, hash_*, cfg_* (input): margin -142.7 ps, early margin 45.4 ps (job_block[91])
   table: FAIL func ss u_lane3 pad_*, part_* (output): margin -43.8 ps, early margin 37.1 ps (pad_tag[6])
   table: FAIL func ff u_lane0 job_*, hash_*, cfg_* (input): margin -14.2 ps, early margin 18.7 ps (job_tag[7])
   table: 18 port groups outside their budget

==============================================  ======================  ======================
figure, routed top                              previous flow           budgets in the flow
==============================================  ======================  ======================
groups outside their budget (of 80)             34                      18
groups outside at FF (of 40)                    14                      2
most used of 190 ps, inputs, SS (ps)            584.5 (``u_lane1``)     332.7 (``u_lane0``)
most used of 160 ps, outputs, SS (ps)           383.3 (``u_lane0``)     203.8 (``u_lane3``)
most used of 430 ps, ``rst_n``, SS (ps)         566.9 (``u_lane0``)     329.7 (``u_lane0``)
least early margin, outputs (ps)                -29.3 (SS)              +11.7 (FF)
flat setup WNS SS, hold WNS FF (ps)             +12.3, +7.5             +12.3, +7.2
top setup WNS SS, TT, FF (ps)                   +37.8, +184.6, +243.3   +38.5, +171.8, +220.8
top hold WNS SS, TT, FF (ps)                    +26.2, +16.1, +7.5      +27.4, +15.8, +7.2
==============================================  ======================  ======================

Every early margin and every reset group now passes. The job, hash and configuration inputs of
all four lanes and the outputs of all four still miss at SS, by up to 143 ps and 44 ps. The flat
worst path at SS lies inside the lanes, as before, and every path through a job, hash or
configuration input meets setup flat by 345.8 ps or more (the scan groups by 93.3 ps).

The register copies and the later clock for the capture registers named above were tried afterwards
(``runs/top_port_registers.rst``).
