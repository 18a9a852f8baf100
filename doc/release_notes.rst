Release notes
=============

Version 1.2
-----------

Version 1.2 is the engine ``ime`` with its four placements of ``ime_lane``, as built by ``make
signoff`` from a clean checkout of commit ``d365d49`` (``runs/make_signoff.rst``). It is signed
off: the sign-off command gave SIGNOFF PASS on both levels in that run and in the release run, on
26 December 2026, and every check of the project's own passed, the flat lane-port table included.

=====================================  ========================================================
run                                    result
=====================================  ========================================================
``make signoff``, ``ime_lane``         SIGNOFF PASS, 28 passed
``make signoff``, ``ime``              SIGNOFF PASS, 30 passed
``make top-flat``                      every lane port group within its budget, 84 of 84
scan shift, lane and top               PASS, 12 and 84 chains
four-state reset, RTL and netlists     PASS on both levels
SLVT share                             PASS, 0% on every level
floorplan check, lane and top          PASS
``signoff run --release``, lane        SIGNOFF PASS, 28 passed
``signoff run --release``, top         SIGNOFF PASS, 30 passed
``make handoff handoff-check``         20 read-backs passed
=====================================  ========================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

=====================================  ====================  ========================================  ==========================
target                                 limit                 measured                                  run
=====================================  ====================  ========================================  ==========================
clock, functional mode, SS             888.8 ps              lane +3.2 ps, top +21.0 ps setup          sign-off, both levels
hold, functional mode, FF              0 or more             lane +4.8 ps, top +11.2 ps                sign-off, both levels
clock, scan shift, SS                  10 ns                 lane +1,867.7 ps, top +3,413.4 ps setup,  sign-off, both levels
                                                             both bound by ``scan_en``
flat timing, both levels and modes     met                   +12.3 ps setup (SS), +8.7 ps hold (FF)    ``make top-flat``
lane port budgets, four placements     every group within    84 of 84; inputs keep 6.5 ps or more at   ``runs/lane_port_slack.rst``
                                                             SS, outputs 6.8 ps, output early margin
                                                             0.1 ps or more at FF
throughput, metadata cached            14 cycles a line      12.71                                     bench, ``test=workload``
pad latency                            30 cycles             30                                        bench, ``test=latency``
static IR drop                         lane 1.0%, top 2.0%   lane 0.44%, top 1.56%                     sign-off, both levels
die area                               72,833 um2            72,832.8 um2                              sign-off, top
SLVT share                             at most 25%           0%                                        ``make checks``
scan chains                            at most 300 flops     lane 12 of 205, top 36 of 272             ``make checks``
routing layers                         lane M6, top M7       met                                       sign-off ``routing``
=====================================  ====================  ========================================  ==========================

Changes since 1.1
~~~~~~~~~~~~~~~~~

* Four lane-input launch registers of the routed top are sized up in a scripted stage after the
  slew repair (``9c_ports``), which measures every lane input as the flat table does. The job,
  hash and configuration inputs of ``u_lane2``, which used 190.2 ps of their 190 ps at SS, now use
  182.2 ps (``runs/top_port_sizing.rst``).
* ``scan_en`` is timed in the shift mode of both levels, at 10 ns, setup and hold, to every scan
  enable and clock-gate test enable, 2,478 endpoints in each lane and 9,792 at the top. The timing
  views of both levels carry its arcs, and it has a shift budget of 7,000 ps at the lane. It is no
  longer a use restriction.
* The hand-off constraints and lane budget files are written for each mode and corner with the
  mean clock arrival as a number, and need no sign-off procedures.
* The integration notes state what each level's power holds.

Open
~~~~

Nothing of the sign-off command or of the project's checks is open. These weaknesses are known
and listed in the integration notes:

* The flat table reads the lane outputs through their capture paths' required times, which take
  off the reconvergence of the lane's launch clock and the top's capture clock. Without that credit
  the outputs would miss by up to 9.2 ps at SS and their early margin would fall to -9.3 ps at FF.
* The outputs' early margins at FF are thin (0.1 ps on ``u_lane3``, 3.2 to 6.5 ps on the others).
* ``part_valid`` of every lane is unloaded at the top and untimed.

Estimates
~~~~~~~~~

The SRAMs have typical timing views only, derated by 10% at every corner, so every path through an
SRAM is an estimate. Power and IR drop take each SRAM's Liberty power and add the specification's
estimate on top, so both count every SRAM twice and are pessimistic. The SRAMs have no layout in
the GDS, since the platform ships none, and LVS treats them as black boxes.
