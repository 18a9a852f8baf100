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
