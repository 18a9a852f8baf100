Testbench guide
===============

The top-level testbench ``ime_tb`` drives the engine as its memory controller
would and checks every response against a reference model written from the
specification. The design stands once, as ``dut``, and the testbench reads
only its ports.

Structure
---------

============================  ================================================================
file                          contents
============================  ================================================================
``tb/ime_ref_pkg.sv``         reference model: AES-128, GF(2^64) hash, block formats, data and
                              metadata tags, tree builder, configuration state, expected
                              responses
``tb/ime_link_if.sv``         the engine's pins and the edge count
``tb/ime_bench_pkg.sv``       controller model, DRAM model, monitor and the runs
``tb/ime_tb.sv``              clock, the engine and the bench
============================  ================================================================

At the start of every run the reference model encrypts the FIPS-197 appendix
C.1 example and checks the hash algebra: the four lane partials and a Horner
evaluation must both equal the line hash. A run stops with ``BENCH FAIL`` if
either check fails.

The controller model holds zero request credits after reset and counts the
engine's ``req_credit`` pulses. It sends READ_ADDR, WRITE and CONFIG in order
and only with a credit, keeps data messages (READ_DATA, WRITE, META_DATA,
CONFIG) at least two cycles apart, and sends READ_DATA some DRAM latency after
READ_ADDR (20 to 40 cycles unless a run sets it). Its metadata queue has four
entries. It sends their credits on ``meta_credit`` from ``CREDIT_START_CYCLES``
after reset, answers each fetch with META_DATA on the fetch's id after 10 to
40 cycles, and returns the credit once the META_DATA has been sent. A run can
hold the credits back for a while, as a controller whose metadata queue stays
full would. Fields
that a message does not use, and every field while ``req_valid`` is low,
carry random values.

The DRAM model holds the protected lines (ciphertext and tag) and the tree.
The reference model builds the tree from page seeds and writes its seed lines
and nodes into DRAM. A line that has never been written is created on its
first read, encrypted under the current seeds. Every OK or BYPASS write
response is written back, as the controller would.

The expected response of a transaction is computed when it is sent, from the
configuration that the CONFIGs sent before it have set. A read inside a loaded
region is expected OK only if the root and the keys of domain 0 and of its own
domain are loaded, the page lies under the root's eight children, every tree
line on its path in DRAM equals the line that was built, and the READ_DATA tag
matches. Runs that alter the tree in DRAM always send a CONFIG before the next
region read, so that no stale cache entry can hide the change.

Checks
------

These hold in every run:

- A response on a free id fails, and so does a read response in or before the
  cycle of its READ_DATA.
- Status, data and tag must equal the reference model's.
- The controller never holds more than ``REQ_CREDITS`` credits, and no credit
  pulse comes before ``CREDIT_START_CYCLES`` cycles after ``rst_n`` rises.
  Whenever the link is quiet the controller must hold all ``REQ_CREDITS``.
- A fetch without a metadata credit, a second fetch while one is outstanding,
  and a fetch of a line that is not in the tree all fail.
- ``irq_error`` must not stay set for three cycles without a cause. Whenever
  the link is quiet it must equal the bench's expectation, which is set by
  every dropped message and every INTEGRITY or PROTOCOL response and cleared
  by every CONFIG answered OK.
- From the second edge after ``rst_n`` is sampled low, ``req_credit``,
  ``rsp_valid``, ``meta_valid`` and ``irq_error`` must be low. Once a reset
  has acted, none of them may be unknown.
- A watchdog ends the run after 80,000 cycles, and every wait for an answer
  gives up after 6,000.

Some runs add bounds of their own. The workload run fails above 14 cycles a
line, the throughput that the specification gives with metadata cached, and
the latency run fails above a pad latency of 30 cycles. The walk run fails if
the engine stops fetching while it still holds a metadata credit, or fetches
once it has spent them all.

Runs
----

Each run prints its progress and ends with ``BENCH PASS`` as its last line, or
prints ``BENCH FAIL`` lines and calls ``$error``. The case column names the
finding of the design review (``doc/design_review.rst``) that the run covers.

====================================================  ==========  ===========================================================  ==========
plusargs                                              cycles      what it checks                                               case
====================================================  ==========  ===========================================================  ==========
``+test=workload``                                    4,800       200 reads and writes in domains 0, 1 and 2 over 64 cached    R10
                                                                  pages. Prints ``FIGURE cycles_per_line``, the cycles from
                                                                  the first to the last response over 199, and fails above
                                                                  14. A lane that is never freed again, or MAC blocks of
                                                                  two lines that stop sharing a pass, bring it above 15.
``+test=latency``                                     4,100       eight reads, each alone with READ_DATA two cycles after      budget
                                                                  READ_ADDR. Prints ``FIGURE pad_latency_cycles``, the worst
                                                                  response cycle less the READ_ADDR cycle less
                                                                  ``PAD_TO_RESPONSE_CYCLES``, and fails above 30. Then
                                                                  bursts against the tag queue (section Configuration
                                                                  lock).
``+test=bypass``                                      5,200       reads and writes before any configuration, a region          R4
                                                                  without a root (INTEGRITY inside, BYPASS outside, both
                                                                  edges of the region), the root loaded, a REGION with
                                                                  limit not above base. Every id carries a BYPASS read
                                                                  and write before the configuration and an INTEGRITY
                                                                  read and write without the root.
``+test=walk``                                        8,500       cold walks at 0, 1, 2 and 4 levels with the exact fetch      R3
                                                                  order and ``meta_id``, seed-line hits, two walks under
                                                                  one level-1 node, pages past the root's children, the
                                                                  last line under the root and the first line past it
                                                                  (0 and 1 levels, the 1-level tree on 264 pages), 64 ids
                                                                  on 64 cold pages after an invalidation (each tree line
                                                                  fetched once), and pages and tree lines that share
                                                                  cache sets. After a second invalidation seed line 0 is
                                                                  cached first, then the pages whose tree lines lie one
                                                                  node-cache set bit away from it (pages 4 to 256, exact
                                                                  fetches), and page 1 must then find seed line 0 in the
                                                                  node cache with no fetch. On the 4-level tree a cold
                                                                  walk of five fetches runs with the credits held back.
                                                                  The engine must make exactly four fetches, wait 300
                                                                  cycles without a fifth, and finish the walk once the
                                                                  credits return.
``+test=config``                                      9,400       a CONFIG behind three reads that wait for data, one of       R2, L1 to L3
                                                                  them walking, while the controller holds no credits. The
                                                                  CONFIG must be answered after those reads, and the later
                                                                  requests must see its new key mask. Then the lock's steps
                                                                  (section Configuration lock).
``+test=epoch``                                       2,800       writes in one seed epoch, new seeds, the tree rewritten as   R1
                                                                  BYPASS writes and a new root. The same plaintext gives
                                                                  new ciphertext, and replayed old lines are INTEGRITY.
``+test=integrity``                                   5,100       flipped ciphertext and tag bits, a tampered seed line,       S1
                                                                  level-1 and level-2 node, and a node forged from two
                                                                  versions as against a linear tag.
``+test=errors``                                      5,100       every misuse of the outcome table: no credit, busy ids,      R6, S5, L4
                                                                  READ_DATA on a write, a CONFIG, a read with data and a
                                                                  free id (then on every free id at the full rate),
                                                                  META_DATA with no fetch, with the wrong id and
                                                                  one cycle after READ_DATA, data messages one cycle apart,
                                                                  unknown registers. Opcodes 0, 6 and 7 are sent one at a
                                                                  time with ``irq_error`` clear, and each must set it
                                                                  within 12 cycles. Opcode 0 on the id of a waiting read
                                                                  must leave that read to finish OK.
``+test=domains``                                     3,900       keys in domains 0, 1, 3, 5, 6 and 7, with the region and     R11
                                                                  the tree at the top of the address space (every address
                                                                  bit from 15 to 45 set). The hash powers are
                                                                  written first, in the order H^5, H^2, H^7, H^4, H^1, H^6,
                                                                  H^3, H^8, each power for all six domains in turn, with a
                                                                  BYPASS read or write after every power. A power written
                                                                  early must survive the later writes of the same lane
                                                                  and digit. The round keys follow, so the last write on
                                                                  every lane's configuration port is a round key, which the
                                                                  lane must not write again while the traffic reads its
                                                                  keys. Then traffic in all eight domains (2 and 4 without
                                                                  keys) around a walk, and domain 0 unloaded and loaded
                                                                  again.
``+test=reuse``                                       7,000       reads in a domain without keys answered INTEGRITY only       S2
                                                                  after their READ_DATA, each id reused in the cycle after
                                                                  its response. Then every id in turn is reused in the
                                                                  cycle after its own response, with no other response
                                                                  between.
``+test=reset +seed=1``                               11,900      minimum reset from the power-up state, reset in              R5, S4
                                                                  mid-traffic with a fetch outstanding, a READ_ADDR in the
                                                                  first cycle after reset, stale META_DATA, traffic after
                                                                  reset, resets 6, 15 and 24 cycles into a burst of twelve
                                                                  writes that keeps every lane busy (each followed by
                                                                  protected traffic), and resets at eight cycles of one
                                                                  transfer.
``+test=reset +seed=2 +verilator+rand+reset+2``       11,900      the same from a random start state                           R7
====================================================  ==========  ===========================================================  ==========

The bench reads ``+period_ns`` for its clock (0.8888 ns when absent) and
``+seed`` for its own random generator, which is independent of the
simulator's.

How to run
----------

Build once with Verilator from the repository root, then run each set of
plusargs::

    verilator --binary --timing -Wno-fatal --top-module ime_tb -Mdir build/tb/obj \
        rtl/ime_pkg.sv <design files> rtl/models/*.sv \
        tb/ime_ref_pkg.sv tb/ime_link_if.sv tb/ime_bench_pkg.sv tb/ime_tb.sv
    build/tb/obj/Vime_tb +test=workload +period_ns=0.8888

The design files are those listed under ``files`` in ``design.json``. All
twelve runs take about two seconds together after a build of about 20 seconds.
The four-state simulator runs the same sources and plusargs, and its runs
start from unknown state. ``make bench-digit`` (in CI) runs all twelve in it on
a top built from a copy of the package with ``HASH_DIGIT_BITS`` = 32
(``BENCH_DIGIT``), where every lane takes a hash block only every four cycles
and gives its partial six cycles after it.

Readings of the specification
-----------------------------

Where the specification leaves a choice, the bench takes the following
reading:

- Cycles are counted at the edges that sample the pins. The first credit of
  either side may be sampled ``CREDIT_START_CYCLES`` edges after the first edge
  that samples ``rst_n`` high, and not earlier.
- A message in the first cycle after reset may be dropped either as a message
  in reset or as one without a credit, so ``irq_error`` is not judged until
  the next CONFIG.
- ``irq_error`` may rise before the INTEGRITY or PROTOCOL response that causes
  it.

Not covered
-----------

The bench does not check scan, the lane ports on their own, or the lane pass
timing beyond what throughput and pad latency show. Pages in one seed-cache
set and tree lines in one node-cache set are checked by their responses only,
not by the order of their fetches. Nor does the bench check whether a CONFIG
answered PROTOCOL invalidates the caches. A second write of one line in one seed epoch is not
detected by the engine and is not tested. Gate-level runs use the same runs
and are set up by the sign-off configuration.

Faults that the pins cannot show
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mutant check of the sign-off leaves a few changes of the RTL that alter
no response, fetch, credit or ``irq_error`` under any traffic that the
specification allows. No run can catch them, and you should not expect one
to:

- The clock gate of a high-digit hash power that loads whenever its kind and
  domain are on the lane's configuration port, without ``cfg_valid``. Each
  lane has its own configuration bank, which holds the last value written to
  that lane, so the extra loads write again the value that the register
  already holds. Only the contents left by a reset differ, and the powers must
  be written again after reset. While the four lanes shared one bank, the same
  fault took another lane's power, and the domains run caught it.
- Lane 3 with its reset register stuck high. A pass that is under way at reset
  ends at most 22 cycles after ``rst_n`` falls. The next lane job needs a
  credit, which comes 16 cycles after ``rst_n`` rises, and a full configuration
  first, so it never meets that pass, and no transaction is left to take the
  late pad. The lane's gated registers are then not cleared in reset, which
  changes only hash powers that must be written again.
- The operand clock gate of a lane's hash unit not held open in reset. The
  operand registers are loaded by every hash block before they are used.
- A hash clock gate whose scan enable is inverted. With ``scan_en`` low the
  gate stays open, and the digit register behind it is loaded one cycle ahead
  of every use, so the extra loads are never seen. With ``scan_en`` high every
  gate is open and the chains are stitched in the layout, so the function at
  the pins is not defined. Only a scan test of the netlist can find this
  fault.
- The scan enable of the digit register's clock gate in a lane's hash unit
  stuck high. In function the gate stays open, as in the case above, and the
  extra loads are overwritten before any product uses them. With ``scan_en``
  high every gate is open anyway, so the fault and the design behave alike in
  both modes.
- An inverted term of the lane's hash multiplier (bit 33 of the operand ANDed
  with bit 35 of the digit). The inversion sits after the AND, so it adds the
  constant x^68 to every product, whatever the data. With 64-bit digits a
  partial is the sum of exactly two products, the first held in the
  accumulator and the second added to it in the next cycle, so the constant
  is added twice and cancels. Random data cannot show it. A fault on a
  multiplier input depends on the data, and the runs with protected traffic
  catch it.
- The step count of a lane's hash unit set to 1 instead of 0 at the end of a
  pass, and held there while the unit is idle. Every hash block clears it, and
  while the unit is idle the count reaches only registers that do not load,
  because their enables also need the unit busy or a hash block present.
- Slot B's step count taken as zero at step 8 where the lane decides to load
  its shared-key register. The load is lost only if slot A is at an even step
  in that cycle. The top sends a slot B job exactly one cycle after the slot A
  job of its pass, and the next slot A job at least 20 cycles after the last,
  so slot A is at step 9 whenever slot B is at step 8.
- The walker's fetch id register loaded while the walker waits for a metadata
  credit. The fetch itself still waits (the credit drought in the walk run
  checks that), and only ``meta_id`` changes early, while ``meta_valid`` is
  low. The specification does not define ``meta_id`` outside a fetch, so the
  bench does not judge it.

The survivors of draws other than CI's, and what answers each, are listed in
section Mutants of other draws.

Configuration lock
------------------

The tests of the configuration lock (register LOCK, 0x144; specification,
section Configuration lock) run in ``+test=config`` after the CONFIG under
traffic, so the twelve runs of ``design.json`` are the same as before the
lock. Release 1.4 added them, with the lock, as a patch of the testbench, and
``tb/`` now holds them.

Reference model. ``apply_config`` knows LOCK (numbered 0x144 in
``ime_ref_pkg`` itself, not taken from the design's package). A LOCK with
``data[0]`` = 1 sets the lock, one with ``data[0]`` = 0 changes nothing; both
are OK. While the lock is set every CONFIG but ROOT is answered PROTOCOL and
changes nothing. Reset clears the lock with the rest of the model. ROUND_KEY
and HASH_POWER writes go into the model's keys (a round-0 write also derives
round key 1, as the lane does), so that a key write that the engine takes, or
a refused one that it takes by mistake, changes the lines that are expected.

Unknown register. The errors run sends 0x145, the first number past the
registers, as its unknown register. 0x144 is LOCK, answered OK, and a random
value could lock the engine.

The lock's steps of the config run (about 10,100 cycles in all, against 1,600
without them):

=======================================  ======================================================================
step                                     checks
=======================================  ======================================================================
LOCK with ``data[0]`` = 0                answered OK. A LOCK number with ``req_addr[45:12]`` not zero is
                                         answered PROTOCOL. A ROUND_KEY after them (a new round 5 of domain
                                         1's data key) is answered OK and clears ``irq_error``, and four reads
                                         then decrypt with the new round key. The old key is then written
                                         back.
LOCK under traffic                       a LOCK behind three reads that wait for their READ_DATA, one of them
                                         walking, and ten later requests, until the controller holds no
                                         credits. The LOCK must wait for those reads, be answered OK after
                                         them and before the later requests.
refusals while locked                    ten rounds, one for each refused CONFIG: ROUND_KEY (domain 1 data
                                         round 5, domain 1 MAC round 0, domain 0 MAC round 10), HASH_POWER
                                         (H^3 of domain 1, H^8 of domain 0), KEY_VALID (0x04), REGION (pages
                                         16 to 47), TREE (two levels at other bases), LOCK with ``data[0]`` =
                                         1 and with ``data[0]`` = 0, each with values that would break the
                                         traffic if taken. A round is: ROOT, a read of page 1, the refused
                                         CONFIG, a second read and a write on page 1, a read on another seed
                                         line and one outside the region. ROOT must be answered OK with
                                         ``irq_error`` clear at its response (it clears the error of the
                                         round before). The refused CONFIG must be answered PROTOCOL with
                                         ``irq_error`` set at its response, and ``irq_error`` must still be
                                         set when the link is quiet. The reads and the write must match the
                                         model, whose keys, powers, key mask, region and tree are unchanged
                                         (page 1 OK, not BYPASS; the line outside the region BYPASS). The
                                         fetches must be exactly the path of page 1 from the top, because the
                                         ROOT invalidated both caches although page 1 was cached, then the
                                         seed line of the other page alone: the refused CONFIG invalidated
                                         nothing, the second read of page 1 hits, and the walk of the other
                                         page finds the level-1 node cached and reads the tree bases and
                                         domain 0's keys as they were.
reset                                    reset for ``RESET_MIN_CYCLES`` while locked. A ROUND_KEY queued
                                         before the first credit goes out in the edge after it, 17 edges
                                         after ``rst_n`` rises, the earliest the link allows, and must be
                                         answered OK. The whole configuration is then written again, all of
                                         it answered OK, except that round key, which reads of domain 1
                                         then show in use.
reset right after a LOCK                 a LOCK alone as the last CONFIG, then the same reset steps.
LOCK and ROUND_KEY two cycles apart      as close as the link allows for two data messages: the LOCK is
                                         answered OK and the ROUND_KEY behind it PROTOCOL, and six reads
                                         show the old round key still in use.
=======================================  ======================================================================

A CONFIG refused by the lock is therefore checked not to invalidate the
caches (``Not covered`` above still holds for a CONFIG to an unknown
register).

The latency run has a step after its figure (about 4,100 cycles in all,
against 1,500), for a mutant of the pad buffer's tag queue that no run of
release 1.3 reached (``ime_pad_buffer.sv`` line 276, the write of a tag into an
entry past the head while the SRAM port is busy): seventeen times, eight reads
and then their READ_DATA one every two cycles, started 24, 28, ... 88 cycles
after the reads were queued, so that the burst meets their MAC pads at every
phase. Every read must be OK.

Figures
~~~~~~~

The function checks of the sign-off command on the RTL of release 1.7 (``make
ci-function``, and the same checks in the release run of ``runs/make_signoff.rst``) gave:

=============  ==============================================================================
check          result
=============  ==============================================================================
bench          15 of 15, cycles per line 12.74, pad latency 29
coverage       lines 100% (901 of 901), branches 99.2% (360 of 363). The three missed are
               the tree-level clamp in ``ime_config`` (line 251) and one branch each in
               ``ime_egress`` (line 64) and ``ime_walker`` (line 240).
mutants        27 of 30 caught (one set aside), 18 of 20 in control logic. The survivors are
               the five of the list above. The tag-queue mutant (number 90) is caught by the
               latency run, and mutant 10, in the ``known`` term of the decode (line 96), by the
               epoch run.
=============  ==============================================================================

The following checks were made on the patched copies of release 1.4, which
release 1.5 folded into ``rtl/`` and ``tb/``, and have not been repeated on the
later RTL. To draw mutants again, run ``signoff run signoff/ime.toml --only mutants --seed N``
with an ``--out`` folder of its own.

- The draw of seed 3 on the final patches passed both bars and caught mutant
  96 (``lock_request`` inverted in ``pop && lock_request``, line 261). Two of
  its survivors lie in ``ime_config`` lines that the lock did not change: the
  constant 3 of ``tree_span`` (line 256) and the condition of the
  ``tree_limit`` update (line 257), which no run of release 1.5 told apart
  at the pins. Release 1.6 catches the first in the walk run, and the second
  stays open (section Mutants of other draws).

The checks below were made in release 1.4 with an earlier version of the
patches, in which an applied LOCK still invalidated both caches. Line numbers after line 114 of that patch lie
one lower than in the final one.

- Mutants with other draws, to put mutants into the lock's logic. Every one that
  falls there is caught: seed 3, number 96 (``lock_request`` inverted in
  ``pop && lock_request``, which then locks at every answer; every run
  fails); seed 4, number 104 (``low_page`` stuck at 0 in ``is_lock``, no
  LOCK ever known; the config run fails); seed 5, number 29 (the reset
  branch of the lock's registers, the lock never set; the config run
  fails); seed 6, numbers 0 and 91 (``is_hash_power``'s number compare
  stuck at 1, and ``!locked`` inverted in ``is_key_valid``; every run
  fails). Seed 2 draws none there. The bars: seed 2, 24 of 30 (below the
  bar of 26) and 20 of 20; seed 3, 26 and 17; seed 4, 26 and 15; seed 5, 26
  and 15; seed 6, 27 and 15. Their survivors all lie in logic that the lock
  does not touch (dispatch pairing, the transaction table's release, walker
  and seed-cache details, the hash datapath, the tree limit and the drain
  condition in ``ime_config``) and are left open.
- The lock's tests on the RTL of release 1.3, without the lock (a copy with
  its own ``design.json``): the config run fails, first at the LOCK with
  ``data[0]`` = 0 (``status PROTOCOL, expected OK``), and stops after 20
  failures. The other eleven runs pass.
- Hand-made changes of the lock's RTL, run in the config run: 16 of 18 caught
  (``data[0]`` ignored or inverted or taken from bit 1, the lock's reset lost,
  the lock never set or set before the answer or at every answer, each
  ``!locked`` term removed, LOCK left out of ``known``, ROOT locked too,
  LOCK decoded on a high page). The two left cannot change the pins:
  ``lock_request``'s reset lost (every APPLY writes it before the pop that
  reads it), and ``pop`` replaced with the response being offered (while a
  CONFIG is answered the datapath is paused, so no completion can hold the
  answer back).

Mutants of other draws
----------------------

The sign-off command draws its mutants from the text of each expression, so
the draw of CI stays the same until the RTL changes. Release 1.6 drew five more
on the RTL of release 1.5, with ``--seed`` 2 to 6, and answered every survivor
with a sharper run or a proof that it cannot change an output. To repeat a
draw, run::

    signoff run signoff/ime.toml --only mutants --seed N -j 4 --out build/signoff/mut_sN

Seeds 2 to 5 were first drawn on the bench of release 1.5 and seed 6 on the
bench of commit ``4c77a03``, which already held the first new steps. Each
seed was then drawn again on the final bench, and the last column gives that
verdict, or "proved" for a survivor whose proof ``make mutant-proofs`` passes
(section Proofs on one unit below). The place is the file and line that
``mutants.csv`` names, and the letters in the test column point to the
proofs and reasons below the table. Draws of seeds 3 and 4 on the RTL of
release 1.6 left the same survivors as the table. The draws were not made
again on the RTL of release 1.7, whose hash-interval mend and IRQ_CLEAR
change lines of ``ime_datapath``, ``ime_lane_hash``, ``ime_config`` and
``ime_egress``.

=====  ======  ==========================  ==============================================  ======================================================  ===========
seed   number  place                       change                                          test or proof                                           after
=====  ======  ==========================  ==============================================  ======================================================  ===========
2      3       ``ime_lane_hash.sv:71``     bit 34 of a reduction step inverted             proof A                                                 proved
                                           (``u_lane2``)
2      4       ``ime_transactions.sv:73``  status of id 34 written OK in every cycle       bypass: every id with BYPASS and INTEGRITY answers      caught
2      6       ``ime_walker.sv:129``       bit 36 of the walker's seed line stuck at 0     proof B                                                 proved
2      10      ``ime_seed_cache.sv:75``    bit 0 of the registered read set stuck at 1     reason C (no answer)                                    survives
2      13      ``ime_config.sv:229``       bit 6 of ``tree_limit`` stuck at 1              walk: first line past the root, 0 and 1 levels          caught
2      28      ``ime_transactions.sv:84``  ``padm`` of one id deaf to its release          proof D                                                 proved
3      8       ``ime_walker.sv:123``       bit 4 of the node-cache set stuck at 1          walk: tree lines one set bit from seed line 0           caught
3      12      ``ime_clock_gate.sv:13``    gate of lane 3's configuration bank open        proof E                                                 proved
3      13      ``ime_config.sv:256``       ``3 * tree_levels`` read as ``2 *``             walk: last line under the root, 1-level tree            caught
3      28      ``ime_dispatch.sv:225``     counter pair 0 sent on a seed miss              reason F                                                survives
3      90      ``ime_config.sv:257``       ``tree_limit`` loaded in every cycle but the    reason G (no answer)                                    survives
                                           one of a REGION or TREE
3      103     ``ime_transactions.sv:88``  domain of id 32 kept on READ_DATA on a free id  proof H                                                 proved
3      104     ``ime_lane_hash.sv:130``    step count of ``u_lane2``'s hash not reset      reason I (no answer within 3,600 s)                     survives
4      0       ``ime_walker.sv:199``       walker index reloaded in every state            proof J                                                 proved
4      1       ``ime_dispatch.sv:241``     partner's domain read from an empty source      workload in domains 0, 1 and 2                          caught
                                           when the lane's hold is chosen
4      14      ``ime_sram_256x256.sv:11``  address bit 2 of the node-cache data stuck at   walk: seed line 0 found again in the node cache         caught
                                           1
4      17      ``ime_clock_gate.sv:13``    ``u_lane2``'s hash digit gate open outside      proof A                                                 proved
                                           reset and shut in it
4      94      ``ime_dispatch.sv:239``     partner MAC sent as slot B on a seed miss       reason F                                                survives
4      103     ``ime_lane_hash.sv:86``     a power register of ``u_lane0`` loaded without  reason K                                                survives
                                           ``cfg_valid`` instead of with it
4      105     ``ime_ingress.sv:153``      messages not masked by the registered reset     proof L                                                 proved
4      108     ``ime_dispatch.sv:239``     ``!partner_new`` inverted for slot B            reason F                                                survives
4      109     ``ime_config.sv:68``        ``dispatch_idle`` left out of the drain         reason M                                                survives
5      2       ``ime_lane_hash.sv:61``     a multiplier term of ``u_lane0`` inverted       proof A                                                 proved
5      15      ``ime_pad_buffer.sv:271``   a tag pushed into a full queue while one is     reason N                                                survives
                                           written is lost
5      22      ``ime.sv:593``              bit 54 of lane 1's job block (address bit 38)   domains: region and tree at the top of the address      caught
                                           stuck at 0                                      space
5      23      ``ime_sram_256x34.sv:11``   bit 30 of a seed-cache tag (page bit 38) stuck  reason B                                                survives
                                           at 0
5      93      ``ime_dispatch.sv:239``     ``partner_new`` stuck at 0 for slot B           reason F                                                survives
5      97      ``ime_walker.sv:149``       walker id never loaded                          walk: ``meta_id`` of single walks                       caught
5      98      ``ime_dispatch.sv:124``     one source never taken as the first MAC         reason O                                                survives
5      100     ``ime_dispatch.sv:239``     slot B flag of a MAC pass stuck at 0 in one     reason O                                                survives
                                           lane's logic
5      102     ``ime_dispatch.sv:219``     ``lane_start[3]`` inverted in the partner       reason O                                                survives
                                           gate's enable
5      109     ``ime_transactions.sv:84``  busy of one id cleared while its release id     reuse: every id reused in the cycle after its response  caught
                                           is held
6      14      ``ime_pad_buffer.sv:191``   metadata pad from lane 1 not loaded             reason P                                                survives
6      15      ``ime_region.sv:32``        bit 16 of the lookup's seed line stuck at 0     reason B (no answer)                                    survives
6      32      ``ime_dispatch.sv:239``     slot B sent for a MAC pass whose partner        reason F                                                survives
                                           missed
6      90      ``ime_dispatch.sv:330``     lane freed one cycle late                       reason O                                                survives
6      104     ``ime_dispatch.sv:197``     ``partner_new`` stuck at 0                      reason F                                                survives
6      108     ``ime_dispatch.sv:220``     ``go_meta`` lost for one lane                   reason P                                                survives
6      109     ``ime_dispatch.sv:153``     counter pair 1 always placed first              reason O                                                survives
=====  ======  ==========================  ==============================================  ======================================================  ===========

The draws before and after, caught of 30 over all modules and of 20 in
control logic (the bars are 26 and 14):

=====  ===============  ===============
seed   first draw       final bench
=====  ===============  ===============
2      24, 20           26, 20
3      26, 17           28, 17
4      26, 15           28, 15
5      26, 14           27, 16
6      27, 16           27, 16    
=====  ===============  ===============

Proofs on one unit
~~~~~~~~~~~~~~~~~~

A survivor whose change stays inside one unit can be proved harmless by the
equivalence checker on that unit alone. To run every such proof, run::

    make -j 2 mutant-proofs THREADS=2

Each job copies the RTL file that the mutant changes into
``build/mutants/NAME``, applies ``tests/mutants/NAME.patch`` to the copy, and
synthesizes the unit inside its wrapper from it. The netlist is first proved
equal to the mutant's own RTL, so that what follows speaks of the mutant and
not of synthesis. It is then compared with the same wrapper built from the
unchanged RTL. The comparison starts from any state, holds ``rst_n`` low for
two cycles and ``scan_en`` at 0, and leaves every register free, so the two
sides may keep their state in different registers as long as the outputs
agree. After those two cycles ``rst_n`` is an input like any other, so the
proof also covers every later reset, of any length unless the wrapper holds
it longer. A proof passes only when the checker answers equivalent (exit 0).
A difference, no answer within the budget (exit 2) or a time-out fails it. The target runs every job before it
fails, and writes the verdicts and times to ``build/mutants/verdicts.txt``.
The tools' own guide (Tools, section Steps) names the tools and their
settings.

The units are far smaller than the top, on which the sign-off's own prover
gives up. The price is that the unit's inputs are free, while the top drives
them in only some ways, and that the unit's outputs are read at the top only
in some cycles. A wrapper (``tests/mutants/*.sv``) therefore shows an output
only in the cycles in which its consumer at the top uses it, and may hold back
an input in cycles in which the top never drives it. Everything else passes
through unchanged. A proof holds for the design only as far as its wrapper's
rules hold at the top, and the paragraphs below give the reason for each rule.

Every wrapper has a negative control, a mutant that changes an output that
the wrapper shows. The same job must report it NOT equivalent (exit 1), and
``make mutant-proofs`` fails if a control comes back equivalent.

The proofs were made on the RTL of release 1.6 and run again on that of release 1.7. A run of
``make -j 3 mutant-proofs THREADS=2`` in a fresh clone of commit ``4a019e7``, on two threads a
job, passed every job in 73 minutes, and the verdicts and times of the proved jobs and their
controls below come from it. The configuration unit's wrappers name its port ``irq_clear``, which
took the place of ``applied`` when the IRQ_CLEAR change entered the RTL. The jobs that gave no
answer, and their controls, come from earlier runs on two threads, on the RTL of release 1.6. The
make of ``config_tree_limit_every_cycle`` was stopped while its checker went on, so its verdict
and time are read from the checker's log.

=================================  ===============  ============  =========================  ==================  ==========
job                                mutant           unit          wrapper                    verdict             time
=================================  ===============  ============  =========================  ==================  ==========
``hash_reduce_bit34``              seed 2, no. 3    hash          ``hash_part.sv``           equivalent          98 s
``hash_product_bit44``             seed 5, no. 2    hash          ``hash_part.sv``           equivalent          104 s
``hash_digit_gate``                seed 4, no. 17   hash          ``hash_part.sv``           equivalent          4,386 s
``walker_index_every_state``       seed 4, no. 0    walker        ``walker_node.sv``         equivalent          21 s
``ingress_message_in_reset``       seed 4, no. 105  ingress       ``ingress_queue.sv``       equivalent          193 s
``config_bank3_gate_open``         seed 3, no. 12   config        ``config_lane_view.sv``    equivalent          61 s
``transactions_padm_release``      seed 2, no. 28   transactions  ``transactions_entry.sv``  equivalent          13 s
``transactions_domain_kept``       seed 3, no. 103  transactions  ``transactions_entry.sv``  equivalent          7 s
``walker_seed_line_bit36``         seed 2, no. 6    walkline      ``walker_line.sv``         equivalent          2 s
``hash_part_bit34``                control          hash          ``hash_part.sv``           differs             10 s
``walker_index_child_kept``        control          walker        ``walker_node.sv``         differs             75 s
``ingress_arrival_id_bit0``        control          ingress       ``ingress_queue.sv``       differs             2 s
``config_bank3_data_bit0``         control          config        ``config_lane_view.sv``    differs             3 s
``transactions_open_domain_bit0``  control          transactions  ``transactions_entry.sv``  differs             4 s
``walker_seed_line_bit15``         control          walkline      ``walker_line.sv``         differs             10 s
``hash_step_reset``                seed 3, no. 104  hash          ``hash_part.sv``           no answer (exit 2)  2,983 s
``seed_read_set_bit0``             seed 2, no. 10   seed          ``seed_fill.sv``           no answer (exit 2)  712 s
``config_tree_limit_every_cycle``  seed 3, no. 90   limit         ``config_tree_limit.sv``   no answer (exit 2)  1,624 s
``region_seed_line_bit16``         seed 6, no. 15   line          ``region_line.sv``         no answer (exit 2)  133 s
``seed_read_set_bit2``             control          seed          ``seed_fill.sv``           differs             33 s
``config_tree_span_levels``        control          limit         ``config_tree_limit.sv``   differs             15 s
``region_seed_line_bit0``          control          line          ``region_line.sv``         differs             97 s
=================================  ===============  ============  =========================  ==================  ==========

The digit gate's job has a budget of 5,400 s, the step count's 3,600 s and
the others 1,800 s. The digit gate's time follows the machine's load: it took
1,546 s, 2,982 s and 4,450 s in three runs on the RTL of release 1.6 that
answered, a fourth was stopped unanswered at 3,480 s, and on the RTL of
release 1.7 it took 4,385 s and 4,386 s. Mutants 17 and 104 lie in one instance (``u_lane2``), so
their patches change that gate or register alone.

Proof A. ``hash_part.sv`` shows ``part_hash`` only in the cycles in which
``part_valid`` is high. The top registers ``part_hash`` into ``partial`` in
every cycle and uses the sum only in the datapath's hash stage, which its own
assertion ties to ``partial_valid``, the registered ``part_valid``
(``ime_datapath.sv``). The patches write number 3 as bit 34 of the reduced
value inverted and number 2 as bit 44 of the product inverted, which is what
the inverted bit of one step does, because no later step of the reduction
reads bit 34 and the product's steps only add to bit 44. Seeds 2 and 5 were
not drawn again, so these two patches follow the table's description. Such
a constant enters the accumulator in step 0 and the partial in step 1, so it
is added twice and cancels. The wrapper is needed because the partial
register also loads while ``rst_n`` is low, when the constant does not
cancel. Number 17 is written as the gate's ``rst_n`` pin taking the inverse,
which makes the gate's ``~rst_n`` term ``rst_n``. Its control adds x^34 to
the partial alone.

Proof J. ``walker_node.sv`` shows ``node_set`` only in a cycle with a tag
read, data read, write or mark of the node cache, ``node_write_tag`` only
with a write and ``mac_block`` only while ``mac_request`` is high. The node
cache uses the set only with those four strobes, since its SRAMs are enabled
only by a read or a write and its valid bits change only with a write or a
mark (``ime_node_cache.sv``). The dispatcher loads ``meta_block`` into a
lane's block only when it grants the walker's request, which needs
``meta_request`` (``ime_dispatch.sv``). ``meta_addr``, a pin, is compared in
every cycle. Its control leaves the index as it was in ``CHILD_INDEX``, and
the checker finds ``meta_addr`` differing.

Proof L. ``ingress_queue.sv`` has four rules. The strobes that the decode
drives (``open_valid``, ``open_read``, ``protocol_valid``, ``data_valid``,
``tag_valid``, ``lookup_issue`` and ``line_write_next``) are shown only while
``rst_n`` is high. ``head_id``, ``head_domain``, ``head_addr`` and
``lookup_id`` are shown only while the queue holds an entry, which the
wrapper counts from the ports (entries opened less entries popped since
reset). ``walk_done`` is taken only while a walk runs, from ``walk_start`` to
its end, and ``config_pop`` only while ``config_head`` is high. At the top
these hold because:

- the consumers of the strobes share ``reset_n`` with the ingress. The
  transaction table's reset takes priority over every input, and the pad
  buffer's tag count, the datapath's completion stages and the lookup's
  pending flag are reset in the same cycle, so a tag queue entry or region
  result written in reset is written again before it is read.
- the walker takes ``head_id`` when a walk starts, the dispatcher takes the
  head with ``new_candidate``, the configuration unit with ``config_head``
  and the transaction table ``lookup_id`` with ``lookup_valid``. Each needs a
  lookup pending, a walk running or a CONFIG at the head, and so an entry.
- the walker ends a walk only after ``walk_start``, and the configuration unit
  answers only the CONFIG that ``config_head`` showed it, which stays at the
  head until that answer.

The mutant lets a message in a reset cycle spend a credit and write a queue
entry, which then lies past the count. The first two versions of the wrapper
failed: without the strobes masked in reset the checker found ``open_read``
differing in a reset cycle, and without the two input rules it popped the
empty queue and showed a stale entry at the head. Its control inverts bit 0
of an arriving id.

Proof E. ``config_lane_view.sv`` passes each bank through a copy of the lane's
port registers (``ime_lane.sv``) and shows it only in the cycles in which the
lane keeps what it loads: with the registered ``cfg_valid``, or in the last
cycle of the lane's reset. The key unit writes its SRAM, and reads
``cfg_addr``, only with ``cfg_valid`` and kind 0 (``ime_lane_keys.sv``). The
hash unit loads its powers with ``cfg_valid`` or in any reset cycle, because
its gates are open then, and keeps the value of the last one. Its other
registers are loaded again by the next hash block before they are read, and
``part_hash`` is read only as proof A says. The wrapper also holds every
reset low for at least four cycles, as ``RESET_MIN_CYCLES`` requires at the
pins, so that the last reset cycle sees a bank written in reset on both
sides. A wrapper that showed the bank in every reset cycle
failed, at the first reset cycle, where the lane reads a bank written before
the reset. Its control inverts bit 0 of lane 3's bank data.

Proofs D and H. ``transactions_entry.sv`` has two rules. A lookup outcome is
given only for an id that was opened after the last reset and after its last
READ_DATA on a free id. The wrapper tracks this from the ports in the order of
the table itself, where a release wins over an open and an open over a
READ_DATA on a free id. ``info_domain`` is shown only while ``info_status`` is
OK. At the top these hold because:

- the ingress gives ``lookup_valid`` only for the head of its lookup queue,
  and an entry is written only with ``open_valid`` on the same id
  (``ime_ingress.sv``). ``open_valid`` and ``protocol_valid`` both need the id
  free, and the table frees it only with the release of its response, which
  comes after the lookup. No READ_DATA on a free id can therefore fall
  between an open and its lookup.
- the datapath registers ``info_domain`` in every cycle but passes it to the
  lanes only with ``hash_load`` for a completion, which needs the registered
  ``info_status`` to be OK (``protect`` in ``ime_datapath.sv``).

The mutant of D changes ``padm`` only in a release cycle, after which the
entry is free and ``ready`` stays low. The next open clears ``padm`` on both
sides, and a READ_DATA on a free id leaves status PROTOCOL, for which
``ready`` does not read ``padm``. Seed 2 was not drawn again and the table
does not name the id, so the patch takes the release out of the ``padm``
logic of every id (an open in the release cycle clears ``padm`` and a MAC pad
sets it). Because ``padm[i]`` reaches only ``ready[i]``, this covers each id
on its own. Number 103 is written as the READ_DATA branch leaving the domain
of id 32 as it was. The mutant of the draw inverts the open condition in the
enable of that branch, so it differs from the patch only where an open and a
READ_DATA on a free id come for id 32 in one cycle. The ingress decodes one
message a cycle, so the two never meet at the top. Without the lookup rule
both proofs fail (``ready`` differs for D and ``info_domain`` for H), and
without the mask on the domain H fails. The control inverts bit 0 of the
domain that id 32 takes at its open.

Proof B (walker). ``walker_line.sv`` holds back ``start`` unless bits 37 to
16 of ``start_line`` are 0, and shows every output of the walker. At the top
the walker starts only with ``walk_start``, for a lookup that the region check
found in the region and under the tree (``ime_ingress.sv``). The region check
registers ``seed_line`` as ``(addr - region_base) >> 8`` beside
``addr >= region_base`` and ``addr < tree_limit`` (``ime_region.sv``). Every
lookup into a loaded region sees ``tree_limit`` equal to ``region_base`` plus
``tree_span``, a 24-bit register (``ime_config.sv``). The REGION that loads
the region sets ``tree_limit`` to that sum. ``region_base`` changes only with
a REGION and ``tree_levels`` only with a TREE, each of which loads
``tree_limit`` again two cycles after its write, and every other CONFIG
computes ``tree_span`` again from the same ``tree_levels``. No lookup issues
while a CONFIG runs, because the CONFIG stays at the head of the queue until
its answer. The offset of a walked line is therefore below 2^24, and its
seed line below 2^16. This bound is argued here and not checked by the tool,
since the job that tries it on the region check gave no answer (reason B).
The patch clears bit 36 where ``seed_line`` loads ``start_line``. The control
clears bit 15 instead, and ``fill_tag`` differs.

Reasons
~~~~~~~

The reasons for the survivors that no proof covers:

- B. A walk starts only for a page under the root, whose seed line index is
  below 2^15, so seed-line bits 15 to 37 and page bits above 17 are zero in
  every walk and every seed-cache fill. Proof B covers the walker's bit. The
  job ``region_seed_line_bit16`` tries the region check's bit with the
  configuration unit in front of it (``region_line.sv``), because the bound
  comes from ``tree_limit``. It holds the head address while a CONFIG runs,
  issues lookups only while the configuration unit is not busy, and shows
  ``seed_line`` only in the cycle after an issue with ``in_region`` and
  ``tree_ok`` high. The checker found no relation between the registers
  within 133 s (exit 2), while its control (bit 0 of the seed line cleared)
  differs in 97 s. A first version that showed the seed line in every cycle
  of the two flags gave no answer at 33 s, the checker reporting that the
  sides differ unless the region's registers, which no reset sets, are
  chosen after the reset. A version with the walker behind the region check
  gave no answer at 387 s. The seed-cache tag bit was not tried.
- C. A verified seed line writes its four page records into four aligned
  sets of the seed cache, and every invalidation clears them all, so sets 2k
  and 2k+1 are always valid together. The job ``seed_read_set_bit0`` tries
  the proof with the walker itself filling the cache (``seed_fill.sv``). The
  wrapper reads and invalidates only while the walker is idle, because a
  lookup needs ``walk_active`` low and an invalidation comes only from the
  APPLY of a CONFIG that started with ``walker_idle`` (``ime_ingress.sv``,
  ``ime_config.sv``). It shows ``hit`` only in the cycle after a read, the
  only cycle in which the ingress and the dispatcher take it. The checker
  found no relation between the registers within 712 s (exit 2). With the
  walker's own outputs left open, its search used up its share of the budget
  at 1,391 s (exit 2). The
  control sets bit 2 of the read set, which reads another group of four,
  and differs in 33 s. Bit 1 cannot serve as the control, because sets 4k to
  4k+3 are filled together as well.
- F. A pass sent for the line under lookup before its seeds hit leaves a pad
  for that id with the wrong seeds. The walk that follows ends before the pads
  of the retried lookup return, and those pads overwrite it before the
  response. Only the use of a lane on a miss changes, and the specification
  bounds throughput and pad latency with metadata cached alone.
- G. ``tree_limit`` then follows the region base and tree span of the last
  CONFIG within two cycles. No lookup runs while a CONFIG is applied, and
  the region is unloaded from reset until a REGION is written. The job
  ``config_tree_limit_every_cycle`` tries the proof with
  ``config_tree_limit.sv``. The wrapper holds the head address from the
  start of a CONFIG to its pop, as the lookup queue does, and shows
  ``tree_limit`` only while the configuration unit is not busy and the
  region is loaded, the only cycles in which a lookup can issue into the
  region. The checker's search for a relation used up its share of the
  budget of 1,800 s at 1,624 s (exit 2). With the other outputs of the unit
  left open, so that only the cone of ``tree_limit`` is compared, the search
  ended without a relation at 123 s. A first version, which let the head
  address change while a CONFIG ran, differed at ``tree_limit`` in 11 s. The
  control reads ``3 * tree_levels`` as ``2 *`` (seed 3 number 13, which the
  bench catches) and differs in 15 s.
- I. The hash unit's step count matters only while the unit is busy, and
  every hash block sets it to 0 with ``busy``. The job ``hash_step_reset``
  tries the proof with proof A's wrapper. With a budget of 3,600 s the
  checker's search for a relation between the registers of the two sides
  ended without one at 2,983 s (exit 2). An earlier trial had stopped at its
  budget of 1,200 s. The checker offered to take a register that no reset
  sets as chosen after the reset, which would let the count start where the
  unchanged one does and so assume the mutant away, and that was not used.
  The job is left out of ``make mutant-proofs``. To run it alone, run
  ``make mutant-proof MUTANT_JOB=hash_step_reset:hash:proof``.
- K. The register then loads in the cycles after the write, while the bank
  still holds the same kind, domain and value, instead of in the write's own
  cycle. No hash block reaches the lane before the CONFIG's answer. This
  leaves out reset. In every cycle of the lane's reset the powers load the
  bank, and they keep its value of the last one. After the reset the
  mutant's register goes on loading the bank while it holds kind 1 and domain
  1, and that bank was loaded one cycle later in the top's reset. The two
  values can differ for a power that is read before it is written after a
  reset, which only the boot order rules out (specification, section
  Configuration lock). That order is the firmware's, not the top's, so no
  wrapper can take it as a rule, and no proof was made.
- M. A lane job belongs to a transaction that has been looked up and stays
  busy until its response, which waits for the job's pad, so ``looked_any``
  already holds the CONFIG back while the dispatcher is busy. On the
  configuration unit alone, under the wrapper of the job for G and with no
  rule on ``dispatch_idle``, the mutant differs at ``busy`` in 5 s
  (``make mutant-proof MUTANT_JOB=config_drain_dispatch_idle:limit:proof``).
  It is harmless only if ``dispatch_idle`` is high whenever the other three
  terms of ``drained`` are. A wrapper that held the input to that would
  assume the whole reason, so no proof was made. The rule rests on the
  dispatcher, the transaction table, the walker and the ingress together,
  which no unit proof covers.
- N. No run fills the tag queue. A probe in a copy of the RTL saw at most two
  tags queued in every run, also with 16 reads and their READ_DATA started
  from 10 to 200 cycles later, because a completion issues only with both
  queues empty.
- O. The change moves only which lane or cycle a pass takes. A copy of the RTL
  with the lane freed one cycle late gave 13.37 cycles a line and with pair 1
  always first 12.72, both within the bound of 14.
- P. In every run the engine asked for a metadata MAC only with all four lanes
  free (probe in a copy of the RTL), so that job always takes lane 0.

Of the 30 survivors in the table, ``make mutant-proofs`` proves nine (proof A
for three, and proofs B, D, E, H, J and L), and 21 stay survivors. Reasons B,
C, G, I, K and M argue that the change cannot reach an output. They are not
proofs: the jobs for B (the region check), C, G and I gave no answer, K rests
on the firmware's boot order, M would need its whole reason as a rule, and
the seed-cache tag of B was not tried. Reasons F and O accept a change of
timing that the specification does not bound, and N and P name states that
no run reaches. They stay open as well.

IRQ_CLEAR tests
---------------

The error interrupt clear (register IRQ_CLEAR, 0x145; specification, section
Error interrupt; interface document, section Error interrupt clear) was made
as an ECO in release 1.6, with its tests as a patch of the testbench
(``eco/irqclear_tb.patch``). From release 1.7 the change is part of the RTL
and its tests are part of ``tb/``, both patches applied. The twelve runs of
``design.json`` stay as they are, and the new steps run in ``+test=config``
after the lock's (18,900 cycles in all, against 9,400).

The tests change the model and the checks as follows:

- ``apply_config`` knows IRQ_CLEAR, numbered in ``ime_ref_pkg`` from the
  specification. It is answered OK whether the engine is locked or not and
  changes no register of the model.
- ``irq_error`` is expected to clear only at the OK answer of an IRQ_CLEAR,
  and only if no message was dropped on the pins in the six cycles before
  that answer or later. A later drop sets it again, and one in the cycle of
  the clear wins. Every other CONFIG leaves the expectation as it is.
- The bench logs ``irq_error`` and ``req_credit`` in every cycle, so that the
  steps below check them cycle by cycle. t is the cycle in which the
  IRQ_CLEAR is on the pins and r the cycle of its answer.
- A message sent while ``rst_n`` is low can be marked as one that the engine
  must ignore.
- ``clear_irq`` sends an IRQ_CLEAR, which leaves the caches warm, where it
  used to rewrite KEY_VALID.
- Three checks of the base bench follow the new rule. The ROUND_KEY after the
  LOCK number on a high page must leave ``irq_error`` set, where it had to
  clear it. A ROOT while locked must leave ``irq_error`` as it was, where it
  had to clear it, and every other refusal round ends with an IRQ_CLEAR. The
  errors run takes 0x146 as its first unknown register and adds IRQ_CLEAR on
  a high page, which is unknown.

==================================  ===========================================================================
step                                checks
==================================  ===========================================================================
error kept                          after a reset and a full configuration, opcode 0 sets ``irq_error``.
                                    ROUND_KEY, HASH_POWER, KEY_VALID, REGION, TREE, ROOT and LOCK with
                                    ``data[0]`` = 0 and = 1 (last) are answered OK one at a time, with
                                    ``irq_error`` set at each answer and when the link is quiet. Reads then
                                    match the model.
IRQ_CLEAR while locked              alone on an idle engine: answered OK in t + 8, ``irq_error`` unchanged
                                    to r - 4 and 0 from r - 3, ``req_credit`` in r + 1. A KEY_VALID after it
                                    is refused, and a second IRQ_CLEAR clears that error.
dropped message                     opcode 0 in t + 1, t + 2 and t + 3 with ``irq_error`` set before, in
                                    t + 2 and t + 3 with it clear, and a WRITE in t + 1, dropped as too
                                    close. From t to r + 6 the level must be set from three cycles after the
                                    drop and clear from r - 3, and a set in r - 3 wins. The answer must come
                                    in t + 8.
refused CONFIG                      a refused KEY_VALID and an IRQ_CLEAR two cycles apart, in both orders:
                                    answers six cycles apart, the PROTOCOL answer with ``irq_error`` set,
                                    ``irq_error`` 0 from r - 3 (up to the PROTOCOL answer where that comes
                                    second), and reads of cached pages with no fetch.
ROOT                                a ROOT and an IRQ_CLEAR two cycles apart, in both orders: both OK in
                                    queue order, a ROOT answered first with ``irq_error`` still set,
                                    ``irq_error`` 0 after both, and the next read of a cached page walks
                                    from the top, because the ROOT invalidated both caches.
caches warm                         16 cached pages, an IRQ_CLEAR alone, then a read on every page: OK with
                                    no fetch.
reads outstanding, no credits       an IRQ_CLEAR behind three reads that wait for data (one with a flipped
                                    tag, answered INTEGRITY, and one walking) and ten later requests, until
                                    the controller holds no credits. The reads are answered first, the
                                    IRQ_CLEAR OK with ``irq_error`` 1 in r - 4 and 0 in r - 3 and r,
                                    ``req_credit`` in r + 1, and the later requests after r.
reset while an IRQ_CLEAR waits      behind two reads that wait for data. The reset loses it without an
                                    answer, and ``irq_error`` is low from the second cycle of the reset.
LOCK                                each on an unlocked engine after a reset: an IRQ_CLEAR one cycle after a
                                    LOCK is dropped as too close, and ``irq_error`` stays set from the LOCK
                                    to four cycles after its answer. Two cycles after the LOCK, or two
                                    before it, both are answered OK in queue order and ``irq_error`` is
                                    cleared. In every case the engine is locked (KEY_VALID refused, cached
                                    pages hit).
reset                               opcode 0 in the last cycle with ``rst_n`` low and an IRQ_CLEAR in the
                                    first cycle after it: ``irq_error`` 0 in t + 2 and 1 in t + 3, since the
                                    IRQ_CLEAR is dropped without a credit, with no answer and no extra
                                    credit.
==================================  ===========================================================================

Results
~~~~~~~

In release 1.6, on the patched RTL, ``make eco-bench`` gave bench 15 of 15
(every run passing), 12.74 cycles a line and a pad latency of 30 (29 by the
corrected ``PAD_TO_RESPONSE_CYCLES`` of release 1.7). ``make eco-function``
with both patches gave bench 15 of 15, lines 100% (901 of 901), branches
99.2% (360 of 363, the three of the base, the clamp now at line 251 of
``ime_config``), and mutants 27 of 30 caught (one set aside) and 19 of 20 in
control logic (one set aside). Its draw puts one mutant into the new decode,
``number == CFG_IRQ_CLEAR`` inverted (number 106), and the runs catch it. The
survivors are four of the five of the base, in ``ime_lane_hash``,
``ime_lane`` and ``ime_walker`` (section Faults that the pins cannot show).

The patched bench was run once on the RTL without the change, through the
same target with an empty RTL patch under ``/tmp`` and a build folder of its
own. The design
check passes and the bench fails, 9 of 15 items, with six runs failing. The
first failure of each:

.. code-block:: text

    fail run/test=bypass: BENCH FAIL cycle 3911: root: irq_error 0, expected 1
    fail run/test=walk: BENCH FAIL cycle 901: tree of 1 levels: irq_error 0, expected 1
    fail run/test=config: BENCH FAIL cycle 1609: id 48 addr 000000000145: status PROTOCOL, expected OK
    fail run/test=integrity: BENCH FAIL cycle 2686: seed line tampered: irq_error 0, expected 1
    fail run/test=errors: BENCH FAIL cycle 496: configuration: irq_error 0, expected 1
    fail run/test=domains: BENCH FAIL cycle 3607: domain 0 unloaded: irq_error 0, expected 1

The workload, latency, epoch, reuse and both reset runs pass there, since
none of them makes an error and then a CONFIG before the link is quiet. The
config run stops after 20 failures, before the steps above. In a copy with
that limit raised, it gave 106 failures, among them:

.. code-block:: text

    BENCH FAIL cycle 10609: ROUND_KEY: irq_error cleared by its answer
    BENCH FAIL cycle 11172: IRQ_CLEAR while locked: status PROTOCOL, expected OK
    BENCH FAIL cycle 11172: IRQ_CLEAR while locked: irq_error 1 in t + 8, expected 0
    BENCH FAIL cycle 13256: IRQ_CLEAR with the caches warm: status PROTOCOL, expected OK
    BENCH FAIL cycle 13951: IRQ_CLEAR under traffic: irq_error 1 0 1 in r - 4, r - 3 and r, expected 1 0 0

Every step fails there but the two reset steps, which pass on both RTLs
because their IRQ_CLEAR is dropped or lost before it is decoded.
