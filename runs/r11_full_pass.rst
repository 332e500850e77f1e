Run r11: full pass on the fitted estimates
==========================================

Run r10's trial d was taken on to GDS. Placement and the tree are trial b's
(the scripts of 02b742e, unchanged since), global route is trial d's
(6211bfa). Detailed routing ran the script of r09. The first ECO round ran
the ECO script of 01ca8f7, and the second round the one of 1c38904, because
the first round's result showed that script's estimates to be wrong. A
rebuild from 1c38904 therefore runs both rounds the new way, which r11 did
not do.

==============  ========  ===================================================
Stage           Time      Result (slow corner)
==============  ========  ===================================================
placement       306 s     flow's own WNS -1.081 ns, TNS -4.5 ns; in func
                          mode with ideal clocks, see below
clock tree      382 s     -0.294 ns, TNS -0.65 ns (func: -0.151 ns)
global route    843 s     -1.365 ns, TNS -51.4 ns (func: -1.163 ns, -31.8 ns)
detailed route  2169 s    0 violations; antennas 1 net, then 0
first ECO       2504 s    routed -2.098 ns, TNS -349 ns; repair expected
                          -0.401 ns; routed again -2.626 ns, TNS -209 ns
second ECO      see text  repair expected -1.849 ns, TNS -16.5 ns
==============  ========  ===================================================

"Flow's own" figures are taken with scan_en and test_mode free, as the
repair sees them. The func figures are the stage timing reports, which keep
the SDC's case analysis, as sign-off's func mode does. Routed figures are
extractions with the kit's rules, scaled 1.12 as sign-off scales them.

ECO estimates
-------------

The first round repaired on the extracted SPEF with placement estimates for
the nets that it changed. It expected -0.401 ns and routed to -2.626 ns. On
its result the worst paths held a chain of 30 sg13g2_buf_1 that its repair
had strung along one detoured net (``g_ram[1].u_ram/rebuffer33380`` to
``rebuffer33409``, on a path from a YRAM word register to
``g_ram[1].u_ram/side_scrub_on_pins``). A second round with the same script
expected -0.397 ns and routed to -3.662 ns, TNS -139.7 ns; that result was
set aside.

The second round that r11 keeps ran 1c38904's script on the first round's
result. It routes every net globally after the extraction and estimates
the changed nets on those routes::

    global routes before the repair: WNS -2.140 ns, TNS -138.880 ns, worst hold slack 0.029 ns
    routed: WNS -2.626 ns, TNS -208.725 ns, worst hold slack 0.014 ns
    4 nets over a slew or capacitance limit buffered
    final |  71 |  450 |  402 |  0 |  369 |  +0.5% |  -1.849 |  -169.6 |  -16.5 |  65 | u_ctrl/u_copy_b/own_state\[89\]$_DFF_PN0_/D
    after the repair, before routing again: WNS -1.849 ns, TNS -16.459 ns, worst hold slack 0.031 ns

The stage log of this round was overwritten in part while the run went on
(a copy of another run's logs went into its folder), so these lines were
taken from it during the run.

Sign-off
--------

``signoff run --record`` (build/signoff/r11, in the scratch checkout with
the lock beside it) ended in SIGNOFF FAIL::

    fail setup/func/slow_1p08V_125C: -4.0082 ns (at least 0), u_ctrl/u_copy_b/own_state[57]$_DFF_PN0_/Q
         to u_ctrl/u_copy_b/own_state[88]$_DFF_PN0_/D; 658 of 8067 endpoints miss, by 206.9 ns in all
    fail hold/func/fast_1p32V_m40C: -0.05322 ns (at least 0), u_core/ex_rs2[2]$_DFF_P_/Q
         to u_ctrl/u_copy_c/own_state[21]$_DFF_PN0_/SCD; 32 of 8056 endpoints miss, by 0.5731 ns in all
    fail slew/func/slow_1p08V_125C: 6 pins over; worst wire31902/A 2.941 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst fanout33252/X 360.1 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 238.73 ps (at most 150), g_ram[2].u_ram/deferred_addr[5]$_DFFE_PP_/CLK

=================  ===============  ===============
Figure             r09              r11
=================  ===============  ===============
setup, slow        -2.445 ns        -4.008 ns
endpoints failing  896              658
TNS                -516 ns          -207 ns
hold, fast         +0.026 ns        -0.053 ns
slew over limit    73 pins          6 pins
capacitance over   21 pins          7 pins
clock slew, typ    none over        1 pin, 238.7 ps
DRC, LVS           0, clean         0, clean
static drop        0.72%            1.00%
placed cells       48,031           48,687
=================  ===============  ===============

Everything else passes. The TMR spacing (251 voted bits, closest pair
12.96 um), scan shift, four-state reset, TopMetal2 and final floorplan
checks pass on this layout (make checks in the scratch checkout).

The worst setup paths are the voted AGU step loops
(``u_ctrl/u_copy_*/u_x_step``), in which four nets inside one copy carry
130 to 170 fF on an sg13g2_nor4_2 or sg13g2_xnor2_1, 1.4 to 1.8 ns each.
The clock pin over the slew limit hangs on a tree net
(``clknet_6_10_0_core_clk_regs``) whose buffer sits in the MAC channel at
(123, 497) um and whose loads sit above the XRAM macro, 222 fF of wire
round the macro.

Diagnosis
---------

The fitted estimates brought the flow's figures close to the extraction:
the global routes of the first round's result read -2.14 ns against
-2.63 ns extracted, where r09's had read -1.0 ns against -2.8 ns. The ECO
itself did not converge. Each round removes every wire and routes the whole
design again, so the repair sees the old routes of the nets it leaves alone,
and the new routes move the worst slack by more than the repair gained:
-2.098 ns before the ECO, -2.626 ns after the first round, -3.662 or
-4.008 ns after a second round with either estimate. A round that routes
only the changed nets, and placement of the AGU step logic inside its
stripes, are the next work. Figures of r09 stay the best setup result.

An ECO round that routes only the changed nets was tried on the first
round's result, in a scratch script that was not landed. Starting the
incremental global route from the routed database and repairing on its
routes stopped in repair_design (``[ERROR RSZ-0074] Failed to build tree
from global routes ... found route to 1 pins, expected 2``). Repairing on
placement estimates with the incremental route started stopped in
repair_timing (``[ERROR GRT-0703] No segment was found in the routing that
connects to the pin position``). Neither reached detailed routing.
