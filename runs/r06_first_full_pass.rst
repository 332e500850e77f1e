Run r06: first full pass to GDS and sign-off
============================================

The RTL of c27216f (unchanged since) went through every stage to a GDS with
the flow of 9630ee7 in build/flow, and ``signoff run`` ran on the result in
both modes at the three corners. It was the first pass to reach detailed
routing.

Placement
---------

Global routing of the r04 placement, before any clock tree, overflowed by
10,962. The cause was the fanout trees: gain-based buffering groups each
net's loads by slack and not by place, so its 5,900 trees spanned the die and
carried 1.72 m of the 3.66 m of placed wire length. Location-based
``repair_design`` cut the placed wire length to 2.78 m and the overflow to 4.
Removing the rebuffer chains after setup repair undid most of the repair
here, so that step went too. The floorplan's band split had also counted the
four X and Y macros as MAC-channel cells. Without them the fetch band grows
from 593 to 741 um, and the three TMR copies are now packed in one order so
that the twins of a voted bit lie side by side.

==========================  ========  ========  ===========  ===========
Placement (slow, estimate)  WNS (ns)  TNS (ns)  Hold (ns)    GR overflow
==========================  ========  ========  ===========  ===========
r04 (gain buffering)        -1.544    -177.9    +0.086       10,962
r06                         -0.502    -2.2      +0.017       0
==========================  ========  ========  ===========  ===========

Clock tree
----------

The tree builder put the six SRAMs on a macro tree of their own that reached
their clock pins at 2.13 to 2.24 ns, after the median register (2.11 ns).
Program RAM reads then missed by 0.91 ns, and hold repair put 0.9 ns delay
cells in front of the SRAM inputs. The SRAMs now leave the clock net while
the tree is built and join the nearest tree buffer that leads the median
register clock by 0.4 to 0.7 ns::

    before repair after the tree: WNS -0.880 ns, TNS -107.368 ns, worst hold slack -0.161 ns
    after the last hold repair: WNS -0.189 ns, TNS -0.403 ns, worst hold slack 0.030 ns

The stage took 418 s, against 1812 s in r03.

Routing
-------

Global routing finished without overflow (40% of the capacity, 4.19 m) in
138 s. Detailed routing converged to 0 violations in 26 minutes on eight
threads, from 29,117 after its first pass, most of them shorts and spacing
on Metal2. It left 20 nets over the antenna ratio. The final database holds
45,713 cells (727,242 um2) without fill and diodes, 46,967 placed cells by
sign-off's count, at 62.1% utilization. A scripted ECO on the
routed database (hold buffers, incremental global and detailed routing) was
tried and stopped in the detailed router on a non-orthogonal Metal2 wire
(DRT-1010), so it is not part of the flow.

Sign-off
--------

``signoff run`` on a copy of the final files (build/signoff/r06_pre) ended in
SIGNOFF FAIL. Most of the failed checks failed only because signoff/pending
still listed them from before the first routed database ("nothing fails
under the pending row"). What the layout itself misses:

===========  ==================================================================
Check        Result
===========  ==================================================================
corners      setup at slow -3.270 ns, 2,107 of 8,067 endpoints, TNS -1,677 ns;
             hold at fast -0.029 ns on 4 scan data pins (func and shift)
parasitics   251 pins over the 2.507 ns slew limit (worst 7.3 ns) and 47 over
             300 fF at the slow corner
antenna      20 nets over the ratio (worst 236 against 200)
drc          pass (the kit's decks, 1,262 s)
lvs          pass
power, ir    47.5 mW in the workload; static drop 1.71% (20.5 mV) at the
             638 feed points, against 2.0%
others       lock, design, size, structure, bench, placement, grid, crossings,
             equiv, rtl, coverage, constrained, clocks, exceptions, sdc,
             routing, macros, gatesim and mutants pass
===========  ==================================================================

The flow's own routed timing had read WNS +0.710 ns. That figure was wrong:
``extract_parasitics`` alone does not annotate the timer, so the report ran
without wire parasitics. Read back as SPEF, the same extraction gives
-2.325 ns, and sign-off's SPEF gives -3.270 ns in OpenROAD too. The rest of
the gap to the placement estimate is in long nets that cross a macro row west
or east of the central column. The placement estimate runs them straight, but
the router must detour through the column. The worst path shows it: YRAM
wrapper logic placed in the fetch band drives the YRAM's A_MEN through a
nand3_1 into 0.196 pF (2.29 ns), and a buf_1 drives 0.328 pF (1.51 ns). The
estimate also gave each via 2 ohm, a tenth of the technology LEF's value that
sign-off extracts with.

Own checks on the final layout
------------------------------

* Scan shift through all eight chains of the final netlist: pass.
* Four-state reset simulation: pass.
* TopMetal2: no shape, 0 TM2.bR violations: pass.
* Floorplan targets on the final database: pass.
* TMR spacing: fail. All 251 voted bits keep three copies, but 41 cells
  outside the copies serve one copy alone (clock leaf buffers and hold
  buffers), and they stand next to another copy's cells in 760 pairs under
  10 um. The flow joined only cells named inside a copy to its stripes.

Next
----

* Join every cell whose outputs reach one copy alone to that copy's stripes,
  clock leaf buffers included.
* Give the estimates the LEF's via resistance, repair slew, setup and hold
  again on the global routes, and read the routed timing from a SPEF.
* Keep each RAM wrapper on the side of the macro row that its pins face, so
  that its wires do not detour through the column.
* Repair antennas after detailed routing.
