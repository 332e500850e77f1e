Run r23: tie cells, and a trial of sharing them
===============================================

Run r23 is a scratch placement, tree and global route of 7fa0676 (4 threads)
with one tie cell shared between nearby pins. The databases of the working
build up to the power grid were its start, and that build's own stage lines
are the baseline.

Where the ties go
-----------------

The floorplan stage gives every tied pin its own tie cell
(``repair_tie_fanout``). After the placement stage takes the eight on
scan_out, 7fa0676 has 5,316 ties (4,310 tiehi, 1,010 tielo) and 5,314 loads:

========  =====================  ==========================  =======  ==================================================
Constant  Pin                    Unit                        Loads    Cause
========  =====================  ==========================  =======  ==================================================
1         RESET_B                u_core                      1,686    registers without reset (1,209 register-file word
                                                                      bits); the library has no scan flip-flop without
                                                                      a RESET_B pin
1         RESET_B                RAM wrappers                1,464    the same (queue, held and side words, store data,
                                                                      port data-in and capture flops)
1         RESET_B                passing bus, dual MAC, APB  654      the same
                                 bridge and dispatch,
                                 scrubber, control
1         RESET_B                macro port copies           216      the same (address and enable copies)
1         RESET_B                APB handshake copies        15       the same
1         D                      reset synchronizers         6        first stage loads 1
0 or 1    logic inputs           dual MAC                    330      adders kept as boxes in synthesis with
                                                                      zero-extended operands, and the rounding add
0 or 1    logic inputs           RAM wrappers                320      148 on one boxed counter add; the rest not traced
0         logic inputs           u_core                      46       the ALU's adder box, and the upper bits of the
                                                                      EX correction's word
0 or 1    logic inputs           control copies              21       constant inputs of the copies
0         A_BIST_*               six macros                  372      BIST is not used
1         A_BM, A_DLY            six macros                  123      full write mask, fixed delay setting
0         A_DIN[15:7],           three 512x16 macros         54       bits 15 to 7 are not used
          A_BM[15:7]
========  =====================  ==========================  =======  ==================================================

Most ties therefore hold RESET_B high. They cannot go without a library
change; they can only be shared.

The same count found one tie that drove all three TMR copies: the tielo
made for ``halt_cause[3]`` fed a synthesis buffer whose loads lay in
u_ctrl/u_copy_a, b and c, and the floorplan stage removed that buffer after
it had made the ties. The floorplan stage now removes the buffers first
(next commit), and a count of the ties whose loads lie in more than one
copy reads 0 on its floorplan, against 1 before.

Sharing trial
-------------

After the first legalization of the placement stage, the loads of each
constant were clustered by unit and placement group (each TMR copy, and each
port copy, apart), within 20 um of the cluster's centre and at most eight to
a tie; one tie per cluster was moved to its centre and the rest deleted.

=======================================  ====================  ====================
Stage line                               7fa0676               with sharing
=======================================  ====================  ====================
placement, after round 3                 +0.003 / 0.000        -0.161 / -2.540
tree, after round 2                      -0.053 / -0.064       -0.157 / -2.175
global route, before repair              -3.444 / -1,747.9     -3.344 / -1,654.8
global route, after round 2              -1.399 / -196.3       -1.827 / -65.1
ties, all cells at placement             5,316 / 49,088        1,849 / 45,669
global-route wirelength                  4,865,983 um          4,713,184 um
=======================================  ====================  ====================

Figures are WNS / TNS in ns. TMR spacing passed on the shared placement
(closest pair 12.96 um). Sharing cut TNS by two thirds and the endpoints
under -0.5 ns from 182 to 14, but the worst path, the register read from the
program RAM's queue into ex_double_2 and ex_error_2, came out 0.43 ns worse:
its repair left 40 stages and 2.73 mm of wire against 33 stages and 2.16 mm.
No tie net lies on that path, so the difference is the repair's, not the
ties'.

Not kept
--------

The trial shared RESET_B ties between bits of one word: 815 ties drove two
or more bits of one register, 52 of them in register-file words and 142 in
RAM wrapper hold words. A strike on such a tie resets several bits of one
SEC-DED word at once, which the code cannot correct. A sharing rule that
keeps one bit per register is the next trial; on the baseline placement it
leaves about 3,500 ties. The run was made once; its spread from run to run
was not measured, and it did not go past global route.
