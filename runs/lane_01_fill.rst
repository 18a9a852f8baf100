Lane run R1: first route stops at fill
======================================

``make lane-route`` at 19:23 UTC, on commit ``5bcd0f7`` with the new stages ``8_cts`` to
``11_final`` in the working tree. The clock tree, global route and detailed route ran through in
33 s. The final stage stopped at the first command::

   [ERROR DPL-0050] No fillers found for LVTN.
   Error: 11_final.tcl, 9 DPL-0050

Cause and fix
-------------

The lane mixes RVT and LVT cells, and an LVT cell sits on its own implant. The filler list named
only the RVT fillers, so no filler could close a gap next to an LVT cell. ``LANE_FILL_CELLS`` now
holds ``FILLER`` and ``FILLERxp5`` of both flavours.

=============================  ===================  ===================
figure                         R1                   R2 (next run)
=============================  ===================  ===================
stage reached                  ``10_route``         ``11_final``
global routing overflow        0                    0
router violations              0 after 6 passes     0
setup WNS SS (flow)            +0.7 ps at 9_groute  -1.1 ps, final
hold WNS FF (flow)             +0.2 ps at 9_groute  +1.9 ps, final
=============================  ===================  ===================

Global routing used at most 35% of M3 and left no overflow, and detailed routing ended with no
violation after 6 passes. Timing after the tree is taken up in ``lane_02_first_route.rst``.
