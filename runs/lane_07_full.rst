Lane runs R10 and R11: whole sign-off with the function group
=============================================================

Once the top's bench built and passed for the lane (``--only design,bench`` at 20:34 UTC: 4 of 4
runs passed), the lane was signed off with every group, on the layout of R9. R10 ran at 20:41 UTC
with ``--record`` on commit ``3957fe0``, R11 at 21:01 UTC without it on commit ``58599bf`` (the
new commits touched the bench and CI, not the lane), both with the flow in the working tree::

   signoff run signoff/ime_lane.toml -j 8 --out build/signoff/ime_lane_all

R10 failed on one item::

   FAIL  mutants      1 of 2 items passed, 425 s
           fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent, 2 set
           aside)

Of the 7 surviving control mutants, 5 sit in the hash unit's clock gates (the gate held open during
reset, one gate stuck shut, and the ``cfg_kind`` decode that loads a gate's enable), 1 in the hash
step counter and 1 in the reset value of ``cfg_valid_q``. The top's bench tests the lane and does
not reach them. This is a matter of the bench and the RTL, not of the layout, so the item went into
``signoff/pending`` with its figure, and R11 ended open::

   OPEN  mutants      1 of 2 items passed, 313 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF OPEN ime_lane (not signed off): 27 passed; open: mutants; not applicable: frozen,
   antenna, rebuilt, levels, goals, faults

==================================  =========================
figure (R11)                        value
==================================  =========================
setup WNS (func SS, TT, FF)         +3.2, +45.6, +68.9 ps
hold WNS (func FF, TT, SS)          +4.8, +10.8, +18.2 ps
setup WNS (shift, SS)               +5,464 ps
clock arrival (SS, TT, FF)          144.3, 105.3, 84.4 ps
clock skew, port skew               19.7 ps, 15.2 ps
clock slew at TT                    41.2 ps (limit 60)
DRC markers beyond stock rules      0 (15,280 stock markers)
router violations                   0
power, leakage                      7.41 mW, 0.14 mW
static IR drop                      0.44% (3.1 mV, limit 1.0%)
bench cycles a line                 12.71
whole run                           7.2 minutes on 8 cores
==================================  =========================

The rule deck ran on 36 of the die's 72 windows, so half the die was not checked by it. LVS traced
metal and vias to the cells' pins and extracted no device, and the key SRAM is a black box there.
Power, IR and the SRAM's paths rest on its typical view and are estimates.
