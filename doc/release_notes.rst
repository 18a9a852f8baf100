Release notes
=============

Version 1.7
-----------

Version 1.7 mends the spacing of hash blocks at the top, corrects the CI supply check and the flow
stages that it should have caught, gives the false path on ``scan_en`` its true reason, and corrects
the specification and the interface document. The top is laid out again, since connecting the
spares' supplies changes its layout from the clock tree on, and on that base the metal-only
IRQ_CLEAR change of release 1.6 missed setup, so the change is now part of the RTL and of the
testbench. The handed-off top is ``ime``.

Changes since 1.6
~~~~~~~~~~~~~~~~~

* Hash blocks into a lane are at least ``LANE_HASH_INTERVAL`` cycles apart at every digit
  (specification, section Lane interface). ``hash_free`` looked back one stage, so with 32-bit
  digits a walk's block could follow a completion's by two cycles, the lane restarted its four-step
  multiply and the completion's partials never came: a top built so failed 10 of the bench's 12
  runs (the partial assertion fired, and good lines were answered INTEGRITY). It now looks back
  ``LANE_HASH_INTERVAL - 1`` stages of both completions and walks, which at 64 bits is the same
  logic, and the lane and its hash unit take the digit from the package instead of a parameter
  that could differ from it.
* ``PAD_TO_RESPONSE_CYCLES`` is ``7 + LANE_HASH_LATENCY``, 11 at 64 bits: with READ_ADDR in cycle
  t the last pad is written in t + 29 and the response leaves in t + 40. The constant was 10, so the
  pad latency read 30; it reads 29.
* The CI flow checks count open supply pins on the database as the stage saved it. They ran
  ``global_connect`` first, which connected every standard-cell supply pin by the stored rules, so
  they could not find one. Corrected, they found 306 open supply pins at the lane's ``7_dplace``
  and 1,944 at the top's ``6b_spares``, those of the spare clusters and their tie cells, and every
  stage now connects the supplies of the cells that it adds before it saves.
* The false path on the setup of ``scan_en`` in the layout gives its true reason: the layout times
  only the functional clock, and sign-off's shift mode times that setup at the shift clock.
* The error-interrupt clear is part of the RTL and the testbench, its two patches applied. The
  metal-only flow, its patches, frozen table and configuration stay in the tree, outside the build
  and CI, and run at commit ``f24c195`` (``runs/eco_irqclear.rst``, section Release 1.7; flow
  guide, section Functional ECO on the routed top). ``make signoff`` signs off the lane and the
  top, and hands off the top.
* Specification, interface and integration notes: the constants table gives the lane's hash
  interval, its latency and ``PAD_TO_RESPONSE_CYCLES`` as their formulas; slot B of a pass of two
  keys reads the stored round-1 word, so every round-key word must be the expansion; the two
  IRQ_CLEAR rows that follow a refused CONFIG say "six cycles later at the earliest"; reset names
  what it clears and when the outputs fall, and the TREE must be loaded before the ROOT. They now
  state the region's bounds, that a REGION with limit not above base unloads it, that unnamed bits
  are ignored, that the eight credits come in cycles running, which outcome row wins for a request
  without a credit on a busy id, the drops of a second READ_DATA and of a third data message in a
  row, from when a fetch is outstanding, the INTEGRITY answers given without a walk, when a CONFIG
  starts and that a PROTOCOL answer and a CONFIG not yet started come in either order. The
  testbench guide's readings that the specification now settles are taken out.

Changes to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is not locked for this release, and every change adds a test or sharpens a check:

1. The IRQ_CLEAR tests of release 1.6 (``eco/irqclear_tb.patch``) are part of ``tb/``: the model
   knows IRQ_CLEAR, ``irq_error`` is expected to clear only at an IRQ_CLEAR's answer, and
   ``+test=config`` runs the clear's steps cycle by cycle (testbench guide, section IRQ_CLEAR
   tests).
2. ``make bench-digit``, in CI, runs every run of the bench in the four-state simulator on a top
   built from a copy of the package with ``HASH_DIGIT_BITS`` = 32. Before the mend 10 of the 12
   runs failed (all but errors and reuse); after it all 12 pass, 12.77 cycles a line and a pad
   latency of 29.
3. ``make lane-checks-probe``, in CI, opens the supply pins of one placed cell of the lane's CI
   stage and requires the flow checks to fail on exactly those two pins. On the stage as the flow
   saved it before the mend it read 308.
4. ``make ref-equivalence`` proves both synthesized netlists against the RTL of another commit, the
   top with the lane a black box, and a patched reference (``tests/equivalence``) is found to
   differ.
5. The configuration unit's mutant wrappers name its port ``irq_clear``, which took the place of
   ``applied``. ``make mutant-proofs`` passed every proof and control on the RTL of this release,
   in a fresh clone of commit ``4a019e7`` in 73 minutes on two threads a job (testbench guide,
   section Proofs on one unit).

Results
~~~~~~~

Before the fold, the synthesized netlists of both levels were byte for byte those of commit
``e225ad6``, and ``make ref-equivalence EQUIVALENCE_REF=e225ad6`` proved both equal to that RTL (19
s on four threads); a reference whose ``hash_free`` looks back three stages failed (exit 2 after 9
minutes, the differing points diagnosed at ``u_datapath.walk[1]``). After the fold both netlists
were proved equal to the RTL of ``e225ad6`` with its IRQ_CLEAR patch applied (28 s). One ``make
signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit ``c07f579`` built the lane and the top
from the sources in 41 minutes and exited 0: SIGNOFF PASS on the lane (27 checks) and on the top
(29), every lane port group within its budget, and the scan shift, four-state reset, SLVT,
floorplan and spare checks and the hand-off read-back passed. ``signoff run --release`` then passed
on the lane (28 checks) and on the top (30) (``runs/make_signoff.rst``, release 1.7).
``.ci/run`` passed in a fresh clone of commit ``a721aad`` with an empty ``HOME`` in 8 minutes (``ci: 6
passed, 0 failed``). Release 1.7 is signed off.

==============================================  ================  ================  ================
figure, sign-off unless given                   1.6 base          1.6 patched top   1.7
==============================================  ================  ================  ================
setup WNS, func, SS, top                        +50.9 ps          +47.2 ps          +51.6 ps
hold WNS, func, FF, top                         +10.1 ps          +10.1 ps          +6.3 ps
lane setup and hold                             +12.8, +0.4 ps    (the lane)        +12.8, +0.4 ps
clock skew, top registers, SS                   24.7 ps           27.6 ps           26.0 ps
port-register skew, func, SS                    12.1 ps           13.6 ps           12.6 ps
clock slew at register pins, TT                 54.2 ps           54.2 ps           54.6 ps
clock estimate, p99, tree stage SS / FF         9.4 / 8.0 ps                        13.5 / 9.2 ps
clock estimate, p99, global routes SS / FF      5.0 / 4.8 ps                        8.4 / 5.1 ps
clock power at the workload                     3.20 mW           3.22 mW           3.17 mW
power at the workload, top                      102.12 mW         102.14 mW         101.96 mW
static IR drop, top                             1.22%             1.22%             1.24%
clock tree buffers                              375               375               352
top hold cells                                  3,427                               3,065
cells added by the top's layout, spares aside   23,705                              19,344
standard cells, flat                            138,073                             133,586
pad latency, bench                              30                30                29
==============================================  ================  ================  ================

The pad latency of 1.6 is read with ``PAD_TO_RESPONSE_CYCLES`` = 10; with the corrected constant
the same responses give 29.

Open
~~~~

* The top holds 3,065 hold cells against the aim of 2,666. The base of 1.6 held 3,427, and the
  trials of 1.6 (``runs/top_hold_cells_r16.rst``) that came nearer lost the setup or skew targets.
* The clock estimate at the tree stage misses its aim at SS: 13.5 ps at the 99th percentile
  against 10 ps, with the estimate 5.1 ps early on average (9.2 ps at FF, and 8.4 and 5.1 ps on
  the global routes). The registers furthest off are return-data registers of the pad buffer, 18.1
  ps early.
* The lane's hold at sign-off is +0.4 ps, and the top's +6.3 ps at FF (+10.1 ps in 1.6).
* Taking a spare flop is untried, and the mapping refuses an added register (design review, S16-4,
  S16-6 and S16-11). A metal-only change on this base has no trial, and the last one on it missed
  setup by 379 ps.
* Of the 30 mutant survivors of seeds 2 to 6, drawn on release 1.6's RTL, 21 stay listed with their
  reasons (testbench guide). The nine proofs hold for the design as far as their wrappers' rules
  hold at the top, which the guide argues and no check of the top proves; the draws were not made
  again on this RTL.
* Power and IR count every SRAM twice, by the sign-off command's rule (README, SRAM power in
  sign-off). ``part_valid`` stays open at the top (integration notes).

Rebuilding release 1.6
~~~~~~~~~~~~~~~~~~~~~~

Release 1.6, with its error-interrupt clear made in metal on the spares, is rebuilt from its own
commit, ``f24c195``. Clone the repository afresh, check out that commit, put the lock folder beside
the clone, and in an empty build folder run ``make signoff``, which builds the base, the metal-only
change and its sign-off (``runs/make_signoff.rst``, section Release 1.6).

Version 1.6
-----------

Version 1.6 gives both levels spare cells in their base layers, fixes the top's routing corner at
its cause in the floorplan, applies port budgets derived again on that base, and makes the
error-interrupt clear (register IRQ_CLEAR, 0x145) as a change in metal alone on the routed top.
The top that is handed off is the patched one, ``ime-irqclear``. The base's RTL and testbench stay
as they are, so that make rebuilds the base, and the change is the pair of patches
``eco/irqclear_rtl.patch`` and ``eco/irqclear_tb.patch`` (specification, section Error interrupt).

Changes since 1.5
~~~~~~~~~~~~~~~~~

* Spare cells (plan, section Spare cells; ``runs/spare_cells.rst``). Each level carries clusters of
  a NAND2, a NOR2, an AOI21, an OAI21, an XOR2, an inverter, a ``BUFx12f`` and a scan flop, their
  inputs tied low by a ``TIELOx1`` of their own, placed after each level's last global placement so
  that every register has a cluster within 17 um (15 um at the 99th percentile). Spare flops are
  sinks of the clock tree and stand on the scan chains. The floorplan check counts them by type,
  holds them to 2% of the level's cells and measures every register's reach.
* The top's corner (``runs/top_corner_r16.rst``). The seed tag SRAM stands just above the node
  cache, across a 10 um column from the seed data SRAM, and the area east of that column is
  blocked, so the dispatch is placed in the band and not behind the 15.4 um gap between the node
  cache and ``u_lane3``. With no setting changed, the top routed clean in the router's first call
  on two placements, against release 1.5's lane and against the lane of release 1.5's re-derived
  budgets.
* Port budgets derived again with ``scripts/port_budgets.py`` on the first base with spares (the
  lane's own needs and the routed trial top's flat table): data inputs 450 ps, pad outputs 400 ps,
  reset 520 ps, functional scan 650 and 680 ps, and no hold budget, since no capturing register
  needs a value held past the mean (``doc/port_budgets.rst``, integration notes).
* The metal-only ECO flow (flow guide, section Functional ECO on the routed top). The patched RTL
  is synthesised a second time from the spares' functions alone; the netlist patch proves every
  point that the base's and the patched RTL's syntheses build differently, simulates again with
  vectors that the solver chooses so that the changed logic differs, and serves a new net through
  an inverter where a routed net carries its complement; ``scripts/eco_spares.py`` maps each gate
  of the patch onto a spare, moves the gates between free spares to shorten their wires and drives
  a net over 40 um through a spare buffer. The layout only cuts and joins wires
  (``flow/eco/1_edit.tcl``) and routes the touched nets in a scratch session from the edited DEF in
  which every other net is held as special wiring (``flow/eco/1_route.tcl``): first a trial with
  every net held, then a route that frees the neighbours of the nets that the trial leaves below
  the base's setup slack, each spliced into the edited database step by step
  (``flow/eco/1_metal.tcl``; flow guide, section Routing a metal-only change). Its sign-off
  configuration is ``signoff/ime_irqclear.toml``.
* The clock skew trim on the routed top (``9d_skew``, flow guide, section Clock skew trim on the
  routed top; ``runs/top_skew_trim.rst``): the leaf buffers of the earliest and latest clock pins
  take another size or threshold voltage until the spread at SS is within 24 ps on the extracted
  wires, each change kept only within floors on setup, hold and the clock transition. The clock
  correlation now compares the estimates with the routed top before the trim. After the first
  release run, the trim routes the nets of every leaf that a round changes, also in a round of
  threshold swaps alone, since the incremental global route dropped the wires of a swapped cell's
  nets and left 12 clock nets open in a trial (``runs/top_skew_trim.rst``, T17i and T17j). Both
  rounds of the release changed a size, so they route the same nets as before.
* The IRQ_CLEAR change: specification (section Error interrupt), interface (the cases where an
  IRQ_CLEAR meets other requests), integration notes, and the message model with an invariant that
  an error is never cleared by another CONFIG (7,422,379 states in 206 s; a copy that clears on
  every CONFIG fails it at 9,685 states).
* The design review of the spare plan against the change (``doc/design_review.rst``, cases S16-1
  to S16-11).
* ``make signoff`` signs off the lane, the top base and the patched top, runs the flat table and the
  own checks on the patched top, and hands off the patched top.

Changes to the testbench
~~~~~~~~~~~~~~~~~~~~~~~~

The testbench is not locked for this release, and every change adds a test or sharpens a check
(testbench guide, section Mutant survivors of other draws):

1. Bypass run: every id gets a BYPASS read and write before any configuration, and an INTEGRITY read
   and write without a root (seed 2, mutant 4).
2. Errors run: READ_DATA on every free id at the full rate, the per-id PROTOCOL path.
3. Walk run: the one-level tree spans 264 pages, and the last line under the root and the first
   past it are checked at 0 and 1 levels (seed 2, mutant 13; seed 3, mutant 13).
4. Walk run: seed line 0 is cached, then pages whose tree lines lie one node-cache set bit away, each
   with exact fetches, after which page 1 finds seed line 0 without a fetch (seed 3, mutant 8; seed
   4, mutant 14).
5. ``meta_id`` is checked on single walks (seed 5, mutant 97).
6. Domains run: region and tree at the top of the address space (seed 5, mutant 22).
7. Reuse run: every id is reused in the cycle after its own response (seed 5, mutant 109).
8. Workload run: traffic in domains 0, 1 and 2 (seed 4, mutant 1), which moves the workload's
   figure from 12.71 to 12.74 cycles a line.

The five draws leave 30 survivors. ``make mutant-proofs`` proves nine of them unable to change an
output of their unit, each with the equivalence checker on the unit inside a wrapper that shows an
output only where the top reads it, and each with a negative control that the same job finds
different: three in the hash unit (seed 2, mutant 3; seed 4, mutant 17; seed 5, mutant 2), the
walker's index (seed 4, mutant 0) and seed-line bit 36 (seed 2, mutant 6), the ingress reset mask
(seed 4, mutant 105), lane 3's configuration bank gate (seed 3, mutant 12), and two in the
transaction table (seed 2, mutant 28; seed 3, mutant 103). The proofs add no test to ``tb/``. The
other 21 stay listed with their reasons, and the proofs tried for four of them (seed 2, mutant 10;
seed 3, mutants 90 and 104; seed 6, mutant 15) ended without an answer. The IRQ_CLEAR tests are the testbench patch
``eco/irqclear_tb.patch``: on the patched RTL the bench passes 15 of 15, and on the base RTL six of
its twelve runs fail, first in the bypass, walk, config, integrity, errors and domains runs.

Results
~~~~~~~

One ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone at commit ``f24c195``, which built the
lane, the top base and the patched top from the sources in 118 minutes, gave SIGNOFF PASS on the
lane (27 checks), on the top base (29) and on the patched top ``ime-irqclear`` (30), and exited 0.
Its figures and generated tables are byte for byte those of the first release run, at commit
``d727775`` after the layouts were built at ``383b252``. The patched top's ``frozen``
table passed (no cell added, removed, moved or resized, and base layers, pins, pin order, outline
and clock tree unchanged), and its goals passed with 226 nets rerouted against at most 300. The
flat table of the patched top has every lane port group within its budget, with at least 17.3 ps
at SS and 11.1 ps early at FF, and no credit across the levels. The scan shift, four-state reset,
SLVT and floorplan checks passed on the patched top, its hand-off was built and read back, and the
clock correlation met its bar at both stages. ``signoff run --release`` then passed on the lane
(28 checks) and on the patched top (31) (``runs/make_signoff.rst``, release 1.6). ``.ci/run``
passed in a fresh clone with an empty ``HOME`` in 11 minutes. Release 1.6 is signed off.

==============================================  ================  ================  ================
figure, sign-off unless given                   release 1.5       1.6 base          1.6 patched top
==============================================  ================  ================  ================
setup WNS, func, SS, top                        +46.7 ps          +50.9 ps          +47.2 ps
hold WNS, func, FF, top                         +10.2 ps          +10.1 ps          +10.1 ps
lane setup and hold                             +12.1, +4.4 ps    +12.8, +0.4 ps    (the lane)
clock skew, top registers, SS                   37.7 ps           24.7 ps           27.6 ps
port-register skew, func, SS                    9.9 ps            12.1 ps           13.6 ps
clock slew at register pins, TT                 46.1 ps           54.2 ps           54.2 ps
clock estimate, p99, tree stage SS / FF         14.4 / 12.0 ps    9.4 / 8.0 ps
clock estimate, p99, global routes SS / FF      3.6 / 3.6 ps      5.0 / 4.8 ps
clock power at the workload                     3.18 mW           3.20 mW           3.22 mW
power at the workload, top                      101.03 mW         102.12 mW         102.14 mW
static IR drop, top                             1.56%             1.22%             1.22%
clock tree buffers                              396               375               375
top hold cells                                  2,666             3,427
cells added by the top's layout, spares aside   20,458            23,705
standard cells, flat                            133,601           138,073
ECO nets rerouted (at most 300)                                                     226
==============================================  ================  ================  ================

The clock estimates are compared with the routed top before the skew trim. The spare flops draw
0.10 mW of the clock power at their own clock pins (0.14 mW for every spare of the top), so the
clock power without them is 3.10 mW.

Open
~~~~

* The top holds 3,427 hold cells against 2,666, and its layout adds 23,705 cells (spares aside)
  against 20,458. The budgets ask the lanes to hold their pad outputs for no time past the mean,
  so the top delays the paths from the lane outputs (1,454 hold cells in that class against 804
  in release 1.5), and most of the rest is timing buffers (15,793 against 11,300), of which the
  first setup round on the global routes adds 5,237. Seven trials after the release run
  (``runs/top_hold_cells_r16.rst``) gave the pad outputs the 40 ps that the lane holds without a
  cell, which brought the hold cells to 2,526, 2,554 and 2,907 on three new draws, but those bases
  signed off or trimmed to 26.6, 32.5 and 32.4 ps of clock skew, the lane of the first failed
  hold, and the metal-only ECO on the second missed setup by 369 ps. Three attempts on the setup
  repair itself moved the cells by 1% at most or lost the setup target. The release stays on its
  base, which meets the setup, skew and clock estimate targets, and both counts stay open.
* The patched top's clock arrives 8.9 ps later on average than the base's at SS, through coupling
  of the change's new wires onto the clock trunks, which are held as special wiring without their
  double spacing while the change is routed (``runs/eco_irqclear.rst``); its clock skew is 27.6 ps.
  Routing obstructions at the rule's spacing round the held clock wires left 12,627 violations
  against the base's own wires, and were taken back.
* The metal-only ECO is signed off on this base alone. On another base (trial T17e) the same flow
  missed setup by 369 ps on the change's path and rerouted 303 nets, so a new base needs its own
  ECO trials.
* The lane's hold at sign-off is +0.4 ps (+4.4 ps in release 1.5).
* Taking a spare flop is untried, and the mapping refuses an added register (design review, S16-4,
  S16-6 and S16-11).
* Of the 30 mutant survivors of seeds 2 to 6, 21 stay listed with their reasons (testbench guide).
  The nine proofs hold for the design as far as their wrappers' rules hold at the top, which the
  guide argues and no check of the top proves.
* Power and IR count every SRAM twice, by the sign-off command's rule (README, SRAM power in
  sign-off). ``part_valid`` stays open at the top (integration notes).
* The tree builder's window varies from run to run on near-identical placements (23.3 to 31.2 ps
  at the tree stage); the trim after routing takes the routed spread from 35.2 to 23.8 ps in the
  flow.

Rebuilding release 1.5
~~~~~~~~~~~~~~~~~~~~~~

Release 1.5 is rebuilt from its own commit, ``dcd33e0``. Clone the repository afresh, check out
that commit, put the lock folder beside the clone, and in an empty build folder run::

   make lane-views lane-gds
   make top-final top-gds
   make signoff

The first call builds the lane's views before the top is synthesised against them
(``runs/make_signoff.rst``, section Release 1.5).

Version 1.5
-----------

In version 1.5 the configuration lock is part of the RTL and of the testbench, and the top's clock
tree is built in one pass over every sink. Commit ``4b6a1de`` applied the two patches of release 1.4
to ``rtl/`` and ``tb/``, so the register LOCK (0x144) is synthesised with the rest of the
configuration decoder and the plain bench is the lock's bench (specification, section
Configuration lock). The reason is given in ``runs/rtl_freeze.rst``: the netlist patch had to copy
the region comparison in front of ``region_loaded``, which cost the patched top 39 ps of setup at
SS. The top is laid out again from the new RTL, and the lane again from its new port budgets.

The function checks of the sign-off command pass on the RTL of this release (``make
ci-function``):

=============  ===============================================================
check          result
=============  ===============================================================
``lock``       PASS
``design``     PASS, 14 of 14
``bench``      PASS, 15 of 15, 12.71 cycles a line, pad latency 30 cycles
``coverage``   PASS, lines 100% (901 of 901), branches 99.2% (360 of 363)
``mutants``    PASS, 27 of 30 caught (one set aside), 18 of 20 in control logic
=============  ===============================================================

Changes since 1.4
~~~~~~~~~~~~~~~~~

* The lock's RTL and testbench changes are in ``rtl/`` and ``tb/``. The patches
  ``eco/cfglock_rtl.patch`` and ``eco/cfglock_tb.patch``, the generated frozen table
  ``signoff/ime_cfglock_frozen.toml``, the sign-off configuration ``signoff/ime_cfglock.toml`` and
  the clock leaves that the lock's registers had to avoid are removed.
* The top's clock tree (plan, section Clock; ``runs/top_clock_tree_r15.rst``). One build covers the
  registers, the 26 clock gates, the ten SRAM clock pins and the four lane clock pins; the gates
  stand at the middle of their registers; the lanes are balanced by a copy of their view whose
  clock tree paths are the midpoint of earliest and latest (``scripts/tree_view.py``); the builder's
  skew bound is the plan's 30 ps window, which the stage checks; the slew aim is 60 ps at SS. No
  SRAM clock pin is hung on the tree afterwards and no buffer is added in front of a lane pin.
* Estimates from the tree on are made from the kit's extraction rules, which follow the routed top
  within 10 ps at the 99th percentile (``make top-clock-correlation``, part of ``make signoff``).
  Hold is repaired after the tree and on the global routes, and the ECO only finishes it.
* The scan chains are stitched again in clock-leaf order once the tree stands
  (``TOP_SCAN_LEAVES`` = 1), and placement keeps a site free on each side of every cell, without
  which detailed routing stalled under the lanes' pins.
* The setup repairs of the tree stage, the global routes and the ECO aim at 40 ps.
* The port budgets were derived again, from the lane of release 1.4 (``make lane-needs``,
  ``runs/lane_port_needs_r14.csv``) and the flat table of trial A4 (``runs/lane_port_slack_a4.csv``).
  The rule gives data inputs 440 ps, pad outputs 380 ps with a hold budget of 40 ps, reset 540 ps
  and functional scan 630 and 680 ps (``runs/port_needs_a4.csv``). Applied, they change the lane's
  constraints, so the lane was synthesised and laid out again (setup +27.4 ps, hold +5.8 ps,
  SIGNOFF PASS), and the top synthesised against its new views placed differently. That top did
  not route: detailed routing left 21 violations after four calls in the channel between the node
  cache and ``u_lane3``, and its global routes missed setup by 20.8 ps. Release 1.5 therefore keeps
  release 1.4's budgets (``runs/port_needs.csv``), with which the lane rebuilds byte for byte as
  released; the re-derived budgets stay open (``runs/top_clock_tree_r15.rst``).
* The flat table counts the top's port delays from the top's mean, as the hand-off constraints do
  (``runs/flat_scan_groups.rst``). The integration notes give the reason why ``part_valid`` stays
  open at the top, and the README the reason why power counts every SRAM twice.
* ``make signoff`` signs off the lane and the top from ``build/top``, runs the flat table, the clock
  correlation and figures, the own checks, the hand-off and its read-back. ``make ci`` and
  ``.ci/run`` no longer run a patched bench, and run the correlation's own test.
* The functional ECO flow stays for a later change to a routed top, driven by ``ECO_NAME``,
  ``ECO_RTL_PATCH``, ``ECO_TB_PATCH`` and ``ECO_GOALS``, and its sign-off configuration is written
  from ``signoff/ime.toml`` when it runs (flow guide, section Functional ECO on the routed top).
  It last ran in release 1.4. The final stages of the top and of an ECO share their steps in
  ``flow/top/final.tcl``.

Results
~~~~~~~

One ``make signoff`` in a fresh clone at commit ``dcd33e0`` gave SIGNOFF PASS on the lane (28
checks) and the top (30), the flat table within budget, and every own check passing, and exited 0.
``signoff run --release`` then passed on both levels in the same clone (``runs/make_signoff.rst``,
Release 1.5). Release 1.5 is signed off. The clock correlation, a target of the release, misses
its bar at the tree stage and is reported by ``make signoff`` without failing it.

==============================================  ================  ===============
figure, sign-off unless given                   release 1.4       release 1.5
==============================================  ================  ===============
setup WNS, func, SS, top                        +20.5 ps          +46.7 ps
hold WNS, func, FF, top                         +9.8 ps           +10.2 ps
lane setup and hold                             +12.1, +4.4 ps    +12.1, +4.4 ps
clock skew, top registers, SS                   62.4 ps           37.7 ps
port-register skew, func, SS                    31.4 ps           9.9 ps
clock slew at register pins, TT                 45.4 ps           46.1 ps
clock power at the workload                     2.97 mW           3.18 mW    
power at the workload, top                      100.80 mW         101.03 mW
static IR drop, top                             1.56%             1.56% 
top hold cells (after detailed routing)         3,611 (3,559)     2,666 (40)
cells added by the top's layout                 19,133 (+392)     20,458
standard cells, flat                            132,830           133,601
==============================================  ================  ===============

The lane's ``11_final.def`` has release 1.4's MD5 (``bcf32b0b``), and its GDS and views are
built from it unchanged.

Open
~~~~

Nothing of the sign-off command is open. These targets of the release are missed, each after the
attempts of ``runs/top_clock_tree_r15.rst``:

* Clock skew at sign-off is 37.7 ps against 30 ps; the best layout, P2, read 32.8 ps but kept only
  +23.9 ps of setup. Routing spreads the tree's 22.5 ps through the channel between the node cache
  and ``u_lane3``.
* The tree stage's clock estimate reads 14.4 ps (SS) and 12.0 ps (FF) at the 99th percentile
  against 10 ps; the global routes' estimate reads 3.6 ps, within it. ``make signoff`` reports the
  miss.
* The top holds 2,666 hold cells against 2,000 (40 added after detailed routing, within 300), and
  its layout adds 20,458 cells against 16,000.
* The tree has 396 buffers and uses 3.18 mW of clock power at the workload, against 341 buffers (and
  14 on the SRAM and lane pins) and 2.97 mW in release 1.3.
* The port budgets derived again from release 1.5's measured needs (``runs/port_needs_a4.csv``)
  are not applied: with them the top did not route.
* Mutant draws of other seeds leave survivors in logic that the tests cover only in part
  (``tree_span``'s constant and the ``tree_limit`` update condition); the testbench is locked.
* The functional ECO flow did not run in this release; its proofs cover functional mode only.
* Power and IR count every SRAM twice, by the sign-off command's rule (README, SRAM power in
  sign-off). The flat table's scan outputs and ``scan_en`` read up to 4.9 ps apart from the budget
  read-back, because the flat table charges the lane's wire behind each pin to the top
  (``runs/flat_scan_groups.rst``). ``part_valid`` stays open at the top (integration notes).

Rebuilding release 1.4
~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 is rebuilt from its own commit, ``b7f0a83``, which still holds the patches and the
ECO's sign-off configuration. Clone the repository afresh, check out that commit, and put the lock
folder beside the clone, where the sign-off command's ``lock`` check looks for it. In an empty build
folder, build the lane's views in a make call of their own first, and then run the sign-off::

   make lane-views lane-gds
   make signoff

The separate first call is needed because the top's synthesis takes the lane's timing views that
exist when make starts. In one call from a clean build it would synthesise the top against the
placed lane's interim view, and the patched top would not be the released one
(``runs/make_signoff.rst``, section Release 1.4).

Version 1.4
-----------

Version 1.4 adds the configuration lock to the engine ``ime``: a register LOCK (0x144) with which
boot firmware locks the keys, hash powers, key mask, region and tree, so that later software can
only renew the root (specification, section Configuration lock). It is the design's first
functional ECO. The frozen RTL, testbench and scripts of release 1.3 are unchanged and still
rebuild the release 1.3 database. The change is a patch of the RTL and one of the testbench in
``eco/``, and a script on the routed top of release 1.3 (flow guide, section Functional ECO on the
routed top). The lane is release 1.3's, byte for byte. The hand-off views are those of the patched
top with the lane's.

Release 1.4 is as built by ``make signoff`` from a clean checkout of commit ``b7f0a83``
(``runs/make_signoff.rst``), which builds the lane and the top of release 1.3, then the ECO, and
signs off the lane, the released top and the patched top. It is signed off: the sign-off command
gave SIGNOFF PASS on the lane and the patched top in that run and in the release run, and every
check of the project's own passed on the patched top, the flat lane-port table and the budget
read-back included.

=====================================  ========================================================
run                                    result
=====================================  ========================================================
``make signoff``, ``ime_lane``         SIGNOFF PASS, 28 passed
``make signoff``, ``ime`` (1.3 top)    SIGNOFF PASS, 30 passed
``make signoff``, ``ime-cfglock``      SIGNOFF PASS, 31 passed (frozen and goals included)
``make eco-flat``                      every lane port group within its budget, 84 of 84,
                                       without cross-level credit
scan shift, lane and patched top       PASS, 12 and 84 chains
four-state reset, RTL and netlists     PASS on both levels, patched RTL and netlist
SLVT share                             PASS, 0% on every level
floorplan check, lane and patched top  PASS
``make handoff handoff-check``         20 read-backs passed, budget read-backs judged at every
                                       corner on the patched top
``signoff run --release``, lane        SIGNOFF PASS, 28 passed
``signoff run --release``, patched     SIGNOFF PASS, 31 passed
=====================================  ========================================================

The ECO's figures against its own targets (sign-off ``frozen`` and ``goals``, ``runs/eco_cfglock.rst``):

===================  ============================  ========
figure               goal, from the patch's size   measured
===================  ============================  ========
``cells_added``      at most 850                   392
``cells_removed``    at most 381                   363
``cells_moved``      at most 100                   0
``nets_rerouted``    at most 2,500                 1,408
``cells_resized``    (no goal)                     0
===================  ============================  ========

Before and after, sign-off of the routed top of release 1.3 and of the patched top:

=============================================  ===========  ===========
figure                                         1.3          1.4
=============================================  ===========  ===========
setup WNS, func, SS                            +59.8 ps     +20.5 ps
hold WNS, func, FF                             +9.8 ps      +9.8 ps
setup WNS, shift, SS                           +2,894.5 ps  +2,896.8 ps
port-register skew, func, SS (limit 44.4 ps)   31.5 ps      31.4 ps
port-register skew, shift, SS (limit 500 ps)   40.8 ps      40.7 ps
flat setup, SS, both levels                    +17.7 ps     +10.4 ps
flat hold, FF, both levels                     +9.8 ps      +9.8 ps
lane-port rows within budget                   84 of 84     84 of 84
top, standard cells as placed                  53,933       53,962
power at the workload                          100.79 mW    100.80 mW
static IR drop, top                            1.56%        1.56%
=============================================  ===========  ===========

The patched top's worst setup path runs through the copied comparison of the region bounds into
``region_loaded``, which the ECO re-drives.

Changes since 1.3
~~~~~~~~~~~~~~~~~

* Register LOCK (0x144) in the configuration decoder. A CONFIG to LOCK with ``data[0]`` = 1 locks
  the engine once it is answered; with ``data[0]`` = 0 it changes nothing. While locked, a CONFIG
  to ROUND_KEY, HASH_POWER, KEY_VALID, REGION, TREE or LOCK is refused as a CONFIG to an unknown
  register is (no effect, PROTOCOL, ``irq_error`` set). ROOT stays writable. Only ``rst_n``
  clears the lock. A LOCK invalidates no cache.
* The testbench patch adds the lock's tests to the config run, and changes the errors run's unknown
  register from 0x144 to 0x145 (testbench guide, section Configuration lock). The message model
  holds the lock and refused CONFIGs (model guide).
* The ECO flow: ``scripts/eco_patch.py`` derives the netlist patch from the routed and the
  resynthesised netlists and proves every reuse, wrap and changed point; ``flow/eco/`` applies it to
  the routed database, routes, repairs and fills; ``signoff/ime_cfglock.toml`` signs off the
  patched top with a ``[frozen]`` table and its own goals.
* ``make signoff`` now signs off the lane, the released top and the patched top, and runs the flat
  table, the own checks and the budget read-back on the patched top. CI also runs the patched
  bench.
* Records: ``runs/eco_cfglock.rst`` (the ECO and its failed attempts) and
  ``runs/top_port_skew.rst`` (the port-register skew).

Corrections to release 1.3's notes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port-register skew given for 1.3 (40.8 ps against 44.4 ps, 19.2 ps in 1.2) put the shift item,
which sign-off holds to 500 ps, against the functional limit. The functional item was 31.5 ps in
1.3 and 19.1 ps in 1.2, and the shift item 40.8 ps and 38.3 ps (``runs/top_port_skew.rst``). The
functional item grew because the clock buffers of the seed cache SRAMs were hung on the trunk of
half the registers after the tree was balanced. A fix is proposed there, not built.

Open
~~~~

Nothing of the sign-off command or of the project's checks is open. These are known:

* The top's layout of release 1.3 adds 19,133 standard cells, against the target of 16,000, and
  the ECO adds 392 and removes 363. The whole design holds 132,830 standard cells against the
  specification's estimate of about 118,000.
* The functional port-register skew is 31.4 ps against 44.4 ps. The fix that would bring it back
  towards 19 ps (a feed of its own for the seed cache SRAMs' clock buffers) is described in
  ``runs/top_port_skew.rst`` and not built, because the ECO may not touch the tree.
* The patched top's setup margin at SS fell from +59.8 ps to +20.5 ps, on the copied comparison of
  the region bounds.
* Mutant draws of other seeds leave survivors in logic that the ECO does not change, and the draw
  of seed 2 catches 24 of 30 on an earlier patch, under the bar of 26 (testbench guide, section
  Configuration lock). The default draw, which sign-off uses, passes both bars.
* The lock cannot be read back, and the ECO's proofs cover the functional mode with ``scan_en`` at
  0; scan paths rest on the scan shift simulation.
* The scan groups of the flat table read up to 35.0 ps less margin than the budget read-back.
* ``part_valid`` of every lane is unloaded at the top and untimed.

Version 1.3
-----------

Version 1.3 is the engine ``ime`` with its four placements of ``ime_lane``, as built by ``make
signoff`` from a clean checkout of commit ``441fe04`` (``runs/make_signoff.rst``). It is signed
off: the sign-off command gave SIGNOFF PASS on both levels in that run and in the release run, on
26 December 2026, and every check of the project's own passed, the flat lane-port table and the
budget read-back included.

=====================================  ========================================================
run                                    result
=====================================  ========================================================
``make signoff``, ``ime_lane``         SIGNOFF PASS
``make signoff``, ``ime``              SIGNOFF PASS
``make top-flat``                      every lane port group within its budget, 84 of 84,
                                       without cross-level credit
scan shift, lane and top               PASS, 12 and 84 chains
four-state reset, RTL and netlists     PASS on both levels
SLVT share                             PASS, 0% on every level
floorplan check, lane and top          PASS
``signoff run --release``, lane        SIGNOFF PASS
``signoff run --release``, top         SIGNOFF PASS
``make handoff handoff-check``         20 read-backs passed, budget read-backs judged at every
                                       corner
=====================================  ========================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

=====================================  ====================  ========================================  ==========================
target                                 limit                 measured                                  run
=====================================  ====================  ========================================  ==========================
clock, functional mode, SS             888.8 ps              lane +12.1 ps, top +59.8 ps setup         sign-off, both levels
hold, functional mode, FF              0 or more             lane +4.4 ps, top +9.8 ps                 sign-off, both levels
clock, scan shift, SS                  10 ns                 lane +1,736.5 ps, top +2,894.5 ps setup   sign-off, both levels
flat timing, both levels and modes     met                   +17.7 ps setup (SS), +9.8 ps hold (FF)    ``make top-flat``
lane port budgets, four placements     every group within,   84 of 84; 13.1 ps or more at SS and FF    ``runs/lane_port_slack.rst``
                                       aim 5 ps              without cross-level credit
budget read-back on the routed top     no negative slack     passed at SS, TT and FF, both modes       ``make handoff-check``
top's hold cells                       at most 4,000         3,611                                     ``runs/top_hold_buffers.rst``
cells added by the top's layout        at most 16,000        19,133, missed                            ``runs/top_added_cells.rst``
throughput, metadata cached            14 cycles a line      12.71                                     bench, ``test=workload``
pad latency                            30 cycles             30                                        bench, ``test=latency``
static IR drop                         lane 1.0%, top 2.0%   lane 0.44%, top 1.56%                     sign-off, both levels
die area                               72,833 um2            72,832.8 um2                              sign-off, top
SLVT share                             at most 25%           0%                                        ``make checks``
scan chains                            at most 300 flops     lane 12 of 205, top 36 of 272             ``make checks``
routing layers                         lane M6, top M7       met                                       sign-off ``routing``
=====================================  ====================  ========================================  ==========================

Before and after
~~~~~~~~~~~~~~~~

Budgets, in ps (flow guide, section Port budgets):

======================================  ==========  ==========  =============  =============
ports                                   1.2         1.3         hold, 1.2      hold, 1.3
======================================  ==========  ==========  =============  =============
``job_*``, ``hash_*``, ``cfg_*``        190         420         0              0
``pad_*``, ``part_*``                   160         360         0              30
``rst_n``                               430         560         0              0
``scan_*``, func                        720         660, 690    0              0, 20
``scan_in*``, ``scan_out*``, shift      4,370       7,040,      0              0, 20
                                                    7,070
``scan_en``, shift                      7,000       7,160       0              0
======================================  ==========  ==========  =============  =============

Cells and power (``runs/top_cells.rst``, ``runs/top_hold_buffers.rst``, sign-off's
``power/instances.tsv``):

=================================================  ===========  ===========
figure                                             1.2          1.3
=================================================  ===========  ===========
top, hold cells                                    8,174        3,611
top, cells added after the tree (hold)             2,808        36
top, cells added on the global routes (hold)       4,867        16
top, cells added in the ECO (hold)                 499          3,559
top, timing buffers                                11,151       11,300
top, remapped logic                                3,796        3,046
top, standard cells added by the layout            24,292       19,133
lane, hold cells                                   1,211        878
whole design, standard cells as placed             136,728      132,801
top, standard-cell power at the workload (mW)      13.18        12.75
lane, standard-cell power at the workload (mW)     4.14         4.28
=================================================  ===========  ===========

The lane's standard-cell power rose because synthesis gave it 314 cells more once its input and
output budgets were wider.

Changes since 1.2
~~~~~~~~~~~~~~~~~

* The lane-port budgets are derived from both levels' needs as measured on release 1.2, each
  group's spare time split evenly, and a hold budget is given where the capturing side needs a
  value held past the mean: 30 ps on the lane outputs, 20 ps on the scan outputs.
  ``scripts/port_budgets.py`` writes them into the lane's sign-off configuration, its constraints
  and the layout's copy, and ``make budgets-check`` fails if one differs.
* The flat table measures the lane outputs without reconvergence credit between the levels and
  counts from the mean clock arrival at the top's registers, as the budget files do. The budget
  read-back judges its figures and fails on any negative slack; the two agree within 0.3 ps on
  every budget group.
* Hold repair adds ``HB4xp67`` delay cells alone at both levels. At the top, hold is repaired only
  in the ECO on the extracted wires, with a 5 ps margin, where before it was repaired after the
  tree and again on the global routes, whose estimate put some registers' clock 90 ps late. The
  ECO's setup repair aims at 10 ps.
* Detailed routing of the top calls the router again while violations are left and fails the
  stage if any remain.
* Records: ``runs/top_added_cells.rst``, ``runs/top_hold_buffers.rst``,
  ``runs/top_hold_margin.rst`` and ``runs/port_budgets_hold.rst``.

Open
~~~~

Nothing of the sign-off command or of the project's checks is open. These are known:

* The top's layout adds 19,133 standard cells, 3,133 over the target of 16,000. Timing buffers
  on long nets limit it (11,300), and the whole design holds 132,801 standard cells against the
  specification's estimate of about 118,000.
* Stitching the top's scan chains in clock-leaf order removed about 900 scan hold cells, but no
  layout built with it routed, so it is off (``TOP_SCAN_LEAVES``).
* The scan groups of the flat table read up to 35.0 ps less margin than the budget read-back,
  because the flat session keeps the top's west-port constraints, which count from a reference
  register.
* The top's port registers lie up to 40.8 ps from the mean clock arrival, against sign-off's limit
  of 44.4 ps (19.2 ps in release 1.2).
* ``part_valid`` of every lane is unloaded at the top and untimed.

Version 1.2
-----------

Version 1.2 is the engine ``ime`` with its four placements of ``ime_lane``, as built by ``make
signoff`` from a clean checkout of commit ``d365d49`` (``runs/make_signoff.rst``). It is signed
off: the sign-off command gave SIGNOFF PASS on both levels in that run and in the release run, on
26 December 2026, and every check of the project's own passed, the flat lane-port table included.

=====================================  ========================================================
run                                    result
=====================================  ========================================================
``make signoff``, ``ime_lane``         SIGNOFF PASS, 28 passed
``make signoff``, ``ime``              SIGNOFF PASS, 30 passed
``make top-flat``                      every lane port group within its budget, 84 of 84
scan shift, lane and top               PASS, 12 and 84 chains
four-state reset, RTL and netlists     PASS on both levels
SLVT share                             PASS, 0% on every level
floorplan check, lane and top          PASS
``signoff run --release``, lane        SIGNOFF PASS, 28 passed
``signoff run --release``, top         SIGNOFF PASS, 30 passed
``make handoff handoff-check``         20 read-backs passed
=====================================  ========================================================

Targets and results
~~~~~~~~~~~~~~~~~~~

=====================================  ====================  ========================================  ==========================
target                                 limit                 measured                                  run
=====================================  ====================  ========================================  ==========================
clock, functional mode, SS             888.8 ps              lane +3.2 ps, top +21.0 ps setup          sign-off, both levels
hold, functional mode, FF              0 or more             lane +4.8 ps, top +11.2 ps                sign-off, both levels
clock, scan shift, SS                  10 ns                 lane +1,867.7 ps, top +3,413.4 ps setup,  sign-off, both levels
                                                             both bound by ``scan_en``
flat timing, both levels and modes     met                   +12.3 ps setup (SS), +8.7 ps hold (FF)    ``make top-flat``
lane port budgets, four placements     every group within    84 of 84; inputs keep 6.5 ps or more at   ``runs/lane_port_slack.rst``
                                                             SS, outputs 6.8 ps, output early margin
                                                             0.1 ps or more at FF
throughput, metadata cached            14 cycles a line      12.71                                     bench, ``test=workload``
pad latency                            30 cycles             30                                        bench, ``test=latency``
static IR drop                         lane 1.0%, top 2.0%   lane 0.44%, top 1.56%                     sign-off, both levels
die area                               72,833 um2            72,832.8 um2                              sign-off, top
SLVT share                             at most 25%           0%                                        ``make checks``
scan chains                            at most 300 flops     lane 12 of 205, top 36 of 272             ``make checks``
routing layers                         lane M6, top M7       met                                       sign-off ``routing``
=====================================  ====================  ========================================  ==========================

Changes since 1.1
~~~~~~~~~~~~~~~~~

* Four lane-input launch registers of the routed top are sized up in a scripted stage after the
  slew repair (``9c_ports``), which measures every lane input as the flat table does. The job,
  hash and configuration inputs of ``u_lane2``, which used 190.2 ps of their 190 ps at SS, now use
  182.2 ps (``runs/top_port_sizing.rst``).
* ``scan_en`` is timed in the shift mode of both levels, at 10 ns, setup and hold, to every scan
  enable and clock-gate test enable, 2,478 endpoints in each lane and 9,792 at the top. The timing
  views of both levels carry its arcs, and it has a shift budget of 7,000 ps at the lane. It is no
  longer a use restriction.
* The hand-off constraints and lane budget files are written for each mode and corner with the
  mean clock arrival as a number, and need no sign-off procedures.
* The integration notes state what each level's power holds.

Open
~~~~

Nothing of the sign-off command or of the project's checks is open. These weaknesses are known
and listed in the integration notes:

* The flat table reads the lane outputs through their capture paths' required times, which take
  off the reconvergence of the lane's launch clock and the top's capture clock. Without that credit
  the outputs would miss by up to 9.2 ps at SS and their early margin would fall to -9.3 ps at FF.
* The outputs' early margins at FF are thin (0.1 ps on ``u_lane3``, 3.2 to 6.5 ps on the others).
* ``part_valid`` of every lane is unloaded at the top and untimed.

Estimates
~~~~~~~~~

The SRAMs have typical timing views only, derated by 10% at every corner, so every path through an
SRAM is an estimate. Power and IR drop take each SRAM's Liberty power and add the specification's
estimate on top, so both count every SRAM twice and are pessimistic. The SRAMs have no layout in
the GDS, since the platform ships none, and LVS treats them as black boxes.
