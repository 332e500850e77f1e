Run r02: RTL restructured for the clock
=======================================

Six placement runs (build/t1/flow, each overwriting the last) took the RTL
from r01 to commit 9baefca. Each run used the flow of its time through
placement with setup repair, slow corner, placement parasitics.

=====  =====================================================  ========  ========
Run    Change                                                 WNS (ns)  TNS (ns)
=====  =====================================================  ========  ========
r01    first placement, no repair                             -10.66    -7472
2      voted copies output each field once                    -4.91     -1036
3      separate syndrome tree for the stall flags             -5.02     -1586
4      per-writer hit compare, stage clock gates              -3.28     -1100
5      load/store bypass, PC hold as the last multiplexer     -2.63     -1266
6      fetch request apart from the front enable              -2.50     -922
=====  =====================================================  ========  ========

Run 2 already held the largest change: decode, hazards and the register read
take the raw registered word, and the single-bit stall reloads the register
with the corrected codeword. That removed the instruction SEC-DED from the
path into the stall (r01's -10.66 ns). The load/store region decode compares
the upper operand bits per region and waits only for the carry out of bits
10:0, which removed the address adder from the path to A_MEN and A_ADDR. Run
3 looks worse than run 2 at this point only because the flow's repair changed
between them.

Cells after placement and repair in run 6: 35,585 (synthesis 33,991 logic
cells). Each voted copy fell from 3,435 to 2,827 cells once it stopped
driving the zero padding of the CSR view.

What still failed in run 6 (1,232 endpoints):

* ERR_ADDR.VALID clear in every voted copy (-2.50 ns): X/Y stall flag, EX
  free, request, write address, compare against ERR_ADDR.
* The program RAM word register's enable (-2.43 ns): the stall steers its
  input select.
* Deferred write-back slot, A_ADDR and A_MEN (-1.6 to -1.7 ns) through the
  front enable.
* Register read, check and error flag (-1.4 ns), limited by the fanout of
  the raw rs fields.

The mutation check on this RTL failed its control bar (12 of 20) because
several test programs still used accumulator 1, illegal with one
accumulator. Commit 2ee3a5c fixed the programs and added tests: 28 of 30 and
17 of 20 caught.
