Floorplan and clocking
======================

The engine is laid out as one block of about 376 x 192 um. The four lanes stand in a row along the
north edge, each with all its signal pins on its south edge. Below them a band of top logic runs
the whole width, with the short SRAMs in a row across its middle. The three 84 um SRAMs stand at
the east end: the seed cache beside ``u_lane3`` in the lane row and the node cache in the
south-east corner with the walker. Every wide interface leaves through the south edge, in the
memory controller's pin order. This page tells you how each size was found, why the blocks stand
where they do, and how power and clock reach them. The flow that builds the layout is in
``flow/top``, with its settings in ``flow/top/top.mk``.

.. code-block:: text

   +-----------------------------------------------------------------------------+
   | u_lane0     | u_lane1     | u_lane2     | u_lane3     | seed | lookup | seed |
   |             |             |             |             | data | column | tags |
   |             |             |             |             | (MY) |        +------+
   +-------------+-------------+-------------+-------------+------+               |
   | lane-port registers, dispatch, hash assembly, configuration                 |
   |  [pad 0][held low] [pad 1][held high] [MAC] [tags]  +------+ walker +------+|
   |   (MY)    (R0)      (MY)     (R0)      (R0)  (R0)   | node | column | node ||
   | ingress and egress registers behind the pins        | low  |        | high ||
   +-----------------------------------------------------+------+--------+------++
     south pins: byte lanes 0 to 3, tag, control           no pins under the node cache

Running the flow
----------------

Run every target from the repository root. Results go to ``build/top``. The lane's abstract
(``build/lane/ime_lane.lef``) and its slow-corner view (``build/lane/ime_lane_ss.lib``) come from
the lane flow, which must have run first.

========================  =================================================================
target                    result
========================  =================================================================
``make top-synth``        netlist ``build/top/synth/ime.v``, the lane a black box
``make top-floorplan``    outline, lanes, SRAMs, pins, taps and power grid (``2_pdn.odb``)
``make top-place``        the placed top, ``build/top/4_place.odb`` and ``.def``, and reports
``make top-picture``      ``build/top/place.png``
``make top-checks``       the flow checks of CI on the placed top
``make clean-top``        removes ``build/top``
========================  =================================================================

=================  ===============================  ================================================
stage              script                           work
=================  ===============================  ================================================
``1_floorplan``    ``flow/top/1_floorplan.tcl``     outline, lane row, SRAMs, pins, taps
``2_pdn``          ``flow/top/2_pdn.tcl``           power grid from rails to M9, bump feed points
``3_gplace``       ``flow/top/3_gplace.tcl``        timing-driven global placement
``4_place``        ``flow/top/4_place.tcl``         port buffers, repair, detailed placement,
                                                    timing, utilisation and congestion reports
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
top cells, scan sizes                           5,165
taps, port buffers and repair (23%)             1,188
top SRAMs, by their LEFs                        14,326
lanes, 4 x 4,166 (cells, taps and key SRAM)     16,664
total                                           37,343
core at 54%                                     69,154
==============================================  ==========

The core is made twice as wide as tall, so its width is the square root of twice its area, 371.9
um, rounded up to the 0.432 um grid of the blocks. Its height is the area over the width, rounded up
to the 2.16 um grid. The die adds a margin of 2.16 um on every side.

==========  ===================  ===================================
item        size (um)            note
==========  ===================  ===================================
core        371.952 x 187.920    53.4% by the floorplan's estimate
die         376.272 x 192.240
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
``u_seed_cache.u_tags.u_macro``               fakeram7_256x34     365.040    146.880   R0
``u_node_cache.u_data_low.u_macro``           fakeram7_256x256    293.328    2.160     MY
``u_node_cache.u_data_high.u_macro``          fakeram7_256x256    340.848    2.160     R0
``u_node_cache.u_tags.u_macro``               fakeram7_256x34     278.208    28.080    R0
``u_pad_buffer.g_pair[0].u_pads.u_macro``     fakeram7_64x256     23.328     28.080    MY
``u_line_buffer.u_low.u_macro``               fakeram7_64x256     76.896     28.080    R0
``u_pad_buffer.g_pair[1].u_pads.u_macro``     fakeram7_64x256     131.760    28.080    MY
``u_line_buffer.u_high.u_macro``              fakeram7_64x256     184.896    28.080    R0
``u_pad_buffer.u_mac.u_macro``                fakeram7_128x64     239.760    28.080    R0
============================================  ==================  =========  ========  ======

Why the tall SRAMs stand at the east end
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Over a lane the top has only M7, which runs north-south, so every east-west top wire must pass
through the 99.36 um band under the lanes. Over an SRAM only M1 to M4 are blocked. A cut across the
band therefore offers M2, M4 and M6 tracks beside the SRAMs but only M6 over them. An 84 um SRAM
would leave 15 um of the band with M2 and M4, and a short SRAM leaves 53 um.

The nets that cross each cut were counted on the placed top, with the tracks that the cut offers.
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
  tag SRAM stands at the north-east corner and faces west. The lookup logic lies in the column
  between them, which takes the width that the lane row leaves (42.0 um).
- The node data SRAMs stand in the south-east corner on the core's south edge, facing each other
  across a 14 um column of walker logic. The node tag SRAM stands 6 um west of them and faces west,
  towards the rest of the walker. No pins are placed under the node cache.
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
byte lane 0  bytes 0, 4 ... 60 of req_data and rsp_data                256   24.9 to 73.9
byte lane 1  bytes 1, 5 ... 61 of req_data and rsp_data                256   74.1 to 123.0
byte lane 2  bytes 2, 6 ... 62 of req_data and rsp_data                256   123.2 to 172.2
byte lane 3  bytes 3, 7 ... 63 of req_data and rsp_data                256   172.4 to 221.3
tag          bytes 0 to 7 of req_tag and rsp_tag                       128   221.5 to 245.9
control      request fields, credits, response status, metadata fetch  123   246.1 to 269.5
===========  ========================================================  ====  ===============

The 1,275 south pins are spread evenly on M5 over the edge west of the node cache. The pitch is
that stretch over the pin count, rounded down to the 0.048 um M5 track, which gives 0.192 um. The
control group ends next to the walker, which sends the metadata fetches.

The west edge carries 147 pins on M4 at 0.288 um (six tracks), listed from south to north: the top
scan chains 71 down to 48, then ``rst_n``, ``clk`` and ``scan_en``, then the lane chains 0 to 47,
each chain's ``scan_in`` beside its ``scan_out``. The group is centred on the edge as far as the
lane row allows, since a lane blocks M1 to M6, so it ends 2 um below the row (y 57.5 to 99.5 um).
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
sources`` on M9.

The static drop shares the specification's 3% between the levels: 2.0% for the top, measured from
the bumps to the top's cells and the lane pins, and 1.0% for the lane, from its M6 pins to its
cells. A grid fed over all its top straps reads far too well, so the drop is only meaningful with
the bumps as sources.

Clock
-----

``clk`` enters at the middle of the west pin group. One tree at the top drives the top's registers
and the four lane clock pins. Each lane pin is a sink that must be reached early by the lane's own
insertion delay, which its timing view gives (``min_clock_tree_path`` and ``max_clock_tree_path``),
so that the registers at both levels share one mean arrival. The port budgets count from that mean,
and sign-off wants every register on a port path within 30 ps of it.

The SRAM clock pins are taken off the net before the tree is built, because the tree builder puts
SRAMs and blocks on a macro tree of their own that arrives far from the registers' mean. Once the
register tree stands, each SRAM clock pin is joined to the nearest leaf net of that tree. Then
``::clock_tree_built`` is set, the constraints are read again so that the port budgets take the
measured mean arrival, and timing is repaired. This is done in the clock tree stage, which is not
written yet.

Constraints
-----------

``constraints/ime.sdc`` holds the clock, derates, drivers, loads and port budgets of both modes.
``constraints/ime_func.sdc`` and ``constraints/ime_shift.sdc`` set the mode and its case analysis
and then read it. The layout flow reads the func file and frees ``scan_en``. Times are in ps and
loads in fF.

============================  ==================  ==================
item                          func                shift
============================  ==================  ==================
clock ``clk``                 888.8               10,000
uncertainty                   27 setup, 8 hold    27 setup, 8 hold
``scan_en``                   case analysis 0     case analysis 1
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

Placement results
-----------------

These figures are from the current RTL, at the SS corner in func mode, before the clock tree
(ideal clocks), with wires estimated from the placement. The lanes are timed by their slow-corner
view, which the lane wrote before its own clock tree, and the SRAMs by their typical views, so
every figure here is an estimate. Scan is not yet in the top.

The top is synthesized at SS from the RVT and LVT libraries, RVT giving the flops and taps. With
RVT alone, an earlier version of the RTL missed setup by 98 ps after placement, and with LVT
added it met with 33 ps to spare.

================================  ==============================================
figure                            value
================================  ==============================================
synthesized cells                 31,496 (7,957 registers)
placed cells                      47,320 and 5,383 taps, 22% of the logic LVT
utilisation, flat                 53.3%
worst setup slack                 +41.9 ps (target -44 ps or better)
worst hold slack                  +6.1 ps
total negative slack              0
global route overflow             1 track on 1 gcell edge
================================  ==============================================

The worst paths are logic, not wire: 16 to 19 cells from the ingress registers to the region
check, from the walker's level counter to its fetch address, and from the seed tag SRAM to the
dispatch job registers. The tightest routing lies in the columns between facing SRAMs, where both
blocks' pins meet (the node cache's column and the 20 um pair columns), and in the 15 um strip
between the node cache and the lane row, which every wire to the seed cache must pass.
