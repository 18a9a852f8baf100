Hold cells and cells added at the top, release 1.6
==================================================

The release run of 1.6 (``make_signoff.rst``, commit ``d727775``) left two targets of the top
open, with no attempt made at them: 3,427 hold cells against 2,666, and 23,705 cells added by the
layout, spares aside, against 20,458. This record gives the cause that the cell census showed, the
attempts made on it and their figures, and why the release stays on the base of that run. Every
trial ran on 27 December 2026 in a clone of its own under ``/var/cache``, with the threads that the
Makefile pins (4 for the layout stages, 6 for the top's routing, 12 for sign-off).

Cause
-----

The hold census of the release run (``top_hold_buffers.rst``) puts 1,454 of the 3,427 hold cells
on the paths from the lane outputs, against 804 in release 1.5. The budgets derived on the first
base with spares give the pad and partial-hash outputs no hold budget, because the top's registers
were measured to need nothing held past the mean (9.3 ps before it). That measurement was made on
a layout whose hold repair the budget in force had steered: the layout repairs hold against the
budget that it is given, so the need measured on it follows that budget. With no budget the top
delays the paths from the lane outputs until its registers need nothing, although the lane keeps
those outputs unchanged until 65.2 ps after the mean without a cell. Each of those hold cells also
costs setup on a path that the port budget bounds.

The other count is mostly timing buffers: 15,793 ``rebuffer`` cells against 11,300 in release 1.5.
Of them 5,191 come from the first round of setup repair on the global routes, whose buffering step
added 5,237 buffers at a slack of -22.7 ps (-25.7 ps at that row); the logic rebuilding after it
took the slack to +6.1 ps.

Trials
------

Cells are the stage database's instances without fill (taps, partitions and SRAMs included).
Trials T17b and T17c start from the release run's databases, T17f and T17g from T17e's, T17i from
T17h's and T17j from T17e's, and each changes only the stage named; T17a, T17e and T17h rebuild the
lane and the top.

=======  ===================================================  ==========  ==========  =========  ===========  ============
trial    change                                               stage       cells       hold       setup, SS    clock skew
=======  ===================================================  ==========  ==========  =========  ===========  ============
release  release run of 1.6                                   sign-off    64,151      3,427      +50.9        24.7 (s)
T17a     output groups take the lane's free hold: pad and     sign-off    59,602      2,526      +41.5        26.6 (s)
         partial-hash outputs 40 ps, scan outputs 20 ps
T17b     first setup round on the global routes without       8_groute    57,980      3,248      -15.3        n/a
         buffering (release base)
T17c     repair after the tree closes the ends within reach   8_groute    63,356      3,241      +42.6        n/a
         (release base)
T17e     as T17a, scan outputs without a hold budget, lane    sign-off    62,893      2,554      +61.6        32.5 (s)
         scan inputs repaired to a 10 ps hold margin
T17f     T17e's tree, area priced at 0.6 on the global        8_groute    62,695      2,514      +41.9        n/a
         routes (half the default)
T17g     T17e's tree, slack past the aim given for area on    8_groute    62,923      2,518      +40.1        n/a
         the global routes
T17h     as T17e, lane scan inputs at 5 ps again              10_final    60,452      2,907      +59.6        32.4 (t)
=======  ===================================================  ==========  ==========  =========  ===========  ============

(s) sign-off's clock skew at SS; (t) the trim's own spread on its last extraction. Setup is
sign-off's where the stage reads sign-off and the flow's on the stage named otherwise; cells and hold
cells are those of ``10_final`` for the rows that reach it. T17e's own ``8_groute`` held 62,856 cells and 2,520 hold
cells.

T17a: the lane's free hold on its outputs
  ``scripts/port_budgets.py`` gave an output group the hold that its lane keeps without a cell:
  the lane's earliest change after the mean at FF, less the 8 ps hold uncertainty and a 5 ps aim,
  rounded down to 5 ps and at most 40 ps. The port-path hold repair on the global routes took off
  787 hold buffers and put back 785 (1,411 and 1,451 in the release run), and the setup repair on
  the global routes added no buffer and stopped at +29.1 ps. The top signed off at +41.5 ps of
  setup, +6.9 ps of hold, 26.6 ps of clock skew and 18.2 ps of port skew. The lane, laid out again
  under the new budgets, failed sign-off's hold by 1.8 to 2.4 ps at every corner on ``scan_in[11]``
  to ``u_aes.state1[99]``'s scan input, and its global routes showed its scan outputs at -1.2 ps
  of hold at FF against their new 20 ps budget.

T17b: no buffering in the first round on the global routes
  The first round resized 176 cells and stopped at -15.3 ps, and the two later rounds, with every
  move allowed, changed nothing (``further steps gained less than they cost``). The logic
  rebuilding that closes setup builds on those buffers.

T17c: ends within reach closed after the tree
  ``set_opt_config -close_reachable 1`` ahead of the repair after the tree. That repair ended at
  -23.0 ps (-24.0 ps), the first round on the global routes added 4,666 buffers (5,237), but the
  logic rebuilt by setup repair grew by 1,312 cells: 624 cells fewer (1%).

T17e: the scan outputs without a budget, the lane's scan inputs with more margin
  The scan outputs reach the top's chain, which the layout times against the lane's own view with
  no budget, so their 20 ps served no repair; and the lane's scan inputs took a hold margin of
  10 ps. ``make signoff SIGNOFF_FLAGS=--record`` in that clone gave SIGNOFF PASS on the lane (27
  checks) and on the top base (29), with +61.6 ps of setup, +9.4 ps of hold and 2,554 hold cells.
  But the base's clock skew was 32.5 ps and its port skew 20.8 ps at sign-off, against the trim's
  27.3 ps on its own extraction: sign-off reads the registers behind ``u_dispatch.u_partner_gate``
  up to 11.3 ps later than the flow's mean arrival, where its other registers read 2.4 ps later on
  average (standard deviation 1.0 ps). The setup repair on the global routes added 5,049 buffers.
  The patched top on this base failed sign-off: setup -369.3 ps at SS on the change's path to
  ``u_egress.irq_error`` and 303 nets rerouted against at most 300.

T17f and T17g: area priced higher, slack given for area
  ``set_opt_config -area_per_period 0.6`` and ``-spend_slack 1`` on the global routes added 5,030
  and 5,237 buffers against T17e's 5,049 on the same tree: neither steers the buffering step.

T17h: as T17e with the lane's scan inputs at 5 ps
  The lane's final DEF held 187 components fewer than the release run's, so the top was a new draw. Its
  setup repair on the global routes added no buffer, but the trim's first round, which resized
  17 leaves, read 32.4 ps on the new extraction against the 24.0 ps that it had foreseen, and
  left hold at FF at 3.4 ps, under its floor of 9 ps, so no later round changed anything. The top
  holds 2,907 hold cells.

Result
------

The output hold budget cuts the top's hold cells on the lane-output paths by about half on every
draw (785 to 797 put back by the port-path repair, against 1,451), and the cells by 1,300 to
4,500, but the three bases laid out with it signed off or trimmed to a clock skew of 26.6, 32.5
and 32.4 ps, the lane of the first failed hold, and the metal-only ECO on the second missed setup
and the reroute goal. The cells added moved by 1% at most under three attempts on the setup repair
itself (T17b, T17c, T17f with T17g), or lost the setup target. The release run's base meets the
setup, clock skew, port skew and clock estimate targets and carries a signed-off ECO, so the release
stays on it, with the hold cells and the cells added open at their figures of that run. The
budgets and the lane margin were taken back (commit ``f4c6d9e``), and a rebuild of the release at
the commit that follows is recorded in ``make_signoff.rst``.

The trim's trials on these bases are in ``top_skew_trim.rst`` (T17d, T17i, T17j), and the ECO's
attempt at the clock nets' spacing in ``eco_irqclear.rst``.
