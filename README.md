# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r21_units.png" alt="placed cells by unit, run r21" width="420">

The picture shows the placed cells of run r21 by unit (`make picture`): the
six SRAM macros, the three TMR copies in their stripes in the fetch band,
and the units around them.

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

Run r21 is `make signoff` on a clean checkout of 7fa0676 with an empty build
folder (runs/r21_word_path_signoff.rst). It routed to a GDS with no DRC or
antenna violation and stopped at the four-state reset check, whose Icarus
could not elaborate the top level (fixed in bc52cc5). The rest of the recipe
and the sign-off command were then run by hand on that build, and the command
said SIGNOFF FAIL: 25 checks pass; setup misses by 1.273 ns on 307 of 9,892
endpoints (TNS -57.2 ns, against release 1.0's -1.780 ns and -140.6 ns), 3
pins are over the slew limit and 2 over the capacitance limit; gatesim and
rtl fail (below); and the record check failed on release 1.0's figures. Run
again on the same build with --record, the command said SIGNOFF FAIL on
gatesim and rtl alone, with slack and electrical open, and runs/signoff.csv
now holds r21's figures. Every figure in the table is
from r21 on 7fa0676 unless its row names another run.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.695 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.273 ns, 307 of 9,892 endpoints, TNS -57.2 ns | r21, 7fa0676 | open |
| Output and input budgets | per port, from the mean clock arrival | all met | r21, 7fa0676 | met |
| apb_clk | 20 ns | met | r21, 7fa0676 | met |
| Hold, fast corner | 0.05 ns uncertainty, both modes | +0.021 ns | r21, 7fa0676 | met |
| Slew and capacitance | Liberty limits | 3 pins over 2.507 ns slew on one APB dispatch net (2.93 ns); 2 pins over 300 fF (308.8 fF) | r21, 7fa0676 | open |
| Clock slew | sign-off's 150 ps at the typical corner | 87.4 ps worst | r21, 7fa0676 | met |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 84.6 against 84.6 predicted | r21 sign-off bench | met |
| Size | planned from the measured count (doc/plan.rst, Size) | 53,267 placed cells, 37,228 logic cells at synthesis (ACCUMULATORS 1) | r21, 7fa0676 | over the first estimate of 31,000, see DR-15 |
| Outline | 3:2, long side north-south, 52% start, die 1098.72 x 1644.30 um | core 1091.04 x 1636.74 um, die as locked | r21, 7fa0676 | met |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router and 0 DRC violations | r21, 7fa0676 | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape; routing check passes | r21, 7fa0676 | met |
| Static IR drop | 2.0% per rail for the partition | 0.49% at the top's TopMetal2 crossings | r21, 7fa0676 | met |
| Power | measured | 59.9 mW on the workload bench's activity | r21, 7fa0676 | measured |
| TMR spacing | three copies of every voted bit, 10 um apart | 325 voted bits, closest pair 12.00 um on the routed layout | r21, 7fa0676 | met |
| LVS, antennas | clean | clean | r21, 7fa0676 | met |
| Function | bench, coverage, mutants | 12 runs pass; mutants pass with the survivors argued equivalent in runs/r16_ram_word_path.rst | r21, 7fa0676 | met |
| Gate-level simulation | the bench on both netlists | 22 of 24 pass; the resets run fails on the final netlist, where the scan chains shift the passing-bus stages during its scan_en window, and with one seed on the synthesized netlist (APB outputs not zero during apb_rst_n, cause not found) | r21, 7fa0676 | fail |
| Netlist against RTL | proved register by register | 778 registers differ and 103 are undecided; 27 RTL registers (wr_addr, a copy of pins_addr that synthesis merged) have no partner; release 1.0 proved every point; cause not found | r21, 7fa0676 | fail |
| Four-state reset, scan shift, TopMetal2, floorplan | own checks | scan shift, TopMetal2 and floorplan pass; the reset check did not build on 7fa0676 and passes on bc52cc5 | r21; bc52cc5 | met on bc52cc5 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, spacing report | built and read back; Liberty within 0.198 ns of the block at three corners | r21, 7fa0676 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on gatesim and rtl (after --record; record failed before it on r14's figures); slack and electrical open | r21, 7fa0676 | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with coverage and mutants in CI, constraints for both modes, the whole
flow to GDS with the hand-off views and their read-backs, the integration
notes, and the sign-off checks above that are met. Open: setup, the slew
and capacitance limits, the gate-level resets run and the netlist-against-RTL
proof of the changed design (each a row of signoff/pending, the last two
added after r21's verdict), and the X and Y wrappers'
cells across the XRAM row (2,271 at r21's placement; runs/r22_xram_row_crossings.rst).

Commits after 7fa0676 and not yet run end to end: 29bfcb7 makes the ties
after the synthesis buffers go, so that no tie drives two TMR copies, and
derives the model read-back tolerance (0.26 ns); bc52cc5 passes the copy
pointers as whole arrays for Icarus. CI passed on bc52cc5 with an empty HOME
(777 s). Runs r22 to r24 are scratch trials on 7fa0676's databases: holding
the X and Y wrappers south of the XRAM row (not kept), shared tie cells (not
kept, because one tie reset bits of one SEC-DED word), and a placement repair
on global-route estimates (TNS at global route -196 to -96 ns, not kept yet).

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
on the RTL, the flow through placement (which fails on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply
pin), the early sign-off on the placed database, and the floorplan, scan and
TMR spacing checks, each also on a damaged input that it must reject. Other targets:

| Target | What it does |
|---|---|
| `make sim` | all bench runs in Verilator, directly |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement in build/flow |
| `make final` | the whole flow to the GDS, with a timing report per stage and corner |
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
