Run r10: wire estimates, repair chains and a column move, to global route
=========================================================================

Run r09 ended 2.4 ns short at sign-off, while the flow's own estimate after
the repair at global route had been -1.0 ns. These trials looked for the
gap. Each started from r09's power-grid database (same RTL and netlist) in a
scratch checkout and stopped at global route; none was routed.

Estimates against extraction
----------------------------

scripts/fit_layer_rc.py fits resistance and capacitance per layer to the
kit's extraction of r09's routed database (6_2_route, before any ECO), over
the 3,831 nets of 200 um or more::

    layer      ohm/um    fF/um
    Metal2     0.4386   0.1434
    Metal3     0.4404   0.1659
    Metal4     0.4364   0.1596
    Metal5     0.4394   0.1875
    via         20.10   0.3265

The platform's values, which the flow had used, are 2.54, 1.54, 0.63 and
0.68 ohm/um and 0.169, 0.183, 0.166 and 0.086 fF/um. Metal5 carried under
half of its capacitance, so long east-west nets on it (the passing bus: 93 fF
estimated, 268 fF extracted) and every net that climbed to Metal5 looked
short to the repair, and sign-off then adds 12% at the slow corner. With the
platform's values, nets of 200 fF or more extracted at a median 1.35 times
their global-route estimate. The fitted values give back the extracted
capacitance of the fitted nets from their routed lengths at a median ratio of
1.01 (10th to 90th percentile 0.84 to 1.14). rc.tcl now holds them, with the
sign-off scale per corner.

The ECO had repaired on the extracted SPEF, but the nets that its own
buffers created had no estimate at all (EST-0027, "no estimated
parasitics. Using wire load models"), which is why r08's first round
expected TNS -59 ns and routed to -516 ns. A placement estimate made before
the SPEF is read now covers those nets.

Repair chains
-------------

repair_timing leaves chains of single-load ``rebuffer`` cells, and later
rounds stack more on them. After the tree of the first trial, one voted
loop (``u_ctrl/u_copy_c/u_y_step``) ran through two chains of ten
sg13g2_buf_1. On that database::

    cts db: WNS -1.321 ns, TNS -15.707 ns
    313 removed
    chains removed: WNS -0.535 ns, TNS -22.642 ns
    repaired: WNS -0.095 ns, TNS -0.117 ns

Removing the chains that a repair has just built made that slack worse
again (-0.525 ns), so they are taken out before each setup repair rather
than after it.

Trials
------

=====  ==============================  =========  =========  ================  ==================
Trial  Change                          Placement  Tree       Global route      Global route,
                                                                                after repair
=====  ==============================  =========  =========  ================  ==================
a      fitted, scaled estimates        -1.065     -1.321     -4.290, -891      stopped, GRT-0116
b      a, chains removed, fresh route  -1.081     -0.294     -2.966, -714      -1.574, -145
c      b, wrappers moved to column     -1.061     -0.914     -4.218, -1,845    not run
d      b, two rounds on fresh routes   as b       as b       -3.009, -700      -1.365, -51.4
=====  ==============================  =========  =========  ================  ==================

Figures are the flow's own slow-corner WNS and TNS in ns on the new
estimates, so they are not comparable with r09's (placement -0.565 ns,
global route -1.018 ns after repair on the old estimates).

* Trial a repaired at global route and then stopped on the incremental
  route (``[ERROR GRT-0116] Global routing finished with congestion``),
  where the first route had no overflow. The stage now routes every net
  again after the repair and stops only if that route overflows.
* Trial c moved the 290 cells of the XRAM and YRAM wrappers, the scrubber
  and the APB dispatcher that the first placement left in the fetch band
  beside the XRAM row into the central column, held them there through the
  second placement, and released them for legalization. It made the tree
  and the first global route worse (TNS -1,845 against -714 ns) and was
  dropped.
* In trial b the repair at global route started from WNS -15,146 ns,
  because the chains had been taken out of routed nets. Trial d takes them
  out before the first route, and repairs twice, each round judged on a
  fresh route, since the fresh route had read 0.9 ns worse than the
  incremental routes that the repair saw. It is the flow of 6211bfa.

The worst paths after trial d's repair are voted-register loops of the AGU
step logic (``u_ctrl/u_copy_*/u_x_step``, 25 cells from a copy's register
through the voters back to it, -1.16 ns) and the YRAM data macro's enable
(``g_ram[2].u_ram/u_ram/u_data/A_MEN``, -1.26 ns at the end of the repair).
