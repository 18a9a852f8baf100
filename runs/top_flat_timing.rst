Flat timing and the lane-port budgets
=====================================

``make top-flat`` timed the routed top and the four routed lanes flat, each level with its own
SPEF (each lane's by ``read_spef -path``), one corner a session and both modes in it. It took about
30 seconds a corner. Setup and hold are met everywhere, and the flat worst paths agree with the
top's own timing on the lane's views (+37.8 ps SS setup, +7.5 ps FF hold), but for the SS setup
path inside the lanes, which reads 12.3 ps flat.

=====  ======  ===============  ==============  =====================
mode   corner  setup WNS (ps)   hold WNS (ps)   mean clock arrival
=====  ======  ===============  ==============  =====================
func   SS      +12.3            +26.2           301.5 ps
func   FF      +248.0           +7.5            185.9 ps
shift  SS      +5,528.7         +26.2           301.5 ps
shift  FF      +5,714.7         +7.5            185.9 ps
=====  ======  ===============  ==============  =====================

The lane-port table (``runs/lane_port_slack.rst``) fails: 34 of the 80 port groups lie outside
their budget, and ``make top-flat`` exits 1. The top side uses far more of the period than the lane
allows it, while the lane side uses far less than it may, so every path through a lane port still
meets setup. The worst groups at SS, func:

=============================================  ==========  ==========  ===============
group                                          budget      top uses    flat slack
=============================================  ==========  ==========  ===============
``job_*``, ``hash_*``, ``cfg_*``, ``u_lane1``   190 ps      585 ps      +135 ps
``pad_*``, ``part_*``, ``u_lane0``             160 ps      383 ps      +239 ps
``rst_n``, ``u_lane0``                         430 ps      567 ps      +140 ps
=============================================  ==========  ==========  ===============

The paths show the cause. A lane-port register stands far from its lane pin, and its wire is
buffered by small cells with slow edges (120 to 160 ps), because the top's timing reads the
lane's real, short internal path behind the pin and sees plenty of slack::

   u_dispatch.g_lane[1].block[89]$_DFFE_PP_/QN   89.8   424.9
   rebuffer19349/Y (BUFx2)                       86.8   511.7
   load_slew26843/Y (BUFx3)                     115.3   627.0
   rebuffer19350/Y (BUFx2)                       87.0   714.0
   rebuffer19351/Y (BUFx3)                       59.1   773.1
   rebuffer23113/Y (BUFx2)                       93.1   866.1
   u_lane1/input1920/Y                           53.0   938.6

The outputs also miss the early side by up to 29 ps: the top registers that capture ``part_hash``
and ``pad_data`` are clocked about 23 ps before the mean (``u_datapath.partial[40]`` at 278.5 ps
against 301.5 ps), so they need the lane's outputs held past the mean, which the lane's budget
(``-min 0``) does not promise. Flat hold still holds, at +7.5 ps at FF.

The layout does not hold the top to the budgets, since nothing in its timing asks for them. What
would: timing the top, in the flow only, against a view of the lane whose arcs are the budgets
(an input's setup taken as the period less 190 ps, an output's delay as the period less 160 ps),
or placing the lane-port registers in regions in front of their lanes. Neither was tried.

The script was also run on a bad input, budgets with the job, hash and configuration inputs cut
to 20 ps (``tests/cases/lane_budgets_tight.toml``)::

   make top-flat TOP_LANE_BUDGETS=tests/cases/lane_budgets_tight.toml TOP_FLAT=build/top/flat_tight \
       TOP_PORT_TABLE=build/top/flat_tight/lane_port_slack.rst

It failed on 36 groups instead of 34, among them those of ``u_lane3``'s inputs at FF, which keep
26.5 ps within the real budget of 190 ps::

   table: FAIL func ff u_lane3 job_*, hash_*, cfg_* (input): margin -143.5 ps, early margin 29.0 ps (hash_block[74])
   table: 36 port groups outside their budget
