Engine interface
================

The engine has one clock, ``clk``, and one synchronous active-low reset,
``rst_n``. Every input is registered right behind its pin, and every output is
driven from a register. Message formats, outcomes and registers are given in
the specification (``doc/spec.rst``); this page lists the pins and the cases
in which two requests meet on one resource.

Top ports
---------

=====  ===================  ============================  =========  ====================================
edge   interface            port                          direction  notes
=====  ===================  ============================  =========  ====================================
south  request link         ``req_valid``                 in         one message a cycle
south  request link         ``req_opcode[2:0]``           in         READ_ADDR 1 to CONFIG 5
south  request link         ``req_id[5:0]``               in         transaction id, or fetch id for META_DATA
south  request link         ``req_domain[2:0]``           in         key domain
south  request link         ``req_addr[45:0]``            in         line address, or register number
south  request link         ``req_data[511:0]``           in         line, byte k in bits 8k+7:8k
south  request link         ``req_tag[63:0]``             in         READ_DATA tag
south  request credits      ``req_credit``                out        one pulse a credit
south  response link        ``rsp_valid``                 out        one response a cycle
south  response link        ``rsp_id[5:0]``               out
south  response link        ``rsp_status[1:0]``           out        OK, BYPASS, INTEGRITY, PROTOCOL
south  response link        ``rsp_data[511:0]``           out
south  response link        ``rsp_tag[63:0]``             out        write responses only, else zero
south  metadata fetch        ``meta_valid``                out        one fetch
south  metadata fetch        ``meta_id[5:0]``              out        returned with META_DATA
south  metadata fetch        ``meta_addr[45:0]``           out        line address of the node
south  metadata credits      ``meta_credit``               in         one pulse a credit
north  error                 ``irq_error``                 out        level
west   clock                 ``clk``                       in
west   reset                 ``rst_n``                     in         synchronous, active low
west   scan                  ``scan_en``                   in         shift enable
west   scan                  ``scan_in[83:0]``             in         chains 12j to 12j+11 in ``u_lane<j>``, 48 to 83 at the top
west   scan                  ``scan_out[83:0]``            out
=====  ===================  ============================  =========  ====================================

Lane ports
----------

All lane pins face south, towards the top logic.

=====================  =========  =======================================================
port                   direction  notes
=====================  =========  =======================================================
``clk``                in
``rst_n``              in         registered once more inside the lane
``scan_en``            in
``scan_in[11:0]``      in
``scan_out[11:0]``     out
``job_valid``          in         pad job
``job_slot``           in         0 starts a pass, 1 is the pass's second block
``job_domain[2:0]``    in
``job_key_type``       in         0 data key, 1 MAC key
``job_block[127:0]``   in         AES input block
``job_tag[8:0]``       in         returned with the pad
``pad_valid``          out
``pad_data[127:0]``    out        AES output block
``pad_tag[8:0]``       out
``hash_valid``         in         ciphertext block to hash
``hash_domain[2:0]``   in
``hash_block[127:0]``  in         digits c(2j) in bits 63:0 and c(2j+1) in bits 127:64
``part_valid``         out
``part_hash[63:0]``    out        c(2j)*Hlow ^ c(2j+1)*Hhigh
``cfg_valid``          in
``cfg_kind[1:0]``      in         0 round key, 1 low-digit hash power, 2 high-digit power
``cfg_addr[7:0]``      in         key word {domain, type, round}, or domain in bits 2:0
``cfg_data[127:0]``    in         round key, or power in bits 63:0
=====================  =========  =======================================================

Requests that meet
------------------

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
two messages on one busy id                    the later one is dropped as the specification's outcome table says;
                                               the busy transaction carries on
response and a new request on one id in one    the id is free in the cycle after ``rsp_valid``; a request in the
cycle                                          same cycle as the response is on a busy id
READ_DATA on a free id                         answered PROTOCOL; the id stays busy until that response leaves
READ_DATA before its pads are built            held; the response leaves once the pads are written
two transactions on one line                   not ordered by the engine; each answers from its own data, in any
                                               order
two transactions on one page                   looked up in order; the second hits once the first walk has ended
two pages in one seed-cache set                the later lookup replaces the entry after the earlier lookup has read
                                               it; the earlier transaction keeps its seeds
two walks on one node                          the second waits in the lookup queue and finds the node cached
one node-cache entry for two nodes             the newer fetch replaces it; its valid bit stays clear until the
                                               line is verified
CONFIG against traffic                         applied after every earlier transaction, walk and lane job ends;
                                               later requests wait behind it
CONFIG against a walk                          the walk ends first
reset against traffic                          every transaction is lost without a response; credits restart
=============================================  ===================================================================

Configuration lock
~~~~~~~~~~~~~~~~~~

The register LOCK (0x144) and its outcomes are given in the specification
(``doc/spec.rst``, section Configuration lock). The lock is set in the cycle
in which the LOCK's answer is sent, and a CONFIG is decoded only once every
request ahead of it has ended, so these cases follow from the rules for
CONFIG above.

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
LOCK, then a ROUND_KEY in the next cycle       the ROUND_KEY is a data message one cycle after another and is
                                               dropped, with its credit returned and ``irq_error`` set. The LOCK is
                                               answered OK and leaves ``irq_error`` set. No round key is written.
LOCK, then a ROUND_KEY two or more cycles      the ROUND_KEY waits behind the LOCK and is refused. It is answered
later                                          PROTOCOL with ``irq_error`` set, and nothing is written.
LOCK while reads are outstanding and the       the LOCK waits at the head of the lookup queue, and READ_DATA is
controller holds no credits                    still taken. The reads are answered first, then the LOCK is answered
                                               OK, the engine locks and the LOCK's credit is returned.
LOCK in the first cycle after reset            the controller holds no credit before the first ``req_credit``
                                               pulse, so the LOCK is dropped as a request without a credit and sets
                                               ``irq_error``. The engine stays unlocked.
reset while a LOCK waits, ``rst_n`` low on     the LOCK is lost without a response, and reset clears the lock. An
the pins from cycle c                          OK answer can still leave in c + 1, but the engine is unlocked after
                                               the reset in every case.
read, refused CONFIG, read of the same page    answered in that order: the first read, the CONFIG with PROTOCOL and
                                               ``irq_error`` set, then the second read. The CONFIG invalidates
                                               nothing, so the second read hits the seeds that the first brought
                                               into the seed cache unless another page has replaced them.
two LOCKs                                      the first is answered OK and the second is refused with PROTOCOL
ROOT behind a LOCK                             written and answered OK, and both metadata caches are invalidated.
                                               ``irq_error`` is left as it is.
=============================================  ===================================================================

Error interrupt clear
~~~~~~~~~~~~~~~~~~~~~

The register IRQ_CLEAR (0x145) and the cycles in which ``irq_error`` is set
and cleared are given in the specification (``doc/spec.rst``, section Error
interrupt). An IRQ_CLEAR waits in the lookup queue like every CONFIG, is
accepted whether or not the engine is locked, and is answered OK with zero
data. In the table, t is the cycle in which the IRQ_CLEAR is on the pins and r
the cycle of its OK answer. With the engine idle and a credit held, r = t + 8.
Every dropped message is one that sets ``irq_error``, such as opcode 0.

=============================================  ===================================================================
case                                           outcome
=============================================  ===================================================================
IRQ_CLEAR alone, engine idle                   applied in t + 4, ``irq_error`` 0 from t + 5, answered OK in t + 8,
                                               ``req_credit`` pulsed in t + 9. No register is written and no cache
                                               is invalidated.
message dropped in the cycle in which the      the set wins. ``irq_error`` is 1 in r - 3 and stays 1, so a level
IRQ_CLEAR is applied (on the pins in r - 6,    that was 1 before never falls. The IRQ_CLEAR is still answered OK
t + 2 on an idle engine)                       in r.
message dropped in the next cycle (r - 5,      ``irq_error`` is 0 in r - 3 only and 1 from r - 2. The IRQ_CLEAR is
t + 3 on an idle engine)                       answered OK in r.
data message one cycle after the IRQ_CLEAR     dropped as too close. ``req_credit`` is pulsed and ``irq_error`` set,
                                               both in t + 4. The IRQ_CLEAR is applied after the drop and clears
                                               it, so ``irq_error`` is 0 from t + 5 and the answer is OK in t + 8.
READ_DATA on a free id after the IRQ_CLEAR     the PROTOCOL answer is held until the IRQ_CLEAR has been answered,
(t + 2)                                        and it sets ``irq_error`` again when it leaves.
READ_DATA on a free id two cycles before the   answered PROTOCOL first. The IRQ_CLEAR is applied after that answer
IRQ_CLEAR                                      and clears ``irq_error``.
refused CONFIG, then an IRQ_CLEAR two or       the CONFIG is answered PROTOCOL, with ``irq_error`` 1 in the same
more cycles later                              cycle. The IRQ_CLEAR is answered OK six cycles later at the earliest,
                                               and ``irq_error`` is 0 from three cycles before that answer.
IRQ_CLEAR, then a refused CONFIG two or more   the IRQ_CLEAR is answered OK with ``irq_error`` 0 from r - 3. The
cycles later                                   PROTOCOL answer follows six cycles later at the earliest and sets
                                               ``irq_error``.
LOCK, then an IRQ_CLEAR in the next cycle      the IRQ_CLEAR is a data message one cycle after another and is
                                               dropped, with its credit returned and ``irq_error`` set three cycles
                                               after it. The LOCK is answered OK, the engine locks, and
                                               ``irq_error`` stays 1 until the next IRQ_CLEAR.
LOCK and IRQ_CLEAR two or more cycles apart,   the order is free. Both are answered OK in queue order, the engine
in either order                                locks and ``irq_error`` is cleared. An IRQ_CLEAR behind the LOCK is
                                               decoded locked and still accepted.
ROOT and IRQ_CLEAR, in either order            the order is free. Both are answered OK in queue order. The ROOT is
                                               written, invalidates both metadata caches and leaves ``irq_error``
                                               as it is. The IRQ_CLEAR clears ``irq_error`` and invalidates nothing.
IRQ_CLEAR while reads are outstanding and the  the IRQ_CLEAR waits at the head of the lookup queue, and READ_DATA
controller holds no credits                    is still taken. The reads are answered first, and any INTEGRITY
                                               answer among them is cleared with the rest. ``irq_error`` falls in
                                               r - 3, ``req_credit`` is pulsed in r + 1, and the requests queued
                                               behind the IRQ_CLEAR are then looked up.
IRQ_CLEAR in the first cycle after reset       the controller holds no credit before the first ``req_credit``
                                               pulse, which comes ``CREDIT_START_CYCLES`` cycles after ``rst_n``
                                               rises. The IRQ_CLEAR is dropped as a request without a credit. It
                                               gets no answer and returns no credit, and ``irq_error`` is 1 from
                                               t + 3. A message in the last cycle with ``rst_n`` low is ignored and
                                               sets nothing.
reset while an IRQ_CLEAR waits, ``rst_n``      the IRQ_CLEAR is lost without a response, and ``irq_error`` is 0
low on the pins from cycle c                   from c + 2. An OK answer can still leave in c + 1.
IRQ_CLEAR with ``req_addr[45:12]`` not zero    a CONFIG to an unknown register. It is answered PROTOCOL and sets
                                               ``irq_error``, and nothing is cleared.
=============================================  ===================================================================
