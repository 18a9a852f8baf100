Top views read back in a dummy parent
=====================================

The engine is handed over as the routed top ``ime`` with its four placements of ``ime_lane``.
``make handoff`` collects the views of both levels into ``build/handoff/top`` and
``build/handoff/lane``, with a ``MANIFEST.txt`` that gives each file's size, SHA-256 and the stage
and log that made it. ``make handoff-check`` then reads the top's views back as a chip integrator
would, each into a parent of its own, and reads the lane's port budgets into the routed top. Each
read-back ends with a line ``readback: PASS`` or one line ``readback: FAIL`` for each miss, and make
stops on the first failure.

Release 1.1
-----------

For release 1.1 (``runs/make_signoff.rst``) ``make handoff handoff-check`` ran again in the clean
clone of commit ``ec93d6e`` after its ``make signoff``, from 08:33 to 08:34 UTC on 26 December, on
the layout of the third lane-port attempt: ``handoff-check: 10 read-backs of build/handoff/top
passed``. The views give the engine's mean insertion from the ``clk`` pin as 298.1 ps at SS,
224.2 ps at TT and 183.0 ps at FF. The pin-order tables came out as committed. The figures below
are those of release 1.0 and were not taken again.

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
