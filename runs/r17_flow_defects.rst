Run r17: repair chains, the antenna step and tie cells
======================================================

Run r17 is a set of scratch runs of the flow at c6213c1 with changes to
flow/scripts/place.tcl and flow/scripts/grt.tcl. They start from release
1.0's databases (run r14) and stop at global route. Each run is named by its
folder under build/flow of the scratch checkout:

======  ==========================  ==============================================  ==============
Folder  Starts from                 Scripts                                         Stops at
======  ==========================  ==============================================  ==============
p1      r14 3_pdn.odb               place.tcl as released, saved before the         round 1
                                    setup repair
p2      p1's saved database         the released rounds, path report before each    placement
                                    legalization, round 2 with -verbose
p3      p1's saved database         round 2 without buffering                       placement
p4      p1's saved database         a third round that sizes only                   placement
p5      r14 3_pdn.odb               the new place.tcl with 20 um tie bins           placement
f16     r14 3_pdn.odb               the new place.tcl, cts.tcl as released          clock tree
q       p4's placement              cts.tcl as released, the new grt.tcl            global route
g1      r14 5_cts.odb               grt.tcl as released, with reports before and    global route
                                    after the antenna repair and the fill
g3      r14 5_cts.odb               the new grt.tcl                                 global route
f16b    f16's tree                  the new grt.tcl                                 global route
======  ==========================  ==============================================  ==============

A first version of the new grt.tcl (g2, and f16's own global route) stopped
with EST-0104 (Antenna repair below). The sessions that found the cause ran
on g1's database before the antenna repair; their logs are
build/probe/est_test*.log.

Repair chain at placement
-------------------------

The chain of r14's placement is built by repair_timing's rebuffering in the
second setup round. The net of g_ram[0].u_ram/u_flags/_58_ (sg13g2_nor2_1)
has two loads, one towards the check macro's write data and one towards the
fetch stall. Rebuffering isolated the second load behind a new sg13g2_buf_1
again and again, each new buffer on the driver's pin, while the worst slack
did not move. In p2, before the last legalization, the 29 buffers stood
within 0.15 um of one point with no wire between them::

    30* |  1 |  3 | 12 | 0 | 11 | +0.0% | -0.291 | ...   (round 2, -verbose)
    60* |  1 |  5 | 37 | 0 | 14 | +0.0% | -0.291 | ...
    g_ram\[0\].u_ram/u_flags/rebuffer30018 445325 1275725   (the same for rebuffer29991 to 30017)
    0.002    0.029    0.093    3.389 v g_ram[0].u_ram/u_flags/rebuffer30017/X (sg13g2_buf_1)
    round 2 before legalization: WNS -0.271 ns, TNS -0.645 ns, worst hold slack 0.022 ns
    after setup repair round 2: WNS -1.354 ns, TNS -21.809 ns, worst hold slack 0.022 ns

Stacked, the 29 buffers cost 2.7 ns. Legalization spread them over 60 um
and they cost 3.9 ns, which made the path from PRAM's word_reg[17] to
u_core/ex_aclr the worst of the stage.

A third round now removes the chains and only sizes (-skip_buffering), as
the tree stage does, so the stage ends on a legalized placement without a
chain. Leaving the buffering out of round 2 instead (p3) ended at -0.762 ns,
because removing round 1's chains cost more than sizing recovers.

=================  ========================  ========================  ============================
Figure (slow)      r14                       p4                        f16
=================  ========================  ========================  ============================
stage report       -1.354 ns, TNS -21.809    -0.271 ns, TNS -1.822     -0.333 ns, TNS -6.008
hold in the stage  +0.022 ns                 +0.022 ns                 +0.052 ns
chained rebuffers  34                        0                         0
worst path         word_reg[17], 29 chained  PRAM A_DOUT[0] through    word_reg[26] through u_flags
                   buffers, u_core/ex_aclr   four gates to hold_tag    and u_hazard to the copy's
                                                                       own_state[135]
=================  ========================  ========================  ============================

In p4 the third round read -0.271 ns before its legalization and after it,
so the stage figure now judges the placement. f16 adds the tie sharing below.

Chained rebuffers are rebuffer cells whose only load is another rebuffer
cell. Note that RSZ-0040 of the sizing round repeats the previous round's
count, and RSZ-0026 after remove_buffers adds the removals of the repair
before it, so buffer counts are taken from the databases.

Antenna repair at global route
------------------------------

The stage figure of r14 (-2.463 ns) was 1 ns worse than the repair's last
figure (-1.441 ns). g1 repeats r14 and reports after each step::

    probe before_antenna: WNS -1.441 ns, TNS -213.993 ns, worst hold slack 0.029 ns
    probe after_antenna: WNS -2.463 ns, TNS -250.427 ns, worst hold slack 0.029 ns
    probe after_fill: WNS -2.463 ns, TNS -250.427 ns, worst hold slack 0.029 ns

The fill changes nothing. The antenna repair inserts diodes and legalizes
them, and the legalization moved the driver of XRAM's A_DIN[0] path,
g_ram[1].u_ram/_2693_ (sg13g2_xnor2_1), from (171.70, 731.32) to
(171.22, 735.32) um. The repair then routes the moved cells' nets again
incrementally, and that net's route came back three times as long::

    before  1  0.091  1.182  1.043  10.886 ^ g_ram[1].u_ram/_2693_/Y (sg13g2_xnor2_1)   -0.268 slack
    after   1  0.265  3.399  2.574  12.486 ^ g_ram[1].u_ram/_2693_/Y (sg13g2_xnor2_1)   -2.463 slack

r14's routed extraction gives this net 0.217 pF, so the detailed route
followed the detour. The repair cannot simply run again after the antenna
step: in a session that has run global_route, every resizer command after
repair_antennas stops with ``[ERROR EST-0104] inconsistent parasitics
state``, also after an incremental or a full route. The stage therefore
routes every net again after the antenna repair and repairs only the
antennas that this route breaks. On g1's database this took the worst slack
from -2.463 back to -1.344 ns, with 89 nets to repair again (47 jumpers
and 99 more diodes). The stage now reports the figure of the database that
it writes:

=========================  ======================  ======================  ======================
Figure (slow)              r14                     g3 (r14's tree)         f16b (f16's tree)
=========================  ======================  ======================  ======================
after repair round 2       -1.441 ns, TNS -214.0   -1.801 ns, TNS -246.6   -2.721 ns, TNS -576.1
after the antenna repair   -2.463 ns, TNS -250.4   -1.881 ns, TNS -350.2   -2.715 ns, TNS -641.1
stage's last figure        -1.441 ns               -1.671 ns, TNS -369.2   -2.249 ns, TNS -590.1
timing report              -2.463 ns, TNS -249.6   -1.671 ns, TNS -368.1   -2.249 ns, TNS -589.8
fast hold, report          +0.036 ns               -0.011 ns               -0.021 ns
=========================  ======================  ======================  ======================

q, the placement repair without the tie sharing, ends its global route at
-1.895 ns, TNS -251.1 ns and +0.031 ns of hold (stage figure, log
build/flow/q/logs/6_1_grt.log). No hold repair can follow the route after
the antenna repair, so the last route can leave hold slightly negative at
the fast corner, as in g3 and f16b. The stage reports
estimate both corners in one session, and the timing reports one, hence the
small difference in TNS.

Slew, capacitance and fan-out at global route
---------------------------------------------

* The sg13g2_buf_1 of the APB dispatch (fanout28434 in r14) drives eight
  loads from (201, 724) to (779, 928) um, among them the syndrome encoder
  that feeds PRAM's check macro. At global route it carries 0.252 pF at
  1.59 ns (slow), under the limits even with the 10% margins (0.270 pF,
  2.26 ns), and the routed extraction reads 0.170 pF. The flow sets no
  maximum wire length, so repair_design has no reason to split it. It is a
  timing matter, not a limit.
* The sg13g2_o21ai_1 (g_ram[1].u_ram/_2789_) drives one buffer 452 um away.
  At global route it carries 0.119 pF at 1.79 ns, and the routed extraction
  reads 0.114 pF. The 245 fF and 3.6 ns are in the ECO's result, after
  global route.
* After the rounds, the loads of the buffers that the setup repair removes
  return to their drivers, and nothing bounds slew again. Each round now
  ends with repair_design at 20% margins.

Fan-out is counted as sign-off counts it, without antenna diodes. With the
diodes, the timer lists 16 pins over the limit of 8 in r14, all of them on
nets with diodes.

=================  ==========  ================  ==========  ==========
At global route    r14         g3                f16b        q
=================  ==========  ================  ==========  ==========
slew, slow         11 pins     4 pins, one net   2 pins      11 pins
capacitance, slow  5 pins      none              5 pins      1 pin
slew, fast         none        none              none        none
capacitance, fast  none        none              1 pin       none
fan-out            none        none              none        none
=================  ==========  ================  ==========  ==========

The pins that remain are on nets that the last full route changed after the
last repair: u_core/_2989_ into the three copies' _3131_ at 3.59 ns in g3,
and u_apb_dispatch/_272_ at 0.43 pF in f16b. The goal of no pin over a
limit at global route is not met.

Tie cells
---------

The floorplan gives each tied pin its own tie cell. r14's placement has
4,145 of them for 4,147 pins:

=====================================================  ======  =====================================
Pins                                                   Count   Why a constant reaches a cell
=====================================================  ======  =====================================
RESET_B of flops without a reset, tied high            3,139   the kit has no flop without a reset
(regfile 1,209, RAM wrappers 793, core 357, passing
bus 272, dual MAC 217, others 291)
SRAM BIST inputs, tied low                             372     BIST is not used
SRAM A_BM tied high (117) and low (27), A_DIN tied     177     unused bits of the 16-bit check macro
low (27), A_DLY tied high (6)                                  and full-word writes
operand bits of the dual MAC's boxed adders and        330     the operator boxes keep constants
operators                                                      from being simplified
u_core/u_alu adder                                     32      the same
PRAM wrapper logic (38 mux inputs among them)          82      PRAM's core write port is constant
voted copies (3 each) and the six reset               15      kept apart by design, and a
synchronizers (D tied high)                                    synchronizer's first D is 1
=====================================================  ======  =====================================

After the first global placement, the ties of one module that fall into the
same 30 um bin now share one cell, up to the fan-out limit of 8. Ports'
ties and those of the voted copies keep their own cells. The count went
from 4,145 to 1,906 with 20 um bins (p5) and to 1,251 with 30 um bins
(f16). The placement stays legal, since check_placement passes at the end
of the stage. In f16 the placed cells went from 44,761 to 41,857 (fill left
out) and the legalized HPWL from 2,711,671 to 2,685,424 um.

Two constants belong in the RTL:

* PRAM gets core_wdata 32'd0, core_wcheck 7'd0 and core_write 0 from the
  top level, but the hierarchy is kept, so ram_unit builds the core write
  path for it. Its 38 write-data muxes have a tied input, and their select
  net (one sg13g2_nor3_1 on 38 selects) gives the 38 pins at 5.4 ns of
  slew in r14's placement report. A parameter that leaves out the core write path of PRAM would
  remove the muxes, the net and their ties.
* The dual MAC's sum is 41'(base) + 41'(addend) + 41'(acc_sub), so the
  one-bit acc_sub becomes a 41-bit operand with 40 bits tied low in each of
  the two boxed adders (80 ties). Taking acc_sub as the carry-in of one
  adder removes the second adder.

Repair buffers
--------------

Buffers in each stage's database by the command that made them, from the
names that it gives them (input and output for the ports, fanout, wire,
load_slew and max_cap for repair_design, rebuffer for the setup repair,
hold, and slew_grt for the flow's own slew buffers). Clock tree buffers are
left out.

======================  =======  =======  =======  =======  =======  ========
Kind                    r14      r14      r14      f16      f16      f16b
                        place    tree     grt      place    tree     grt
======================  =======  =======  =======  =======  =======  ========
ports                   446      446      446      446      446      446
repair_design           5,061    5,047    5,175    5,048    5,035    5,361
setup repair            501      463      1,347    504      504      1,123
hold                    0        127      157      0        130      159
slew buffers            0        0        10       0        0        2
all                     6,008    6,083    7,135    5,998    6,115    7,091
======================  =======  =======  =======  =======  =======  ========

g3 (r14's tree with the new grt.tcl) ends with 7,255 repair buffers, 120
more than r14, most of them wire buffers (511 against 394).

Not checked, and weaknesses
---------------------------

* No run went past global route, so neither the detailed route nor
  sign-off has seen these changes.
* f16's global route is much worse than r14's (-2.249 ns, TNS -590 ns),
  while q, the same flow without the tie sharing, ends at -1.895 ns, TNS
  -251 ns. The tie sharing is the only difference between the two, so it
  is the likely cause, although f16's placement was close to p4's
  (-0.333 against -0.271 ns) and one pair of runs does not separate it from
  the spread of the placer. The routes of the shared tie nets were not
  examined, and the sharing should not land before a bin is found that
  keeps q's global route.
* The 20% margins cost g3 0.36 ns of worst slack after round 2 and did not
  clear every slew pin. A repair after the antenna repair needs a session of
  its own: after read_db the resizer ran after repair_antennas without
  EST-0104. That split was not made.
* The second antenna pass moves cells again and routes their nets
  incrementally, the effect that this run removes from the first pass. On
  g1's database it left the worst slack at -1.344 ns and cost 16 ns of TNS.
* repair_tie_fanout -max_fanout 8 at the floorplan still inserts one tie per
  pin (771 and 3,382), so the sharing is done in place.tcl.

What was kept
-------------

Only the third placement round, which sizes without buffering after the
chains are taken out, went into the flow (flow/scripts/place.tcl). The
antenna change at global route and the tie sharing were not kept: the tie
sharing left global route at TNS -590 ns against -251 ns without it (f16b
against q), and the antenna change made the stage's figure the routed
database's at a cost in TNS and a slightly negative fast hold (g3). Both stay
as trials for the next run, with the RTL changes named above (PRAM without
its constant write path, the dual MAC's subtract as a carry-in).
