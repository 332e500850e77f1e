# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r13_units.png" alt="placed cells by unit, run r13" width="420">

The design is **not signed off**. It is routed to a GDS that passes DRC,
LVS, antenna, IR drop, clock slew and skew, hold, TMR spacing and every
function and logic check, but setup at the slow corner misses by 1.28 ns in
the latest run (r13), two sample-stream outputs miss their budget by 0.30 ns,
and a few nets are over the slew and capacitance limits. The table gives the
targets against the latest measured figures, each with its run (records in
runs/) and the commit of the flow that made it. Sign-off figures are from
`signoff run` on the final layout of run r13, which ran under make from
placement to sign-off on e619379, on the synthesis, floorplan and power grid
that make had built from the same inputs for r12. Later commits change the RTL
(2bff2e2: stream ready and valid from flip-flops, the error-address compare
registered) and the global-route estimate (b38ff24); no figure in the table
comes from them yet. The r13 verdict was SIGNOFF FAIL only because
signoff/pending still listed the clock slew that r13 met; with that row
removed, slack and electrical remain open on signoff/pending.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.695 ns, 0.25 ns uncertainty, 5% OCV | WNS -1.284 ns, 910 of 8,067 endpoints, TNS -212.6 ns | r13, e619379 | open |
| Placed setup, slow corner | within about 5% of the period (-0.43 ns), ideal clocks | WNS -0.158 ns, TNS -0.41 ns | r12 and r13, 6c1bf86 | met |
| Output budgets | per port, from the mean clock arrival | smp_in_ready and one more port -0.300 ns; all others met | r13, e619379 | open |
| apb_clk | 20 ns | met | r13, e619379 | met |
| Hold, fast corner | 0.05 ns uncertainty | +0.014 ns | r13, e619379 | met |
| Slew and capacitance | Liberty limits | 16 pins over 2.507 ns slew, 8 over 300 fF | r13, e619379 | open |
| Clock slew | sign-off's 150 ps at the typical corner | 74.7 ps worst, no pin over | r13, e619379 | met |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 90.9 against 90.9 predicted | r13 sign-off bench | met |
| Size | about 31,000 placed cells | 48,713 placed cells, 34,735 logic cells at synthesis (ACCUMULATORS 1) | r13, e619379 | over, see DR-15 |
| Outline | 3:2, long side north-south, 52% start | core 1091.04 x 1636.74 um, 52.00% at the freeze, 52.59% with the AGU change | r06, r12 | met |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router and 0 DRC violations | r13, e619379 | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape; routing check passes | r13, e619379 | met |
| Static IR drop | 2.0% per rail for the partition | 0.40% at the top's TopMetal2 crossings | r13, e619379 | met |
| TMR spacing | three copies of every voted bit, 10 um apart | 251 voted bits, closest pair 12.96 um on the routed layout; 30 tree and repair cells that serve one copy measured with it | r13, e619379 | met |
| LVS, antennas | clean | clean, 0 nets | r13, e619379 | met |
| Function | bench, coverage, mutants | 11 runs pass; lines and branches 100%; mutants 28 of 30 and 20 of 20 | r13 sign-off, e619379 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL on the stale clocks row; slack and electrical open | r13, e619379 | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with coverage and mutants in CI, constraints for both modes, the whole
flow to GDS with the hand-off views, placement within 5% of the period, and
every sign-off check except setup, the two stream-output budgets and the
slew and capacitance limits. Open: those (signoff/pending), and the size
over plan. The RTL was frozen at c27216f with the outline above, and the
AGU step was changed after the freeze for timing (doc/plan.rst, RTL freeze).
`make signoff` has not been run end to end from a clean checkout in one
invocation; run r13 ran its parts from placement on.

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
| `make picture` | draws the placed cells of the final database by unit into runs/RUN_units.png (RUN=r13) |
| `make pin-table`, `make clock-latency` | the pin table and the clock insertion delay of the integration notes |
| `make unit-cells`, `make cell-kinds` | cells per unit at synthesis and placed cells by kind |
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
