Protocol models
===============

Two Murphi models check the link protocol and the seed lookup before the
RTL of ingress, configuration, walker and caches is written. They are
checked with Rumur, and you run them with ``make model`` or
``model/run.sh``, which compiles each generated verifier with
``cc -O2 -mcx16`` and fails on any error, deadlock or liveness failure. The
logs go to ``build/model/``.

Message model
-------------

``model/messages.m`` holds the controller and the engine as two state
machines joined by two links, one in each direction. Every message, credit
pulse, fetch and response is registered once at its receiver, so each
direction is one ordered link. The engine keeps the transaction table, the
lookup queue, the request credits owed and granted, the metadata credits,
the walker (one fetch at a time) and ``irq_error``. The controller keeps its
own view of every id, its credits, its metadata queue and the data that it
sent with each READ_DATA. A seed lookup hits, or misses and needs one or two
fetches, and a fetched line can fail its check. Data is a token (1 or 2),
and zero is the zeroed line of an INTEGRITY or PROTOCOL response.

Reset asserts ``rst_n`` on both sides together and clears both links, the
engine and the controller's link logic. The engine then clears in a second
step, and both sides start sending credits only after both resets have
cleared and every message sent before has been taken. This stands for
``CREDIT_START_CYCLES``. A fetch that is outstanding at reset is still
answered by DRAM, so its META_DATA can reach the engine after reset.

The controller also misbehaves: a request on a busy id, READ_DATA on a busy
or a free id, a request before the first credit after reset, META_DATA with
no fetch or another id, a data message too close to the one before it, and
an opcode of 0, 6 or 7.

The engine also holds the configuration lock, and the controller sends
three kinds of CONFIG. CONFIG stands for every register
that the lock guards (ROUND_KEY, HASH_POWER, KEY_VALID, REGION and TREE) and
for a LOCK with ``data[0]`` = 0, which the engine handles alike. ROOT is
never refused, and LOCK is a LOCK with ``data[0]`` = 1. The engine sets the
lock in the step that sends the LOCK's answer. Once locked, it answers a
CONFIG or a LOCK with PROTOCOL and sets ``irq_error``. Reset clears the lock
on both sides.

The controller sends IRQ_CLEAR as a fourth kind of CONFIG, at any time and on
any id. The engine never refuses it, and applying it is the only step that
clears ``irq_error``. Every other CONFIG leaves the level as it is. In the
RTL a set in the cycle of a clear wins. The model has no cycles, so that case
is the order in which the error is taken after the IRQ_CLEAR is applied, and
the search covers both orders.

To keep the run within five minutes, ROOT is sent only behind a LOCK, and
LOCK only before the reset and before the controller has seen the lock. An
unlocked ROOT is handled as CONFIG, and a LOCK on a locked engine as a
refused CONFIG, so these cuts lose no behaviour. Allowing a LOCK after the
reset as well takes the model from 7.0 to 11.7 million states (see
Results).

=====================  ===============================================
size                   value
=====================  ===============================================
ids                    2 (a scalarset)
request credits        2
metadata credits       1
fetches per walk       0 to 2
link depth             2 messages each way
resets                 1
CONFIG kinds           CONFIG, ROOT (behind a LOCK), LOCK, IRQ_CLEAR
locks                  before the reset only
=====================  ===============================================

A response must meet the following checks at the controller, and they
stand as assertions:

* It is never on a free id, and PROTOCOL comes only for a READ_DATA on a
  free id or a refused CONFIG.
* A read is answered only after its READ_DATA, with the data of that
  READ_DATA when the status is OK.
* A CONFIG is answered only after every transaction that was open when it
  was sent, and no transaction sent behind a CONFIG is answered before it.
* A CONFIG or LOCK is answered PROTOCOL if the controller has received an
  OK answer to a LOCK since the last reset, and OK otherwise. ROOT and
  IRQ_CLEAR are always answered OK.

The invariants are that the request credits are conserved (credits held,
pulses in flight, credited messages in flight, queue entries and credits
owed add up to ``REQ_CREDITS``), that the engine's count of granted credits
matches the controller's, that the engine never holds an id that the
controller takes as free, that held read data is what the controller sent,
that one fetch at most is outstanding, that the engine is locked exactly
when the controller has received an OK answer to a LOCK or one is on the
link, that ``irq_error`` is set whenever the newest response on the
link is INTEGRITY or PROTOCOL, and that it is set whenever an INTEGRITY or
PROTOCOL response is on the link with no IRQ_CLEAR answer behind it. The
last one fails as soon as any other CONFIG clears the level, so an error
that the handler has not yet read is never lost. The engine asserts that its
queue never overflows and that no stale or bogus META_DATA is taken as the
line of a fetch. The liveness property is that from every state, every id
can become free with both links empty. Because one reset is allowed, every
state after it is checked without reset as a way out. Seven cover
properties show that the hard cases are reached: a CONFIG that waits for a
read while the controller holds no credit (R2 of the review), stale
META_DATA after reset, a credit returned for a busy-id misuse, a CONFIG
answered PROTOCOL while the OK answer of the LOCK ahead of it is still on
the link, an IRQ_CLEAR answered behind an error response on the link, and
ROOT and IRQ_CLEAR each answered OK while the engine is locked. A cover that
is never hit fails the run.

Walker model
------------

``model/walker.m`` is cycle accurate. One rule is one clock edge, with the
arrival of META_DATA and a corrupted line as inputs of that cycle. The
lookup is two stages: the read stage reads the seed-cache set, and the
compare stage checks valid and tag and either answers the transaction,
starts a walk or applies a CONFIG. The lookup queue is served in order. The
walker climbs one node-cache level a cycle, fetches from the top down with
one fetch outstanding and one metadata credit, writes each fetched line
into its own node-cache entry with valid clear, hashes for one cycle,
compares against the parent tag held in its register, and sets valid only
on a match. A verified seed line writes the seed-cache set, and the head of
the queue is read again in the next cycle.

======================  =============================================================
size                    value
======================  =============================================================
ids                     2, queue of 2
pages                   P0 and P1, in one seed-cache set
tree                    seed lines S0 and S1 under node N, root on chip
node-cache entries      2: S0 in entry 0, S1 and N in entry 1
requests                a lookup of P0 or P1, or a CONFIG
======================  =============================================================

Entry 1 is shared so that the walk of P1 replaces its own parent N while it
verifies S1 against it. The model checks that a valid node or seed entry
always holds a line that passed its check under the current configuration,
that every answer in the compare stage uses such a seed, that every entry
holds a node that maps to it, that a fetched line is still in its entry at
the compare, and that one fetch at most is outstanding. The liveness
property is that the queue can always drain with the walker idle. Covers
show a walk that replaces its parent, a corrupted line answered INTEGRITY,
two walks that share node N, P1 replacing P0 in the seed set, and a second
id waiting behind a walk.

The R3 deadlock of the review reduces here to more waiting ids than free
buffers: both ids wait in the queue and the walk needs storage for its
line. Because the line goes into its node-cache entry, the walk needs only
the metadata credit, and the model shows no deadlock.

Results
-------

Both models pass. Times are for the verifier alone, four threads. The
figures with the lock come from one ``make model`` with nothing else
running, and the row of the message model without the lock was run again
in the same way on the same machine just before the lock was added. The row
with IRQ_CLEAR comes from one ``make model`` on a machine that other work
kept busy (a load average of 19 on 15 cores when it ended).

================================  ============  ==============  ========  ========================
model                             states        rules fired     time      result
================================  ============  ==============  ========  ========================
messages, without the lock        5,523,641     25,615,112      136 s     no error, liveness holds
messages, with the lock           7,032,635     32,938,938      197 s     no error, liveness holds
messages, with IRQ_CLEAR          7,422,379     34,596,724      206 s     no error, liveness holds
walker                            17,768        46,790          < 1 s     no error, liveness holds
================================  ============  ==============  ========  ========================

The search of the message model with the lock took 55 s and the liveness
proof the rest. A full ``make model``, generation and compilation
included, took 146 s without the lock and 205 s with it. Release 1.3
had recorded 108 s and 115 s for the same states. With IRQ_CLEAR the search
took about 60 s and the whole ``make model`` 214 s. IRQ_CLEAR is sent
without any restriction and adds 5.5% to the states, so no cut was needed
to stay within five minutes.

Two larger versions of the lock were tried first. With ROOT and LOCK sent
at any time, the search passed 12.2 million states and the run was stopped
in its liveness proof. With LOCK allowed after the reset as well, the
model passed with 11,707,773 states and 53,990,384 rules fired in 364 s
(other checks ran beside it for part of that time). Both are past the
limit of five minutes.

The first version of the message model had links three messages deep. Its
safety search ended without error after 57,436,461 states in 406 s, but
the liveness proof did not end within 15 minutes, so the links were cut to
two.

Rules decided while modelling
-----------------------------

The specification does not yet state these rules clearly. The models
assume them, and the specification should add them.

1. A READ_DATA on a free id makes that id busy until its PROTOCOL response
   has left. The controller must treat the id as busy until it sees that
   response.
2. A misused message on an id is defined only while the engine still holds
   that id. A message that crosses the response of its id arrives on a free
   id and is taken as new: a request is accepted and a READ_DATA is answered
   PROTOCOL. The controller must send nothing on an id between the
   response leaving the engine and its own receipt of it.
3. The engine can tell a request without a credit only when no credit that
   it has sent is still unspent, which is the case from reset until its
   first ``req_credit`` pulse. Later, an extra request takes the credit of
   another and is accepted.
4. The controller may pass on the META_DATA of a fetch issued before reset
   only until it sends its first ``meta_credit`` after reset. The engine
   then has no fetch outstanding and drops it. After that credit, the
   controller must drop it instead.
5. The meta id of a fetch is the id of the transaction whose miss started
   the walk.
6. A miss in the compare stage flushes the younger lookup from the read
   stage. That lookup is read again once the walk has ended.
7. A CONFIG applied in the compare stage flushes the younger lookup from
   the read stage in the same way. The lookup that follows a CONFIG reads
   the seed cache in the cycle after the CONFIG has been applied.
8. A verified seed line is written into the seed cache at the end of the
   walk's last cycle, and the retried lookup reads it in the next cycle.
   No bypass is needed.
9. The walker holds the parent tag in a register from the climb (or from
   the parent's own check) to the compare, because the child can replace
   the parent in the node cache.

Counterexamples
---------------

Each counterexample below was found by the checker, and each has a test
case for the testbench.

Crossing misuse
~~~~~~~~~~~~~~~

The first run of the message model failed its invariant that the engine
holds no id that the controller takes as free. Trace: READ_DATA on free id
1, then a second READ_DATA on id 1. The engine answers the first PROTOCOL,
frees id 1, and then takes the second as a new READ_DATA on a free id,
which gives a second PROTOCOL response that the controller does not expect.
A misused READ_ADDR that crosses a response is accepted as a new read in
the same way. Rule 2 resolves it, and the model keeps misused messages from
crossing the response of their id.

Test: READ_DATA on free id 5 and a second READ_DATA on id 5 two cycles
later. The second is dropped if it arrives before the PROTOCOL response has
left, and answered PROTOCOL again if it arrives after, with ``irq_error``
set in both cases.

READ_DATA on a free id
~~~~~~~~~~~~~~~~~~~~~~

With the engine leaving the id free until the PROTOCOL response, the
checker found: READ_DATA on free id 1, then a READ_ADDR on id 1 that the
controller sends as a misuse of a busy id. The engine accepts it as a new
read and holds an id that the controller takes as free. Rule 1 resolves it.

Test: READ_DATA on free id 5, then READ_ADDR on id 5 in the next cycle,
gives one PROTOCOL response on id 5, the READ_ADDR dropped with its credit
returned, and ``irq_error`` set.

Stale META_DATA after the first credit
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With stale META_DATA allowed at any time after reset, the checker found
(2,075,242 states, 21 s): a fetch for id 1 is outstanding at reset. After
reset the controller sends its metadata credit, a READ_ADDR on id 1 misses,
the engine fetches with meta id 1, and the stale META_DATA arrives first.
The engine takes it as the new fetch's line, which then fails its check and
answers a good read INTEGRITY, and the real line is dropped. Rule 4
resolves it.

Test: reset with a fetch outstanding, then META_DATA with the old meta id
before the first ``meta_credit`` is dropped with ``irq_error`` set, and a
read that misses afterwards is answered OK.

CONFIG in the shadow of a lookup
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Without rule 7, the walker model failed the check that an answer uses a
seed of the current configuration. Trace: P0 is fetched and cached, a
CONFIG on id 0 and a read of P0 on id 1 enter the queue, and the read of id
1 reads the seed set in the same cycle that the CONFIG is applied. It then
hits with the seeds from before the CONFIG. After a root load for a new
seed epoch this would reuse pads.

Test: with P0 cached, CONFIG (ROOT) followed in the next cycle by READ_ADDR
of a line in P0 gives a metadata fetch for the read.

Checks that the models can fail
-------------------------------

Each model was changed on purpose in a build copy, and the checker found
every change. The changed copies are not kept.

==========================================  ==========  ==========================================  =========
change                                      model       found as                                    states
==========================================  ==========  ==========================================  =========
read answered before its READ_DATA          messages    read of the empty held line                 5,269
READ_DATA held at ingress behind a CONFIG   messages    deadlock (R2)                               26,726
stale META_DATA after the first credit      messages    stale META_DATA taken as a fetched line     2,075,242
READ_DATA on a free id leaves it free       messages    engine holds an id the controller frees     2,189
lock set when the LOCK is taken at ingress  messages    engine locked without an answered LOCK      252
the same, without that invariant            messages    CONFIG not answered OK (the LOCK itself)    4,856
reset leaves the lock set                   messages    engine locked without an answered LOCK      4,065
refused CONFIG leaves ``irq_error`` clear   messages    ``irq_error`` after an error response       50,590
lock ignored by the engine                  messages    CONFIG behind a LOCK not refused            285,048
ROOT refused once locked                    messages    CONFIG not answered OK                      285,344
every applied CONFIG clears ``irq_error``   messages    ``irq_error`` holds until an IRQ_CLEAR is   9,685
(release 1.5)                                           answered
node valid set when the line arrives        walker      node valid only after verification          227
CONFIG does not flush the read stage        walker      answer with a seed of an older config       2,140
fetch needs a free line buffer              walker      deadlock (R3)                               223
==========================================  ==========  ==========================================  =========

The copy that clears ``irq_error`` on every applied CONFIG, as release 1.5
did, failed within the first second: a READ_DATA on a free id is answered
PROTOCOL, and a CONFIG to a guarded register is then applied while that
answer is still on the link.

What the models leave out
-------------------------

The message model does not count cycles. It leaves out the two-cycle
spacing of data messages, which it replaces by a flag on a copied message,
and the start time of credits, which it replaces by the rule that both
resets have cleared and the links are empty. It has no lane jobs, pads or
statuses other than OK, INTEGRITY and PROTOCOL (BYPASS behaves as OK), and
it checks ``irq_error`` only after an INTEGRITY or PROTOCOL response. A
dropped message sets the level in the model too, but no property checks that
it is kept until an IRQ_CLEAR, and the set that wins over a clear in the
same cycle is left to the testbench.
Register numbers and values are not modelled, so a CONFIG to an unknown
register, which is refused whether or not the engine is locked, is not
sent, and the effect of a CONFIG on the caches is left to the walker
model. A LOCK is sent only before the reset, and ROOT only behind a LOCK.
Misused messages never cross the response of their id (rule 2), and a
request without a credit is sent only before the first credit after reset
(rule 3). Links are two deep and one reset is allowed.

The walker model has no responses, data or lanes. An answered lookup frees
its id, and a CONFIG invalidates both caches and starts a new seed epoch.
It has one seed-cache set, two node-cache entries, one tree level above the
seed lines and one metadata credit, and the hash takes one cycle. It does
not model reset, which the message model covers. It is not changed for the
configuration lock. A refused CONFIG, and a LOCK, invalidate nothing and
change no seed, so to the lookup each is only a wait at the head of the
queue, which the model already has.
