Runs
====

Each row is one run of the flow. Slack figures are at the slow corner, in ns.
Overflow is global-route overflow, DRC the detailed router's violation count,
area the standard-cell area in um2 without macros.

=====  ========  ============  ========  =========  ========  ========  ========  =======  ========================
Run    Commit    Stage         WNS       TNS        Hold      Overflow  DRC       Cells    Area
=====  ========  ============  ========  =========  ========  ========  ========  =======  ========================
r01    bf95fde   placement     -10.660   -7472.2    +0.012    not run   not run   48,182   533,635 (synthesis)
r02    9baefca   placement     -2.500    -921.5     n/a       not run   not run   35,585   n/a
r03    e16a14d   global route  -5.633    -1878.9    +0.090    37,150    not run   45,411   771,648 (after tree)
r04    c27216f   placement     -1.544    -177.9     +0.086    not run   not run   35,389   524,209 (synthesis)
r05    none      placement     -1.681    -102.8     -0.022    not run   not run   n/a      n/a
r06    9630ee7   sign-off      -3.270    -1677      -0.029    0         0         46,967   734,068 (sign-off)
r07    c76ac07   sign-off      -3.954    -938.4     +0.008    0         0         47,652   744,095 (sign-off)
r08    5dc8bb7   sign-off      -2.832    -583.9     +0.027    0         0         47,900   750,082 (sign-off)
r09    d780771   sign-off      -2.445    -516.0     +0.026    0         0         48,031   753,885 (sign-off)
r10    6211bfa   global route  -1.365    -51.4      +0.024    0         not run   47,693   747,604 (global route)
r11    1c38904   sign-off      -4.008    -206.9     -0.053    0         0         48,687   759,345 (sign-off)
r12    3068b41   sign-off      -2.313    -280.1     -0.039    0         0         48,788   758,163 (sign-off)
r13    e619379   sign-off      -1.284    -212.6     +0.014    0         0         48,713   757,833 (sign-off)
r14    b38ff24   sign-off      -1.780    -140.6     +0.009    0         0         48,932   761,954 (sign-off)
r15    db05939   sign-off      -1.536    -314.6     +0.033    0         0         48,206   752,470 (sign-off)
r16    3fc4671   global route  -3.932    -1189.5    +0.001    0         not run   n/a      n/a
r17    c6213c1   placement     -0.271    -1.8       n/a       not run   not run   n/a      n/a
r18    0032674   routed        -2.190    -259.7     +0.012    0         0         n/a      n/a
r19    84125b4   global route  -1.598    -79.8      +0.019    0         not run   n/a      n/a
r20    db0992f   routed        -2.991    -322.9     -0.052    0         0         n/a      n/a
r21    7fa0676   sign-off      -1.273    -57.2      +0.021    0         0         53,267   866,679 (sign-off)
r22    7fa0676   placement     -1.146    -22.2      n/a       not run   not run   n/a      n/a
r24    7fa0676   global route  -1.316    -95.7      +0.015    0         not run   n/a      n/a
r23    7fa0676   global route  -1.827    -65.1      +0.017    0         not run   105,155  n/a
r25    8b1f487   global route  -1.624    -55.4      +0.030    677       not run   n/a      617,952 (synthesis)
r26    3f7fe3d   global route  -4.430    -1108.0    +0.012    0         72,563    55,656   n/a
r27    1d21e1f   placement     -0.863    -37.2      n/a       not run   not run   n/a      617,952 (synthesis)
r28    6500dda   global route  -1.836    -112.0     +0.036    0         4         55,401   n/a
r29    1343415   global route  -3.303    -612.3     -0.060    88        not run   n/a      n/a
r30    8432ebf   global route  -1.941    -171.5     +0.032    0         not run   n/a      658,206 (synthesis)
r31    none      global route  -2.117    -113.3     +0.032    0         not run   n/a      n/a
r32    32d52e0   global route  -0.889    -80.3      +0.029    0         307       58,634   n/a
r33    5cd1977   routed        -1.831    -750.9     -0.010    0         10        n/a      n/a
r34    none      global route  -2.034    -148.3     +0.038    0         not run   n/a      n/a
r35    4ec6c0b   clock tree    -1.005    -80.7      +0.030    453       not run   n/a      691,386 (synthesis)
r36    534cbd3   clock tree    -1.326    -256.1     +0.035    0         not run   n/a      677,375 (synthesis)
r37    dd43f28   clock tree    -0.531    -2.4       +0.031    5         not run   n/a      676,682 (synthesis)
r38    7092e41   clock tree    -1.341    -20.9      +0.034    33        not run   n/a      n/a
r39    25863ef   clock tree    -0.288    -14.4      +0.033    4,082     not run   n/a      n/a
r40    5185b5f   global route  -0.479    -6.9       +0.033    199       not run   n/a      n/a
r43    1613f30   clock tree    -1.519    -7.0       +0.030    15        not run   n/a      676,884 (synthesis)
=====  ========  ============  ========  =========  ========  ========  ========  =======  ========================

Slack figures of r06 to r09 are sign-off's (extracted, slow setup and fast hold);
those of earlier runs are the flow's estimates after placement or the tree.
From r10 on, the flow's estimates use per-layer values fitted to the kit's
extraction and the sign-off capacitance scale, so they do not compare with
the flow estimates of earlier runs. Run r10 is trial d of its record, made in
a scratch checkout. Run r11 ran its first ECO round with the script of
01ca8f7 (its record says why). Run r12 took its clock-tree database from a
scratch trial whose script differs from 3068b41's only in comments. Run r13
ran under make from placement to sign-off in a clone of e619379. Run r14
is make signoff in one invocation on a clean checkout of b38ff24, release 1.0.
Run r15 is the same on db05939, whose band split was not kept.
Run r16 is the series of placements of the RAM word path change; its row is
the global route of its last placement (RTL of 3fc4671, flow of 3a5175e).
Run r17 is a set of scratch runs from release 1.0's databases; its row is its
trial p4, the placement that ends on a sizing-only round.
Run r18 is make signoff in one invocation on a clean checkout of 0032674,
stopped in its ECO stage; its row is the flow's reading of the routed
database. Run r19 is make place and make
grt of 84125b4 in the working build folder.
Runs r20 and r21 are make signoff in one invocation on clean checkouts of
db0992f and 7fa0676; both stopped at the four-state reset check, and r21's
sign-off command was then run by hand on its build. Run r20's row is the
flow's reading of its routed database. Run r22 is a set of scratch trials on the databases of 7fa0676 that hold the
X and Y wrappers below the XRAM row; its row is trial c, the only one that
placed. Run r23 is a scratch placement, tree and global route of 7fa0676 with
shared tie cells, not kept; its cell count includes 55,496 fill cells. Run
r24 is two scratch placements of 7fa0676 repaired on global-route estimates;
its row is trial e4.
Run r03 used the flow scripts of e16a14d on a working-tree RTL on the way to
9baefca, not on a commit of its own. Run r05 was a
scratch clone of c27216f whose changes were not landed.
Run r25 is make signoff in one invocation on a clean checkout of 8b1f487,
stopped by global-route overflow; its slack figures are the flow's after the
clock tree. Run r26 is make signoff on a clean checkout of 3f7fe3d with
r25's build folder copied in, so it started at global route; its row is the
flow's reading after the repair at global route. It was stopped in its
second detailed-routing iteration with 72,563 violations after the first
(runs/r25_single_upsets.rst).
Run r27 is make signoff in one invocation on a clean checkout of 1d21e1f,
stopped by hand in the clock-tree stage once scratch trials had shown the
wider TMR stripes; its row is the placement stage's last round. Run r28 is
make signoff on a clean checkout of 6500dda with r27's synthesis, floorplan,
scan and power-grid databases copied in, so it started at placement; it was
stopped in detailed routing after 42 iterations, and its row is the flow's
reading after the repair at global route. Run r29
is make signoff on a clean checkout of 1343415 with r28's placement and
clock tree copied in; its global route stopped on overflow after the second
repair round, and its row is the first round's reading. The trials behind
r27 and r28 are in runs/r28_wide_stripes.rst.
Run r30 is make grt on a clean checkout of 8adf46b with an empty build
folder, moved to 8432ebf before its placement started (its synthesis is
8adf46b's, whose RTL 8432ebf keeps). Run r31 is make grt with r30's
databases up to the clock tree and a global-route script that was not
committed. Run r32 is make signoff on a clean checkout of 32d52e0 with r30's
databases up to the clock tree copied in, so it started at global route; its
row is the flow's reading after the repair at global route, and its DRC
figure is the router's count after its last finished iteration, since it
was still in detailed routing when these records were written. The trials
behind r30 to r32 are in runs/r32_register_check.rst.
Run r33 is make signoff on r32's checkout moved to 532a1e2 and then to
5cd1977, with r32's build folder, so it started at the route stage; its
first route step was run by hand with the stage's commands and put into the
step folder. Its row is the flow's extraction of the first step's database
(1,361 router violations left, before any ECO), and its DRC figure is the
router's count after the fourth step, the last one finished before the run
was stopped in its fifth. Its record is runs/r33_route_steps.rst, and the
later steps are in runs/r38_slot_copies.rst.
Run r34 is the scratch placement trial p2 on r32's power-grid database with
r32's RTL, and its row is the second repair round at global route, the last
one that finished. Runs r35 to r37 are make grt on clean checkouts with
empty build folders; r38 to r40 are the checkout of r37 moved to the named
commit, which make restarted at placement. Their rows are the clock-tree
stage's figures, and the overflow is the first global route's, except r40's,
which is the full route of its first repair round. r35, r37 and r38 stopped
on the first route's overflow, r36 on GRT-0232 and r40 on GRT-0116 in their
first repair rounds at global route, and r39 was stopped by hand. Their record is
runs/r38_slot_copies.rst.
Runs r41 and r42 were scratch placements with no row of their own; they are
described in that record. Run r43 is make pdn on 71f1c62 with the placement
and clock tree of its scratch trial at density 0.66 copied in, which repeats
1613f30's stages exactly at 4 threads. Its row is the clock-tree stage's
figures, and the overflow is the full route of the first repair round at
global route, which stopped on GRT-0116. Its record is
runs/r43_placement_density.rst.
