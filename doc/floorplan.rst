Floorplan and power grid
========================

The floorplan follows the data flow of the specification: the program RAM
faces the fetch logic, X and Y RAM face each other across the MAC channel,
and the passing bus crosses that channel from west to east. The
outline below was derived from the synthesized netlist of run r06 and has
been fixed since RTL freeze. flow/scripts/floorplan.tcl derives the band and
macro positions from it.

Outline
-------

The core area is the synthesized cell area plus the macro area, divided by the
52% starting utilization. The core is a 3:2 rectangle with its long side
north-south, rounded to the site width (0.48 um) and the row height
(3.78 um)::

    A_core = (A_cells + A_macros) / 0.52
    W = sqrt(A_core / 1.5),   H = 1.5 W

In r06, A_cells = 553,472 um2 (after the ABC buffers were removed and ties
added) and A_macros = 375,088 um2, so A_core = 1,785,691 um2 and the core is
1091.04 x 1636.74 um at 52.00%. The die adds 3.84 um at the sides and 3.78 um
at the top and bottom, about one row, so that the outer follow-pin rails and
their vias stay inside the die. The plan's estimate of 985 x 1,475 um assumed
380,000 um2 of cells.

Macros
------

=====  ====================  ===========  ============================
RAM    512x32 macro          512x16       Orientation, pins
=====  ====================  ===========  ============================
PRAM   west edge, top row    east edge    R0, pins face south
XRAM   west edge, middle     east edge    R0, pins face south
YRAM   west edge, bottom     east edge    MX, pins face north
=====  ====================  ===========  ============================

* Each macro's bottom edge sits on a row boundary, so the rows above and
  below stay whole. PRAM therefore sits 1.44 um below the core's top edge.
* The 512x16 macro's used bits 6:0 (A_DOUT[0] at x = 10.6 um to A_DOUT[6] at
  x = 78.3 um from its west edge) face the central column in R0 and in MX.
* The central column is W - 416.64 - 236.8 = 437.6 um wide in r06, less a
  15 um halo on each side. Every north-south net uses it, because the SRAMs
  obstruct Metal1 to Metal4 and Metal5 runs east-west.
* Each macro has a 15 um halo, with a hard placement blockage and cut rows
  in it.

Bands
-----

The rows left after the three macro rows are shared between the fetch band
(PRAM to XRAM) and the MAC channel (XRAM to YRAM) in proportion to the cell
area of the units that each holds: fetch, decode, the register file,
execute, the voted control block and the PRAM wrapper in the fetch band; the
dual MAC, the passing bus and the X and Y wrappers in the channel. The voted
copies count at their stripe area (cells over 0.6), and the macros are not
counted. For the synthesis of r14 this gives 441,077 um2 against
182,483 um2, so a 748.4 um fetch band and a 310.0 um MAC channel.

The channel's west half, below the 512x32 macros, is then full at the
placement density, and in r14 1,939 cells of the X and Y wrappers were
placed north of the XRAM row (2,024 in the final database), although their
macros' pins face the channel. Their nets into the channel detour through
the central column, and they carried the worst setup paths and every slew
violation of r14's sign-off.

Counting the voted copies at their cell area, like every other unit, was
tried in run r15 and not kept. It gave a 703.1 um fetch band and a 355.3 um
channel, and 1,648 wrapper cells were still placed north of the row. The
worst slack improved from -1.780 to -1.536 ns and the slew violations went,
but 897 endpoints failed instead of 439 (TNS -314.6 ns against -140.6 ns),
the outputs of seven first-stage flip-flops of the passing bus went over
their 300 fF limit, and a trunk net of the clock tree that also clocks one
YRAM wrapper flip-flop in the fetch band reached 212.5 ps of slew at the
typical corner (the limit is 150 ps). Three ways of moving the
wrapper cells themselves into the channel failed in placement or global
route, as runs/r15_band_split.rst records.

TMR stripes
-----------

The three copies of the voted control block, with their voters, next-state
logic and reset synchronizers, the three copies of the APB handshake state
and of the APB dispatch state stand in interleaved vertical stripes: copy A,
B and C, each stripe 53.76 um (112 sites) wide with a 12.48 um gap (a pitch
of 138 sites, or 66.24 um), three stripes per copy, in a zone of 583.68 x
491.40 um in the middle of the fetch band (run r28). The band ends a port gap
short of the macro port blocks and the EX access copies that face it. The
stripes are placed first and fixed, and the other cells are then placed
around them. The three copies are packed in one order, taken from the mean
position of each cell's three twins after a free placement, so the twins of
a voted bit lie in neighbouring stripes at the same height and the voter nets
stay short. Within a stripe the rows are filled in order of y and each row in
order of x, so a cluster of logic keeps roughly its shape. Exclusive regions
keep every other cell out of the stripes. Any two cells of different copies
are then at least the gap apart.

Until run r26 the stripes were 18 um wide, eight per copy. A cluster such as
one copy's AGU step then filled a single stripe over 200 um of its height,
its nets shared that stripe's few vertical tracks, and their global routes
ran 3 to 4 times their length (runs/r28_wide_stripes.rst). The wider stripe
costs nothing in spacing, since only the gap sets it, and lengthens the longest
voter net, between copies A and C, from about 60 um to about 130 um.

The second global placement, which places the other cells around the fixed
stripes, starts with a high density penalty. At the default the dual MAC
moved across the XRAM row towards the stripes and the register file into the
MAC channel, although the first placement keeps both in their bands.

Both placements aim at a density of 0.66, above the average utilization of
0.60 outside the macros. At a target equal to the average every bin must
fill to it, and the cells displaced by the stripes then spread across the
XRAM row. On the current tree at 0.60, 1,172 dual MAC cells stood north of
the row and 994 register-file cells south of it, and the first global route
overflowed by 36 tracks where their nets cross the row. At 0.66 there are 0
and 22, and that route has no overflow. At 0.72 the cells stand so close that
the clock tree's buffers pushed some of them up to 490 um away and the
worst path fell to -2.1 ns (runs/r43_placement_density.rst).

Copy blocks beside the macros
-----------------------------

The three copies of each macro's address and enable registers stand in three
blocks beside the macro's pins, 12 um apart, each nine rows tall and half
filled. The three copies of each RAM's slot choice, which drive the enables
of both its macros, stand in three blocks in the column between the two
macros, next to the pin rows, and the three copies of the EX access state
stand in the same column on the fetch side of the X RAM. Each block is an
exclusive region, so the copies keep the 10 um spacing without the stripes.

The slot copies hold 33 bits of state each and take 18 to 20 rows, so they
share rows with the port blocks. The port blocks of each check macro must
therefore fit within the macro and its halo. In eight rows they were wider,
the core's east edge pushed them into the column, and slot copy C stood
0.96 um from port copy A (runs/r38_slot_copies.rst). A port block that still
reaches the column narrows it to a port gap.

Pins
----

============  =======  ========================================================
Edge          Layer    Pins
============  =======  ========================================================
north         Metal4   clocks, resets, APB, error, restart, scan, in the
                       central column, at most four tracks apart
south         Metal4   sample streams, in the central column
west          Metal3   pass_in_data[127:0], pass_in_ctrl[7:0], bit 0 lowest,
                       0.84 um pitch, centred on the MAC channel
east          Metal3   pass_out_* at exactly the heights of the west pins
============  =======  ========================================================

Clock tree
----------

The tree is built by OpenROAD's clock tree synthesis with sink clusters of at
most eight (the Liberty fanout limit), a cluster diameter of 60 um and trunk
buffers every 100 um, from sg13g2_buf_4, buf_8 and buf_16. The flow then
adjusts it where the macro rows get in the way:

* No wire crosses a macro north-south, so a tree net whose driver and loads
  lie on opposite sides of a macro would run round it. Such a driver is
  moved into the central column beside the macro, or, when only some of its
  loads lie across, a new buffer in the column takes those loads.
* The core_clk port net is cut by an sg13g2_buf_16 every 250 um on its way to
  the tree roots, and each clock gate has its subtree's first buffer beside
  it.
* Each SRAM clock pin hangs on the nearest tree buffer whose output leads
  the median register clock by 0.25 to 0.5 ns. The read word then reaches
  its register earlier, and the address and data inputs, which have slack,
  pay for it. A lead of about 0.8 ns left the corrected-word write into
  PRAM's check macro short by 0.84 ns.
* A register that captures SRAM read data late gets one sg13g2_buf_8 on its
  leaf clock net, if the paths that it launches keep 0.5 ns of slack.

Power grid
----------

* Metal1 follow-pin rails, 0.44 um wide.
* TopMetal1 vertical straps over the whole core, 2.2 um wide at a 75.6 um
  pitch, which are the partition's supply pins. The top level joins them from
  its TopMetal2 grid.
* Metal5 horizontal straps, 2.0 um wide at a 15 um pitch, over each SRAM,
  crossing its Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS)
  and joined to the TopMetal1 straps.
* No ring and no TopMetal2 shape.

Of the 3% static drop per rail, the partition takes 2.0% and the top's
TopMetal2 grid 1.0%, because the drops of the two levels add.
