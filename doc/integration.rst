Integration notes
=================

The engine ``ime`` is one hardened block of 378.864 x 192.240 um in ASAP7, clocked at 888.8 ps
(1.1251 GHz). Four placements of the hardened lane ``ime_lane`` (73.98 x 88.02 um), named
``u_lane0`` to ``u_lane3`` from west to east, stand in a row along its north edge. Both outlines are
given in ``runs/rtl_freeze.rst``. The top holds ten SRAM macros and each lane one more, 14 in all.
This page tells you what you receive, how each view is made and what your chip and its software
must respect. The ports are listed in the interface document (Engine interface) and the protocol is
defined in the specification.

Every figure on this page names the record or log that it comes from. The top is laid out again
from time to time, so after each new layout take slacks, cell counts, clock arrivals and IR drop
from those records rather than from this page. Release 1.7 hands off the top laid out again from
the RTL with the error-interrupt clear, and the lane of release 1.6, which the release's clean build
made again with the same figures. The clean-checkout run of ``runs/make_signoff.rst``, Release 1.7,
signed both off.

================================  ==========================================  ================================
figure                            value                                       source
================================  ==========================================  ================================
sign-off                          SIGNOFF PASS, lane and top                  ``runs/make_signoff.rst``
setup WNS, func, SS               top +51.6 ps, lane +12.8 ps                 ``runs/signoff.csv``
hold WNS, func, FF                top +6.3 ps, lane +0.4 ps                   the same
flat timing of both levels        +18.6 ps setup at SS, +7.5 ps hold at FF    ``runs/lane_port_slack.rst``
standard cells as placed          top 54,466, lane 19,780, whole 133,586      ``runs/top_cells.rst``
================================  ==========================================  ================================

Sign-off times the top through the lane's timing views, so the paths inside the lanes are covered
by the lane's own run and by the flat timing.

Hand-off views
--------------

``make handoff`` collects the views of both levels into ``build/handoff/top`` and
``build/handoff/lane``. It also writes ``build/handoff/MANIFEST.txt``, which gives the size, SHA-256
and the stage and log that made each file. The views are copied rather than linked, so a later layout
run cannot change a file under its checksum. Nothing under ``build/`` is committed, and make
rebuilds every view from the committed sources.

==============================================  =============================================  ====================================
file in ``build/handoff``                       content                                        made by
==============================================  =============================================  ====================================
``top/ime.gds``                                 layout, each lane's own GDS merged in          ``make top-gds``
``top/ime.lef``                                 abstract of the routed top                     ``make top-views`` (``11_handoff``)
``top/ime_{ss,tt,ff}.lib``                      timing view, one corner each                   ``make top-views`` (``11_views``)
``top/ime.v``                                   routed netlist without taps and fill           ``make top-final`` (``10_final``)
``top/ime_{ss,tt,ff}.spef``                     parasitics of the routed top                   ``make top-final`` (``10_final``)
``top/ime_{func,shift}_{ss,tt,ff}.sdc``         constraints of each mode at one corner, with   ``make handoff``
                                                ``constraints/ime.sdc`` copied in
``top/ime_routed_func.sdc``                     functional constraints for the routed netlist  ``make top-views`` (``11_handoff``)
``top/ime_pin_order.csv``                       south pin order of the routed top              ``make handoff``
``lane/ime_lane.gds``                           layout, pins on drawn metal                    ``make lane-views``
``lane/ime_lane.lef``                           abstract of the routed lane                    ``make lane-views`` (``12_handoff``)
``lane/ime_lane_{ss,tt,ff}.lib``                timing view, one corner each                   ``make lane-views`` (``12_views``)
``lane/ime_lane.v``                             routed netlist without taps and fill           ``make lane-route`` (``11_final``)
``lane/ime_lane_{ss,tt,ff}.spef``               parasitics of the routed lane                  ``make lane-route`` (``11_final``)
``lane/ime_lane_{func,shift}_{ss,tt,ff}.sdc``   constraints of each mode at one corner         ``make handoff``
``lane/ime_lane_routed_func.sdc``               functional constraints for the routed netlist  ``make lane-views`` (``12_handoff``)
``lane/ime_lane_budgets_*.sdc``                 lane port budgets on every ``ime_lane``        ``make handoff``, from
                                                instance, one file for each mode and corner    ``signoff/ime_lane.toml``
                                                (see Lane port budgets)
``lane/ime_lane_pin_order.csv``                 pin order of the routed lane                   ``make handoff``
``MANIFEST.txt``                                size, checksum and origin of every file        ``make handoff``
==============================================  =============================================  ====================================

Note the following about the views:

* Each Liberty view is written with its own corner alone loaded, from the functional constraints
  without a driving cell. With several corners loaded, the fast view would take the slow
  clock-to-output and hide hold misses above it. The views model functional mode with
  ``scan_en`` at 0.
* The three SPEF files of a level are the same file, byte for byte, because the platform has one
  set of extraction rules (``runs/top_views_readback.rst``).
* The lane abstract is the one written from the routed lane, and it equals the abstract that the top
  was laid out with.
* The mode constraints need no checkout and no sign-off procedures. Their port delays count from
  the mean clock arrival at the registers (see Clocking), which ``make handoff`` measures at each
  corner on the routed netlist and its parasitics, with the mode's constraints as sign-off reads
  them, and writes into the file as a number. It is added to every input delay and taken off every
  output delay, with ``-clock clk`` and an ideal clock edge at the port. Use the file of the corner
  that you time, with propagated clocks. The header of each file states the corner and its mean.
* The budget files are written in the same way, one for each mode and corner, with the mean clock
  arrival at the top's registers of that corner as a number. Read the file after the top's
  constraints of the same mode and corner.

``make handoff-check`` reads the views back as you would. It places the top's abstract in a dummy
parent, merges the GDS into a parent stream, times each timing view of both levels with the
constraints of each mode at that corner, and reads each budget file into the routed top with the
top's parasitics and constraints of the same corner. Each read-back ends with ``readback: PASS`` or
with one ``readback: FAIL`` line for each miss, and a timing or budget read-back also fails when its
session holds the sign-off procedures, or when a line of the constraints errors or names nothing.
All 20 passed on the release 1.5 views, the budget read-backs judged at every corner. A budget
read-back prints the worst setup
and hold slack of each budget group on each lane, so that you can set them beside the flat table,
and fails on any lane pin with a negative setup or hold slack, naming the pin and its slack. Expect
one warning for each lane input when the budgets are read.

``make handoff`` remakes whatever is out of date first, which can start a layout stage. In a clean
checkout it is run after ``make signoff``, as in ``runs/make_signoff.rst``. To build from views as
they stand, copy them first and point both inputs at the copy::

   make handoff-snapshot
   make handoff handoff-check HANDOFF_TOP_IN=build/handoff_check/snapshot/top \
       HANDOFF_LANE_IN=build/handoff_check/snapshot/lane

Pin order
---------

The top has 1,447 signal pins (``runs/top_views_readback.rst``). The 1,275 south pins are on M5 at
a pitch of 0.192 um, the 171 west pins on M4 at 0.288 um, and ``irq_error`` leaves north on M5
through the channel between ``u_lane1`` and ``u_lane2``. The east edge has no pins.

The south edge follows the memory controller's grouping by DRAM byte lane. Line byte k
(``req_data[8k+7:8k]``) travels in beat k/4 on byte lane k%4. A byte-lane group holds its bytes for
all sixteen beats in beat order, bits 0 to 7, and each ``req_data`` bit is followed by the
``rsp_data`` bit of the same number. The tags ride on the sideband byte lane in beats 0 to 7, with
``req_tag`` and ``rsp_tag`` alternating alike. The control pins follow in port order. A 128-bit pad
block therefore has bits in all four data groups. The routed edge, from ``runs/top_pin_order.csv``:

=============  ====  ====================  =======
group          pins  x (um)                beats
=============  ====  ====================  =======
byte lane 0    256   26.220 to 75.180      0 to 15
byte lane 1    256   75.372 to 124.332     0 to 15
byte lane 2    256   124.524 to 173.484    0 to 15
byte lane 3    256   173.676 to 222.636    0 to 15
sideband, tag  128   222.828 to 247.212    0 to 7
control        123   247.404 to 270.828
=============  ====  ====================  =======

The west edge is listed from south to north in the plan (Floorplan and clocking), section Pins: the
top's chains 83 down to 48, then ``rst_n``, ``clk`` and ``scan_en``, then the lane chains 0 to 47,
each ``scan_in`` beside its ``scan_out``. These pins are not in the table file.

The lane has 644 signal pins on its south edge, alternating between M5 and M3, from 4.428 to 50.733
um, in the groups of the flow guide (Lane layout flow), section Pins. Its table is
``runs/lane_pin_order.csv``.

=======================  =============================================================
column                   meaning
=======================  =============================================================
``pin``                  port and bit
``side``                 edge of the block
``position_um``          x of the pin's centre in the block's own coordinates
``layer``                metal layer of the pin
``direction``            ``input`` or ``output``
``byte_lane``, ``beat``  top only: byte lane 0 to 3, ``sideband`` or ``control``, and the
                         beat, empty for control
``port``, ``bit``        lane only: port name and bit, empty for a one-bit port
=======================  =============================================================

``make handoff`` writes both tables from the routed DEFs (``10_final.def`` of the top,
``11_final.def`` of the lane) with ``scripts/pin_table.py``, and copies them to ``runs/``. It compares
each routed edge with the intended order, that of ``scripts/pin_order.py`` for the top and of
``flow/lane/pin_order.tcl`` for the lane, and stops at the first pin out of place. To see the
intended order without a layout, run ``python3 scripts/pin_order.py --table`` for the group table or
``--list FILE`` for every pin.

Lane port budgets
-----------------

A budget is the share of the period that the top may use on its side of a lane pin, counted from
the mean clock arrival at the registers, and one set holds in all four placements. Each group also
has a hold budget: the top keeps a lane input unchanged until that long after the mean, and the lane
keeps its outputs unchanged until that long after the mean. The derivation is in the flow guide,
section Port budgets. In short, each group's spare time, the period less what the top and the lane
were measured to need on the first base of release 1.6 (both levels with their spare cells), is
split evenly, and a hold budget goes only to a group whose capturing registers need the value held
past the mean. None does on that base. In ps:

======================================  =========  ==========  ==========  ===========
ports                                   direction  func        shift       hold budget
======================================  =========  ==========  ==========  ===========
``job_*``, ``hash_*``, ``cfg_*``        in         450         450         0
``pad_*``, ``part_*``                   out        400         400         0
``rst_n``                               in         520         520         0
``scan_in*``                            in         650         7,020       0
``scan_en``                             in         650         6,950       0
``scan_out*``                           out        680         7,050       0
======================================  =========  ==========  ==========  ===========

``scan_en`` is timed in shift alone. It spreads from one west pin over the whole top before it
reaches a lane, and the top side was measured to use 5,041 ps of the shift period.

The lane is timed with a ``BUFx4`` driving each input and 5 fF on each output, so put a repeater or
the top's register within 20 um of every lane output pin. The budgets are kept in
``signoff/ime_lane.toml``, from which ``make handoff`` writes the budget files. A lane input gets a maximum
output delay of the period less its budget and less the lane's setup uncertainty of 27 ps, and a
minimum output delay of the lane's hold uncertainty of 8 ps less its hold budget, because the lane
charges both uncertainties on its own side. A lane output gets a maximum input delay of the period
less its budget, and a minimum input delay of its hold budget.

Each budget file counts from the mean clock arrival at the top's registers at its corner, which
``make handoff`` writes into the file as a number. It is taken off the output delays of the lane
inputs and added to the input delays of the lane outputs, all against ``-clock clk``, as in the
top's own constraints.

The layout reads its own copy of these budgets (``flow/top/lane_budgets.sdc``), with the same
budgets and the same delays. It counts from ``at_mean_arrival clk``, which gives the timer a
reference register near the mean rather than the mean itself, so each check counts from that
register's own early or late clock arrival, which the derates alone spread by about 5% of the
insertion. The layout's copy measures how far the register's late arrival lies after the mean and
its early arrival before it, and takes these offsets off its delays (the early one off the lane
inputs' setup and the lane outputs' hold, the late one off the lane outputs' setup and the lane
inputs' hold), the widest offset over the corners loaded for the maximum delays and the narrowest
for the minimum delays. Its checks therefore count from the mean, as those of the budget files do.
On the routed top of releases 1.1 and 1.2 the offsets are 22.1 ps late and 22.1 ps early at SS, and
12.7 and 12.8 ps on the hold side (``build/top/logs/9b_eco.log``).

The flat table below counts the lane pins from the mean arrival at the top's registers, as the
budget files do, without a reference register and without reconvergence credit between the levels.
Its group tables give the top's own ports the delays of the hand-off files, with the mean as a
number, because in a flat session ``at_mean_arrival`` picks a lane register whose clock lies up to
30 ps from the top's mean. On the patched top of release 1.4 the table agreed with the budget
read-back within 0.2 ps on every group but the scan groups, and within 0.8 ps on the scan inputs.
The scan outputs and ``scan_en`` read up to 4.9 ps less setup margin and up to 2.1 ps more hold
margin than the read-back, because the table measures at the lane's own cells and so counts the
lane's wire behind the pin to the top (``runs/flat_scan_groups.rst``). Run ``python3
scripts/flat_readback.py`` after ``make handoff-check`` to print both figures for each group.

``make top-flat`` times both levels flat, each lane instance with the lane's own netlist and SPEF,
in both modes at SS and FF. It writes the group summary ``runs/lane_port_slack.rst`` and every pin's
figures in ``runs/lane_port_slack.csv``, and fails when any group lies outside its budget, that is
when its margin at SS or its early margin at FF is negative. The CSV has one row for each mode,
corner, instance and lane pin:

=====================  ==================================================================
column                 meaning
=====================  ==================================================================
``mode``, ``corner``   ``func`` or ``shift``, ``ss`` or ``ff``
``instance``, ``pin``  lane instance and its pin
``direction``          ``input`` or ``output``
``group``              budget group of the pin
``budget_ps``          the group's budget
``used_ps``            time the top side uses: for an input from the mean arrival to the
                       lane's first cell, for an output from the lane's driver to the end
                       of the period
``margin_ps``          budget less used, which must be 0 or more at SS
``hold_budget_ps``     the group's hold budget: for an input the earliest time after the
                       mean at which the top may change it, for an output minus the time
                       after the mean until which the lane holds it
``early_margin_ps``    for an input its earliest arrival less the mean and the hold
                       budget, for an output how far before the lane stops holding it the
                       top's capture register stops needing it, which must be 0 or more
                       at FF
``setup_slack_ps``     worst flat setup slack through the pin
``hold_slack_ps``      worst flat hold slack through the pin
``reason``             why a pin is timed in no group: ``clock pin``, ``constant 0 in this
                       mode`` (``scan_en`` in func), or ``unconnected at the top``
                       (``part_valid``)
=====================  ==================================================================

The summary gives, for each mode, corner, group and instance, the budget, the most that any pin of
the group uses, the margin, the hold budget and the early margin, the worst flat setup slack, the
number of pins timed, the worst pin and whether the row lies within its budget. Used times and
margins are measured with the reconvergence credit switched off, and the slacks with it.

On the top of release 1.5 every one of the 84 rows lies within its budget
(``runs/lane_port_slack.rst``), and every path through a lane port meets setup and hold flat. The
thinnest sides:

================================  ========  ======  ================================  ======
group                             instance  corner  figure                            margin
================================  ========  ======  ================================  ======
``scan_*`` (output)               u_lane3   SS      648.8 ps used of 690              +41.2
``scan_*`` (input)                u_lane3   SS      584.7 ps used of 660              +75.3
``scan_*`` (input)                u_lane0   FF      early margin, hold budget 0 ps    +18.0
``pad_*``, ``part_*``             u_lane0   FF      early margin, hold budget 30 ps   +23.0
================================  ========  ======  ================================  ======

Clocking
--------

One clock, ``clk``, enters at the middle of the west pin group. Its period is 888.8 ps in functional
mode and 10,000 ps in scan shift, with 27 ps of setup and 8 ps of hold uncertainty
(``constraints/ime.sdc``). One tree at the top drives the top's registers, the ten SRAM clock pins
and the four lane clock pins.

Every port budget at both levels counts from the mean clock arrival at the registers. The
constraints find it with ``at_mean_arrival clk``, which picks the register whose clock arrival lies
nearest the mean over the loaded corners and returns ``-clock clk -reference_pin`` of that register.
The budgets of the engine's own ports count in the same way (the plan, section Constraints), so
your tree should reach ``clk`` early by the engine's mean insertion, which the views give from the
``clk`` pin as 298.9 ps at SS, 223.5 ps at TT and 182.0 ps at FF (``build/top/logs/11_views_*.log``, release 1.5).

The lane's registers arrive on average 126.2 ps after its ``clk`` pin at SS, measured from the pin
with no driving cell as the views are written (``build/lane/logs/12_views_ss.log``). The top's tree
is built in one pass over every sink: the top's registers, the 26 clock gates, the ten SRAM clock
pins and the four lane clock pins (the plan, section Clock). The tree builder balances a block's
pin by the latest insertion of its view, so the top builds its tree against a copy of the lane's
view whose clock tree paths are the midpoint of the view's earliest and latest, and the lane's
registers then meet the top's at the mean. The SRAM clock pins are sinks like registers. No buffer
is added in front of a lane or SRAM clock pin once the tree stands. The tree stage reports every
sink against the mean and stops when they lie more than 32 ps apart at SS. After routing, the skew
trim gives the leaf buffers of the earliest and latest sinks another size or threshold voltage
until the sinks lie within 24 ps on the extracted wires; in release 1.7 it changed 11 leaves and
took the spread from 26.9 to 24.8 ps, and sign-off reads a clock skew of 26.0 ps and a mean clock
arrival at SS of 297.3 ps (flow guide, section Clock skew trim on the routed top).

==============================================  ======================================  ===============================
figure, SS                                      release 1.5                             source
==============================================  ======================================  ===============================
top registers, after the tree                   297.6 to 320.1 ps, mean 305.7 ps        ``build/top/logs/7_cts.log``
lanes' registers (pin and 126.2 ps)             +0.5 to +1.6 ps from the mean           ``build/top/logs/7_cts.log``
SRAM clock pins                                 +3.8 to +13.6 ps from the mean          ``build/top/logs/7_cts.log``
every sink, after the tree                      within 22.5 ps                          ``build/top/logs/7_cts.log``
mean arrival, routed top                        309.9 ps (TT 230.6 ps, FF 186.9 ps)     ``build/top/logs/10_final.log``
top registers, routed top                       299.9 to 334.3 ps                       ``make top-clock-figures``
mean latency, sign-off                          314.5 ps                                ``build/signoff/ime/report.json``
==============================================  ======================================  ===============================

Every arrival in the table includes the ``BUFx4`` that the constraints put on ``clk``, while the
insertions of the views above are measured from the pin with no driving cell.

Power and IR drop
-----------------

The supply enters at the chip's bumps on M9 and comes down through the M9 and M8 mesh and the M7
straps to the M5 and M6 straps and the rails. Each lane has its supply pins on M6, which the top's
M7 straps join, and each SRAM has its supply pins on M4, joined from the M5 straps (the plan,
section Power grid).

Each rail has a bump every 50 um in x and y, and the other rail's bumps sit 25 um away on the
diagonal, centred on the die. That gives 32 VDD and 28 VSS bumps of 16 um. Under each bump column
three M9 straps of 1.6 um on 6.4 um centres take the pad. Sign-off feeds the grid at three points on
each of these straps under each pad, 288 for VDD and 252 for VSS, as ``[power] sources`` in
``signoff/ime.toml``. The power stage writes them and ``make top-power-sources`` copies them there.
They move with the outline. If your bumps stand elsewhere, the drop below does not hold, because a
grid fed at other points reads differently.

The static drop shares 3% between the levels:

=====  ==================================  ========================  ================  ===========================
level  measured                            share                     current layout    source
=====  ==================================  ========================  ================  ===========================
top    bumps to the top's cells and the    2.0%                      1.56% (VSS, the   ``runs/make_signoff.rst``
       lane pins                           (``ime.limits.toml``)     worse rail)
lane   M6 pins to the lane's cells         1.0%                      0.44% (3.1 mV)    ``runs/lane_08_pass.rst``
=====  ==================================  ========================  ================  ===========================

Together the two levels drop 2.00% of the 3%. The limits stand in ``signoff/ime.limits.toml`` and
``signoff/ime_lane.limits.toml``, which the two sign-off configurations include.

Each drop is computed at the power of its level, from the workload at TT in functional mode.
Sign-off gives each instance its Liberty power and then adds ``[power] macro_mw`` of
``signoff/ime.toml`` and ``signoff/ime_lane.toml`` to every instance of the macros named there.
These are the specification's estimates for the SRAMs (2.5 mW for each 256x256 or 256x128, 1.5 mW
for each 64x256 and 0.8 mW for each 256x34 or 128x64), so every SRAM is counted twice, once by its
Liberty view and once by its estimate. A hardened block counts with the power of its own run, so the
top counts each lane at 10.03 mW. In release 1.5 the power is made up as follows, in mW:

====================================  ===========================  ============================
part                                  top (``ime``)                each lane (``ime_lane``)
====================================  ===========================  ============================
standard cells                        12.98                        4.28
SRAMs by their Liberty views          32.02 (10 SRAMs)             3.25 (1 SRAM)
SRAMs by the estimates                15.90                        2.50
lanes, each at its own run's power    40.13 (4 x 10.03)
total                                 101.03                       10.03
====================================  ===========================  ============================

The cells and the SRAMs by Liberty are the sums of ``power/instances.tsv``, and the totals and the
macro power (88.05 mW at the top, 5.75 mW in the lane) are those of ``report.json``, both in
``build/signoff/ime`` and ``build/signoff/ime_lane`` of the clean-checkout run of
``runs/make_signoff.rst``. The macro power is the SRAMs by Liberty, the estimates and, at the top,
the lanes.

The IR figures above are therefore pessimistic. Taking the estimates as the SRAMs' power, the top's
drop was computed with 45.0 mW too much (32.0 mW of its own SRAMs and 3.25 mW in each lane), 101.03
mW against 56.0 mW, and the lane's with 3.25 mW too much, 10.03 mW against 6.78 mW. Taking the
Liberty views instead, the surplus is the estimates, 25.9 mW at the top (15.9 mW and 2.5 mW in each
lane) and 2.5 mW in the lane.

Scan
----

The engine has 84 scan chains on ``scan_in[83:0]`` and ``scan_out[83:0]``, shifted by ``scan_en``,
all on the west edge.

===========  ==========================================  =============  =============================
chains       where                                       flops a chain  source
===========  ==========================================  =============  =============================
0 to 47      12 in each lane, chains 12j to 12j+11 in    204 or 205     the flow guide, section Scan
             ``u_lane<j>`` on its ``scan_in[11:0]``
48 to 83     top, 36 chains                              271 or 272     ``runs/top_scan_chains.rst``
===========  ==========================================  =============  =============================

The top passes the lane chains from its pins to the lane pins and back with no flop of its own.
``scan_en`` reaches every top flop, the top's 26 clock gates and the four lanes. Every chain is built
from ``SDFH`` flops, which have only ``QN``, so each flop inverts and a chain's output polarity
follows its length and its inverters. The lane chains of 205 flops give their input back inverted
(the checks guide (Scan, reset and threshold checks), section Results).

Shift runs on ``clk`` at 10,000 ps (100 MHz). ``constraints/ime_shift.sdc`` leaves ``scan_en``
free and reads ``constraints/ime.sdc``, which gives every port 40% of the period (4,000 ps) outside
the engine in shift, ``scan_en`` included. Its paths to every scan flop's ``SE`` pin and every
clock gate's test enable, in the top and in the lanes, are therefore timed at 10,000 ps, setup and
hold, at SS and FF, and so are both levels' timing views, which carry the lane's ``scan_en`` arcs.
Flat over both levels the shift mode meets setup by 3,375.7 ps at SS, bound by ``scan_en``, and hold
by 25.0 ps at SS and 8.7 ps at FF (``runs/lane_port_slack.rst``). In functional mode ``scan_en`` must
be held at 0, and the functional constraints hold it there. Switch it between shift and capture as
for any input timed at the shift clock: it needs no stopped clock.

``make check-scan`` traces every chain in the netlists, through the lanes, and simulates a shift at
the 10 ns period with every flop starting unknown. Each ``scan_out`` must give back its own
``scan_in`` after the traced length, with the traced polarity, and no chain may hold more than 300
flops (the checks guide, section Scan shift). It passed on both levels, all 84 chains, in the
clean-checkout ``make signoff`` of ``runs/make_signoff.rst``.

Spare cells
-----------

From release 1.6 both levels carry clusters of spare cells for changes made in metal alone (plan,
section Spare cells). Each cluster holds a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an inverter,
a ``BUFx12f`` and a scan flop, all RVT, with their inputs held low by the cluster's ``TIELOx1``.
They are named ``spare_N_*`` in the netlists and the DEF, every register has a cluster within 17
um, and the spare flops are sinks of the clock tree and stand on the scan chains. Keep them and
their tie nets as they are when you flatten or re-time the views, because a later change rewires
them. In release 1.7 the error-interrupt clear is part of the RTL, so every spare of the hand-off
top is free.

Use restrictions
----------------

The memory controller must keep to these rules of the specification (sections Messages, Credits,
Ids and Reset):

* Hold ``rst_n`` low for at least ``RESET_MIN_CYCLES`` (4) cycles and reset the controller's link
  logic with the engine.
* Both sides hold no credits after ``rst_n`` rises. Send the first ``meta_credit`` no earlier than
  ``CREDIT_START_CYCLES`` (16) cycles after the rising edge, and have your own reset cleared by then,
  because the engine may send its first ``req_credit`` at that time.
* Let the engine hold at most 15 metadata credits, which is all that it counts.
* Send the data-carrying messages (READ_DATA, WRITE, META_DATA and CONFIG) at least two cycles
  apart. READ_ADDR may come in any cycle.
* Accept every response in the cycle in which it is sent.
* Send nothing on an id between the response leaving the engine and your receipt of it. The id is
  free from the cycle after ``rsp_valid``. A READ_DATA on a free id makes that id busy until its
  PROTOCOL response has left.
* Pass on the META_DATA of a fetch issued before a reset only until your first ``meta_credit``
  after it, and drop it yourself from then on.
* Keep any order that you need between two transactions on one line, because the engine answers
  them in any order (the interface document, section Requests that meet).

The software that configures the engine and renews page seeds must keep to these:

* Load the round keys, hash powers, key mask, region and tree, then lock them with a CONFIG to
  LOCK (0x144) with ``data[0]`` = 1, after every reset (release 1.4). The lock cannot be read back,
  and only ``rst_n`` clears it. A locked engine answers every CONFIG but ROOT and IRQ_CLEAR with
  PROTOCOL and sets ``irq_error``.
* Clear ``irq_error`` with a CONFIG to IRQ_CLEAR (0x145, release 1.6) once the error state has been
  read. No other CONFIG clears it, the ROOT that starts an epoch included, and an error that is
  raised in the cycle in which the clear is applied keeps it set. IRQ_CLEAR writes nothing,
  invalidates nothing and is accepted while the configuration is locked.

* Write every round-key word, round 1 included, as the FIPS-197 expansion of the key: slot A
  derives round key 1 from round key 0 itself, and slot B of a pass of two keys reads the stored
  words from round 1 up.
* After reset load the TREE before the ROOT. Reset sets the tree levels to 0 and keeps the level
  bases, so a walk without a TREE fetches from undefined addresses and ends INTEGRITY.
* Write each line only once in a seed epoch. The engine does not detect a second write.
* To renew seeds, rewrite the seed line and the tree path and then load the new root with a CONFIG,
  which invalidates both metadata caches. Every region transaction must have ended before the first
  metadata rewrite, and none may be sent until the root CONFIG has been sent, or a walk can check a
  rewritten node against the old root and fail a good line. BYPASS traffic, the rewrites included,
  may go on.

Estimates and unchecked items
-----------------------------

========================================  ======================================================  ==================================
item                                      what it means for you                                   source
========================================  ======================================================  ==================================
SRAM timing views                         The kit gives typical views only. They are derated by   ``constraints/ime.sdc``, the flow
                                          10% (0.90 early, 1.10 late) at every corner, so every   guide, section Constraints
                                          path through an SRAM is an estimate.
SRAM powers                               Power and IR drop count every SRAM twice, by Liberty    Power and IR drop, above
                                          and by the estimate, so both are pessimistic
                                          estimates.
SRAM layout                               The platform ships none. The ten SRAM cells in          ``runs/top_views_readback.rst``,
                                          ``ime.gds`` and the key SRAM in each lane's GDS are     the flow guide, section Routing
                                          empty, and LVS treats the SRAMs as black boxes.
``part_valid``                            The top leaves this output of all four lanes open, so   ``runs/top_views_readback.rst``,
                                          it is in no budget group and is not timed. The top      ``runs/lane_port_slack.csv``,
                                          takes each partial at its fixed latency                 ``rtl/top/ime_datapath.sv``
                                          (specification, section Lane interface) and registers
                                          ``part_valid`` only for an assertion that every lane
                                          returns its partial on time, which synthesis drops.
flat scan groups                          The scan outputs and ``scan_en`` read up to 4.9 ps      ``runs/flat_scan_groups.rst``
                                          less setup margin and 2.1 ps more hold margin in the
                                          flat table than in the budget read-back, because the
                                          table counts the lane's wire behind each pin to the
                                          top. The other groups agree within 0.8 ps.
scan shift check                          Zero-delay, and capture with ``scan_en`` low is not     ``runs/make_signoff.rst``, the
                                          simulated.       checks guide, section Limits
rule deck                                 It ran on a sample of the die's windows at each level   ``runs/lane_08_pass.rst``,
                                          (36 of 72 on the lane). Markers in rules that stock     ``runs/top_signoff_pass.rst``
                                          blocks break too are not judged.
read-back                                 The lane's abstract and GDS were not read back, and     ``runs/top_views_readback.rst``
                                          the ``*_routed_func.sdc`` files were not read.
                                          ``ime.gds`` holds 29 ``VIA_*``
                                          cells, which can clash with same-named cells of your
                                          stream. Only a parent of the top's database unit
                                          (0.00025 um) was tried.
cell limits                               The locked limits set 28,000 top and 52,000 lane        ``signoff/ime.limits.toml``,
                                          cells, twice the specification's estimates of 14,000    ``runs/top_cells.rst``
                                          and 26,000, so the size check admits 42,000 and
                                          78,000 synthesized cells. The top's 34,800 would not
                                          pass a check at its estimate.
========================================  ======================================================  ==================================
