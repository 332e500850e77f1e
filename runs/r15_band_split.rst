Run r15: the band split and the X and Y wrappers
================================================

Run r15 is ``make signoff`` in one invocation on a clean checkout of db05939
with an empty build folder. It is the first run of the band split in which
the voted copies count at their cell area, and it is the fourth attempt at
the setup miss after r12, r13 and r14.

Cause
-----

In r14's final database, 2,024 cells of the X and Y wrappers (1,939 at
placement) stood in the fetch band north of the XRAM row, although both
macros of each RAM have their pins on the MAC channel. The SRAMs block
Metal1 to Metal4 and Metal5 runs east-west, so every net from those cells
into the channel detoured through the central column. Those nets carried the
four worst endpoints of r14's sign-off and all ten slew pins, for example
an sg13g2_o21ai_1 at (207, 728) um in the fetch band that drove 245 fF
around the row to the merge encoder at (215, 418) um::

    2.780    8.767 ^ g_ram[1].u_ram/_2789_/Y (sg13g2_o21ai_1)   cap 244.9 fF  slew 3.613 ns
    0.775    9.675 ^ g_ram[1].u_ram/wire30218/X (sg13g2_buf_8)
   -1.7799   slack (VIOLATED)   ... to g_ram[1].u_ram/u_ram/u_check/A_DIN[1]

The channel's west half, where the 512x32 macros' pins are, was full at the
placement density (60% of its area held cells), while the east half held
21%. The floorplan stage shares the free rows between the fetch band and the
channel by the cell area of their units, but counted the voted copies at
their stripe area (cells over 0.6) and every other unit at its cell area,
although all are placed at the same density and the gaps between the stripes
take other cells. The fetch band was therefore 748.4 um and the channel
310.0 um.

Change
------

* flow/scripts/floorplan.tcl (db05939) counts every unit at its cell area:
  fetch band 703.1 um, MAC channel 355.3 um, XRAM 45.4 um further north.
* The 10% layer capacitance margin of the global-route estimates is set in
  flow/scripts/rc.tcl alone, and the stages only say that they estimate from
  global routes. The values are those of r14.

With the new split alone, 1,648 wrapper cells were still placed north of
the row (runs/r15_units.png draws r15's final database by unit). Three
ways of moving them were tried on r14's synthesis and not kept:

==========================================  ====================================================
Trial                                       Result
==========================================  ====================================================
hold them in the channel through the        the placer diverged (GPL-0305), its overflow stuck
second global placement                     at 0.113
a region south of the XRAM row for both     the placer counted the region as blocked for every
wrappers                                    other cell (fixed area 1,192,901 um2, target density
                                            raised to 0.71) and started the wrappers at its centre
move them into the channel after the        1,507 moved, placement -0.612 ns; tree -1.917 ns;
second global placement                     first global route overflowed by 4,112 (GRT-0116),
                                            demand 524,070 against 453,152 without the move
==========================================  ====================================================

The moved cells' nets to the core and the voted control block grew more than
their nets into the macros shrank. The wrappers' request, address and
write-data logic serves both sides of the row, so no placement keeps all of
it short.

A second ECO round on r14's kept ECO result, in a scratch folder, moved the
worst slack from -1.780 to -1.662 ns and the TNS from -140.6 to -228.6 ns,
since every net is routed again. It was not kept.

Stages
------

The stage figures of make (slow corner, func), with r14's:

==============  ======================  ======================
Stage           r14 (b38ff24)           r15 (db05939)
==============  ======================  ======================
placement       -1.354 ns, TNS -21.8    -1.383 ns, TNS -34.8
clock tree      -0.379 ns, TNS -8.7     -0.754 ns, TNS -18.2
global route    -2.463 ns, TNS -249.6   -1.564 ns, TNS -320.6
routed          -1.876 ns, TNS -215.8   -1.536 ns, TNS -315.2
ECO             kept: -1.780, -140.6    dropped (-1.678 ns, TNS -223.3)
==============  ======================  ======================

Both placement figures end on a chain of repair buffers from the last
repair round (18 sg13g2_buf_1 in r15, 29 in r14), which the tree stage
repairs. At global route the repair's last figure (-1.563 ns) and the stage
report (-1.564 ns) now agree; in r14 they differed by 1 ns, on the XRAM
wrapper's data input to its macro.

Stage times at 4 threads (8 for routing and the ECO): synthesis 99 s,
placement 338 s, tree 409 s, global route 1,288 s, routing 1,769 s, ECO
2,938 s.

Sign-off
--------

The sign-off command at the end of make signoff (8,650 s in all) ended in
SIGNOFF FAIL::

    fail setup/func/slow_1p08V_125C: -1.5359 ns (at least 0), g_ram[0].u_ram/word_reg[27]$_DFF_P_/Q
         to g_ram[0].u_ram/u_ram/u_check/A_DIN[1]; 897 of 8087 endpoints miss, by 314.6 ns in all
    fail capacitance/func/slow_1p08V_125C: 7 pins over; worst u_passing_bus/first_stage[130]$_DFF_P_/Q
         317.1 fF (at most 300), u_passing_bus/first_stage[41]$_DFF_P_/Q 311.3 fF (at most 300)
    fail slew/func/typ_1p20V_25C: 212.51 ps (at most 150), g_ram[2].u_ram/deferred_addr[0]$_DFFE_PP_/CLK;
         1 of 3928 pins over
    fail setup_slack_ns: -1.5359, recorded as -1.7799 (within 0.174)
    SIGNOFF FAIL oliveira_dsp (not signed off): 26 passed; failed: clocks, record; open: slack, electrical;
         not applicable: frozen, rebuilt, levels, faults

The record check failed because runs/signoff.csv holds r14's figures, as
it should while release 1.0 stands; it was not run again with --record.

=====================  ================  ================
Figure                 r14               r15
=====================  ================  ================
setup, slow            -1.780 ns         -1.536 ns
endpoints failing      439 of 8,087      897 of 8,087
TNS                    -140.6 ns         -314.6 ns
output budgets         met               met
hold, fast             +0.009 ns         +0.033 ns
slew over limit        10 pins           none
capacitance over       1 pin             7 pins
clock slew, typ        71.1 ps           212.5 ps (1 pin over 150 ps)
static drop            0.79%             0.75%
power, typ             48.2 mW           47.7 mW
placed cells           48,932            48,206
=====================  ================  ================

The clock-slew pin is the clock input of a YRAM wrapper flip-flop that
stands in the fetch band at (293, 799) um and hangs on a trunk net of the
tree (clkbuf_6_15_0_core_clk_regs, 196 fF of wire to four leaf buffers
and the flip-flop). The seven capacitance pins are outputs of the passing
bus's first stage. Neither was analysed further. DRC, LVS, antennas,
equivalence, the bench and gate-level simulation, crossings, coverage and
mutants pass, and so do the own checks (TMR spacing with 253 voted bits and
a closest pair of 12.96 um, scan shift, the four-state reset, TopMetal2 and
the final floorplan), each failing on its damaged input.

Failing paths by unit
---------------------

``make path-groups`` on r15's sign-off layout, with r14's table as BEFORE,
the worst groups of either run::

    ====================  ======================  =============  =============
    start                 end                     before         after
    ====================  ======================  =============  =============
    XRAM wrapper          XRAM check macro        6 at -1.780    met
    PRAM wrapper          PRAM check macro        18 at -1.036   19 at -1.536
    ctrl copy err_addr    YRAM data macro         1 at -1.526    met
    XRAM wrapper          YRAM check macro        1 at -1.441    met
    XRAM wrapper          core wb_result          1 at -1.377    1 at -0.111
    YRAM wrapper          YRAM data macro         met            11 at -1.352
    core csr_index        ctrl copy err_ccount    met            9 at -1.334
    YRAM wrapper          YRAM check macro        met            9 at -1.297
    apb_dispatch          PRAM check macro        1 at -1.273    met
    PRAM wrapper          ctrl copy fault_target  9 at -1.229    9 at -0.710
    PRAM wrapper          PRAM data macro         14 at -0.912   17 at -1.142
    YRAM wrapper          apb_bridge              3 at -1.046    9 at -0.628
    PRAM wrapper          ctrl copy pc            17 at -0.828   27 at -0.978
    core csr_index        ctrl copy y_len         met            6 at -0.880
    core csr_index        ctrl copy x_step        met            6 at -0.876
    PRAM wrapper          PRAM wrapper            111 at -0.869  114 at -0.779
    apb_dispatch          apb_bridge              10 at -0.196   7 at -0.859
    PRAM wrapper          core g_rs_copy          40 at -0.835   40 at -0.779
    ====================  ======================  =============  =============

* The X wrapper's writes into its macros, the error address into YRAM and
  the X word into YRAM's check macro, the groups on the detour nets, are
  met.
* The Y wrapper's writes into its own macros now fail (-1.35 ns), and the
  CSR writes from the core's csr_index into the voted copies spread over
  more endpoints, since the fetch band is 45 um shorter and fuller.
* The PRAM word register's syndrome into the corrected-word write, the
  stall, the PC and the decode copies is the worst class in both runs
  (-0.78 to -1.54 ns). No placement removes it, because the syndrome of
  the registered word decides in the same cycle the stall and the
  write-back's grant, address and data at the macro pins.

Decision
--------

r15 is not kept: its worst slack is better, but it fails more endpoints,
adds a clock-slew failure and seven capacitance pins, and its sign-off is
FAIL where r14's was OPEN. The band split goes back to the stripe area, so
the flow again builds release 1.0's layout; the margin in rc.tcl stays,
with the same values. On 284edbd, the placement of CI and the tree and
global route run on r14's placement in a scratch folder repeat r14's
figures exactly (placement -1.354 ns, TNS -21.809 ns; tree -0.388 ns, TNS
-7.212 ns inside the stage; global route -1.441 ns, TNS -213.993 ns). Release 1.0 (b38ff24, run r14) remains the best
routed database.

The remaining setup miss is set by the RTL, not the placement. The next
change is the one that r14's record names (Macro inputs): the corrected word
is written back a slot after the stall from the word register, which then
holds it, and every macro input comes from a register beside the macro,
with the grant decided a cycle earlier. The stall and
ordering tables, the model and the bench follow, and the change goes
through the design review.

Not checked, and weaknesses
---------------------------

* The cause of the seven capacitance pins of the passing bus and of the
  trunk net with a flip-flop on it was not analysed.
* The trials of moving the wrapper cells ran on r14's synthesis in a
  scratch checkout and stopped at placement or global route; their figures
  are those stages' own.
* The second ECO round was run in a scratch folder on r14's database and is
  not part of the flow.
* make estimate-vs-routed stops with STA-0511 on r14, after warnings that
  nets of the final layout's SPEF are missing from the global-route
  database, whose netlist the kept ECO had changed. It compares only runs
  whose ECO result was dropped.
