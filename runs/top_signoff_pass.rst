Top: SIGNOFF PASS
=================

``signoff run signoff/ime.toml -j 8 --record`` ran from 23:11 to 23:37 UTC on commit ``cf2d413``, on
the routed top with the lane-port budgets in the flow and the slew ECO (``runs/top_slew_eco.rst``),
after the lane's own run had passed in ``build/signoff/ime_lane``. It wrote the top's figures to
``runs/signoff.csv``::

   PASS  electrical   13 of 13 items passed, 468 s
   PASS  lvs          7 of 7 items passed, 484 s
   PASS  ir           2 of 2 items passed, 1005 s
   PASS  drc          3 of 3 items passed, 1367 s
   PASS  levels       1 of 1 items passed, 0 s
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================  ==========================
figure (sign-off)                  value
=================================  ==========================
setup WNS (func, SS)               +43.1 ps
hold WNS (func, FF)                +7.1 ps
mean clock arrival, SS             309.9 ps
clock skew, port skew              24.8 ps, 13.1 ps
clock slew at TT                   44.2 ps
power (workload)                   100.3 mW, 87.5 mW of it in macros and lanes
IR drop, worst rail                1.56%
DRC markers beyond stock rules     0
placed top cells                   56,269
=================================  ==========================

The top is timed by the lane's Liberty views as given, so paths inside the lanes are left to the
lane's own run and to the flat timing (``make top-flat``), which still finds 18 of the 80 lane
port groups outside their budget (``runs/top_lane_budgets.rst``). The DRC deck ran on a sample of
the die's windows. Power and IR rest on the SRAMs' typical views and the specification's macro
powers, so they are estimates.
