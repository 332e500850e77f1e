# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r14_units.png" alt="placed cells by unit, run r14" width="420">

The picture shows the placed cells of release 1.0 by unit (`make picture`):
the six SRAM macros, the three TMR copies in their stripes in the fetch band,
and the units around them.

The design is **not signed off**. Release 1.0 is commit b38ff24, and run r14
is `make signoff` on a clean checkout of it with an empty build folder
(runs/r14_release.rst). It routes to a GDS that passes DRC, LVS, antennas,
IR drop, clock slew, hold, every port budget, TMR spacing and every function
and logic check, and its hand-off views are built and read back. Setup at
the slow corner misses by 1.780 ns on 439 endpoints, 10 pins are over the
slew limit and one SRAM output pin is over its capacitance limit. The sign-off
command at the end of that run said SIGNOFF FAIL on its record check alone,
because runs/signoff.csv still held r13's figures; run again on the same build
with --record, it said SIGNOFF OPEN, with 27 checks passed and slack and
electrical open on signoff/pending. Every figure below is from r14 on
b38ff24 unless the row names another run.

Since release 1.0 the RAM word path has changed (commits 4bdc4eb to
0032674, doc/plan.rst, Pipeline, Error stalls and Macro ports). Every macro
input that changes is driven from flip-flops beside its macro, the address and
enables in three copies with one voter at each pin; every macro output drives
one capture flip-flop; the syndrome of a RAM word ends in registered error
flags, and every stall, write-back and correction acts on them a cycle later.
Loads and stores take two cycles in EX, and a dual MAC chooses its X and Y
addresses in ID, so the tap loop still runs at 230 M MAC/s. The bench has a
twelfth run (wordpath) with the review's new cases, and the model times every
correction exactly. The port registers are placed beside their pins before
global placement (flow/scripts/macro_ports.tcl). This changed design has been
placed and routed (runs/r16_ram_word_path.rst) but not signed off: its first
`make signoff` on a clean checkout of 0032674, run r18, routed with no DRC or
antenna violation (flow reading -2.190 ns, TNS -259.7 ns, hold +0.012 ns) and
was stopped in its ECO stage, before sign-off. The failing
classes of r14 are gone. Run r19 (84125b4, which also registers a taken branch,
so that it costs 4 cycles) reads -0.220 ns at placement, -0.355 ns after the
tree and -1.598 ns (TNS -79.8 ns) at global route, against r14's -1.354,
-0.388 and -1.441 ns (TNS -214.0 ns); its worst paths are the register read
from the program RAM's word queue and the APB read data from the side
syndrome, the second registered in e7b0401. The X and Y wrappers still place
2,178 cells across a macro row (r14: 1,954). Release 1.1 is not made, and the
table below still gives release 1.0.

Run r15 (runs/r15_band_split.rst) tried a taller MAC channel, so that the X
and Y wrappers' cells stay on their macros' side of the XRAM row. Its worst
slack was better (-1.536 ns), but 897 endpoints failed (TNS -314.6 ns), one
clock pin went over the clock-slew limit and seven passing-bus outputs over
their capacitance limit, so it was not kept, and release 1.0 stays the
hand-off database. That is the fourth attempt at the setup miss after r12,
r13 and r14. The remaining miss comes from the RTL: the syndrome of the
registered PRAM word decides the stall and the corrected-word write at the
macro pins in one cycle, and the next step is the architecture change that
registers every macro input beside its macro.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.695 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.780 ns, 439 of 8,087 endpoints, TNS -140.6 ns | r14, b38ff24 | open |
| Output and input budgets | per port, from the mean clock arrival | all met (r13: smp_in_ready -0.300 ns) | r14, b38ff24 | met |
| apb_clk | 20 ns | met | r14, b38ff24 | met |
| Hold, fast corner | 0.05 ns uncertainty, both modes | +0.009 ns | r14, b38ff24 | met |
| Slew and capacitance | Liberty limits | 10 pins over 2.507 ns slew on three nets of the X and Y wrappers; one SRAM output pin at 64.87 fF against 64 fF | r14, b38ff24 | open |
| Clock slew | sign-off's 150 ps at the typical corner | 71.1 ps worst, no pin over | r14, b38ff24 | met |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 90.9 against 90.9 predicted | r14 sign-off bench | met |
| Size | about 31,000 placed cells | 48,932 placed cells, 34,602 logic cells at synthesis (ACCUMULATORS 1) | r14, b38ff24 | over, see DR-15 and doc/plan.rst (Size) |
| Outline | 3:2, long side north-south, 52% start, die 1098.72 x 1644.30 um | core 1091.04 x 1636.74 um, die as locked | r14, b38ff24 | met |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router and 0 DRC violations | r14, b38ff24 | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape; routing check passes | r14, b38ff24 | met |
| Static IR drop | 2.0% per rail for the partition | 0.79% at the top's TopMetal2 crossings | r14, b38ff24 | met |
| TMR spacing | three copies of every voted bit, 10 um apart | 253 voted bits, closest pair 12.96 um on the routed layout; 27 tree and repair cells that serve one copy measured with it | r14, b38ff24 | met |
| LVS, antennas | clean | clean, 0 nets | r14, b38ff24 | met |
| Function | bench, coverage, mutants | 11 runs pass; lines and branches 100%; every drawn mutant caught, 20 of 20 control mutants | r14, b38ff24 | met |
| Function, changed RTL | bench, coverage, mutants | 12 runs pass, coverage passes, mutants pass with four survivors argued equivalent in runs/r16_ram_word_path.rst | CI on 6f1b44e | met, not yet at sign-off |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC, spacing report | built and read back; Liberty within 0.25 ns of the block at three corners | r14, b38ff24 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF OPEN (after --record; FAIL before it on the record of r13); slack and electrical open | r14, b38ff24 | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with coverage and mutants in CI, constraints for both modes, the whole
flow to GDS with the hand-off views and their read-backs, the integration
notes, and every sign-off check except setup and the slew and capacitance
limits. Open: those (signoff/pending), the size over plan, and the sign-off of
the changed RAM word path (release 1.1). The RTL was
frozen at c27216f with the outline above; three changes were made after the
freeze for timing (doc/plan.rst, RTL freeze). The placement stage of r14 read
-1.354 ns after its last legalization, which misses the 5% of the period
that r12 and r13 met there (-0.158 ns), because its last repair round strung
29 buffers in one chain (runs/r14_release.rst).

## Release 1.0

Release 1.0 is commit b38ff24, made by run r14 (`make signoff` on a clean
checkout, 9,622 s). Its hand-off files are built by `make handoff` into
build/flow/handoff: oliveira_dsp.gds, oliveira_dsp.lef,
oliveira_dsp_{slow,typ,fast}.lib and .spef, oliveira_dsp.v,
oliveira_dsp_lvs.v, oliveira_dsp_func.sdc, oliveira_dsp_shift.sdc and
tmr_spacing.rpt; doc/integration.rst describes them. It is not signed off:
the open items are the setup miss, the slew and capacitance pins, and the
size over plan, with their figures and causes in signoff/pending and
runs/r14_release.rst. Later commits change records, documents, analysis
scripts and bench tests, and move the 10% global-route capacitance margin
into flow/scripts/rc.tcl with the same values. The flow at HEAD has not been
run end to end since; its placement (in CI on 284edbd), and its tree and
global route run on r14's placement in a scratch folder, repeat r14's
figures exactly (global route -1.441 ns, TNS -213.993 ns). The band split of
db05939 was run as r15 and taken back.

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
| `make picture` | draws the placed cells of the final database by unit into runs/RUN_units.png (RUN=r14) |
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
