Run r09: second ECO round
=========================

Commit d780771 runs the ECO script twice, the second time (stage 6_4_eco) on
the first round's routed result, because the first round's repair had seen
the wires of its own changes only as estimates. The databases up to
6_3_eco are r08's; placement, the tree and global routing were run again
under d780771 and gave the same databases, so detailed routing was not
repeated.

::

    routed: WNS -2.832 ns, TNS -583.903 ns, worst hold slack 0.027 ns
    [INFO RSZ-0038] Inserted 32 buffers in 58 nets.
    [INFO RSZ-0051] Resized 487 instances: 486 up, 1 up match, 0 down, 0 VT
    after the repair, before routing again: WNS -1.986 ns, TNS -59.246 ns, worst hold slack 0.033 ns

Routing again took about 30 minutes, and two antenna rounds took the
violations from 67 nets to 2 and then 0.

=================  ===============  ===============
Figure             r08              r09
=================  ===============  ===============
setup, slow        -2.832 ns        -2.445 ns
endpoints failing  1,033            896
TNS                -584 ns          -516 ns
hold, fast         +0.027 ns        +0.026 ns
slew over limit    85 pins          73 pins
capacitance over   28 pins          21 pins
DRC, antennas      0, 0             0, 0
static drop        0.71%            0.72%
placed cells       47,900           48,031
=================  ===============  ===============

The sign-off run (build/signoff/r09, --record) ended in SIGNOFF OPEN: slack
and electrical fail, both on signoff/pending, and every other check passes.
The TMR spacing, scan shift, four-state reset, TopMetal2 and floorplan checks
pass on this layout.

The second round gained less than the first (0.4 ns of WNS against 1.1 ns),
and again the routed result fell far short of the repair's estimate. More
rounds will not close 2.4 ns. The paths are long because of where the RAM
wrappers and the register file are placed, which only placement can change.
