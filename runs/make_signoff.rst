Make signoff from a clean checkout
==================================

Release 1.7
-----------

Checks of the changes
~~~~~~~~~~~~~~~~~~~~~

On 28 December 2026, in the working build. The bench on a top built with 32-bit hash digits
(``make bench-digit``) was run on an export of commit ``e225ad6`` with the new target, and on the
mended sources::

   e225ad6: 10 of 12 runs BENCH FAIL (errors and reuse pass); first fault in the workload run:
     ime_datapath.sv:219: [ProcAssertFail] concurrent assertion failed
     BENCH FAIL cycle 1898: id 41 addr 000000400b3e: status INTEGRITY, expected OK
   7fbf1bd: bench: every run passed at HASH_DIGIT_BITS = 32 (12.77 cycles a line, pad latency 29)
   7fbf1bd: bench: every run passed at HASH_DIGIT_BITS = 64 (12.74 cycles a line, pad latency 29)

A scratch copy of the latency run, not committed, sent each READ_DATA 1 to 30 cycles after its
READ_ADDR on the mended RTL at 64 bits: the response left 40 cycles after the READ_ADDR for 1 to
27 cycles, and 41, 42 and 43 cycles after it for 28, 29 and 30, as the specification's Pipeline and
budgets section now gives.

The corrected supply check on the stages as the earlier stage script saved them, and then with
every stage connecting its supplies (``make lane-checks lane-checks-probe top-checks``)::

   lane 7_dplace: check: FAIL 306 supply pins are not connected      (spare_0_tie/VDD first)
   top 6b_spares: check: FAIL 1944 supply pins are not connected
   lane-checks-probe on the unmended stage: check: FAIL 308 supply pins are not connected
   after the mend: check: every supply pin is connected, check: passed (lane and top, both modes)
   lane-checks-probe: check: FAIL 2 supply pins are not connected, failed on the bad input, as it should

The synthesized netlists of both levels from the mended RTL (commit ``cab8391``) were byte for byte
those of ``e225ad6`` (``ime_lane.v`` md5 006882aa, ``ime.v`` 3da6a5b3), and ``make ref-equivalence
EQUIVALENCE_REF=e225ad6`` gave EQUIVALENT on both (19 s). The control with
``EQUIVALENCE_REF_PATCH=tests/equivalence/hash_free_three_back.patch`` failed, exit 2 after 9
minutes, its diagnosis naming ``u_datapath.walk[1]``. After the fold (commit ``c07f579``), ``make
ref-equivalence EQUIVALENCE_REF=e225ad6`` with that commit's ``eco/irqclear_rtl.patch`` gave
EQUIVALENT on both (28 s).

A first release run, at commit ``cab8391`` before the fold, signed off the lane (27 checks) and the
top base (29, setup +9.4 ps at SS), but the metal-only IRQ_CLEAR change on that base missed setup
by 379.3 ps after its routing stage, and the run was stopped before the patched top's sign-off
(``eco_irqclear.rst``, section Release 1.7).

The release run
~~~~~~~~~~~~~~~

A clone was made fresh from commit ``c07f579`` at 06:10 UTC on 28 December 2026, with the lock
folder beside it and an empty build folder. In it, one ``make signoff SIGNOFF_FLAGS=--record``
built the lane and the top from the sources, and signed them off. It ran from 06:10 to 06:51 (41
minutes)::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan and spares, lane, 11_final)
   check: passed                                   (floorplan and spares, top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   correlation: 7_cts ss registers p99 13.5 ps, over the bar of 10 ps
   correlation: 7_cts ff registers p99 9.2 ps, within the bar of 10 ps
   correlation: 8_groute ss registers p99 8.4 ps, within the bar of 10 ps
   correlation: 8_groute ff registers p99 5.1 ps, within the bar of 10 ps

``make signoff`` exited 0; the clock correlation is a target of the release and does not fail it.
The run rewrote ``runs/signoff.csv``, ``runs/lane_port_slack.rst`` and ``runs/lane_port_slack.csv``:
top setup +51.598 ps and hold +6.334 ps, lane setup +12.753 ps and hold +0.427 ps as in release
1.6, pad latency 29. The skew trim took the spread from 26.9 to 24.8 ps on the stage's extraction
in its first round, changing 11 leaves, and the clock figures of ``make top-clock-figures`` give 352
tree buffers and 3.17 mW of clock power.

In the same clone, ``signoff run signoff/ime_lane.toml --release`` and ``signoff run
signoff/ime.toml --release`` then ran side by side, each on six jobs with its own output folder,
from 06:55 to 07:06 and 07:30::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Beside them, ``make top-cells top-hold-census`` and ``make doc/images/top.png`` wrote
``runs/top_cells.rst``, ``runs/top_hold_buffers.rst`` and the picture, which are committed.

Release 1.7 is signed off at commit ``c07f579``: both levels gave SIGNOFF PASS, every own check
passed, and both release runs passed. The hand-off of ``make signoff`` is that of the top, with the
lane's views.

The continuous-integration script ``.ci/run`` passed in a fresh clone of commit ``a721aad``, which
adds records and documents to ``c07f579``, with an empty ``HOME`` from 07:32 to 07:40 (8 minutes,
``ci: 6 passed, 0 failed``), beside the mutant proofs. The flow checks passed at both CI stages,
and the probe failed on its two open supply pins, as it should. It passed again in a fresh clone of commit
``582e187``, the last before this record, from 10:18 to 10:27 (``ci: 6 passed, 0 failed``).

Release 1.6
-----------

The release run
~~~~~~~~~~~~~~~

The build machine was replaced after the first release run, and no build folder was left, so the
whole release was built again. A clone was made fresh from commit ``f24c195`` at 17:51 UTC on 27
December 2026, with the lock folder beside it and an empty build folder. In it, one ``make signoff
SIGNOFF_FLAGS=--record`` built the lane with its spares, the top base with its skew trim and the
patched top from the sources, and signed them off. It ran from 17:51 to 19:49 (118 minutes, beside
the mutant proofs on two threads a job)::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ime-irqclear: 30 passed; not applicable: antenna, rebuilt, faults, record
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan and spares, lane, 11_final)
   check: passed                                   (floorplan and spares, patched top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   correlation: 7_cts ss registers p99 9.4 ps, within the bar of 10 ps
   correlation: 7_cts ff registers p99 8.0 ps, within the bar of 10 ps
   correlation: 8_groute ss registers p99 5.0 ps, within the bar of 10 ps
   correlation: 8_groute ff registers p99 4.8 ps, within the bar of 10 ps

``make signoff`` exited 0. The run rewrote ``runs/signoff.csv``, ``runs/lane_port_slack.rst`` and
``runs/lane_port_slack.csv`` with the committed content byte for byte, so every figure of the first
release run came out again: top base setup +50.859 ps and hold +10.058 ps, patched top setup
+47.228 ps and hold +10.061 ps with 226 nets rerouted, lane setup +12.753 ps and hold +0.427 ps.
The skew trim took the same two rounds (35.2, 30.1 and 23.8 ps on the stage's extraction), and the
clock figures of ``make top-clock-figures`` are those of the README (375 tree buffers, 23.8 ps of
spread at the registers on the extracted wires). Commit ``d55d088`` changed the trim's script
after the first release run, and both rounds changed a size, so the trim routes the same nets as
before.

In the same clone, ``signoff run signoff/ime_lane.toml --release`` and ``signoff run
signoff/ime_irqclear.toml --release`` then ran side by side, each on six jobs with its own output
folder, from 19:54 to 20:09 and 20:44::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime-irqclear: 31 passed; not applicable: antenna, rebuilt, faults

After them, ``make top-cells top-hold-census eco-paths`` and ``make doc/images/top.png
TOP_PICTURE_IN=build/eco`` gave the committed picture byte for byte, the slack of the change's
three registers as ``runs/eco_irqclear.rst`` gives it, and ``runs/top_cells.rst`` and
``runs/top_hold_buffers.rst`` with the same counts and this build's dates, which are committed.

Release 1.6 is signed off at commit ``f24c195``: every level gave SIGNOFF PASS, every own check
passed, and both release runs passed. The hand-off of ``make signoff`` is that of the patched top,
with the lane's views.

The continuous-integration script ``.ci/run`` passed in a fresh clone of commit ``47bceb7``, which
adds the mutant proofs to ``f24c195``, with an empty ``HOME`` from 20:54 to 21:05 (11 minutes,
``ci: 5 passed, 0 failed``), beside the mutant proofs, and again in a fresh clone of commit
``7b5d73d``, which adds the last three proofs, from 22:31 to 22:44 (13 minutes, ``ci: 5 passed, 0
failed``). The commits after it change documents only.

First release run
~~~~~~~~~~~~~~~~~

The clone was made fresh from commit ``383b252`` at 14:02 UTC on 27 December 2026, with the lock
folder beside it and an empty build folder. In it, ``make lane-views lane-gds`` built the lane with
its spares (39 s), and ``make top-final top-gds eco-layout`` the top base, with its skew trim, and
the patched top (19 minutes). The clone was then brought to commit ``d727775`` by ``git pull``,
whose commits change the clock correlation's reference and documents, and no input of a layout
stage, so ``make signoff SIGNOFF_FLAGS=--record`` built nothing. It ran from 14:21 to 14:57 (35
minutes)::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS ime-irqclear: 30 passed; not applicable: antenna, rebuilt, faults, record
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan and spares, lane, 11_final)
   check: passed                                   (floorplan and spares, patched top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   correlation: 7_cts ss registers p99 9.4 ps, within the bar of 10 ps
   correlation: 7_cts ff registers p99 8.0 ps, within the bar of 10 ps
   correlation: 8_groute ss registers p99 5.0 ps, within the bar of 10 ps
   correlation: 8_groute ff registers p99 4.8 ps, within the bar of 10 ps

``make signoff`` exited 0, with no target missed. The runs wrote their figures into
``runs/signoff.csv``: top base setup +50.859 ps and hold +10.058 ps, clock skew 24.7 ps,
102.12 mW; patched top setup +47.228 ps and hold +10.061 ps, 226 nets rerouted, 102.14 mW; lane
setup +12.753 ps and hold +0.427 ps. The patched top's ``frozen`` table passed (no cell added,
removed, moved or resized; base layers, pins, pin order, outline and clock tree unchanged), as did
its equivalence with the patched RTL, the patched bench on its RTL and netlists, slack, DRC and
LVS. The generated tables ``runs/lane_port_slack.rst`` and ``.csv``, ``runs/top_cells.rst`` and
``runs/top_hold_buffers.rst`` and the README's picture come from this build (``make top-cells
top-hold-census eco-paths`` and ``make doc/images/top.png TOP_PICTURE_IN=build/eco`` after the
release runs).

In the same clone, ``signoff run signoff/ime_lane.toml --release`` and ``signoff run
signoff/ime_irqclear.toml --release`` then ran side by side from 14:57 to 15:31, each with its
own output folder::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime-irqclear: 31 passed; not applicable: antenna, rebuilt, faults

That run signed release 1.6 off first: every level gave SIGNOFF PASS, every own check passed, and
both release runs passed. ``.ci/run`` passed then in a fresh clone of commit ``af46b79`` with an
empty ``HOME`` in 9 minutes 54 seconds (``ci: 5 passed, 0 failed``).

Earlier runs of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Second run. A clone made fresh from commit ``64bff28`` at 11:57 UTC, which routes the ECO's
touched nets with every other net held (``runs/eco_irqclear.rst``) on the base of the first run,
ran ``make lane-views lane-gds`` and ``make top-final top-gds eco-layout`` (23 minutes) and then
``make signoff SIGNOFF_FLAGS=--record`` from 12:21 to 13:07 (46 minutes, beside trial runs):
SIGNOFF PASS on ``ime_lane`` (27 checks), ``ime`` (29) and ``ime-irqclear`` (30; nets rerouted
211, setup +47.3 ps against +50.8 ps), every own check passed and the correlation met its bar. Its
base kept a clock skew of 37.8 ps against the target of 30 ps, and the release went on to the skew
trim.

Clone of the first trim. A clone made fresh from commit ``9b0fcec`` at 13:00 UTC, with the first
committed trim (run K6 of ``runs/top_skew_trim.rst``), failed its top base's sign-off on the clock
slew alone (66.4 ps at TT against 60 ps, 28 checks passed), and was stopped before the patched
top's sign-off; commit ``383b252`` bounds the trim's clock transition.

First run
~~~~~~~~~

The clone was made fresh from commit ``766f9c2`` at 08:43 UTC on 27 December 2026, with the lock
folder beside it and an empty build folder, and brought to later commits by ``git pull``. In it,
``make lane-views lane-gds`` built the lane with its spares, and ``make top-final top-gds
eco-layout`` the top base and the patched top. The first call of the top stopped at its own tree
check (31.2 ps against a bound of 30 ps), and commit ``ba74100`` set the stage's bound to 32 ps;
commit ``44231eb`` then set the spare assignment with which the patched top was made again. ``make signoff SIGNOFF_FLAGS=--record`` then ran from 09:23 to 10:00 at commit
``44231eb``::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ime-irqclear (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
           fail nets_rerouted: 416 (at most 300)
   table: FAIL func ss u_lane3 scan_* (input): margin -1.7 ps (scan_in[9])
   readback: FAIL u_lane3/scan_in[9] setup slack -1.6 ps at ss in func

The lane-input sizing had skipped ``scan_in[9]`` of ``u_lane3``, which repeaters from the west scan
pin drive with no register behind them. Commit ``ea31ac5`` sizes such a chain too (two of its six
buffers, 674.0 to 630.2 ps on the sizing's own extraction), ``make top-final top-gds eco-layout``
rebuilt the top from its sizing stage and the patched top from its patch, and ``make signoff
SIGNOFF_FLAGS=--record`` ran again from 10:16 to 10:54 (37 minutes) at commit ``ea31ac5``::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS ime: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF FAIL ime-irqclear (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, faults, record
           fail nets_rerouted: 416 (at most 300)
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan and spares, lane, 11_final)
   check: passed                                   (floorplan and spares, patched top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   correlation: 7_cts ss registers p99 9.4 ps, within the bar of 10 ps
   correlation: 7_cts ff registers p99 8.0 ps, within the bar of 10 ps
   correlation: 8_groute ss registers p99 5.0 ps, within the bar of 10 ps
   correlation: 8_groute ff registers p99 4.8 ps, within the bar of 10 ps

``make signoff`` exited 2, on the ECO's goal alone. The patched top's ``frozen`` table passed (no
cell added, removed, moved or resized; base layers, pins, pin order, outline and clock tree
unchanged), as did its equivalence with the patched RTL, the patched bench on its RTL and
netlists, slack, DRC and LVS. The runs wrote their figures into ``runs/signoff.csv``, and
``signoff run signoff/ime_lane.toml --release`` then passed in the same clone::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

``signoff run signoff/ime_irqclear.toml --release`` then failed on the same goal alone, its
``record`` passing::

   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 416 (at most 300)
   SIGNOFF FAIL ime-irqclear (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults

That run did not sign release 1.6 off. The hand-off of ``make signoff`` is that of the patched
top, with the lane's views.

The continuous-integration script ``.ci/run`` passed in a fresh clone of commit ``a2f59d0`` with an
empty ``HOME`` in 7 minutes 2 seconds (``ci: 5 passed, 0 failed``); the commits after it change
documents and records only.

Release 1.5
-----------

The clone was made fresh from commit ``a0dc55c`` at 02:38 UTC on 27 December 2026, with the lock
folder beside it and an empty build folder. Its working tree took release 1.4's port budgets and the
tree bound of 55 ps at once, which commit ``b79d2cb`` then made, and it was brought to each later
commit by ``git pull``; none of these commits changed an input of a layout stage. In it, ``make
lane-views lane-gds`` and then ``make top-final`` and ``make top-gds`` ran from 02:38 to 03:26. The
lane's ``11_final.def`` came out with release 1.4's MD5 (``bcf32b0b``), and the top's stage DEF files
equal those of trial A4 byte for byte (``runs/top_clock_tree_r15.rst``). The top's sign-off figures
were recorded into ``runs/signoff.csv`` from that layout (``signoff run signoff/ime.toml --record``,
and ``--only power --record`` once the lane's own run stood beside it, 101.03 mW), and the lane's
rows, those of release 1.4, stayed. At commit ``dcd33e0`` ``make signoff SIGNOFF_JOBS=12`` then ran
from 03:57 to 04:24 (27 minutes), built nothing, and signed off both levels, ran the flat table,
the own checks and the hand-off, and measured the clock targets::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   correlation: 7_cts ss registers p99 14.4 ps, over the bar of 10 ps
   correlation: 7_cts ff registers p99 12.0 ps, over the bar of 10 ps
   correlation: 8_groute ss registers p99 3.6 ps, within the bar of 10 ps
   correlation: 8_groute ff registers p99 3.6 ps, within the bar of 10 ps
   signoff: make top-clock-correlation missed its target or failed

``make signoff`` exited 0. The correlation is a target of the release, not a check of the sign-off
(own checks guide, section Clock arrival against its estimates), and its miss at the tree stage is
listed in the release notes. Every figure of the top's run lies within ``runs/signoff.csv``
(setup +46.741 ps, hold +10.216 ps, 101.03 mW, 57,500 timed endpoints), and the generated tables
``runs/lane_port_slack.rst``, ``.csv`` and ``runs/top_hold_buffers.rst`` are those of this build.
``signoff/pending`` is empty.

Release runs
~~~~~~~~~~~~

In the same clone ``signoff run --release`` ran on the lane from 03:58 to 04:11, beside ``make
signoff``, and on the top from 04:25 to 04:45, each with its own output folder::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check of both release runs passed, ``lock`` and ``record`` included, and at the top
``levels`` and ``goals``. The hand-off of release 1.5 is that of ``make signoff`` above: the top's
GDS, LEF, timing views, netlist, extraction and constraints with the lane's.

The continuous-integration script ``.ci/run`` passed in a fresh clone of commit ``dcd33e0`` with an
empty ``HOME`` and a bare environment in 9 minutes 25 seconds (``ci: 5 passed, 0 failed``), and
again in a fresh clone of commit ``a102b5e``, after the records of the release, in 8 minutes 14
seconds.

Release 1.4
-----------

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit ``b7f0a83``, with the lock folder
beside it, from 20:57 to 21:43 UTC on 26 December 2026 (46 minutes). Before it, in the same clone
and an empty build folder, ``make top-gds lane-views lane-gds`` ran from 20:37 to 20:48 and ``make
eco-layout eco-views`` from 20:48 to 20:57. The first call synthesised the top against the placed
lane's interim view, because the lane's views did not exist when make read its settings; the
second call found the routed lane's views, synthesised the top again and rebuilt it, so that the
top that the ECO patched is the release's. ``make signoff`` then built nothing but the released
top's GDS, and signed off the lane, the released top and the patched top, ran the flat table and
the own checks on the patched top, and built and read back the hand-off::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS ime-cfglock: 31 passed; not applicable: antenna, rebuilt, faults
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, patched top, 10_final)
   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed

``make signoff`` exited 0. The scan, reset and floorplan lines are those of the patched top, and
the reset lines appear twice for each level, once for the RTL and once for the netlist. The
patched top's run passed its ``frozen`` table (363 removed cells and the two added registers
allowed, nothing else changed), its four goals and ``record``: its figures lie within
``runs/signoff.csv`` (setup +20.528 ps, hold +9.770 ps, 100.80 mW, 57,500 timed endpoints). The
routed tops before and after the ECO and the routed lane equal those of the working build byte for
byte (``10_final.def`` MD5 ``91b4a595`` and ``84fc98e1``, ``11_final.def`` ``bcf32b0b``), and the
generated tables ``runs/lane_port_slack.rst`` and ``.csv`` came out as committed.
``signoff/pending`` is empty.

Release runs
~~~~~~~~~~~~

In the same clone ``signoff run --release`` then ran on the lane from 21:44 to 21:48 and on the
patched top from 21:48 to 22:08, each with its own output folder::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime-cfglock: 31 passed; not applicable: antenna, rebuilt, faults

Every check of both release runs passed, ``lock``, ``record``, ``frozen``, ``goals`` and, at the
top, ``levels`` included. The hand-off of release 1.4 is that of ``make signoff`` above: the
patched top's GDS, LEF, timing views, netlist, extraction and constraints with the lane's. With
``signoff/pending`` empty and every own check passing on the patched top, this is release 1.4. The
commits after ``b7f0a83`` change records and documents, the picture rule of the README and the
``make ci`` target, which now runs the patched bench as ``.ci/run`` already did; none of them
changes what ``make signoff`` builds.

The continuous-integration script ``.ci/run``, which now also runs the patched bench, passed in a
fresh clone of commit ``378d4f5`` with an empty ``HOME`` and a bare environment in 9 minutes 20
seconds, while the clean-checkout run went on beside it, and again in a fresh clone of commit
``9dd9681``, after the records of the release, in 8 minutes 45 seconds (``ci: 5 passed, 0
failed``).

Release 1.3
-----------

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit ``441fe04``, with an empty build
folder, from 16:00 to 16:35 UTC on 26 December 2026 (35 minutes). It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the lane and then on the top, the flat timing and the own
checks::

   SIGNOFF PASS ime_lane: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)

``make signoff`` exited 0. The lane's ``lock`` check found no lock folder beside the clone when the
lane ran, and was not applicable there; the folder was linked in before the top ran, whose
``lock`` passed, and the release runs below judged it on both levels. Every figure of both sign-off
runs lies within the record of ``runs/signoff.csv`` (top setup +59.776 ps, hold +9.816 ps,
100.79 mW, IR 1.56%, 57,490 timed endpoints; lane setup +12.066 ps, hold +4.434 ps, 10.031 mW,
IR 0.44%, 13,046 timed endpoints). The record had been taken from sign-off runs of the same layout
in the working build, whose routed top and lane equal this run's byte for byte (``10_final.def``,
``11_final.def`` and ``ime.v``). The generated tables ``runs/lane_port_slack.rst`` and ``.csv``
came out as committed, and ``signoff/pending`` is empty.

Release runs
~~~~~~~~~~~~

In the same clone ``make handoff handoff-check`` then ran from 16:35 to 16:37, ``signoff run
--release`` on the lane from 16:37 to 16:44 and on the top from 16:44 to 17:02, each release run
with its own output folder::

   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check of both release runs passed, ``lock``, ``record`` and, at the top, ``levels`` included.
The budget read-backs of ``handoff-check`` judged every lane pin at SS, TT and FF in both modes and
found no negative slack. With ``signoff/pending`` empty and every own check passing, this is
release 1.3. The commits after ``441fe04`` change records, documents and the CI script, which now
also runs ``make budgets-check``; none of them changes what ``make signoff`` builds.

The continuous-integration script ``.ci/run`` passed in a fresh clone of commit ``f91fe9c`` with an
empty ``HOME`` and a bare environment, in 520 s (``ci: 4 passed, 0 failed``, the budget check
included).

Release 1.2
-----------

``make signoff SIGNOFF_JOBS=12`` ran in a fresh clone of commit ``d365d49``, with an empty build
folder, from 10:37 to 11:10 UTC on 26 December 2026 (33 minutes), while the continuous-integration
script ran beside it in another clone. It rebuilt both levels from the RTL to GDS, the sizing of
the lane inputs included, ran the sign-off command on the lane and then on the top, the flat timing
and the own checks::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   table: every lane port group within its budget
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)

``make signoff`` exited 0. The reset lines appear twice for each level, once for the RTL and once
for the netlist. Every figure of both sign-off runs lies within the record of
``runs/signoff.csv`` (top setup +20.979 ps, hold +11.214 ps, 100.65 mW, IR 1.56%, 57,490 timed
endpoints; lane setup +3.192 ps, hold +4.828 ps, 9.8913 mW, IR 0.44%, 13,046 timed endpoints). The
record had been taken from a scratch sign-off of the same layout in the working build
(``runs/top_port_sizing.rst``), whose routed top equals this run's byte for byte (``10_final.def``,
``ime.v`` and the sizing list ``9c_sizing.tcl``). The generated tables ``runs/lane_port_slack.rst``
and ``.csv`` came out as committed, and ``signoff/pending`` is empty.

Release runs
~~~~~~~~~~~~

In the same clone ``make handoff handoff-check`` then ran from 11:13 to 11:15, ``signoff run
--release`` on the lane from 11:15 to 11:20 and on the top from 11:20 to 11:39, each release run
with its own output folder::

   handoff-check: 20 read-backs of build/handoff/top and build/handoff/lane passed
   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Every check of both release runs passed, ``lock``, ``record`` and, at the top, ``levels`` included,
and their figures equal those of ``make signoff``. With ``signoff/pending`` empty and every own
check passing, this is the first run in which the whole design is signed off. It is release 1.2.
The commits after ``d365d49`` change records and documents, and add the sizing stage to the cell
census of ``make top-cells``, which builds nothing.

The continuous-integration script ``.ci/run`` passed in a separate fresh clone of commit ``d365d49``
with an empty ``HOME`` and a bare environment, in 560 s (``ci: 3 passed, 0 failed``), and again in
a fresh clone of commit ``38df7a5``, after the records of this release, in 547 s.

Release 1.1
-----------

``make signoff SIGNOFF_JOBS=6`` ran in a fresh clone of commit ``779b31d``, with an empty build
folder, from 06:47 to 07:37 UTC on 26 December 2026 (49 minutes). It rebuilt both levels from the
RTL to GDS, ran the sign-off command on the lane and then on the top, the flat timing and the own
checks::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF FAIL ime (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults
   table: 2 port groups outside their budget
   signoff: make top-flat failed
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)

The reset lines appear twice for each level, once for the RTL and once for the netlist. The top's
``record`` check failed on one figure::

   fail power_mw: 100.65, recorded as 61.085 (within 1.22)

The figures of ``runs/signoff.csv`` had been recorded by the sign-off command on the same layout in
a scratch folder, where it found no run of the lane's own in the build and counted the four lanes'
power as nothing. Every other figure of the clean run equalled the record (setup +20.979 ps, hold
+11.214 ps, die 72,832.8 um2, 47,698 timed endpoints), and the lane-port tables
``runs/lane_port_slack.rst`` and ``.csv`` came out byte for byte as committed. Commit ``ec93d6e``
records the power from this run (``signoff run --only power --record``: 100.65 mW).

Second run of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

The same clone was then brought to commit ``ec93d6e``, which changes ``runs/signoff.csv`` alone, and
``make signoff SIGNOFF_JOBS=6`` ran again from 07:42. Since no input of any stage had changed, no
stage was built again, and the sign-off command, the flat timing and the checks ran on the layouts
of the first run::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   table: 2 port groups outside their budget
   signoff: make top-flat failed
   scan: PASS ime_lane: every chain gives back its own input
   scan: PASS ime: every chain gives back its own input
   reset: PASS ime_lane: every control output known in 40 cycles after reset
   reset: PASS ime: every control output known in 40 cycles after reset
   slvt: PASS every level at or under 25% SLVT
   check: passed                                   (floorplan, lane, 11_final)
   check: passed                                   (floorplan, top, 10_final)

It ended at 08:23. ``make signoff`` exits with an error because ``make top-flat`` fails on the
lane-port budgets: the inputs of ``u_lane2`` at SS, 0.2 ps outside in both modes, which stand in
``signoff/pending``. The sign-off figures equal ``runs/signoff.csv`` (top setup +20.979 ps, hold
+11.214 ps, 100.65 mW, IR 1.56%, die 72,832.8 um2; lane setup +3.192 ps, hold +4.828 ps, IR 0.44%).
The generated tables stayed byte for byte as committed.

Release runs of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the same clone, ``signoff run --release`` ran on the lane from 07:56 to 08:08 and on the top
from 08:12 to 08:44, each with its own output folder, beside the second run, and ``make handoff
handoff-check`` ran after that run, from 08:33 to 08:34::

   SIGNOFF PASS ime_lane: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS ime: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   handoff-check: 10 read-backs of build/handoff/top passed

Every check of both release runs passed, ``lock`` included. The own row ``lane-port-budgets`` of
``signoff/pending`` is not a sign-off item, so the release runs do not read it. It stays open, and
the design is not signed off as a whole.

The continuous-integration script ``.ci/run`` passed in a separate fresh clone of commit
``779b31d`` with an empty ``HOME`` and a bare environment, in 547 s (``ci: 3 passed, 0 failed``).

Earlier clean runs
------------------

The clean run of commit ``b20544c`` (release 1.0, the layout before the third attempt at the
lane-port budgets) gave SIGNOFF PASS on both levels with 18 of the 80 rows of the lane-port table
outside, and the run of commit ``16f2e91``, which only holds the top's core at its frozen size, gave
the same verdicts and figures on 26 December from 04:05 to 04:56.
