Scan, reset and threshold checks
================================

The engine ``ime`` holds four placements of the hardened lane ``ime_lane`` (``u_lane0`` to
``u_lane3``). Each lane has 12 scan chains on its ``scan_in[11:0]`` and ``scan_out[11:0]``, and lane
j serves the top's chains 12j to 12j+11. The top stitches its own flops into chains 48 to 83. Every
chain is built from ``SDFH`` scan flops, which have only ``QN``, so each flop inverts the bit it
passes on.

Sign-off does not trace the chains, does not start the design from an unknown state and does not
count threshold flavours. Three checks of the project cover these. They read the netlists and
layouts that the flow leaves in ``build/lane`` and ``build/top``, and write their results to
``build/checks``. Build the layouts first, because the checks never start the flow.

Running the checks
------------------

Run every target from the repository root. ``make -k checks`` runs all of them and goes on after a
failure.

============================  =============================================================
target                        check
============================  =============================================================
``make check-scan-lane``      scan shift through the lane's 12 chains
``make check-scan-top``       scan shift through the top's 84 chains, lanes included
``make check-scan``           both of the above
``make check-reset-x``        reset from X on the lane and top RTL and on both netlists
``make check-slvt``           SLVT share of the standard cells, each level and flat
``make check-floorplan``      the floorplan check on both final layouts
``make checks``               all of the above
============================  =============================================================

The inputs are chosen as follows. You can set any of these variables on the command line to check
another copy, and ``CHECKS`` to keep its results apart.

======================  ==================================================  ===========
variable                default                                             read by
======================  ==================================================  ===========
``CHECK_LANE_NETLIST``  ``build/lane/ime_lane.v``, else ``7_dplace.v``      scan, reset
``CHECK_TOP_NETLIST``   ``build/top/ime.v``, else ``6_place.v``             scan, reset
``CHECK_LANE_LAYOUT``   the latest of ``11_final.def`` to ``7_dplace.def``  SLVT
``CHECK_TOP_LAYOUT``    the latest of ``10_final.def`` to ``6_place.def``   SLVT
``CHECK_LANE_RTL``      ``LANE_RTL`` of ``flow/lane/lane.mk``               reset
``CHECK_TOP_RTL``       ``TOP_RTL`` of ``flow/top/top.mk``                  reset
``CHECKS``              ``build/checks``                                    all
======================  ==================================================  ===========

The netlists are simulated with the kit's Verilog cell models and the SRAM models in
``rtl/models``, in four states, with the cells' timing checks and path delays off. The kit has
models of its RVT cells only, so each netlist is simulated from a copy in the results folder in
which every LVT and SLVT cell name is replaced by its RVT twin. The function is the same.

Scan shift
----------

``scripts/scan_shift/scan_shift.py prepare`` reads the netlist and traces every chain from its
``scan_in`` port. It follows buffers and inverters from one net to the next scan input, goes on from
that flop's ``QN``, and stops at a ``scan_out`` port. A chain that enters a lane goes on at the
lane's ``scan_out`` pin of the same chain, with the lane's own trace. Each chain's length and its
inversions (every flop and every inverter) give the polarity at its output. The trace fails a
chain that

* ends at another chain's ``scan_out``, or nowhere,
* forks to two scan inputs or loops back to a flop,
* shares a flop with another chain,
* holds more than 300 flops (``LANE_SCAN_MAX_FLOPS``, ``TOP_SCAN_MAX_FLOPS``).

It also fails the level when a scan flop is on no chain, when a register without scan is left, or
when the ``SE`` pin of a scan flop, clock gate or lane is not driven from ``scan_en`` through
buffers.

The testbench ``scripts/scan_shift/scan_bench.sv`` then holds ``scan_en`` at 1 and shifts a
pseudo-random sequence of its own into every ``scan_in`` at the 10 ns shift period. The sequence
is twice the longest chain plus 32 cycles. Because every flop starts at X, ``scan_out[k]`` stays
unknown until the first bit has passed through the whole chain, which measures the length.
``scan_shift.py compare`` checks that each output gives back exactly its own input, after the traced
number of cycles and with the traced polarity. Where it does not, the report names the input that
the output gives back.

The report has one row for each chain. ``flops`` and ``inversions`` are traced from ``scan_in[k]``,
``output`` is the traced polarity, and ``shifted`` is the number of cycles after which the first
known bit reached ``scan_out[k]`` in simulation.

Reset from X
------------

``scripts/reset_xcheck/reset_bench.sv`` starts the design with every register at X. It holds
``rst_n`` low for ``RESET_MIN_CYCLES`` (4) cycles of 888.8 ps with every other input at its idle
value (valids, credits, ``scan_en`` and data at 0), then releases it and watches the control
outputs for 40 cycles (``RESET_WATCH_CYCLES``). Each output must be 0 or 1 in every one of them,
sampled at the falling clock edge.

==========  ==============================================================
level       control outputs
==========  ==============================================================
``ime``     ``req_credit``, ``rsp_valid``, ``meta_valid``, ``irq_error``
lane        ``pad_valid``, ``part_valid``
==========  ==============================================================

The testbench lists the outputs that were unknown, with the number of cycles and the first one,
and ends with an error. For each output that passes it also gives the reset cycle from which it
was known. The check runs on four designs. The lane RTL and the top RTL (with the lanes' RTL)
are compiled with the models in ``rtl/models``. The lane netlist and the top netlist (with the
lane netlist) are compiled with the cell models.

SLVT share
----------

``scripts/slvt_share.py`` reads the components of each level's DEF and the class of each master
from the kit's LEF files. A standard cell is a master of class ``CORE``. Fill and decap cells
(``CORE SPACER``) and taps (``CORE WELLTAP``) are left out, and so are the SRAMs and the lanes
(``BLOCK``). The flavour is the suffix of the cell name (``_R``, ``_L``, ``_SL``). The flat figure
adds each lane once for every placement of it in the top's DEF. Every level and the flat count must
have at most 25% SLVT cells (``SLVT_MAX_SHARE``).

The floorplan check (``scripts/check_floorplan.tcl``) bounds the same share on one level at a time
and counts taps among the cells. This count leaves taps out and adds the flat figure.

Results
-------

The figures below come from ``make checks`` in the clean-checkout ``make signoff`` of commit
``2cb34a7`` (``runs/make_signoff.rst``), on both final netlists (``build/lane/ime_lane.v``,
``build/top/ime.v``) and layouts (``11_final``, ``10_final``).

=========================  =============================  ======  ====================================
check                      input                          result  figures
=========================  =============================  ======  ====================================
scan shift, lane           ``ime_lane.v``                 pass    12 chains, 2,453 flops, 204 to 205
scan shift, top            ``ime.v``, ``ime_lane.v``      pass    84 chains, 19,002 flops, 204 to 256
reset from X, lane RTL     ``LANE_RTL``                   pass    both outputs known from reset cycle 2
reset from X, top RTL      ``TOP_RTL``                    pass    all four known by reset cycle 2
reset from X, lane         ``ime_lane.v``                 pass    both outputs known from reset cycle 2
reset from X, top          ``ime.v``, ``ime_lane.v``      pass    all four known by reset cycle 2
SLVT share                 ``11_final``, ``10_final``     pass    0 SLVT cells on every level
floorplan, lane and top    ``11_final``, ``10_final``     pass    outline, macros, channels, pins,
                                                                  layers and chains as planned
=========================  =============================  ======  ====================================

Every lane chain shifts correctly. The inverters on a chain come in pairs, and its polarity follows
the number of flops. The chains of 205 flops (2, 4, 7, 9 and 11) give their input back inverted.

================  =====  ==========  ========  =======
lane chain        flops  inversions  output    shifted
================  =====  ==========  ========  =======
0, 10             204    204         true      204
1, 3              204    208         true      204
5                 204    212         true      204
6                 204    206         true      204
8                 204    210         true      204
2                 205    213         inverted  205
4                 205    205         inverted  205
7                 205    211         inverted  205
9                 205    209         inverted  205
11                205    207         inverted  205
================  =====  ==========  ========  =======

At the top, chains 0 to 47 pass through the lanes (204 or 205 flops each), and the top's own 9,762
flops shift correctly through chains 48 to 83, 30 of them with 271 flops and 6 with 272, under
the limit of 300 (clean-checkout run of ``runs/make_signoff.rst``).

==============================  ========  ========  ======  ==========  ==========
level                           cells     LVT       SLVT    SLVT share  fill, tap
==============================  ========  ========  ======  ==========  ==========
``ime_lane`` (final)            19,447    5,591     0       0%          64,110
``ime`` (final)                 58,940    16,160    0       0%          597,904
flat, ``ime`` and 4 lanes       136,728   38,524    0       0%          854,344
==============================  ========  ========  ======  ==========  ==========

Bad inputs
----------

Each check was seen to fail on a copy with one fault, made in ``build/checks/bad``. The two scan
faults were written from the lane's trace with ``scan_shift.py mutate``, which swaps or opens the
``SI`` connections of flops given by chain and position::

   python3 scripts/scan_shift/scan_shift.py mutate --netlist build/lane/ime_lane.v \
       --trace build/checks/scan_lane/trace.json --swap 3:100 4:50 --out build/checks/bad/ime_lane_swapped.v
   make check-scan-lane CHECKS=build/checks/bad/swapped CHECK_LANE_NETLIST=build/checks/bad/ime_lane_swapped.v

============================================================  ==================================================
bad input                                                     what failed
============================================================  ==================================================
lane netlist, ``SI`` of chain 3 flop 100 and chain 4 flop 50  scan, chains 3 and 4 cross over
swapped
lane netlist, ``SI`` of chain 6 flop 10 left open             scan, chain 6 broken, 194 flops on no chain
top RTL, reset of ``irq_error`` taken out of                  reset, ``irq_error`` unknown in 40 of 40 cycles
``ime_egress.sv``
lane DEF, every LVT cell renamed to SLVT                      SLVT, lane at 28.67%
============================================================  ==================================================

The swapped links printed::

   3    255         257  inverted      154  fail  ends at scan_out[4]; gives back scan_in[4] after 154 cycles
   4    154         156      true      255  fail  ends at scan_out[3]; gives back scan_in[3] inverted after 255 cycles
   scan: FAIL ime_lane: 2 faults

The open link printed::

   6     10          10      true        -  fail  broken after \u_aes.pad_data[25]$_DFF_P_; scan_out stays unknown
   scan: FAIL ime_lane: 194 scan flops on no chain

The RTL without the reset of ``irq_error`` was run with
``make check-reset-x-rtl-top CHECKS=build/checks/bad/irq 'CHECK_TOP_RTL=$(subst rtl/top/ime_egress.sv,build/checks/bad/rtl/ime_egress.sv,$(TOP_RTL))'``
and printed::

   reset: FAIL irq_error unknown in 40 of 40 cycles after release, first in cycle 1
   reset: FAIL ime: 1 of 4 control outputs unknown after reset

With the lane's LVT cells renamed, the lane failed at 5,559 SLVT cells of 19,389, while the flat
count stayed under the limit at 15.64%.

Spare cells
-----------

The floorplan check (``scripts/check_floorplan.tcl``) also judges the spare clusters of a level
(plan, section Spare cells). It finds every cell named ``spare_N_*`` and fails the level when a
cluster is short of a type of the mix or holds a cell of the wrong master, when a tie net carries
more than the 15 inputs of its cluster, when a spare flop's clock pin is on no net, when the spares
are more than 2% of the standard cells (fill and taps aside), or when a register of the level has
no cluster within the reach (17 um worst, 14 um at the 99th percentile, Manhattan distance between
centres). It prints the count of each type and how many an ECO has taken: a gate is taken once an
input leaves its tie net or its output has a load, and a flop once its ``D`` leaves the tie net.

The check was seen to fail on two copies of the lane's ``11_final.def`` of release 1.6 with one fault
each::

   cluster 7 removed      FAIL 2453 registers, nearest spare cluster at most 20.3 um, 17.0 um at the
                          99th percentile, over 17 and 14 um
                          (and the chain that ran through the removed flop breaks)
   spare_3_nand2_0 gone   FAIL spare cluster 3 holds 0 nand2, not 1

The mapping of an ECO onto spares (``scripts/eco_spares.py``) checks its own result: the gates made
for each cell of the patch are simulated for every input combination against the cell's Liberty
function, and the script stops at the first row that differs. With NAND2 and NOR2 swapped in a copy
of its tree builder, it stopped at ``the gates for eco_irqclear_0 differ from its cell at input
111111``.

Limits
------

The simulations are zero-delay, so shift timing and hold on the chains are left to the timing
checks of sign-off in shift mode. Capture with ``scan_en`` low is not simulated. The reset run on the
netlists covers the control outputs only. The data outputs may stay unknown after reset, because
the SRAM models give X after an idle cycle.

Clock arrival against its estimates
-----------------------------------

The top's hold is repaired after the tree and on the global routes, on estimated wires, so the
estimates must place each register's clock where the routed top has it. ``make top-clock-arrival``
times every clock pin of the top (registers, SRAMs, lanes and clock gates) on the tree stage's
placement estimate, on the global routes, on the routed top's extraction before the skew trim
(``9c_ports``) and on the final top's, at SS and FF, one corner a session
(``flow/top/clock_arrival.tcl``). ``make top-clock-correlation`` compares each register's estimate
with the routed top before the trim (``scripts/clock_correlation.py``), the tree that the estimates
were made of, since the trim then moves some leaves on purpose, and fails where the 99th
percentile of the absolute difference exceeds 10 ps (``TOP_ARRIVAL_BAR``) at either stage and
corner. ``make top-clock-figures`` gives the final top's spread, the tree's cells and the clock
power beside sign-off's figures. ``make signoff`` runs both after its checks and reports a missed
bar without failing, because the bar is a target of the release, not a limit of the specification;
the release notes list a miss. ``make clock-correlation-test``, part
of CI, shows the comparison pass on an estimate within 3 ps and fail on one with 2% of the
registers 50 ps late and on one 20 ps late throughout.
