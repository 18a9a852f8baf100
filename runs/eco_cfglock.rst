Configuration-lock ECO on the routed top
========================================

Release 1.4 adds the register LOCK (0x144) to the top's configuration decoder as a functional ECO
on the routed top of release 1.3 (specification, section Configuration lock; flow guide, section
Functional ECO on the routed top). The RTL change is ``eco/cfglock_rtl.patch``: a LOCK with
``data[0]`` set locks the engine once its answer is taken, and from then on every CONFIG but ROOT
decodes as an unknown register. The testbench change is ``eco/cfglock_tb.patch``. The lane is not
touched.

Every run below was made on 26 December 2026 in the working build of release 1.3's layout, from
commit ``0d51679`` onwards, starting from ``build/top/10_final.odb`` as ``make`` rebuilds it (the
routed top's DEF has the MD5 sum ``91b4a595`` of the release).

Size of the change
------------------

The patched top synthesises to 34,261 cells against the release's 34,800 (sign-off ``size``).
Synthesis restructures far more than the decoder, so the patch is not the difference of the two
netlists. ``scripts/eco_patch.py`` finds 616 changed points: the 512 valid bits of both metadata
caches (through the invalidation), ``tree_limit`` (47), the lane configuration banks (32 data
registers and 4 clock-gate enables), ``key_valid`` (8), ``cfg_valid`` (4), ``tree_levels`` (3),
``region_loaded``, the region and tree clock-gate enables, two response-status bits and
``irq_error``. Two registers are added, ``u_config.locked`` and ``u_config.lock_request``.

=====================================  =====================  =====================
figure                                 patch and repair       sign-off ``frozen``
=====================================  =====================  =====================
cells added                            339, 2 registers, 51   392
                                       buffers
cells removed                          363                    363
cells resized                          0 released             0
cells moved                            0                      0
nets rerouted                          1,408 by DEF compare   1,408
=====================================  =====================  =====================

The generator re-drives 97 routed nets with copies of the new logic and wraps 15 nets, each with a
gate or two that clear or hold the old function while the lock is set. The repair on the extracted
wires puts the patch's loads of two reused nets behind a buffer each and adds 49 buffers for
setup. Every released cell is held during the repair, so no released cell is resized or moved. The
goals of ``signoff/ime_cfglock.toml`` bound these figures at 850, 381, 100 and 2,500, and all four
are met.

Timing and skew, before and after
---------------------------------

Before is release 1.3's sign-off of the routed top, after is the sign-off of the patched top
(``signoff run signoff/ime_cfglock.toml --record``).

==============================================  ==============  ==============
figure, sign-off                                release 1.3     patched top
==============================================  ==============  ==============
setup WNS, func, SS                             +59.8 ps        +20.5 ps
hold WNS, func, SS                              +28.4 ps        +28.4 ps
setup WNS, func, FF                             +247.3 ps       +248.4 ps
hold WNS, func, FF                              +9.8 ps         +9.8 ps
setup WNS, shift, SS                            +2,894.5 ps     +2,896.8 ps
port-register skew, func, SS (limit 44.4 ps)    31.5 ps         31.4 ps
port-register skew, func, TT and FF             27.2, 24.4 ps   27.1, 24.4 ps
port-register skew, shift, SS (limit 500 ps)    40.8 ps         40.7 ps
clock skew                                      62.5 ps         62.4 ps
power at the workload                           100.79 mW       100.80 mW
static IR drop                                  1.56%           1.56%
flat setup, SS, both levels                     +17.7 ps        +10.4 ps
flat hold, FF, both levels                      +9.8 ps         +9.8 ps
lane-port rows within budget                    84 of 84        84 of 84
==============================================  ==============  ==============

The worst setup path of the patched top runs from ``u_config.region_base[0]`` through the copied
comparison of the region bounds into ``region_loaded``, which the ECO re-drives. The port register
skew did not move by more than 0.1 ps: no port register shares a leaf with the added registers.

The added registers hang on ``clknet_leaf_86_clk`` and ``clknet_leaf_90_clk``, the leaves of
``u_config.key_valid[1]`` and ``u_config.key_valid[7]``, away from the leaves that set the port
register skew (``runs/top_port_skew.rst``). The routes of no other clock net changed.

Run time
--------

In the clean-checkout run of ``runs/make_signoff.rst`` the ECO took 2 minutes 49 seconds from the
patched RTL to the GDS, on the routed top that the same run had rebuilt, with the layout stages on
six threads. The times are those of the stages' outputs.

==================================  ========
step                                time
==================================  ========
patched copy and synthesis          6 s
netlist patch and its proofs        104 s
edits, placement and routing        11 s
repair in four rounds               22 s
fill and final views                13 s
GDS merge                           13 s
timing views, LEF and SDC           17 s
==================================  ========

Runs
----

E1, copy with reused nets. The first generator copied the new logic of every changed point down
to routed nets whose simulated values matched. It added 289 cells and removed 447. Routed, the
patch read -358.4 ps of setup at SS: copied gates at their drive of synthesis drove long wires to
the cells that they were placed between. The repair changed 931 cells and left -61.1 ps. Not kept.

E2, wraps fitted by simulation. Where the new function is the old one cleared or held while the
lock is set, a gate or two on the routed net replace the copy. Fitted by simulation alone, the
valid bits of the seed cache took a hold wrap, which is wrong: a ROOT written while locked still
invalidates. The random vectors never reached that case. Every fit is since proved on its cones by
a solver before it is used, and 902 fits were refused that way. Not laid out.

E3, proved wraps, nearest the points. 287 cells added, 329 removed. The lane-write decode took a
wrap at each of six nets in one chain, because each changed point wrapped its own first differing
net. After four rounds of repair setup stayed at -24.9 ps SS. Not kept.

E4, wraps at the deepest differing net. 243 cells added; the copies of the cache clear logic now
read -398.9 ps, the repair changed 1,289 cells and left -120.3 ps. Not kept.

E5, wraps dropped where those behind them suffice. 192 cells added, 335 removed; after one round
of repair setup +19.5 ps SS. Sign-off: setup, hold, electrical, routing, LVS and frozen passed,
but the final netlist failed every gate-level run (INTEGRITY where OK was expected) and
equivalence found 516 registers whose next state differed from the new netlist: both caches'
valid bits, three ``tree_limit`` bits and ``rsp_status[1]``. The generator had reused routed nets
whose simulated values matched the new ones, through decodes that the vectors never reached.
The run was stopped before DRC.

E6, every reuse proved. Each reuse of a routed net, each pairing of inputs and each conflict
between two points is now proved, and after the edits every changed point of the patched netlist
is proved against the new netlist (616 of 616). 339 cells and 2 registers added, 363 removed. One
added register joined ``clknet_leaf_97_clk``, under the late trunk, so the generator now avoids
those leaves (E7: setup +18.6 ps SS, hold +5.6 ps FF after repair). Sign-off of E7 passed every
check but the goal on nets rerouted: 2,965 against 2,500. The repair had resized 204 released
cells, of which 58 moved, and their nets and their neighbours' were routed again.

E8, released cells held in the repair. The repair may size only the patch's cells and add
buffers. It adds 128 buffers and sizes 7 cells, setup +19.6 ps SS and hold +5.6 ps FF at the
layout's extraction, no released cell moves, and the routes of 1,510 nets differ from the
released top. Sign-off failed only ``electrical``: 37 pins of the patch over the slew limit of
320 ps at SS (330.4 ps), all on two released nets that the patch reused for 71 and 39 more loads,
whose held drivers the repair could not size. A design-rule repair of the whole top then buffered
6,747 nets, so it was dropped at once.

E9, the patch's loads of an overloaded net behind their own buffer. Before the timing repair, each
net over the routed top's 300 ps slew aim gives its loads of the patch a ``BUFx12f`` of its own.
Two buffers took setup from -72.3 ps to -10.5 ps at SS on their own, and four rounds of repair end
at +10.4 ps SS and +5.5 ps FF with 68 cells new or resized, none of them released. Sign-off gave
SIGNOFF PASS. This is the layout of release 1.4.

=====  ======  =====  ======  ========  ==========  ========  ============================
run    added   gone   moved   setup SS  hold FF     rerouted  verdict
=====  ======  =====  ======  ========  ==========  ========  ============================
E1     289     447    n/a     -61.1     n/a         n/a       not kept
E3     287     329    n/a     -24.9     +5.3        n/a       not kept
E4     243     335    n/a     -120.3    +5.1        n/a       not kept
E5     192     335    53      +19.5     +5.5        2,292     gate simulation, equivalence
E7     341     363    58      +18.6     +5.6        2,965     goal ``nets_rerouted``
E8     341     363    0       +19.6     +5.6        n/a       ``electrical`` (slew)
E9     341     363    0       +10.4     +5.5        1,408     SIGNOFF PASS
=====  ======  =====  ======  ========  ==========  ========  ============================

Setup and hold of the table are the layout's own extraction, added and gone count the patch's
cells, and moved and rerouted are sign-off's ``frozen`` figures, where a sign-off ran.

Checks on the patched top
-------------------------

The clean-checkout ``make signoff`` of ``runs/make_signoff.rst`` ran sign-off and every own check
on the patched top, and all passed: SIGNOFF PASS with 31 checks (equivalence with the resynthesised
netlist and the patched RTL, gate simulation of both netlists, setup and hold in both modes at SS
and FF, electrical, IR, DRC, LVS, frozen and goals among them), the flat lane-port table (84 of 84
rows within budget), scan shift through all 84 chains (the added registers in theirs; the longest
chain holds 272 flops), the four-state reset of the patched RTL and netlist, the SLVT share, the
floorplan check and the 20 read-backs of the hand-off, the lane budgets judged on the patched top
at every corner. ``make eco-frozen-check`` failed, as it must, on a frozen table with one removed
cell taken out.

Not checked
-----------

The simulation and the proofs of the generator cover the next-state logic of every register,
clock-gate enable, macro pin and port with ``scan_en`` held at 0. Scan paths are checked by the
scan shift simulation alone. The goals were set from the size of each patch before its first
sign-off run, those of E5 from its patch (480, 352, 100 and 2,500) and those of E7 and E8 from
theirs (850, 381, 100 and 2,500).
