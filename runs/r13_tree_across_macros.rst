Run r13: clock nets off the macros, slew buffers at global route
================================================================

Run r12 left the worst path at global route on two gates that drove long
single-load nets over the slew limit, which repair_design had not touched,
and r11 had failed sign-off on one clock pin whose tree net ran round the
XRAM macro. This run added two steps and went from placement to sign-off
under make in a clone of e619379, on the synthesis and power grid that make
had built from the same inputs for r12. Placement ran again, because
common.tcl had changed, and repeated r12's database exactly.

Changes
-------

* Clock tree (cts.tcl). On r11's placement the tree builder had put the
  branch buffers of the west fetch band below XRAM's west macro while their
  leaves lay above it, so six level-6 nets ran round the macro with up to
  235 fF of wire. A tree net whose loads lie across a macro from its driver
  now has the driver moved into the central column beside the macro, or a
  new sg13g2_buf_16 there for the loads across. The core_clk port net, which
  reached the two tree roots through 0.8 to 1.1 mm of unbuffered wire, is cut
  by a sg13g2_buf_16 every 250 um, and the first buffer under each clock gate
  sits beside the gate. Measured on r11's placement with global-route
  estimates, the worst clock-tree pin at the typical corner went from
  339.5 ps to 131.1 ps and the worst register clock pin from 199.1 ps to
  118.7 ps (the limit is 150 ps).
* Global route (grt.tcl, common.tcl). Each net that repair_design leaves over
  a slew or capacitance limit gets a sg13g2_buf_8 beside its driver, after
  the first repair and after each round, as the ECO already did.

In this run the tree step cut the port net with 4 buffers, pulled 43 gated
subtree roots to their gates, moved 2 tree buffers into the column and split
2 nets there; no tree net was left across a macro. Global route buffered 5,
0 and 11 nets in its three passes.

Stages
------

==============  ===============================  ===============================
Stage           r12 (3068b41)                    r13 (e619379)
==============  ===============================  ===============================
placement       -0.158 ns, TNS -0.41 ns          the same database
clock tree      -0.367 ns, TNS -8.5 ns           -0.333 ns, TNS -3.3 ns
global route    -1.999 ns, TNS -29.0 ns          -0.566 ns, TNS -11.9 ns
routed          -2.313 ns, TNS -280 ns           -1.284 ns, TNS -214 ns
ECO             dropped (-2.656 ns)              dropped (-1.633 ns)
==============  ===============================  ===============================

Figures are the func-mode stage reports at the slow corner; routed figures
are extractions with the kit's rules, scaled 1.12 as sign-off scales them.
The ECO of r13 expected -0.848 ns, TNS -28.7 ns after its repair, and its
result routed to -1.633 ns, TNS -150 ns with hold at -0.065 ns, so the
routed database went on unchanged::

    routed: WNS -1.284 ns, TNS -213.970 ns, worst hold slack 0.014 ns
    after the repair, before routing again: WNS -0.848 ns, TNS -28.696 ns, worst hold slack 0.031 ns
    routed again: WNS -1.633 ns, TNS -150.232 ns, worst hold slack -0.065 ns
    the ECO result is dropped, and the routed database goes on unchanged

The gap between global route and the routed result (0.7 ns here, 0.3 ns in
r12) is the part that the flow cannot yet repair: the ECO's full second
route moves more than its repair gains.

Sign-off
--------

``signoff run --record`` (build/signoff/r13 of the clone) ended in
SIGNOFF FAIL, the failing group being only the clocks row of
signoff/pending, which had nothing left to cover and has been removed::

    fail setup/func/slow_1p08V_125C: -1.2842 ns, u_ctrl/u_copy_c/own_state[179]$_DFF_PN0_/Q
         to u_ctrl/u_copy_c/own_state[181]$_DFF_PN0_/D; 910 of 8067 endpoints miss, by 212.6 ns in all
    fail output_setup/func/slow_1p08V_125C: -0.29963 ns, u_ctrl/u_copy_b/u_reset_sync/stage_1$_DFF_PN0_/Q
         to smp_in_ready; 2 of 215 endpoints miss
    fail slew/func/slow_1p08V_125C: 16 pins over; worst g_ram[1].u_ram/_2764_/A2 3.151 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 8 pins over; worst u_apb_dispatch/_475_/Y 335.9 fF (at most 300)
    pass hold/func/fast_1p32V_m40C: 0.013948 ns
    pass slew/func/typ_1p20V_25C (clocks): 74.739 ps (at most 150), 0 of 3918 pins over

=================  ===============  ===============  ===============
Figure             r11              r12              r13
=================  ===============  ===============  ===============
setup, slow        -4.008 ns        -2.313 ns        -1.284 ns
endpoints failing  658              1023             910
TNS                -207 ns          -280 ns          -213 ns
output setup       met              met              -0.300 ns
hold, fast         -0.053 ns        -0.039 ns        +0.014 ns
slew over limit    6 pins           90 pins          16 pins
capacitance over   7 pins           12 pins          8 pins
clock slew, typ    238.7 ps         78.8 ps          74.7 ps
static drop        1.00%            1.18%            0.40%
power, typ         47.6 mW          47.2 mW          47.2 mW
placed cells       48,687           48,788           48,713
=================  ===============  ===============  ===============

DRC, LVS, antennas, equivalence, the bench and gate-level simulation,
crossings, coverage and mutants (28 of 30, and 20 of 20 control mutants)
pass. The own checks pass on this layout (make checks in the clone): TMR
spacing (251 voted bits with three copies, closest pair 12.96 um, and 30 tree
and repair cells that serve one copy measured with them), scan shift, the
four-state reset, TopMetal2 and the final floorplan. The damaged-database
case of check-tmr-bad had expected the good layout to hold no cell outside
the copies that serves one copy; it now expects one more than check-tmr
reports on the same database, and passes.

The output budget miss is new in r13 (r12 met it by 0.021 ns). The path
runs from copy B's reset synchronizer through its test-mode mux, a fanout
tree of sg13g2_buf_1 and buf_2 (165 fF on the first), the reset vote and an
sg13g2_and2_2 in the stream port to smp_in_ready, 5.3 ns after the
register's clock, against the 5.2 ns that the 3.5 ns budget leaves. The
ready output is gated by the reset state, so it is not driven straight from
a register, and its margin depends on how the repair sizes that tree. The two remaining groups of worst paths are a
loop of the error-address record inside one TMR copy (own_state[179] to
[181]) and the corrected-word writes into the check macros.

Repair inside the routing session
---------------------------------

The router keeps the wires of unchanged nets only within the session that
routed them (the antenna rounds rely on that), so a scratch script routed
r13's global-route database, extracted it, repaired on the extracted wires
and routed again in one session. It was not landed:

* With the incremental global route started before the repair, the repair
  stopped on ``[ERROR GRT-0703] No segment was found in the routing that
  connects to the pin position`` (routed -1.200 ns before it).
* With a fresh global route after the repair instead, the second detailed
  route assigned tracks to every net, stayed near 8,000 violations for three
  iterations, and then stopped on ``Error: checkConnectivity break, net
  pass_in_data[37]``, a port net.

Failing paths by unit
---------------------

``make path-groups SIGNOFF_OUT=build/signoff/r13`` (scripts/path_groups.tcl
and path_groups.py) reads r13's sign-off layout and slow-corner extraction
with the func constraints, as sign-off times them, and groups the 912
failing setup endpoints (910 register endpoints and the two stream outputs,
TNS -213.0 ns) by the units of their start and end points. A voted register
is named by its field of the control state. The cell and wire columns split
the data path's delay into cell delay and the RC delay of the wires; the
load of a wire shows in the delay of the cell that drives it, so the wire
share stays small even where long nets set the path. The longest net is the
widest span (half the perimeter of the box round its pins) among the group's
paths, with the cell that drives it. The 30 worst of 71 groups::

    ====================  ========================  =====  ========  ======  ======  ==============  ================
    start                 end                       count  worst ns  cell %  wire %  longest net um  driver          
    ====================  ========================  =====  ========  ======  ======  ==============  ================
    ====================  ========================  =====  ========  ======  ======  ==============  ================
    ctrl copy err_addr    ctrl copy err_addr_valid  1      -1.284    99      1       438             sg13g2_nand4_1  
    PRAM wrapper          ctrl copy pc              24     -1.072    98      2       693             sg13g2_buf_16   
    PRAM wrapper          PRAM check macro          14     -1.040    97      3       857             sg13g2_buf_8    
    ctrl copy y_ptr       ctrl copy y_ptr           4      -0.938    99      1       293             sg13g2_buf_2    
    PRAM wrapper          XRAM check macro          1      -0.926    97      3       488             sg13g2_buf_4    
    ctrl copy y_base      ctrl copy y_ptr           3      -0.732    99      1       428             sg13g2_buf_8    
    apb_dispatch          ctrl copy cycle           26     -0.678    98      2       376             sg13g2_buf_2    
    PRAM wrapper          ctrl copy fault_target    9      -0.637    98      2       693             sg13g2_buf_16   
    ctrl copy run         core ex_data_1            9      -0.616    98      2       522             sg13g2_buf_8    
    ctrl copy x_step      ctrl copy x_ptr           4      -0.588    99      1       379             sg13g2_buf_2    
    ctrl copy run         core regfile              241    -0.574    98      2       570             sg13g2_buf_8    
    ctrl copy fault_mask  core ex_data_1            9      -0.569    97      3       1478            sg13g2_buf_8    
    PRAM wrapper          core if2                  1      -0.547    98      2       693             sg13g2_buf_16   
    ctrl copy fault_mask  core ex_data_2            10     -0.533    97      3       1478            sg13g2_buf_8    
    PRAM wrapper          core g_rs_copy            40     -0.511    97      3       809             sg13g2_buf_16   
    ctrl copy x_len       ctrl copy x_ptr           6      -0.499    99      1       457             sg13g2_buf_1    
    ctrl copy x_base      ctrl copy x_ptr           6      -0.485    99      1       794             sg13g2_buf_1    
    core csr_index        ctrl copy pc              3      -0.483    98      2       700             sg13g2_buf_4    
    ctrl copy y_len       ctrl copy y_ptr           4      -0.480    99      1       293             sg13g2_buf_2    
    ctrl copy scrub_ptr   YRAM check macro          4      -0.465    98      2       481             sg13g2_buf_8    
    XRAM wrapper          XRAM check macro          1      -0.464    98      2       287             sg13g2_buf_8    
    PRAM wrapper          PRAM wrapper              100    -0.459    98      2       809             sg13g2_buf_16   
    ctrl copy             core regfile              94     -0.447    98      2       637             sg13g2_buf_2    
    ctrl copy err_addr    YRAM data macro           2      -0.446    98      2       147             sg13g2_buf_4    
    PRAM wrapper          PRAM data macro           7      -0.421    98      2       693             sg13g2_buf_16   
    XRAM wrapper          XRAM data macro           1      -0.409    94      6       345             sg13g2_buf_16   
    core g_rs_copy        core ex_data_1            8      -0.408    99      1       451             sg13g2_sdfrbpq_2
    apb_dispatch          ctrl copy y_step          12     -0.396    98      2       526             sg13g2_buf_1    
    core ex_bypass_2      core m1_result            5      -0.392    99      1       222             sg13g2_buf_1    
    ctrl copy run         core ex_data_2            11     -0.382    98      2       450             sg13g2_buf_8    
    ====================  ========================  =====  ========  ======  ======  ==============  ================

By class:

==============================  =========  ==========
Class                           Endpoints  Worst (ns)
==============================  =========  ==========
inside the voted copies         30         -1.284
into the voted copies           197        -1.072
into a macro                    34         -1.040
out of the voted copies         411        -0.616
other                           238        -0.547
to a port                       2          -0.300
==============================  =========  ==========

* Inside the copies: the error-address loop (err_addr to err_addr_valid
  through the compare with the three RAMs' write addresses) and the AGU
  pointer loops. Their gates drive nets of 300 to 440 um, because each copy
  is spread over 7 stripes of a 623 x 601 um zone.
* Into the copies: the fetch stall. The registered program word's syndrome
  reaches the hazard logic 600 um south of the PRAM word register and comes
  back north to the voted PC (24 endpoints), CSR writes from APB into the
  cycle counter and the AGU registers, and EX results into EPC and the halt
  cause.
* Into a macro: the corrected-word write-back into the check macros, whose
  data mux is selected by the grant after the fetch stall, and the scrub
  pointer and the error address into the macro address and enable.
* Out of the copies: the voted run bit, through the core's live signal and
  the write-back select, into the register file's check-bit encoder and every
  word register (241 endpoints), and the fault-injection mask into the EX
  operand registers.
* To a port: smp_in_ready and smp_out_valid through the reset vote.
