RTL freeze
==========

The RTL was frozen at commit ``1b442d7``. From then on an RTL change needs a reason from a report,
a review or a failing test, and it is recorded here under Changes after freeze; there have been two,
in commits ``a1e65ae`` and the configuration lock of release 1.5.

The outline follows from the measured areas of that RTL. The top's core is made twice as wide as it
is tall and sized for 54% flat utilisation (cells of both levels and all 14 SRAMs over the core),
as the plan derives. Since then the flow holds the core at that size (``TOP_CORE_SIZE`` in
``flow/top/top.mk``), so later RTL changes show up as utilisation.

=======================================  ===========================================
figure                                   value
=======================================  ===========================================
die                                      378.864 x 192.240 um
lane die                                 73.980 x 88.020 um, placed four times
plain channels between lanes             2.052 um
utilisation, flat                        54.7% placed and 55.4% routed at freeze; 55.1% placed with the
                                         job pipeline stage (``runs/top_port_registers.rst``)
cells as placed, flat                    about 132,000 (top 54,394, each lane 19,447)
SRAM macros                              14
=======================================  ===========================================

These figures come from ``make top-final`` on that commit (``runs/top_route.rst``), with the
lane's routed views (``runs/lane_07_full.rst``). Routing, repair and hold buffers add about
0.7 points to the placed utilisation.

Changes after freeze
--------------------

=========================  ==============================================================================
change                     a register stage between the dispatch and each lane's job pins
                           (``LANE_JOB_STAGES`` = 1 in the package; ``rtl/top/ime.sv``,
                           ``rtl/top/ime_dispatch.sv``), 572 flops
reason                     the flat lane-port table (``runs/lane_port_slack.rst``): the job inputs of all
                           four lanes used up to 332.7 ps of their 190 ps budget, because each job register
                           also holds its own next state and stood between its logic and the lane pin.
                           The stage gives the job a cycle of its own to cross to the pins and leaves a
                           register whose only load is the pin, which the layout then moves to it
                           (``flow/top/port_pull.tcl``, ``runs/top_port_registers.rst``).
cost                       pad latency 29 to 30 cycles, at the goal's bar of 30; throughput unchanged at
                           12.71 cycles a line
checks rerun               bench (15 of 15), coverage (3 of 3) and mutants (2 of 2, the survivors listed in
                           ``doc/testbench.rst``) with the sign-off command's function groups; equivalence
                           of the top's netlists in its sign-off run
outline                    unchanged: the core stays at 374.544 x 187.920 um (``TOP_CORE_SIZE``), and the
                           flops show up as utilisation
=========================  ==============================================================================

=========================  ==============================================================================
change                     the configuration lock (register LOCK, 0x144) in the configuration decoder
                           (``CFG_LOCK`` in the package; ``rtl/top/ime_config.sv``): registers ``locked``
                           and ``lock_request``; while locked every CONFIG but ROOT decodes as unknown; a
                           LOCK invalidates no cache. The testbench's lock tests come with it.
reason                     release 1.4 built the lock as a functional ECO on the routed top
                           (``runs/eco_cfglock.rst``). Its worst setup path, +20.5 ps at SS against
                           +59.8 ps before, runs from ``u_config.region_base[0]`` through the copy of the
                           region comparison that the netlist patch had to add in front of
                           ``region_loaded``. Synthesised from the RTL, the lock is one decode with the
                           rest, and the top's next base layer carries it without the copied logic.
cost                       two flops; the top is laid out again (release 1.5)
checks rerun               bench, coverage and mutants on the folded RTL with the sign-off command's
                           function groups; equivalence of the top's netlists in its sign-off run
outline                    unchanged (``TOP_CORE_SIZE``)
=========================  ==============================================================================
