Run r07: second full pass
=========================

The same RTL went through the flow of c76ac07 in build/flow, with the fixes
that r06 called for: the LEF's via resistance in the estimates, repair on
the global routes, antenna repair after detailed routing, and every cell
that serves one TMR copy joined to that copy's stripes.

==============  ========  ==================================================
Stage           Time      Result (flow's own figures, slow corner)
==============  ========  ==================================================
placement       377 s     WNS -0.565 ns, TNS -5.1 ns
clock tree      315 s     WNS -0.293 ns; 46 clock buffers joined the stripes
global route    657 s     no overflow; WNS -1.878 ns before repair, -1.018 ns
                          after (615 buffers, 695 cells resized)
detailed route  2031 s    0 violations; antennas 13, 1, then 0 nets in three
                          repair rounds
final           30 s      46,318 cells, 736,833 um2 without fill and diodes
==============  ========  ==================================================

The own routed report, now read from the extracted SPEF, gave WNS
-2.941 ns, TNS -266.6 ns at the slow corner and hold +0.013 ns at the fast
one.

Sign-off
--------

``signoff run --record`` (build/signoff/r07) wrote runs/signoff.csv. Apart
from rows that signoff/pending still held from before the first routed
database, two checks fail::

    fail setup/func/slow_1p08V_125C: -3.9545 ns (at least 0), g_ram[1].u_ram/side_store$_SDFF_PN0_/Q
         to g_ram[2].u_ram/u_ram/u_check/A_DIN[4]; 1883 of 8067 endpoints miss, by 938.4 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.022856 ns (at least 0), ... to smp_in_ready
    fail slew/func/slow_1p08V_125C: 123 pins over; worst g_ram[0].u_ram/_2282_/S 6.615 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 38 pins over; worst ... A_DOUT[29] 238.2 fF (at most 64)

=================  ===============  ===============
Figure             r06              r07
=================  ===============  ===============
setup, slow        -3.270 ns        -3.954 ns
endpoints failing  2,107            1,883
TNS                -1,677 ns        -938 ns
hold, fast         -0.029 ns        +0.008 ns
slew over limit    251 pins         123 pins
antenna nets       20               0
DRC, LVS           0, clean         0, clean
static drop        1.71%            0.73%
placed cells       46,967           47,652
=================  ===============  ===============

Everything else passes, TMR spacing included (own check: 251 voted bits,
closest pair 12.96 um, 46 cells outside the copies that serve one copy, all
in that copy's stripes). The scan shift, four-state reset, TopMetal2 and
final floorplan checks pass on the r07 layout.

Sign-off reads the slow corner with 12% more wire capacitance than the
extraction, and the fast corner with 12% less (the SPEF's C_UNIT). The flow's
-2.941 ns was nominal, which is most of the gap to -3.954 ns. The worst
paths are still RAM wrapper logic on the wrong side of a macro row: an
o21ai_1 of the YRAM wrapper at (349, 759) um, above the XRAM macro, drives
0.259 pF to a gate at (349, 366) um in the MAC channel, 2.89 ns.

Three tries to fence the units of the MAC channel below the XRAM row during
global placement failed. The placer counts every fixed cell against each
region and stopped at 110% and 117% utilization (GPL-0301), and fencing the
first placement alone did not keep the units there through the second.

Next
----

* An ECO on the routed database that repairs slew, capacitance, setup and
  hold on the extracted and scaled wires, then routes again.
* Scale the estimates' capacitance per corner as sign-off does.
* Keep the RAM wrappers on their macros' side of the row by another means
  than a placement region.
