Flat scan groups against the budget read-back
=============================================

On the patched top of release 1.4 the flat lane-port table read the scan groups up to 34.2 ps
less margin than the budget read-back, while every other group agreed within 0.3 ps. Both runs
count from the mean clock arrival at the top's registers (305.3 ps at SS, 190.2 ps at FF), and
both find the same mean. The layout, the lane and the budgets are those of release 1.4, copied
from its build.

Cause
-----

The scan groups are the only ones whose paths start or end at the top's own ports (``scan_in``,
``scan_en`` and ``scan_out`` on the west edge). The top's constraints give these ports delays from
``at_mean_arrival clk``, the register nearest the mean. In the flat session the registers of both
levels are counted, so the chosen register is a lane register,
``u_lane2/u_hash.g_power[7].high[47]$_DFF_P_``, near the joint mean of 311.1 ps. Its clock arrives
at 287.0 ps early and 335.2 ps late at SS:

.. code-block:: text

   probe: at_mean_arrival -clock clk -reference_pin ... u_lane2/u_hash.g_power[7].high[47]$_DFF_P_/CLK
   probe: mean both levels 311.14817513437947
   (clk ^) r 287.049:335.246 f ---:---

An input port is launched at that register's late arrival, 29.9 ps after the top's mean, and its
hold is judged from its early arrival, 18.3 ps before it. An output port is captured at the early
arrival, 18.3 ps before the mean. The hand-off files, which the read-back reads, give the same
ports ``-clock clk`` delays with the mean added as a number. Every pin of the scan groups moved by
exactly that offset when the flat session was given the hand-off form of the port delays, and no
pin of another group moved:

==========================  ======================  ==========================
groups                      used, SS and FF         early margin, SS and FF
==========================  ======================  ==========================
scan inputs, ``scan_en``    -30.0 and -17.6 ps      +18.3 and +11.3 ps
scan outputs                -18.3 and -11.3 ps      +30.0 and +17.6 ps
every other group           0                       0
==========================  ======================  ==========================

Fix
---

``scripts/flat_timing.tcl`` now links the design a second time for the group tables, with the
mode's constraints written by ``scripts/handoff_sdc.py`` at the measured mean, which is the rule of
the hand-off files. The first link, with the mode's own constraints, still gives the summary and
the slack columns, so these stay true flat timing as sign-off takes it. The table's rows, budgets
and verdicts are unchanged in form, and every row still lies within its budget.

Setup margin at SS, in ps (``python3 scripts/flat_readback.py`` prints both sides):

=====  ===============  ========  ===========  ==========  =========  ==========
mode   group            instance  flat before  flat after  read-back  difference
=====  ===============  ========  ===========  ==========  =========  ==========
func   ``scan_*`` in    u_lane0   106.8        136.7       137.4      0.7
func   ``scan_*`` in    u_lane1   142.9        172.8       173.6      0.8
func   ``scan_*`` in    u_lane2   52.0         81.9        82.6       0.7
func   ``scan_*`` in    u_lane3   53.1         83.1        83.3       0.2
func   ``scan_*`` out   u_lane0   239.7        257.9       258.8      0.9
func   ``scan_*`` out   u_lane1   163.1        181.4       185.6      4.2
func   ``scan_*`` out   u_lane2   81.7         99.9        102.0      2.1
func   ``scan_*`` out   u_lane3   54.1         72.3        77.2       4.9
shift  ``scan_in*``     u_lane0   2,842.3      2,872.2     2,872.9    0.7
shift  ``scan_in*``     u_lane1   2,878.4      2,908.3     2,909.1    0.8
shift  ``scan_in*``     u_lane2   2,787.5      2,817.4     2,818.2    0.8
shift  ``scan_in*``     u_lane3   2,788.7      2,818.6     2,818.8    0.2
shift  ``scan_out*``    u_lane0   2,975.2      2,993.4     2,994.3    0.9
shift  ``scan_out*``    u_lane1   2,898.6      2,916.9     2,921.1    4.2
shift  ``scan_out*``    u_lane2   2,817.2      2,835.5     2,837.6    2.1
shift  ``scan_out*``    u_lane3   2,789.6      2,807.9     2,812.7    4.8
shift  ``scan_en``      u_lane0   1,091.7      1,121.7     1,125.5    3.8
shift  ``scan_en``      u_lane1   1,955.1      1,985.0     1,989.0    4.0
shift  ``scan_en``      u_lane2   2,480.9      2,510.9     2,514.9    4.0
shift  ``scan_en``      u_lane3   2,199.6      2,229.6     2,233.8    4.2
=====  ===============  ========  ===========  ==========  =========  ==========

Early margin at FF against the read-back's hold slack, in ps:

=====  ===============  ========  ===========  ==========  =========  ==========
mode   group            instance  flat before  flat after  read-back  difference
=====  ===============  ========  ===========  ==========  =========  ==========
func   ``scan_*`` in    u_lane0   43.5         54.8        54.7       -0.1
func   ``scan_*`` in    u_lane1   19.4         30.7        30.6       -0.1
func   ``scan_*`` in    u_lane2   48.2         59.6        59.5       -0.1
func   ``scan_*`` in    u_lane3   77.1         88.4        88.3       -0.1
func   ``scan_*`` out   u_lane0   13.0         30.7        30.2       -0.5
func   ``scan_*`` out   u_lane1   32.5         50.1        49.1       -1.0
func   ``scan_*`` out   u_lane2   75.9         93.6        92.0       -1.6
func   ``scan_*`` out   u_lane3   87.4         105.0       103.4      -1.6
shift  ``scan_in*``     u_lane0   43.5         54.8        54.7       -0.1
shift  ``scan_in*``     u_lane1   19.4         30.7        30.6       -0.1
shift  ``scan_in*``     u_lane2   48.2         59.6        59.5       -0.1
shift  ``scan_in*``     u_lane3   77.1         88.4        88.3       -0.1
shift  ``scan_out*``    u_lane0   13.0         30.7        30.2       -0.5
shift  ``scan_out*``    u_lane1   32.5         50.1        49.1       -1.0
shift  ``scan_out*``    u_lane2   75.9         93.6        92.0       -1.6
shift  ``scan_out*``    u_lane3   87.4         105.0       103.4      -1.6
shift  ``scan_en``      u_lane0   765.0        776.3       774.6      -1.7
shift  ``scan_en``      u_lane1   443.7        455.0       453.2       -1.8
shift  ``scan_en``      u_lane2   241.8        253.1       251.3      -1.8
shift  ``scan_en``      u_lane3   377.0        388.3       386.2      -2.1
=====  ===============  ========  ===========  ==========  =========  ==========

What is left
------------

The scan inputs now agree within 0.8 ps on both sides. The scan outputs and ``scan_en`` still
differ by up to 4.9 ps on setup and 2.1 ps on hold, and this cannot be removed without changing
what the table measures. The flat table measures at the lane's own cells on the pin's net (its
driver for an output, the latest of its loads for an input), so the lane's wire between that cell
and its pin counts to the top. The read-back ends at the pin, where the lane's timing view gives
the pin capacitance and, for an output, the slew. That wire adds to the top's time on setup and
helps it on hold, so the flat table is the stricter of the two on setup and up to 2.1 ps the more
lenient on hold. Per pin the setup difference of the scan outputs runs from 0.4 to 9.6 ps at SS.
On the largest, ``u_lane3/scan_out[10]``, the wire to the top's first buffer takes 52.8 ps flat
and 44.8 ps in the read-back, and the slower slew costs that buffer 1.5 ps more:

.. code-block:: text

   flat       85.5   39.6   455.4 v u_lane3/output2173/Y (BUFx3_ASAP7_75t_L)
             169.3   52.8   508.3 v rebuffer21521/A (BUFx12f_ASAP7_75t_L)
              31.8   51.0   559.2 v rebuffer21521/Y (BUFx12f_ASAP7_75t_L)
   read-back  92.8    0.0  3235.3 v u_lane3/scan_out[10] (ime_lane)
             155.8   44.8  3280.1 v rebuffer21521/A (BUFx12f_ASAP7_75t_L)
              31.3   49.5  3329.6 v rebuffer21521/Y (BUFx12f_ASAP7_75t_L)

The other groups agree with the read-back within 0.2 ps on the sides that the table judges, and
within 0.5 ps on the others. ``scripts/flat_readback.py`` judges each row where the table does
(setup at SS, hold at FF) and, at its default tolerance of 2 ps, fails on 11 of the 40 scan rows,
all of them scan outputs or ``scan_en``. With ``--groups ''`` and ``--tolerance 5`` it passes all 88
rows of every group, at most 4.9 ps apart.

Checks
------

The table still fails a cut budget. With the functional ``scan_*`` input budget of a copy of
``signoff/ime_lane.toml`` cut from 660 to 570 ps, both corners were run again and the table exited
with 1:

.. code-block:: text

   table: FAIL func ss u_lane2 scan_* (input): margin -8.1 ps (scan_in[10])
   table: FAIL func ss u_lane3 scan_* (input): margin -6.9 ps (scan_in[5])
   table: 2 port groups outside their budget

Every pin of the other groups has the same used time, early margin and slacks as before in all
10,304 rows of the CSV file, and the summary (setup +10.4 ps at SS, hold +9.8 ps at FF in func) is
unchanged. The largest reconvergence credit on the lane outputs fell from 29.6 to 12.2 ps at SS,
because the port delays no longer share a clock path with a lane register.

Not changed or not checked: the lane-input sizing of the routed top (``flow/top/port_sizing.tcl``)
still measures with the mode's own constraints, which charge the scan inputs the same offset, so it
sized against a stricter figure than the table now gives. The make rules of the flat runs do not
name ``scripts/handoff_sdc.py`` as a prerequisite, so a change to it does not start them again.
