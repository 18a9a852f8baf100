Lane runs
=========

Each row is a run of the lane that decided something. Times are UTC on 25 December 2026, and every
run was made on commit ``5bcd0f7``, ``31d068b``, ``3957fe0`` or ``58599bf`` with the flow's own
changes in the working tree, as its record says. R9 is the current layout of the lane, and R11 its
latest sign-off (OPEN on one bench item). Flow figures come from the stage named, with the slow (SS)
and fast (FF) corners loaded. Sign-off figures come from sign-off's own extraction, and the overflow
of a sign-off row is that of the flow run that made its layout. Runs marked scratch were made with
``make BUILD=<scratch folder> lane-route`` and timed by sign-off from a copy of the configuration
that points at that folder.

=====  =====  ======================================  ===========  =========  ========  =========  ========  =====  ===========  ==============================
run    time   command                                 stage        WNS SS     TNS SS    hold FF    overflow  DRC    area um2     record
=====  =====  ======================================  ===========  =========  ========  =========  ========  =====  ===========  ==============================
R1     19:23  ``make lane-route``                     10_route     +0.7 (a)   0         +0.2 (a)   0         0 (r)  not kept     ``lane_01_fill.rst``
R2     19:24  ``make lane-route``                     11_final     -1.1       -1.1      +1.9       0         0 (r)  not kept     ``lane_02_first_route.rst``
R3     19:27  ``make lane-views``                     views        +14.3 (b)  0         +5.5       0         0 (r)  not kept     ``lane_02_first_route.rst``
R4     19:28  ``signoff run`` (full, no function)     sign-off     -31.1      -134.8    +5.7       0         0      2,955.0      ``lane_03_signoff_first.rst``
T3     19:41  scratch, scan hold margin 0             sign-off     +9.5       0         +1.7       0         0 (r)  not kept     ``lane_04_scan_window.rst``
T4     19:45  scratch, scan hold margin 3             sign-off     +6.4       0         -0.1       0         0 (r)  not kept     ``lane_04_scan_window.rst``
T6     19:54  scratch, scan hold margin 5             sign-off     +3.6       0         +1.3       0         0 (r)  not kept     ``lane_04_scan_window.rst``
R5     19:58  ``make lane-views lane-picture``        views        +2.2       0         +1.7       0         0 (r)  4,255 (c)    ``lane_05_signoff.rst``
R6     19:59  ``signoff run`` (full, no function)     sign-off     +3.6       0         +1.3       0         0      2,822.8      ``lane_05_signoff.rst``
R7     20:05  ``signoff run --only power,ir``         sign-off     -          -         -          0         -      2,822.8      ``lane_05_signoff.rst``
R8     20:15  ``signoff run`` (full, no function)     sign-off     +3.6       0         +1.3       0         0      2,822.8      ``lane_05_signoff.rst``
T7     20:21  scratch, input hold margin 12           sign-off     +3.2       0         +4.8       0         0 (r)  not kept     ``lane_06_input_hold.rst``
R9     20:27  ``make lane-views``, ``signoff run``    sign-off     +3.2       0         +4.8       0         0      2,833.5      ``lane_06_input_hold.rst``
R10    20:41  ``signoff run --record`` (whole)        sign-off     +3.2       0         +4.8       0         0      2,833.5      ``lane_07_full.rst``
R11    21:01  ``signoff run`` (whole)                 sign-off     +3.2       0         +4.8       0         0      2,833.5      ``lane_07_full.rst``
=====  =====  ======================================  ===========  =========  ========  =========  ========  =====  ===========  ==============================

WNS, TNS and hold are in ps, in functional mode. The notes:

(a) at ``9_groute``, since the run stopped at fill.

(b) with the false path on the scan inputs' setup that R4 showed to be wrong.

(c) the flow's design area, which counts taps and the key SRAM. Sign-off's figure is the area of
the standard cells alone, without taps, fill and SRAM.

(r) the router's own count after detailed routing. The KLayout deck ran only in sign-off.
