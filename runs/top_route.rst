Top detailed routing
====================

The first detailed route of the top, on the RTL with 7,957 top flops, ran 33 minutes and stopped
with 77 violations, because their count no longer fell. The router named the cause::

   [WARNING DRT-9910] 77 violations are left after 25 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count no longer falls. Cure: fewer wires over blocks (most over
   u_node_cache.u_data_low.u_macro) ...
   Violations left: 34 Short on M6, 22 Lef58EolKeepOut on M6, 5 Short on M2, ...

Over the node data SRAMs only M5 to M7 are free, and M6 is the one horizontal layer there, so every
wire from the walker column westwards crosses ``u_data_low`` on M6. Extraction refused that layout
(``RCX-0577``, 80 faults). The route stage now calls the router a second time, which goes on from
the wires that the first call left.

The run that counts here is on the current RTL (9,190 top flops, 36 top chains), from synthesis
to the final views in one ``make top-final``. Its first call closed the route by itself, in 16
minutes, and the second found nothing to do.

===================================  =====================  =====================
figure                               first RTL              current RTL
===================================  =====================  =====================
global route overflow                8 tracks               2 tracks
setup WNS at global route, SS (ps)   -58.8                  +13.3
detailed route violations            77                     0
detailed route time (min)            33                     16
wire length (um)                     not written            1,133,533
vias                                 not written            825,287
setup WNS after extraction, SS (ps)  -47.3 (faults kept)    +37.8
hold WNS after extraction, FF (ps)   +2.4 (faults kept)     +7.5
===================================  =====================  =====================

The figures of the first RTL after extraction come from a scratch extraction that kept the faults,
for comparison only.

The global router still names the strip west of the node cache as the tightest place (145% of
what detailed routing can fill near x 304 um, y 56 um), with 15% of the die above 100%. The route
closes today, but this strip is where the next growth of the walker or the node cache will fail.

After the final extraction seven pins break the slew limit of 320 ps at SS, the worst 524 ps at
``rebuffer15100/A`` and 484 ps at ``u_walker.staging[500]$_DFF_P_/D``. ``repair_design`` is not run
after global routing (``runs/top_global_route.rst``), so nothing mends them yet.
