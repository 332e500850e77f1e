Run r12: carry-save AGU step, tree repair without rebuffering, one guarded ECO
==============================================================================

Runs r09 to r11 all ended with the voted AGU step loops
(``u_ctrl/u_copy_*/u_x_step`` and ``u_y_step``) among the worst paths, and
placement with ideal clocks stayed at -1.081 ns against the -0.43 ns target.
This run changed the AGU step in the RTL, then the clock-tree repair and the
ECO, and went through to sign-off on commit 3068b41.

AGU step
--------

The step computed the sum of pointer and step, subtracted the base, compared
the offset with the length, and only then chose between three pointers. Each
wrap test and candidate pointer is now one sum of the inputs, reduced by
carry-save terms to one carry-propagate adder, and all five are formed side
by side. The module alone, synthesized with the flow's settings and timed at
the slow corner with no wire:

=====================================  ===========  ========  =====
AGU step                               Cell levels  Delay     Cells
=====================================  ===========  ========  =====
chain of adders (c27216f)              16           3.643 ns  351
the same sums written as plain ``+``   n/a          4.146 ns  536
carry-save sums (6c1bf86)              11           2.974 ns  520
=====================================  ===========  ========  =====

Yosys kept the plain sums as chained adders, so the carry-save terms are
written out. A Yosys SAT miter of the old and new modules
(``miter -equiv -flatten``, then ``sat -verify -prove trigger 0``) finds no
differing input, and finds one for a variant with bit 0 of one carry word
flipped. The bench, coverage and mutant checks pass on the new RTL
(``signoff run --only lock,design,bench,coverage,mutants``). Synthesis grows
from 33,721 to 34,735 logic cells and the cell area to 564,043 um2, which is
52.59% of the frozen core, so the floorplan stage now holds the outline as
numbers instead of deriving it.

Placement (func mode, slow corner, ideal clocks)::

    r11  wns max -1.081   tns max -4.541   u_ctrl/u_copy_c/own_state[37] -> own_state[55] (y_step loop)
    r12  wns max -0.158   tns max -0.407   g_ram[0].u_ram/u_ram/u_data -> g_ram[0].u_ram/hold_tag

The worst placed path is now the PRAM read into its tag register, which
the tree's early SRAM clock covers.

Clock-tree repair
-----------------

The tree stage of r11's scripts on the new placement ended at -1.982 ns,
worse than before its repair. The worst path ran through 36 sg13g2_buf_1
(``u_core/rebuffer30882`` to ``rebuffer30917``) that the setup repair had
put on one net of the register-file stall logic, and that legalization then
spread to 4.5 ns. The next worst paths were the corrected-word writes into
PRAM's check macro, whose clock pin the SRAM tap step had hung on a buffer
leading the registers by about 0.8 ns. Trials on the same placement, flow
figures at the end of the stage:

=====  ===================================================  =========  =========
Trial  Change                                               WNS        TNS
=====  ===================================================  =========  =========
a1     r11's tree script                                    -1.982     -34.2
a2     second repair round without rebuffering              -1.133     -13.5
a3     both rounds without rebuffering                      -0.838     -5.57
a4     a3, SRAM taps leading by 0.25 to 0.5 ns, not 0.4-0.7  -0.374     -8.55
=====  ===================================================  =========  =========

Trial a4 went into 3068b41.

ECO that routes only the changed nets
-------------------------------------

A scratch ECO on r11's routed database kept the wires of the nets that the
repair left alone and removed only those of new, re-pinned, resized or moved
nets (2,254 of them). The repair on the extracted wires expected -0.419 ns
from -2.098 ns. The detailed router, started in a fresh session, first
stopped on the stubs at off-grid SRAM and port pins::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(907.2, 1446.06) end=(907.315, 1447.87), layer Metal2 on net net118

With those nets routed again as well, it assigned tracks to every net of the
design and reached 584,571 violations at 80% of its first iteration, with
the kept wires in the way, so it was stopped. The router reuses kept wires
only within the session that routed them, as the antenna rounds of the
routing stage do. The committed ECO therefore still routes every net again,
but it now runs once and keeps its result only if the extracted result is no
worse than the routed input in setup, and in hold where the input met it.

Full pass
---------

The full pass started from the placement above in build/flow of the main
checkout, with the tree of trial a4 copied in and its stamp written by hand
(the committed cts.tcl differs from a4's only in comments and blank lines);
global route, routing, the ECO and the final stage ran under make from
3068b41.

==============  ==================================================
Stage           Slow corner, func mode
==============  ==================================================
placement       -0.158 ns, TNS -0.41 ns (ideal clocks)
clock tree      -0.367 ns, TNS -8.5 ns
global route    -1.999 ns, TNS -29.0 ns
detailed route  extracted -2.313 ns, TNS -280 ns, hold -0.039 ns
ECO             repair expected -1.215 ns; routed again -2.656 ns,
                so the result was dropped
==============  ==================================================

The worst path at global route was a loop of the error-address record in
one TMR copy (``own_state[180]`` to ``own_state[181]``), in which two
sg13g2_nand4_1 each drove a single load about 340 um away (174 and 180 fF,
3.1 ns of slew, over the 2.5 ns limit), a net that repair_design had left
alone. The ECO stage's log was overwritten when a later ``make handoff``
started the stage again: the dropped result's copy kept the routed
database's date, older than the stage's stamp. eco.tcl now dates the copy.

Sign-off (``signoff run``, build/signoff/r12) ended in SIGNOFF FAIL::

    fail setup/func/slow_1p08V_125C: -2.3125 ns, u_ctrl/u_copy_c/own_state[180]$_DFF_PN0_/Q
         to u_ctrl/u_copy_a/own_state[181]$_DFF_PN0_/D; 1023 of 8067 endpoints miss, by 280.1 ns in all
    fail hold/func/fast_1p32V_m40C: -0.039266 ns, g_ram[2].u_ram/side_apb_on_pins$_SDFF_PN0_/Q
         to g_ram[2].u_ram/side_flight_addr[2]$_DFFE_PP_/SCD; 4 of 8056 endpoints miss
    fail slew/func/slow_1p08V_125C: 90 pins over; worst g_ram[0].u_ram/_2295_/S 6.029 ns (at most 2.507)
    fail capacitance/func/slow_1p08V_125C: 12 pins over; worst rebuffer30282/X 423.6 fF (at most 300)
    pass slew/func/typ_1p20V_25C (clocks): 78.845 ps (at most 150); 0 of 3918 pins over

The clocks group failed only because its pending row had nothing left to
cover, and the record group because the recorded figures were r11's. Every
other check passed. The nets over the slew limit are those that only the
ECO's buffering had fixed in r11, and the ECO result was dropped.
