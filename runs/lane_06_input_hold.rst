Lane runs T7 and R9: a hold margin for the inputs
=================================================

T7 is a scratch run (``make BUILD=<scratch> lane-route`` at 20:21 UTC, commit ``3957fe0`` with the
flow in the working tree, sign-off ``--only slack,clocks``). R9 is ``make lane-views lane-picture``
on the real build folder with the same settings, which gave the same final DEF, and the full
sign-off run on it at 20:27 UTC, with ``--record``.

Cause
-----

In R8 the worst hold path ran from ``cfg_data[74]`` into ``cfg_data_q[74]`` and kept 1.3 ps at FF.
The flow had repaired it to the margin of 8 ps at global routing, and it lost 6.7 ps by sign-off.
Its setup had 500 ps to spare. An input's hold is counted from the register that lies nearest the
mean clock arrival, and that register, with the latencies of the leaves, moves once the wires are
routed, so the inputs lose more hold than the registers' own paths do.

Fix
---

The inputs ``job_*``, ``hash_*``, ``cfg_*`` and ``rst_n`` now get a hold margin of 12 ps
(``LANE_INPUT_HOLD_MARGIN``), given as an earliest arrival of -4 ps in the flow alone. The
committed constraints keep 0. The scan inputs keep 5 ps. Hold repair added 1,221 buffers in all,
against 1,128 before, and global routing still ended without overflow.

=================================  ==================  ==================
figure (sign-off)                  R8                  R9
=================================  ==================  ==================
setup WNS (func, SS)               +3.6 ps             +3.2 ps
hold WNS (func, FF)                +1.3 ps             +4.8 ps
worst input hold (not scan)        +1.3 ps             +5.7 ps
worst register hold (FF)           not kept            +8.5 ps
standard cells                     19,389              19,447
cell area                          2,822.8 um2         2,833.5 um2
power                              7.396 mW            7.405 mW
=================================  ==================  ==================

The run passed every check that it ran::

   SIGNOFF PARTIAL ime_lane (not signed off): 22 passed; not applicable: frozen, antenna, rebuilt,
   levels, goals, faults, record; not run: design, bench, coverage, mutants, gatesim

The worst setup path runs from ``scan_in[0]`` into ``hash_block_q[51]`` (+3.2 ps at SS), the worst
hold path from ``scan_in[5]`` into ``job_block_q[41]`` (+4.8 ps at FF). The SRAM read path into
``state1[123]`` keeps 15.6 ps at SS.
