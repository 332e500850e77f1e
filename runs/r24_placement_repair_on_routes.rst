Run r24: placement repair on global routes
==========================================

Run r24 is two scratch placements of 7fa0676 (4 threads, from the working
build's power-grid database) whose setup repair reads its parasitics from a
global route instead of the placement estimate, each carried on through the
tree and global route stages of the flow as committed. Run r22 found the
step from placement to global route in nets that detour round the XRAM row,
which the placement estimate draws straight over the macros; these trials
let the placement's repair see the detours while cells can still move.

Each estimate is a full ``global_route`` with the stage's layer adjustment
and ``-allow_congestion``, then ``estimate_parasitics -global_routing``.
Chained repair buffers cannot be removed once a route exists (the first
attempt crashed in ``grt::GlobalRouter::removeNet`` under
``rsz::UnbufferMove::removeBuffer``), so chains are removed only before the
first route.

=================================  ==================  ==================  ==================
Stage line                         7fa0676             trial e4            trial e5
=================================  ==================  ==================  ==================
placement repair on                placement estimate  global routes,      placement estimate,
                                                       every round         routes in rounds
                                                                           2 and 3
placement, last round              +0.003 / 0.000      -0.526 / -7.8       -0.791 / -44.9
                                                       (routes)            (routes)
tree, after round 2                -0.053 / -0.064     -0.087 / -0.088     -0.111 / -0.498
global route, before repair        -3.444 / -1,747.9   -2.634 / -630.9     -2.203 / -580.3
global route, after round 1        -3.461 / -570.6     -1.500 / -125.2     -1.506 / -138.9
global route, after round 2        -1.399 / -196.3     -1.316 / -95.7      -1.428 / -153.7
placement stage time               409 s               1,354 s             679 s
=================================  ==================  ==================  ==================

Figures are WNS / TNS in ns. The stage times were taken with other runs on
the machine and are not exact.

Trial e4 halves the TNS at the end of global route and improves the worst
slack a little. The placement stage then takes about three times as long,
which would put CI's flow through placement near its 20-minute aim. Neither
trial is kept yet. The worst class in all three is still the register read
from the program RAM's queue into the register-file check flags, which
crosses no macro row. The trials did not go past global route, and each was
run once.
