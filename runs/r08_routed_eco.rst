Run r08: ECO on the routed database
===================================

The ECO stage of 5dc8bb7 (flow/scripts/eco.tcl) ran on r07's routed
database. Stages up to detailed routing are r07's, made by the scripts of
c76ac07; 5dc8bb7 only adds procedures that those stages do not call.

The stage extracts the routed wires with the kit's rules and reads them back
with the capacitance scaled as sign-off scales it, so its starting point
equals sign-off's figure for r07::

    routed: WNS -3.954 ns, TNS -1094.919 ns, worst hold slack 0.008 ns
    [INFO RSZ-0038] Inserted 53 buffers in 81 nets.
    [INFO RSZ-0051] Resized 904 instances: 904 up, 0 up match, 0 down, 0 VT
    [INFO RSZ-0032] Inserted 5 hold buffers.
    after the repair, before routing again: WNS -2.905 ns, TNS -20.205 ns, worst hold slack 0.034 ns

An incremental route of the changed nets had stopped in the detailed router
on a non-orthogonal Metal2 wire (DRT-1010), so the stage routes every signal
net again from fresh global routes. That took about 25 minutes, and the
antenna rounds another 6, from 103 nets over the ratio to 0.

=================  ===============  ===============
Sign-off figure    r07              r08
=================  ===============  ===============
setup, slow        -3.954 ns        -2.832 ns
endpoints failing  1,883            1,033
TNS                -938 ns          -584 ns
output budgets     -0.023 ns        met
hold, fast         +0.008 ns        OUTHOLD
slew over limit    123 pins         85 pins
capacitance over   38 pins          28 pins
DRC, antennas      0, 0             0, 0
static drop        0.73%            0.71%
placed cells       47,652           47,900
=================  ===============  ===============

The whole sign-off run (build/signoff/r08) ended in SIGNOFF OPEN: 27 checks
pass, and slack and electrical fail, both on signoff/pending. The run was
made with --record, so runs/signoff.csv holds its figures.

The repair's own estimate (-20 ns of TNS) was far better than the routed
result (-584 ns), because the new and resized cells' wires are estimated
until they are routed again. The flow's routed report and sign-off now give
the same WNS, -2.832 ns, so the flow's figures can be trusted from here on.

The worst path runs between voted copies (copy C's own_state[76] to copy B's
own_state[88]), and the failing endpoints are mostly register-file words,
the voted state and the RAM wrappers' deferred write-back registers. The
slew faults are the select nets of the program RAM wrapper's word-register
multiplexers.

Own checks on the r08 layout: TMR spacing (251 voted bits, closest pair
12.96 um), scan shift through all eight chains of the final netlist,
four-state reset, TopMetal2 (no shape, 0 TM2.bR violations) and the final
floorplan targets all pass.

Next
----

* Scale the estimates' wire capacitance per corner in placement, the tree
  and global routing, as the extraction now is.
* Keep the RAM wrappers and the register file near the column, or on their
  macros' side of a row, by another means than a placement region.
* Repeat the ECO on its own output while TNS still falls.
