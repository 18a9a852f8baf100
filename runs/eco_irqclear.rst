Error-interrupt clear in metal alone
====================================

Release 1.6 makes the IRQ_CLEAR change (``eco/irqclear_rtl.patch``) on the spare cells of the
routed top base, in metal alone. Every run below was made on 27 December 2026. The trials ran in
the working build on the routed bases T16b, R16a and R16b (``spare_cells.rst``); the release ran
in the fresh clone of ``runs/make_signoff.rst`` on the base that it built.

The change in the netlist
-------------------------

The patched RTL changes the next state of three registers: ``u_egress.irq_error`` (cleared by an
applied IRQ_CLEAR alone) and the two bits of ``u_egress.rsp_status`` (an IRQ_CLEAR is answered OK).
Random vectors found only the first: the second and third need the 12-bit register number at 0x145
with the 34 high address bits zero, which no vector gave. The netlist patch therefore proves every
point that the base's and the patched RTL's syntheses build differently (6,608 on the release base),
which added both status bits, and simulates again with 33 vectors in which the solver makes each
changed point's old and new logic differ. The patch is copied from a synthesis of the patched RTL
that uses the spares' functions alone, so each of its gates maps onto one spare.

=================================================  ==========  ============  ===============================
patch generator and spare assignment               patch       spare gates   setup at SS, flow (base)
=================================================  ==========  ============  ===============================
release 1.5's synthesis, any cells (release 1.5)   52 cells    189 mapped    not laid out
spare functions, random vectors (R16a)             113 gates   113           -1,781.3 ps (+52.0)
spare functions, guided vectors (R16b)             101 gates   not laid out
as above, complements through an inverter (R16b)   25 gates    25, nearest   -587.7 ps (+52.0)
as above, spares moved to shorten wires (R16b)     25 gates    27            +37.6 ps (+52.0)
as above, routed wire weighted three times (R16b)  25 gates    29            +52.0 ps (+52.0)
as above, on the release base                      33 gates    40            -88.5 ps (+60.2)
taps beside their nets, equal weights (release)    33 gates    48            +41.5 ps (+60.2)
=================================================  ==========  ============  ===============================

On the nearest free spares the change's decode ran as a chain of up to 15 gates of size one, each
in another cluster, from ``u_datapath.computed`` or ``u_ingress.entry`` to ``irq_error``, with 20
to 48 fF on each stage. Moving the gates between free spares of their type to shorten the boxes
round their nets, and driving a net of over 40 um from a spare buffer, took the chain to +37.6 ps,
and counting wire on routed nets three times to +52.0 ps on R16b. On the release base the same
settings left the chain spread again (-88.5 ps, ``irq_error`` at 1,199.7 ps). With equal weights the
change's own paths met, but its taps loaded the base's paths that read the same register outputs:
``u_ingress.entry[3]``'s output went from 1.4 fF and two loads to 10.0 fF and five, and the path from
it into the seed SRAM's address from +96.4 to +38.1 ps. A routed net that a spare reads more than
10 um from its own pins is therefore read through a spare buffer beside those pins. Of the tap
bounds tried (5, 10 and 20 um, trials A to H), 10 um gave the best setup, +41.5 ps, which is 18.7 ps
below the base's in the flow and misses the 5 ps of the change request. Its worst path is a base
path (``u_ingress.entry[35]`` into a lane bank clock gate of ``u_config``): the decode net
``_39901_`` on it went from three loads and 4.2 fF to four and 12.9 fF, which cost 25 ps at that
stage and 32 ps on the path. Judging a tap by its distance to the nearest pin of the routed net,
rather than to the box round its pins, gave +40.8, +41.4 and +25.0 ps with bounds of 10, 5 and 20
um (trials I to K), and weighting routed wire twice -41.6 ps (L), so the release keeps the box. The
patch taps the routed decode itself, and a patch that taps nets of more slack, or reads its taps
through a buffer of a smaller input than ``BUFx12f``, is the next attempt.

Gates and spares
----------------

The release's patch has 33 gates and takes 48 spares: 15 buffers (tap and long-wire buffers), 9
NAND2, 8 inverters, 7 NOR2, 5 AOI21 and 4 OAI21. Nine cells of the base drive nothing after the
change and stay in place, as they must in a change of metal alone (``_54593_`` to ``_54599_``,
``_60929_``, ``_54496_``, ``rebuffer18284`` and ``rebuffer46701``). The XOR2 and flop spares are not
used. The table gives each gate of the patch and the spares it took, a tap or long-wire buffer
first where it has one.

===============  ========  =========================================================================================
patch cell       function  spares taken (x, y in um)
===============  ========  =========================================================================================
eco_irqclear_0   OAI21x1   ``spare_27_buf_0`` (87, 86), ``spare_46_oai21_0`` (175, 79)
eco_irqclear_1   OAI21x1   ``spare_19_oai21_0`` (160, 79)
eco_irqclear_2   NOR2x1    ``spare_79_buf_0`` (91, 79), ``spare_79_nor2_0`` (88, 79)
eco_irqclear_3   NOR2x1    ``spare_61_buf_0`` (218, 64), ``spare_61_nor2_0`` (216, 64)
eco_irqclear_4   AOI21x1   ``spare_61_aoi21_0`` (216, 64)
eco_irqclear_5   AOI21x1   ``spare_39_aoi21_0`` (224, 79)
eco_irqclear_6   NOR2x1    ``spare_100_nor2_0`` (233, 73)
eco_irqclear_7   INVx2     ``spare_45_inv_0`` (240, 64), ``spare_6_buf_0`` (256, 56)
eco_irqclear_8   NAND2x1   ``spare_100_nand2_0`` (232, 73)
eco_irqclear_9   NOR2x1    ``spare_39_nor2_0`` (223, 79)
eco_irqclear_10  INVx2     ``spare_39_inv_0`` (225, 79), ``spare_45_buf_0`` (241, 64)
eco_irqclear_11  OAI21x1   ``spare_102_buf_0`` (227, 52), ``spare_4_oai21_0`` (228, 64)
eco_irqclear_12  NAND2x1   ``spare_4_nand2_0`` (227, 64)
eco_irqclear_13  INVx2     ``spare_100_inv_0`` (235, 73)
eco_irqclear_14  NAND2x1   ``spare_45_nand2_0`` (238, 64)
eco_irqclear_15  INVx2     ``spare_4_inv_0`` (229, 64)
eco_irqclear_16  NAND2x1   ``spare_72_nand2_0`` (253, 79)
eco_irqclear_17  INVx2     ``spare_30_buf_0`` (262, 71), ``spare_30_inv_0`` (262, 71)
eco_irqclear_18  NAND2x1   ``spare_30_nand2_0`` (260, 71)
eco_irqclear_19  NOR2x1    ``spare_72_buf_0`` (256, 79), ``spare_72_nor2_0`` (253, 79), ``spare_81_buf_0`` (259, 41)
eco_irqclear_20  INVx2     ``spare_16_buf_0`` (252, 90), ``spare_72_inv_0`` (255, 79)
eco_irqclear_21  NOR2x1    ``spare_6_nor2_0`` (253, 56)
eco_irqclear_22  NAND2x1   ``spare_100_buf_0`` (235, 73), ``spare_4_buf_0`` (229, 64), ``spare_6_nand2_0`` (253, 56)
eco_irqclear_23  INVx2     ``spare_49_buf_0`` (286, 64), ``spare_61_inv_0`` (218, 64)
eco_irqclear_24  AOI21x1   ``spare_76_aoi21_0`` (194, 79)
eco_irqclear_25  NAND2x1   ``spare_46_buf_0`` (177, 79), ``spare_76_nand2_0`` (193, 79)
eco_irqclear_26  OAI21x1   ``spare_76_oai21_0`` (194, 79)
eco_irqclear_27  INVx2     ``spare_76_inv_0`` (195, 79)
eco_irqclear_28  AOI21x1   ``spare_46_aoi21_0`` (175, 79)
eco_irqclear_29  AOI21x1   ``spare_19_aoi21_0`` (160, 79)
eco_irqclear_30  NAND2x1   ``spare_19_nand2_0`` (159, 79)
eco_irqclear_31  NOR2x1    ``spare_19_nor2_0`` (160, 79)
eco_irqclear_32  NAND2x1   ``spare_39_buf_0`` (226, 79), ``spare_39_nand2_0`` (223, 79)
===============  ========  =========================================================================================

Changed paths
-------------

The slack at the three changed registers, as the flow extracts the routed base and the patched top
of the release run (setup at SS, hold at FF; ``make eco-paths``):

=======================================  ===============  ===============  ============  ============
endpoint                                 setup, base      setup, patched   hold, base    hold, patched
=======================================  ===============  ===============  ============  ============
``u_egress.irq_error`` D                 +173.8 ps        +50.1 ps         +47.9 ps      +90.3 ps
``u_egress.rsp_status[0]`` D             +148.7 ps        +71.0 ps         +69.5 ps      +50.7 ps
``u_egress.rsp_status[1]`` D             +162.9 ps        +41.6 ps         +79.8 ps      +94.8 ps
=======================================  ===============  ===============  ============  ============

The change adds 1,370 um of wire (sign-off's wire length, 1,151,698 um against the base's
1,150,327 um). On the first release base, routed in the router's ECO mode, the same registers read
+57.6, +86.7 and +61.1 ps of setup.

Routing the change
------------------

The first release run routed the 89 touched nets in the router's ECO mode with every other net
free, and the router ripped up and routed again about 330 of their neighbours to clear its own
violations: 416 nets rerouted against the goal of 300 (sign-off of commit ``ea31ac5``). Neither a
fixed wire type nor ``dont_touch`` keeps the router off a net; a special net it leaves alone. The
metal stage was therefore split into the edits, a scratch session from the edited DEF in which
every other net is special, its wire copied shape by shape into special wiring, and a splice of the
routed wires back into the edited database, step by step as the router encoded them (flow guide,
section Routing a metal-only change). The trials ran on the routed base of the first release run
(its ``10_final.odb``, in the release clone's build) between 11:55 and 12:30 UTC on 27 December
2026; setup is the flow's own at SS on the extraction of the spliced top (base +60.2 ps), and the
nets are those whose wiring changed against the base.

=====  ==========================================================  ==========  ===========  =========
run    routing                                                     nets        setup SS     sign-off
=====  ==========================================================  ==========  ===========  =========
E16m   every untouched net held, global routing without timing     106         -28.4 ps
E16n   as E16m, then the 27 nets under the base's slack routed     176         +13.1 ps
       first with every neighbour free
E16o   as E16n, global routing with the constraints loaded, clock  153         +33.4 ps
       nets held in the first pass
E16p   as E16o, nets that only gain pins keep their wires          211         +42.1 ps
E16q   the committed flow: trial (all held) and final route        106, 211    +3.0, +41.0  PASS
=====  ==========================================================  ==========  ===========  =========

Holding every net cost setup: the change's wires climbed over the held M2 and M3 wiring to M5 and
M6 (42 um of M2 and 38 um of M3 against 278 and 187 um when routed free, for about the same length
of 1,954 um), and their capacitance rose by 59 fF in all (396.7 to 456.1 fF), up to 5.4 fF on one
tap net. Where a pin could not be reached clean among the held wires (two NOR2 and NAND2 spares of
``spare_19`` side by side), the 17 held signal nets within 0.25 um of the four violations were freed
and routed again. Routing the 25 to 27 nets of the paths below the base's slack first, with their
neighbours free, gave the setup back for 48 to 97 moved neighbours; global routing weighed them
only once the constraints were loaded (+13.1 to +33.4 ps), and a net that only gains a pin now keeps
its wire, which the router extends to the new pin (+42.1 ps). The committed flow takes the critical
nets from a trial route of its own, timed on the trial's extraction: on this base the trial read
+3.0 ps with 106 nets changed and listed 25 critical nets, and the final route moved 97 neighbours
in its first pass and freed 25 held nets in its second, 211 nets in all (89 touched and 122
untouched), at +41.0 ps against the earlier flow's +41.5 ps.

Sign-off
--------

E16q signed off in the working build (31 checks passed, ``nets_rerouted`` 211, setup at SS
+47.3 ps against the base's +50.8 ps), and so did the second release run of commit ``64bff28``
with the same figures. The release's base carries the clock skew trim (``runs/top_skew_trim.rst``),
and the change was made again on it in the release run of ``make_signoff.rst``: its trial read
+11.6 ps with 106 nets changed and listed 24 critical nets, and the final route moved 103
neighbours in its first pass and freed 34 held nets in its second, 226 nets in all, at +40.7 ps in
the flow against the base's +59.1 ps. Sign-off of ``signoff/ime_irqclear.toml`` in that run::

   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS ime-irqclear: 30 passed; not applicable: antenna, rebuilt, faults, record

and ``signoff run --release`` passed with its record (31 checks).

===========================  ============  ==========================  ===================
figure                       goal          patched top                 base
===========================  ============  ==========================  ===================
cells added, removed         0, 0          0, 0
cells moved, resized         0, 0          0, 0
nets rerouted                at most 300   226 (89 touched)
setup WNS, func, SS          base -5 ps    +47.2 ps                    +50.9 ps
hold WNS, func, FF                         +10.1 ps                    +10.1 ps
clock skew, port skew, SS                  27.6 ps, 13.6 ps            24.7 ps, 12.1 ps
power at the workload                      102.14 mW                   102.12 mW
wire length                                1,151,698 um                1,150,327 um
===========================  ============  ==========================  ===================

The change adds 1,370 um of wire. Of its 226 rerouted nets, 45 are new (the patch's own and those
of its tap and long-wire buffers), 17 are the tie nets of the clusters whose spares were taken, 27
are routed nets that the patch taps or re-drives, 103 are neighbours that the first pass of the
final route moved round the critical nets, and 34 are held nets freed next to violations of the
second.

The patched top's clock arrives later than the base's, by 8.9 ps on average at SS (303.8 against
294.9 ps at sign-off; 300.6 against 291.5 ps in the flow), although no clock cell or clock wire
changes. The change's new wires run beside the clock trunks on M5 to M7, and the trunk nets gain
coupling: ``clkbuf_2_0__f_clk``'s load goes from 52.2 to 57.3 fF at SS and ``clkbuf_leaf_8_clk``'s
from 27.8 to 31.6 fF. The clock nets are routed with double spacing, and held as special wiring
they most likely keep only the layers' own spacing from the new wires; this was reasoned from the
loads and not measured wire by wire. The second release run showed the same, 6.5 ps. Setup, hold and the clock skew meet their targets with it.

Holding the clock nets with their rule's spacing was tried on the base of trial T17a
(``top_hold_cells_r16.rst``): each held clock net with the tree's rule got a routing obstruction
round every rectangle on M4 to M7, wider than the rectangle by the rule's spacing less the layer's
(2,931 obstructions). The trial route then left 12,627 violations (5,906 metal spacing, 3,629
end-of-line keep-out, 116 corner spacing, 2,956 shorts), each between an obstruction and a held
wire of the base: the base's own wires stand nearer the clock wires than the rule in many places,
as sign-off's routing check notes (nets with a non-default rule are held to the LEF's spacing, not
to that rule's). The change was taken back (commit ``b2525a1``), and the coupling stays open.

The same flow on another base, trial T17e's (``top_hold_cells_r16.rst``), did not close: sign-off
of its patched top read -369.3 ps of setup at SS on the path from ``u_ingress.entry[6]`` to
``u_egress.irq_error`` and 303 nets rerouted against at most 300, with its other checks passing
(28). The spares that the mapping takes and the routes that the change finds follow the base, so
the ECO is signed off on the release run's base alone, and a new base needs its own ECO trials.

Equivalence with the patched RTL, the patched bench on the RTL and on both netlists from three
random starts and all ones, the flat table (every lane port group within its budget), the scan
shift through every chain, the four-state reset, the SLVT share and the floorplan check with its
spares (48 taken, every register of the top within 15.7 um of a cluster) all passed on the patched
top. The lane is not touched by the change.

Release 1.7
-----------

Release 1.7 connects the supply pins of every added cell at each stage, so the spares draw from the
rails from ``6b_spares`` on. In a fresh clone of commit ``cab8391`` on 28 December 2026 the top's
components were byte for byte those of a rebuild with the earlier stage script through
``6b_spares``. At ``7_cts`` the repair moved 28 cells off the sagging rails where it had moved 27,
and the base then went its own way: 58,032 cells at ``9d_skew`` against 64,151, and +9.4 ps of
setup at SS at sign-off (SIGNOFF PASS, 29 checks). The same metal-only flow on that base took 60
spares and touched 114 nets, routed 213 nets clean, and missed setup on the change's path::

   Startpoint: u_ingress.entry[6]$_DFFE_PP_
   Endpoint: u_egress.irq_error$_SDFFE_PP0P_
                               -379.3   slack (VIOLATED)

as trial T17e had (-369.3 ps on the same path). The run was stopped before the patched top's
sign-off. Release 1.7 therefore carries the change in the RTL (commit ``c07f579``), and this flow
with its patches runs at commit ``f24c195``.
