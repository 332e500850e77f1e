# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r11_routed.png" alt="routed partition, run r11" width="240">

The design is **not signed off**. It is routed to a GDS that passes DRC,
LVS, antenna, IR drop, TMR spacing and every function and logic check, but
setup at the slow corner misses by 4.0 ns in the latest run (r11), a few
hold paths miss by up to 53 ps, and one clock pin is over the slew limit at
the typical corner. The best setup result so far is run r09's -2.445 ns.
The table gives the targets against the latest measured figures, each with
its run (records in runs/) and the commit of the flow that made it.
Sign-off figures are from `signoff run` on the final layout of run r11,
whose verdict is SIGNOFF FAIL on the clock slew and OPEN on slack and
electrical. Run r11's first ECO round ran the ECO script of 01ca8f7, and
the rest of the run the scripts of 1c38904 (runs/r11_full_pass.rst).

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk setup, slow corner | 8.695 ns, 0.25 ns uncertainty, 5% OCV | WNS -4.008 ns, 658 of 8,067 endpoints, TNS -207 ns (r09: -2.445 ns, 896 endpoints, TNS -516 ns) | r11, 1c38904 | open |
| Output budgets | per port, from the mean clock arrival | met | r11, 1c38904 | met |
| apb_clk | 20 ns | met | r11, 1c38904 | met |
| Hold, fast corner | 0.05 ns uncertainty | -0.053 ns, 32 endpoints (r09: +0.026 ns) | r11, 1c38904 | open |
| Slew and capacitance | Liberty limits | 6 pins over 2.507 ns slew, 7 over 300 fF (r09: 73 and 21) | r11, 1c38904 | open |
| Clock slew | sign-off's 150 ps at the typical corner | 1 pin at 238.7 ps | r11, 1c38904 | open |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 90.9 against 90.9 predicted | r11 sign-off bench | met |
| Size | about 31,000 placed cells | 48,687 placed cells, 33,721 logic cells at synthesis (ACCUMULATORS 1) | r11, 1c38904 | over, see DR-15 |
| Outline | 3:2, long side north-south, 52% start | core 1091.04 x 1636.74 um at 52.00%, frozen | r06, 52a65ad | met |
| Routing | no overflow, no DRC | global route 0 overflow; 0 router and 0 DRC violations | r11, 1c38904 | met |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | no TopMetal2 shape; routing check passes | r11, 1c38904 | met |
| Static IR drop | 2.0% per rail for the partition | 1.00% at the top's TopMetal2 crossings | r11, 1c38904 | met |
| TMR spacing | three copies of every voted bit, 10 um apart | 251 voted bits, closest pair 12.96 um on the routed layout | r11, 1c38904 | met |
| LVS, antennas | clean | clean, 0 nets | r11, 1c38904 | met |
| Function | bench, coverage, mutants | 11 runs pass; lines and branches 100%; mutants 29 of 30 and 20 of 20 | c9a09c2 | met |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL: clock slew; slack and electrical open on signoff/pending; all else passes | r11, 1c38904 | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with coverage and mutants in CI, constraints for both modes, the whole
flow to GDS with the hand-off views, and every sign-off check except setup,
hold, slew and clock slew. Open: those four (signoff/pending), and the size
over plan. The RTL is frozen at c27216f with the outline above
(doc/plan.rst, RTL freeze). `make signoff` has not yet been run end to end
from a clean checkout; its parts were run on the databases of runs r09 and
r11.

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
| `make handoff` | LEF, Liberty and SPEF per corner, netlist, SDC and GDS |
| `make checks` | the project's own checks (TMR spacing, scan shift, reset, TopMetal2) |
| `make power-sources` | writes the IR-drop feed points from the power grid |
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
