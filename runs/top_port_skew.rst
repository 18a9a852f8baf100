Port-register skew of the top in release 1.3
============================================

Sign-off's clocks check holds every register on a port path to within 5% of the period of the mean
clock arrival, at every corner. That is 44.4 ps in functional mode (888.8 ps) and 500 ps in shift
(10 ns). The figure ``port_skew_ns`` is the largest of these items over both modes. The plan gave
it as 19.2 ps for release 1.2 and 40.8 ps for release 1.3, both against 44.4 ps, with no record of
why it had grown.

The figures below come from the release 1.3 sign-off report of the working build, the run whose
figures ``runs/signoff.csv`` records (``build/signoff/ime/report.json`` and its ``sta.tsv`` files,
same layout as the clean checkout of ``runs/make_signoff.rst``). The clock paths were read in
sessions of the layout tool on ``build/top/10_final.odb`` with ``ime_ss.spef`` and the functional
constraints. Times are in ps at SS unless a line says otherwise.

What the 40.8 ps is
-------------------

The clocks items of the report give::

   port_skew/func/SS/clk   0.031477 ns (at most 0.04444), u_dispatch.line[35]$_DFFE_PP_/CLK at 0.3416, mean 0.3101; 0 of 1290 port registers over
   port_skew/shift/SS/clk  0.040761 ns (at most 0.5), u_pad_buffer.return_data[405]$_DFF_P_/CLK at 0.3508, mean 0.3101; 0 of 9762 port registers over

The 40.8 ps is the shift item, judged against 500 ps. In shift every register is a port register,
because ``scan_en`` has been timed in shift since release 1.2 (``runs/top_port_sizing.rst``) and
reaches the SE pin of every scan flop. The shift item is therefore the spread of the whole register
tree about its mean. The item that 44.4 ps judges is the functional one, 31.5 ps, which leaves
12.9 ps of margin at SS (17.3 ps at TT and 20.0 ps at FF).

The 19.2 ps entered the plan with release 1.1 (commit ``53b6aeb``), when ``scan_en`` was held by
case analysis in both modes and the shift item counted only the registers at the scan and
west-edge ports. It was carried into release 1.2 unchanged. Release 1.2 was built again from a
clone of commit ``d365d49`` (see Not checked for how it matches the release), and sign-off's clocks
check on it (``signoff run signoff/ime.toml --only clocks -j 4``, 18 minutes) gave::

   port_skew/func/SS/clk   0.019149 ns (at most 0.04444), u_dispatch.line[76]$_DFFE_PP_/CLK at 0.3328, mean 0.3137; 0 of 1295 port registers over
   port_skew/shift/SS/clk  0.038282 ns (at most 0.5), u_config.region_base[5]$_DFF_P_/CLK at 0.3519, mean 0.3137; 0 of 9762 port registers over

Release 1.2's figure was therefore 38.3 ps, not 19.2 ps. Like for like, the functional item grew by
12.4 ps and the shift item by 2.5 ps.

=====================================  ===========  ===========
figure, sign-off, SS unless given      release 1.2  release 1.3
=====================================  ===========  ===========
mean clock arrival at the registers    313.7        310.1
port-register skew, func               19.1         31.5
port-register skew, func, TT and FF    15.0, 12.8   27.2, 24.4
port-register skew, shift              38.3         40.8
clock skew (latest less earliest)      51.1         62.5
latest functional port register        +19.1        +31.5
earliest functional port register      -12.6        -21.7
=====================================  ===========  ===========

Registers and branches
----------------------

=================================  ============  ===============================================  =======  =========
register                           port          leaf net (buffer, registers, wire)               SS       from mean
=================================  ============  ===============================================  =======  =========
``u_dispatch.line[35]``            scan_out[83]  ``clknet_leaf_2__12385_`` (BUFx12f, 39, 67 um)   341.6    +31.5
``u_dispatch.line[284]``           scan_in[83]   ``clknet_leaf_9__12385_`` (BUFx12f, 41, 44 um)   341.5    +31.4
``u_walker.digest[50]``            scan_out[82]  ``clknet_leaf_95_clk`` (BUFx8, 52, 51 um)        336.1    +26.0
``u_egress.rsp_data[16]``          rsp_data[16]  ``clknet_leaf_2__12395_`` (BUFx12f, 51, 51 um)   288.4    -21.7
``u_egress.rsp_data[51]``          rsp_data[51]  ``clknet_leaf_2__12395_`` (BUFx12f, 51, 51 um)   288.4    -21.7
``u_pad_buffer.return_data[405]``  scan_en       ``clknet_leaf_115_clk`` (BUFx4, 11, 9 um)        350.9    +40.8
``lane_job_block[496]``            scan_en       ``clknet_leaf_115_clk`` (BUFx4, 11, 9 um)        350.4    +40.3
``u_config.tree_span[8]``          scan_en       ``clknet_leaf_114_clk`` (BUFx4, 3, 39 um)        349.1    +39.0
=================================  ============  ===============================================  =======  =========

The first five rows set the functional item and the last three the shift item. The mean is
310.1 ps. The late functional edge is made of scan chain ends alone: chain 83 starts and ends under
the clock gate ``u_dispatch.u_entry_gate``, and chain 82 ends on leaf 95. The 1,277 registers at the
data ports lie between -21.7 and +3.0 ps, so without those three chain ends the functional item
would be 21.7 ps. The early edge is the response register bank behind ``u_egress.u_data_gate``,
whose 512 registers on 11 leaves lie between -21.7 and -2.9 ps.

Release 1.2 had the same shape. Its late functional edge was also a scan chain that starts and ends
behind ``u_dispatch.u_entry_gate`` (``scan_in[83]`` into ``u_dispatch.line[42]``, and
``u_dispatch.line[76]`` out to ``scan_out[82]``, both +19.1 ps), and its early edge the request
register ``u_ingress.id[1]`` (-12.6 ps). Its shift item was set by ``u_config.region_base[5]``
(+38.3 ps).

Every late register hangs below one trunk buffer. ``clkbuf_leaf_4_clk`` (BUFx12f) drives 10 loads
over 386 um of wire and feeds 5,316 registers, on average 8.1 ps after the mean and up to 40.8 ps.
Its sibling ``clkbuf_leaf_2_clk`` drives 6 loads over 231 um and feeds 4,446 registers, on average
9.7 ps before the mean, the response bank among them. The late clock path to the gate of
``u_dispatch.line[35]``::

     Fanout    Cap   Slew  Delay   Time   Description
          6   49.8   65.2   67.7   96.2 ^ clkbuf_1_0__f_clk/Y (BUFx12f_ASAP7_75t_L)
         10   66.9   82.8   66.6  162.8 ^ clkbuf_leaf_4_clk/Y (BUFx12f_ASAP7_75t_L)
          1    2.1   17.9   80.2  243.0 ^ clkbuf_leaf_11_clk/Y (BUFx8_ASAP7_75t_L)
          1    2.4   15.2   23.5  266.5 ^ u_dispatch.u_entry_gate.u_icg/GCLK (ICGx3_ASAP7_75t_L)

Cause
-----

Nothing after the tree changed it. The clock nets of ``7_cts``, ``9_route``, ``9b_eco`` and
``10_final`` have the same drivers, masters and fanouts, and every register stays on the same leaf.
No cell other than a tree buffer, an SRAM or lane clock buffer or one of the 26 clock gates drives a
clock net. Hold repair in the ECO, its ``HB4xp67`` cells and the lane-input sizing are therefore
not the cause. The sizes of the clock gates, which setup repair raises after the tree, are no
lever either: ``u_egress.u_data_gate`` as ``ICGx2`` or ``ICGx3`` and ``u_dispatch.u_entry_gate`` as
``ICGx4`` to ``ICGx8DC`` moved their registers by 3.3 ps or less.

The trunk was loaded after the tree builder had balanced it. As built, the release 1.3 tree was
no worse than release 1.2's (``CTS-0928``: its registers lie 75.7 ps apart by the timer, against
83.6 ps in release 1.2). The stage then hangs each SRAM clock pin on a buffer of its own and feeds
that buffer from higher up while the SRAM is clocked more than 10 ps after the mean. Both seed cache SRAMs stand in the north-east corner, 85 um from the
nearest leaf, and their buffers climbed two levels, onto ``clknet_leaf_4_clk``::

   clock: u_seed_cache.u_seeds.u_macro/clk reached at 286.7 ps (ss) from clknet_leaf_4_clk, 2 levels up, mean 309.9 ps
   clock: u_seed_cache.u_tags.u_macro/clk reached at 307.3 ps (ss) from clknet_leaf_4_clk, 2 levels up, mean 309.9 ps

The loop compares the SRAM with the mean read before the climb and never reads the registers again.
The wire to the corner slowed every register below the trunk. The stage's own reports show the mean
moving from 309.9 ps (``7_cts_built``) to 318.6 ps (``7_cts_lanes``), with
``u_config.tree_span[8]`` now the latest register.

Trials on the routed top, each timed on the placement estimate of the same session, show the
effect. The estimate reads the clock later than extraction, so only the differences count.

============================================  =====  ===================  ===================  ===========
seed cache SRAM buffers fed from              mean   u_dispatch.line[35]  u_egress.rsp_data    seed SRAMs
============================================  =====  ===================  ===================  ===========
``clknet_leaf_4_clk``, as routed              347.2  +61.4                +3.4                 +11 to +13
a BUFx12f of their own at ``clkbuf_leaf_4``   338.4  +32.9                +12.2                +46 to +48
``clknet_3_8__f_clk``, where first hung       338.3  +31.1                +12.3                +100
``clknet_1_0__f_clk``, one level higher       373.9  +57.6                -13.3                -13 to -12
============================================  =====  ===================  ===================  ===========

A buffer of their own takes the distance between the two functional edges from 58.0 to 20.7 ps on
the estimate, and clocks the seed SRAMs about 35 ps later.

Release 1.2 ran the same step, and its seed SRAM buffers also climbed onto trunk nets
(``u_tags`` two levels, ``u_seeds`` one), but onto a narrow branch of the tree. In release 1.3 the
climb ended on one of the two halves of the tree below the root, which carries more than half the
registers. That half now lies 8.1 ps after the mean on average, the other half
(``clknet_leaf_2_clk``) 9.7 ps before it, and the functional edges sit at the far ends of the two.

=====================================  ==============================================  ========================
                                       release 1.2                                     release 1.3
=====================================  ==============================================  ========================
net feeding the seed SRAM buffers      ``clknet_leaf_14_clk``, ``clknet_leaf_19_clk``  ``clknet_leaf_4_clk``
driver, loads, wire                    BUFx8, 3, 157 um; BUFx12f, 5, 164 um            BUFx12f, 10, 386 um
registers below it                     778 (412 below the second)                      5,316
mean moved by the SRAM and lane steps  +2.3 ps (320.9 to 323.2)                        +8.7 ps (309.9 to 318.6)
=====================================  ==============================================  ========================

None of the flow changes between release 1.2 and 1.3 touches the tree or this step. Together they
changed the netlist (34,800 synthesized cells, against 34,648) and so the placement and the shape
of the tree, and on that shape the SRAM step loaded the large trunk. The step had the hazard in
release 1.2 as well.

Fix
---

These changes to ``flow/top/7_cts.tcl`` would bring the functional item back towards 20 ps. None
has been built through to sign-off.

1. When an SRAM buffer climbs onto a net that feeds registers, put a buffer at that net's driver
   for the SRAM buffers alone (``insert_buffer -load_pins``, BUFx12f), so that the trunk carries
   one more pin and not the wire to the corner. Then read the registers' mean again and raise the
   SRAM buffers until they are within the tolerance of the new mean.
2. After the SRAM and lane steps, report every functional port register and scan chain end
   against the mean, and stop the stage when one lies more than 20 ps from it.
3. Keep the scan chain ends off the late branches. The chains are stitched by location before the
   tree stands, so the tree decides where their ends land. Choosing each chain's first and last
   flop among the registers within 10 ps of the mean once the tree stands would remove the late
   edge. ``flow/top/scan_leaves.tcl`` does not do this and is off.

For the ECO
-----------

The functional item keeps 12.9 ps at SS. A clock gate's input isolates its subtree, and a leaf
buffer its leaf, so new flops move only the registers of their own leaf, and a leaf's new wire
moves the nets above it only through its buffer's input. Four ``SDFHx1`` put beside a register of a
leaf moved it, on the placement estimate, by +1.6 ps on ``clknet_leaf_0__12371_`` (BUFx8, 26
registers), +2.3 ps on ``clknet_leaf_2__12385_``, +2.5 ps on ``clknet_leaf_95_clk``, +4.5 ps on
``clknet_leaf_5__12394_`` (BUFx8, 10) and +5.9 ps on ``clknet_leaf_114_clk`` (BUFx4, 3).

The ECO must not touch these leaves and branches:

=================================================================  ==========  ============================================
net                                                                from mean   why
=================================================================  ==========  ============================================
leaves of ``u_dispatch.u_entry_gate`` (``clknet_leaf_*__12385_``)  +28 to +33  chain 83's ends set the late functional edge
``clknet_0__12385_``, ``clknet_2_*__f__12385_``, the gate itself   +28 to +33  they feed those leaves
``clknet_leaf_11_clk`` and the trunk ``clknet_leaf_4_clk``         -15 to +41  they feed the gate and 5,316 registers
``clknet_leaf_95_clk``                                             +25 to +28  chain 82's end, 5.5 ps inside the edge
``clknet_3_8__f_clk``, ``clknet_2_2_0_clk``                        +21 to +41  they feed leaf 95 and 620 other registers
``clknet_leaf_114_clk``, ``clknet_leaf_115_clk``                   +38 to +41  BUFx4 leaves that set the shift item
leaves of ``u_egress.u_data_gate`` (``clknet_leaf_*__12395_``)     -22 to -3   the early edge, at the ``rsp_data`` outputs
feed of ``clkbuf_sram33376`` and ``clkbuf_sram33377``              n/a         a change moves the whole trunk
=================================================================  ==========  ============================================

The configuration decoder's ungated registers (``tree_span``, ``tree_limit``, ``cfg_valid``,
``key_valid``, ``state``) stand on 13 leaves of the main tree, and those on leaves 93, 94, 95, 97
and 114 hang below the late trunk, 22 to 39 ps after the mean. New flops fit best on a leaf of the decoder's own clock gates that carries no port register
and lies near the mean: ``u_config.u_tree_gate`` (``clknet_leaf_*__12394_``, -5.9 to +3.6 ps),
the bank gates of lanes 0 and 1 (``clknet_leaf_*__12371_`` and ``__12373_``, -4.9 to -0.8 ps) or
``u_config.u_root_gate`` (``clknet_leaf_*__12396_``, -14.4 to -4.2 ps). Run the clocks check after
the ECO (``signoff run signoff/ime.toml --only clocks``).

Not checked
-----------

- The trials ran on the placement estimate, not on extraction, and none was routed or signed off.
- The rebuild of release 1.2 ran with ``make THREADS=4 TOP_ROUTE_THREADS=4 LANE_ROUTE_THREADS=4
  top-final`` in a clean clone of ``d365d49``. Its first call synthesized the top against the
  interim view of the placed lane, since the routed lane's views did not exist yet, and gave
  another netlist (34,925 cells, a tree of 515 buffers). It was stopped in detailed routing. A second call
  synthesized the top again against the routed lane's views and matched release 1.2: netlist MD5
  ``24875fa6`` as in ``runs/top_port_sizing.rst``, 458 tree buffers as in that release's cell
  census, setup +21.9 ps and hold +11.3 ps at ``10_final`` as in ``runs/top_added_cells.rst``, and
  sign-off's clock skew of 51.1 ps as in the plan. Its ``10_final.def`` (MD5 ``a0a6e1fd``) was not
  compared with the release's, whose checksum is not recorded. Only the clocks check ran on it.
- The ECO leaves were judged at SS in functional mode. TT and FF keep more margin.
