# OLIVEIRA-DSP

OLIVEIRA-DSP is the radiation-hardened dual-MAC DSP core partition of a space
payload processor, hardened in IHP SG13G2 for 115 MHz at the slow corner
(1.08 V, 125 C). It runs RV32I with Zicsr and four custom-0 dual-MAC
operations, keeps its program and two data arrays in six single-port SRAM
macros under a SEC-DED (39,32) code, votes every control register in three
copies, and passes a neighbour's 136-bit bus through two register stages. The
payload processor's top places the same layout twice.

<img src="runs/r01_placement.png" alt="placed partition" width="240">

The design is **not signed off**. The table gives the targets against the
latest measured figures, each with its run (records in runs/) and commit.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk at the slow corner | 8.695 ns, 0.25 ns setup uncertainty, 5% OCV | WNS -1.544 ns, TNS -177.9 ns after placement and repair | r04, c27216f | open |
| apb_clk | 20 ns | no failing path after placement | r01, bf95fde | open until routed |
| Hold at the fast corner | 0.05 ns uncertainty | +0.035 ns after placement, -0.000 ns after the tree | r03, e16a14d | open until routed |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0, kernel 90.9 against 90.9 predicted (RTL bench) | CI bench, 2ee3a5c | met on RTL |
| Size | about 31,000 placed cells | 35,389 after placement (ACCUMULATORS 1) | r04, c27216f | over, see DR-15 |
| Outline | 3:2, long side north-south, 52% start | derived from each synthesis (1079.52 x 1617.84 um in r01) | r01, bf95fde | not frozen |
| Routing | no overflow, no DRC | global route overflow 37,150 | r03, e16a14d | open |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | held by the floorplan check at placement | CI, e16a14d | open until routed |
| Static IR drop | 2.0% per rail for the partition | not run | | open |
| TMR spacing | three copies of every voted bit, 10 um apart | 251 voted bits, closest pair 12.96 um, placed database | checks, 93081b6 | open until routed |
| Function | bench, coverage, mutants | 11 runs pass; mutants 28 of 30 and 17 of 20 | 2ee3a5c | coverage not rerun |
| Sign-off | `signoff run signoff/oliveira_dsp.toml` | never run whole; every layout check pending | signoff/pending | open |

Closed: the specification, the reference model, the full-size RTL and its
bench with mutants, constraints for both modes, and the flow through
placement with the early sign-off, floorplan and TMR checks in CI. Open:
timing closure, routing (the floorplan's north-south capacity), the routed
layout and everything signed on it, and RTL freeze. Figures come from the
runs and commits named in the table.

## Using it

Tools this project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL, the flow through placement (which fails on an unconstrained endpoint, an
SDC name that matches nothing, an illegal macro or an unconnected supply
pin), the early sign-off on the placed database, and the floorplan, scan and
TMR spacing checks, each also on a damaged input that it must reject. Other targets:

| Target | What it does |
|---|---|
| `make sim` | all bench runs in Verilator, directly |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement in build/flow |
| `make final` | the whole flow to the GDS (stops at global route today) |
| `make handoff` | LEF, Liberty and SPEF per corner, netlist, SDC and GDS |
| `make checks` | the project's own checks (TMR spacing, scan shift, reset, TopMetal2) |
| `make signoff` | the whole flow and every sign-off check |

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
