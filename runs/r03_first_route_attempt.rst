Run r03: first pass through the clock tree and global route
===========================================================

The flow scripts later committed as e16a14d ran ``make -k final`` in
build/flow on a working-tree RTL on the way to 9baefca (not a commit of its
own). It stopped at global route.

=============  ========  ==================================================
Stage          Time      Result
=============  ========  ==================================================
synthesis      89 s      32,699 logic cells, 506,085 um2
placement      571 s     slow WNS -5.015 ns, TNS -1585.6 ns, hold +0.109;
                         fast WNS +2.859, hold +0.035
clock tree     1812 s    slow WNS -5.633, TNS -1878.9, hold +0.090; fast
                         hold -0.000; core skew 0.659 ns; 45,411 cells,
                         771,648 um2
global route   9 min     failed, overflow 37,150
=============  ========  ==================================================

The router's own line::

    [ERROR GRT-0116] Global routing finished with congestion

Diagnosis
---------

In trial global routes, 14,000 of 23,600 overflow units were north-south
wires crossing the XRAM row, and the rest lay in the TMR stripe zone. The
SRAMs block Metal1 to Metal4, so the only north-south capacity between the
fetch band and the MAC channel is Metal2 and Metal4 in the central column
(about 396 um between the halos). The traffic there is larger than the plan
assumed: the register file, execute and the voted control block sit in the
fetch band, the dual MAC and the X/Y word registers in the channel, and the
AGU pointers, RAM addresses, stalls and load data all cross.

The clock tree stage also spent 30 minutes in repair without improving
setup, and the SRAM clock pins arrived up to 1.9 ns late.

Next
----

* Move the units so that fewer nets cross the XRAM row: the load/store
  unit, the AGU consumers and the X/Y request logic beside the channel, and
  re-derive the band split from the crossing count rather than area alone.
* Loosen the TMR stripe zone (fewer, longer stripes over the whole fetch
  band).
* Then judge at global route again before any detailed route.

Detailed route, fill, the final database and the GDS were not reached, so
DRC, LVS, IR drop, power and the routed TMR spacing have no figures.
