Lane runs R2 and R3: first routed lane
======================================

R2 is ``make lane-route`` at 19:24 UTC, the first run to reach ``11_final`` (commit ``5bcd0f7``
with the new stages in the working tree). R3 is ``make lane-views`` at 19:27 UTC with the change
that R2 led to.

R2: the scan inputs miss setup
------------------------------

Every path that missed or nearly missed setup at SS ran from a ``scan_in`` port to the ``SI`` pin
of the first flop of its chain::

   Startpoint: scan_in[0] (input port clocked by clk)
   Endpoint: hash_block_q[51]$_DFF_P_
                         157.6  157.6   clock network delay (propagated)
                         720.0  877.6 v input external delay
        1    1.5    8.5   21.3  901.6 v input1938/Y (BUFx6f_ASAP7_75t_L)
        1    0.6   15.0   38.5  940.2 v hold12802/Y (BUFx4_ASAP7_75t_R)
        1    0.7   15.3   40.8  981.0 v hold12803/Y (BUFx4_ASAP7_75t_R)
                               -1.1   slack (VIOLATED)

In functional mode the scan inputs have 720 ps of the period outside the lane. The path needs hold
buffers at FF, because its earliest arrival is 0 against the budget's reference register, and at
SS those buffers and the port buffer take nearly all that is left.

R3: a false path that sign-off did not share
--------------------------------------------

``scan_en`` is free in the flow, so the flow times ``SI`` at the functional period. The scan flop's
``SI`` checks carry ``when: SE`` in Liberty, and the reasoning was that sign-off, with ``scan_en``
held at 0, would not time them. R3 therefore gave the flow a false path on the setup of every
``SI`` pin. The flow then read +14.3 ps at SS and +5.5 ps of hold at FF, but sign-off (R4, in
``lane_03_signoff_first.rst``) did time these paths and found them 31 ps short, because hold repair
had been free to pad them. The false path was taken out again.

=============================  ===========  ======================
figure (flow, func)            R2           R3 (with false path)
=============================  ===========  ======================
setup WNS, TNS at SS           -1.1, -1.1   +14.3, 0
hold WNS at FF                 +1.9         +5.5
scan input setup               -1.1         not timed
=============================  ===========  ======================
