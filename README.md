# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r43_units.png" alt="placed cells by unit, run r43" width="420">

The picture shows the placed cells of the current tree by unit, from run
r43's clock-tree database (`scripts/unit_picture.py`): the six SRAM macros,
the three TMR copies in their stripes in the fetch band, the RAMs' slot
copies in the columns between each RAM's two macros, and the units around
them.

The design is **not signed off**, and release 1.1 is not made. Release 1.0
(b38ff24, run r14) is still the last hand-off; its record is below. Since
then the RAM word path has changed (commits 4bdc4eb to bc52cc5; doc/plan.rst,
Pipeline, Error stalls and Macro ports): every macro input that changes is
driven from flip-flops beside its macro, the address and enables in three
copies with one voter at each pin, every macro output drives one capture
flip-flop, and the syndrome of a RAM word ends in registered error flags on
which every stall, write-back and correction acts a cycle later. A register
word is corrected in EX during the stall that its error causes. The tap loop
still runs at 230 M MAC/s.

Commits 146b300 to aff520d then repaired, each with a test that failed
before (doc/design_review.rst, DR-25 and DR-32 to DR-37):

- nothing younger than a load or dual MAC acts in the cycle in which its
  uncorrectable word restarts or halts the core, and every halting
  instruction waits for the older reads, so the restart is never lost;
- a taken branch costs 4 cycles also when the instruction behind it waits in
  ID, and a load's result no longer stalls an instruction whose register a
  younger instruction wrote;
- the APB bridge's and dispatch's state, each RAM's write choice and the EX
  stage's access state have three voted copies, so one upset starts,
  repeats or completes no access and makes no RAM write
  (`make check-upset-apb`, `make check-upset-ram`);
- the last single registers that could still start, repeat or drop a RAM
  access have three voted copies too (476d3e3): the dispatch's write state,
  each RAM unit's APB, core and scrub slot flags, the word queue's valid
  bits and head pointer, and the core's replay (`make check-upset-residual`);
- the APB bridge holds the direction of a captured transfer in three copies,
  one in each handshake copy, and each dispatch copy loads its own, so one
  upset between capture and take cannot turn an APB read into a RAM write
  (`make check-upset-residual`, case `hold_write_set`);
- the abstract obstructs TopMetal1 outside the supply straps, and the pin
  read-back checks it;
- the bench ends its scan_en window under both resets and samples the APB
  outputs just after the edge, and the word queue's registers are written
  without the if-else reset form that the sign-off RTL comparison could not
  prove.

Runs r28 to r33 (runs/r28_wide_stripes.rst, runs/r32_register_check.rst,
runs/r33_route_steps.rst) laid the tree of 32d52e0 out with the register
file checked where its words are stored: -0.889 ns (TNS -80.3 ns) on its
global routes with no overflow, and detailed routing in resumable steps
down to 10 router violations after the fourth step of r33, which was
stopped in its fifth. The flow's extraction of r33's first step read
-1.831 ns on the routed wires.

The voted access choice (476d3e3) then made each RAM's slot copies hold 33
bits of state and its word queue's valid bits. Runs r35 to r40
(runs/r38_slot_copies.rst) lay the current tree out from synthesis to
global routing. They found and removed 15 kept 32-bit adders in the slot
copies (534cbd3), a vote ahead of the dual MAC's tag compare on the worst
path (dd43f28), and a TMR spacing miss where the slot copies now share rows
with the macro port copy blocks (5185b5f). Run r40 (5185b5f) reads -0.479 ns
(TNS -6.9 ns) after the clock tree and passes the spacing check, but its
first global route overflows in 28 tiles at the XRAM row's south corners
beside the slot copy column, and the full route of its first repair round
overflows by 199 in the strip between the X RAM slot copies and the XRAM
row. Part of the dual MAC stood north of the XRAM row and part of the
register file south of it, and their nets crossed the row there.

Run r43 (runs/r43_placement_density.rst) lays out the tree of 71f1c62, which
adds the three copies of the APB holding direction. The placement density
was the average utilization itself (0.60), which spread the cells displaced
by the TMR stripes across the XRAM row. At 0.66 (1613f30) the dual MAC and
the register file keep to their bands and the first global route has no
overflow. The clock tree reads -1.519 ns (TNS -7.0 ns), on a register-file
check path. The full route of the first repair round at global route then
overflows by one track in 15 tiles across the south end of the central
column at the XRAM row, through which about 1,500 nets pass between the MAC
channel and the fetch band. No run of the current tree has finished the
global-route stage, so it has no routed layout and no sign-off figure.

Every figure in the table is from r21 on 7fa0676, the last tree that ran to
sign-off, unless its row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.695 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.273 ns, 307 of 9,892 endpoints, TNS -57.2 ns; current tree after the clock tree -1.519 ns, TNS -7.0 ns, no global-route figure | r21, 7fa0676; r43, 1613f30 | open |
| Output and input budgets | per port, from the mean clock arrival | all met | r21, 7fa0676 | met |
| apb_clk | 20 ns | met | r21, 7fa0676 | met |
| Hold, fast corner | 0.05 ns uncertainty, both modes | +0.021 ns | r21, 7fa0676 | met |
| Slew and capacitance | Liberty limits | 3 pins over 2.507 ns slew on one APB dispatch net (2.93 ns); 2 pins over 300 fF (308.8 fF) | r21, 7fa0676 | open |
| Clock slew | sign-off's 150 ps at the typical corner | 87.4 ps worst | r21, 7fa0676 | met |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 84.6 against 84.6 predicted | CI on 71f1c62 | met |
| Size | planned from the measured count (doc/plan.rst, Size) | 53,267 placed cells, 37,228 logic cells at synthesis (ACCUMULATORS 1); current tree 42,788 logic cells at synthesis | r21, 7fa0676; r43, 71f1c62 | over the first estimate of 31,000, see DR-15 |
| Outline | 3:2, long side north-south, 52% start, die 1098.72 x 1644.30 um | core 1091.04 x 1636.74 um, die as locked; 61.03% of it at the current tree's floorplan | r21; r37, dd43f28 | met |
| Routing | no overflow, no DRC | r21: 0 overflow, 0 router and 0 DRC violations; current tree: no overflow on the first global route, 15 after the first repair round, not routed | r21; r43, 1613f30 | met on r21, open |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape; routing check passes | r21, 7fa0676 | met |
| Static IR drop | 2.0% per rail for the partition | 0.49% at the top's TopMetal2 crossings | r21, 7fa0676 | met |
| Power | measured | 59.9 mW on the workload bench's activity | r21, 7fa0676 | measured |
| TMR spacing | three copies of every voted bit, 10 um apart | r21: 325 voted bits, 12.00 um on the routed layout; current tree: 449 voted flip-flops, closest pair 12.00 um after the clock tree, no pair under 10 um | r21; r43, 1613f30 | met on r21 |
| LVS, antennas | clean | clean | r21, 7fa0676 | met |
| Function | bench, coverage, mutants | 12 runs pass, coverage and mutants pass; 2 of 30 and 4 of 20 mutants survive, five argued equivalent in runs/r16_ram_word_path.rst and one, on the APB response clock gate's test enable, in runs/r25_single_upsets.rst | CI on 71f1c62 | met |
| Gate-level simulation | the bench on both netlists | 24 of 24 items pass on the synthesized netlist and on the scan-stitched netlist of the power-grid stage; not run on a routed netlist | signoff --only gatesim,rtl on r43's power-grid database (RTL of 71f1c62) | met before routing |
| Netlist against RTL | proved register by register | 6 of 6 items pass, compared with scan_en and test_mode at 0; not run on a routed netlist | signoff --only gatesim,rtl on r43's power-grid database (RTL of 71f1c62) | met before routing |
| Four-state reset, scan shift, TopMetal2, floorplan | own checks | reset check passes on the current tree; scan shift, TopMetal2 and the final floorplan pass on r21 | current tree; r21 | met |
| Upset checks | one copy struck between two edges makes no access or write | `check-upset-apb` 11 cases, `check-upset-ram` 5 cases, `check-upset-residual` 22 cases, each failing with two copies struck (17 of the 22 residual cases); the registers that the plan's TMR section leaves single have no upset test | CI on 71f1c62 | met for the voted state |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, spacing report | built and read back; Liberty within 0.198 ns of the block at three corners | r21, 7fa0676 | met on r21 |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on gatesim and rtl (after --record); slack and electrical open | r21, 7fa0676 | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with coverage and mutants in CI, the upset checks, constraints for both
modes, the whole flow to GDS with the hand-off views and their read-backs,
the integration notes, and the checks above that are met. Open: setup, the
slew and capacitance limits (signoff/pending), the layout of the current
tree to sign-off (the global-route overflow at the south end of the central
column at the XRAM row, then the route steps, the ECO and everything after
them), and the X and Y wrappers'
cells across the XRAM row (runs/r22_xram_row_crossings.rst). The
integration notes give the figures of
r14 and r21; the abstract's TopMetal1 obstruction is in the current tree's
hand-off script and has been read back only on a power-grid database.

## Release 1.0

Release 1.0 is commit b38ff24, made by run r14 (`make signoff` on a clean
checkout, 9,622 s; runs/r14_release.rst). Its hand-off files are built by
`make handoff` into build/flow/handoff: oliveira_dsp.gds, oliveira_dsp.lef,
oliveira_dsp_{slow,typ,fast}.lib and .spef, oliveira_dsp.v,
oliveira_dsp_lvs.v, oliveira_dsp_func.sdc, oliveira_dsp_shift.sdc and
tmr_spacing.rpt; doc/integration.rst describes them. It is not signed off.
Its sign-off said SIGNOFF OPEN after --record, with 27 checks passed: setup
-1.780 ns on 439 of 8,087 endpoints (TNS -140.6 ns), hold +0.009 ns, 10 pins
over the slew limit and one SRAM output pin over its capacitance limit, IR
drop 0.79%, power 48.2 mW, 48,932 placed cells, 253 voted bits at 12.96 um,
and every function, logic, DRC and LVS check passing. Run r15 tried a taller
MAC channel on db05939 and was taken back. The integration notes give the
figures of r14 where r21 has not replaced them.

## Using it

Tools this project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks
on the RTL, the three upset checks, the flow through placement (which fails on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply
pin), the early sign-off on the placed database, and the floorplan, scan and
TMR spacing checks, each also on a damaged input that it must reject. Other targets:

| Target | What it does |
|---|---|
| `make sim` | all bench runs in Verilator, directly |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make check-upset-apb`, `make check-upset-ram` | strike one copy of the voted APB state, or of a RAM's write choice and the EX access state, between two edges, and fail on any access or write that the upset makes; the `-bad` targets strike two copies and must fail |
| `make check-upset-residual` | strikes one copy of the bridge's holding direction, the dispatch's write state, the X RAM's slot flags, the program RAM's queue bits and the core's replay in 22 cases, each first run without its strike; the `-bad` target strikes two copies, and exactly 17 named cases must fail |
| `make place` | synthesis, floorplan, scan, power grid and placement in build/flow |
| `make final` | the whole flow to the GDS, with a timing report per stage and corner; a stopped route stage resumes at the last step it wrote |
| `make handoff` | GDS, LEF, Liberty and SPEF per corner, two netlists, SDC per mode and the TMR spacing report in build/flow/handoff, each read back by the tool that uses it |
| `make handoff-bad` | the same read-backs on damaged views, which each must reject |
| `make checks` | the project's own checks (TMR spacing, scan shift, reset, TopMetal2) |
| `make power-sources` | writes the IR-drop feed points from the power grid |
| `make picture` | draws the placed cells of the final database by unit into runs/RUN_units.png (for example RUN=r21) |
| `make pin-table`, `make clock-latency` | the pin table and the clock insertion delay of the integration notes |
| `make unit-cells`, `make cell-kinds` | cells per unit at synthesis and placed cells by kind |
| `make path-groups`, `make estimate-vs-routed` | failing setup endpoints of a sign-off run by start and end unit (BEFORE names an earlier table), and the global-route estimate against the extraction on the worst paths |
| `make layer-rc` | fits per-layer wire resistance and capacitance to the extraction of the routed database, for flow/scripts/rc.tcl |
| `make signoff` | the whole flow, hand-off views, own checks and every sign-off check |

`build/` is a link to a folder under /var/cache, made by hand and not
committed, so that CI and a release run start empty.

The own checks stand beside the sign-off command for what it does not
measure: TMR spacing, a scan shift through every chain, a four-state reset
simulation in Icarus, and the TopMetal2 check on the GDS. There is one
hardened level, so flat timing across a hierarchy does not apply.

## Documents

- doc/plan.rst: the specification, with its floorplan and clocking
- doc/interface.rst: ports, address maps, registers and request ordering
- doc/design_review.rst: the review findings and what covers each
- doc/floorplan.rst: outline, macros, bands, stripes, pins and power grid
- doc/integration.rst: notes for the top that places the partition twice
- runs/: the table of runs and a record of each run that decided something
