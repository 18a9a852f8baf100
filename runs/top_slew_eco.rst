Top slew repair on the routed wires
===================================

After the final extraction of the top, seven pins broke the slew limit of 320 ps at SS, the worst
524 ps at ``rebuffer15100/A`` (509 ps in sign-off). ``repair_design`` would mend them, but the flow
runs it on no stage after global routing, where it took thousands of nets for long wires and made
setup far worse (``runs/top_global_route.rst``). Every one of these nets ran between the walker
column and the logic west of the node cache. The routed wire of ``net9111`` is 230 um long for
pins 50 um apart: M6, the only horizontal layer over ``u_data_low``, is full there, so the router
leads the wire north round the SRAM, up to y 90.9 um. A ``BUFx2`` drives it.

Fix
---

A stage ``9b_eco`` now runs between detailed routing and fill (``flow/top/9b_eco.tcl``, ``make
top-eco``). It reads the routed database, extracts it, and asks the timer for the pins over an aim
of 300 ps (``TOP_ECO_MAX_SLEW``), 20 ps under the limit because sign-off extracts on its own. Then,
in rounds, for every net that holds such a pin:

#. A buffer that drives the net becomes a ``BUFx12f`` of the same threshold flavour.
#. ``insert_buffer -buffer_name eco_slew -net_name eco_slew_net`` puts a ``BUFx12f`` in front of
   the loads over the aim, or of all loads if the driver is over. It goes to the far side of the
   detour where the routed wire strays more than 10 um outside its pins, else midway. Where the
   middle lies on a macro, it goes beside the loads, or beside the driver if that is a gate.
#. Only the new and resized cells are legalised, every other cell locked where it stands.
#. The wires of every net on a changed cell are destroyed, and an incremental global route and
   ``detailed_route`` wire them again.
#. The layout is extracted again and the next round takes what is left, up to four rounds.

Before the slew rounds, every port that meets logic directly gets a buffer again (see below). The
antenna check follows, and the stage writes ``9b_eco.odb``, from which ``10_final`` fills the rows
as before.

Trial on the previous layout
----------------------------

The stage was first run on the routed database of the previous ``make top-final``
(``build/top/9_route.odb``), in a scratch folder. Ten nets were over 300 ps, seven of them over
320 ps. The first version put each buffer midway and used ``BUFx6f``. The legaliser pushed buffers
that fell on the node data SRAM to the nearest row, often back beside the driver, and after four
rounds three pins were still over the aim, two of them over the limit (373 and 323 ps). With the
buffer at the far side of a detour, two rounds left none:

=================================  ================  ==================
figure                             before            after
=================================  ================  ==================
pins over 320 ps, SS               7                 0
worst slew, SS (ps)                523.7             under 300
nets over 300 ps                   10                0
rounds                             none              2
cells changed, by round            none              17 and 4 (12 new)
detailed route per round (s)       none              13 and 3
router violations left             0                 0
setup WNS, SS (ps)                 +37.8             +37.6
hold WNS, SS and FF (ps)           +26.2, +7.5       +26.2, +7.5
=================================  ================  ==================

Each round reroutes only the touched nets (27 in the first), and the router closed its 359 first
violations in one iteration. Four buffers moved over 12 rows in legalisation, the farthest by 9 um
(DPL-9537).

Result
------

In the routed run with the lane budgets (``runs/top_lane_budgets.rst``), 18 pins were over the aim
and 11 over the limit on the flow's extraction, the worst 394.5 ps at
``u_walker.staging[141]$_DFF_P_/D``. One round mended them all::

   eco: round 1, 14 nets over 300 ps
   eco: 22 cells changed, 36 nets to route again
   eco: 0 nets over 300 ps after 1 rounds

=================================  ================  ==================
figure, SS unless named            ``9_route``       ``10_final``
=================================  ================  ==================
pins over 320 ps, SS, TT, FF       11, n/a, n/a      0, 0, 0
worst slew (ps)                    394.5             under 300
buffers added, drivers resized     none              14, 7
router violations                  0                 0 (405 at first)
detailed route of the repair (s)   none              10
setup WNS (ps)                     +40.4             +38.5
hold WNS, SS and FF (ps)           +27.4, +7.2       +27.4, +7.2
=================================  ================  ==================

Six buffers moved over 12 rows in legalisation, the farthest by 19.6 um. The stage took half a
minute.

Sign-off's timing and layout groups on this layout passed the slew items and named the pending row
for removal, but the electrical group failed on another item::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: req_valid
   fail pending/slew/*: nothing fails under the pending row ime:electrical:slew/*: remove the row

With the budgets in placement, setup repair in ``6_place`` had rebuffered the loads of
``req_valid`` and taken its port buffer out, so the port drove an ``OR2x2`` and a ``BUFx2``. The
stage now first gives every port that meets a cell other than a buffer a ``BUFx12f`` of its own
(``insert_buffer -buffer_name eco_port -net_name eco_port_net``) and routes it in the same way.
It found ``req_valid`` alone, and the slew round and the final timing came out as before.

The second run of sign-off's timing and layout groups (``--out build/signoff/ime_phys2``), on the
layout with the port buffer, passed every group but electrical, whose only failure was the pending
row of the slew, read before it was removed::

   FAIL  electrical   13 of 14 items passed, 406 s
         fail pending/slew/*: nothing fails under the pending row ime:electrical:slew/*: remove the row
   PASS  slack        36 of 36 items passed, 413 s
   figures: ... setup_slack_ns=0.043061 hold_slack_ns=0.007091 ...

The row is now removed from ``signoff/pending``. Sign-off was not run again after that, so a clean
pass of the electrical group is still to be seen.
