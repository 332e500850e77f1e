Runs r20 and r21: the RAM word path to sign-off
================================================

Runs r20 and r21 are ``make signoff`` in one invocation on clean checkouts
with empty build folders: r20 on db0992f, the RAM word path change as it
stood at the end of its first series (runs/r16_ram_word_path.rst), and r21 on
7fa0676, which adds two changes read from r19's paths. Both stopped at the
four-state reset check, before the sign-off command. On r21 the rest of the
recipe (``make -k check-tm2 check-final-floorplan checks-bad handoff-bad``)
and the sign-off command were then run by hand on the same build folder.

Stopped at the reset check
--------------------------

Icarus 12 cannot elaborate the top level of either commit::

    rtl/oliveira_dsp.sv:481: sorry: Array slices are not yet supported for continuous assignment.
    rtl/oliveira_dsp.sv:481:      : Port 9 (own_addr) of ram_unit is connected to port_own[r]
    6 error(s) during elaboration.
    make: *** [Makefile:120: signoff] Error 2

The copy pointers of the macro ports were a two-dimensional array, and each
RAM took one row of it. CI does not run this check, so it was first seen
after 11,278 s in r20 and 9,720 s in r21. The top level now passes whole
arrays (bc52cc5); the reset check passes on it and its damaged run fails.

Changes in r21
--------------

Run r19's worst class was the register read from the program RAM's word
queue into EX (-1.50 ns at global route, ideal clocks): queue head, the
instruction replay mux, the rs fan-out, the 32-word read mux, the syndrome,
the syndrome decode and the correction, all in ID. The correction now waits
for EX, which stalls one cycle for it anyway: ID registers the word as read
with its syndrome and flags, and the held EX captures the corrected word that
the write-back takes. The second class, the comparison of the macro port
copies into err_corrected (-0.65 ns, nets across the die), is registered
beside each macro, and the control copies' comparison with it, so a
disagreement pulses one cycle later and still once.

Stage figures
-------------

=============================  ======================  ======================
Stage line (WNS / TNS, ns)     r20, db0992f            r21, 7fa0676
=============================  ======================  ======================
placement, last round          -0.663 / -8.3           +0.003 / 0.000
tree, after round 2            -0.935 / -23.3          -0.053 / -0.064
global route, after round 2    -2.919 / -339.3         -1.399 / -196.3
routed, flow extraction        -2.991 / -322.9         -1.332 / -201.0
                               hold -0.052             hold +0.032
ECO                            dropped (-3.925)        kept, -1.272 / -63.1
sign-off, slow setup           not reached             -1.273 / -57.2,
                                                       307 of 9,892 endpoints
=============================  ======================  ======================

The sign-off figures of r21 against release 1.0 (r14): setup -1.273 ns
against -1.780 ns, TNS -57.2 ns against -140.6 ns.

Sign-off paths of r21
---------------------

``make path-groups`` on r21's sign-off layout and extraction::

    307 failing endpoints, TNS -57.2 ns
    start                 end                   count  worst ns  longest net um  driver
    PRAM wrapper          core ex               2      -1.272    475             sg13g2_buf_16
    ctrl copy fault_mask  core ex               2      -0.834    1196            sg13g2_buf_2
    ctrl copy clear_busy  XRAM wrapper          7      -0.704    771             sg13g2_buf_4
    PRAM wrapper          XRAM wrapper          26     -0.700    369             sg13g2_o21ai_1
    ctrl copy x_len       XRAM wrapper          5      -0.651    996             sg13g2_mux2_2
    PRAM wrapper          core ex_syndrome_2    5      -0.544    954             sg13g2_buf_4
    PRAM wrapper          PRAM wrapper          72     -0.481    634             sg13g2_buf_16

The worst path is still the register read from the program RAM's queue, now
ending at the register-file error flags (ex_error_2) instead of the
corrected data: the syndrome and its single and double decode stay in ID.
The fault mask reaches the same flags through the register file's pass-
through of an injected write. The control block's pointers and the clear
state cross the XRAM row to the X and Y wrappers, and the RAM wrappers'
nets across that row detour round the macros (runs/r22_xram_row_crossings.rst).

Own checks of r21
-----------------

=======================  ==========================================================
Check                    Result
=======================  ==========================================================
TMR spacing              PASS, 325 voted flip-flops in three copies, closest pair
                         12.00 um (XRAM wrapper's check port copies), 0 pairs under
                         10 um
Scan shift               PASS
Four-state reset         not run: Icarus could not elaborate 7fa0676 (fixed in
                         bc52cc5, where it passes)
TopMetal2                PASS
Final floorplan          PASS, no failure line
Hand-off read-backs      PASS at three corners; model against block at most
                         0.198 ns (slow, apb_pwdata hold side)
Damaged inputs           every read-back and check rejected its damaged input,
                         except the reset check's, which did not build
=======================  ==========================================================

Sign-off failures of r21
------------------------

The command's own lines::

    FAIL  gatesim      22 of 24 items passed, 357 s
      fail synth/test=resets: fails from seed2: BENCH FAIL resets at 57563.7 ns, operation 1486:
        APB outputs not zero during apb_rst_n
      fail final/test=resets: fails from seed1, seed2, seed3, ones: BENCH FAIL resets at 381650.0 ns,
        operation 3277: passing bus d0b3bc08..., expected 14c0064b..., after: INFO test scan_enable
    FAIL  rtl          5 of 6 items passed, 424 s
      fail registers: 781 of 4818 registers' next states differ from the RTL: g_ram[0].u_ram.deferred_valid,
        g_ram[0].u_ram.entry_valid[0], ...
      note: 27 registers of the RTL have no partner: g_ram[1].u_ram.wr_addr[8], ...

The final netlist's failure comes in the scan_enable test that r16 added
(review finding DR-31), which holds ``scan_en`` at 1 for a window in
functional mode. The RTL has no scan chains, so its passing bus flows on,
while in the netlist every flip-flop, the passing-bus stages included,
shifts its chain during the window; the bench's passing-bus check does not
allow for that. The synthesized netlist's failure under one random start
state was not explained.

The proof lists 778 registers as different and 103 as undecided, mostly in
the RAM wrappers (queue valid bits, held and side words, store data, slot
and port addresses) and the registers they feed (ID to EX, the dual MAC's
operands). The RAM wrapper's wr_addr is loaded exactly as pins_addr is, and
synthesis merged the two, so the RTL's copy has no partner; the control
copies' err_word_written, which compares against it, is unmatched. Release
1.0's proof had no open point. The merge is not the cause: with wr_addr
written as a copy of pins_addr in a scratch checkout, ``signoff run --only
rtl`` on r21's layout still finds 776 registers different and 110
undecided, with every register matched. The synthesis log shows no state
machine extracted, so no recoding explains it either. The cause was not
found, and the failure stays open; gate-level simulation of the other 22
runs on both netlists passes.

What was not done
-----------------

``make signoff`` did not run in one invocation to its end on either commit.
The sign-off command said SIGNOFF FAIL on r21: 25 checks passed; gatesim
(the resets run), rtl (778 registers differ, cause not found) and record
failed; slack and electrical stayed open. The README gives each figure.
r20 reached no sign-off figure; its routed database missed hold by 0.052 ns
in the flow's extraction.
