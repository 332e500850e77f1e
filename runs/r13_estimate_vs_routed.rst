Run r13: global-route estimate against the routed extraction
============================================================

Run r13 read -0.566 ns (TNS -11.9 ns) at global route and -1.284 ns (TNS
-213 ns) on sign-off's extraction of the routed layout. We timed the 100
worst setup paths of the routed layout pin for pin on both, with
``make estimate-vs-routed`` (scripts/estimate_vs_routed.tcl and .py) on
r13's global-route database, its stage SPEF, and sign-off's layout and
slow-corner SPEF. Starting from the estimate of every net, the clock nets,
then the capacitance and resistance and finally the whole extracted network
of the path nets were put in one step at a time, and each step's change in
slack is charged to its cause.

Findings
--------

==================================================  ==========  ==============
Cause                                               Mean slack  WNS after step
==================================================  ==========  ==============
cells added after global route (13 diodes)          -0.004 ns   -0.566 ns
clock nets extracted                                +0.018 ns   -0.584 ns
capacitance that the stage's SPEF leaves out        -0.218 ns   -0.722 ns
extracted capacitance of the path nets              -0.449 ns   -1.276 ns
extracted resistance                                +0.003 ns   -1.276 ns
extracted network shape (pin access, stubs)         -0.027 ns   -1.281 ns
every other net                                     -0.022 ns   -1.284 ns
==================================================  ==========  ==============

Over the 100 paths the mean slack went from +0.086 to -0.614 ns, almost all
of it in cell delay (+0.630 ns) from heavier loads, and 0.053 ns in wire
delay. The clocks moved by 0.01 to 0.02 ns.

* The stage's SPEF lists about 6.7% less capacitance than the totals of its
  own nets (three nodes of u_core/u_hazard/_19_ are missing, 10.37 of
  11.14 fF). The stage report read that SPEF back, so it showed r13's global
  route 0.21 ns better than the estimate that the repair had worked on
  (-0.780 ns, TNS -49.5 ns). The real gap from the repair to sign-off was
  0.50 ns.
* The path nets extract 9.3% more capacitance than their global routes
  (19,023 against 17,410 fF; +16% on nets of 100 to 300 um). Roughly, vias
  take 0.13 ns of the 0.45 ns (7,279 routed against 5,304 estimated, about
  0.31 fF each, which set_layer_rc cannot give a via: EST-0206), neighbours
  in dense logic 0.24 ns (Metal2 extracts 14% and Metal4 20% over the fitted
  values there) and 2.4% longer routes 0.07 ns. The split shares the step
  in proportion to each cause's change in capacitance, so it is approximate.
* Resistance is not a cause. Metal2 to Metal5 all extract at 0.44 ohm/um,
  the routed resistance of the path nets is 185 kohm against 197 estimated,
  and of the 144 path nets over 200 um, 59 run mostly on Metal2 and Metal3
  and 85 on Metal4 and Metal5 with equal resistance per um.
* The 1.12 scale is on both sides, and a fit of the layer values to r13's
  extraction gives back those of flow/scripts/rc.tcl.
* 49 of the 100 paths run through one cone, from PRAM's word register
  through its syndrome and u_core/u_hazard/_19_ (3.77 ns lost over the
  paths, 11.1 against 16.6 fF).

Trials at global route
----------------------

Each trial ran flow/scripts/grt.tcl, changed as listed, on r13's clock-tree
database at 4 threads, and was estimated again from its guides with the
layer capacitance as fitted and raised by 10% (which read -1.264 ns on r13
against -1.284 ns routed, but TNS -307 against -213 ns).

==========================  ==========================  ==========================  ======
Trial                       Fitted: WNS, TNS, failing   +10%: WNS, TNS, failing     Cells
==========================  ==========================  ==========================  ======
unchanged                   -0.780, -49.5, 313          -1.264, -307.5, 1192        48,691
setup margin 0.5 ns,        -1.080, -117.8, 427         -1.492, -353.0, 935         48,560
slew and cap margins 20%
capacitance +10%            -0.991, -34.6, 266          -1.452, -172.5, 710         48,826
resistance-aware routing    -0.929, -93.9, 559          -1.455, -433.4, 1432        48,708
capacitance +10%,           -0.938, -29.9, 139          -1.408, -102.9, 444         48,976
slew and cap margins 10%
==========================  ==========================  ==========================  ======

Every trial routed without overflow. The unchanged trial repeated r13 cell
for cell. The last trial leaves a third of the TNS and failing endpoints of
the unchanged one on the raised estimate, and its worst path, a
corrected-word write into a check macro (A_DIN), is 0.14 ns worse; neither
repair closes those writes. A flat setup margin made every figure worse.

Fix
---

The global-route stage, the ECO's estimates of changed nets and the stage
report at global route now raise the layer capacitance by 10%
(``::global_route_margin`` in flow/scripts/rc.tcl), and the first
repair_design at global route keeps 10% slew and capacitance margins. The
placement estimates keep the fitted values. The stage report at global route
estimates from the guides instead of reading the stage's SPEF back. Not
tried: a factor between 1.05 and 1.10, and detailed routing of any trial;
the fast corner was not checked on the trials.
