Runs r27 to r29: the dual MAC back in its channel, and wider TMR stripes
========================================================================

Run r26 left the current tree at -4.430 ns on its global routes, with the
dual MAC north of the XRAM row and the control copies' nets routed far
longer than their placement estimate (runs/r25_single_upsets.rst). These
runs find both causes and lay the tree out with their fixes.

- r27: ``make signoff`` on a clean checkout of 1d21e1f (the density penalty
  below) with an empty build folder. Stopped by hand in the clock-tree stage,
  once the trials had shown the wider stripes.
- r28: ``make signoff`` on a clean checkout of 6500dda (wider stripes) with
  r27's synthesis, floorplan, scan and power-grid databases copied in; make
  found them unchanged in content and started at placement.
- r29: ``make signoff`` on a clean checkout of 1343415 (global-route layer
  adjustment 0.3) with r28's placement and clock tree copied in; it started
  at global route.

The trials are scratch placements of r25's power-grid database (8b1f487's
netlist) in working folders, 4 threads each.

The dual MAC across the XRAM row
--------------------------------

The placement stage runs two global placements: a free one, then, with the
control copies packed into their stripes and blockages over the stripes, a
timing-driven one that starts from the first. Cells by band after each, in
um2 of cell area (a script that sums cell area by unit and by the rows
between the macro rows)::

    after the first placement           dual MAC: fetch 0, channel 48,107, YRAM column 32,578
                                        register file: fetch 121,142, channel 0
    after the second (r25's setting)    dual MAC: fetch 41,882, channel 36,959
                                        register file: fetch 105,103, channel 27,080

So the first placement keeps every unit in its band, and the second moves
them. Holding the channel's units fixed through the second placement made it
diverge (GPL-0305) when they were not legalized first, and when they were,
the register file and the core's execute logic moved into the channel anyway
(33,044 and 36,087 um2). The second placement starts at the default density
penalty, so its first iterations follow the wire length alone, and the cells
were pulled towards the stripes, which the packing had just moved. A higher
initial penalty keeps the cells near their first positions:

================  =================  ======================  ===============
Initial penalty   dual MAC in the    register file in the    HPWL after the
                  fetch band (um2)   channel (um2)           second placement
================  =================  ======================  ===============
default (r25)     41,882             26,641                  2.443 M um
0.01              8,479              11,906                  2.483 M um
0.05              102                8,063                   2.455 M um
0.2               0                  5,919                   2.483 M um
================  =================  ======================  ===============

1d21e1f takes 0.05. The routability-driven mode, tried alone at the default
penalty, left the dual MAC where it was (40,771 um2 in the fetch band).

The stretched copies
--------------------

The per-net ratio of global-route length to the pins' bounding box, read
from r26's global-route database (guide boxes, two- and three-pin nets over
20 um), is 1.0 to 1.2 over most of the die and 1.7 to 2.3 over the XRAM
macros. The worst nets are inside control copy A at x = 830 to 850 um::

    u_ctrl/u_copy_a/u_x_step/net37431   2 pins   box 123 um   route 540 um
    u_ctrl/u_copy_a/u_x_step/_0506_     2 pins   box 133 um   route 461 um
    u_ctrl/u_copy_a/u_x_step/_0165_     2 pins   box 193 um   route 626 um

The packing deals each copy's cells into its eight 18 um stripes by x and
fills each stripe's rows by y. A cluster such as the AGU step lands in one
stripe and, at about 11 um of cells a row, spreads over 200 um of its height,
so its nets run along the same few vertical tracks and the router takes them
round. 6500dda makes the stripes 112 sites (53.76 um) wide at a 138-site
pitch, three per copy, and fills each row in x order, so a cluster keeps
roughly its shape. The gap, which sets the spacing, is 12.48 um.

Trials H and S, both with the 0.05 penalty, on r25's netlist:

=============================  ==================  ====================
Stage (WNS / TNS, ns)          18 um (trial H)     53.76 um (trial S)
=============================  ==================  ====================
placement, last round          -0.300 / -4.7       -0.022 / -0.031
clock tree, after round 2      -1.347 / -29.6      -0.332 / -1.101
global route, before repair    -3.074 / -1755.0    -1.462 / -907.2
global route, repair round 1   -4.122 / -1095.3    -1.133 / -160.7
global route, repair round 2   -3.475 / -1024.6    -0.924 / -60.3
=============================  ==================  ====================

Both global routes are the stage's own at layer adjustment 0.15; trial S was
stopped after its second repair round. A global route of trial S's
clock-tree database at adjustment 0.3, with 30 congestion iterations and no
repair, ended with no overflow, so 1343415 returned the stage to r21's 0.3.
Run r29 took that back (below).

Stage figures
-------------

=============================  ================  ================  ================
Stage (WNS / TNS, ns)          r27, 1d21e1f      r28, 6500dda      r29, 1343415
=============================  ================  ================  ================
placement, last round          -0.863 / -37.2    0.000 / 0.000     as r28
clock tree, after round 2      stopped           -0.581 / -8.2     as r28
global route, before repair                      -1.530 / -991.6   -6.003 / -1666.5
global route, repair round 1                     -1.763 / -143.1   -3.303 / -612.3
global route, repair round 2                     -1.836 / -112.0   overflow, 88
=============================  ================  ================  ================

r27's first repair round after the tree read -3.275 ns (TNS -510.1 ns).
r28's global routes at adjustment 0.15 have no overflow and 5,077,101 um of
wire (r26: 5,719,795 um), with Metal2 to Metal5 at 55.6, 53.8, 26.6 and
22.1% (r26: 60.5, 55.8, 39.9 and 26.8%).

The same netlist placed twice with different stripes gives -0.863 ns (r27)
and 0.000 ns (r28) at placement, and r25's netlist gives -0.300 and -0.022
ns in trials H and S. The two netlists have the same 39,032 logic cells; their
RTL differs in 41fd522 and f379558, which move a module into its own file
and make the APB dispatch's voted RAM request internal. Placement results of
this design move by several tenths of a nanosecond between such netlists.

At adjustment 0.3, r29's route after the second repair round overflowed by
88 in 85 gcells (GRT-0116), at the top of the central column and in the
middle of the TMR zone, so ca8cd2a returns the stage to 0.15, byte for byte
as in 6500dda, and 4e248c5 gives the ECO's global routes the same value
(the ECO stage still had 0.3, which would have stopped r28 there). r28's
checkout was moved to 4e248c5 while it was in detailed routing; no stage
before the ECO has an input that differs between the two commits.

Worst paths of r28's global routes
----------------------------------

Read from its global-route database with the global-route estimate, failing
endpoints grouped by start and end unit (worst slack in ns, count)::

    program RAM wrapper -> core         -1.857     8
    control copy C      -> core         -1.830    10
    program RAM wrapper -> YRAM port    -0.767    64
    YRAM slot copies    -> dual MAC     -0.707    39
    core                -> control A    -0.587    17
    XRAM slot copies    -> control A    -0.513    32

The worst path is r21's class: the program RAM queue's head pointer
(g_ram[0].u_ram/head_at[3]) chooses the instruction word, whose rs field
selects one of 32 register words, whose check bits are recomputed and
compared into u_core/ex_error_1. It is about 40 cells deep with no net over
171 fF, so it is logic depth, not wire, and no placement will close it. The
fix is in the RTL: the register word is registered as read, and its syndrome
and flags are decided in EX.

Detailed routing
----------------

Violations after iterations of r28's detailed routing (8 threads)::

    0: 59,351   1: 40,204   2: 38,227   3: 6,285   4: 2,701   5: 1,876
    6: 1,461    7: 1,086    8: 659      9: 527     10: 248    11: 145
    12: 121     13: 121     14: 120     15: 109    16: 100    17: 100
    18: 60      19: 38      21: 14      27: 10     32: 8      35: 4
    42: 4

    [INFO DRT-0199]   Number of violations = 4.
    Viol/Layer      Metal2 Metal3 Metal5
    Metal Spacing        0      1      0
    Short                2      0      1

The first iteration took 15 minutes (r26's 32), and the count fell below
r26's first-iteration figure at once. From iteration 12 on it fell slowly,
and it stayed at 4 from iteration 35 to 42, at two to five minutes an
iteration. The run was stopped in iteration 43, 13,793 s after it started, before the
router's remaining iterations, the antenna rounds, the ECO's second routing
and sign-off.

Not run or not checked
----------------------

- The rest of r28: the antenna rounds, the ECO, the final stage with the
  kit's extraction, the hand-off views and their read-backs (the TopMetal1
  obstruction among them), the own checks on the routed layout (TMR spacing,
  scan shift, TopMetal2) and the sign-off command with gatesim and the RTL
  comparison on the routed netlist. None of the current tree's routed or
  sign-off figures exists yet.
- Where the last violations of detailed routing lie: the router writes its
  report only when it ends.
- The stripe width was not varied beyond 18 and 53.76 um, and the density
  penalty only over the four values above.
- Trials H and S used r25's netlist, not the current one.
