Top views read back in a dummy parent
=====================================

The engine is handed over as the routed top ``ime`` with its four placements of ``ime_lane``.
``make handoff`` collects the views of both levels into ``build/handoff/top`` and
``build/handoff/lane``, with a ``MANIFEST.txt`` that gives each file's size, SHA-256 and the stage
and log that made it. ``make handoff-check`` then reads the views back as a chip integrator
would, each into a parent of its own, and reads the lane's port budgets into the routed top. Each
read-back ends with a line ``readback: PASS`` or one line ``readback: FAIL`` for each miss, and make
stops on the first failure.

Release 1.2
-----------

For release 1.2 ``make handoff handoff-check`` ran in the clean clone of commit ``d365d49`` after
its ``make signoff`` (``runs/make_signoff.rst``), from 11:13 to 11:15 UTC on 26 December, on the
layout with the sized lane inputs::

   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed

The views give the engine's mean insertion from the ``clk`` pin as 298.1 ps at SS, 224.2 ps at TT
and 183.0 ps at FF, and the lane's as 125.7, 94.0 and 76.6 ps, as in release 1.1. The budget files
gave these worst slacks at the lane pins, in ps, the same in both modes:

======  =============  ============  ==============  =============
corner  inputs, setup  inputs, hold  outputs, setup  outputs, hold
======  =============  ============  ==============  =============
SS      +2.8           +42.2         -5.3            +3.5
TT      +54.2          +27.5         +37.5           -5.0
FF      +82.1          +18.4         +60.4           -11.7
======  =============  ============  ==============  =============

The inputs now meet their budget files at every corner. The outputs' misses are the
reconvergence credit of the flat table: a budget file starts a lane output at an input delay with
no launch clock, while the flat table reads the output through the required time of a path whose
launch clock in the lane shares the top's clock path with the capture register. Timed flat with
that credit switched off, the outputs miss by up to 9.2 ps at SS and their early margin falls to
-9.3 ps at FF (``runs/top_port_sizing.rst``), the size of these figures. The read-back prints the
slacks and judges none of them.

Release 1.1
-----------

For release 1.1 (``runs/make_signoff.rst``) ``make handoff handoff-check`` ran again in the clean
clone of commit ``ec93d6e`` after its ``make signoff``, from 08:33 to 08:34 UTC on 26 December, on
the layout of the third lane-port attempt: ``handoff-check: 10 read-backs of build/handoff/top
passed``. The views give the engine's mean insertion from the ``clk`` pin as 298.1 ps at SS,
224.2 ps at TT and 183.0 ps at FF. The pin-order tables came out as committed. The figures below
are those of release 1.0 and were not taken again.

Constraints with the clock arrival written in
---------------------------------------------

The mode constraints used to keep ``source /opt/signoff/sdc.tcl`` and ``at_mean_arrival clk``,
which a chip team does not have. ``make handoff`` now writes one file for each mode and corner
(``ime_func_ss.sdc`` and so on, 12 in all) in which each port delay is given against ``-clock clk``,
with the mean clock arrival at the registers of that corner added to the input delays and taken off
the output delays. ``scripts/handoff_arrival.tcl`` measures the mean with ``mean_clock_arrival
clk``, with the corner alone loaded, the routed netlist, its SPEF and the mode's constraints read as
after the tree, and ``scripts/handoff_sdc.py`` writes the numbers in and refuses a file that still
names the sign-off procedures. Each file is then timed in the read-back of its view, of both levels
now, in a session without those procedures and with propagated clocks. With an ideal clock the
timer takes the view's own insertion off its clock pin (``clock network delay (ideal) -266.1`` at
SS), which counted the mean twice. The first try, with the clock ideal, gave a setup WNS of
-206.6 ps at SS in func.

The inputs were a copy of the release 1.1 views of the clean checkout of ``runs/make_signoff.rst``,
taken with ``make handoff-snapshot``, and the working tree's constraints, in which ``scan_en`` is
left free in shift. ``make handoff`` and ``make handoff-check`` ran on that copy, with the hand-off
and read-back folders outside ``build/``, after ``make -n`` had shown no layout stage or synthesis
among their steps. They took 33 s together::

   arrival: ime ss func mean clock arrival at the registers 308.6 ps
   handoff: wrote .../top/ime_func_ss.sdc, 79 lines from constraints/ime_func.sdc, mean clock arrival 308.6 ps at ss
   readback: read .../top/ime_func_ss.sdc, sign-off procedures in the session: none
   readback: ime ss func setup WNS 69.0, hold WNS 86.0
   readback: PASS ss view of ime in func
   handoff-check: 16 read-backs of .../top and .../lane passed

The means are the same in both modes and equal those of the final stages (``10_final``,
``11_final``). They include the ``BUFx4`` that the constraints put on ``clk``, which the views'
own figures leave out:

=======  =================  ============  ==================  =============
corner   top, hand-off      top, views    lane, hand-off      lane, views
=======  =================  ============  ==================  =============
SS       308.6 ps           298.1 ps      145.5 ps            125.7 ps
TT       231.0 ps           224.2 ps      106.0 ps            94.0 ps
FF       187.8 ps           183.0 ps      84.7 ps             76.6 ps
=======  =================  ============  ==================  =============

Worst slacks of the timing read-backs, in ps:

=================  =============  ============  =============  ============
view               setup, func    hold, func    setup, shift   hold, shift
=================  =============  ============  =============  ============
``ime`` SS         +69.0          +86.0         +5,536.2       +86.0
``ime`` TT         +184.7         +56.9         +5,651.9       +56.9
``ime`` FF         +241.7         +38.9         +5,708.4       +38.9
``ime_lane`` SS    +17.9          +30.9         +5,479.1       +30.9
``ime_lane`` TT    +55.2          +19.2         +5,516.4       +19.2
``ime_lane`` FF    +77.1          +11.6         +5,538.3       +11.6
=================  =============  ============  =============  ============

The worst setup at SS in func now runs into ``req_opcode[1]``, whose input delay is 356 + 308.6 ps.
The same file on the routed netlist and its SPEF gives +69.3 ps setup and +85.5 ps hold on the
data inputs, against +69.0 and +86.0 ps through the view. With ``at_mean_arrival`` in the same
session the port groups read 1 to 22 ps apart, tighter in all but the lane outputs' hold, because
it counts from a reference register off the mean (Integration notes, section Lane port budgets):

============================  ===========================  ===========================
ports, SS, func               ``at_mean_arrival``          resolved
============================  ===========================  ===========================
``ime`` data inputs           +47.7 setup, +64.0 hold      +69.3 setup, +85.5 hold
``ime`` data outputs          +97.2, +93.3                 +108.0, +103.3
``ime`` ``irq_*``             +142.8, +174.1               +143.9, +175.2
``ime`` ``scan_out*``         +102.4, +81.5                +107.9, +92.3
``ime_lane`` job, hash, cfg   +461.8, +19.4                +476.8, +34.2
``ime_lane`` pad, part        +390.0, +98.2                +397.4, +90.3
============================  ===========================  ===========================

Each timing read-back now loads the SRAMs' Liberty with the cells, so the SRAM derates name their
cells, and fails where a line of the constraints errors or names nothing. Each check was run once on
a broken copy of ``ime_func_ss.sdc``:

===============================================  ============================================================
broken input                                     result
===============================================  ============================================================
one input delay back on ``at_mean_arrival clk``  ``readback: FAIL ... does not read``, with ``invalid command
                                                 name "at_mean_arrival"``
the file as handed off before, with the          ``FAIL the constraints need the sign-off procedures``
sign-off procedures sourced
a delay on the port ``scan_enable``              ``[WARNING STA-0366] port 'scan_enable' not found``, then
                                                 ``FAIL: ... names objects that do not exist``
===============================================  ============================================================

The generator failed alike on an arrival log without its ``arrival:`` line (``gives 0 mean clock
arrivals, not one``), on a delay without ``-max`` or ``-min`` (``keeps what a reader cannot
resolve``) and on a log of the other mode.

The lane views read are those of release 1.1, written with ``scan_en`` held low. The lane's newer
views with ``scan_en`` arcs and the top's views being rebuilt were not read.

Budget files with the clock arrival written in
----------------------------------------------

The lane's budget files ``ime_lane_budgets_{func,shift}.sdc`` still sourced the sign-off procedures
and counted from ``at_mean_arrival clk``. ``scripts/lane_budget_sdc.py`` now writes one file for
each mode and corner (``ime_lane_budgets_func_ss.sdc`` and so on, 6 in all) from the top's arrival
log of that mode and corner. Every delay is given against ``-clock clk``, with the top's mean taken
off the output delays of the lane inputs and added to the input delays of the lane outputs, and
the header names the corner, the mean, the script and ``make handoff``. Each group now names only
the patterns that match pins of its own direction, and ``get_pins`` lost its ``-quiet``, so a
pattern that names nothing warns.

The read-back now reads each of the six files into the routed top at its own corner, with that
corner's SPEF, the lane's view of that corner and ``ime_<mode>_<corner>.sdc``, in a session
without the sign-off procedures. It fails as the timing read-backs do, and prints the worst slack
at the lane inputs and outputs. The inputs were those of the section above, with
``signoff/ime_lane.toml`` of the working tree, whose shift entry gives ``scan_en`` 7.0 ns.
``make -n`` showed no layout stage or synthesis. ``make handoff`` took 27 s and ``make
handoff-check`` 32 s::

   handoff: wrote .../lane/ime_lane_budgets_func_ss.sdc, 5 budget groups over 643 ports in func, mean clock arrival 308.6 ps at ss
   readback: read .../lane/ime_lane_budgets_func_ss.sdc at ss in func, sign-off procedures in the session: none
   readback: lane inputs at ss in func, setup WNS -3.9, hold WNS 42.2
   readback: lane outputs at ss in func, setup WNS -5.3, hold WNS 3.5
   readback: PASS every lane pin carries a budget at ss in func
   handoff-check: 20 read-backs of .../top and .../lane passed

To check the sign, the routed top at SS with its SPEF and ``ime_func_ss.sdc`` was timed once with
the budget file as handed off before and once with the new one. ``at_mean_arrival`` chose
``u_datapath.g_hash[2].block[126]$_DFF_P_/CLK``, reached at 287.1 ps early and 330.1 ps late, 21.5
ps either side of the session's mean of 308.6 ps. No lane pin's slack moved by more than 21.5 ps,
and every lane output's moved by exactly that. A lane input's moved by 21.5 ps less the
reconvergence credit that the reference form gives for the clock path shared by the launching and
the reference register, 10.7 ps at ``u_lane0/job_valid`` (+38.1 ps before, +48.9 ps now) and the
whole 43.0 ps at ``u_lane2/hash_block[126]``, which the reference register itself launches (+68.7
ps before, +47.2 ps now). A wrong sign would have moved the figures by twice the mean, about 617
ps. Shift gave the same figures. Worst slacks at the lane pins, in ps:

==================  ===================  ========
lane pins, SS       ``at_mean_arrival``  resolved
==================  ===================  ========
inputs, setup       -7.1                 -3.9
inputs, hold        +31.2                +42.2
outputs, setup      -26.8                -5.3
outputs, hold       -18.0                +3.5
==================  ===================  ========

The read-back gave these worst slacks, in ps, the same in both modes:

======  =============  ============  ==============  =============
corner  inputs, setup  inputs, hold  outputs, setup  outputs, hold
======  =============  ============  ==============  =============
SS      -3.9           +42.2         -5.3            +3.5
TT      +53.9          +27.5         +37.5           -5.0
FF      +81.9          +18.4         +60.6           -11.7
======  =============  ============  ==============  =============

The worst input at SS is ``u_lane2/hash_block[6]``, the pin that misses by 0.2 ps in the flat table
(``runs/lane_port_slack.rst``). The 3.7 ps between the two is close to the 3.8 ps between the flat
table's mean over both levels and the top's mean. The output misses (setup at SS, hold at TT and FF) were
not examined here, and the flat table gives those groups +6.8 ps and an early margin of +0.1 ps
(see Release 1.2 above). The read-back prints these slacks but fails on none of them.

Each check was run once on a broken copy of ``ime_lane_budgets_func_ss.sdc``:

============================================  ================================================================
broken input                                  result
============================================  ================================================================
one output delay back on ``at_mean_arrival``  ``readback: FAIL ... does not read: ... invalid command name
                                              "at_mean_arrival"``
the file as handed off before, which sources  ``readback: FAIL the budgets need the sign-off procedures``
the sign-off procedures
the pattern ``key_*`` added to the job group  ``[WARNING STA-0363] pin 'u_lane0/key_*' not found.``, then
                                              ``FAIL: ... names objects that do not exist``
============================================  ================================================================

The generator failed alike on an arrival log of the other mode (``was measured in shift mode, not
func``) and on one without its ``arrival:`` line. The mean written in is that of the routed ``ime``,
so the files hold for that top alone, and only that top was read.

Inputs
------

The record's figures come from the clean-checkout ``make signoff`` of commit ``b20544c``
(``runs/make_signoff.rst``), after which ``make handoff handoff-check`` ran in the same clone on
the views that make had just built, in 39 s, with no layout stage redone. That layout is the one of
commit ``cf2d413`` with the slew repair on the routed top (``runs/top_slew_eco.rst``). The same
targets had first been run on a copy of the working tree's views, taken with ``make
handoff-snapshot`` and read with ``HANDOFF_TOP_IN`` and ``HANDOFF_LANE_IN`` pointing at the copy,
and gave the same read-backs and slacks. The top's abstract and SS view built in the clone equal
the working tree's byte for byte.

Hand-off folder
---------------

The three SPEF files of each level are the same file, byte for byte, because the platform has a
single set of extraction rules. The lane's abstract is the one written from its routed layout, which
equals the abstract that the top was laid out with.

===================================  ============  ====================================================
file                                 bytes         made by
===================================  ============  ====================================================
``top/ime.gds``                      179,140,588   ``make top-gds``
``top/ime.lef``                      220,029       ``11_handoff``
``top/ime_{ss,tt,ff}.lib``           3,854,788     ``11_views_<corner>``, one corner loaded (SS size)
``top/ime.v``                        6,430,181     ``10_final``
``top/ime_{ss,tt,ff}.spef``          162,967,932   ``10_final``
``top/ime_{func,shift}.sdc``         2,673         ``scripts/handoff_sdc.py``, ``ime.sdc`` inlined (func size)
``top/ime_routed_func.sdc``          611,649       ``11_handoff``, for the routed netlist
``top/ime_pin_order.csv``            53,934        ``scripts/pin_table.py`` on ``10_final.def``
``lane/ime_lane.gds``                26,369,448    ``make lane-gds``
``lane/ime_lane.lef``                98,069        ``12_handoff``
``lane/ime_lane_{ss,tt,ff}.lib``     1,668,966     ``12_views_<corner>`` (SS size)
``lane/ime_lane.v``                  2,146,893     ``11_final``
``lane/ime_lane_{ss,tt,ff}.spef``    18,636,419    ``11_final``
``lane/ime_lane_{func,shift}.sdc``   1,907         ``scripts/handoff_sdc.py`` (func size)
``lane/ime_lane_routed_func.sdc``    272,142       ``12_handoff``, for the routed netlist
``lane/ime_lane_budgets_*.sdc``      2,306         ``scripts/lane_budget_sdc.py`` (func size)
``lane/ime_lane_pin_order.csv``      31,380        ``scripts/pin_table.py`` on ``11_final.def``
===================================  ============  ====================================================

The budget files carry the budgets of the flow guide (section Port budgets) as constraints on the
pins of every ``ime_lane`` instance, counted from ``at_mean_arrival clk`` as the lane's own
constraints are. A lane input gets ``set_output_delay -max`` of the period less its budget and the
lane's setup uncertainty of 27 ps, and a lane output gets ``set_input_delay -max`` of the period
less its budget. The script refuses a budget entry that names no port and a port without a budget.
They are now written with the top's mean as a number (section Budget files with the clock arrival
written in).

Both pin tables were read from the routed DEFs and compared with the intended order. The 1,275 south
pins of the top follow the controller's order of ``scripts/pin_order.py``, and the 644 lane pins
the groups of ``flow/lane/pin_order.tcl``::

   pin table: 1447 signal pins in build/top/10_final.def, 1275 on the south edge
   pin table: the routed south edge follows the intended order, 1275 pins
   pin table: the routed south edge follows the intended order, 644 pins

Read-backs
----------

=================================  ===============================================================  ======
read-back                          what was seen                                                    result
=================================  ===============================================================  ======
abstract in a floorplan            ``ime`` is a BLOCK of 378.864 x 192.240 um, placed at            PASS
                                   (20, 20) um in a die of 418.864 x 232.240 um. 1,447 signal pins
                                   against 1,447 netlist ports, all with shapes on the outline,
                                   171 on M4 and 1,276 on M5
GDS merged into a parent           one top cell ``ime_parent``, one instance of ``ime``. Outline    PASS
                                   (0, 0) to (378.864, 192.24) um, the abstract's to the database
                                   unit. 229 cells below ``ime``: 4 ``ime_lane``, 10 SRAMs (empty,
                                   as the platform has no layout of them), 657,560 standard cell
                                   and 934,539 via instances. 1,449 of 1,449 abstract pins have a
                                   label on their shape
timing view and constraints        at each corner and mode, ``u_ime`` links to ``ime_<corner>``,    PASS
                                   the clock ``clk`` is made and reaches ``u_ime/clk``, and
                                   ``report_checks`` times paths through the view (table below)
lane budgets in the routed top     4 instances found. 2,572 of 2,572 lane pins have a late and an   PASS
                                   early budget in both modes. 2,564 are timed, the other 8 are
                                   ``scan_en`` (held by case analysis) and ``part_valid``, which
                                   drives nothing in the top
=================================  ===============================================================  ======

The timing view is read into a parent that passes each of the 23 ports of ``ime`` straight through,
so that the mode's constraints find every port under its own name. The worst slacks, in ps, at
the parent's ports are:

========  =============  ============  =============  ============
corner    setup, func    hold, func    setup, shift   hold, shift
========  =============  ============  =============  ============
SS        +112.5         +121.4        +5,579.2       +121.4
TT        +191.2         +77.3         +5,657.9       +77.3
FF        +238.4         +55.0         +5,705.2       +55.0
========  =============  ============  =============  ============

The worst setup path at SS in func runs from the view's clock pin to ``scan_out[78]``, which the
constraints give 40% of the period outside the chip::

                 -316.2 -316.2   clock network delay (ideal)
      6.9   39.5  710.0  393.8 v u_ime/scan_out[78] (ime)
                 -355.5  506.3   output external delay
                         112.5   slack (MET)

In the routed top with the budgets read, the first lane input met its budget::

   u_lane0/job_valid (ime_lane)          351.80  324.46   27.34 (MET)

Each timing read-back warns twice that ``*/fakeram*`` names no cell, from the SRAM derates in
``ime.sdc``, because a parent that reads the view has no SRAM. Reading the budgets gives one warning
for each lane input that the output delay now ends the paths at that pin, 1,000 in func before the
message limit.

Broken inputs
-------------

Each read-back was run once on a copy of the views with one file broken (``make -k handoff-check
HANDOFF_CHECK_IN=... HANDOFF_CHECK_LANE_IN=... HANDOFF_READBACK=...``). Each broken file failed the
read-backs that read it, and every other read-back passed:

==========================================  ====================  ================================================================
broken input                                read-back             message
==========================================  ====================  ================================================================
``ime.lef`` cut at 110,000 bytes            abstract              ``LEFPARS-1: the file ends too early`` ... ``line 5869``
                                            GDS                   ``FAIL ... has no complete macro ime with a SIZE``
``ime_tt.lib`` cut at 2,000,000 bytes       timing, TT, both      ``STA-0164 ... line 49209, syntax error: a string has no end``
                                            modes
``ime_shift.sdc`` without ``create_clock``  timing, shift, every  ``FAIL the constraints make no clock``, ``FAIL no clock reaches
                                            corner                u_ime/clk``, ``FAIL no path is timed``
``ime.gds`` cut at 100,000,000 bytes        GDS                   ``Unexpected end-of-file (position=99999988, ...)``
budgets without the ``rst_n`` group         budgets, func         ``FAIL 4 lane pins carry no budget: u_lane0/rst_n ...``
==========================================  ====================  ================================================================

The generators were shown to fail alike: the pin table on a DEF with ``req_data[0]`` and
``rsp_data[0]`` swapped (``routed pin 0 is rsp_data[0], the order has req_data[0]``), the budget
script on an entry renamed ``rst_nn`` (``rst_nn names no input of ime_lane``), the manifest on a
file it does not list (``top/notes.txt is not listed``) and the constraint copy on a missing
sourced file.

Not checked
-----------

- No picture of the parent was kept. At a scale that shows the whole top, the abstract's
  obstruction covers the pins, so the pins were judged from their count and shapes alone.
- The parent's stream has no cells of its own. A real parent streamed by the same flow has its own
  ``VIA_*`` cells, and ``ime.gds`` holds 29 of them under the same kind of name, so a merge that
  keeps same-named cells must be checked on the real parent.
- The GDS read-back refuses a parent whose database unit differs from the top's 0.00025 um. It did
  not try a parent in another unit.
- The lane's own views were copied and listed but not read back, beyond the budgets, and the
  routed-netlist constraints (``*_routed_func.sdc``) were not read at all.
- Each timing view was read without the top's parasitics, which the view already carries.
