Runs r25 and r26: restart ordering and single-upset repairs laid out
====================================================================

Run r25 is ``make signoff`` in one invocation on a clean checkout of 8b1f487
with an empty build folder. The tree adds, against r21's 7fa0676: the
restart and halt ordering and two stall fixes in the core, the voted APB
bridge and dispatch state, the voted RAM write choice and EX access state,
the abstract's TopMetal1 obstruction, the bench's scan window under both
resets, and the word queue's registers written without the if-else reset
form. Run r26 is ``make signoff`` in one invocation on a clean checkout of
3f7fe3d, which changes only the global-route layer adjustment, with r25's
build folder copied in: make found synthesis, floorplan, scan, power grid,
placement and the clock tree unchanged in content and started at global
route.

Placement and the clock tree
----------------------------

::

    utilization 57.75% in the frozen outline 1091.04 x 1636.74 um
    TMR zone 713.52 x 574.56 um at (192.48, 790.02), 8 stripes a copy for 47287 um2 of cells
    after setup repair round 3: WNS -0.164 ns, TNS -0.327 ns, worst hold slack -0.554 ns
    after the last hold repair: WNS -1.624 ns, TNS -55.395 ns, worst hold slack 0.030 ns

Synthesis gives 39,032 logic cells and 617,952 um2 (r21: 37,228 cells). The
placement meets within 0.164 ns, on the program RAM's queue head into the
register-file error flags, r21's worst class. After the tree the worst path
runs from control copy A's X_PTR through its AGU step into the X RAM's
address copies (-1.624 ns), with 0.95 to 1.0 ns slews on single-drive XOR
cells inside the copy and 0.25 ns of launch-capture skew.

r25: global route overflow
--------------------------

::

    Metal2          258384        181807           70.36%             0 /  2 / 120
    Metal3          302945        213704           70.54%             2 /  0 / 153
    Metal4          258873        136664           52.79%             0 /  1 / 320
    Metal5          299905        162852           54.30%             2 /  0 / 84
    Total          1120107        695027           62.05%             4 /  3 / 677
    [ERROR GRT-0116] Global routing finished with congestion.

The stage stopped after 2,129 s. Of the 672 congested gcells in
6_1_grt_congestion.rpt, 453 have a capacity of 0: twenty long nets (register
file, APB dispatch, dual MAC and one scan net) routed across the XRAM
macros, mostly over the 512x32 macro (x 100 to 350 um) and the 512x16 macro
(x 850 to 940 um) at the XRAM row's height. The central column beside them
was full. r21 routed the same floorplan with no overflow left. We did not
count the nets through the column in either run, so the share of the new
voted copies in it (per-copy write requests, the slot copies in the column,
the access copies at the column's north end) is an inference, not a
measurement.

r26: layer adjustment 0.15
--------------------------

3f7fe3d lowers the global-route layer adjustment from 0.3 to 0.15, which
gives the column back its tracks. Global route then ends with no overflow
and 5,719,795 um of wire (r25: 6,459,775 um with overflow), but the timing
on the global routes is far worse than r21's:

::

    global route: WNS -3.589 ns, TNS -1586.320 ns, worst hold slack -0.023 ns
    after repair round 1 at global route: WNS -3.406 ns, TNS -889.244 ns, worst hold slack 0.032 ns
    after repair round 2 at global route: WNS -4.430 ns, TNS -1108.038 ns, worst hold slack 0.012 ns

==============================================  ========  =========
Stage                                           WNS (ns)  TNS (ns)
==============================================  ========  =========
r21 global route (7fa0676)                      -1.399    -196.3
r25 placement (8b1f487)                         -0.164    -0.3
r25 clock tree                                  -1.624    -55.4
r26 global route, after two repair rounds       -4.430    -1108.0
==============================================  ========  =========

A separate global route of r26's database with the same settings, read with
the global-route parasitics, gives WNS -5.55 ns and TNS -1192.7 ns. The
failing endpoints, grouped by start and end unit (worst slack, count):

==============================================  ========  =====
Start -> end                                    Worst     Count
==============================================  ========  =====
control copy A -> RAM port copies               -5.546    70
control copy A -> control copy A                -5.280    27
control copy A -> RAM slot address              -5.221    18
control copy C -> RAM port copies               -3.205    100
control copy C -> control copies A, B, C        -2.86     211
program RAM queue head -> register-file flags   -3.014    4
dual MAC multiplier -> product                  -2.454    18
==============================================  ========  =====

The worst paths are the AGU step inside each control copy and its stepped
pointer into the X RAM's address copies. The same internal path of copy A
(X_PTR bit 1 to bit 2) is -0.32 ns on the placement estimate of the same
database and -5.28 ns on the global routes, so the routes inside the stripes
are far longer than their placement estimate. Why was not found in this
session.

The placement picture (runs/r26_units.png, r26's global-route database, the
placement of r25) shows where the cells went against r21's
(runs/r21_units.png). The stripe zone fills the fetch band as before, and
fetch, decode and execute again stand in the column between the XRAM macros.
The dual MAC, however, now stands mostly in the east half of the fetch band,
north of the XRAM row, with the register file at the west edge, while its
operands come from the X and Y words in the MAC channel; in r21 it stood in
the channel. Every net between the MAC and the channel, and between the
channel and the control copies, then passes the column or runs over a macro.
Counted on r25's placement (cells placed above the XRAM row, which spans
y = 548.1 to 739.4 um)::

    g_ram[1].u_ram           4846 cells,    180 north of the XRAM row
    g_ram[2].u_ram           4860 cells,     10 north of the XRAM row
    u_core                   6501 cells,   2046 north of the XRAM row
    u_core/u_regfile         6450 cells,   5069 north of the XRAM row
    u_dual_mac               7813 cells,   3689 north of the XRAM row

Two trial placements on cb1e48b, each with one of the changes alone, show
which change moved the dual MAC: with the voted APB state alone, no dual MAC
cell and about 1,130 cells of each of the X and Y wrappers stand north of the
XRAM row; with the voted write choice and EX access state alone, 9 wrapper
cells and 3,919 dual MAC cells do. The copy blocks at the X and Y RAMs hold
the wrappers in the channel, next to their macros, and the dual MAC takes
the free east half of the fetch band instead. The bands are not over full:
on r25's placement the fetch band holds 427,124 um2 of cells in 772,784 um2
(55%), the channel 224,672 um2 in 385,115 um2 (58%) and the column between
the XRAM macros 44,946 um2 in 83,730 um2 (54%); the trial with the APB
change alone gives 56%, 55% and 57%.

So the X and Y wrappers now keep to the channel (make wrapper-sides: 190
wrapper cells across a macro row, against r21's 2,271), while nearly half of
the dual MAC and most of fetch, decode and execute outside the register file
stand south of the fetch band. The next run should hold the dual MAC in the
channel, which has the room, and find why the control copies' nets route so
much longer than their estimate, before any change to the copies
themselves.

Cells of r26's global-route database by kind: 34,047 logic, 4,942 scan
flip-flops, 1,884 clock buffers, 43 clock gates, 307 hold buffers, 7,700
repair buffers, 5,497 ties and 1,236 antenna diodes, 55,656 placed (r21's
final database: 53,267).

Detailed routing
----------------

::

    [INFO DRT-0199]   Number of violations = 72563.
    Total wire length = 4860853 um.
    Total number of vias = 471432.
    [INFO DRT-0195] Start 1st optimization iteration.
        Completing 20% with 72563 violations.

The first iteration of detailed routing ended after 32 minutes with 72,563
violations, and the second showed no fall after seven more minutes. We
stopped r26 there, 4,136 s after it started at global route: the count was
not falling, and the setup miss on the global routes already decides the
next change, so a routed database of this placement would not have been
used.

Function, gate level and RTL comparison
---------------------------------------

CI on 8b1f487 passed with an empty HOME in 1,317 s, beside r25: bench,
coverage and mutants pass, with 2 of 30 and 4 of 20 mutants surviving. Five
are r16's survivors, argued there. The sixth, ``scan_en`` stuck at 0 in the
test enable of the APB response registers' clock gate, changes their clock
only while ``scan_en`` is 1 with ``test_mode`` 0, a state in which the
interface specification gives the outputs no meaning and which ends under
both resets, so no test of the specification can see it.

``signoff run --only gatesim`` on the tree of 3f7fe3d, with the synthesized
netlist and the scan-stitched netlist of the power-grid stage standing in
for the final one, passes every run from all four starts; ``--only rtl``
proves every register of the synthesized netlist (36 of 15,897 compare
points rest on random cycles). Neither has run on a routed netlist of this
tree.

Single registers still able to change a write
---------------------------------------------

Found by reading the write choice after the change, and not tested:

- the dispatch's ``write_q``: an upset while a read waits turns it into a
  write of the held data to that word;
- ``slot_apb_read``, ``slot_apb_write``, ``pins_apb``, ``fresh_apb`` and
  ``side_apb`` in each RAM unit: an upset to 0 repeats the same APB access in
  the next slot, and an upset to 1 on ``slot_apb_write`` or ``fresh_apb`` can
  end a pending APB request early, so an APB write is lost with an OK
  response;
- ``fresh_apb`` and ``fresh_scrub`` as the side word's load enable: they can
  swap a merge's base word, but only while a core write-back delays the
  merged write;
- the program RAM queue's ``entry_valid`` and ``head_at`` and the core's
  ``replay``: an upset can replay an old instruction, a store among them.
  They drive the queue-to-ID path, the worst of r21, and were left single
  for that reason;
- the stale and error bits (``side_stale``, ``side_single``, ``hold_stale``)
  need a correctable error at the same time to write a wrong word;
- ``ex_funct3``, the immediate, the operand and bypass registers and the
  store data and mask registers shape the bytes or data of a store that was
  asked for, which the plan counts with the address and data bits.

Not run or not checked
----------------------

- The routed layout of the current tree: DRC, LVS, extraction, sign-off
  timing, power, IR drop, the TMR spacing report on the routed layout, the
  hand-off views and their read-backs, gatesim and the RTL comparison on the
  final netlist.
- The TopMetal1 obstruction of the abstract was read back on a LEF written
  from the power-grid database, not on a hand-off of a routed layout.
