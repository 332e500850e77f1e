Run r14: release 1.0 from a clean checkout
==========================================

Run r14 is ``make signoff`` in one invocation on a clean checkout of b38ff24
with an empty build folder: synthesis, floorplan, scan, power grid,
placement, clock tree, global route, detailed route, the ECO stage, the GDS,
the stage timing reports, the hand-off views, the own checks and their
damaged cases, and the sign-off command. It is the first run of the RTL
changes of 2bff2e2 and of the global-route margins of b38ff24.

Changes since r13
-----------------

* RTL (2bff2e2). smp_in_ready and smp_out_valid come from flip-flops,
  cleared by a synchronizer of the stream port's own, instead of an AND with
  the voted reset. Each copy of the voted state registers the compare of the
  recorded error address with the RAMs' write addresses, and the count
  event, so the error-record loop holds only the voter, the next-state
  select and the flip-flop. doc/plan.rst (RTL freeze) gives both reasons.
* Global route (b38ff24). The layer capacitance of the global-route
  estimates is raised by 10% and repair_design keeps 10% slew and
  capacitance margins there (runs/r13_estimate_vs_routed.rst). The stage
  report at global route estimates from the guides, and no longer reads
  the stage's SPEF back, which left out 6.7% of the capacitance.

Stages
------

The stage timing reports of make (slow corner, func) against r13, and a
scratch run of the same RTL with r13's global-route settings (a clone of
2bff2e2, from the same placement and tree, since every input up to the tree
is equal):

==============  ======================  ======================  ======================
Stage           r13 (e619379)           r14 (b38ff24)           2bff2e2, r13's settings
==============  ======================  ======================  ======================
placement       -0.158 ns, TNS -0.41    -1.354 ns, TNS -21.8    the same database
clock tree      -0.333 ns, TNS -3.3     -0.379 ns, TNS -8.7     the same database
global route    -1.264 ns, TNS -307.5   -2.463 ns, TNS -249.6   -1.733 ns, TNS -235.0
routed          -1.284 ns, TNS -214.0   -1.876 ns, TNS -215.8   -2.019 ns, TNS -485.8
ECO             dropped (-1.633 ns)     kept: -1.780, -140.6    dropped (-2.162 ns)
==============  ======================  ======================  ======================

The global-route figures of r13 and r14 are estimates from the guides with
the layer capacitance raised by 10% (r13's from the trial that repeated it,
runs/r13_estimate_vs_routed.rst); the scratch run's is the repair's own
figure at the fitted values. Routed figures are extractions with the kit's
rules scaled 1.12, as sign-off reads them. On the same RTL, placement and
tree, the margins at global route left half the routed TNS (-215.8 against
-485.8 ns) and 0.14 ns better WNS, and for the first time the ECO's second
route came out better than the first, so its result was kept::

    routed: WNS -1.876 ns, TNS -215.830 ns, worst hold slack 0.013 ns
    after the repair, before routing again: WNS -1.146 ns, TNS -96.704 ns, worst hold slack 0.031 ns
    routed again: WNS -1.780 ns, TNS -140.641 ns, worst hold slack 0.009 ns
    the ECO result is kept

At global route the repair's own last figure was -1.441 ns (TNS -214.0 ns),
and the stage report, estimated again from the saved guides in a session of
its own, read -2.463 ns; the routed result (-1.876 ns) lies between them.
Estimated afresh on the stage's final database with both corners loaded, as
the repair has them, it still reads -2.463 ns, at a data input of XRAM's
512x32 macro (A_DIN[0]). Between the repair's last figure and the database
lie the antenna repair, which inserted 155 diodes on nets that it also
routed again, and the fill. Which of them moved the macro inputs by 1 ns
was not found.

The placement stage read -1.354 ns after its second repair round, against
-0.271 ns inside the repair just before the final legalization, and the
tree stage repaired it back to -0.379 ns. The worst path of the placed
database (PRAM's word register through its syndrome flags to
u_core/ex_aclr) runs through 29 sg13g2_buf_1 that the second round strung
in one line (rebuffer29990 to rebuffer30018, 4.0 ns); legalization spread
them and each got slower. The stage removes such chains before each round
but not after the last, as the tree stage's repair avoids them by not
buffering; the flow was left as released.

Stage times at 4 threads (8 for routing and the ECO): synthesis 111 s,
placement 306 s, tree 298 s, global route 2,598 s, routing 2,198 s, ECO
2,584 s. make signoff took 9,622 s in all.

Sign-off
--------

The sign-off command at the end of make signoff ended in SIGNOFF FAIL on the
record check alone, because runs/signoff.csv still held r13's figures::

    fail setup/func/slow_1p08V_125C: -1.7799 ns (at least 0), g_ram[1].u_ram/side_reg[16]$_DFFE_PP_/Q
         to g_ram[1].u_ram/u_ram/u_check/A_DIN[1]; 439 of 8087 endpoints miss, by 140.6 ns in all
    fail slew/func/slow_1p08V_125C: 10 pins over; worst g_ram[1].u_ram/wire30218/A 3.62 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 1 pins over; worst g_ram[0].u_ram/u_ram/u_data/A_DOUT[23] 64.87 fF (at most 64)
    FAIL  record       14 of 17 items passed, 0 s
    SIGNOFF FAIL oliveira_dsp (not signed off): 26 passed; failed: record; open: slack, electrical;
         not applicable: lock, frozen, rebuilt, levels, faults

The lock check was not applicable there, because the clean checkout had no
locked limits beside it. The sign-off command was then run again on the same
build with --record and the pending rows of r14 (build/signoff/r14 of the
release checkout), and ended in SIGNOFF OPEN::

    SIGNOFF OPEN oliveira_dsp (not signed off): 27 passed; open: slack, electrical;
         not applicable: frozen, rebuilt, levels, faults, record

=====================  ================  ================
Figure                 r13               r14
=====================  ================  ================
setup, slow            -1.284 ns         -1.780 ns
endpoints failing      910 of 8,067      439 of 8,087
TNS                    -212.6 ns         -140.6 ns
output budgets         -0.300 ns         met
hold, fast             +0.014 ns         +0.009 ns
slew over limit        16 pins           10 pins
capacitance over       8 pins            1 pin
clock slew, typ        74.7 ps           71.1 ps
static drop            0.40%             0.79%
power, typ             47.2 mW           48.2 mW
placed cells           48,713            48,932
logic cells, synth     34,735            34,602
=====================  ================  ================

DRC, LVS, antennas, equivalence, the bench and gate-level simulation,
crossings, coverage (lines and branches 100%) and mutants (every drawn
mutant caught, and 20 of 20 control mutants) pass. The own checks pass on
this layout: TMR spacing (253 voted bits with three copies, closest pair
12.96 um, 27 tree and repair cells serving one copy; runs/r14_tmr_spacing.txt),
scan shift, the four-state reset, TopMetal2 and the final floorplan, and
each fails on its damaged input. make handoff built every view and read each
back (pins, Liberty in the two-instance top at three corners, netlists),
and make handoff-bad rejected every damaged view. Density was not checked by
the DRC deck, and the GDS has no metal fill.

Failing paths by unit
---------------------

``make path-groups`` on r14's sign-off layout, with r13's table as BEFORE.
The worst of its groups::

    ==================  ======================  =====  ========  ======  ======  ==============  ==============
    start               end                     count  worst ns  cell %  wire %  longest net um  driver        
    ==================  ======================  =====  ========  ======  ======  ==============  ==============
    XRAM wrapper        XRAM check macro        6      -1.780    96      4       406             sg13g2_buf_16 
    ctrl copy err_addr  YRAM data macro         1      -1.526    97      3       321             sg13g2_buf_1  
    XRAM wrapper        YRAM check macro        1      -1.441    98      2       406             sg13g2_buf_16 
    XRAM wrapper        core wb_result          1      -1.377    99      1       297             sg13g2_buf_8  
    apb_dispatch        PRAM check macro        1      -1.273    98      2       927             sg13g2_buf_1  
    PRAM wrapper        ctrl copy fault_target  9      -1.229    98      2       301             sg13g2_inv_8  
    YRAM wrapper        apb_bridge              3      -1.046    97      3       824             sg13g2_buf_8  
    PRAM wrapper        PRAM check macro        18     -1.036    98      2       449             sg13g2_buf_8  
    PRAM wrapper        PRAM data macro         14     -0.912    98      2       587             sg13g2_buf_8  
    PRAM wrapper        PRAM wrapper            111    -0.869    98      2       832             sg13g2_buf_16 
    PRAM wrapper        core g_rs_copy          40     -0.835    98      2       832             sg13g2_buf_16 
    PRAM wrapper        ctrl copy pc            17     -0.828    99      1       587             sg13g2_buf_8  
    core csr_index      ctrl copy pc            8      -0.802    98      2       767             sg13g2_buf_4  
    PRAM data macro     PRAM wrapper            1      -0.413    100     0       157             sg13g2_buf_4  
    core ex             ctrl copy epc           5      -0.332    98      2       351             sg13g2_buf_16 
    ==================  ======================  =====  ========  ======  ======  ==============  ==============

Before and after, the worst 20 groups of either run::

    ====================  ========================  =============  =============
    start                 end                       before         after        
    ====================  ========================  =============  =============
    XRAM wrapper          XRAM check macro          1 at -0.464    6 at -1.780  
    ctrl copy err_addr    YRAM data macro           2 at -0.446    1 at -1.526  
    XRAM wrapper          YRAM check macro          met            1 at -1.441  
    XRAM wrapper          core wb_result            met            1 at -1.377  
    ctrl copy err_addr    ctrl copy err_addr_valid  1 at -1.284    met          
    apb_dispatch          PRAM check macro          met            1 at -1.273  
    PRAM wrapper          ctrl copy fault_target    9 at -0.637    9 at -1.229  
    PRAM wrapper          ctrl copy pc              24 at -1.072   17 at -0.828 
    YRAM wrapper          apb_bridge                2 at -0.316    3 at -1.046  
    PRAM wrapper          PRAM check macro          14 at -1.040   18 at -1.036 
    ctrl copy y_ptr       ctrl copy y_ptr           4 at -0.938    met          
    PRAM wrapper          XRAM check macro          1 at -0.926    2 at -0.180  
    PRAM wrapper          PRAM data macro           7 at -0.421    14 at -0.912 
    PRAM wrapper          PRAM wrapper              100 at -0.459  111 at -0.869
    PRAM wrapper          core g_rs_copy            40 at -0.511   40 at -0.835 
    core csr_index        ctrl copy pc              3 at -0.483    8 at -0.802  
    ctrl copy y_base      ctrl copy y_ptr           3 at -0.732    met          
    apb_dispatch          ctrl copy cycle           26 at -0.678   met          
    ctrl copy run         core ex_data_1            9 at -0.616    met          
    ctrl copy x_step      ctrl copy x_ptr           4 at -0.588    1 at -0.000  
    ctrl copy run         core regfile              241 at -0.574  met          
    ctrl copy fault_mask  core ex_data_1            9 at -0.569    met          
    PRAM wrapper          core if2                  1 at -0.547    met          
    ctrl copy fault_mask  core ex_data_2            10 at -0.533   met          
    ctrl copy x_len       ctrl copy x_ptr           6 at -0.499    2 at -0.039  
    ctrl copy x_base      ctrl copy x_ptr           6 at -0.485    met          
    ctrl copy y_len       ctrl copy y_ptr           4 at -0.480    1 at -0.134  
    ctrl copy scrub_ptr   YRAM check macro          4 at -0.465    met          
    PRAM data macro       PRAM wrapper              met            1 at -0.413  
    core ex               ctrl copy epc             met            5 at -0.332  
    core ex_pc            PRAM wrapper              met            2 at -0.322  
    core ex               PRAM wrapper              met            1 at -0.314  
    core csr_index        ctrl copy y_base          met            3 at -0.292  
    core ex               core ex_data_1            met            19 at -0.248 
    core csr_index        ctrl copy y_ptr           met            3 at -0.227  
    ====================  ========================  =============  =============

* The error-address loop (-1.284 ns in r13) is met and the stream outputs
  meet their budget, the two groups that the RTL changes addressed. The AGU
  pointer loops are met or within 0.14 ns.
* The voted run bit and the fault mask into the core (250 endpoints in r13)
  are met in this placement, although no change addressed them.
* The writes into the macros are now the worst class: the corrected and
  side words into the check macros, whose codeword mux and fault XOR sit
  beside the 512x32 macro and cross the central column to the 512x16 macro
  (-1.780 ns), the error address into the scrub skip and the macro enable
  (-1.526 ns), and an APB write into PRAM's check macro (-1.273 ns).
* The PRAM word register's syndrome into the fetch stall, the decode copies
  and the voted PC and fault target went from -0.55 to -1.07 ns in r13 to
  -0.83 to -1.23 ns here.

Macro inputs
------------

The macro-input class needs every macro pin driven from a register beside
the macro. The macros sample their inputs at the edge that ends the
requesting stage (IF1, or EX), and the grant between the core, APB, the
scrubber and the write-backs is decided in that same cycle from the stall,
so a register in front of the pins moves the grant one cycle earlier. The
fetch and load pipelines, the replay rules and the 4-cycle load bound then
change, which is an architecture change with its own review. It was not made
in this run.

Voted state in zones by consumer (not landed)
---------------------------------------------

Each copy of the voted state spreads over seven stripes of one 623 x 601 um
zone, so a loop inside one copy can span the zone. Two scratch trials of
flow/scripts/place.tcl on r13's synthesis split each copy's cells into
groups by the registers that their fan-out reaches (the fields of the
control state: PC, run, start, halt cause and EPC; the AGU registers; the
error record, counters, CSRs and scrub pointer; the APB handshake), and gave
each group its own zone of stripes, sized from its cells at 60%, at the mean
position of its cells after the free placement.

======================  ===================  ===================  ===================
Stage                   r13                  zones, largest first zones, every order
======================  ===================  ===================  ===================
placement               -0.158 ns, -0.41     -0.411 ns, -0.84     -0.546 ns, -7.3
clock tree              -0.339 ns, -1.67     -0.097 ns, -0.21     -0.264 ns, -2.13
global route            -0.566 ns, -11.9     -0.692 ns, -32.1     GRT-0116 congestion
======================  ===================  ===================  ===================

Figures are the stages' own reports (WNS, TNS in ns); the global-route ones
read the stage's SPEF, as r13's did. In the first trial the fetch-stall path
into the PC, the stream outputs and the voted outputs into the dual MAC left
the failing groups, but the AGU zone, placed last, went 359 um west of its
cells as a tall 260 x 616 um zone, and its pointer loops came back at
-0.402 ns, while the SRAM clock taps of YRAM moved and its word registers
failed at -0.692 ns. The second trial chose, over every order of the
groups, the layout that moves the cells least, with zones near square; it
put the error-record zone over the register file on the east side, and the
first global route overflowed there. Neither was landed. The placement of
the voted state stays one zone.

Not checked, and weaknesses
---------------------------

* No test reaches the guard that drops a registered error-address match in
  the cycle of a new record: with the guard removed by hand every bench run
  still passes, because a RAM write and a new record in the same cycle
  cannot be placed from APB. No test pins the one-cycle-later ERR_CCOUNT
  count either.
* The stream port's own synchronizer and its ready and valid flip-flops are
  single, as the stream registers were before; an upset holds ready or valid
  low for up to two cycles.
* The placement stage ends with a chain of repair buffers from its last
  round, which the tree stage repairs; the stage's own figure is therefore
  not a fair judge of a change at placement.
* The Liberty models met the 0.25 ns tolerance by 0.016 ns at the slow
  corner; the tolerance was set from r13's differences.
* The GDS has no metal fill, and the DRC deck did not check density. The
  netlist with supplies was read by OpenROAD against the kit's LEF, not run
  through an LVS tool.
* The fast corner was not checked on the global-route trials of the
  estimate analysis, only on the full runs.
