Run r43: placement density and the central column's tracks
============================================================

Run r43 lays out the tree of 71f1c62 (the APB holding direction in three
copies), which holds every RTL mend that the layout still lacked. Its
synthesis, floorplan, scan and power grid are make's on that commit. The
placement, clock tree and global route were tried in scratch checkouts of
the same commit at 4 threads, each trial changing one setting of the
placement or the global route, and the kept settings were committed
(1613f30) with their databases copied into the run's build folder, since a
stage repeats exactly at a fixed thread count.

Cause
-----

Run r40 stopped on GRT-0116 in the strip under the XRAM row, where nets of
the dual MAC and of the register file cross the row. The second global
placement, which places the other cells around the fixed TMR stripes, drew
about 1,200 dual MAC cells north of the row and about 1,000 register-file
cells south of it, while the first placement keeps both in their bands.
Placing without timing weights did not change that (1,083 and 1,073 cells
in a trial on the tree of 5c20ec2), so the pull is the density, not timing.

Both placements aimed at a density of 0.60. The free area outside the macros
is 1,262,062 um2 and the cells take 755,517 um2, so 0.60 is the average
utilization itself: every bin has to fill to it, and the cells that the
packed stripes push out of the fetch band's middle spread on across the XRAM
row.

Placement trials
----------------

Each trial starts from the power-grid database of 71f1c62. Cells across the
row are dual MAC cells above the XRAM row's bottom and register-file cells
below its top. The clock-tree figures are the stage's own after its last
repair, the route figures the first global route of the global-route stage
with the flow's settings of 71f1c62.

=========================  ==========  ==========  ==========
                           0.60        0.66        0.72
=========================  ==========  ==========  ==========
dual MAC cells north       1,172       0           88
register-file cells south  994         22          28
placement WNS, ns          -0.001      -0.513      -0.390
placement TNS, ns          -0.001      -4.014      -2.883
clock-tree legalization,   159         144         493
largest move, um
clock-tree WNS, ns         -0.305      -1.519      -2.106
clock-tree TNS, ns         -1.5        -7.0        -20.2
first global route         36          0           39
overflow
=========================  ==========  ==========  ==========

At 0.60 the first repair round's full route stopped on GRT-0116 with 145
overflowed tiles, 84 of them between y 525 and 555 um, the XRAM row's
south edge, as in r40. A trial at 0.60 with routability-driven placement
reported ``Total routability artificial inflation: 0.00 (+0.00%)`` and left
1,161 and 985 cells across the row, so it was dropped.

At 0.72 the cells stand so close that the clock tree's buffers find no room.
The legalization after the tree moved cells up to 493 um, the register-file
check of word 10 came apart (one nand2 moved 197 um from its neighbours),
and the worst path fell from -0.390 ns to -2.106 ns. The global-route stage
of this database was stopped after its first route (WNS -6.484 ns, overflow
39). 0.66 keeps both units in their bands and gives the tree room, so it was
kept (1613f30).

The worst path after the tree at 0.66 is the register-file check of one
word into the EX error flag (-1.519 ns, word 15 into ``ex_error_1``). The
sg13g2 library has only one size of XOR and XNOR, and the recompute chain
drives 30 to 80 fF through five of them, since the check cells of a word
spread over about 215 x 265 um between the bit-sliced read multiplexers.

Global-route trials
-------------------

The global-route stage at 0.66 with the flow of 71f1c62 had no overflow on
its first route, but the full route of its first repair round stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

All 15 overflowed tiles lie in one row of tiles (y 547.2 to 554.4 um) across
the central column between the XRAM macros, each one vertical track over
(capacity 24, usage 25, or 18 and 19). The SRAM abstracts obstruct Metal1 to
Metal4 and Metal5 runs horizontally, so every north-south net between the
MAC channel and the fetch band passes the XRAM row in this column, on
Metal2 and Metal4. The nets in those tiles are the core's load and operand
nets and the X and Y RAM wrappers' nets.

- Lowering the adjustment of Metal2 and Metal4 inside the column alone
  (``set_global_routing_region_adjustment``, 0.05) made the router report a
  total resource of 3,211,393 against 1,381,805 and an overflow of 3,234 on
  the first route; it was stopped.
- Metal2 and Metal4 at 0.10 everywhere, Metal3 and Metal5 at 0.15: the
  first route reads -2.674 ns (against -3.905 ns at 0.15, fewer detours),
  and the full route of the first repair round has no overflow.
  The second round's full route then stopped on GRT-0116 with 175 overflow
  in 129 tiles, 124 of them at the column's south end (x 380 to 870 um,
  y 525 to 580 um). The repair rounds add buffers and route every net again,
  so the demand there grows from round to round.
- A full route with 100 congestion iterations instead of 30, adjustments
  unchanged: the first round's full route stopped on GRT-0116 with 20
  overflow in 20 tiles, all at the column's south end.

Neither is kept, and grt.tcl is unchanged.

Demand at the column's south end
--------------------------------

On the clock-tree database at 0.66, 427 signal nets have pins both below
the XRAM row and above it, and 1,067 more connect cells below the row with
cells inside the row's height, which stand in the central column (the EX
stage's lower part, the X RAM slot copies and RAM wrapper logic). All of
them enter the column at its south end on Metal2 and Metal4. Counted by the
unit of the cells on each side, the largest groups of the 1,067 are the
core's (about 370 nets, its EX logic placed on both sides of the column's
south end, with 170 more of the load and store unit and 140 of the operand
selection inside) and the X RAM's macro ports (about 300 nets, from the
slot copies in the column to the port blocks beside the macro pins, which
face south). The column is
437 um wide between the macro edges, which gives about 1,800 vertical
tracks on the two layers before the power straps and the adjustment take
their share, so the demand at its south end is as large as the supply. At
0.60 the counts are 531 and 1,036.

The next step is to lower that demand or widen the supply where the column
begins: keep the logic that works with the MAC channel out of the XRAM row's
height, or give the column more width at the XRAM row. The global-route
stage of r43 therefore did not finish, and r43 has no routed database.

Results
-------

The run's row in runs/index.rst gives the clock-tree stage at 0.66 and the
overflow of the first repair round's full route at global route. At that database the
TMR spacing check passes (12.00 um closest, no pair under 10 um, 449 voted
flip-flops with three copies) and the floorplan check passes (97 checks).
The picture runs/r43_units.png is drawn from it.

``signoff run --only gatesim,rtl`` with ``-D odb=3_pdn.odb`` on r43's
power-grid database passed both: gatesim 24 of 24 items, rtl 6 of 6 items,
compared with scan_en and test_mode at 0.

Not run: detailed routing, the ECO, the hand-off and sign-off of this tree,
and gatesim and the RTL comparison on a routed netlist.
