Lane run R4: first full sign-off
================================

``signoff run signoff/ime_lane.toml -j 8 --only logic,timing,layout,decks,project --out
build/signoff/ime_lane_full`` at 19:28 UTC, on the layout of R3 (commit ``5bcd0f7`` with the flow
in the working tree). The function group was left out, because the lane's bench is the top's and
was still being written. The run took 11.5 minutes and ended::

   SIGNOFF FAIL ime_lane (not signed off): 19 passed; failed: structure, slack, clocks, record

The drc, lvs, routing, placement, grid, macros, equiv, rtl, power and ir checks passed. Power was
7.699 mW on the top's workload.

Failures
--------

``structure``::

   fail drivers: 12 nets with drivers that can fight not listed under [[allow]] what = "drivers":
   scan_out[0], scan_out[10], scan_out[11], scan_out[1], scan_out[2] and 7 more

Synthesis ties each ``scan_out`` low through ``TIELOx1`` and a ``BUFx2``. The stitch took the port
off that net and removed a tie cell on it, but the net's driver was the buffer, so the buffer and
its net, still named ``scan_out[k]``, stayed. Sign-off joins a net to the port of the same name and
saw two drivers. The flow had warned of it (``STA-3592``, the net name would read as another's).
``flow/common/scan_stitch.tcl`` now removes the dead net with every buffer and tie cell behind it.

``slack``::

   fail setup/func/SS: -0.031117 ns (at least 0), scan_in[6] to job_block_q[0]$_DFF_P_/SI;
   11 of 5069 endpoints miss, by 0.1348 ns in all

Sign-off times the ``SI`` checks in functional mode, so the false path of R3 was wrong, and hold
repair had padded the scan inputs with no regard to their setup (``input1946``, ``hold9625``,
``hold15100``: 131 ps at SS, where the window left 101 ps). The false path was removed, and the
scan inputs' hold margin was studied in ``lane_04_scan_window.rst``.

``clocks``::

   fail slew/func/TT: 82.834 ps (at most 60), cfg_data_q[127]$_DFF_P_/CLK; 18 of 2453 pins over

All 18 registers hang on the leaf that the key SRAM's clock pin had been hung on. That leaf had a
``BUFx4``, which the tree builder had sized for its registers alone, and the SRAM's pin adds
25 fF::

      19   34.3817   77.5600   45.1700  994.5952 ^ clkbuf_leaf_29_clk/Y (BUFx4_ASAP7_75t_L)
                     78.5418    4.8834  999.4786 ^ cfg_data_q[127]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

``8_cts.tcl`` now gives that leaf a ``BUFx12f`` when it hangs the SRAM on it.

``record`` had no row yet in ``runs/signoff.csv``. The next full run wrote it with ``--record``.

=================================  ==========================  ==========================
check                              R4                          R6 (after the fixes)
=================================  ==========================  ==========================
structure, ``scan_out`` drivers    12 nets                     passed
setup WNS, TNS (func, SS)          -31.1 ps, -134.8 ps         +3.6 ps, 0
hold WNS (func, FF)                +5.7 ps                     +1.3 ps
clock slew at TT                   82.8 ps on 18 pins          41.2 ps
record                             no row                      written
=================================  ==========================  ==========================
