Design review
=============

The plan was reviewed against the requirements by working concrete cases
through it: transactions, limits, error and mode changes, and the budgets of
area, timing, pins and power. Each fault below was shown with a failing case,
and the specification carries its fix. A second set of cases (S1 to S5) was
worked through the specification later. The last column names the bench run,
model or flow run that covers each case. Bench runs are listed in the
testbench guide (``doc/testbench.rst``) and models in ``doc/models.rst``.

=====  ========  ====================================================  ====================================================  ==========================================
case   severity  failing case                                          fix                                                   covered by
=====  ========  ====================================================  ====================================================  ==========================================
R1     serious   Two WRITEs to one line in one seed epoch reuse all    The engine follows the reference construction: a      bench ``test=epoch``
                 five pads, so C1 ^ C2 = A ^ B, the tag difference     line is written once per seed epoch, seeds are
                 reveals H, and a replayed (C1, T1) reads back OK.     renewed outside the engine, and the new root load
                                                                       invalidates both caches. The specification states
                                                                       the precondition and that it is not detected.
R2     serious   Reads outstanding, then a CONFIG: credit return       READ_DATA spends no credit. A CONFIG waits at the     message model; bench ``test=config``
                 stops, READ_DATA waits behind the CONFIG, and the     head of the lookup queue and holds back only later
                 CONFIG waits for the reads. The link stops.           READ_ADDR, WRITE and CONFIG.
R3     serious   After an invalidation 64 ids each wait on a seed      A fetched line is written into the node-cache entry   walker model; bench ``test=walk``
                 miss, and a walker that needs a free line buffer      that it fills, valid only after verification, with
                 for its fetch finds none.                             one fetch in flight.
R4     serious   Before any root is loaded a line outside the region   The no-root and no-key rules apply only inside a      bench ``test=bypass``
                 is answered INTEGRITY, so the tree cannot be          loaded region. Before a region is loaded every line
                 written.                                              passes as BYPASS.
R5     serious   A READ_ADDR in the first cycle after reset loses its  Both senders hold zero credits after reset and start  message model; bench ``test=reset``
                 credit, and stale META_DATA after reset fills a       sending them ``CREDIT_START_CYCLES`` after it. A
                 reused entry.                                         message without a credit, in reset, or META_DATA
                                                                       with no fetch outstanding is dropped.
R6     serious   A WRITE on a busy read id is answered PROTOCOL on     No response is sent on a busy id. Misuse of a busy    bench ``test=errors``
                 that id, both sides free it, and the old read later   id is dropped, its credit returned and
                 answers OK with another line's data.                  ``irq_error`` set. PROTOCOL only on a free id.
R7     minor     A register bank behind a clock gate enabled by its    The clock gate wrapper holds the gate open while      bench ``test=reset`` from a random start;
                 own write strobe gets no edge in reset.               reset is asserted.                                    four-state reset run
R8     serious   With 84 um macros under the lane row, a cut east of   The three 84 um top macros stand at the east end,     top placement and global route, congestion
                 lane0 offers about 1,275 tracks against about 1,220   and only macros of 47 um or less under the lanes.     map and layout picture
                 wires.
R9     serious   The plan's SRAM area was low and did not say which    54% binds the outline, measured flat over both        own utilisation check on the placed design
                 level the 54% binds; at 54% the lane would not fit.   levels and all macros; the lane is sized for
                                                                       routing.
R10    serious   In a pair, slot B uses key r one cycle after slot A,  A key register for slot B and one for the next        bench ``test=workload``
                 so without registers the pair holds its lane 22       whitening key. The project writes a model of every
                 cycles (13.75 cycles a line). The kit's SRAM models   macro type.
                 OR their writes.
R11    minor     The hash port carried no key domain, and a walk       ``hash_*`` carries the domain; walks need domain-0    bench ``test=domains``
                 could run with domain 0 unloaded.                     keys, else INTEGRITY; MAC blocks carry a type field.
S1     serious   Tree tags with a fixed XORed pad: two versions of     A metadata tag is AES(domain-0 MAC key, {hash, type,  bench ``test=integrity`` (forged node)
                 one node give T ^ T' = d*H, so H and forged nodes     level, index})[63:0], so the pad depends on the
                 follow.                                               hash.
S2     serious   A read answered early (no keys) frees its id; the     Every read response waits for that id's READ_DATA.    message model; bench ``test=reuse``
                 late READ_DATA then matches the next transaction on
                 the reused id.
S3     serious   A walk during a seed renewal checks a rewritten node  The specification requires all region transactions    rule in the specification; no engine test
                 against the old root and fails a valid line.          to end before the first metadata rewrite and none to  (the rule binds the software that renews
                                                                       start until the root CONFIG is sent.                  seeds)
S4     serious   Reset trees of different depths lose initial          Each side sends its first credit at least             bench ``test=reset``
                 credits sent while the other is still in reset.       ``CREDIT_START_CYCLES`` after ``rst_n`` rises, and
                                                                       both resets clear before that.
S5     serious   META_DATA in consecutive cycles outruns the lanes'    One walk and one fetch at a time, the line held in a  walker model; bench ``test=errors``
                 hash and is lost from the ingress registers.          staging register, and data messages at least two
                                                                       cycles apart.
=====  ========  ====================================================  ====================================================  ==========================================

Configuration lock (release 1.4)
--------------------------------

The configuration-lock ECO was worked through the same way, on the specification's new section and
on the RTL patch, before its layout. Cases L1 to L4 are its faults. The bench runs named are those
of the testbench (testbench guide, section Configuration lock).

=====  ========  ====================================================  ====================================================  ==========================================
case   severity  failing case                                          fix                                                   covered by
=====  ========  ====================================================  ====================================================  ==========================================
L1     serious   With the lock set when a LOCK is applied, the LOCK's  The lock is set when the LOCK's answer is taken, so   bench ``test=config``; message
                 own answer is decoded locked and goes out PROTOCOL.   the LOCK is decoded unlocked from start to answer.    model (lock set at the answer)
L2     minor     A LOCK with ``data[0]`` = 0, as a known register,     A LOCK invalidates no cache, so that with             bench ``test=config`` (a later
                 invalidates both caches, although it must change      ``data[0]`` = 0 it changes nothing.                   ROUND_KEY and reads after a LOCK of 0)
                 nothing.
L3     serious   A refused CONFIG that invalidates the caches makes    A refused CONFIG decodes as an unknown register:      bench ``test=config`` (second
                 every page walk again, and one that writes a lane     no lane write, no valid flag, no invalidation.        read of a page hits after a refusal)
                 bank changes a key under a locked configuration.
L4     serious   The unknown-register test of the released bench       The patched bench sends 0x145 for an unknown          bench ``test=errors``
                 sends 0x144 with random data, which now may lock      register.
                 the engine and refuse the rest of the run.
=====  ========  ====================================================  ====================================================  ==========================================

Top clock tree (release 1.5)
----------------------------

The clock plan of release 1.5 (plan, section Clock) was worked through the same way, on the
requirements and the plan alone, before it was built. Cases C1 to C11 are its faults. Runs are
those of ``runs/runs.rst``, Release 1.5, and the stage reports of ``build/top/logs/7_cts.log``.

=====  ========  ====================================================  ====================================================  ==========================================
case   severity  failing case                                          fix                                                   covered by
=====  ========  ====================================================  ====================================================  ==========================================
C1     serious   The builder balances a lane pin by the latest         The tree is built against a copy of the lane's view   ``7_cts`` reports each lane's registers
                 insertion of its view (147 ps), so the lane's         whose clock tree paths are the midpoint of earliest   against the mean and stops beyond the
                 registers, at 126.2 ps on average, arrive 20.8 ps     and latest (``scripts/tree_view.py``).                bound; flat table at SS and FF
                 ahead of the top's and use most of the 30 ps bound.
C2     serious   A gate with 576 registers over 220 um needs a deep    Every gate is a sink of the one build, and the        ``7_cts`` reports every gate's registers
                 subtree, and gated registers would lag the ungated    builder balances gated branches against the rest.     against the mean at SS and FF
                 ones by the gate's delay.                             The stage reports each gate's group.
C3     serious   A 70 ps slew aim at SS meets the 60 ps bar at TT      The tree aims at 60 ps at SS, the bar itself, so      sign-off ``clock_slew_ps`` at TT; the
                 only for cell-driven slew; wire slew does not         that it meets the limit at the slow corner.           layout's slew report at SS
                 shrink at TT.
C4     major     Nothing checks the skew after the tree, and routing   The routed top's spread and each register's move      ``make top-clock-figures`` and
                 can move registers by more than the rules'            between the tree's estimate and extraction are        ``top-clock-correlation``; sign-off
                 estimate error.                                       measured, and sign-off holds the port registers.      ``port_skew`` and ``clock_skew``
C5     major     A 30 ps window bounds a register's distance from      The plan gives the window as the bound of the build,  sign-off ``port_skew`` (at most 20 ps
                 the mean to 15 ps only if the mean is centred, and    gives the functional port-register skew a target of   aimed, 44.4 ps limit); flat table
                 the derivation leaves out OCV on unshared clock       its own and counts the 5% OCV on the unshared path.
                 paths.
C6     major     The mean is defined over the top's registers in the   One definition: the mean of the top's registers at    ``7_cts`` mean against
                 constraints and over both levels in the skew          each corner (``mean_clock_arrival``), which the       ``mean_clock_arrival``; hand-off
                 section.                                              lanes meet through C1.                                read-back
C7     major     The tree is balanced at SS, but wire delay does not   The stage reports the window at FF too, and the flat  ``7_cts`` at FF; flat table hold at FF
                 scale with the corner, so FF skew can differ.         table judges hold at FF.
C8     minor     The lane pins see different slews, so their real      The stage reports each pin's slew with the lane's     ``7_cts`` lane lines; flat table rows
                 insertions differ from the view's.                    arrival; the flat table measures the lanes' own       per lane
                                                                       registers.
C9     minor     Restitching in leaf order cannot keep every shift     Shift paths that still cross leaves get hold repair;  scan shift simulation; sign-off hold in
                 path within one leaf (at least 159 leaves, 36         the chain ends stay port registers under sign-off.    shift; hold census
                 chains).
C10    minor     A gate moved to its registers lengthens its enable    The stage reports setup at every gate's enable after  ``7_cts`` enable lines; sign-off setup
                 wire by up to 130 um.                                 repair.
C11    minor     The gate table places a bank gate inside the lane     The table gives the middle of the registers, which    plan text
                 row, and the branch point and the east branch's       legalising moves; the branch table is taken from the
                 gates disagree with the floorplan.                    built tree.
=====  ========  ====================================================  ====================================================  ==========================================

Spare cells and the error-interrupt clear (release 1.6)
-------------------------------------------------------

The plan's section Spare cells was reviewed with the requirements and the change request for
IRQ_CLEAR alone. The cases worked through were the change's own gates mapped onto a cluster, a new
state bit where the nearest spare flop is taken, a spare on the ``irq_error`` path, the share, the
tie nets, equivalence, scan and power. The review wrote the change at gate level as 19 to 21 cells
(a 13-input decode of 0x145 and the clear with set winning). Everything else it checked was found
sound: the counts, the cluster width, the tie load of 16.4 fF of pins, the clock and scan plan, the
base's equivalence with ``scan_en`` held at 0, and the spares' power (about 5 uW of leakage, at most
0.2 mW at the spare flops' clock pins).

======  ========  ====================================================  ====================================================  ==========================================
case    severity  failing case                                          fix                                                   covered by
======  ========  ====================================================  ====================================================  ==========================================
S16-1   serious   The decode of 0x145 needs six NOR-type gates and the  None to the mix of this base, whose functions the     ECO record, spares taken by type
                  change 19 to 21 cells, but a cluster offers two       plan fixes. The change takes as many clusters as it   (``runs/eco_irqclear.rst``)
                  NOR-type gates among five usable cells, so the        needs, the nearest free spare of each type, and the
                  change spans four or five clusters.                   patch is synthesised from the spares' functions so
                                                                        that it maps one gate to one spare.
S16-2   serious   The reach counts one round trip to the nearest        The reach is a placement aim. Every change is timed   sign-off of ``ime-irqclear`` (setup at
                  cluster, while a change that spans clusters 28 um     by sign-off on its own routed and extracted           SS); the changed paths' slack before and
                  apart spends about 64 ps for each.                    database, and the record gives the changed paths'     after in the ECO record
                                                                        slack before and after.
S16-3   major     The 1.15 ps/um slope holds for the driving gate       The slope was measured with the timer through the     plan, section Spare cells; ECO sign-off
                  alone, while the slower edge also slows the           driving gate and its load gate, so the receiver's
                  receiving gate.                                       slower input is in it; wire resistance is not. The
                                                                        plan says so, and the ECO's own timing decides.
S16-4   major     A new state bit beside a register whose nearest       None in this base. The mapping refuses an added       open; no change of release 1.6 needs a
                  spare flop is taken needs one 28 um away, and no      register, so a change that needs one stops with a     flop
                  rule bounds the second flop.                          message. Taking a spare flop is untried.
S16-5   major     A spare on the ``irq_error`` clear path adds a gate   ``irq_error`` keeps its own register; the change      ECO sign-off setup at
                  and its detour to a path that already carries the     rewires only its ``D`` side, so the output path to    ``u_egress.irq_error``; ECO record
                  new decode.                                           the north pin is unchanged.
S16-6   major     A spare flop has no reset pin and only ``QN``, so a   A state bit taken from a spare flop needs its reset   open with S16-4
                  new state bit without a reset term stays unknown      term from spare gates; the plan says so. No change
                  after reset.                                          of this release takes a flop.
S16-7   major     The top's clusters were 2.07% of its cells at the     The stage stops above 2% of its own cells, and its    ``6b_spares`` log; floorplan check on the
                  stage, over the 2% of the specification.              candidates stand on a 3.5 um grid, which took the     routed top
                                                                        top from 111 to 109 clusters (1.98%).
S16-8   minor     ``TIELOx1`` has no load limit in the kit's Liberty,   The floorplan check holds each tie net to the 15      floorplan check, both levels
                  so nothing checks the tie nets.                       inputs of its cluster.
S16-9   minor     The reach is measured to a cluster's centre, while    Accepted: a cluster spans 5.3 um, so a cell stands    none
                  its cells spread over 5.3 um.                         at most 2.7 um past the centre, inside the 17 um
                                                                        that the 40 ps allow.
S16-10  minor     A cluster has no logic one, and a gate whose output   A gate counts as taken once its output has a load,    floorplan check on the ECO's layout
                  serves while its inputs stay tied is not counted as   and a NAND2 with both inputs tied gives a one.
                  taken.
S16-11  minor     A taken spare flop needs a name and polarity mapping  Open with S16-4. The scan claim is held to the shift  open
                  for the equivalence proof, and the scan tests stay    test.
                  as they were only for shift.
======  ========  ====================================================  ====================================================  ==========================================
