Runs
====

Each row is one run of the flow. Slack figures are at the slow corner, in ns.
Overflow is global-route overflow, DRC the detailed router's violation count,
area the standard-cell area in um2 without macros.

=====  ========  ==========  ========  =========  ========  ========  ========  =======  ========================
Run    Commit    Stage       WNS       TNS        Hold      Overflow  DRC       Cells    Area
=====  ========  ==========  ========  =========  ========  ========  ========  =======  ========================
r01    bf95fde   placement   -10.660   -7472.2    +0.012    not run   not run   48,182   533,635 (synthesis)
=====  ========  ==========  ========  =========  ========  ========  ========  =======  ========================
