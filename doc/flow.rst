Lane layout flow
================

The lane ``ime_lane`` is hardened once and placed four times in a row along the north edge of the
top, with every signal pin on its south edge facing the top logic. This page tells you how its
layout is built from the RTL through detailed placement, how CI checks it, and which sizes, margins
and budgets the flow uses. The tools behind each step are listed in ``tools/README.rst``.

Running the flow
----------------

Run every target from the repository root. Results go to ``build/lane``.

=============================  ==========================================================
target                         result
=============================  ==========================================================
``make lane-synth``            netlist ``build/lane/synth/ime_lane.v`` and its reports
``make lane-lef``              floorplan, power grid and the abstract ``build/lane/ime_lane.lef``
``make lane-place``            the placed lane, ``build/lane/7_dplace.odb`` and ``.def``
``make lane-views``            timing view ``build/lane/ime_lane_ss.lib``, ideal clock
``make ci-lane``               the CI part (placement, flow checks, equivalence, early sign-off)
``make lane-check-floorplan``  the floorplan check on ``LANE_CHECK_INPUT``, a ``.def`` or ``.odb``
``make clean-lane``            removes ``build/lane``
=============================  ==========================================================

A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
stamp in ``build/lane/stamps`` that holds the checksums of its scripts, constraints, settings and
the previous stage's database, and the stamp is rewritten only when one of them differs. Touching
a file, or a stage that writes the same database again, leaves the later stages alone. The thread
count is pinned to 4 (``THREADS``), so that runs repeat.

Stages
------

Each stage script is a plain sequence of OpenROAD commands. It reads the database of the stage
before it and writes its own ``.odb`` and a ``.def`` for the sign-off tools. The settings of all
stages are in ``flow/lane/lane.mk``, grouped by stage. Steps that the top reuses live in
``flow/common``.

=================  ===============================  ==============================================
stage              script                           work
=================  ===============================  ==============================================
synthesis          ``tools/synth.tcl``              netlist at the SS corner
``1_floorplan``    ``flow/lane/1_floorplan.tcl``    outline, key SRAM, rows, taps, pins
``2_pdn``          ``flow/lane/2_pdn.tcl``          power grid, abstract LEF
``3_scan_swap``    ``flow/lane/3_scan_swap.tcl``    every flop replaced by its scan twin
``4_gplace``       ``flow/lane/4_gplace.tcl``       timing-driven global placement
``5_scan_stitch``  ``flow/lane/5_scan_stitch.tcl``  12 chains stitched by location
``6_place``        ``flow/lane/6_place.tcl``        placement again, port buffers, repair at SS
``7_dplace``       ``flow/lane/7_dplace.tcl``       detailed placement and the timing report
``8_views``        ``flow/lane/8_views.tcl``        timing view for the top (``make lane-views``)
=================  ===============================  ==============================================

Synthesis
---------

The netlist is built at the SS corner (0.63 V, 100 C) from the ASAP7 NLDM libraries, RVT first and
then LVT, with the key SRAM's Liberty last. SLVT is not needed. Registers keep the names and the
polarity of the RTL, and the 25 clock gates that the RTL instantiates are kept. These cells are
not used: the platform's weak sizes (``*x1p*``, ``*xp*``), the scan flops (``SDF*``, which the
flow swaps in), ``DFFHQx4``, the negative-edge and asynchronous flops and the latches, none of which
has a scan twin.

``HASH_DIGIT_BITS`` sets the digit of the hash multiplier. Only the values that divide 64 within
its range build a correct multiplier, so two values were synthesized with RVT and LVT, the second
from a copy of the package in the build folder.

==================  =======  =========  ==============
HASH_DIGIT_BITS     cells    registers  area um2
==================  =======  =========  ==============
32                  12,632   2,422      3,273
64                  16,703   2,453      3,747
==================  =======  =========  ==============

The area includes the key SRAM (1,376 um2 by its Liberty). 64, the package value, gives the lane
nearest 26,000 cells. After placement the lane holds 18,347 standard cells (15,869 logic cells of
which 1,252 are buffers, 2,453 scan flops and 25 clock gates), 962 taps and the SRAM.

Constraints
-----------

The constraints are written by mode. ``constraints/ime_lane_func.sdc`` times the functional mode
and ``constraints/ime_lane_shift.sdc`` scan shift. Both are in ps and fF.

==========================  ===========================  ===========================
item                        func                         shift
==========================  ===========================  ===========================
clock ``clk``               888.8 ps                     10,000 ps
uncertainty                 27 ps setup, 8 ps hold       27 ps setup, 8 ps hold
``scan_en``                 case analysis 0              case analysis 1
cell and net derates        0.95 early, 1.05 late        0.95 early, 1.05 late
key SRAM cell derate        0.90 early, 1.10 late        0.90 early, 1.10 late
input driver                ``BUFx4_ASAP7_75t_R``        ``BUFx4_ASAP7_75t_R``
output load                 5 fF                         5 fF
==========================  ===========================  ===========================

The SRAM has a typical view only, so it takes the 10% derate. The layout flow reads the func file
and then frees ``scan_en`` with a false path on its setup. That lets the shift paths from each flop
to the next one's scan input get hold repair and gives ``scan_en`` its buffer tree, while its setup
is judged in shift mode at 10 ns.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the lane's registers (``at_mean_arrival``).
It is the share of the period that the top uses outside the lane pin, and it is the same for all
four placements because it is taken from the worst one. The top registers every lane input and
output in its logic under the lanes, and the pins follow the order of those registers, so a top
register lies at most half a lane width (37 um) to the side of its pin. It lies at most 50 um
below the lane edge, in the band of top cells above the short macros, and it may stand under the
plain channel beside its lane, which adds up to 12 um. That gives a transport distance of 100 um for the job, hash and
configuration inputs and the pad and partial-hash outputs.

The transport delay is taken from the SS libraries and the platform's wire values.

============================================  ==========================================
quantity                                      value
============================================  ==========================================
clock to output of the top's scan flop        67 ps (``SDFHx1``, RVT, SS, 0.5 fF)
setup of the top's scan flop                  42 ps (30 ps slew)
``BUFx4`` stage driving 100 um of M4          85 ps
wire of 100 um, M4 (20.3 ohm/um, 0.19 fF/um)  19 ps (Elmore)
transport                                     1.05 ps/um
late derate on all of it                      5%
============================================  ==========================================

An input budget is 1.05 x (67 + 1.05 x D) and an output budget 1.05 x 1.05 x D + 42, rounded up to
10 ps. The reset comes from the top's single reset register at its west edge, so its worst
placement is ``u_lane3``, 320 um away. The scan ports come straight from the top's west pins, which
have 40% of the period outside the chip, and ``u_lane3`` is 330 um from them. Their budget is 40% of
the period and 1.05 x 1.05 x D.

=====================================  ========  =========  ==========  ===========
ports                                  D (um)    direction  func (ps)   shift (ps)
=====================================  ========  =========  ==========  ===========
``job_*``, ``hash_*``, ``cfg_*``       100       in         190         190
``pad_*``, ``part_*``                  100       out        160         160
``rst_n``                              320       in         430         430
``scan_en``, ``scan_in*``              330       in         720         4,370
``scan_out*``                          330       out        720         4,370
=====================================  ========  =========  ==========  ===========

Every minimum delay is 0. The output load of 5 fF is 20 um of M4 (3.8 fF) and the input of a
``BUFx4`` (0.5 fF), so the top must put a repeater or its register within 20 um of each lane
output pin. The lane meets these budgets with room to spare (see Results).

Floorplan
---------

The key SRAM ``fakeram_256x128`` (16.72 x 84 um) fixes the height. 320 rows of 0.27 um give a core
of 86.4 um, with 1.2 um above and below the SRAM. The core width follows from the area that the
first synthesis measured, with each flop counted at the size of its scan twin and 3% added for taps
and repair buffers, at the utilisation target of 65%.

   (2,580.1 x 1.03 + 1,404.5) / (0.65 x 86.4) = 72.33 um, rounded up to 72.36 um (1,340 sites)

The width is frozen in ``lane.mk`` so that the top's abstract stays put. With a margin of three
rows (0.81 um) on each side the outline is 73.98 x 88.02 um. The netlist of the results below has
2,549.9 um2 of cells at scan sizes, which gives 64.5% in the frozen core.

The SRAM is found by query as the design's only block. It stands against the east edge of the core,
unturned, so that its pins (all on its west edge, on M4) face the logic. Its bottom is put on an M4
track (y = 2.016 um) so that every pin lies on one. ``tapcell`` cuts the rows 2 um around it, which
keeps standard cells out of that halo and leaves room for the router at the SRAM pins, and places
``TAPCELL_ASAP7_75t_R`` every 25 um.

Pins
~~~~

The 644 signal pins stand on the south edge, west to east in the order of
``flow/lane/pin_order.tcl``, lowest bit first. The hash unit sits west and the AES datapath east,
beside the SRAM, and the groups follow that.

=========================================================================================  =====  ===============
group                                                                                      pins   x (um)
=========================================================================================  =====  ===============
``scan_in``, ``scan_out``, ``scan_en``, ``rst_n``                                          26     4.428 to 6.237
``hash_valid``, ``hash_domain``, ``hash_block``                                            132    6.300 to 15.741
``part_valid``, ``part_hash``                                                              65     15.804 to 20.412
``cfg_valid``, ``cfg_kind``, ``cfg_addr``, ``cfg_data``                                    139    20.493 to 30.429
``clk``                                                                                    1      30.492
``job_valid``, ``job_slot``, ``job_domain``, ``job_key_type``, ``job_tag``, ``job_block``  143    30.573 to 40.797
``pad_valid``, ``pad_tag``, ``pad_data``                                                   138    40.860 to 50.733
=========================================================================================  =====  ===============

The edge in front of the logic is 53.6 um long (from the core's west edge to the SRAM's halo). On
M5 alone, with a free track between pins (0.096 um), the pins would need 61.8 um. The pins
therefore alternate between M5 and M3, each layer at 0.144 um (three M5 tracks, four M3 tracks),
which gives a slot of 0.072 um and a row of 46.4 um, centred in front of the logic. Each layer keeps
at least two free tracks between its pins for the top's wires.

Power grid
----------

VDD and VSS run as rails on M1 and M2 (0.018 um, every row) and straps on M5 (0.12 um) and M6
(0.288 um), both at a 5.4 um pitch. The M6 straps are the lane's supply pins, which the top joins
from M7. A macro grid joins the SRAM's M4 supply pins to the M5 straps above it.
``check_power_grid`` passes for both nets at the floorplan and after placement.

Scan
----

After the power grid, each ``DFFHQNx1``, ``x2`` or ``x3`` is replaced by ``SDFHx1``, ``x2`` or
``x3`` of the same threshold flavour under the same instance name, with ``SE`` on ``scan_en``
(``flow/common/scan_swap.tcl``). Any other register stops the flow, because it could not join a
chain. After the first global placement, the scan flops are cut into 12 upright stripes of equal
count, west to east, one chain a stripe (``flow/common/scan_stitch.tcl``). A chain climbs the west
half of its stripe and comes down the east half, so it starts and ends near the south edge, and
runs from ``scan_in[k]`` to ``scan_out[k]``. The scan flops have only ``QN``, so every stage
inverts. The 2,453 flops give chains of 204 and 205, under the limit of 300.

Placement
---------

Global placement is timing-driven at a target density of 0.72, with signal and clock routing on M2
to M6. After the stitch the design is placed again from where the cells stand, ports get buffers,
and ``repair_design`` and ``repair_timing -setup`` run at the SS corner with ideal clocks. Detailed
placement and mirroring follow. Only RVT and LVT cells are used, the scan flops may change size,
and the platform's weak sizes stay out.

Checks
------

``make ci-lane`` builds the lane through detailed placement and then runs these checks. Any
failure stops it.

#. ``flow/common/ci_checks.tcl`` runs once for each mode. ``check_setup`` must find no
   unconstrained endpoint, missing port delay, loop or clock gap. Every macro must be fixed, inside
   the core, on the manufacturing grid and clear of other macros, and ``check_placement`` must pass.
   After ``global_connect`` no supply pin may be open, and ``check_power_grid`` must pass for VDD
   and VSS. A constraint that names an object that does not exist fails the run too.
#. ``scripts/check_floorplan.tcl`` holds the layout to the floorplan and scan targets (utilisation
   60 to 70%, no cell in the SRAM's 2 um keep-out, every signal pin on the south edge, the SRAM
   unturned, pins, supply wires and routing at M6 or below, SLVT at most 25% of cells, 12 chains
   of at most 300 flops that hold every scan flop).
#. The equivalence check proves the placed netlist equal to the RTL in functional mode, with
   ``scan_en`` held at 0 and the scan outputs taken off both.
#. ``signoff run signoff/ime_lane.toml --early build/lane/7_dplace.def``.

Each check was seen to fail on a bad input.

=================================================  ============================================
bad input                                          what failed
=================================================  ============================================
func SDC without the output delays of ``part_*``   ``check_setup`` finds gaps
func SDC that also names ports ``config_*``        the run, on the unmatched port
SRAM moved 5.5 um east, across the core edge       macro outside the core, ``check_placement``
DEF with ``job_valid`` moved to the north edge     floorplan check, pin on the wrong edge
=================================================  ============================================

The floorplan check on the DEF with the moved pin printed::

   check: pin job_valid is on the north edge, not south
   check: FAIL 1 pins are on the wrong edge
   check: 1 failures

Results
-------

The figures below come from ``make ci-lane`` on a clean ``build/lane``, with the lane RTL as it
first reached the repository and ``HASH_DIGIT_BITS`` = 64. Timing is at SS in functional mode,
with scan flops, clock gates, derates and uncertainty, on placement-estimated wires and ideal
clocks, so it leaves out the clock tree. The whole CI part took 45 s in a fresh copy of the
repository, 32 s of it in the early sign-off run.

=================================  ==============================
figure                             value
=================================  ==============================
outline                            73.98 x 88.02 um
utilisation (cells, taps, SRAM)    66.6%
standard cells                     18,347, of them 6,077 LVT
setup WNS, TNS (func, SS)          +22.3 ps, 0 ps
hold WNS (ideal clocks)            +13.1 ps
worst input budget slack           +519.1 ps (``cfg_data[64]``)
worst output budget slack          +415.2 ps (``part_hash[63]``)
``scan_out`` slack (func)          +33.5 ps
equivalence                        equivalent (exit 0)
early sign-off                     PARTIAL, 5 of 5 groups passed
=================================  ==============================

The worst paths all start at the key SRAM's read data and end at the round register ``state1``
of the AES datapath, through 17 to 18 cells after the SRAM's 240 ps clock-to-output (218 ps and the
10% derate). The five worst leave 22.3 to 26.7 ps.

The first run, with RVT alone, decided the use of LVT. It placed at -84.3 ps WNS and -18,757 ps
TNS, with 435 endpoints failing after repair, again from the SRAM into ``state1``.

=====================  ==========  ==========  ===========
libraries              WNS (ps)    TNS (ps)    LVT cells
=====================  ==========  ==========  ===========
RVT                    -84.3       -18,757     0
RVT and LVT            +22.3       0           6,077
=====================  ==========  ==========  ===========

The clock tree, routing, hold repair and the full sign-off run are not part of this flow yet, so
their effect on these figures is unchecked. The SRAM's figures rest on its typical view and are
estimates.
