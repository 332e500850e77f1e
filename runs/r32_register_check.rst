Runs r30 to r32: the register-file check where the words are stored
====================================================================

Run r28 left the current tree at -1.836 ns on its global routes. Its worst
class, from the program RAM's word queue through the register read into the
register file's error flags, was logic depth, which no placement could
mend. These runs take the RTL change that removes it and the flow change
that its larger register file called for.

- r30: ``make grt`` on a clean checkout of 8adf46b (the register-file
  change) with an empty build folder. The checkout was moved to 8432ebf
  (critical-net precedence in global routing, below) before its placement
  started, so its synthesis is 8adf46b's and its later stages 8432ebf's.
- r31: ``make grt`` with r30's databases up to the clock tree copied in and
  a working-tree global-route script (each round starting with slew and
  capacitance, and no rebuffering in the setup repair). Not committed.
- r32: ``make signoff`` on a clean checkout of 32d52e0 with r30's databases
  up to the clock tree copied in; make found them unchanged in content and
  started at global route.

The trials (ab1, ab2, c1, e1, x1, p1 to p4) are scratch runs of r28's or
r30's databases in working folders, 4 threads each.

The register read
-----------------

r28's worst path at global route (slow corner, from the path report):

============================================================  ========
Segment                                                        ns
============================================================  ========
queue head flip-flop to the rs mux output                      1.48
rs fanout and address decode                                   1.74
31:1 read multiplexer                                          1.67
check-bit recompute and syndrome                               1.54
correctable-syndrome decode                                    2.31
pass-through mux and EX gating                                 0.65
============================================================  ========

8adf46b gives each of the 31 words its own check (syndrome, single and
double flag) on its storage flip-flops, and the read ports select the flags
and syndrome with the data, as they selected the check bits before. The
recompute and the decode leave the path; the registered EX values and every
cycle count are unchanged, and the bench, coverage and mutant checks pass
with the same six surviving mutants as before. A yosys synthesis of the
register file alone with the slow library: 4,163 to 7,536 cells, 100,911 to
142,544 um2. The whole design: 39,032 to 41,896 logic cells and 617,952 to
658,206 um2 at synthesis, 57.75% to 60.01% of the core at the floorplan.

In r30 the register file's error flags are no longer among the 400 worst
endpoints at global route (all better than -0.328 ns), where r28 had them
at -1.857 ns.

The bands it upset
------------------

The larger register file shifted the units across the XRAM row. Cells by
band after placement, in um2 (the sum of cell area by unit and by the rows
between the macro rows):

=================  =======  =======  ===========  =======  ============
Unit, run          PRAM     fetch    XRAM column  channel  YRAM column
=================  =======  =======  ===========  =======  ============
core, r28          622      52,340   24,529       7,755    4,075
core, r30          0        26,349   26,824       33,075   3,338
register file r28  7,481    119,210  269          6,760    0
register file r30  17,375   154,467  347          0        0
dual MAC, r28      0        0        1,736        66,982   15,990
dual MAC, r30      0        17,141   243          44,946   22,843
=================  =======  =======  ===========  =======  ============

The register file took both sides of the TMR stripe zone, the core's
execute logic moved into the channel, and part of the dual MAC's multiplier
moved north of the XRAM row. Trials on r30's power-grid database, judged at
placement:

- e1, initial density penalty 0.2 in the second placement (0.05 now):
  21,288 um2 of the dual MAC in the fetch band, placement -0.438 ns, global
  route before repair -7.426 ns. Not kept.
- x1, target density 0.66 (0.60 now): 24,870 um2 of the dual MAC in the
  fetch band and 47,091 um2 of the core in the channel, placement
  -0.852 ns. Not kept.
- p1, regions for the dual MAC (south of the XRAM row's top) and the core
  (north of its bottom): the placer stopped (GPL-0301, utilization inf %).
  p4, the same regions split at the row's middle and removed after global
  placement: the same stop.
- p2, the dual MAC's region alone, kept through legalization: legalization
  stopped on a macro port cell whose exclusive region overlaps it
  (DPL-0017).
- p3, the dual MAC's region alone, removed after global placement: -2.810 ns
  after the first of three setup rounds (r30: -0.924 ns); stopped.

The band balance is therefore still open. A placement of r32's power-grid
database stopped after the first (free) global placement already has
24,699 um2 of the dual MAC in the fetch band and 22,949 um2 of the core in
the channel (register file 15,702 um2 in the program RAM row), so the shift
comes from the wire-length placement itself, not from the second placement
that r28's penalty addressed. North of the XRAM row lie half of the
multiplier operand registers (1,132 of 2,264 um2 each of mul_x and mul_y),
637 of 4,529 um2 of the product registers and 22,364 um2 of the MAC's
combinational cells: one multiplier of the two, whose partial-product
cells stand at the west edge of the fetch band, 150 to 430 um north of the
XRAM row, where r28 had the register file. The density target of 0.66 (x1)
left more of the dual MAC there, so the cause is not the band's capacity
alone. Read from the first placement's database: a north multiplier's
operand register mul_x[14] takes its D from a mux just north of the XRAM
row, whose inputs are the X RAM wrapper's held word register
held_fixed[14], also north of the row (346, 778 um), an X RAM wrapper
cell south of it (205, 459 um) and the core's WB-stage dual MAC flags. The
X RAM wrapper's held word serves both the core's loads (north) and the dual
MAC (south), so it stands at the row's north edge and draws the operand
muxes and one multiplier after it. Not yet changed.

Global route
------------

r30's global-route stage: -3.614 ns before the repair, -1.088 ns after the
first round and -1.941 ns (TNS -171.5 ns) after the second, no overflow.
Its three worst classes, from path reports of the stage's database:

- a RAM0 slot copy into the APB response error flag, -2.042 ns: a
  sg13g2_a221oi_1 of the APB dispatch on 198 fF at a 3.85 ns slew;
- the queue head into the EX operand registers, -1.318 ns: 24 sg13g2_buf_1
  in a chain within 20 um, put in by the repair's rebuffering over its two
  rounds, 3.3 ns of the path;
- the dual MAC's multiplier, -1.247 ns: a sg13g2_xnor2_1 north of the XRAM
  row driving 224 fF to the cells south of it, at a 2.84 ns slew.

Two of the three are nets over the slew limit. The stage repaired slew and
capacitance only before its first round, and each round ends with a full
route that lengthens nets the repair did not see. Trials on r30's
clock-tree database:

========  ====================================================  ==========  =========
Trial     Stage script                                           WNS (ns)    TNS (ns)
========  ====================================================  ==========  =========
r30       two rounds, slew and capacitance before the first      -1.941      -171.5
r31       three rounds, each starting with slew and              -2.117      -113.3
          capacitance; setup repair without rebuffering
c1        three rounds, each starting with slew and              -0.889      -80.3
          capacitance
========  ====================================================  ==========  =========

In r31 the setup repair's own estimate left the multiplier paths at -1.12
to -1.32 ns after each round with sizing alone; c1 keeps the rebuffering. 32d52e0 takes c1's
script.

8432ebf had given the tenth of the nets with the least slack precedence in
the router's congestion iterations (-critical_nets_percentage 10). Trial ab1
(r28's clock-tree database with it) and ab2 (r30's without it) reproduced
r28's and r30's figures to the last digit, so the option changed nothing
here, and 6302a1f took it out again.

After the global route
----------------------

r32's global-route database, read alone with the slow libraries, has three
nets of the APB dispatch over the slew limit: each a sg13g2_nand3_1 near the
program RAM row driving one load 700 um south, at 225 to 255 fF and 3.06 to
3.46 ns. The stage's own count before its antenna repair was zero. Trial g1
(32d52e0's stage script with a count and a slack report after the antenna
repair, then the slew repair again) read 7 pins over a slew or capacitance
limit and -0.908 ns, TNS -107.4 ns after the antenna repair, against
-0.889 ns, TNS -80.3 ns before it; its slew repair then stopped on
EST-0104 (inconsistent parasitics state), so that order is not usable as it
stands. The antenna repair's diodes and re-routes therefore undo part of the
last round, and the electrical check of r32 is expected to list these nets.

Detailed routing started from about 64,000 violations after its first
iteration in r28 and r32, most of them Metal2 shorts and spacing (r32's
first iteration at 3 threads in a trial: 31,753 Metal2 shorts and 11,371
Metal2 spacing violations of 64,432). With the Metal2 adjustment raised from
0.15 to 0.35 (the others kept) the trial's first iteration left 46,453, of
them 17,911 Metal2 shorts, with no overflow; Metal2 went from 59% to 66% of
its reduced capacity and Metal4 from 33% to 41%. The same setting through
the stage's repair rounds (trial g2) ended at -1.774 ns, TNS -415.8 ns, so
it is not taken: fewer router violations cost 0.9 ns of setup.

Run r32's detailed routing
--------------------------

From r32's global-route database at 8 threads, violations after each
iteration: 64,349, 44,278, 42,872, 9,410, 5,133, 3,298, 2,617, 2,135, 1,659,
1,361, 750, 636, 401, 341, 307 (r28: 59,351, 40,204, 38,227, 6,285, then 100
after the 16th). It was still running after its 15th iteration when these
records were written, and does not continue past them.

Continuing a route and repairing on routed wires
------------------------------------------------

Two scratch runs on a database cut short after four detailed-routing
iterations of r32's global routes (9,410 violations, the same count as r32
at 8 threads after its fourth):

- a second ``detailed_route`` on that database started from its wires: its
  first iteration took 1 min 34 s at 4 threads and left 9,391 violations,
  where the first iteration from global routes takes about 15 min at 8
  threads. A route stage may therefore be cut into bounded steps, each
  writing its database, and resumed;
- a repair on the routed wires after a fresh global route of every net, with
  the wires kept (the ECO stage removes them first), stopped in
  ``repair_design`` on RSZ-0074 (no tree from the global routes for a
  two-pin net of the core). An ECO that keeps the wires needs another way to
  give the changed nets their estimates.

Excerpts
--------

r32, global-route stage log (the congestion report is the stage's first
route; the later routes print none)::

    global route: WNS -3.614 ns, TNS -1079.847 ns, worst hold slack 0.022 ns
    after repair round 1 at global route: WNS -1.088 ns, TNS -360.862 ns, worst hold slack 0.016 ns
    after repair round 2 at global route: WNS -2.145 ns, TNS -167.869 ns, worst hold slack 0.032 ns
    after repair round 3 at global route: WNS -0.889 ns, TNS -80.272 ns, worst hold slack 0.029 ns
    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          313117        181603           58.00%             0 /  0 /  0
    Metal3          380369        207109           54.45%             0 /  0 /  0
    Metal4          313832         96707           30.81%             0 /  0 /  0
    Metal5          376875        103793           27.54%             0 /  0 /  0
    Total          1384193        589212           42.57%             0 /  0 /  0

r32, detailed-routing log, first two iterations::

    [INFO DRT-0199]   Number of violations = 64349.
    [INFO DRT-0199]   Number of violations = 44278.

The trials' stops, from their logs (wires: the repair on kept routed wires)::

    p1, p4  [ERROR GPL-0301] Utilization inf % exceeds 100%.
    p2      [ERROR DPL-0017] cannot place instance g_ram\[1\].u_ram/u_macros/u_check_port/u_copy_a/_24_.
    g1      after the antenna repair: 7 pins over a slew or capacitance limit
    g1      [ERROR EST-0104] inconsistent parasitics state
    wires   [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_core/_2420_/X' and net
            'u_core/_0606_' at grid (781200, 860400): found route to 1 pins, expected 2
