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
latest measured figures; each figure names its run (records in runs/) and the
commit it came from.

| Target | Specification | Measured | Run, commit | State |
|---|---|---|---|---|
| core_clk at the slow corner | 8.695 ns, 0.25 ns setup uncertainty, 5% OCV | WNS -10.660 ns after placement, no repair | r01, bf95fde | open |
| apb_clk | 20 ns | no failing path after placement | r01, bf95fde | open until routed |
| Throughput | 230 M MAC/s on the FIR tap loop | `fir_mmacs` 230.0 (RTL bench) | bench, 081ee4d | met on RTL |
| Size | about 31,000 placed cells | 48,182 placed (ACCUMULATORS 2) | r01, bf95fde | over; ACCUMULATORS now 1 |
| Outline | 3:2, long side north-south, 52% start | 1079.52 x 1617.84 um core at 52.03% | r01, bf95fde | not frozen |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1, no TopMetal2 | held by the floorplan check at placement | r01, bf95fde | open until routed |
| Static IR drop | 2.0% per rail for the partition | not run | | open |
| TMR spacing | three copies of every voted bit, 10 um apart | not run on a routed database | | open |
| Sign-off | `signoff run signoff/oliveira_dsp.toml` | lock, design, bench, coverage, mutants pass on RTL | bench, c05adf6 | open |

## Using it

Tools this project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD-flow-scripts with OpenROAD and
Yosys (read_slang built in), Verilator, Icarus Verilog, KLayout with its
Python module, and the IHP SG13G2 PDK in `$PDK_ROOT`.

The test command, which CI runs (`.ci/run`), is:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks on the
RTL, the flow through placement, the early sign-off on the placed database,
and the floorplan and scan check. Other targets:

| Target | What it does |
|---|---|
| `make sim` | all bench runs in Verilator, directly |
| `make cases` | regenerates the bench's test cases from the reference model |
| `make place` | synthesis, floorplan, scan, power grid and placement in build/flow |
| `make final` | the whole flow to the GDS |
| `make checks` | the project's own checks (TMR spacing, scan shift, reset, TopMetal2) |
| `make signoff` | the whole flow and every sign-off check |

`build/` is a link to a folder under /var/cache, made by hand and not
committed, so that CI and a release run start empty.

## Documents

- doc/plan.rst: the specification, with its floorplan and clocking
- doc/interface.rst: ports, address maps, registers and request ordering
- doc/design_review.rst: the review findings and what covers each
- runs/: the table of runs and a record of each run that decided something
