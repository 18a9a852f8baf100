Lane runs T3, T4 and T6: the scan inputs' hold margin
=====================================================

These runs were made in a scratch build folder (``make BUILD=<scratch> lane-route``, 19:40 to
19:57 UTC, commit ``5bcd0f7`` with the flow in the working tree) and timed by sign-off (``--only
timing,structure`` for T3, ``--only slack,clocks`` for the others) from a copy of
``signoff/ime_lane.toml`` that points at that folder. All three carry the fixes of R4: the stitch
removes the tie cones, the SRAM's leaf gets a ``BUFx12f``, and the scan inputs' setup is timed.

The window
----------

A scan input must reach its first flop between two bounds. Setup at SS allows about 100 ps: the
period less the budget of 720 ps, 27 ps of uncertainty, 8 to 21 ps of setup time and about 25 ps
between the late reference register and the early capture. Hold at FF needs about 30 ps: 8 ps of
uncertainty, 7 ps of hold time and about 15 ps between the early reference and the late capture.
The buffers are 1.7 to 1.9 times slower at SS than at FF, which leaves a window of about 20 ps at
SS for each path.

In these runs the flow's figures for these paths agreed with sign-off's within 1.5 ps, but the
hold slack at FF moved by up to 4 ps between global and detailed routing. R2 had shown that the
full hold margin of 8 ps on these paths costs their setup. The margin is given through the flow's
earliest arrival on ``scan_in`` (``LANE_HOLD_MARGIN`` less ``LANE_SCAN_HOLD_MARGIN``), so that the
other paths keep 8 ps.

Runs
----

T3 gave the scan inputs no hold margin at all. It passed with room for setup, but its hold at FF
rested on the routing's drift. T4 set 3 ps, and ``scan_in[8]`` missed hold at FF by 0.1 ps. In the
flow that path kept 17.3 ps of setup at SS, but ended 3.1 ps below its target after detailed
routing. T6 set 5 ps, and every path met both checks.

=====  ==============  ==============================  ===============================
run    scan margin     setup WNS SS (sign-off)         hold WNS FF (sign-off)
=====  ==============  ==============================  ===============================
T3     0 ps            +9.5 ps (``scan_in[10]``)       +1.7 ps (``scan_in[5]``)
T4     3 ps            +6.4 ps (``scan_in[5]``)        -0.1 ps (``scan_in[8]``)
T6     5 ps            +3.6 ps (``scan_in[1]``)        +1.3 ps (``cfg_data[74]``)
=====  ==============  ==============================  ===============================

A fourth run let hold repair spend setup down to 0 (``-setup_margin 0``). It gave the same
database as T4, so the option was dropped. T6's setting went into ``lane.mk``, and R5 rebuilt the
real build folder with it, giving the same final DEF as T6, byte for byte.

Unchecked
---------

The window is narrow, and a change of placement can move these paths by a few ps either way. A
repair after detailed routing, on extracted wires, would hold them more firmly and was not tried.
