Lane runs R5 to R8: sign-off after the fixes
============================================

R5 is ``make lane-views lane-picture`` at 19:58 UTC on commit ``31d068b``, with the fixes of R4 and
a scan hold margin of 5 ps in the working tree. It gave the same final DEF as the scratch run T6.
R6 is the full sign-off run on it, without the function group, at 19:59 UTC, with ``--record``.

R6: power and IR could not run
------------------------------

Every check of the logic, timing, layout and decks groups passed, but power and IR stopped::

   ERROR power        0 of 1 items passed, 39 s
           error run: the bench does not build: %Error: tb/ime_tb.sv:11:3: Reference to 'ime_bench'
           before declaration (IEEE 1800-2023 6.18)

The top's bench had gained two files (``tb/ime_link_if.sv``, ``tb/ime_bench_pkg.sv``) that
``designs/ime_lane.json`` did not list. They were added in the order of ``design.json``. R7 ran
``--only power,ir --out build/signoff/ime_lane_power --record`` at 20:05 UTC on the same layout,
and both passed::

   PASS  power        3 of 3 items passed, 151 s
   PASS  ir           2 of 2 items passed, 195 s
           note: static, with ideal supplies: VDD over its 16 pin shapes on M6; VSS over its 16 pin
           shapes on M6

R8: one run with every group
----------------------------

R8 repeated the whole run at 20:15 UTC on commit ``3957fe0``, after a rebuild that left the final
DEF unchanged. It passed every check that it ran::

   SIGNOFF PARTIAL ime_lane (not signed off): 22 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record; not run: design, bench, coverage, mutants, gatesim

=================================  ==================  ==================
figure (sign-off)                  R4                  R8
=================================  ==================  ==================
setup WNS (func, SS)               -31.1 ps            +3.6 ps
hold WNS (func, FF)                +5.7 ps             +1.3 ps
clock skew                         not kept            20.2 ps
clock slew at TT                   82.8 ps             41.2 ps
DRC markers beyond stock rules     0                   0
cell area                          2,955.0 um2         2,822.8 um2
power (top's workload)             7.699 mW            7.396 mW
IR drop                            passed              0.44% (3.1 mV, R7)
=================================  ==================  ==================

The worst setup path ran from ``scan_in[1]`` into its chain's first flop, and the worst hold path
from ``cfg_data[74]`` into its input register, 1.3 ps clear. In the flow that path had met the
hold margin of 8 ps at global routing and kept only 1.7 ps after detailed routing, which led to
the input hold margin of ``lane_06_input_hold.rst``.

The DRC deck ran on 36 of the die's 72 windows, and found 14,929 markers in 10 rules that stock
blocks break too, which are not judged. LVS traced the GDS's metal to every cell pin and found no
open or short; the key SRAM is a black box there. Power and IR rest on the SRAM's typical view and
are estimates.
