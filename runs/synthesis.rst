Synthesis and cell counts
=========================

Both levels are synthesized at the SS corner with RVT and LVT cells, registers kept with their
names and polarity, and the RTL's clock gates kept (``make lane-synth``, ``make top-synth``; the
top takes the lane as a black box). The counts below are those of the synthesized netlists, before
scan, clock tree and repair, on the RTL of commit ``1b442d7``.

========  =========  ==========  ===============  ===============  ===================================
level     cells      registers   area um2         planned cells    note
========  =========  ==========  ===============  ===============  ===================================
lane      16,703     2,453       3,747 (with      26,000           ``HASH_DIGIT_BITS`` = 64
                                 the key SRAM)
lane      12,632     2,422       3,273            26,000           ``HASH_DIGIT_BITS`` = 32, not used
top       33,686     9,190       35,874 (with     14,000           lanes as black boxes
                                 10 SRAMs)
flat      100,498                                 118,000          four lanes and the top
========  =========  ==========  ===============  ===============  ===================================

The digit width is set at 64, the value of 32 to 64 that brings the lane nearest its planned size.
Only 32 and 64 divide the 64-bit multiplier into whole digits in this RTL. The lane stays below
the plan because its S-box is a compact logic circuit, and its hash multiplier at 64-bit digits is
about 8,000 cells. After scan, clock tree and hold repair the routed lane holds 19,447 cells.

The top is more than twice its planned size. Its flip-flops alone are 9,190: the port registers of
both 512-bit links and their tags, a register bank in front of and behind every lane port, the
per-id transaction table, the lookup queue, the walker's 512-bit staging register and the root and
configuration registers. The locked size limit of the top (28,000 cells, checked at 1.5 times) still
admits it, and the pending list notes that this limit doubles the specification's plan.
