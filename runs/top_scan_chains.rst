Top scan chains over the limit
==============================

The first top placement with scan stitched the top's 7,957 flops into the 24 chains that the RTL
then gave it, ports 48 to 71. Each chain held 331 or 332 flops, over the limit of 300, and the
floorplan check failed on all 24::

   scan: chain 48 has 331 flops
   scan: chain 49 has 332 flops
   ...
   scan: 7957 flops in 24 chains
   check: FAIL chain 48 has 331 flops
   check: all 7957 scan flops in 72 chains
   check: 24 failures

The limit needs at least 27 top chains for those flops, and every top chain needs a port pair of
its own, so only the RTL could mend it. The RTL package now sets ``TOP_SCAN_CHAINS`` to 36, with
ports 48 to 83, and the flow reads the count from there. The same RTL has 9,190 top flops.

==============================  ===========  ===========
figure                          first RTL    current RTL
==============================  ===========  ===========
top flops                       7,957        9,190
top chains                      24           36
longest top chain               332          256
floorplan check                 24 failures  passes
==============================  ===========  ===========
