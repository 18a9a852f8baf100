Runs of the top
===============

Each row is a run of the top layout that decided something. Timing is at SS in func mode on the
flow's own wires (placement estimate, global routes or extraction), hold at the worst of SS and FF,
and area is the utilisation measured flat over both levels. The record beside each row tells what
was learned.

========================  =============  ========  ========  =======  ===========  =====  ======  ===============================
run                       stage reached  WNS (ps)  TNS (ps)  hold     overflow     DRC    area    record
========================  =============  ========  ========  =======  ===========  =====  ======  ===============================
first RTL, scan           ``6_place``    +22.3     0         +14.2    1            n/a    55.2%   ``top_scan_chains.rst``
first tree                ``7_cts``      -78.2     n/a       +8.3     n/a          n/a    n/a     ``top_clock_tree.rst``
SRAM and lane clock pins  ``7_cts``      +33.2     0         +8.0     n/a          n/a    n/a     ``top_clock_tree.rst``
route reserve 0.25        ``8_groute``   -684.8    -130,780  +21.4    41,117       n/a    n/a     ``top_global_route.rst``
no reserve, one round     ``8_groute``   -70.9     -429      +27.9    11           n/a    n/a     ``top_global_route.rst``
no reserve, two rounds    ``9_route``    -58.8     -196      +8.3     8            77     n/a     ``top_route.rst``
current RTL, 36 chains    ``10_final``   +37.8     0         +7.5     2            0      55.4%   ``top_route.rst``
flat, both levels         flat timing    +12.3     0         +7.5     n/a          n/a    n/a     ``top_flat_timing.rst``
sign-off, timing, layout  sign-off       +44.1     0         +7.2     2            0      68.9%   ``top_signoff.rst``
budgets and regions       ``6_place``    -52.8     -19,650   -10.0    n/a          n/a    55.1%   ``top_lane_budgets.rst``
budgets to global route   ``8_groute``   -74.2     n/a       +0.9     n/a          n/a    n/a     ``top_lane_budgets.rst``
budgets to the tree       ``8_groute``   +28.0     0         +9.1     0            n/a    n/a     ``top_lane_budgets.rst``
slew repair, old layout   ``9b_eco``     +37.6     0         +7.5     n/a          0      n/a     ``top_slew_eco.rst``
budgets and slew repair   ``10_final``   +38.5     0         +7.2     0            0      54.6%   ``top_slew_eco.rst``
flat, budgets             flat timing    +12.3     0         +7.2     n/a          n/a    n/a     ``top_lane_budgets.rst``
sign-off, budgets         sign-off       +43.2     0         +7.1     0            0      n/a     ``top_slew_eco.rst``
sign-off, port buffer     sign-off       +43.1     0         +7.1     0            0      n/a     ``top_slew_eco.rst``
========================  =============  ========  ========  =======  ===========  =====  ======  ===============================

The first six rows ran on the first RTL with scan (7,957 top flops in 24 chains), the others on the
current RTL (9,190 top flops in 36 chains). The rows of budgets and regions and of budgets to global
route time the lane pins against the lane's budgets, so their WNS is that of a lane-port path. The row of the old
layout is the slew repair run on the routed database of the sign-off row, in a scratch folder.
The area of the budget rows is that of placement. Timing of the row with 77 violations is that of its
global routes, because extraction refused the layout. Sign-off's area counts each lane by its
outline, not by its cells, so it reads higher than the flat utilisation.
