Floorplan and clocking
======================

The engine is laid out as one block of about 379 x 192 um. The four lanes stand in a row along the
north edge, each with all its signal pins on its south edge. Below them a band of top logic runs
the whole width, with the short SRAMs in a row across its middle. The three 84 um SRAMs stand at
the east end: the seed cache beside ``u_lane3`` in the lane row and the node cache in the
south-east corner with the walker. East of the seed cache's lookup column, above the node cache,
no cells are placed. Every wide interface leaves through the south edge, in the memory
controller's pin order. This page tells you how each size was found, why the blocks stand where
they do, and how power and clock reach them. The flow that builds the layout is in ``flow/top``,
with its settings in ``flow/top/top.mk``.

.. code-block:: text

   +-----------------------------------------------------------------------------+
   | u_lane0     | u_lane1     | u_lane2     | u_lane3     | seed |  |            |
   |             |             |             |             | data |  |  blocked   |
   |             |             |             |             | (MY) |  +----+       |
   |             |             |             |             |      |  |seed|       |
   +-------------+-------------+-------------+-------------+------+  |tags|       |
   | lane-port registers, dispatch, hash assembly,          lookup   |(R0)|       |
   | configuration                                          column   +----+       |
   |  [pad 0][held low] [pad 1][held high] [MAC]  [tags]  +------+ walker +-----+|
   |   (MY)    (R0)      (MY)     (R0)      (R0)   (R0)   | node | column | node||
   | ingress and egress registers behind the pins  walker | low  |        | high||
   |                                               staging| (R0) |        | (R0)||
   +------------------------------------------------------+------+--------+-----++
     south pins: byte lanes 0 to 3, tag, control           no pins under the node cache

Running the flow
----------------

Run every target from the repository root. Results go to ``build/top``. The top reads the lane's
views from ``build/lane``, which the lane flow writes: the abstract ``ime_lane.lef`` for the
floorplan, the timing views ``ime_lane_ss.lib``, ``_tt.lib`` and ``_ff.lib`` from the clock tree on,
and the netlist, the SPEF files and ``ime_lane.gds`` for flat timing and the stream. Run
``make lane-views`` first.

===========================  ==============================================================
target                       result
===========================  ==============================================================
``make top-synth``           netlist ``build/top/synth/ime.v``, the lane a black box
``make top-floorplan``       outline, lanes, SRAMs, pins, taps and power grid (``2_pdn.odb``)
``make top-place``           the placed top with its scan chains, ``build/top/6_place.odb``
``make top-cts``             the clock tree, ``7_cts.odb``
``make top-route``           global and detailed routing, ``9_route.odb``
``make top-eco``             repairs on the routed wires, ``9b_eco.odb``
``make top-ports``           lane-input sizing on the routed top, ``9c_ports.odb``
``make top-skew``            clock skew trim on the routed top, ``9d_skew.odb``
``make top-final``           fill, ``10_final.odb`` and ``.def``, netlist ``ime.v``, SPEF of
                             each corner (``ime_ss.spef``, ``ime_tt.spef``, ``ime_ff.spef``)
``make top-gds``             ``build/top/ime.gds``, with the lane's GDS in each lane instance
``make top-flat``            flat timing of both levels and ``runs/lane_port_slack.rst``
``make top-physical``        sign-off's timing and layout groups on the routed top
``make top-power-sources``   writes the bump feed points into ``signoff/ime.toml``
``make ci-top``              the CI part (placement, flow checks, floorplan and scan check,
                             early sign-off)
``make top-picture``         ``build/top/place.png``, and ``doc/images/top.png`` of the routed top
``make clean-top``           removes ``build/top``
===========================  ==============================================================

=================  ===============================  ================================================
stage              script                           work
=================  ===============================  ================================================
``1_floorplan``    ``flow/top/1_floorplan.tcl``     outline, lane row, SRAMs, pins, taps
``2_pdn``          ``flow/top/2_pdn.tcl``           power grid from rails to M9, bump feed points
``3_scan_swap``    ``flow/top/3_scan_swap.tcl``     every flop replaced by its scan twin
``4_gplace``       ``flow/top/4_gplace.tcl``        timing-driven global placement
``5_scan_stitch``  ``flow/top/5_scan_stitch.tcl``   chains 48 to 83 stitched by location
``6_place``        ``flow/top/6_place.tcl``         placement again, port buffers, repair,
                                                    detailed placement, reports
``7_cts``          ``flow/top/7_cts.tcl``           clock tree, SRAM and lane clock pins, repair
                                                    of setup at SS and FF
``8_groute``       ``flow/top/8_groute.tcl``        global routing, rounds of setup repair
``9_route``        ``flow/top/9_route.tcl``         detailed routing, antenna check
``9b_eco``         ``flow/top/9b_eco.tcl``          port buffers, setup and hold repair and slew
                                                    repair on the extracted wires
``9c_ports``       ``flow/top/port_sizing.tcl``,    lane inputs' launch cells sized, measured flat,
                   ``flow/top/9c_ports.tcl``        and their nets routed again
``9d_skew``        ``flow/top/9d_skew.tcl``         leaf buffers of the earliest and latest clock
                                                    pins resized or swapped in threshold voltage
``10_final``       ``flow/top/10_final.tcl``        fill, netlist, extraction, SPEF per corner
stream             ``flow/top/gds.py``              GDS from the DEF and the cells' and lane's GDS
=================  ===============================  ================================================

Every block is found by its master and, where a master serves more than one role, by a pattern on
its instance name. The patterns stand in ``flow/top/top.mk``, and the floorplan stops if a role does
not find exactly the number of SRAMs that it expects.

Outline
-------

The outline follows from one figure: 54% utilisation measured flat, which is the cells of both
levels and all 14 SRAMs over the core area. The top's cells are taken from its synthesis, each flop
at the size of its scan twin, and 23% is added for taps (3%), port buffers and repair (20%, as
the first placement measured). Each lane counts with the area that its own placement measured.

==============================================  ==========
content                                         um2
==============================================  ==========
top cells, scan sizes                           5,681
taps, port buffers and repair (23%)             1,307
top SRAMs, by their LEFs                        14,326
lanes, 4 x 4,133 (cells, taps and key SRAM)     16,532
total                                           37,846
core at 54%                                     70,085
==============================================  ==========

The core is made twice as wide as tall, so its width is the square root of twice its area, 374.4
um, rounded up to the 0.432 um grid of the blocks. Its height is the area over the width, rounded up
to the 2.16 um grid. The die adds a margin of 2.16 um on every side.

==========  ===================  ===================================
item        size (um)            note
==========  ===================  ===================================
core        374.544 x 187.920    53.8% by the floorplan's estimate
die         378.864 x 192.240
band        99.36                core south edge to the lane row
==========  ===================  ===================================

The sizes move with the RTL. The floorplan prints the areas and the resulting outline every time
it runs, and the numbers here are those of the current RTL.

Lane row
--------

The lanes stand west to east in name order, ``u_lane0`` against the west edge of the core, with
their top edge 0.54 um below the core's. Each lane is placed by ``place_macro`` unturned, so that
the four copies see the top's tracks alike. The lane pitch is the lane width plus the least channel
of 2 um, rounded up to the 0.432 um grid on which every block stands (a multiple of the site, the
M3 track and the M5 track). That gives a pitch of 76.032 um and channels of 2.052 um, well under
the limit of 12 um.

=========  =========  ========
instance   x (um)     y (um)
=========  =========  ========
u_lane0    2.160      101.520
u_lane1    78.192     101.520
u_lane2    154.224    101.520
u_lane3    230.256    101.520
=========  =========  ========

The channels carry wires only. Rows are cut 2 um around every block, which removes them from the
channels entirely. A placement blockage also covers each channel, the thin strip above the lanes and
the channel between ``u_lane3`` and the seed data SRAM. Any row piece that is left inside a
blockage is removed with its taps, because a fixed tap under a blockage fails the placement check.
The north-east area east of the seed column is blocked too, and its rows are cut before the taps go
in, since rows that run on into it from the band would keep taps under the blockage.

The lane's port budgets (``doc/flow.rst``, Port budgets) assume a top register within 50 um below
the lane edge. The band between the short SRAMs and the lane row is 26.6 um deep, so every
lane-port register can lie in it.

SRAMs
-----

Every SRAM of the kit has its pins on one vertical edge (M4). Unturned (R0) they face west, and
mirrored (MY) they face east. Each SRAM is turned to face the logic that reads it, and pairs that
are read together face each other across a column of that logic. Rotation would put the pins on M4
across its preferred direction, so no SRAM is rotated. Every SRAM stands on the 0.432 um grid in x
and the 2.16 um grid in y, which puts each pin on an M4 track.

============================================  ==================  =========  ========  ======
instance                                      kit cell            x (um)     y (um)    turn
============================================  ==================  =========  ========  ======
``u_seed_cache.u_seeds.u_macro``              fakeram_256x128     306.288    105.840   MY
``u_seed_cache.u_tags.u_macro``               fakeram7_256x34     333.072    90.720    R0
``u_node_cache.u_data_low.u_macro``           fakeram7_256x256    295.920    2.160     R0
``u_node_cache.u_data_high.u_macro``          fakeram7_256x256    343.440    2.160     R0
``u_node_cache.u_tags.u_macro``               fakeram7_256x34     266.976    28.080    R0
``u_pad_buffer.g_pair[0].u_pads.u_macro``     fakeram7_64x256     20.736     28.080    MY
``u_line_buffer.u_low.u_macro``               fakeram7_64x256     73.872     28.080    R0
``u_pad_buffer.g_pair[1].u_pads.u_macro``     fakeram7_64x256     126.144    28.080    MY
``u_line_buffer.u_high.u_macro``              fakeram7_64x256     179.280    28.080    R0
``u_pad_buffer.u_mac.u_macro``                fakeram7_128x64     231.120    28.080    R0
============================================  ==================  =========  ========  ======

Why the tall SRAMs stand at the east end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a lane the top has only M7, which runs north-south, so every east-west top wire must pass
through the 99.36 um band under the lanes. Over an SRAM only M1 to M4 are blocked. A cut across the
band therefore offers M2, M4 and M6 tracks beside the SRAMs but only M6 over them. An 84 um SRAM
would leave 15 um of the band with M2 and M4, and a short SRAM leaves 53 um.

The nets that cross each cut were counted on the placed top, with the tracks that the cut offers,
before the west node SRAM was turned to face west and the short SRAMs moved 3.5 to 10.4 um west;
they were not counted again.
The largest counts lie in the middle, because every 128-bit block of a line has bytes in all four
byte-lane groups, so the line buses fan across the whole edge.

============  ================  =====  ======  ======  ===============
cut x (um)    through           nets   M4      M6      M2 (local use)
============  ================  =====  ======  ======  ===============
66            pair column 0     1,308  2,070   1,552   2,576
120           logic             2,555  2,070   1,552   2,576
150           pad buffer 1      2,347  1,095   1,552   1,362
175           pair column 1     2,763  2,070   1,552   2,576
200           held line high    2,693  1,095   1,552   1,362
230           logic             2,727  2,070   1,552   2,577
291           west of the node  1,502  2,070   1,552   2,576
              cache
============  ================  =====  ======  ======  ===============

Through a short SRAM the busiest cut has 2,693 nets against 2,647 M4 and M6 tracks and 1,362 M2
tracks. With an 84 um SRAM in the same place, M2 and M4 would offer about 720 tracks instead of
2,457, and 2,270 tracks in all could not carry the 2,693 nets. That is why only SRAMs of 47 um or
less stand under the lanes. The cut west of the node cache, which carries every wire between the
walker or seed cache and the rest of the top, has 1,502 nets against 3,622 M4 and M6 tracks.

Placement of each group
~~~~~~~~~~~~~~~~~~~~~~~

- The seed data SRAM stands one channel east of ``u_lane3``, top-aligned, and faces east. The seed
  tag SRAM faces it across a 10 um column of lookup logic (``TOP_SEED_COLUMN``), two halos above
  the node cache (``TOP_SEED_TAGS_ALIGN`` = node), so that the hit leaves the column right at the
  gap to the band. The area east of the column and above the node cache holds no cells
  (``TOP_SEED_EAST_BLOCKED``): open, it drew the dispatch out of the band, and every job bus then
  crossed the gap between the node cache and ``u_lane3`` (Congestion, below).
- The node data SRAMs stand in the south-east corner on the core's south edge, with a 14 um column
  of walker logic between them. Both face west: the east one into the column, the west one
  towards the walker's staging registers, which read both halves of a node line. While both faced
  the column, every wire of the 512-bit staging register crossed the cut west of the node cache,
  over M6 or through the 6 um gap between the SRAMs' tops and the lane row, and the walker's worst
  paths detoured round the west SRAM (``runs/top_port_registers.rst``). The node tag SRAM stands
  20 um west of them, leaving room for the west SRAM's logic, and faces west, towards the rest of
  the walker. No pins are placed under the node cache.
- Each pad-buffer SRAM faces the held-line SRAM of the same line half (blocks 0 and 1 low, 2 and 3
  high) across a 20 um column of XOR logic. The MAC pad SRAM follows them. The row is centred in
  the band, with equal gaps between the pairs, and leaves 26.6 um above it for the lane-port
  registers and 25.9 um below it for the ingress and egress registers, each less the 2 um halo.
- Rows are cut 2 um around every SRAM, which is its halo.

Pins
----

The south edge carries every wide interface, in the memory controller's order. The order is
written by ``scripts/pin_order.py``, which the floorplan runs into ``build/top/pin_order.txt``, a
line for each pin from west to east. Run ``python3 scripts/pin_order.py --table`` to print the
group table below.

Each byte-lane group holds its DRAM byte lane's bits for all sixteen beats. Line byte k travels in
beat k/4 on byte lane k%4, and ``req_data[8k+7:8k]`` is byte k. Within a group the bytes follow
beat order, and within a byte the bits go from 0 to 7, each ``req_data`` bit followed by the
``rsp_data`` bit of the same number. The tag group rides on the sideband byte lane in beats 0 to 7,
with ``req_tag`` and ``rsp_tag`` alternating alike. The control group follows in port order:
``req_valid``, ``req_opcode``, ``req_id``, ``req_domain``, ``req_addr``, ``req_credit``,
``rsp_valid``, ``rsp_id``, ``rsp_status``, ``meta_valid``, ``meta_id``, ``meta_addr`` and
``meta_credit``, lowest bit first.

===========  ========================================================  ====  ===============
group        contents                                                  pins  x (um)
===========  ========================================================  ====  ===============
byte lane 0  bytes 0, 4 ... 60 of req_data and rsp_data                256   26.2 to 75.2
byte lane 1  bytes 1, 5 ... 61 of req_data and rsp_data                256   75.4 to 124.3
byte lane 2  bytes 2, 6 ... 62 of req_data and rsp_data                256   124.5 to 173.5
byte lane 3  bytes 3, 7 ... 63 of req_data and rsp_data                256   173.7 to 222.6
tag          bytes 0 to 7 of req_tag and rsp_tag                       128   222.8 to 247.2
control      request fields, credits, response status, metadata fetch  123   247.4 to 270.8
===========  ========================================================  ====  ===============

The 1,275 south pins are spread evenly on M5 over the edge west of the node cache. The pitch is
that stretch over the pin count, rounded down to the 0.048 um M5 track, which gives 0.192 um. The
control group ends next to the walker, which sends the metadata fetches.

The west edge carries 171 pins on M4 at 0.288 um (six tracks), listed from south to north: the top
scan chains 83 down to 48, then ``rst_n``, ``clk`` and ``scan_en``, then the lane chains 0 to 47,
each chain's ``scan_in`` beside its ``scan_out``. The group is centred on the edge as far as the
lane row allows, since a lane blocks M1 to M6, so it ends 2 um below the row (y 50.6 to 99.5 um).
``irq_error`` leaves north on M5 through the channel between ``u_lane1`` and ``u_lane2``. The east
edge has no pins.

Power grid
----------

The supply enters at the chip's bumps on M9 and comes down through a mesh to the rails.

=======  ================  ============  ==========  ==========================================
layer    use               width (um)    pitch (um)  note
=======  ================  ============  ==========  ==========================================
M1, M2   rails             0.018         0.54        along the rows, as in the lane
M5       straps            0.12          5.4         as in the lane, cut at the lanes
M6       straps            0.288         5.4         as in the lane, cut at the lanes
M7       straps            0.544         10.8        cross lanes and SRAMs
M8       straps            1.6           10.8        mesh
M9       straps            1.6           50          three of one rail under each bump column
=======  ================  ============  ==========  ==========================================

The pitch is that of one rail. On M5 and M6 the straps of the two rails run in close pairs, as in
the lane, and on M7 to M9 the rails alternate at half the pitch. Each lane has its supply pins on
M6, and the top's M7 straps land on them through a macro grid that only adds the M6 to M7 vias.
Each SRAM has its supply pins on M4 across the whole block, and the core's M5 straps pass over it
with M4 to M5 vias. The M6 to M7 vias have a cut pitch of 0.078 um and the M8 to M9 vias 0.114
um, because the default arrays space the cuts closer than the rules allow.

Each rail has a bump every 50 um in x and y, and the other rail's bumps sit 25 um away on the
diagonal. The columns and rows are centred on the die, which gives 60 bumps. M9 runs in columns
under the bump columns, three straps of 1.6 um on 6.4 um centres under each 16 um pad, so that the
pad lands on all three. The power stage writes the feed points for sign-off to
``build/top/power_sources.toml``, three points on each strap under each pad, as ``[power]
sources`` on M9. ``make top-power-sources`` copies them into ``signoff/ime.toml``, which must hold
literal values, and ``make top-physical`` refuses to start while the two differ.

The static drop shares the specification's 3% between the levels: 2.0% for the top, measured from
the bumps to the top's cells and the lane pins, and 1.0% for the lane, from its M6 pins to its
cells. A grid fed over all its top straps reads far too well, so the drop is only meaningful with
the bumps as sources.

Scan
----

After the power grid every top flop is replaced by its scan twin under the same name, with ``SE``
on ``scan_en``, as in the lane. After the first global placement the top's flops are cut into
upright stripes of equal count, west to east, one chain a stripe, on the scan ports that follow
the lanes' (``scan_in[48]`` and up). The lane chains run inside the lanes on ports 0 to 47, and the
top passes them from its pins to the lane pins and back with no flop of its own. The number of
top chains is read from the RTL package (``TOP_SCAN_CHAINS``), and the stitch stops if a chain
would hold more than 300 flops.

=====================  =======================================
item                   value
=====================  =======================================
top flops              9,762
top chains             36, ports 48 to 83
flops a chain          271 or 272
lane chains            48, ports 0 to 47, 204 or 205 flops
=====================  =======================================

``scan_en`` reaches every top flop, 26 clock gates and the four lanes. Its case analysis is freed
in the flow, so it gets a buffer tree from the repair after placement, and the shift paths from
each flop to the next get hold repair. The shift mode leaves it free, so its paths to every scan
enable, the lanes' included, are timed at the shift clock.

Spare cells
-----------

From release 1.6 both levels carry spare cells in their base layers, so that a late change of the
function can be made in metal alone. The spares sit in clusters, and each cluster is one row
segment of about 5.3 um that holds the functions a change of this design is made of:

=====================  ===============================  =====  ===========================================
function               cell                             count  use in a change
=====================  ===============================  =====  ===========================================
two-input NAND         ``NAND2x1_ASAP7_75t_R``          1      decodes, enables, with an inverter any AND
two-input NOR          ``NOR2x1_ASAP7_75t_R``           1      decodes of active-low terms, OR with an
                                                               inverter
AND-OR-invert          ``AOI21x1_ASAP7_75t_R``          1      set and clear terms of a register's next
                                                               state, priority between two events
OR-AND-invert          ``OAI21x1_ASAP7_75t_R``          1      the dual form, qualified clears
exclusive OR           ``XOR2x1_ASAP7_75t_R``           1      one-bit compares, inverting a path
inverter               ``INVx2_ASAP7_75t_R``            1      polarity
buffer                 ``BUFx12f_ASAP7_75t_R``          1      a long wire, the size that the top's slew
                                                               repair uses on its detours
scan flop              ``SDFHx1_ASAP7_75t_R``           1      a new state bit, already on a chain
tie low                ``TIELOx1_ASAP7_75t_R``          1      holds every spare input of the cluster
=====================  ===============================  =====  ===========================================

Each spare input, and the data input of the spare flop, is tied low by the cluster's tie cell
through a net of its own (``spare_N_low``), so a change frees an input by cutting it from that net
in metal and joining it to a signal. An unused gate with its inputs low draws only leakage. The
cells are named ``spare_N_LABEL_K`` for cluster ``N`` (``spare_12_nand2_0``, ``spare_12_flop_0``,
``spare_12_tie``), and the ECO flow and the floorplan check find them by that name.

Reach
~~~~~

A change runs from the logic it taps out to a cluster and back, so its path gains about twice the
distance from the logic to the cluster in wire, driven by a spare gate of size one. At SS the timer
gives 1.15 ps more for every micron of wire such a gate drives, counted through the driving gate
and the gate it drives, whose input edge the wire slows (a ``NAND2x1`` into a ``NAND2x1``: 56.9 ps
with no wire, 81.0 ps with 20 um and 102.8 ps with 40 um, at the estimate's 0.173 fF/um, without
the wire's resistance). A changed path may spend 40 ps, the margin that the top's repairs leave
above sign-off on every path (``TOP_SETUP_MARGIN``), which gives 17 um. Every register of each level
must therefore have a cluster within 17 um, measured as the Manhattan distance between centres, and
99 of 100 within 15 um, which spends 35 ps and leaves the rest for spare gates that are slower than
the cells that synthesis would choose. A change that spans several clusters spends more, so the
reach is an aim of the placement, and each change is timed by sign-off on its own routed database.

Placement
~~~~~~~~~

``flow/common/spares.tcl`` places the clusters before the clock tree, after each level's last
global placement (``6b_spares``), because that placement still moves the registers: in the top it
pulls the port registers into rows under the lanes. Placed after the first global placement, the
clusters left top registers up to 33.7 um and lane registers up to 19.0 um from the nearest one on
the routed layouts (``runs/spare_cells.rst``). Detailed placement then legalises the logic round
the clusters, and each spare flop goes into the chain of its nearest chained flop, just ahead of
it. A register that global placement still leaves over a macro is
taken at the macro's nearest edge, where legalisation will put it. The candidates are the nearest
free stretches of a row to the points of a 3.75 um grid over the core, each within 7 um of its
point. The stage then takes, again and again, the candidate that brings the most registers within
15 um, until every register has a cluster within that distance, and adds a cluster beside any
register that no candidate reaches. It stops when the spares are more than 2% of the cells at that
stage, which are fewer than those of the routed layout. The clusters are placed ``FIRM``, so later
placement moves the logic round them, and every spare but the flop is kept out of the repairs. The
spare flop stays free, because the tree builder refuses a sink that may not be touched.

=====  ========  =====  ========================  =============================================
level  clusters  cells  share at the stage        reach on the routed layout, worst and p99
=====  ========  =====  ========================  =============================================
lane   17        153    0.82% of 18,707 cells     15.6 um and 14.1 um (2,453 registers)
top    104       936    1.71% of 54,695 cells     15.7 um and 14.3 um (9,764 registers)
=====  ========  =====  ========================  =============================================

The counts are those of the release build of ``runs/make_signoff.rst``, and the reach that of the
floorplan check on its routed layouts. On the routed layouts the spares are 0.77% and 1.59% of the
levels' standard cells.

A cluster has no tie-high cell. Where a change needs a logic one, a spare NAND2 with both inputs
left on the tie net gives it, and the floorplan check then counts that NAND2 as taken.

The specification allows at most 2% of each level's standard cells (fill and taps aside) for
spares, and the floorplan check holds both levels to it.

Clock and scan
~~~~~~~~~~~~~~

The clock pin of every spare flop is on ``clk`` before the tree is built, so each one is a sink of
the tree like any register, and taking it for a change touches no clock net. Spare flops are
ungated, which costs their clock pins' power at every edge, and the clock figures give them apart.

Spare flops are on the scan chains like every other flop: each level splices each one in ahead
of its nearest chained flop. A flop taken by
a change is then already on a chain, so the change cuts no scan net and leaves the chain order, and
with it the scan tests, as they were. In the base each spare flop shifts the tie's zero through
``D`` in capture and the chain's data in shift, and the scan shift check flushes it with its chain.
The lane's chains grow from 205 to 206 or 207 flops and the top's by about three flops each.

Sign-off
~~~~~~~~

=================  ==================================================================================
check              how spares are treated
=================  ==================================================================================
equivalence        Spare outputs drive nothing, and a spare flop drives only the next ``SI``, which
                   ``scan_en`` held at 0 leaves unread, so the base is equal to its RTL with the
                   spares in. An ECO that takes spares is proved against its own patched RTL.
scan               Spare flops are on the chains and are flushed with them.
electrical         A tie net carries 15 inputs, about 17 fF with its wire, against the 46 fF that
                   ``TIELOx1`` may drive at SS.
power              Tied inputs never switch, so an unused spare draws leakage and a spare flop its
                   clock pin's internal power.
floorplan check    Counts spares by type and level, finds any cluster short of its mix, holds the
                   share to 2% and every register to the reach above, and counts the spares that an
                   ECO has taken (a spare is taken once an input leaves its tie net).
=================  ==================================================================================

Clock
-----

``clk`` enters at the middle of the west pin group (0, 71.6 um). One tree drives every sink of the
top in one build: 9,764 registers, the 26 clock gates, the clock pins of the ten top SRAMs and the
four lane clock pins. Nothing is added to a clock net once the tree has been balanced on it, and no
delay buffer stands in front of a lane or SRAM clock pin; after routing, the skew trim only resizes
leaf buffers or swaps their threshold voltage (Skew target, below).

Trunk and branches
~~~~~~~~~~~~~~~~~~

The trunk runs east from a root buffer at the pin along the row between the short SRAMs and the
lanes (y = 76 to 77 um), which is free of macros from the west edge to the walker column. It ends
at a branch point above the second line-buffer SRAM (x = 164 um), near the middle of the sinks,
where it splits into two halves of nearly equal load. Each half splits again by region down to
leaves of at most 64 sinks.

===========  ===========================================================  ========================
half         sinks                                                        region
===========  ===========================================================  ========================
west         5,165 registers, 14 gates, 4 SRAMs (both pad pairs and       x = 2 to 242 um
             both line buffer halves), ``u_lane0`` and ``u_lane1``
east         4,599 registers, 12 gates, 6 SRAMs (message                  x = 106 to 377 um
             authentication, node cache, seed cache), ``u_lane2`` and
             ``u_lane3``
===========  ===========================================================  ========================

The builder places every buffer below the branch point from the sinks' places. The halves overlap
between x = 106 and 242 um, where each sink belongs to the half whose leaf is nearest. The halves
and counts are those of release 1.5's tree, read from ``build/top/7_cts.odb``.

Clock gates
~~~~~~~~~~~

Every gate is a sink of the tree, and the registers behind it form a subtree of their own, which
the builder balances against the ungated branches. Placement leaves a gate beside its enable logic,
up to 130 um from its registers, so the subtree would run back over that distance. Before the tree
is built, each gate is therefore placed at the middle of its registers and legalised. Its enable
wire grows by the same distance, and the stage reports setup at every enable after repair.

===============================================  =========  =========================================
gate                                             registers  registers' middle (um), before legalising
===============================================  =========  =========================================
``u_config.g_lane[0..3].u_bank_gate``            138 each   under each lane's configuration pins,
                                                            x = 36, 89, 180 and 253, y = 89 to 94
``u_config.u_region_gate``                       92         x = 340, y = 95 (beside the seed cache)
``u_config.u_root_gate``                         512        x = 153, y = 25
``u_config.u_tree_gate``                         230        x = 137, y = 19
``u_datapath.g_hash[0..3].u_block_gate``         128 each   x = 50, 82, 163 and 220, y = 19 to 47
``u_dispatch.g_lane[0..3].u_block_gate``         128 each   north-east, x = 302 to 324, y = 113 to 118
``u_dispatch.u_entry_gate``                      366        x = 333, y = 125
``u_dispatch.u_partner_gate``                    137        x = 321, y = 116
``u_egress.u_data_gate``                         512        x = 114, y = 8 (response registers)
``u_ingress.u_addr_gate``                        46         x = 256, y = 26
``u_ingress.u_data_gate``                        576        x = 139, y = 6 (request registers)
``u_ingress.u_queue_gate``                       448        x = 277, y = 69
``u_pad_buffer.g_pair[0..1].u_first_gate``       128 each   x = 58 and 157, y = 54 and 70
``u_pad_buffer.g_pair[0..1].u_second_gate``      128 each   x = 58 and 157, y = 56 and 71
``u_walker.u_staging_gate``                      512        x = 289, y = 18
===============================================  =========  =========================================

The places are those of release 1.5 and move with placement; ``build/top/logs/7_cts.log`` gives
each gate's place and, after the tree, its registers' arrival against the mean at SS and FF.

SRAMs and lanes
~~~~~~~~~~~~~~~

The SRAM views give no clock insertion, so each SRAM clock pin is a sink like a register, balanced
to the registers' mean while the tree is built.

The lanes' views give the insertion from the lane pin to the lane's registers as
``min_clock_tree_path`` and ``max_clock_tree_path`` (107 to 147 ps at SS, by the pin's slew). The
builder balances a block's pin by the latest of these, which would put the lane's registers about
20 ps ahead of the top's, since they arrive on average midway (126.2 ps at SS,
``build/lane/logs/12_views_ss.log``). The tree is therefore built against a copy of each lane view
whose two clock tree paths are their midpoint, table by table (``scripts/tree_view.py``); every
other stage times with the views themselves. The stage reports each lane's registers at the pin's
arrival plus the mean insertion, with the pin's slew.

Buffers, slew and layers
~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built from LVT buffers (``BUFx4``, ``BUFx8``, ``BUFx12f``) without inverters, with a
``BUFx12f`` at the root. Sign-off holds the slew at every register clock pin to 60 ps at TT. The
tree aims at 60 ps at SS, so that it meets the limit at the slow corner by its own buffers. Clock
wires route on M4 to M7, with double spacing on the upper levels.

Estimates of the wires before routing are made from the kit's extraction rules, from the tree on,
not from the platform's per-layer values. On release 1.4's layout the platform's values put the
registers' clock 13 ps late after the tree and 66 ps late (SS) on the global routes, up to 94 ps for
single registers (``runs/top_clock_arrival.rst``), while the rules came within 11 ps at the 99th
percentile at both stages. Hold is then repaired after the tree and on the global routes, and the
ECO on the extracted wires only finishes it.

Skew target
~~~~~~~~~~~

Every port budget counts from one mean: the mean clock arrival at the top's registers at the corner
timed (``mean_clock_arrival``), which the lanes' registers meet through the view copy above.
Sign-off holds each port register to 5% of the period from that mean (44.4 ps), and the flat
lane-port table aims at 5 ps in every row, so a port register that lies *d* ps from the mean costs
its port *d* ps of budget. Between two registers, the hold uncertainty of 8 ps and the 5% derate on
the clock path that they do not share come on top of their skew.

The target is 30 ps between the latest and the earliest sink at SS, over the top's registers, the
SRAM clock pins and the lanes' registers (lane pin plus mean insertion). The tree stage stops a tree
beyond 32 ps, since release 1.6's base tree stood at 31.2 ps with every bound of the builder tried,
and routing widened it to 35.2 ps (37.8 ps at sign-off). The target is met after routing instead:
the stage ``9d_skew`` gives the leaf buffers of the earliest and latest pins another size or
threshold voltage until the spread on the extracted wires is within 24 ps, within floors on setup,
hold and the clock transition (flow guide, section Clock skew trim on the routed top;
``runs/top_skew_trim.rst``). The window alone does not bound a register's distance from the mean, so the
functional port-register skew has its own target of 20 ps, which leaves 24 ps of the sign-off limit
for routing and for a mean that is not centred; sign-off's ``port_skew`` measures it. The builder
accepts any skew of its own tree up to its bound, so the stage checks the window itself. With a
bound of 55 ps it built a window of 22.5 ps on the release placement. The window is reported at FF
too, where wire delay weighs more.

Scan chains
~~~~~~~~~~~

The scan chains are stitched by location before the tree stands. Once it stands, they are stitched
again with the flops of each clock leaf in a row (``flow/top/scan_leaves.tcl``), keeping each
chain's flops, first and last flop. A shift path that stays within one leaf carries no skew; the
paths between leaves, at least one per leaf, get hold repair like any other.

Then ``::clock_tree_built`` is set and the constraints are read again, so that the port budgets
take the measured mean arrival. Setup is repaired with the SS and FF views loaded in one session,
and hold after it.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Nothing of the top's is routed above M7, which
the floorplan check and sign-off both hold. Global routing takes every track, with no reserve,
because the band under the lanes needs nearly all of them. After the first global route, setup
is repaired at SS and FF on the routed wires in rounds, each followed by an incremental route of the
changed nets. ``repair_design`` is not run there: on these wires it takes
thousands of nets for long wires and makes the slack far worse (``runs/top_global_route.rst``).
Detailed routing runs up to 64 iterations on six threads. Placement leaves a site free on each side
of every cell, because with the hold cells placed before routing, pin access under the lanes'
pins stalled detailed routing at over 1,000 violations without it (``runs/top_clock_tree_r15.rst``). The kit has no antenna rules and no
diode cell, so the antenna check after global and after detailed routing must find nothing.

The ECO on the routed top (``9b_eco``) extracts the wires, repairs setup by sizing and buffering
with a 40 ps aim, then hold with a 5 ps margin, and routes the changed nets again. Hold repair adds
``HB4xp67`` delay cells alone, about 43 ps each at FF. Hold has been repaired after the tree and on
the global routes already, on estimates that follow extraction, so the ECO adds about 40 hold
cells where it added 3,559 on the layout of release 1.3. The margins come from the table of the
layout's timer against sign-off at every endpoint (``runs/top_hold_margin.rst``): at the endpoints
near the margin, sign-off read hold at most 4.7 ps below the ECO's extraction. Slew repair follows
in rounds.

The rows are then filled with RVT and LVT fillers, and the final DEF, the netlist without taps and
fillers, and one SPEF for each corner are written. The kit's extraction rules hold one model, so
the three SPEF files hold the same values under their corner names.

The stream (``flow/top/gds.py``) reads the final DEF with the platform's layer map, empties every
cell that the LEFs made, and fills them from the cells' GDS and the lane's own GDS. The lane's
layout replaces the copies of the cells that were read before, rather than adding to them. The
lane's GDS already carries its pin shapes on drawn metal, so the top's wires join them. The SRAMs
stay empty, because the platform ships no layout of them.

Constraints
-----------

``constraints/ime.sdc`` holds the clock, derates, drivers, loads and port budgets of both modes.
``constraints/ime_func.sdc`` and ``constraints/ime_shift.sdc`` set the mode and its case analysis
and then read it. The layout flow reads the func file and frees ``scan_en``. Synthesis reads
``ime.sdc`` alone, with ``scan_en`` free and the setup of the lanes' ``scan_en`` pins left out,
since those arcs belong to shift. Times are in ps and loads in fF.

============================  ==================  ==================
item                          func                shift
============================  ==================  ==================
clock ``clk``                 888.8               10,000
uncertainty                   27 setup, 8 hold    27 setup, 8 hold
``scan_en``                   case analysis 0     free
cell and net derates          0.95 and 1.05       0.95 and 1.05
SRAM cell derates             0.90 and 1.10       0.90 and 1.10
driver on every input         BUFx4_ASAP7_75t_R   BUFx4_ASAP7_75t_R
load on every output          4                   4
============================  ==================  ==================

Every budget counts from the mean clock arrival at the top's registers and has a minimum of 0.

===================================================  =========  ==========  ==========
ports                                                direction  func (ps)   shift (ps)
===================================================  =========  ==========  ==========
``req_*``, ``meta_credit``                           in         356         4,000
``req_credit``, ``rsp_*``, ``meta_*``                out        356         4,000
``irq_error``                                        out        445         4,000
``rst_n``, ``scan_en``, ``scan_in``                  in         355.52      4,000
``scan_out``                                         out        355.52      4,000
===================================================  =========  ==========  ==========

Checks
------

``make ci-top`` builds the top from synthesis through detailed placement (``6_place``) and then runs
these checks. Any failure stops it. It takes about four minutes on four threads. Before the lane is
routed, as in CI, the top is built and timed against an interim slow-corner view of the placed
lane (``build/top/lane_view``), which ``flow/top/lane_view.tcl`` writes from
``build/lane/7_dplace.odb`` with ideal clocks.

#. ``flow/common/ci_checks.tcl`` in each mode, as for the lane: no unconstrained endpoint, missing
   port delay, loop or clock gap, every macro fixed, inside the core, on the grid and clear of the
   others, a legal placement, no open supply pin and a sound power grid. A constraint that names an
   object that does not exist fails too. In the functional mode the timer warns that the case
   analysis on each lane's ``scan_en`` pin is not followed inside the lane's timing view, which
   carries the ``scan_en`` arcs for shift. That warning names no gap and is printed as a note
   (``SETUP_NOTES``, in the tool include). Any other line of the report fails the check.
#. ``scripts/check_floorplan.tcl`` with the top's settings (``top_check_settings`` in
   ``flow/top/top.mk``).
#. ``signoff run signoff/ime.toml --early build/top/6_place.def``, with the lane's slow view pointed
   at whichever view the top was built with.

================================  ===================================================
floorplan and scan target         how it is checked
================================  ===================================================
utilisation                       50 to 58% flat, each lane counted with the area of
                                  its own placement
keep-outs                         no cell within 2 um of a lane or an SRAM
channels between lanes            12 um at most
pin sides                         ``irq_*`` north, scan, ``rst_n`` and ``clk`` west,
                                  all other pins south
macro orientation                 lanes R0, SRAMs R0 or MY
chains                            every scan port pair a chain, every top scan flop in
                                  one, at most 300 top flops a chain
routing layers                    signal pins and routing up to M7, supply up to M9
SLVT share                        25% of the cells at most
================================  ===================================================

The floorplan check was seen to fail on the first RTL with scan, whose 24 top chains held 332 flops
each (``runs/top_scan_chains.rst``).

Results
-------

These figures come from the top of release 1.7 as the clean-checkout build of
``runs/make_signoff.rst`` laid it out: synthesis of the RTL with the error-interrupt clear and its
spare clusters, the lane's routed views and the port budgets of release 1.6. Timing is on extracted
wires with propagated clocks, at the corner named, in the flow's own view, which counts the lanes by
their views. The SRAMs are timed by their typical views, so every figure that rests on them is an
estimate.

=======================================  ===========================================
figure                                   value
=======================================  ===========================================
synthesized cells                        34,195 standard cells (9,764 registers)
utilisation of the top's core            56.0% placed (floorplan check)
spare cells                              103 clusters of nine cells
scan                                     36 top chains of 272 to 281 flops, the
                                         spare flops spliced in, stitched again in
                                         clock-leaf order
tree window at its stage                 25.1 ps at SS (bound 32 ps, target 30 ps)
mean clock arrival                       292.9 ps SS, 220.1 ps TT, 180.1 ps FF
setup WNS                                +57.7 ps SS, +185.8 ps TT, +248.9 ps FF
hold WNS                                 +28.0 ps SS, +16.7 ps TT, +7.5 ps FF
global route overflow                    0 (final congestion report)
detailed route                           0 violations in the first call, sign-off
                                         ``routing`` clean
=======================================  ===========================================

Congestion
~~~~~~~~~~

Global routing fills 16% of the die beyond what detailed routing can use. Until the west node data
SRAM was turned to face west, the worst place lay west of the node cache (145% near x 304 um,
y 56 um): over the node data SRAMs only M5 to M7 are free, and M6 is the only horizontal layer
there, so every wire from the walker column westwards crossed ``u_data_low`` on M6. On the first
RTL the router stopped there with 77 violations, mostly M6 shorts (``runs/top_route.rst``). With
the SRAM turned, only the east half's wires cross, and the worst place is the strip of lane-port
registers under ``u_lane3`` (140% near x 269 um, y 92 um, in the scratch run of
``runs/top_port_registers.rst``); detailed routing closes with no violation. With the hold cells
placed before routing in release 1.5, pin access under the lanes' pins needs a site of padding on
each side of every cell (``runs/top_clock_tree_r15.rst``).

Everything that stands north of the node cache reaches the band through one gap, between the node
cache's top (y = 86.2 um) and the foot of ``u_lane3`` (y = 101.5 um), on M2, M4 and M6, or over the
west node data SRAM on M6 alone. In release 1.5 the area east of the seed data SRAM was open, and
the placer filled it with logic of the band: 1,308 um2 of cells, among them 396 of the dispatch's
512 block registers, whose loads are the job pipeline registers under the four lanes. The job
buses crossed the gap, so release 1.5 closed its last violations there and the re-derived port
budgets' placement did not route. The nets across the
cut x = 300 um and their global routes, against the tracks of the cut (``runs/top_corner.tcl``):

==================================  ===========  ======================  =========  ======================
cut x = 300 um                      release 1.5  release 1.5, lane of    this plan  this plan, lane of
                                                 the re-derived budgets             the re-derived budgets
==================================  ===========  ======================  =========  ======================
cells north of the node cache       1,308 um2    1,377 um2               391 um2    349 um2
signal nets across, from there      920          1,098                   407        475
routes in the gap, M2 (356 tracks)  343          390                     121        156
routes in the gap, M4 (320 tracks)  314          343                     166        186
routes in the gap, M6 (209 tracks)  215          226                     101        121
routes over the SRAM, M6 (1,152)    980          1,076                   747        652
==================================  ===========  ======================  =========  ======================

The track counts are those of the cut less the supply straps. The area east of the seed column is
now blocked and the seed tag SRAM stands at the gap (Placement of each group), so the column holds
the lookup logic alone and the dispatch is placed in the band under ``u_lane3``. The gap then
carries the seed and lookup nets on at most 58% of its tracks on any layer, and the top routes in
the router's first call on both placements (``runs/top_corner_r16.rst``). The most crowded places
are now under the lanes' pins, most of all those of ``u_lane2`` (x = 185 to 200 um, y = 92 to
100 um).

Flat timing
~~~~~~~~~~~

``make top-flat`` times both levels flat, each lane instance with the lane's own netlist and SPEF
(``read_spef -path``), in both modes at SS and FF, one corner a session. It then writes the
lane-port table (``runs/lane_port_slack.rst``) and fails if any port group lies outside its budget.

=====  ======  ===============  ==============  =====================
mode   corner  setup WNS (ps)   hold WNS (ps)   mean clock arrival
=====  ======  ===============  ==============  =====================
func   SS      +18.6            +28.0           292.9 ps
func   FF      +242.3           +7.5            180.1 ps
shift  SS      +3,260.6         +28.0           292.9 ps
shift  FF      +4,675.1         +7.5            180.1 ps
=====  ======  ===============  ==============  =====================

The worst setup path at SS lies inside the lanes (key SRAM into ``state1``). For each lane port
group of each instance, the table gives the budget, what the top side uses of it, and the flat
slack. An input uses the time from the mean clock arrival until it reaches the lane's first cell,
and an output the time from the lane's driver to the end of the period.

Every one of the rows lies within its budget (``runs/lane_port_slack.rst``; per pin in
``runs/lane_port_slack.csv``, release 1.7), measured without reconvergence credit between the
levels and from the mean clock arrival at the top's registers, as the budget files count. The job,
hash and configuration inputs use at most 344.6 ps of their 450 ps at SS, and the outputs 360.2 ps
of their 400 ps. The thinnest margin at SS is 39.5 ps, on the scan inputs of ``u_lane3``, and the
thinnest early margin at FF 12.1 ps, on the pad and partial-hash outputs of ``u_lane3``. Every path
through these ports meets setup and hold flat. ``runs/port_budgets_hold.rst`` gives the budgets' derivation and the read-back.

Sign-off
~~~~~~~~

The sign-off command passes the top of release 1.7 (``runs/make_signoff.rst``). Its figures:

==================================  =============================================
figure                              sign-off, top
==================================  =============================================
setup WNS, func                     +51.6 ps SS
hold WNS, func                      +6.3 ps FF
clock skew                          26.0 ps, after the trim
port register skew, func            12.6 ps SS (limit 44.4 ps)
port register skew, shift           13.4 ps SS, every register (limit 500 ps)
clock slew at registers             54.6 ps at TT (limit 60 ps)
power (top's workload)              102.0 mW, 89.0 mW of it in macros and lanes
static IR drop, worst rail          1.24% (limit 2.0%)
==================================  =============================================

In shift every register is a port register, because ``scan_en`` reaches each scan flop. With the
north-east corner blocked, the dispatch stands in the band. After the trim the latest register is
``u_config.g_lane[2].data[3]`` and the earliest ``u_transactions.pad0[6]``, 24.8 ps apart on the
flow's extraction (``make top-clock-figures``).

The drop of 1.24% is measured from the bumps to the top's cells and the lane pins, and the lane's
own run adds 0.45% from its pins to its cells, so each rail stays under the specification's 3%.
The SRAMs count with the specification's estimates (``[power] macro_mw``), and each lane with the
power of its own run.

Planned sizes
-------------

The sizes below are counted on the layouts of the clean-checkout ``make signoff`` of
``runs/make_signoff.rst`` for release 1.5. A standard cell is every instance except fill, taps,
SRAMs and lane instances. ``make top-cells`` counts every stage database by kind and writes the
record "Cells of the top and the lane by kind and stage", which also gives the counts stage by
stage. Take the figures from there after each new run. The first two attempts at the lane-port
budgets, register copies and a pipeline stage with regions, were not kept
(``runs/top_port_registers.rst``); the third keeps the pipeline stage's 572 flops.

=================================  ===========  =========  ===============  =====  =========  =====
level                              synthesized  as placed  added by layout  taps   registers  SRAMs
=================================  ===========  =========  ===============  =====  =========  =====
lane (``ime_lane``)                17,016       19,717     2,701 (16%)      962    2,453      1
top (``ime``)                      34,261       54,733     20,458 (60%)     5,491  9,764      10
whole design, top and four lanes   102,325      133,601    31,276 (31%)     9,339  19,576     14
=================================  ===========  =========  ===============  =====  =========  =====

As placed, the whole design holds about 133,000 standard cells, 13% more than the specification's
estimate of 118,000. Two thirds of the growth over synthesis is in the top, whose layout adds
six cells for every ten in its netlist, while the lane's layout adds one in six.

The top's 9,762 registers of release 1.3 are spread over its units as follows; the configuration
lock adds two to ``u_config``, 9,764 in all. The 573 registers at the top level
are the job pipeline stage (572) and the register that retimes ``rst_n`` for the units.

==================  =========  =====
unit                registers  share
==================  =========  =====
``u_pad_buffer``    1,570      16.1%
``u_config``        1,477      15.1%
``u_dispatch``      1,129      11.6%
``u_ingress``       1,115      11.4%
``u_datapath``      1,075      11.0%
``u_transactions``  832        8.5%
``u_walker``        827        8.5%
``u_egress``        593        6.1%
top level           573        5.9%
``u_seed_cache``    273        2.8%
``u_node_cache``    257        2.6%
``u_region``        41         0.4%
==================  =========  =====

The top's layout adds these cells to its netlist. It also takes 1,567 cells of synthesized logic
away, 36 buffers in front of the scan outputs with the scan stitch and the rest in its repairs.

======================================  ======  ========================================
kind                                    cells   added at
======================================  ======  ========================================
timing buffers (``rebuffer*``)          11,300  global placement 6,616, placement 4,459,
                                                clock tree 225
hold cells (``hold*``)                  3,611   ECO 3,559, clock tree 36, global route 16
remapped logic (``remap*``)             3,046   placement 1,193, clock tree 986, global
                                                route 867
port buffers (``input*``, ``output*``)  1,360   placement
slew, load and wire buffers             1,010   placement, ECO 2
clock tree and clock pin buffers        355     clock tree
tie copies                              18      placement
======================================  ======  ========================================

Buffers are where the count can shrink. No buffer of the routed top drives nothing, but 3,730 of
them drive one other buffer alone: 690 hold cells, 1,979 timing buffers, 421 slew, load and
wire buffers, 628 port buffers and 12 clock buffers. Registers, synthesized logic and the clock
tree follow from the RTL, so they change only with it.
