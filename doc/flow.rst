Lane layout flow
================

The lane ``ime_lane`` is hardened once and placed four times in a row along the north edge of the
top, with every signal pin on its south edge facing the top logic. This page tells you how its
layout is built from the RTL to the GDS and the views that the top reads, how CI and sign-off check
it, and which sizes, margins and budgets the flow uses. The tools behind each step are listed in ``tools/README.rst``.

Running the flow
----------------

Run every target from the repository root. Results go to ``build/lane``.

=============================  ==========================================================
target                         result
=============================  ==========================================================
``make lane-synth``            netlist ``build/lane/synth/ime_lane.v`` and its reports
``make lane-lef``              floorplan, power grid and the abstract ``build/lane/ime_lane.lef``
``make lane-place``            the placed lane, ``build/lane/7_dplace.odb`` and ``.def``
``make lane-cts``              the clock tree, ``build/lane/8_cts.odb``
``make lane-route``            the routed and filled lane, ``11_final.odb`` and ``.def``, netlist, SPEF
``make lane-gds``              the stream ``build/lane/ime_lane.gds``
``make lane-views``            every hand-off view of the routed lane (see Hand-off views)
``make lane-picture``          the layout picture ``doc/images/lane.png``
``make ci-lane``               the CI part (placement, flow checks, equivalence, early sign-off)
``make lane-check-floorplan``  the floorplan check on ``LANE_CHECK_INPUT``, a ``.def`` or ``.odb``
``make clean-lane``            removes ``build/lane``
=============================  ==========================================================

A stage is redone when the content of its inputs changes, not their dates. Each stage depends on a
stamp in ``build/lane/stamps`` that holds the checksums of its scripts, constraints, settings and
the previous stage's database, and the stamp is rewritten only when one of them differs. Touching
a file, or a stage that writes the same database again, leaves the later stages alone. The thread
count is pinned to 4 (``THREADS``), and to 8 for detailed routing (``LANE_ROUTE_THREADS``), so that
runs repeat. Two runs of the whole flow from the same inputs gave the same final DEF, byte for byte.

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
``6b_spares``      ``flow/lane/6b_spares.tcl``      spare clusters, spare flops into the chains
``7_dplace``       ``flow/lane/7_dplace.tcl``       detailed placement and the timing report
``8_cts``          ``flow/lane/8_cts.tcl``          clock tree, SRAM clock, repair at SS and FF
``9_groute``       ``flow/lane/9_groute.tcl``       global route, repair at SS and FF
``10_route``       ``flow/lane/10_route.tcl``       detailed route, antenna check
``11_final``       ``flow/lane/11_final.tcl``       fill, final database, netlist, SPEF, timing
``12_views``       ``flow/lane/12_views.tcl``       Liberty view of one corner (run three times)
``12_handoff``     ``flow/lane/12_handoff.tcl``     abstract and constraints of the routed lane
stream             ``Makefile`` (``lane-gds``)      GDS merge and pin copy
=================  ===============================  ==============================================

The stages from ``8_cts`` on time the slow (SS) and the fast (FF) corner in one session, with the
libraries of both and the key SRAM's typical view in each (``flow/common/corners.tcl``).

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
from a copy of the package in the build folder. The lane takes the package's digit, and the top
spaces its hash blocks by ``LANE_HASH_INTERVAL`` and times the partials by ``LANE_HASH_LATENCY``,
both derived from it, so a top built at 32 passes the bench too (``make bench-digit``).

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
``scan_en``                 case analysis 0              free, 7,000 ps from outside
cell and net derates        0.95 early, 1.05 late        0.95 early, 1.05 late
key SRAM cell derate        0.90 early, 1.10 late        0.90 early, 1.10 late
input driver                ``BUFx4_ASAP7_75t_R``        ``BUFx4_ASAP7_75t_R``
output load                 5 fF                         5 fF
==========================  ===========================  ===========================

The SRAM has a typical view only, so it takes the 10% derate. The layout flow reads the func file
and then frees ``scan_en`` with a false path on its setup, since the layout times only the
functional clock and sign-off's shift mode times the setup of ``scan_en`` at the shift clock. That
lets the shift paths from each flop
to the next one's scan input get hold repair and gives ``scan_en`` its buffer tree, whose hold is
repaired as well. In shift ``scan_en`` is free, so its paths to every ``SE`` pin and clock-gate test
enable are timed at 10,000 ps, setup and hold, at every corner. In the functional mode it stays at
0, because it changes only between shift and capture.

Port budgets
~~~~~~~~~~~~

Every budget counts from the mean clock arrival at the lane's registers (``at_mean_arrival``) and
holds for all four placements. A group has two budgets. The setup budget is the share of the
period that the top may use outside the lane pin, at SS. The hold budget is how long after the
mean the launching side keeps its value, at FF: the top keeps a lane input unchanged until then,
and the lane keeps its outputs unchanged until then. The lane's constraints carry them as
``-max`` and ``-min`` delays, so a lane output has a negative ``-min``.

The budgets are derived from what each side was measured to need in release 1.2, with the same
rule for every group:

* The top's need is the most that any port of the group used at SS in the flat table, without
  reconvergence credit between the levels (``runs/lane_port_slack.csv`` of that release).
* The lane's need is measured on the routed lane alone (``scripts/port_needs.tcl``). An input needs
  the time from its latest arrival that the lane's registers accept to the end of the period. An
  output needs the time from the mean until it settles, with the 27 ps setup uncertainty that the
  lane charges on its side.
* The spare time, the period less both needs, is split evenly. The setup budget is the top's need
  and half the spare, rounded down to 10 ps, so each side keeps half the spare as its margin.
* A hold budget serves only the capturing side, and every picosecond of it is taken from the
  launching side. A group whose capturing registers need nothing held past the mean at FF
  therefore gets none. The lane's registers need none of its inputs held past the mean, and the
  top's registers needed the lane outputs held for up to 9.3 ps and the scan outputs for 3.0 ps.
* Where a hold budget is given, it is the launching side's earliest change after the mean at FF,
  less the 8 ps hold uncertainty and a margin of 5 ps, rounded down to 5 ps, and at most 40 ps.
  The lane's registers launch the outputs. No register of either level is clocked more than 30 ps
  after the mean, so a larger hold budget only takes room from the launching side.

The functional ports keep their functional budgets in scan shift, whose period is eleven times as
long. ``scripts/port_budgets.py`` applies the rule to ``runs/port_needs.csv`` and writes the results
into ``signoff/ime_lane.toml``, the lane's two mode constraints and the layout's copy
(``flow/top/lane_budgets.sdc``). ``make budgets-check`` fails if one of them differs. The hand-off
budget files are written from ``signoff/ime_lane.toml`` (see the integration notes). Times are in ps.

.. include:: port_budgets.rst

The output load of 5 fF is 20 um of M4 (3.8 fF) and the input of a ``BUFx4`` (0.5 fF), so the top
must put a repeater or its register within 20 um of each lane output pin.

The layout's copy differs from the hand-off files in how it counts. It counts from the clock arrival
at one register of the top, the reference that the mode's constraints pick, and takes off how far
that register's clock lies from the mean at each corner. Both give the lane's setup and hold
uncertainty back at the lane inputs, because the lane charges them on its side. The layout's copy
can also ask the lane outputs' hold for ``TOP_OUTPUT_HOLD_EXTRA`` ps more than the budget (0 in this
release).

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

Synthesis drives each ``scan_out`` low through a tie cell and a buffer. The stitch removes the tie,
the buffer and their nets. A net left behind would keep the port's name beside the chain's own net,
and sign-off would read the port as having two drivers.

Placement
---------

Global placement is timing-driven at a target density of 0.72, with signal and clock routing on M2
to M6. After the stitch the design is placed again from where the cells stand, ports get buffers,
and ``repair_design`` and ``repair_timing -setup`` run at the SS corner with ideal clocks. Detailed
placement and mirroring follow. Only RVT and LVT cells are used, the scan flops may change size,
and the platform's weak sizes stay out.

Clock tree
----------

The lane builds its own tree from the ``clk`` pin with LVT buffers (``BUFx4``, ``BUFx8`` and
``BUFx12f``, with ``BUFx12f`` at the root) and no inverters. Skew is bounded at 30 ps and the slew
at the registers at 60 ps, both at SS. The platform prices clock wires at 51 ohm/um, but the trunks
run on M4 to M6, so the tree is estimated with the values of M5 (19 ohm/um). The 25 clock gates of
the RTL are balanced against the ungated branches by the tree builder.

The key SRAM is taken off the clock net before the tree is built, because the tree builder would
give it a macro tree of its own, clocked apart from the registers. Once the tree stands, its clock
pin is hung on the nearest leaf net that no clock gate drives, and that leaf gets a ``BUFx12f``,
because the pin loads 25 fF.

The constraints are then read again with the tree built, so that every port budget counts from the
register that lies nearest the mean clock arrival, and the clocks are propagated. Setup (10 ps
margin) and hold (8 ps margin) are repaired with both corners loaded, and detailed placement
follows. Hold repair adds ``HB4xp67`` delay cells alone (``LANE_HOLD_CELLS``), which give about
43 ps at FF where a ``BUFx2`` gives 12 ps, and the other repairs never see them. ``scan_en`` stays
free as in placement, so that the shift paths get hold repair.

The inputs get hold margins of their own, given in the flow alone as an earliest arrival past the
constraints' hold budget. An input's hold counts from the register nearest the mean clock arrival, and
that register and the leaves' latencies move once the wires are routed, so input hold fell by up to
8 ps from global routing to sign-off. The inputs therefore get 12 ps (``LANE_INPUT_HOLD_MARGIN``).
The scan inputs get 5 ps (``LANE_SCAN_HOLD_MARGIN``), because in functional mode they have 720 ps
of the period outside the lane and their window is only about 20 ps wide at SS. With more, the hold
buffers left too little setup at SS (see ``runs/lane_04_scan_window.rst`` and
``runs/lane_06_input_hold.rst``).

The top drives the four lane clock pins early by the lane's insertion delay, so that registers at
both levels share one mean arrival. The table gives the mean arrival at the lane's registers, taken
from the ``clk`` pin with no driving cell (as the Liberty views are written), and as sign-off times
it, behind the ``BUFx4`` that the constraints put on every input.

=======  =========================  ==================================
corner   from the ``clk`` pin (ps)  behind the ``BUFx4`` driver (ps)
=======  =========================  ==================================
SS       125.7                      144.3
TT       94.0                       105.3
FF       76.6                       84.4
=======  =========================  ==================================

The tree has 118 buffers (114 at the leaves) on 3 to 5 levels. Sign-off reads 19.7 ps of clock
skew, the registers on port paths lie within 15.2 ps of the mean (the limit is 30 ps), and the
slowest clock edge at TT is 41.2 ps (the limit is 60 ps).

Routing
-------

Global routing uses M2 to M6 with a quarter of each layer's tracks kept in reserve, and must end
without overflow. Setup and hold are repaired again on the routed wires at both corners, and the
changed nets are routed again. Detailed routing runs on 8 threads, at most 64 iterations, and the
routed wires are checked against the antenna rules of the technology LEF (ASAP7 has none, so the
check always finds nothing).

The final stage fills every row with RVT and LVT filler cells, joins them to the supplies, and
writes the database and the DEF before extraction, because extraction drops the router's patches.
The platform's extraction rules hold one model, so the three corners share one extraction, written
as one SPEF a corner.

The GDS is merged by KLayout from the final DEF and the cells' GDS, with the key SRAM left empty
as the platform ships no layout of it. The DEF is streamed from a folder of its own, because
KLayout also reads every LEF beside the DEF, the lane's own abstracts too. The stream carries a pin
only on the pin datatype (251), so the pin shapes are copied onto the drawn metal (datatype 0) that
the rule deck reads. Without the copy a wire of the top that ends on a lane pin can stop short of
the lane's own metal.

Hand-off views
--------------

``make lane-views`` writes every view that the top needs into ``build/lane``.

=============================  ==============================================================
file                           content
=============================  ==============================================================
``ime_lane.gds``               layout, pins on drawn metal
``ime_lane_routed.lef``        abstract of the routed lane
``ime_lane.lef``               abstract of the floorplan (``make lane-lef``), equal to the above
``ime_lane_ss.lib``            timing model at SS (also ``_tt.lib`` and ``_ff.lib``)
``ime_lane.v``                 netlist without taps and fillers
``ime_lane_ss.spef``           parasitics (also ``_tt.spef`` and ``_ff.spef``)
``ime_lane.sdc``               functional constraints with the budgets' reference register
=============================  ==============================================================

Each Liberty view is written in a session that holds its own corner alone, from the functional
constraints without ``set_driving_cell``. With several corners loaded, every view would take the
slow clock-to-output and hide hold at the top, and the driving cell on ``clk`` would be counted into
every arc. The views cover the functional mode, with ``scan_en`` free, so that they also carry its
arcs for the top's shift mode (about 960 ps of setup at SS).

The routed abstract is compared with the floorplan's on every run, so the top's floorplan can keep
the early abstract for as long as the two agree.

Checks
------

``make ci-lane`` builds the lane through detailed placement and then runs these checks. Any
failure stops it.

#. ``flow/common/ci_checks.tcl`` runs once for each mode. ``check_setup`` must find no
   unconstrained endpoint, missing port delay, loop or clock gap. Every macro must be fixed, inside
   the core, on the manufacturing grid and clear of other macros, and ``check_placement`` must pass.
   No supply pin may be open in the database as the stage saved it, and ``check_power_grid`` must
   pass for VDD and VSS. Every stage connects the supply pins of the cells that it added before it
   saves (``save_stage``, once the power grid stage has stored its connection rules). A constraint
   that names an object that does not exist fails the run too.
#. ``scripts/check_floorplan.tcl`` holds the layout to the floorplan and scan targets (utilisation
   60 to 70%, no cell in the SRAM's 2 um keep-out, every signal pin on the south edge, the SRAM
   unturned, pins, supply wires and routing at M6 or below, SLVT at most 25% of cells, 12 chains
   of at most 300 flops that hold every scan flop).
#. The equivalence check proves the placed netlist equal to the RTL in functional mode, with
   ``scan_en`` held at 0 and the scan outputs taken off both.
#. ``signoff run signoff/ime_lane.toml --early build/lane/7_dplace.def``.

Each check was seen to fail on a bad input. ``make lane-checks-probe``, in CI, repeats the supply
check's: it opens the supply pins of one placed cell of ``7_dplace`` and requires the flow checks
to fail on exactly those two pins.

=================================================  ============================================
bad input                                          what failed
=================================================  ============================================
func SDC without the output delays of ``part_*``   ``check_setup`` finds gaps
func SDC that also names ports ``config_*``        the run, on the unmatched port
SRAM moved 5.5 um east, across the core edge       macro outside the core, ``check_placement``
DEF with ``job_valid`` moved to the north edge     floorplan check, pin on the wrong edge
``7_dplace`` with one cell's supply pins opened    supply check, 2 supply pins not connected
=================================================  ============================================

The floorplan check on the DEF with the moved pin printed::

   check: pin job_valid is on the north edge, not south
   check: FAIL 1 pins are on the wrong edge
   check: 1 failures

Sign-off
--------

``signoff/ime_lane.toml`` names the synthesized netlist, the final DEF and the GDS. Build the views
first, then run sign-off from the repository root::

   make lane-views
   signoff run signoff/ime_lane.toml -j 8 --out build/signoff/ime_lane_all

The lane has no bench of its own. It is tested where it stands, by the top's bench, so
``designs/ime_lane.json`` must list the bench's files as ``design.json`` does, and the function
group (design, bench, coverage, mutants, gatesim) follows the top's bench. While that bench does not
pass, leave the group out with ``--only logic,timing,layout,decks,project``. The power check runs
the top's workload on the final netlist either way. After a change that moves the main figures,
add ``--record``, which writes them to ``runs/signoff.csv`` for the record check. A whole run took
about 7 minutes with 8 cores. Misses that the layout cannot mend stand in ``signoff/pending``, and
the runs and what each decided are in ``runs/runs.rst``.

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

Since the stitch removes the tie cones of ``scan_out`` (see Scan), the placement that the routed
lane starts from has 18,107 standard cells, 5,773 of them LVT, and meets setup at SS by 15.2 ps at
detailed placement.

Routed lane
~~~~~~~~~~~

.. image:: images/lane.png
   :alt: routed lane, cells in grey and the clock tree in colour, key SRAM at the east edge

The picture (``make lane-picture``) shows the routed lane with its cells and clock tree, and the
key SRAM at the east edge. The tree is densest over the AES round registers beside the SRAM.

The figures below come from ``make lane-views`` in the working build of release 1.3 (26 December
2026, the layout that the clean-checkout run of ``runs/make_signoff.rst`` rebuilt byte for byte)
and from the sign-off run of that layout. Sign-off extracts the layout afresh and times every mode
at SS, TT and FF. The flow's own figures are from ``11_final`` with the three corners loaded, and
they count the flow's extra hold margin on the inputs, so its hold at FF reads lower than
sign-off's.

===================================  ==================  ==================
figure                               flow                sign-off
===================================  ==================  ==================
setup WNS (func, SS)                 +14.5 ps            +12.1 ps
hold WNS (func, FF)                  +8.4 ps             +4.4 ps
setup WNS (func, FF)                 +92.4 ps            +103.4 ps
hold WNS (func, SS)                  +21.4 ps            +25.8 ps
setup WNS (shift, SS)                not timed           +1,736 ps
global routing overflow              0                   not judged
router violations                    0                   0
DRC markers (beyond stock rules)     not run             0
LVS                                  not run             passed
standard cells                       19,717              19,717
hold cells (``HB4xp67``)             878                 not judged
cell area (no taps, fill or SRAM)    not reported        2,884.8 um2
wire length                          110,300 um          110,300 um
power (top's workload)               not run             10.03 mW
static IR drop (limit 1.0%)          not run             0.44% (3.05 mV)
===================================  ==================  ==================

The worst setup path at SS runs from ``scan_in[7]`` into the first flop of its chain, whose
window the functional scan budget sets. The data inputs and outputs keep far more, although the
budgets now give the top 440 ps and 380 ps of them. Hold repair adds one ``HB4xp67`` delay cell where it added chains of
buffers, so the lane holds 878 hold cells against 1,211 in release 1.2. The whole flow from the
floorplan to the views takes about 3 minutes. The SRAM's figures rest on its typical view and are
estimates.

The lane at the top
-------------------

The top's own flow is described with its floorplan in ``doc/plan.rst``. It reads these views of
the lane from ``build/lane``, so ``make lane-views`` must have run before the top's clock tree.

================================  ==========================================================
view                              use at the top
================================  ==========================================================
``ime_lane.lef``                  floorplan, placement and routing of the four instances
``ime_lane_ss.lib``, ``_tt``,     synthesis, and timing from the clock tree on, each corner
``_ff``                           with its own view; the tree is built against copies whose
                                  clock tree paths are the midpoint of earliest and latest
``logs/12_views_ss.log``          the lane's mean clock insertion at SS, against which the
                                  tree stage checks each lane's registers
``ime_lane.v``, ``_ss.spef``,     flat timing over both levels (``make top-flat``)
``_ff.spef``
``ime_lane.gds``                  the top's stream, one copy in each lane instance
================================  ==========================================================

Before the lane is routed, as in CI, the top writes interim views of the placed lane
(``build/lane/7_dplace.odb``) with ideal clocks and takes those instead.

Budgets in the top's layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top times each lane through its view, whose arcs are the lane's own short paths, so on its own
it sees most of the period behind every lane pin. From global placement on, the top's layout
therefore also reads ``flow/top/lane_budgets.sdc``: in placement, in the repair after the clock
tree, in the repair rounds on the global routes and in the ECO on the routed top. It puts an output
delay on each lane input pin and an input delay on each lane output pin, so that the top side is
held to the budgets above. Like the lane's own constraints, they count from the mean clock arrival
at the registers. The 27 ps of setup uncertainty and the 8 ps of hold uncertainty are added back to
the input budgets, because the lane charges them on its own side. The reference register's clock spreads between its late and its
early arrival (about 16 ps each way at SS, half that at FF), and each delay takes that spread off on
the side and at the corner where it counts. Sign-off never reads the file.

The registers at the lane pins are placed and repaired for these budgets in four steps:

- ``flow/top/port_pull.tcl`` moves every register whose only load is one lane job pin, and every
  register that one lane output pin alone loads, with the buffers and inverters between them, in
  front of its pin after each global placement: 143 job registers (behind the pipeline stage of the
  job pins) and 201 capture registers a lane, in the 16 rows under the lane's halo. Nothing else
  moves and nothing is fenced. The hash and configuration registers stay where placement puts
  them (``TOP_PORT_PULL_ALL_INPUTS`` = 0), since moving them draws the walker's staging logic away
  from the node SRAMs.
- The repair after the clock tree and the repair rounds on the global routes keep the budgets'
  setup side (``TOP_GROUTE_BUDGETS``) and repair setup with a 40 ps aim (``TOP_SETUP_MARGIN``) and
  hold with a 6 ps margin (``TOP_CTS_HOLD`` and ``TOP_GROUTE_HOLD`` are 1). Their estimates are made
  from the extraction rules, which put each register's clock within 10 ps of the routed top at the
  99th percentile (``runs/top_clock_tree_r15.rst``). Until release 1.4 the platform's wire values
  put the mean 53 ps later at FF on the global routes, and hold was left to the ECO.
- The ECO on the routed top (``9b_eco``) repairs the whole top on the extracted wires, setup by
  sizing and buffering with a 40 ps aim (``TOP_ECO_SETUP_MARGIN``), then hold with a 5 ps margin
  (``TOP_ECO_HOLD_MARGIN``) and ``HB4xp67`` delay cells alone, and routes the changed nets again.
  Since hold is repaired before routing, it adds about 40 hold cells. The margin is the most by
  which sign-off read hold below the ECO's extraction at the endpoints near it on the release 1.2
  layout (``runs/top_hold_margin.rst``).
- The sizing on the routed top (``9c_ports``) measures each lane input flat and sizes the launch
  cells of those close to their budget, as described below.

The flow's own view of a lane input is a few picoseconds kinder than the flat check's: the
reference register shares part of its clock path with the registers at the lane inputs and earns
reconvergence credit there (20.4 ps on ``u_lane2/hash_block[6]``), which the flat check, counting
from the mean, does not give. Taking 20 ps off the inputs' budgets in the ECO was tried; its hold
repair then added 918 buffers, the outputs missed by up to 13.9 ps at SS, and that input stayed
where it was, so the ECO keeps the budgets as they are and the last step is measured flat instead.

Lane-input sizing on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``9b_eco`` keeps its netlist and its last extraction. ``flow/top/port_sizing.tcl`` links them with
the lane's routed netlist and parasitics, as the flat timing does, and measures every lane input
from the mean clock arrival at the registers of both levels. At SS each input that uses more than
its budget less ``TOP_SIZING_AIM`` (5 ps) gets its launch register and the repeaters up to the pin
sized up, one cell a step, each step taking the drive strength that lowers the pin's time most,
until the pin meets the aim or no step gains 0.1 ps. A register keeps its threshold flavour, and a
repeater may take the LVT one. At FF the changes of each pin are applied again and kept only if no
lane pin's hold slack or early margin turns negative and no lane's least output early margin
falls. No hold buffer is added or removed.

``9c_ports`` (``make top-ports``) then applies the kept changes to the routed database, legalises
the resized cells alone and routes their nets again, the clock leaf of a resized register
included. A larger register loads its clock leaf more, which moves its neighbours' clock arrival
by a few tenths of a picosecond. That is why the check at FF judges each lane's least output early
margin rather than every output pin.

Two targets show how far the top keeps to the budgets. Both fail while a port group lies outside
its budget.

==========================  ============================================================
target                      result
==========================  ============================================================
``make top-flat-groute``    flat timing of the global routes, with the estimated wires,
                            and the table in ``build/top/flat_groute/lane_port_slack.rst``
``make top-flat``           flat timing of the routed top and ``runs/lane_port_slack.rst``
==========================  ============================================================

Use the first to judge a change of placement or repair before detailed routing, which takes most
of the top's run time.

Slew repair on the top's routed wires
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Some wires of the top run from the walker column westwards past the node cache, where M6 is full,
and the router leads them round the SRAMs. Such a wire can break the slew limit of 320 ps at SS.
``repair_design`` is not run after global routing, because there it buffers thousands of nets and
costs far more setup than it saves. A stage of its own, ``9b_eco`` (``make top-eco``), mends these
nets on the routed database before the rows are filled. It extracts the wires, and for each net
with a pin over the aim it turns a driving buffer into a ``BUFx12f`` and inserts a ``BUFx12f`` in
front of the loads over the aim. Only the new and resized cells are legalised, and only the nets on
them are routed again. It repeats this on fresh extraction until no pin is over the aim. Before
that, it gives a buffer back to any port that meets logic directly, because setup repair can take a
port's buffer out and sign-off fails such a port.

======================  =======================  ==================================================
setting                 value                    use
======================  =======================  ==================================================
``TOP_ECO_MAX_SLEW``    300 ps                   the aim, under the limit because sign-off
                                                 extracts on its own
``TOP_ECO_BUFFER``      ``BUFx12f_ASAP7_75t_L``  the inserted buffer
``TOP_ECO_DETOUR``      10 um                    a wire that strays this far outside its pins gets
                                                 its buffer at the far side of the detour
``TOP_ECO_ROUNDS``      4                        the most rounds
======================  =======================  ==================================================

Clock skew trim on the routed top
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The tree builder balances the top's clock to its own estimate and does not tighten it when its
bound is lowered: on the release 1.6 base the tree stage stood at 31.2 ps with the bound at 30, 40
and 55 ps alike, and the routed top's clock pins spread over 35.2 ps at SS, 37.8 ps at sign-off,
against the target of 30 ps. A stage of its own, ``9d_skew`` (``make top-skew``), trims the spread
on the routed database after the lane-input sizing. It measures every register's, SRAM's and
lane's clock pin at SS on the extracted wires (a lane pin with the lane's mean register insertion
added, the midpoint of early and late arrival, as the clock figures take it), and while the spread
is over the aim it takes the leaf buffer of the earliest or the latest pin and tries each other
size and threshold voltage of the tree's buffer (``BUFx4`` to ``BUFx16f``, LVT and RVT), timing
every pin after each trial, since a leaf's input loads its parent and so moves its siblings. A cell
is acceptable where it narrows the spread, or moves its leaf in from an end that another leaf
shares without widening it. Of the acceptable cells within 0.2 ps of the narrowest spread, the one
that moves the leaf least is tried first, so that the paths through the leaf change least, and it
is kept where it keeps the leaf's clock transition at TT within ``TOP_SKEW_MAX_SLEW``, setup at SS
within ``TOP_SKEW_SETUP_LOSS`` of where it stood and hold at FF at ``TOP_SKEW_HOLD_FLOOR`` or over. The constraints are read again before each such judgement, because
the ports' delays count from the registers' mean clock arrival, which the trim moves. A leaf that
changes threshold voltage
alone keeps its footprint and wires; a resized leaf is legalised and its nets are routed again, as
in the slew repair. The new wires move the arrivals once more, so the trim runs in rounds, each on
the extraction of the round before. No cell is added or removed.

========================  =====================  ===========================================================
setting                   value                  use
========================  =====================  ===========================================================
``TOP_SKEW_AIM``          24 ps                  the spread aimed at on the flow's extraction, 6 ps under the
                                                 target, since sign-off read 2.7 ps more on the release base
``TOP_SKEW_ROUNDS``       3                      the most rounds
``TOP_SKEW_STEPS``        40                     the most changes in a round
``TOP_SKEW_SETUP_LOSS``   5 ps                   setup at SS that the trim may spend
``TOP_SKEW_HOLD_FLOOR``   9 ps                   hold at FF that the trim keeps (or where it stood, if lower)
``TOP_SKEW_MAX_SLEW``     52 ps                  the most clock transition at TT at a changed leaf's pins in a
                                                 trial; sign-off allows 60 ps
``TOP_SKEW_SLEW_BOUND``   56 ps                  the stage fails where its last extraction takes a changed
                                                 leaf's transition over this
``TOP_SKEW_MASTERS``      12 buffers             the cells that a leaf may take
========================  =====================  ===========================================================

Functional ECO on the routed top
--------------------------------

An ECO changes the function of a routed top without laying it out again. A patch of the RTL, and
where the change needs it one of the testbench, is applied to a copy of the sources in
``build/eco/src``, the copy is synthesised with the top's own script and settings, and the logic
that differs is found and proved against the routed netlist of ``build/top``. The lane is not
touched.

From release 1.6 an ECO is made in metal alone (``ECO_METAL = 1``). The patched RTL is synthesised
a second time from the functions of the spare cells alone (``SYNTH_ONLY``, plan, section Spare
cells), so that every gate of the patch is a spare's. Each gate takes the nearest free spare of its
type, the spare's inputs leave their tie net for the patch's nets, the old drivers leave the nets
that they no longer drive, and only the touched nets, and the fewest of their neighbours, are routed
again (below). No cell is added, removed,
moved or resized, and the fill stays. Setup on the changed paths then rests on the choice of spares
alone. Release 1.6 carried the error-interrupt clear (IRQ_CLEAR) this way. From release 1.7 that
change is part of the RTL, and its patches, frozen table and configuration
(``eco/irqclear_*``, ``signoff/ime_irqclear.toml``) run at commit ``f24c195``, whose ``make
signoff`` builds and signs off the patched top of release 1.6. The spares and routes that such a
change takes follow the base, so a change made on one base must be tried again on another
(``runs/eco_irqclear.rst``). With ``ECO_METAL`` empty
the flow of release 1.4 runs instead: the patch adds cells of any kind, places them and repairs
them.

Routing a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's ECO mode rips up and routes again every neighbour that stands in the way of a new wire,
and neither a fixed wire type nor ``dont_touch`` keeps it off them: routed from the base's database
with every net free, the release 1.6 change moved about 330 untouched nets. A special net it leaves
alone. The metal-only layout therefore runs in five steps, each a stage of its own
(``make eco-layout``):

==================  ===============================================================================
stage               what it does
==================  ===============================================================================
``1_edit``          the spare mapping's edits on the routed base; the wires come off each touched net
                    that lost a pin, and a net that only gained pins keeps its wire. It writes the
                    list of touched nets and the base's setup WNS at SS as the flow extracts it.
``1_trial_route``   a scratch session from the edited DEF: every untouched net becomes special, its
                    wire copied shape by shape into special wiring, and the touched nets are routed
                    round them, with the constraints loaded so that global routing weighs the
                    critical nets. Where violations are left, the held signal nets with a shape
                    within 0.25 um of one (on its layer or the next) are freed and routed again, and
                    each further call reaches twice as far. Clock nets and supplies are never freed.
``1_trial``         the routed wires are written into the edited database step by step, as the
                    router encoded them, so that no other net changes; the top is extracted and
                    timed, and the touched nets on paths below the base's setup WNS are listed as
                    critical
``1_metal_route``   the scratch session again: first the critical nets are routed with every
                    neighbour free but the clock nets, as in a full ECO, and each neighbour that
                    moves is kept with its new wire; then everything routed so far is held, and the
                    other touched nets are routed as in the trial
``1_metal``         the splice of this route, extracted and timed; ``3_final`` goes on from it
==================  ===============================================================================

The trial shows what holding every net costs: the change's wires climb over the held M2 and M3
wiring to M5 and M6, and on the release base setup at SS read +3.0 ps in the flow after the trial
against +41.0 ps after the second route (base +60.2 ps), which moved 97 neighbours of the 25
critical nets (``runs/eco_irqclear.rst``). The number of nets whose wiring changes is what
sign-off's ``nets_rerouted`` goal counts.

Running an ECO
~~~~~~~~~~~~~~

The change request gives the ECO its name, its patches and its goals, which you pass on the command
line. Every ECO target stops with a message that names a missing patch before make looks at any
stamp.

======================  ===========================================================================
variable                meaning
======================  ===========================================================================
``ECO_NAME``            the change's short name: the patched top is signed off as ``ime-NAME``, and
                        the cells that the patch adds are named ``eco_NAME_*``
``ECO_RTL_PATCH``       the patch of ``rtl/``, applied with ``patch -p1`` to the copy
``ECO_TB_PATCH``        the patch of ``tb/``, where the change needs one
``ECO_GOALS``           the ECO's own goals, as ``FIGURE=MAX`` for ``cells_added``,
                        ``cells_removed``, ``cells_moved``, ``cells_resized`` and
                        ``nets_rerouted``
``ECO_METAL``           1 for a change in metal alone on the spares, empty for one that adds cells
``ECO_AVOID_LEAVES``    clock nets, by name or pattern, that the added registers must not join
``ECO_FROZEN``          the frozen table, ``eco/NAME_frozen.toml`` unless set
======================  ===========================================================================

Take the goals from the change request, before the first patch is written, and keep them for every
patch that follows. A goal taken from a patch's size bounds little. In release 1.4 the goals came
from each patch: 850 cells added for a patch of 339 cells, and the patch that finally passed added
392 (``runs/eco_cfglock.rst``).

Run the steps in this order, with the same variables on every call::

   make eco-bench
   make eco-layout
   make eco-views eco-flat eco-checks
   make signoff-eco

Hand the patched top off with ``make handoff HANDOFF_TOP_BUILD=build/eco``. For a
change that adds cells, ``make eco-frozen`` writes the frozen table from the patch and both layouts
before ``make signoff-eco``, and you commit it with the patches. A metal-only change has a fixed
frozen table instead (``eco/NAME_frozen.toml``: base layers, pins, pin order, outline and clock tree
kept), and its configuration ``signoff/ime_NAME.toml`` is committed, written by ``make eco-config``
and compared with what the script writes at every ``make signoff-eco``.

==========================  ========================================================================
target                      result
==========================  ========================================================================
``make eco-src``            the patched RTL and testbench, and ``build/eco/design.json``
``make eco-bench``          the patched testbench, with the lock and design checks
``make eco-function``       the patched testbench with coverage and mutants
``make eco-synth``          the patched top, synthesised with the top's own script and settings,
                            and from the spares' functions alone for a metal-only change
``make eco-layout``         the patch, mapped onto spares in metal alone, its routing (and, for a
                            change that adds cells, its repair), fill, final views and GDS
``make eco-frozen``         the frozen table, which ``make eco-frozen-check`` compares with the layout
``make eco-views``          the timing views, LEF and SDC of the patched top
``make eco-flat``           flat timing of the patched top and ``runs/lane_port_slack.rst``
``make eco-checks``         scan shift, four-state reset, SLVT share and floorplan on the patched top
``make eco-config``         the sign-off configuration of the patched top
``make eco-config-check``   the committed configuration of a metal-only change, against the script
``make signoff-eco``        the frozen table checked, then sign-off of the patched top
==========================  ========================================================================

Netlist patch
~~~~~~~~~~~~~

No tool computes a functional patch, so ``scripts/eco_patch.py`` derives it from two netlists:
the routed top's (``build/top/ime.v``) and the patched top's synthesis. It simulates both from the
same random values at registers, ports and macro pins, with the bits of each word weighted alike
in each group of vectors, so that wide decodes come true. A register, clock-gate enable, macro
pin or port whose logic differs, or whose new logic reaches an added register, is a changed point.
From each changed point it pairs the routed and the new gates backwards while they have the same
function, and at the first pair that differs it takes one of two edits:

* A wrap, where the new function is the old one cleared, or held, while a new register is set and
  reset is off. The old driver keeps its logic on a net of its own, and one to three gates drive
  the routed net. A wrap that the wraps behind it already make good is dropped.
* A re-drive, where the routed net gets a copy of the new gate and of whatever its inputs need, down
  to routed nets that carry the same function.

Every reuse of a routed net, every pairing of inputs and every wrap is proved on its cones by a
solver (Z3), and a fit that only the simulation supports is refused. The gates that then drive
nothing are swept. The patched netlist is simulated once more against the new one at every point,
and each changed point is proved. The script writes the edits as a Tcl file and a report of the
changed points, added registers and added and removed cells.

Layout stages
~~~~~~~~~~~~~

``flow/eco/1_patch.tcl`` applies the edits to ``build/top/10_final.odb`` with the fill taken out,
places each new cell at the middle of the cells it connects to, legalises the new cells with every
other cell locked, and routes the touched nets incrementally.

The added registers are scan flops under their RTL names. Each is clocked from the leaf of the
nearest register of its unit that the new netlist clocks from the same net, and goes into that
register's scan chain just ahead of it. List in ``ECO_AVOID_LEAVES`` the leaves that set the port
register skew and those under the late trunk of the tree being patched, because a register added
there moves the skew. ``runs/top_port_skew.rst`` gives those leaves for the tree of release 1.3.

``flow/eco/2_repair.tcl`` holds every released cell, extracts the routed wires and repairs setup
and hold in rounds, with the routed top's ECO margins (``TOP_ECO_SETUP_MARGIN`` 40 ps,
``TOP_ECO_HOLD_MARGIN`` 5 ps). A repair runs only where its margin is missed, because hold repair
also pads endpoints that meet it narrowly and the released top already carries that padding.
``flow/eco/3_final.tcl`` fills the rows and writes the final database, netlist and extraction with
the steps of the routed top's final stage (``flow/top/final.tcl``), and the stream step merges the
GDS.

Sign-off configuration
~~~~~~~~~~~~~~~~~~~~~~

The ECO's sign-off configuration is not kept in ``signoff/``. ``scripts/eco_signoff.py`` writes it
into ``build/eco/signoff`` from ``signoff/ime.toml`` each time it is needed, with the same limits,
modes, macros and power, the design description of the copy, the layouts of ``build/eco``, the
design name ``ime-NAME``, the frozen table and a goal for each entry of ``ECO_GOALS``. The bench
runs use a copy without the frozen table and the goals, so that they can run before the layout.

The frozen table starts from the released routed top. It keeps ports, pins, pin order, outline,
placement and the clock tree. Its exceptions are generated by ``scripts/eco_frozen.py`` from the
patch report and both layouts: the added registers (clock tree), the gates that the patch removes
and the cells that the repair resizes and legalisation moves (placement). The generator fails if a
cell that the patch does not remove is gone.
