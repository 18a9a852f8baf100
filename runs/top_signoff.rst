Sign-off of the routed top, timing and layout
=============================================

``make top-physical`` ran ``signoff run signoff/ime.toml --only timing,layout -j 8`` on the routed
top of the current RTL, with the lane's routed views. It took 17 minutes. The function checks are
run elsewhere, and drc and lvs were left out.

::

   PASS  placement    4 of 4 items passed, 63 s
   PASS  grid         7 of 7 items passed, 118 s
   PASS  macros       27 of 27 items passed, 270 s
   FAIL  electrical   7 of 13 items passed, 380 s
         fail slew/func/SS: 7 pins over; worst rebuffer15100/A 0.509 ns (at most 0.32), ...
   PASS  slack        36 of 36 items passed, 385 s
   PASS  power        3 of 3 items passed, 386 s
   ERROR ir           0 of 2 items passed, 388 s
         error drop/VDD: power.sources: ['M9', 6.52, 13.64] lies on no wire of VDD
   PASS  routing      5 of 5 items passed, 549 s
   PASS  clocks       10 of 10 items passed, 1007 s
   SIGNOFF FAIL ime (not signed off): 12 passed; failed: ir, electrical; not applicable: antenna

The ir check failed because ``signoff/ime.toml`` still held the feed points of the outline before
the RTL grew (375.8 um wide and 53 bumps, against 378.9 um and 60 bumps now). They were written
again with ``make top-power-sources``, and ``make top-physical`` now compares them with the power
grid stage's before it starts sign-off. The ir check alone then passed, in 12 minutes::

   PASS  ir           2 of 2 items passed, 718 s
         drop/VDD: 1.2091 % (at most 2), 8.46 mV at u_pad_buffer.u_mac.u_macro (249.848, 38.88)
         drop/VSS: 1.5557 % (at most 2), 10.9 mV at u_seed_cache.u_tags.u_macro (372.097, 167.664)

With the lane's own 0.44% the drop stays under the specification's 3% on each rail.

==================================  ===============  ====================
figure                              sign-off         flow
==================================  ===============  ====================
setup WNS SS, TT, FF (ps)           +44.1, +183.5,   +37.8, +184.6,
                                    +253.3           +243.3
hold WNS SS, TT, FF (ps)            +26.6, +16.0,    +26.2, +16.1, +7.5
                                    +7.2
mean clock arrival SS (ps)          302.7            299.7
clock skew, port skew (ps)          38.0, 26.0       not reported
clock slew at registers, TT (ps)    44.2 (limit 60)  59.9 at SS
router violations                   0                0
power, top's workload (mW)          89.6, of it      not run
                                    77.5 in macros
static IR drop VDD, VSS             1.21%, 1.56%     not run
==================================  ===============  ====================

The seven pins over the slew limit lie on long nets that the second round of repair after global
routing buffered with small cells. ``repair_design`` would mend them, but on the routed wires it
makes setup far worse (``runs/top_global_route.rst``), so they stand in ``signoff/pending`` until a
repair of slew alone after routing is added.
