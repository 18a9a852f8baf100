Lane R12: SIGNOFF PASS
======================

R12 is ``signoff run signoff/ime_lane.toml -j 4 --record`` at 21:58 UTC on commit ``714a703``,
on the routed lane of R9 to R11. Two things changed since R11. The lane's function checks now run
all twelve bench runs, where they had run the workload alone, so the control mutants went from 13
of 20 caught to 19 of 20. The key SRAM's power for IR is now the specification's 2.5 mW
(``[power] macro_mw``). The run wrote its figures to ``runs/signoff.csv``::

   PASS  drc          3 of 3 items passed, 729 s
           note: 15280 markers lie in 10 rules that stock blocks break too, and are not judged
   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals,
   faults, record

=================================  ==================
figure (sign-off)                  R12
=================================  ==================
setup WNS (func, SS)               +3.2 ps
hold WNS (func, FF)                +4.8 ps
mean clock arrival, SS             144.3 ps
clock skew, port skew              19.7 ps, 15.2 ps
clock slew at TT                   41.2 ps
power (top's workload)             9.91 mW, of it 5.75 mW in the SRAM
IR drop                            0.44% (3.1 mV)
DRC markers beyond stock rules     0
=================================  ==================

The DRC deck ran on 36 of the die's 72 windows. LVS on ASAP7 traces the GDS's metal to every cell
pin; the key SRAM is a black box there. Power and IR rest on the SRAM's typical view and the
specification's macro power, so they are estimates.
