Make signoff from a clean checkout
==================================

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of commit ``b20544c``, with an empty build
folder, from 01:45 to 02:34 UTC on 26 December 2026 (49 minutes). It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the lane and then on the top, the flat timing and the own
checks::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   table: 18 port groups outside their budget
   signoff: make top-flat failed
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)

The reset lines appear twice for each level, once for the RTL and once for the netlist. The lane's
``lock`` item had nothing to compare in that clone when it ran, and the top's passed. ``make
signoff`` exits with an error because ``make top-flat`` fails on the lane-port budgets, which stand
in ``signoff/pending``.

Both layouts came out as in the working tree. The sign-off figures equal ``runs/signoff.csv``
(top setup +43.061 ps, hold +7.091 ps, 100.3 mW, IR 1.558%, die 72,832.8 um2; lane setup +3.192 ps,
hold +4.828 ps, 9.905 mW, IR 0.439%), and the generated tables ``runs/lane_port_slack.rst``,
``runs/lane_port_slack.csv``, ``runs/top_pin_order.csv`` and ``runs/lane_pin_order.csv`` came out
byte for byte as committed.

An earlier clean run of commit ``2cb34a7``, before the comment, stamp and check changes of the
three commits that followed, gave the same verdicts in 51 minutes.

Release
-------

In the same clone, ``make handoff handoff-check`` and then ``signoff run --release`` on each level
ran after ``make signoff``:

   handoff-check: 10 read-backs of build/handoff/top passed          (02:34 to 02:35)
   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
                                                                     (02:35 to 02:41)
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
                                                                     (02:41 to 03:09)

Every check of both release runs passed, ``lock`` included, and their figures equal
``runs/signoff.csv``. The own row ``lane-port-budgets`` of ``signoff/pending`` is not a sign-off
item, so the release runs do not read it. It stays open, and the design is not signed off as a
whole.

The continuous-integration script ``.ci/run`` passed in a separate fresh clone of the same commit
with an empty ``HOME`` and a bare environment, in 462 s (``ci: 3 passed, 0 failed``).
