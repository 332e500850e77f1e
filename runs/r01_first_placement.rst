Run r01: first synthesis and placement
======================================

The first full-size run, at commit bf95fde (RTL of 9193b69 with
``ACCUMULATORS`` = 2), through ORFS synthesis and our own floorplan, scan,
power-grid and placement stages in build/flow. It set the outline and the
sizing parameter, and showed where the RTL is too deep for 8.695 ns.

Size
----

Cells per unit from the hierarchical synthesis statistics
(``scripts/unit_cells.py`` on ORFS's synth_stat.txt), macros included in the
RAM units' area:

=================  =======  ========  ==========
Unit               Cells    Buffers   Area (um2)
=================  =======  ========  ==========
u_core             13,447   964       187,378
u_ctrl (3 copies)  13,321   1,868     149,984
g_ram (3)          6,818    345       469,122
u_dual_mac         6,502    335       75,191
u_apb_dispatch     563      81        7,120
u_apb_bridge       344      18        8,873
u_passing_bus      273      0         13,307
u_scrubber         173      2         2,806
total              41,465   3,621     913,983
=================  =======  ========  ==========

After the ABC buffers were removed and ties added, 42,603 cells and
533,635 um2 of standard cells remained. Placement brought 48,182 cells. The
plan expected 23,000 to 25,000 logic cells and 31,000 placed, so we set
``ACCUMULATORS`` to 1, the value that comes nearest (commit 081ee4d). The
voted control block is the largest single excess: each copy has 3,435 cells
and 245 flip-flops, against 3,000 cells planned for all three (DR-15).

Outline
-------

The floorplan stage derived the outline from the synthesized area::

    cells 533635 um2 + macros 375088 um2 = 908723 um2
    core area at 52% = 1747544 um2, 3:2 outline 1079.52 x 1617.84 um
    fetch band 604.80 um, MAC channel 434.70 um

The outline is not frozen yet. It is derived again at each synthesis until
RTL freeze.

Timing
------

Slow corner, ideal clocks, placement parasitics, no setup repair yet::

    tns max -7472.215
    wns max -10.660
    worst slack min 0.012

2,194 endpoints on core_clk fail, none on apb_clk. The worst path starts at
the program RAM's hold register, runs through the instruction SEC-DED
correction, decode and hazard logic into the global stall, and from there
into the RAM arbitration of all three RAMs and the voted copies' next state
(arrival 18.65 ns against 7.99 ns required). The second family runs from the
EX bypass select through the address adder, which synthesis built as a
30-gate ripple chain (about 6 ns), the load/store region decode and the core
request into the macro's A_MEN (slack -7.60 ns).

Diagnosis and next step
-----------------------

* The instruction check sits in front of decode, and the stall depends on
  the corrected word. Decode and hazards must read the raw registered word,
  with the corrected word reloaded into the register at the stall edge.
* Decisions that reach the RAM arbitration and the voted copies (forced scrub
  gating, stall, grants) must come from registers through shallow logic.
* Synthesis needs parallel-prefix adders.
* 1,551 cells have constant outputs, 350 of them in each voted copy, because
  the copy number is a port. It becomes a parameter.

Placement picture (r01_placement.png): macros at the west and east edges,
logic in the central column and the two bands.
