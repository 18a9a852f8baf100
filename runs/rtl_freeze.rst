RTL freeze
==========

The RTL is frozen at commit ``1b442d7``, the last commit that changed ``rtl/``. From here on an RTL
change needs a reason from a report, a review or a failing test, and it is recorded here.

The outline follows from the measured areas of that RTL. The top's core is made twice as wide as it
is tall and sized for 54% flat utilisation (cells of both levels and all 14 SRAMs over the core),
as the plan derives.

=======================================  ===========================================
figure                                   value
=======================================  ===========================================
die                                      378.864 x 192.240 um
lane die                                 73.980 x 88.020 um, placed four times
plain channels between lanes             2.052 um
utilisation, flat                        54.7% placed and 55.4% routed at freeze; 54.6% routed in the
                                         latest layout (``runs/top_slew_eco.rst``)
cells as placed, flat                    about 132,000 (top 54,394, each lane 19,447)
SRAM macros                              14
=======================================  ===========================================

These figures come from ``make top-final`` on that commit (``runs/top_route.rst``), with the
lane's routed views (``runs/lane_07_full.rst``). Routing, repair and hold buffers add about
0.7 points to the placed utilisation.

Changes after freeze
--------------------

None.
