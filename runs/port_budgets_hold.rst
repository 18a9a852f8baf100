Lane-port budgets with a hold side
==================================

In release 1.2 the lane-port budgets gave the top 190 ps on the job, hash and configuration inputs
and 160 ps on the pad and partial-hash outputs, and 0 ps on the hold side in both directions. The
top closed against them with 6.5 to 9.8 ps to spare, while every flat path through those ports
kept 437 to 518 ps of setup slack, most of it on the lane's side. The outputs met only with the
reconvergence credit between the lane's launch clock and the top's capture clock, which no budget
file carries.

Measurement without cross-level credit
--------------------------------------

The flat table now measures a lane output's use and early margin with the reconvergence credit
switched off, as an input's arrival always was, and judges each group against a hold budget too.
The read-back of the hand-off budget files prints each group's worst setup and hold slack and fails
on any negative one. On the release 1.2 layout both failed on the lane outputs (``scripts/``
changes of commit ``00791c1``):

===================================  ==========================  ==========================
figure, release 1.2 layout           flat table                  budget read-back
===================================  ==========================  ==========================
pad and partial-hash outputs, SS     -5.2 to -9.2 ps of margin   -1.0 to -5.3 ps setup
pad and partial-hash outputs, FF     -2.8 to -9.3 ps early       -5.2 to -11.7 ps hold
job, hash, configuration, SS         +6.5 to +7.8 ps of margin   +2.8 to +4.1 ps setup
===================================  ==========================  ==========================

Switching the credit off moved the inputs by nothing and the outputs by up to 29.0 ps at SS
(``u_lane0/scan_out[0]``) and 16.4 ps at FF; ``u_lane3/pad_data[45]`` went from 153.2 to 169.2 ps
used. The read-back was seen to fail on two bad
inputs: a reset budget cut to 390 ps (``FAIL u_lane0/rst_n setup slack -8.9 ps``) and a data budget
cut to 100 ps in a file that otherwise passed (``FAIL u_lane3/hash_domain[0] setup slack
-7.9 ps``). A scratch copy of the budgets with hold budgets of 15 ps moved every early margin of the
flat table by exactly 15.0 ps and every hold slack of the read-back by 15 ps, and a hold budget of
the wrong sign was refused by both.

The flat table and the read-back differ in two ways that the budgets do not cause. The flat table
counts from the mean over the registers of both levels and the budget files from the mean over the
top's alone (3.8 ps apart at SS on the release 1.2 layout). The scan groups run to the top's west
ports, whose constraints keep their reference register, so the flat table charges that register's
offset from the mean (25.9 ps at SS, 14.2 ps at FF) where the budget files count from the mean.

Derivation
----------

The budgets are derived in the flow guide, section Port budgets, by ``scripts/port_budgets.py``
from the needs that release 1.2 measured: the top's from the flat table without credit
(``runs/lane_port_slack_r12.csv``) and the lane's from the routed lane alone
(``runs/lane_port_needs_r12.csv``, ``make lane-needs``). Each group's spare time is split evenly.
``make budgets-check``, part of ``make ci``, was seen to fail when one budget of the lane's sign-off
configuration was raised by 10 ps in a scratch copy (``port_budgets: FAIL not as derived from
runs/port_needs.csv: signoff/ime_lane.toml``). In ps:

==================================  ===========  ===========  ===========  ===========  ================
group                               budget, 1.2  budget, 1.3  hold, 1.2    hold, 1.3    lane's spare, SS
==================================  ===========  ===========  ===========  ===========  ================
``job_*``, ``hash_*``, ``cfg_*``    190          420          0            0            246.7
``pad_*``, ``part_*``               160          360          0            30           197.4
``rst_n``                           430          560          0            0            167.9
``scan_*`` in, func                 720          660          0            0            77.4
``scan_*`` out, func                720          690          0            20           53.0
``scan_in*``, shift                 4,370        7,040        0            0            2,808.6
``scan_out*``, shift                4,370        7,070        0            20           2,784.2
``scan_en``, shift                  7,000        7,160        0            0            1,705.5
==================================  ===========  ===========  ===========  ===========  ================

The first derivation gave every group whose launching side allowed it a hold budget, the data
inputs 10 ps, the reset and the scan enable 40 ps. On the layout of run D of
``runs/top_added_cells.rst`` the top then added 827 hold cells on the lane-input paths (26 in
release 1.2), and the lane, which measured 13.5 ps to spare on its inputs' hold with no budget,
kept 1,271 hold buffers against 1,211. A hold budget therefore goes only to a group whose capturing
registers need the value held past the mean: the lane outputs (the top's registers needed up to
9.3 ps) and the scan outputs (3.0 ps).

Result
------

On the layout of release 1.3 every group of the flat table lies within its budget, in both modes,
without cross-level credit (``runs/lane_port_slack.rst``). The thinnest, in ps:

==========================================  =========  ===========  ========  ===========
group                                       SS margin  lane         FF early  lane
==========================================  =========  ===========  ========  ===========
``job_*``, ``hash_*``, ``cfg_*`` (input)    100.8      ``u_lane0``  26.8      ``u_lane1``
``pad_*``, ``part_*`` (output)              52.7       ``u_lane3``  24.5      ``u_lane3``
``rst_n`` (input)                           146.5      ``u_lane0``  114.8     ``u_lane2``
``scan_*`` (input, func)                    51.1       ``u_lane2``  19.5      ``u_lane1``
``scan_*`` (output, func)                   53.3       ``u_lane3``  13.1      ``u_lane0``
``scan_en`` (shift)                         1,091.0    ``u_lane0``  241.9     ``u_lane2``
==========================================  =========  ===========  ========  ===========

The table counts from the mean clock arrival at the top's registers, as the budget files do (305.2
ps at SS, 190.1 ps at FF). The read-back of the budget files (``make handoff-check``) passed at
every corner in both modes and agrees with the table within 0.3 ps on every budget group. The scan
groups read up to 35.0 ps more margin in the read-back, because the flat session keeps the top's own
west-port constraints, which count from a reference register.

The lane signed off against the new budgets (``build/signoff/ime_lane`` of the working build): setup
+12.1 ps at SS, set by ``scan_in[7]``, and hold +4.4 ps at FF. Its hold cells fell from 1,211 to
878, with the delay cells of ``runs/top_added_cells.rst`` rather than the budgets.
