Clock skew trim of the routed top
=================================

Release 1.6's base signed off with a clock skew of 37.8 ps against the target of 30 ps
(``make_signoff.rst``, first release run). Its tree stage stood at 31.2 ps whether the tree
builder's bound was 30, 40 or 55 ps, and the corner's fix, which moved the latest registers'
logic out of the north-east corner, had been the attempt before (``top_corner_r16.rst``). The
stage ``9d_skew`` (``flow/top/9d_skew.tcl``, flow guide, section Clock skew trim on the routed
top) therefore trims the spread on the routed database instead. Every run below was made on 27
December 2026 between 12:20 and 14:10 UTC on the routed top of the first release run (its
``9c_ports.odb`` and extraction, in the release clone's build), with the script as it stood at
each step; spreads are the flow's, at SS on the stage's own extraction, over the 9,868 registers,
the 10 SRAM clock pins and the 4 lane clock pins with the lane's mean insertion added.

Where the spread came from
--------------------------

On the routed base the clock pins spread from 273.2 ps (``u_pad_buffer.return_data[164]``) to
308.5 ps (``u_node_cache.u_data_high``'s SRAM). The ends were a few leaves: at the early end
``clknet_leaf_74_clk`` (64 registers of the pad buffer, 273.2 to 276.8 ps on a ``BUFx12f``), then
leaves at 278.5 to 281 ps; at the late end the leaves of three SRAMs (``BUFx8``, one pin each,
306.7 and 308.5 ps) and the gated leaves of ``u_dispatch`` and ``u_config`` (``BUFx4`` and
``BUFx8``, up to 306.7 ps). The median pin stood at 291.1 ps, and 98% of the pins lay within
279.3 to 304.2 ps. Trying each of the tree's buffer cells on one leaf at a time, on the base's own
wires, moved a 64-register leaf by +7.7 ps (``BUFx10``) to +28.8 ps (``BUFx8`` RVT), and an SRAM's
leaf by -13.0 ps (``BUFx12f``) to +13.9 ps.

Runs
----

=====  ======================================================  ========  =======  ========  =========
run    trim                                                    changes   spread   setup SS  hold FF
=====  ======================================================  ========  =======  ========  =========
base   none (``9c_ports``)                                     0         35.2     +60.2     +10.1
K1     aim 26 ps, the leaf's own pins timed, one end at a      4         28.2     n/a       n/a
       time, stops where either end cannot narrow
K2     aim 25 ps, a leaf may move in from a shared end         17        31.3     n/a       n/a
K3     as K2, every pin timed after each trial                 17        26.0     +60.2     +9.7
K4     as K3, aim 22 ps                                        52        25.4     +60.2     +7.3
K5     as K3, a second round on the new extraction             19        25.0     +60.2     +9.7
K6     aim 24 ps, up to three rounds                           29        23.8     +60.2     +10.0
K7     as K6, the least move first, constraints read again,    24        23.8     +60.6     +10.1
       hold floor 9 ps (the release's)
=====  ======================================================  ========  =======  ========  =========

Changes count the leaf buffers changed over all rounds, setup and hold are the flow's own after
the stage (worst slack at SS and at FF); those of K1 and K2 were not kept.

K1 stopped after four changes, because the latest SRAM and a gated leaf of ``u_dispatch`` stood
at the same 306.7 ps, so that moving either alone did not narrow the spread. K2 let a leaf move in
from an end that another leaf shares. Its trials timed only the changed leaf's own pins, and read
23.3 ps, but a leaf that takes a larger buffer loads its parent net, which delays the leaf's
siblings: after the route and the extraction the spread was 31.3 ps, set by a ``u_config`` leaf
that none of the changes touched. K3 times every pin after each trial (about a second a trial)
and met its aim on the trials; the resized leaves' own new wires left 26.0 ps. K4 showed that a
lower aim buys little for many more changes and costs hold. K5 and K6 trim again on the
extraction of the round before; in K6 the first round's new wires left 28.3 ps, and the second
round's three changes took the spread to 23.8 ps. No cell was added or removed, setup at SS
stayed where it stood, hold at FF moved by 0.1 to 0.4 ps (2.8 ps in K4), and K6 took 4 minutes
18 seconds on six threads.

K6 was the first committed trim, and the second release clone was built with it. Read with the
constraints of the final stage, which count the ports' delays from the registers' mean clock
arrival after the trim, its hold at FF was +7.9 ps rather than the stage's +10.0 ps
(``req_opcode[2]`` into ``u_ingress.opcode[2]``), since the stage had judged every trial with the
constraints read before the trim. It had also taken the seed SRAM's leaf to ``BUFx12f``, 13 ps
earlier, where 1.5 ps would have served, and the patched top built on it lost that much on the
base path from ``u_ingress.entry[2]`` into the seed SRAM's address that the patch taps: +31.2 ps in
the flow against the base's +63.2 ps. K7 reads the constraints again before each judgement of
setup and hold, keeps hold at FF at 9 ps, and of the cells within 0.2 ps of the narrowest spread
tries first the one that moves the leaf least. Its final stage read setup +59.1 ps and hold
+10.1 ps at FF, and the patched top on it +40.7 ps in the flow (226 nets rerouted), against
+41.0 ps on the untrimmed base.

The second release clone's sign-off of the base built with K6 failed on the clock slew alone:
66.4 ps at TT against the limit of 60 ps at ``u_pad_buffer.return_data[168]``, whose leaf K6 had
taken down to ``BUFx6f`` RVT, with 163 of 9,868 pins over (28 checks passed; setup +50.1 ps, hold
+9.1 ps). The trim's trials had not looked at the transition. Each trial now keeps the changed
leaf's worst rising transition at TT within 52 ps (``TOP_SKEW_MAX_SLEW``), and the stage fails
where the last extraction takes a changed leaf over 56 ps (``TOP_SKEW_SLEW_BOUND``). On this base
that changed none of K7's choices: the worst changed leaf read 53.2 ps on the last extraction
(``clkbuf_leaf_100_clk``). Sign-off's clock group alone (``signoff run --only clocks``) on the top
that K7 left gave:

================================  ==============  ==============
figure, sign-off                  untrimmed base  K7
================================  ==============  ==============
clock skew, SS                    37.8 ps         24.7 ps
clock slew at register pins, TT   47.2 ps         54.2 ps
port-register skew, func, SS      12.3 ps         12.0 ps
================================  ==============  ==============

The trim moves some registers' clock on purpose, by up to 13 ps, so the clock correlation, which
measures how well the tree stage's and the global routes' estimates place each register's clock,
now compares them with the routed top before the trim (``9c_ports``), the tree that they were
made of. On K7's base the p99 differences were 9.4 and 8.0 ps at the tree stage (SS, FF) and 5.0
and 4.8 ps on the global routes against ``9c_ports``, and 12.5, 8.3, 9.1 and 5.3 ps against the
trimmed final top (``make top-clock-correlation`` with each reference).

The release is built with K7 and these bounds (``make_signoff.rst``).

Five rounds on a base of other budgets (T17d)
---------------------------------------------

The base of trial T17a (``top_hold_cells_r16.rst``, laid out with output hold budgets) came to 38.1 ps on the routed wires before the
trim, and the three rounds of the flow took it to 28.9, 31.2 and 28.6 ps: the second round's three
changes widened it on the new extraction, and the third ended at its 40 steps, with the spread
narrowing by 0.1 ps a step. A copy of that base trimmed with ``TOP_SKEW_ROUNDS`` of 5 and nothing
else changed reached 27.7 ps in the fourth round and changed nothing in the fifth, and its worst
changed leaf read 55.5 ps at TT, against the bound of 56 ps. Two more rounds bought 0.9 ps and
took the clock transition to the bound, so the flow keeps three rounds.

Threshold swaps alone (T17i, T17j)
----------------------------------

On the bases of T17e and T17h the trim's first round foresaw 25.1 and 24.0 ps and read 29.2 and
32.4 ps on the new extraction: the leaves that changed size were legalised and routed again, and
their new wires moved the arrivals more than the trials had counted. On T17h's base that round also
left hold at FF at 3.4 ps, under the floor of 9 ps, which then barred every later change. A copy of
the stage that offered each leaf only the other threshold voltage of its own size (the cell keeps
its footprint and place) first stopped at its extraction with 12 clock nets open: the incremental
global route drops the wires of a net whose pins change master, a swap too, and only a round with
a size change routed them again. With the nets of every changed leaf routed again (commit
``d55d088``), swaps alone took T17e's base from 28.5 to 25.8 ps and T17h's from 32.7 to 30.4 ps,
each as foreseen, against 27.3 and 32.4 ps with sizes. Sign-off was not run on either. The flow
keeps sizes and swaps together, as in the release run, whose two rounds both changed sizes and
route as before.
