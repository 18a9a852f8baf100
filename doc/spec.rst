Inline memory encryption engine specification
=============================================

The engine sits beside one DDR5 memory controller and encrypts and
authenticates every 64-byte line that the controller moves to or from the
protected region. Pads are counter-mode AES-128 blocks, built while DRAM
works, because the controller sends each read address when it schedules the
DRAM command. The tag of a line is a GF(2^64) polynomial hash of its
ciphertext XORed with a MAC pad, so the engine is encrypt-then-MAC as in
*CryptoPage: an Efficient Secure Architecture with Memory Encryption,
Integrity and Information Leakage Protection*, section 2.3, with the hash in
place of the serial CBC-MAC. Page seeds are protected against replay by an
8-ary tree of tags whose root is held on chip, as in the same article,
"Protection des informations sur les blocs".

The design is ASAP7, one clock ``clk`` at 888.8 ps (1.1251 GHz), about
118,000 cells and 14 SRAM macros. It has two levels: ``ime_lane``, a hardened
partition placed four times (``u_lane0`` to ``u_lane3``, west to east), and
the top ``ime``. The ports are listed in the interface document
(``doc/interface.rst``), the floorplan and clocking in the plan document
(``doc/plan.rst``).

Constants
---------

Every constant below also stands in the package ``ime_pkg``.

================================  ===============================  ==========================================
name                              value                            meaning
================================  ===============================  ==========================================
``IDS``                           64                               transaction ids
``REQ_CREDITS``                   8                                request credits, entries of the lookup queue
``CREDIT_START_CYCLES``           16                               first credit pulse after ``rst_n`` rises
``RESET_MIN_CYCLES``              4                                shortest ``rst_n`` low time
``TREE_MAX_LEVELS``               4                                node levels between seed lines and root
``HASH_DIGIT_BITS``               64 (32 also builds)              digit of the lane's hash multiplier
``LANE_PASS_SHARED``              20                               cycles a lane is held by a pass of one key
``LANE_PASS_SPLIT``               22                               cycles a lane is held by any other pass
``LANE_PAD_LATENCY``              22                               job at the lane's pins to pad at its pins
``LANE_HASH_INTERVAL``            2 * 64 / ``HASH_DIGIT_BITS``,    cycles between hash blocks into one lane
                                  2 at 64
``LANE_HASH_LATENCY``             2 + ``LANE_HASH_INTERVAL``,      hash block in to partial hash out
                                  4 at 64
``PAD_TO_RESPONSE_CYCLES``        7 + ``LANE_HASH_LATENCY``,       last pad written to ``rsp_valid``, data held
                                  11 at 64
================================  ===============================  ==========================================

Normal operation
----------------

A read starts with READ_ADDR, which the controller sends when it schedules the
DRAM read. The engine checks the region, reads the page's seeds from the seed
cache and sends five pad jobs to the lanes: four counter blocks and one MAC
block. The pads are written into the pad buffer. The ciphertext and tag arrive
later in READ_DATA and wait in the held-line buffer. Once both are present the
line is decrypted, its ciphertext is hashed on the lanes, the tag is checked,
and the plaintext is returned with status OK.

A write arrives as one WRITE message with its plaintext. The pads are built in
the same way. The plaintext is XORed with the counter pads, the ciphertext is
hashed, the tag is formed, and ciphertext and tag are returned with status OK.
The controller writes them to DRAM.

A line outside the region, or any line before a region is loaded, is returned
unchanged with status BYPASS. A read still waits for its READ_DATA.

Link protocol
-------------

Messages
~~~~~~~~

A message is one cycle of ``req_valid`` with an opcode. Fields that a message
does not use are ignored.

=========  ======  ============================  ===========================  ========
opcode     value   message                       fields                       credit
=========  ======  ============================  ===========================  ========
READ_ADDR  1       read address                  id, domain, addr             request
READ_DATA  2       ciphertext and tag from DRAM  id, data, tag                none
WRITE      3       plaintext line to write       id, domain, addr, data       request
META_DATA  4       fetched metadata line         id (the fetch's), data       none
CONFIG     5       configuration write           id, addr (register), data    request
=========  ======  ============================  ===========================  ========

Opcodes 0, 6 and 7 are protocol errors. ``req_addr`` is a line address (bits
51:6 of the physical address). Line byte k is ``req_data[8k+7:8k]``, and the
same holds for ``rsp_data``.

The data-carrying messages (READ_DATA, WRITE, META_DATA and CONFIG) must be at
least two cycles apart: a DDR5 subchannel needs 2.5 ns for a 64-byte burst at
6400 MT/s, which is 2.8 cycles. READ_ADDR may arrive in any cycle, including
the cycle between two data messages.

Credits
~~~~~~~

READ_ADDR, WRITE and CONFIG each spend one request credit and enter the lookup
queue of ``REQ_CREDITS`` entries. The engine returns a credit with a one-cycle
pulse of ``req_credit`` when an entry leaves the queue, or when it drops a
credit-carrying message that the controller was entitled to send (a busy id, or
a data message too close to the previous one).

The engine may issue a metadata fetch (``meta_valid``) only while it holds a
metadata credit. The controller returns one with a one-cycle pulse of
``meta_credit`` whenever its metadata queue frees an entry. The engine counts at
most 15 metadata credits. A fetch is outstanding from the cycle in which it is
on ``meta_valid``: its META_DATA is accepted in that cycle already.

After ``rst_n`` rises, both sides hold zero credits. Each side sends its first
credit pulse ``CREDIT_START_CYCLES`` cycles after the rising edge or later, and
its reset must have cleared by then. The engine's reset clears within two
cycles, so a credit sent at the start time is never lost. The engine then
pulses ``req_credit`` once in each of ``REQ_CREDITS`` cycles running, the first
exactly ``CREDIT_START_CYCLES`` cycles after ``rst_n`` rises.

A fetch that is outstanding at reset is still answered by DRAM. The
controller may pass its META_DATA on only until it sends its first
``meta_credit`` after reset, when the engine has no fetch outstanding and
drops it. From then on the controller must drop such META_DATA itself.

Ids
~~~

An id is busy from its READ_ADDR, WRITE or CONFIG until its response leaves.
A READ_DATA on a free id also makes that id busy, until its PROTOCOL response
leaves. A read response is sent only after that id's READ_DATA has arrived,
whatever its status. The controller accepts every response in the cycle that
it is sent, and responses leave in any order.

The misuse outcomes below hold only while the engine still holds the id. The
controller must send nothing on an id between the response leaving the
engine and its own receipt of it, because a message that crosses the
response arrives on a free id and is taken as new.

The engine counts the credits that the controller holds: credit pulses sent
less credit-carrying messages received. A request that arrives while that
count is zero is a request without a credit. An extra request sent while the
controller still holds an unspent credit takes that credit and is accepted.

Outcomes
~~~~~~~~

==========================================  ===========================================  ==============
case                                        outcome                                      ``irq_error``
==========================================  ===========================================  ==============
READ_ADDR, WRITE or CONFIG on a free id,    accepted, id busy                            unchanged
with a credit held
READ_ADDR, WRITE or CONFIG without a        dropped, no credit returned, whatever the    set
credit held, on a free or a busy id         id
READ_ADDR, WRITE or CONFIG on a busy id,    dropped, credit returned, busy id unchanged  set
with a credit held
READ_DATA on an id busy with a read         held until the response                      unchanged
that has no data yet
READ_DATA on an id busy with a write, a     dropped, busy id unchanged                   set
CONFIG, a read that has its data, or a
READ_DATA on a free id
READ_DATA on a free id                      answered PROTOCOL on that id, data zero      set
META_DATA whose id is the outstanding       accepted                                     unchanged
fetch's
META_DATA with no fetch outstanding, or     dropped                                      set
with another id
data message one cycle after another        dropped, credit returned if it carried one   set
data message, accepted or dropped
opcode 0, 6 or 7                            dropped                                      set
any message while ``rst_n`` is low          dropped                                      cleared by reset
==========================================  ===========================================  ==============

Statuses
~~~~~~~~

=========  =====  ==============================================================
status     value  meaning
=========  =====  ==============================================================
OK         0      line decrypted and tag matched, or line encrypted
BYPASS     1      line outside the region or no region loaded, data unchanged
INTEGRITY  2      tag mismatch, failed tree check, or keys or root not loaded
PROTOCOL   3      READ_DATA on a free id, or CONFIG to an unknown register or
                  refused by the lock
=========  =====  ==============================================================

Inside a loaded region a line is answered INTEGRITY, with data and tag zero
and without a walk, when no root is loaded, when domain 0 has no valid keys,
or when its own domain has no valid keys. A read response carries plaintext and a zero tag. A
write response carries the ciphertext and its tag. A BYPASS response carries
the data unchanged and a zero tag.

Error interrupt
~~~~~~~~~~~~~~~

``irq_error`` is a level. It is set by every INTEGRITY or PROTOCOL response and
every dropped message, and it is cleared only by reset and by a CONFIG to
IRQ_CLEAR when that is applied. Every other CONFIG leaves it as it is, and a
CONFIG answered PROTOCOL sets it. The level must outlast the other CONFIGs
because the RAS unit reads the engine's error state after the interrupt, and
the ROOT write that starts each seed epoch would otherwise clear it before the
handler has seen it.

When an error sets ``irq_error`` in the cycle in which an IRQ_CLEAR is
applied, the set wins and ``irq_error`` stays 1, so that no error is lost. The
handler then sees the interrupt again.

Seen at the pins, an error sets the level as follows.

=================================================  ======================================
event                                              ``irq_error`` is 1 from
=================================================  ======================================
message dropped, on the pins in cycle m            cycle m + 3
INTEGRITY or PROTOCOL response in cycle r          cycle r, with the response
=================================================  ======================================

An IRQ_CLEAR is applied four cycles before its OK answer leaves. If that
answer is on ``rsp_valid`` in cycle r, ``irq_error`` is 0 from cycle r - 3
until the next error sets it. A CONFIG starts in the first cycle in which it
is at the head of the lookup queue, every transaction, walk and lane job that
entered the lookup before it has ended and no completion is under way.
Between the start of a CONFIG and its answer no other response leaves, so the
only event that can meet the clear is a dropped message. The order of a
PROTOCOL answer to a READ_DATA on a free id and a CONFIG that has not started
is free.

=================================================  ======================================
dropped message on the pins in cycle m             ``irq_error``
=================================================  ======================================
m = r - 7 or earlier                               cleared, 0 from r - 3
m = r - 6                                          the set wins, 1 in r - 3 and after
m = r - 5 or later                                 0 from r - 3, and 1 again from m + 3
=================================================  ======================================

Every INTEGRITY or PROTOCOL response that leaves before the IRQ_CLEAR's
answer is therefore cleared by it, and every one that leaves after it sets
``irq_error`` again. With the engine idle and a credit held, an IRQ_CLEAR on
the pins in cycle t is applied in t + 4, ``irq_error`` falls in t + 5, the
answer leaves in t + 8 and its credit is returned in t + 9. The interface
document (``doc/interface.rst``, section Error interrupt clear) gives the
cases in which an IRQ_CLEAR meets other requests.

Configuration
-------------

A CONFIG waits at the head of the lookup queue, its value in the held-line
entry of its id. It holds back every later READ_ADDR, WRITE and CONFIG, and is
applied once every transaction, walk and lane job that entered the lookup
before it has ended. It is then answered on its id with status OK and zero
data, and the next request in the queue is looked up only once that answer
has been sent. Every CONFIG answered OK but a LOCK or an IRQ_CLEAR
invalidates both metadata caches.
READ_DATA and META_DATA are accepted while a CONFIG waits, so a CONFIG sent
while reads are outstanding and the controller holds no credits still
completes.

Registers are numbered by ``req_addr[11:0]``. A CONFIG with ``req_addr[45:12]``
not zero, or to a number not listed, has no effect and is answered PROTOCOL.
It still waits and holds back later requests as above, but it writes no lane
and no register and invalidates no cache.

==================  ==============================  ====================================================
register            number                          value
==================  ==============================  ====================================================
ROUND_KEY           0x000 + {domain, type, round}   ``data[127:0]``, round key ``round`` (0 to 10) of the
                                                    domain's data key (type 0) or MAC key (type 1)
HASH_POWER          0x100 + 8*domain + (m-1)        ``data[63:0]`` = H^m of the domain, m = 1 to 8
KEY_VALID           0x140                           ``data[7:0]``, one valid bit for each domain
ROOT                0x141                           ``data[511:0]``, eight 64-bit tags; marks the root loaded
REGION              0x142                           base ``data[45:0]``, limit ``data[109:64]``, line
                                                    addresses with bits 5:0 zero; loaded when limit > base,
                                                    and then a line is inside when base <= addr < limit;
                                                    with limit not above base the region is unloaded and
                                                    every line is BYPASS
TREE                0x143                           levels L ``data[2:0]`` (0 to 4), and base of level k at
                                                    ``data[64k+109:64k+64]`` for k = 0 to 4
LOCK                0x144                           ``data[0]``, 1 locks the configuration, 0 has no effect
IRQ_CLEAR           0x145                           none, the data is ignored and ``irq_error`` cleared
==================  ==============================  ====================================================

Every bit of a value that the table does not name is ignored: REGION bits
63:46 and 127:110, TREE bits 63:3 and the bits of each level's word above its
base, KEY_VALID bits 63:8, LOCK bits 63:1, and the rest of the line for
ROUND_KEY, HASH_POWER and IRQ_CLEAR.

A ROUND_KEY number with round 11 to 15 is unknown. Round keys are written to
the key SRAM of all four lanes. Every word, round 1 included, must be the
FIPS-197 expansion of the key: slot A derives round key 1 from round key 0
itself, so that a pass of two keys fits the key SRAM's single port, and slot B
of a pass of two different keys (another domain or key type) reads the stored
words from round 1 up. Each lane keeps two hash-key powers of each
domain in registers: lane j uses H^(8-2j) and H^(7-2j).

Reset sets the tree levels to 0 and keeps the level bases, so after reset the
TREE must be loaded before the ROOT: a walk without it fetches from undefined
addresses and ends INTEGRITY.

Configuration lock
~~~~~~~~~~~~~~~~~~

Boot firmware loads the round keys, hash powers, key mask, region and tree,
and then sends a CONFIG to LOCK with ``data[0]`` = 1. From then on only ROOT
and IRQ_CLEAR are accepted, so the layer that renews page seeds can still
load a new root for each epoch and the RAS handler can still clear the error
interrupt, but no later software can change keys, region or tree.
The lock cannot be read back. Only ``rst_n`` clears it, so the firmware must
load and lock the configuration again after every reset. The lock is held in
the top's configuration decoder (``ime_config``), and the lane has no part in
it.

==================================  ==========================  ==========================
CONFIG                              unlocked                    locked
==================================  ==========================  ==========================
ROUND_KEY, HASH_POWER, KEY_VALID,   written, OK                 refused, PROTOCOL
REGION, TREE
ROOT                                written, OK                 written, OK
IRQ_CLEAR                           ``irq_error`` cleared, OK   ``irq_error`` cleared, OK
LOCK, ``data[0]`` = 1               engine locked, OK           refused, PROTOCOL
LOCK, ``data[0]`` = 0               no register changed, OK     refused, PROTOCOL
unknown register                    PROTOCOL                    PROTOCOL
==================================  ==========================  ==========================

A refused CONFIG is handled exactly as a CONFIG to an unknown register. It
waits for earlier transactions to drain and holds back later requests, but
it writes no lane, clears no valid flag and invalidates no cache. Its
PROTOCOL answer sets ``irq_error``.

A LOCK answered OK writes no other register and invalidates no cache,
whatever the value of ``data[0]``, because no cached value depends on it. It
leaves ``irq_error`` as it is. The lock is set in the cycle in which the engine sends
the LOCK's answer. The LOCK itself is therefore decoded unlocked and
answered OK, and every CONFIG behind it in the lookup queue is decoded
locked. Because CONFIGs are applied one at a time in queue order, a CONFIG
that enters the queue after a LOCK is refused, and one that entered before
it is not. The interface document (``doc/interface.rst``, section
Configuration lock) gives the cases in which a LOCK meets other requests.

Block formats
-------------

AES-128 follows FIPS-197. A 128-bit block or key is written with FIPS byte 0
in bits 127:120. The hash works on 64-bit digits in GF(2^64) with the
polynomial x^64 + x^4 + x^3 + x + 1, bit i of a digit being the coefficient of
x^i. Digit c(i) of a line is bits 64i+63:64i.

=================  ==============  =========  =============  ===================
block              bits 127:64     63:62      61:16          15:0
=================  ==============  =========  =============  ===================
counter block j    data seed       00         line address   j (0 to 3)
data MAC block     MAC seed        01         line address   0
=================  ==============  =========  =============  ===================

The metadata MAC block is {hash (127:64), 10 (63:62), level (61:59), node index
(58:20), zero (19:0)}.

Counter pad j is AES(data key of the domain, counter block j) and covers line
bits 128j+127:128j. The ciphertext is the plaintext XOR the four pads.

The hash of a line M under domain d is
``h_d(M) = c(0)*H^8 ^ c(1)*H^7 ^ ... ^ c(7)*H^1``. Lane j computes the partial
``c(2j)*H^(8-2j) ^ c(2j+1)*H^(7-2j)`` of its 128-bit block, and the top XORs
the four partials.

The tag of a data line is ``h_d(C) ^ AES(MAC key of d, data MAC block)[63:0]``.

The tag of a metadata line (a seed line or a tree node) is
``AES(MAC key of domain 0, metadata MAC block)[63:0]``, with the hash
``h_0`` of the line inside the block. A fixed XORed pad would cancel between
two versions of one node and give H away, because a node has no fresh seed.

Counter-mode pads are safe only if a line is written once for each seed
epoch, as in the CryptoPage article. Seeds are renewed outside the engine, by
the layer that permutes pages: it rewrites the seed line and the tree path
and then loads the new root, whose CONFIG invalidates both caches. The engine
does not detect a second write in one epoch. Every region transaction must
have ended before that layer's first metadata rewrite, and none may be sent
until the root CONFIG has been sent, or a walk can check a rewritten node
against the old root and fail. BYPASS traffic, which includes the metadata
rewrites, may go on.

Integrity tree
--------------

A page is 64 lines (4 KiB). The page index of a protected line is
``p = (addr - base) >> 6``. Seed line ``s = p >> 2`` holds four page records,
record r (page 4s+r) at bits 128r+127:128r, as {MAC seed (127:64), data seed
(63:0)}. A seed line is a node of level 0 with index s.

A node of level k (1 to L) with index n holds the tags of its children, level
k-1 nodes 8n to 8n+7, child 8n+i at bits 64i+63:64i. The root register holds
the tags of the level-L nodes 0 to 7. The node of level k and index n lies at
line address ``TREE base[k] + n``, outside the region. A protected line whose
level-L index is 8 or more is answered INTEGRITY without a walk.

The walker handles one walk at a time and has one fetch outstanding at most.
On a seed miss it looks up the node cache from level 0 upwards and stops at
the first valid entry, or at the root. It then fetches the missing nodes from
the top down. Each fetch carries as ``meta_id`` the id of the transaction
whose miss started the walk, and the fetched
line is written into the node-cache entry that it will fill, with its valid
bit clear, and into the walker's staging register. Its hash and metadata tag
are computed on the lanes and compared with the parent's tag, which the walker
holds in a register from the fetch onwards. A match sets the entry valid and
gives the next level's expected tag. A verified seed line writes its four page
records into the seed cache, and the waiting lookup is retried. A mismatch, a
missing domain-0 key or a missing root ends the walk, and the waiting
transaction is answered INTEGRITY.

The lookup queue is served in order, so a miss holds the queue until its walk
has ended. Misses to one page or one node therefore join the walk under way:
the retried lookup hits. The lookup is two stages, a seed read and a compare.
A miss or an applied CONFIG in the compare stage flushes the younger lookup
from the read stage, which reads the seed cache again in the cycle after the
walk ends or the CONFIG is applied. A verified seed line is written into the
seed cache at the end of the walk, and the retried lookup reads it in the
next cycle. The walker holds the parent's tag in a register, because the
child can replace its parent in the node cache.

Node-cache entry of level k and index n: set ``(n[7:0] ^ (k << 5))``, tag
{k (33:31), n[38:8] (30:0)}. Seed-cache entry of page p: set ``p[7:0]``, tag
{00 (33:32), p[39:8] (31:0)}. Valid bits are flip-flops, cleared by reset and
by every CONFIG answered OK but a LOCK or an IRQ_CLEAR.

Reset
-----

``rst_n`` is active low and synchronous. It is registered once at the top and
once more inside each lane, so the reset tree is two cycles deep. It must be
held low for at least ``RESET_MIN_CYCLES`` cycles. Reset clears every valid
bit, the transaction table, the lookup queue, the credit counters, the walker,
the key valid bits, the root and region loaded flags, the configuration lock
and ``irq_error``, and sets the tree levels to 0. It leaves the tree's level
bases as they were. With ``rst_n`` low on the pins from cycle c, a response, a
``req_credit`` pulse or a fetch can still leave in c + 1, and from c + 2
``rsp_valid``, ``req_credit``, ``meta_valid`` and ``irq_error`` are low.
Key and cache contents stay in the SRAMs but cannot be reached until written
again. Clock gates are held open while reset is asserted, so every gated
register is cleared. No response is sent for a transaction that was under way
at reset, and no message is accepted while reset is asserted. The controller's
link logic is reset with the engine.

Pipeline and budgets
--------------------

Pad latency is counted from the cycle in which READ_ADDR is on the pins to the
cycle in which the last of the five pads is written into the pad buffer, with
metadata cached and a free lane. The bound is 30 cycles. Seen at the pins,
a read whose READ_DATA arrives 1 to 27 cycles after its READ_ADDR, with no
other traffic, is answered exactly ``PAD_TO_RESPONSE_CYCLES`` cycles after its
last pad is written, so the pad latency is the response cycle less the
READ_ADDR cycle less that constant: with READ_ADDR in cycle t, the last pad is
written in t + 29 and, at 64-bit digits, the response leaves in t + 40.

==========================================  ======
step                                        cycles
==========================================  ======
READ_ADDR captured at the port              1
decode, region check, seed tag and data     1
read
tag compare, job build, lane choice         1
transport to the lane's port register       1
whitening and ten rounds of two cycles      21
pair partner one cycle behind               1
transport to the top's port register        1
pad staging                                 1
pad buffer write                            1
total                                       29
==========================================  ======

Throughput with metadata cached is one line every 14 cycles or better. A line
needs five AES blocks. The four counter blocks share one key and run as two
pairs, each pair in the two slots of one lane, one cycle apart, and hold the
lane for ``LANE_PASS_SHARED`` cycles. Two MAC blocks of different lines share
a lane for ``LANE_PASS_SPLIT`` cycles. That is 2 x 20 + 22/2 = 51 lane-cycles
a line against 56 in 14 cycles, so 12.75 cycles a line.

Lane interface
--------------

Every lane input is registered inside the lane, and every lane output comes
from a register. The top keeps each lane's busy time, so no ready signal
crosses the boundary.

A pass starts with a slot A job (``job_slot`` 0) in cycle t. A slot B job may
follow in cycle t+1. The pad of slot A is on ``pad_*`` in cycle
t + ``LANE_PAD_LATENCY``, and slot B's one cycle later, each with the job's
``job_tag``. The lane takes the next slot A job in cycle t + 20 if slot B had
the same domain and key type as slot A, and in cycle t + 22 otherwise,
including a pass with no slot B. Configuration is written only while every
lane is idle.

A hash block in cycle t gives its partial on ``part_*`` in cycle
t + ``LANE_HASH_LATENCY``. Blocks into one lane are at least
``LANE_HASH_INTERVAL`` cycles apart.
