Run r16: the RAM word path change at placement
==============================================

Run r16 is a series of placements (``make place`` in one build folder) of the
RAM word path change, from its first RTL (4bdc4eb) to the anchored macro ports
(3a5175e). It judged each step at placement, where the path groups of release
1.0 (run r14) showed the failing structure: a registered RAM word, its
syndrome and a decision in the same cycle.

Change
------

* Every macro input that changes is driven from flip-flops beside its macro:
  three copies of A_ADDR, A_MEN, A_WEN and A_REN with one voter at each pin,
  and one flop per used A_DIN bit. The slot of each edge is chosen a cycle
  ahead. Every A_DOUT pin drives one capture flop, and the core's words of a
  RAM queue behind it in order.
* The syndrome of the oldest queued word ends in the error-flag registers. A
  corrected instruction word is replayed in ID while EX drops the raw one; a
  corrected X or Y word holds every stage for one cycle while WB and the dual
  MAC take it; the write-back is the held word with the flagged bit inverted.
* Loads and stores spend two cycles in EX; dual-MAC addresses are chosen in ID
  from each AGU copy (doc/plan.rst, Pipeline, Error stalls, Macro ports).
* flow/scripts/macro_ports.tcl places each port's cells beside its pins before
  global placement and holds them there. The copies of the address and
  enables stand in blocks 12 um apart, each an exclusive region after global
  placement, whose group takes the copy's repair cells.

Placements
----------

Each row is one ``make place``; the figures are the placement stage's own
lines (``before setup repair`` after repair_design, then the rounds of
repair_timing) and the worst class read from the placed database with
``find_timing_paths`` grouped by start and end.

======  =========  ========  =======  =======  =========================================================
Start   RTL        before    round 1  round 2  worst class and what followed
======  =========  ========  =======  =======  =========================================================
17:27   06cd5a6    -14.463   -9.098   stopped  DPL-0017 in the TMR stripes: the stripe join had pulled
                                               the port copies' logic into the control stripes
17:43   bc03466    -11.345   -3.936   -3.079   branch compare to the program RAM's data-in and address
                                               copies through the fetch request and the idle choice
18:04   6119840    -12.078   -1.751   -1.730   branch to the program RAM's capture and queue enables
                                               through the queue flush (156 hold endpoints); 713 pairs
                                               of cells of different copies under 10 um
18:29   3fc4671    -7.639    -1.802   -2.969   store data to the X and Y check ports' A_DIN register
                                               through a chain of 48 sg13g2_buf_1 (6.5 ns); TMR spacing
                                               PASS, floorplan check and early sign-off PASS
======  =========  ========  =======  =======  =========================================================

The run of 18:29 (flow of 3a5175e; its commit message calls that flow
f054479, the hash before an amended message) read, from its placed database::

      3  -2.969  u_core/ex_bypass_2[0] -> g_ram[2].u_ram/u_check_port/pin_din
      9  -1.383  u_core/ex_bypass_2[0] -> g_ram[0].u_ram/u_data_port/u_copy_c/addr
     22  -1.018  u_core/ex_bypass_2[0] -> u_ctrl/u_copy_a
      1  -0.814  g_ram[0].u_ram/held_syndrome -> u_core/ex_error_2
      9  -0.748  u_ctrl/u_copy_c -> g_ram[1].u_ram/u_data_port/u_copy_a/addr
     54  -0.659  g_ram[1].u_ram/pins_store -> g_ram[1].u_ram/hold

and the spacing report::

    voted flip-flops with three copies: 325
    closest B-C: 12.00 um (g_ram[0]...u_data_port/u_copy_b/rebuffer36262, ...u_copy_c/_40_)
    pairs of cells in different copies under 10 um: 0
    TMR SPACING PASS

The worst two classes of that run are the placement stage's repair chains
(48 and 13 sg13g2_buf_1 in a row on one net), not the RAM word path: without
the chain, the store-data path to the check ports and the branch to the
program RAM's address copies read about -0.2 ns. The classes of r14 (the
syndrome into A_DIN, the stall and the PC) are gone: no path from a RAM word
register's syndrome reaches a macro input, a pipeline enable or the voted PC.

Tree and global route
---------------------

The last placement went on through the tree and global route (``make grt``
with the scripts of 3a5175e). The tree stage ended at -1.970 ns (TNS
-212.3 ns, hold +0.031 ns). Global route read -9.521 ns on its first route,
-6.112 ns after the first repair round and a fresh route, and -3.932 ns (TNS
-1189.5 ns, hold +0.001 ns, no overflow) after the second. Read from its
database with the route's parasitics, grouped by start and end::

      1  -4.242  g_ram[0].u_ram/held_syndrome -> u_core/ex_error_2
      1  -4.058  u_dual_mac/mul_y[13] -> u_dual_mac/product[0][31]
      6  -2.748  u_core/ex_bypass_2[2] -> g_ram[0].u_ram/u_check_port/u_copy_b/addr
      1  -2.730  u_core/csr_index[1] -> g_ram[0].u_ram/u_data_port/u_copy_c/addr
      3  -2.717  u_ctrl/u_copy_a -> u_ctrl/u_copy_c

The replay of a corrected instruction word ran from the held word and its
syndrome through the column decode and the XOR into ID's register read. In
the multiplier path the operand register stood at (556.8, 453.6) um in the
MAC channel and the product register at (279.8, 740.9) um north of the XRAM
row, with nets of 0.36 to 0.55 pF: 1,067 dual-MAC cells had been placed
north of the XRAM row, and 2,938 core cells in the channel. 0032674 registers
the held word already corrected and counts the port cells at their rows' fill
in the band split (MAC channel 347.8 um against 336.4 um); run r18 is its
first sign-off.

Runs r18 and r19
----------------

Run r18 is ``make signoff`` on a clean checkout of 0032674. Its stages read:
placement -1.138 ns (TNS -37.7 ns) after the sizing-only third round, the tree
-1.417 ns (TNS -74.3 ns, hold +0.035 ns), global route -2.932 ns on its first
route and -2.346 ns (TNS -283.3 ns) after two repair rounds. Its global route
was led by the branch compare, through the PC copies' next state to the program
RAM's address copies (-2.392 ns) and through the queue flush to the queue and
flags (-2.06 ns)::

      9  -2.392  u_core/ex_alu_a_zero -> g_ram[0].u_ram/u_data_port/u_copy_b/addr
      2  -2.205  u_ctrl/u_copy_c -> g_ram[0].u_ram/u_data_port/u_copy_a/addr
      4  -2.060  u_core/ex_alu_a_zero -> g_ram[0].u_ram/head_at
     23  -2.019  u_core/ex_alu_a_zero -> u_ctrl/u_copy_b

Its detailed route ended with no violation (``[INFO DRT-0199] Number of
violations = 0.``, no antenna violation), and the ECO stage read the routed
database at::

    routed: WNS -2.190 ns, TNS -259.662 ns, worst hold slack 0.012 ns

runs/r18_units.png draws its routed database by unit (scripts/cell_kinds.tcl
and scripts/unit_picture.py on 6_2_route.odb). It holds 52,920 placed cells
(r14: 48,932): 32,598 logic, 4,820 scan flip-flops, 7,362 repair buffers,
5,274 ties, 1,568 clock buffers, 1,100 antenna diodes and 155 hold buffers.
The fetch, decode and execute logic stands in the central column and reaches
into the MAC channel, and RAM wrapper cells line the west of the fetch band.

The run was stopped in its ECO stage, before the final stage and sign-off,
because the session that started it ended; r18 has no sign-off figures.

84125b4 registers the taken branch, which then acts a cycle later (a taken
branch costs 4 cycles). Run r19 is its placement and global route in the
working build folder:

============  ========  ========  =========
Stage         r14       r18       r19
============  ========  ========  =========
placement     -1.354    -1.138    -0.220
              -21.8     -37.7     -1.3
tree          -0.388    -1.417    -0.355
              -7.2      -74.3     -4.8
global route  -1.441    -2.346    -1.598
              -214.0    -283.3    -79.8
============  ========  ========  =========

(WNS over TNS, ns.) The classes at r19's global route, read with ideal clocks
from its database and route parasitics::

      1  -2.298  g_ram[0].u_ram/side_syndrome -> u_apb_bridge/resp_data_q[27]
      1  -1.786  g_ram[0].u_ram/head_at -> u_core/ex_data_1[18]
      1  -1.213  g_ram[0].u_ram/u_check_port/u_copy_a/addr -> u_ctrl/err_corrected
      3  -1.157  g_ram[1].u_ram/side_syndrome -> g_ram[1].u_ram/u_check_port/pin_din

The side word is registered corrected in the following commit, not yet placed.
The register read from the queue head (-1.8 ns) and the comparison of the port
copies into the error counters (-1.2 ns) remain. At r19's placement 2,178 X and
Y wrapper cells stand across a macro row from the MAC channel (r14: 1,954 by
the same count, make wrapper-sides), so the wrappers' side is not yet held.

What was read and not changed
-----------------------------

* The branch compare still reaches the program RAM's address copies through
  the PC copies' next state and the port copies' own-address select, and the
  register read in ID starts from the queue's head and the replay select.
  Both are about a nanosecond longer than in r14 and stand at -0.2 to
  -0.8 ns once the chains are gone.
* The four surviving mutants of the function check (6, 23, 31 and 92 of the
  check on 2f107e8) are argued equivalent rather than killed:
  92 (``wb_valid <= 1'b0`` stuck at 1) sits in a branch that needs ``en_wb``
  high and ``en_m`` low, and the two are one signal; 23 (the A_REN pin
  voter) differs only when copy B alone reads 1 in a write slot under
  FAULT.COPY, where no capture follows; 31 (bit 1 of the queue rank) needs
  three queued X or Y words, which the pipeline never holds (traces of all
  twelve runs show at most two); 6 (a hold-entry stale compare) needs a word
  that waits in the fourth entry through two captures, which the pipeline
  never makes. These are arguments, not proofs. The check on df0fc05 (CI)
  draws a new pair, 92 and 99 (the side register's load enable stuck at 1 in
  the program and X RAMs): the register then also loads core words, but it is
  read only in the cycle after an APB, scrubber or store read, which loads it
  at the edge before, and by a merged write that waits a slot, which this RTL
  cannot reach (below). They are argued equivalent too, not killed.
* The model and the RTL differ by one cycle when a correction's hold falls
  inside a byte store's reservation (``dmac 0; nop; sb t1, 9(a5)`` with a
  corrected Y word: 13 cycles in the RTL, 12 in the model). No bench case
  holds it, and the specification does not yet say which is meant.
* A core write-back that takes the slot of a byte store's merged write (the
  merge then waits a slot) cannot be reached in this RTL: every older word
  leaves M2 before the merge is chosen. No test shows it.
