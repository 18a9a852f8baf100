Make signoff from a clean checkout
==================================

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of commit ``4ff2391``, with an empty build
folder, from 22:20 to 23:16 UTC (55 minutes). It rebuilt both levels from the RTL to GDS, ran the
sign-off command on the lane and then on the top, the flat timing and the own checks::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL ime (not signed off): 28 passed; failed: record; open: electrical; not applicable:
   frozen, antenna, rebuilt, faults
   signoff: make top-flat failed
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT

The lane's layout came out the same as in the working tree, and so did the top's (the same seven
pins over the slew limit, ``rebuffer15100/A`` the worst at 509 ps). The top failed ``record``
because no run had yet written its figures to ``runs/signoff.csv``. Its ``electrical`` item was on
the pending list, and the slew ECO of ``runs/top_slew_eco.rst`` came after this commit. The flat
timing failed on the lane-port budgets, 34 of 80 groups in this layout, which is also on the
pending list.
