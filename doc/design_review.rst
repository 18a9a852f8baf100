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
