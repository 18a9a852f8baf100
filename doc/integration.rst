Integration notes
=================

The engine is handed to chip integration as one hardened top, ``ime``, that contains four placements
of one hardened lane, ``ime_lane``. This page lists what is delivered, where each view comes from and
what the chip must respect. Ports and their meaning are in the interface document
(``doc/interface.rst``), the floorplan and pin order in the plan (``doc/plan.rst``).

Hand-off views
--------------

Every view is rebuilt by make from the committed sources. Nothing under ``build/`` is committed.

=========================  ==================================================  =======================
view                       file                                                make target
=========================  ==================================================  =======================
lane abstract              ``build/lane/ime_lane_routed.lef``                  ``make lane-views``
lane timing, SS, TT, FF    ``build/lane/ime_lane_{ss,tt,ff}.lib``              ``make lane-views``
lane GDS                   ``build/lane/ime_lane.gds``                         ``make lane-views``
lane netlist, SPEF, SDC    ``build/lane/ime_lane.v``, ``ime_lane_*.spef``,     ``make lane-views``
                           ``ime_lane.sdc``
top GDS (lanes merged)     ``build/top/ime.gds``                               ``make top-gds``
top netlist, SPEF          ``build/top/ime.v``, ``ime_*.spef``                 ``make top-final``
top abstract, timing, SDC  ``build/top/ime.lef``, ``ime_{ss,tt,ff}.lib``,      ``make top-views``
                           ``ime.sdc``
pin order                  ``scripts/pin_order.py --list FILE``                ``make top-floorplan``
lane-port slack table      ``runs/lane_port_slack.rst``                        ``make top-flat``
=========================  ==================================================  =======================

Each Liberty view is written in a session with one corner loaded and from constraints without a
driving cell, because a session with several corners gives the fast view the slow clock-to-output
and hides hold misses above it.

Pin order
---------

The south edge follows the memory controller's pin order, which this project writes itself with
``scripts/pin_order.py``. There is one group for each DRAM byte lane, each holding that lane's bits
for all sixteen beats with request and response bits alternating, then the tag group on the
sideband byte lane (beats 0 to 7), then the control pins. A 128-bit pad block therefore has bits in
all four data groups, spread over the whole edge. The table of groups and their positions is in the
plan. ``irq_error`` is the only north pin; clock, reset and the 84 scan chains are on the west edge.

Lane budgets
------------

The lane's port budgets are one set that holds in all four placements. Each is the share of the
period that the top may use on its side of the lane pin, counted from the mean clock arrival at the
registers. The derivation is in the flow guide (``doc/flow.rst``).

=====================================  =========  ==========  ===========
ports                                  direction  func (ps)   shift (ps)
=====================================  =========  ==========  ===========
``job_*``, ``hash_*``, ``cfg_*``       in         190         190
``pad_*``, ``part_*``                  out        160         160
``rst_n``                              in         430         430
``scan_en``, ``scan_in*``              in         720         4,370
``scan_out*``                          out        720         4,370
=====================================  =========  ==========  ===========

The top drives every lane input from a register of its own and captures every lane output in a
register of its own, with only wire and repeaters between. ``make top-flat`` times both levels flat
with their extracted parasitics and writes each lane port group's flat slack and the share of the
period that the top uses, for all four instances, into ``runs/lane_port_slack.rst``. It fails when
any group lies outside its budget.

Clocking
--------

One clock, ``clk``, enters on the west edge. The top's tree drives the four lane clock pins early
by the lane's insertion delay (125.7 ps at SS from the lane's Liberty view), so that registers at
both levels share one mean arrival. SRAM clock pins are hung on the register tree after it is
built. Scan shift runs at 10 ns on the same pin.

Power
-----

Power enters on the M8 and M9 mesh at the chip's bump points, 50 um apart for each rail. The lanes
connect by their M6 pins through M7 straps. Static IR drop is shared out as 1.0% for the lane and
2.0% for the top, which adds up to the specification's 3%. The macro powers taken for the analysis
are the specification's estimates (2.5 mW for each 256x256 or 256x128, 1.5 mW for each 64x256, 0.8
mW for each 256x34 or 128x64), and the SRAM views are typical only, so every power and IR figure is
an estimate.

Use restrictions
----------------

The controller must follow the link rules of the specification, in particular:

* Data-carrying messages are at least two cycles apart.
* Each side sends its first credit at least ``CREDIT_START_CYCLES`` cycles after ``rst_n`` rises.
* Nothing is sent on an id between the engine's response and its receipt.
* META_DATA of a fetch issued before a reset is passed on only until the first metadata credit
  after it.
* The software that renews page seeds quiesces region traffic before its first metadata rewrite and
  loads the new root before traffic starts again. A line must be written only once per seed epoch,
  which the engine does not detect.
