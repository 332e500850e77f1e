Runs r34 to r40: the voted access choice, its slot copies and the TMR spacing
============================================================================

Commit 476d3e3 gives three voted copies to the last single registers that
could still start, repeat or drop a RAM access (the dispatch's write state,
each RAM unit's APB, core and scrub slot flags, the word queue's valid bits
and head pointer, and the core's replay). Commit 4ec6c0b changes the
placement for r33's last router violations: the cells of a TMR stripe row
are spread over the stripe's width, the repair uses no sg13g2_buf_1 and
repairs slews to half the limit, and the port copy blocks are filled to 50%.
These runs lay the result out as far as global routing. None of them
reached detailed routing, so r33 (882c166) is still the furthest routed
layout.

r33, later route steps
----------------------

r33's make signoff went on from its second step, restarted on its checkout
moved to 882c166 (the same step inputs), at 8 threads:

=====  ==============  ===========  ==========================
Step   last iteration  violations   time
=====  ==============  ===========  ==========================
3      19              15           1 h 50 min
4      19              10           58 min
5      64              1 after 47   2 h 33 min, then stopped
=====  ==============  ===========  ==========================

Step 5 stood at 10 violations for ten iterations, then went to 8, 5 and 4,
and to 1 after its 46th iteration. The session ended during its 48th, which
stopped the run. Step 4's database (3 Metal spacing, 7 shorts) is kept in
r33's step folder. The tree has changed since (476d3e3), so r33 is not
continued.

r34, placement trials on r32's databases
----------------------------------------

Two scratch placements from r32's power-grid database at 4 threads, with
the RTL of r32:

- p1, stripe rows spread over the stripe width and nothing else: placement
  WNS -0.421 ns, TNS -2.665 ns (r32: 0.000). The stripes' fill, measured
  on the first 60% and the last 30% of each stripe's width, went from 0.83
  to 0.98 and 0.00 to 0.45 in r32 to 0.42 to 0.78 across;
- p2, p1 with sg13g2_buf_1 barred from the repair and slews repaired to half
  the limit: WNS before the setup repair -4.869 ns (r32: -8.705 ns), pins
  over a 1.25 ns slew from 1,447 to 212, sg13g2_buf_1 from 5,599 to 0, cell
  area +1.9%; after the tree -0.507 ns, TNS -3.739 ns (r32: -0.021 ns); at
  global route -3.682 ns before the repair and -2.034 ns after its second
  round (r32: -3.614 ns and -0.889 ns after the third). The third round
  stopped on DPL-0016 in the program RAM's check-port copy B, whose block was
  full, so 4ec6c0b sizes the port copy blocks at 50%.

r35, the slot copies' adders
----------------------------

r35 is make grt on a clean checkout of 4ec6c0b. Global routing stopped on
its first route::

    Metal2          312012        214697           68.81%             1 /  2 / 118
    Metal3          380287        268396           70.58%             4 /  1 / 115
    Metal4          313012        146337           46.75%             2 /  4 / 101
    Metal5          376369        161541           42.92%             5 /  1 / 119
    Total          1381680        790971           57.25%            12 /  8 / 453
    [ERROR GRT-0116] Global routing finished with congestion.

The overflow lay east of the core's middle, between the X and Y RAM rows,
where the slot copies stand. Those copies had grown from 349 and 438 cells
in 5 and 7 rows (r32) to 1,473 and 2,019 cells in 25 and 32 rows. One
copy of the X RAM held 673 cells and 7,561 um2 at the power grid, where
synthesis counted 291 cells in the copy itself. 137 of them were
sg13g2_tielo cells, all inside ``_224_`` and its siblings: instances of
``ALU_32_1_5_1_32_..._HAN_CARLSON``, 15 in all, from the index
``HOLDS - int'(rank[e])`` of the queue's valid-bit move. Synthesis kept each
32-bit adder as a module of its own under the copy's kept hierarchy, so
none of its constant inputs was propagated, and the floorplan gave every
constant load its own tie cell. Synthesis grew from 658,206 um2 (r30) to
691,386 um2, 62.33% of the frozen core, which also failed CI's floorplan
check (held to 60.0 +- 1%).

534cbd3 forms the moved valid bits from a count of the valid entries with
AND and OR terms, and masks the vote with the unit's kept bits, so that the
peers' constant bits feed no logic.

r36 and r37, the program RAM tag
--------------------------------

r36 is make grt on a clean checkout of 534cbd3, r37 the same on dd43f28.

r36's first global route had no overflow, but its setup was -1.326 ns
after the tree, and 314 of its failing endpoints began at the program RAM's
voted head pointer. Its worst path (after the tree, slow corner)::

    g_ram[0].u_ram/u_copy_c/own_state[3]$_DFF_P_/Q        2.698   head pointer copy C
    g_ram[0].u_ram/u_copy_a/_380_/Y                        3.617   vote
    g_ram[0].u_ram/_3619_/Y (sg13g2_nand3_1)               5.337   head multiplexer
    g_ram[0].u_ram/_3064_/Y (sg13g2_nor2_2)                6.217   27-bit tag compare
    u_scrubber/_261_/Y (sg13g2_nor2b_2)                    7.525   forced scrub request
    g_ram[1].u_ram/u_copy_a/_343_/Y (sg13g2_nor4_2)        8.248   X RAM slot choice
    g_ram[1].u_ram/_2307_/Y (sg13g2_nand4_1)               9.990   address select
    .../u_check_port/u_copy_c/addr[3]$_DFF_P_/D           11.467   slack -1.326

The head pointer moved into the voted copies in 476d3e3, which put the vote
ahead of the head multiplexer and the dual MAC's tag compare. dd43f28
compares each queue entry with the tag beside the vote and lets the head
pointer select one tag bit. r36 was superseded by r37 while its first
repair round at global route ran; that round stopped on GRT-0232 (routing
congestion too high) from -5.273 ns before the repair.

=============================  ==========  ==========  ==========  ==========
                               r32         r35         r36         r37
=============================  ==========  ==========  ==========  ==========
commit                         32d52e0     4ec6c0b     534cbd3     dd43f28
synthesis, um2                 658,206     691,386     677,375     676,682
floorplan utilization          60.01%      62.33%      61.07%      61.03%
slot copy cells, X RAM         438         2,019       966         966
placement WNS, ns              0.000       -0.434      -1.075      -0.058
after the tree WNS, ns         -0.021      -1.005      -1.326      -0.531
after the tree TNS, ns         -0.021      -80.7       -256.1      -2.4
first global route overflow    0           453         0           5
=============================  ==========  ==========  ==========  ==========

r37's first global route was left with 5 overflows (Metal3 1, Metal5 4) in
tiles just south of the X RAM row (y 511 to 526 um, x 410 to 814 um), on
nets of the X RAM slot copies, the dual MAC and the register file.

r38 to r40, the spacing of the slot copies
------------------------------------------

CI on a05f03f (the tree of r36) then failed the TMR spacing check on its
placement::

    closest A-C: 0.96 um (g_ram\[2\].u_ram/u_macros/u_check_port/u_copy_a/_24_, g_ram\[2\].u_ram/u_copy_c/_331_)
    pairs of cells in different copies under 10 um: 322
    TMR SPACING FAIL

At 18 to 20 rows the slot copies share rows with the macro port copy
blocks. In 8 rows at 50% fill, the three copy blocks of each check macro
were 260.16 um wide, wider than the macro and its halo, so the core's east
edge pushed them west to x 834.72 um, where slot copy C ended. The CI runs
before had stopped at the floorplan check, ahead of the spacing check.
Three ways out were laid out from r37's power-grid database (the same
synthesis), each from placement to the first global route:

- r38 (7092e41) narrows the column to a port gap from every port block that
  reaches into it. The slot copies take 19 to 21 rows, the spacing check
  passes (closest pair 12.00 um), but the first global route overflowed by
  33 at the same XRAM corners as r37, and setup after the tree was
  -1.341 ns (the register file split across the XRAM row, its worst path a
  per-word check into ``ex_error_1``);
- r39 (25863ef) keeps the column and mirrors the copies' order (C, B, A
  from the west), so that each slot copy stands beside the same copy of the
  port blocks, and lets the first global route overflow, since every repair
  round ends with a full route that stops the stage. The spacing check
  passes and setup after the tree was -0.288 ns (TNS -14.4 ns), but the
  placement split the dual MAC between the fetch band and the X-Y channel,
  and the first global route overflowed by 4,082 (Metal2 1,913, Metal4
  1,306), most of it over the XRAM macros, at -12.472 ns;
- r40 (5185b5f) puts the port copy blocks in 9 rows, which makes them
  70.56 um wide, so the check macro's blocks start at 859.20 um, 24.5 um
  from slot copy C, with r37's column and order. The narrowing stays as a
  guard and does not act.

=============================  ==========  ==========  ==========  ==========
                               r37         r38         r39         r40
=============================  ==========  ==========  ==========  ==========
commit                         dd43f28     7092e41     25863ef     5185b5f
slot copy rows, X RAM          20          21          20          20
closest pair of copies, um     0.96 (CI)   12.00       12.00       12.00
placement WNS, ns              -0.058      -0.344      -0.315      -0.356
after the tree WNS, ns         -0.531      -1.341      -0.288      -0.479
after the tree TNS, ns         -2.4        -20.9       -14.4       -6.9
first global route overflow    5           33          4,082       28
=============================  ==========  ==========  ==========  ==========

r37's spacing figure is CI's on a05f03f, whose placement has the same
blocks; the others are ``make check-tmr`` on each run's placement. The
overflow of r37, r38 and r40 lies in the same tiles, at the two south
corners of the XRAM row beside the column (x 400 to 430 um and 800 to
885 um, y 511 to 554 um), on nets of the X RAM unit, the dual MAC and the
register file that turn round the macros' corners. Placements of the same
inputs repeat exactly at a fixed thread count, but a small change of the
copy blocks moves the bands of the dual MAC and the register file, so the
setup figures after the tree spread from -0.288 to -1.341 ns.

r40's global-route stage
------------------------

r40 went on from its first route (28 overflowed tiles allowed) into the
first repair round, from -6.599 ns (TNS -2,219 ns) on the global routes.
The round's full route then stopped the stage::

    [WARNING GRT-0115] Global routing finished with congestion.
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: grt.tcl, 92 GRT-0116

Its congestion report lists 181 tiles (199 overflow), nearly all in the
strip between the X RAM slot copies and the XRAM row (y 525 to 554 um, x 375
to 860 um), where the repair's buffers joined the nets that run along the
row's south edge and turn round its corners. The nets through r40's first
overflowed tiles include dual MAC nets from y 430 to 850 um at x 940 to
1,080 um and register-file nets from y 440 to 1,140 um at x 50 to 250 um:
at r40's placement 1,232 dual MAC cells (13,608 um2) stand north of the
XRAM row and 1,001 register-file cells (22,660 um2) south of it, so those
units' own nets cross the row.

r41 was a scratch placement of 5185b5f that mirrored such cells across the
row after the free global placement. It found none to move (0 dual MAC and 0
register-file cells on the wrong side), so the split comes from the second,
timing-driven placement or the repair behind it. A second scratch run, r42,
mirrored them after the timing-driven placement: 1,151 dual MAC and 871
register-file cells, so that placement is where they cross. Its setup after
the placement repair fell to -4.129 ns (TNS -140.7 ns; r40: -0.356 ns),
and the tree stage's legalization then stopped::

    [ERROR DPL-0036] Detailed placement failed.
    Error: cts.tcl, 30 DPL-0036

So the timing-driven placement pulls those cells across the row for their
timing, and moving them back after it is not a fix; neither change was
committed.

Function and upset checks
-------------------------

``signoff run --only lock,design,bench,coverage,mutants`` on 534cbd3 passed
every item, with 2 of 30 and 5 of 20 mutants surviving. The new survivor,
``u_core.m1_load`` stuck at 1, makes every result in M1 stall the instruction
after next as a load's would. No timed sequence had a result that is not a
load's read at that distance with another instruction between, so
fe900a5 adds two to the stall-cost cases (an ADDI and a CSR read, each read
two instructions later). With ``m1_load`` tied to 1 the ISA run then fails on
the first of them; CI on 5185b5f has 2 of 30 and 4 of 20 survivors, those
argued in the records of r16 and r25. The residual upset check passes its 21
cases, and its bad mode fails 16 of them with two copies struck.

CI on 5185b5f passed with an empty HOME in 953 s.

``signoff run --only gatesim,rtl`` with ``-D odb=3_pdn.odb`` on r37's
power-grid database (the RTL of 5185b5f) passed both: gatesim 24 of 24
items, rtl 6 of 6 items, compared with scan_en and test_mode at 0.

Not run or not checked
----------------------

- No run of the current tree has finished the global-route stage, so none
  has a routed database, an extraction, an ECO or a sign-off run. gatesim
  and the RTL comparison have run on its power-grid netlist only.
- dd43f28 changes the tag compare without a formal equivalence proof against
  534cbd3; the bench and the mutant check pass on it.
- The residual single registers that the plan's TMR section lists (the
  addresses that travel with each RAM word, the data registers, the APB
  holding and response registers) have no upset test.
