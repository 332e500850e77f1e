OLIVEIRA-DSP specification
==========================

OLIVEIRA-DSP is the radiation-hardened DSP core partition of a space payload
processor. It executes RV32I with Zicsr and four custom-0 dual-MAC operations,
keeps its program and two data arrays in six single-port SRAM macros, protects
every stored word and every register-file word with a SEC-DED (39,32) code,
and keeps every control register in three voted copies. The partition is
hardened once in IHP SG13G2 and placed twice by the payload processor's top,
so nothing in the layout depends on which copy it is.

We close it at the slow corner (slow_1p08V_125C) with a core clock period of
8.695 ns (115.01 MHz), 250 ps setup and 50 ps hold uncertainty and 5% on-chip
variation. The port-level behaviour, the address maps and the registers are
given in the OLIVEIRA-DSP interface specification. This document gives
the architecture, the arithmetic, the protection scheme, the clocking, the
floorplan and the sizes that follow from them.

Units
-----

=================  ==========================================================
Unit               Function
=================  ==========================================================
Fetch              Voted PC (9-bit word address), program RAM read, word
                   queue
Decode             Instruction SEC-DED, RV32I, Zicsr and custom-0 decode,
                   register read with the raw rs fields, hazards and stalls
Register file      31 x 39 flip-flops, each word checked where it is
                   stored, two read ports and one write port, read words
                   registered with their flags and corrected in EX
Execute            ALU, shifter, branch resolution, load/store address
Load/store         X and Y RAM access, byte and halfword alignment, sub-word
                   store merge, stream ports
X and Y AGU        Pointer, step, base and length per AGU, post-increment
                   with circular wrap
Dual MAC           Two 16 x 16 signed multipliers, ``ACCUMULATORS`` 40-bit
                   accumulators per MAC, read-out to 16 bits
RAM wrapper (3)    One 512x32 and one 512x16 macro per 39-bit word, port
                   and capture registers beside each macro, arbitration a
                   cycle ahead, SEC-DED into registered error flags,
                   write-back from the held word
Scrubber           Walks the three RAMs in idle port cycles
Control and CSRs   Three copies of the PC, core state, CSRs and scrub pointer,
                   each with its own voters and next-state logic; restart
                   sequence; fault injection
APB interface      APB3 target in apb_clk, voted four-phase handshake into
                   core_clk
Passing bus        Two pipeline stages on core_clk without reset
=================  ==========================================================

The sizing parameter ``ACCUMULATORS`` sets the number of accumulators per MAC
(1 to 4). It is 1 in the delivered design, the value that comes nearest the
planned size (run r01).

Pipeline
--------

The integer pipeline has seven stages. A dual-MAC operation shares the first
six and then passes through MUL and ACC. Loads and stores spend two cycles in
EX.

=====  ==============================================  =========================
Stage  Integer                                         Dual MAC
=====  ==============================================  =========================
IF1    address in the PC and the program RAM port
       copies, sampled by the macro at the end
IF2    word on A_DOUT, captured beside the macro
ID     decode of the oldest queued word, its           issue, X and Y addresses
       syndrome, register read                         chosen into the ports
EX     register-word stall, ALU, branch, load and      macros sample X and Y,
       store address and request (first EX cycle),     pointer increment
       slot (second EX cycle)
M1     X or Y word captured beside the macro           both words captured
M2     syndrome into the error flags, load alignment   operand registers loaded
WB     register write                                  MUL: two products
                                                       ACC: select, add, saturate
=====  ==============================================  =========================

Every RAM slot is chosen a cycle before the macro samples it. The request
that wins the slot ending cycle c is placed in the macro's port registers at
the end of c - 1, and the macro samples them at the end of c. The word is on
A_DOUT in c + 1 and is captured at the end of c + 1 by one flip-flop per
used A_DOUT pin, with nothing but wire in between, because the macro's clock
to output takes 6.38 to 6.55 ns at the slow corner.

The core's words of each RAM form an in-order queue of up to three words,
held in the capture register and three hold registers. A word still queued
in the capture register moves into a hold register when the next word
arrives, so the capture register is always free for the next read, an APB
or scrubber word included. The checking stage (ID for the program RAM, M2
for X and Y) reads the oldest word. A side word (an APB or scrubber read, or
the old word of a byte or halfword store) moves from the capture register
into the side register at the next edge.

The PC copies and the program RAM's port copies load the same next state at
the same edge. The program RAM's queue holds four words, and the fetch asks
for a slot only when the words queued and in flight, counted from registers,
leave room for one more or are all discarded by a flush at the same edge, so
the queue never overflows and a stall never needs a word fetched again. A
taken branch is resolved in EX and registered. In the next cycle its target
goes into the PC copies and the port copies, the instruction that followed it
into EX is dropped, and every program word queued or in flight is discarded,
so the branch compare reaches no PC or port register in its own cycle.

A dual MAC's X and Y addresses are chosen in ID from each AGU copy's pointer
(the stepped pointer when a dual MAC leaves EX at that edge). The macros
sample them at the end of EX, and the operands are loaded at the end of M2,
3 cycles after issue, or 4 when APB takes one of the two slots. A dual MAC
that does not enter EX at the end of its ID cycle (stalled, or flushed by a
branch) has its reads discarded when they land and their flags dropped. One
that lost a slot requests it again from EX with its own unstepped pointer,
and a word already read waits in the queue.

Every load and store (X, Y, stream or status) takes two EX cycles. The
first forms the address and places a RAM request in the port registers, and
the second is the slot. A load's result reaches an instruction in EX 3
cycles after the load's second EX cycle.

The register file is read in ID with the raw rs fields of the oldest queued
program word, in parallel with the instruction check. Every stored word is
checked where it is stored, and each read takes the word as stored with its
syndrome and error flags, which are registered for EX; the stall acts in EX. The correction is made in EX during the stall that the
error causes: the held EX captures the corrected word and the write-back
takes it, so the syndrome decode lies on no ID path. The instruction's own correction never lies on this path
(review finding DR-8). The register-word stall in EX also cancels the request
that would enter the port registers at the end of EX, so no RAM request,
branch, CSR write or AGU step commits from a register word that EX has not
checked (review finding DR-22).

Stalls and bypasses
~~~~~~~~~~~~~~~~~~~

A stall holds every stage from IF1 to the stall's own stage and inserts a
bubble behind it. The following rules give every stall of the core. The cycle
counts hold with no APB or scrubber traffic.

===============================================  ===========================
Case                                             Cost
===============================================  ===========================
ALU or CSR result used by the next instruction   none (bypass from M1, M2,
                                                 WB)
Load or store (X, Y, stream or status)           1 cycle (second EX cycle)
Load result used by the next instruction         2 cycles after the load's
                                                 second EX cycle
Load result used by the instruction after next   1 cycle after the load's
                                                 second EX cycle
Taken branch, JAL, JALR                          4 cycles (resolved in EX,
                                                 acting a cycle later: the
                                                 instruction behind it in EX
                                                 and IF1 to ID dropped)
CSR instruction that writes                      waits in ID until EX, M1 and
                                                 M2 are empty
Dual MAC right behind a CSR write                1 cycle
ACLR, ACOMB, ARD                                 wait in ID until no dual MAC
                                                 is in EX, M1, M2, MUL or ACC
Byte or halfword store to X or Y RAM             3 cycles more than a word
                                                 store
Dual MAC behind a byte or halfword store         waits in ID until the cycle
                                                 of the store's merged write
Dual MAC right behind such a store               1 cycle more than another
                                                 instruction
Instruction right behind such a store that       waits, as a dual MAC, until
waits in ID for a rule of its own                the merged write: 1 cycle
                                                 more than another
                                                 instruction
Single-bit error in an instruction word          1 cycle (EX squashed, ID
                                                 decodes the corrected word),
                                                 after any ID wait that the
                                                 raw word's decode raised
Single-bit error in the old word of a byte or    none (the merge corrects
halfword store                                   it)
Single-bit error in a RAM word read by the core  1 cycle (every stage held),
                                                 also when both words of a
                                                 dual MAC have one; none
                                                 when a taken branch, JAL or
                                                 JALR behind the load has
                                                 left EX before that cycle,
                                                 because the fetch is not
                                                 held and the refetch covers
                                                 it
Single-bit error in one register-file operand    1 cycle
Single-bit errors in both operands               2 cycles
Core access that loses a RAM slot to APB         1 cycle per lost slot; a
                                                 forced scrub slot counts
                                                 alike, and a load, store
                                                 or dual MAC waits for both
                                                 X and Y grants
Load from an empty stream input                  until a word arrives, plus
                                                 1 cycle
Store to a full stream output                    until the word is taken,
                                                 plus 1 cycle
===============================================  ===========================

A CSR read that does not write (for example ``csrr rd, cycle``) does not wait,
and reads the counter in EX. A CSR write takes effect at the edge that ends
the instruction's last EX cycle, after any stall that holds it there. A dual
MAC waits in ID while a CSR write is in EX, because it chooses its addresses
there from the pointers as they stand. Every instruction that halts waits in
EX until M1 and M2 are empty, so that an uncorrectable word read by an older
instruction restarts the core first. The wait is decided without the branch
compare, so a branch to a target that is not a word address below 0x800 also
waits when it is not taken. A restart and a halt in the same cycle give the
restart. A register-file word is checked only when the instruction uses it
and no bypass supplies the value. Two back-to-back dual-MAC operations never
stall each other, so an unrolled tap loop issues one dual MAC per cycle.

Error stalls
~~~~~~~~~~~~

The syndrome of a RAM word ends in the error-flag registers beside it (none,
single with its syndrome, double) at the edge at which the word leaves its
checking stage, and at the same edge the word is copied into the held-word
register. A word that stays in its stage is checked again in the next cycle.
Decode, load alignment and the dual MAC use the raw word. Every pipeline
enable, the voted PC, the fault target, the error record, the write-back and
a sub-word store's merge act on the registered flags one cycle later, so no
syndrome reaches a pipeline enable in its own cycle.

A single-bit error in an instruction word is squashed and replayed. The
instruction entered EX raw, so in the next cycle EX is squashed with no side
effect, and ID decodes the held word with the flagged bit inverted, with its
own hazards, register read and bypass. The squash also cancels a request that
the raw instruction would place in the port registers at the end of its
first EX cycle. A raw dual MAC is treated like one that never entered EX:
its X and Y reads are discarded when they land, their flags are dropped, and
neither pointer steps or passes on a stepped value (review finding DR-28).
The flags of an instruction word act only if its instruction entered EX at
the edge that registered them. A word that a branch or a flush removed is
not replayed, written back or counted (review finding DR-27). A halt removes
nothing, so a word that enters EX behind a halting instruction is still
corrected, counted and written back before the core stops. A restart
in the replay cycle wins over the replay. The dual-MAC flag that the forced
scrub slot waits on is decoded from the word in ID.

A single-bit error in an X or Y word read by the core holds every stage for
one cycle. The word left M2 raw, so in that cycle WB takes the corrected,
aligned word instead of writing, and the dual MAC drops the product of the
raw operands and reloads the corrected operand. Both words of one dual MAC
are corrected in the same cycle.

Either correction is written back a slot later from the held word with the
flagged bit inverted, so the write-back needs no encoder. It is chosen into
the port registers in the stall cycle, which the held core leaves free of
its own requests, and the macro writes it at the end of the next cycle.

Instruction set
---------------

The core executes the RV32I base integer instruction set as the reference
documents give it ("RV32I instruction classes and encoding formats" and "RV32I
register model, arithmetic, logic, shift and compare"): LUI, AUIPC, JAL, JALR,
the six branches, LB, LH, LW, LBU, LHU, SB, SH, SW, the nine immediate and ten
register ALU operations, FENCE (no operation) and ECALL and EBREAK. It adds
the six Zicsr instructions on the CSRs of the interface specification, and
the custom-0 operations below. FENCE.I (Zifencei) is not implemented and is
an illegal instruction.

Every program address is a word address of the program RAM: the PC holds 9
bits, and a byte address is ``{PC, 2'b00}``. Execution starts at word 0 and
the PC wraps from 511 to 0. JAL and JALR link the next word address after the
wrap, so one at word 511 links 0.

ECALL, EBREAK, an illegal instruction, the target of a jump or taken branch
that is not a word address below 0x800, a misaligned load or store, and a load or store to
an unmapped address halt the core. A misaligned address gives cause 5 even
where it is also unmapped. The halting instruction has no effect, the
older instructions complete and the younger ones are discarded. STATUS then
holds the cause code, and EPC its word address. For cause 7, EPC holds the
word address of the instruction that read the uncorrectable word, and is not
defined when the scrubber found it. Halting is also how a program ends.

====  ======================================================
Code  Halt cause
====  ======================================================
0     none (running, stopped, or never started)
1     ECALL
2     EBREAK
3     illegal instruction, including a reserved custom-0 field
4     target of a jump or taken branch not a word address
      below 0x800
5     misaligned load or store
6     load or store to an unmapped address, or of a size the
      address does not support
7     second uncorrectable error before the first was cleared
====  ======================================================

Custom-0 operations
~~~~~~~~~~~~~~~~~~~

The four operations use opcode 0001011 (custom-0) in R-type layout. The
accumulator index ``a`` is in bits 21:20 (the low bits of the rs2 field). A
field shown as 0 must be 0, and an index of ``ACCUMULATORS`` or more is
illegal.

========  ==========  ========  =======  ======  =====  ==========
Name      31:25       24:22     21:20    19:15   14:12  11:7
========  ==========  ========  =======  ======  =====  ==========
DMAC      00000 S L   000       a        00000   000    00000
ACLR      000000 A    000       a        00000   001    00000
ACOMB     0000000     000       a        00000   010    00000
ARD       00000 P M   000       a        00000   011    rd
========  ==========  ========  =======  ======  =====  ==========

DMAC
    Reads the X word at X_PTR and the Y word at Y_PTR, then post-increments
    both pointers. MAC 0 forms ``X[15:0] * Y[15:0]`` and MAC 1 forms
    ``X[31:16] * Y[31:16]``, both signed. Each MAC then sets accumulator
    ``a`` to ``sat40(base + p)``, or ``sat40(base - p)`` if S is 1, where
    ``base`` is 0 if L is 1 and the accumulator otherwise.

ACLR
    Clears accumulator ``a`` of both MACs, or every accumulator if A is 1.

ACOMB
    Sets accumulator ``a`` of MAC 0 to ``sat40(acc0[a] + acc1[a])``. MAC 1
    is unchanged.

ARD
    Writes the read-out of accumulator ``a`` to register rd. With P = 0 the
    read-out of MAC M is sign-extended to 32 bits. With P = 1, rd is
    ``{ro(acc1[a]), ro(acc0[a])}`` and M must be 0.

ACLR, ACOMB and ARD read or write the accumulators in EX, after every earlier
dual MAC has left ACC. A dual MAC behind them reaches ACC later, so program
order holds for every accumulator.

Dual-MAC arithmetic
-------------------

Operands are Q15 and products Q30, held exactly in 32 bits (the largest,
-32768 x -32768, is 2\ :sup:`30`). Accumulators are 40-bit two's complement
(Q9.30).

``sat40(v)`` limits v to [-2\ :sup:`39`, 2\ :sup:`39` - 1]. Each DMAC, and each
ACOMB, saturates once, after its single add.

The read-out ``ro(acc)`` divides by 2\ :sup:`15`, rounds half to even and
saturates to 16 bits::

    q = floor(acc / 2^15)        r = acc - q * 2^15   (0 <= r < 2^15)
    if r > 2^14 or (r == 2^14 and q is odd): q = q + 1
    ro = min(max(q, -32768), 32767)

The reference model (model/oliveira_model.py) implements these formulas and
is the bench's source of expected values.

Address generators
------------------

Each AGU has a pointer, a signed step, a base and a length (X_PTR, X_STEP,
X_BASE, X_LEN and the Y set). A dual MAC takes the pointer as its word
address in ID, and replaces it in EX with::

    t = PTR + STEP                      (integers)
    if LEN != 0 and t >= BASE + LEN:  t = t - LEN
    if LEN != 0 and t <  BASE:        t = t + LEN
    PTR = t mod 512

With LEN = 0 the pointer moves linearly modulo 512. The wrap is exact when
``abs(STEP) <= LEN`` and the pointer lies in [BASE, BASE + LEN). A dual MAC that is
discarded by a branch before EX, or squashed in EX, leaves the pointers
unchanged, and one that requests a lost slot again increments them once.

FIR kernel and throughput
-------------------------

A dual MAC pairs lanes, so an output that starts at an odd sample needs its
sample pairs shifted by one (review finding DR-1). We fix the data layout:

* Coefficient buffer in Y RAM, K words for T = 2K taps: word k holds
  ``{h[T-2-2k], h[T-1-2k]}`` (high half, low half).
* Aligned sample buffer A in X RAM: word j holds ``{x[2j+1], x[2j]}``, the
  stream input word as it arrives.
* Shifted sample buffer B in X RAM: word j holds ``{x[2j], x[2j-1]}``, made
  from the new word and the previous one by two shifts and an OR.

For output n the oldest sample is s = n - T + 1. For odd n, s is even and the
K dual MACs read buffer A from word s/2. For even n they read buffer B from
word (s+1)/2. Both parities use the same coefficient words. Each sample buffer
is circular (X_BASE, X_LEN), and so is the coefficient buffer (Y_LEN = K), so
the Y pointer returns to the first coefficient word by itself after K dual
MACs.

The two sample buffers are interleaved in one circular X region: A[j] is X
word 2j and B[j] is X word 2j + 1, with X_BASE = 0, X_LEN = 2L (L a power of
two, at least K), X_STEP = 2, Y_BASE = 0, Y_LEN = K and Y_STEP = 1. Iteration
j takes the input word ``{x[2j+1], x[2j]}`` and produces y[2j] (from B) and
then y[2j+1] (from A), both starting at word index j + 1 - K. The stream
address base is in s0 (0x3800), the X RAM base in s4 (0x1000), j in s1, the
previous input word in s2, 2L - 1 in s3, L - 1 in s5 and the bracket sum in
s6::

    loop: lw   t0, 0(s0)             # input word, waits for the stream
          slli t1, s1, 3
          add  t1, t1, s4
          sw   t0, 0(t1)             # A[j]
          slli t2, t0, 16
          srli t3, s2, 16
          or   t2, t2, t3
          sw   t2, 4(t1)             # B[j]
          mv   s2, t0
          addi t4, s1, 1-K
          slli t4, t4, 1
          and  t4, t4, s3            # A start word
          ori  t5, t4, 1             # B start word
          csrw x_ptr, t5             # then, for t5 and again for t4:
          csrr a1, cycle
          dmac.l 0                   # K dual MACs
          dmac 0                     # ... K - 1 of these
          csrr a2, cycle
          acomb 0
          ard  a0, 0
          sw   a0, 4(s0)             # output sample
          sub  a3, a2, a1
          add  s6, s6, a3
          csrw x_ptr, t4             # second output, as above
          ...
          addi s1, s1, 1
          and  s1, s1, s5
          jal  x0, loop

The output word on the stream is the read-out sign-extended to 32 bits. With
the stall rules above, one iteration takes 2K + 32 instructions and 23 stall
cycles: 3 for each of the two CSR writes, 4 for the jump and for each ACOMB,
which waits for the last dual MAC to leave ACC, and 1 for each of the five
loads and stores. No load result is used before it is ready. The overhead
outside the K dual MACs is therefore 27.5 cycles per output, and the kernel
rate is ``2K x 1000 / ((K + 27.5) x 8.695)`` M MACs per second. The bench prints this
prediction beside the measured ``fir_kernel_mmacs``.

The stated throughput is measured on the tap loop alone. The bench brackets
each unrolled tap loop with two reads of the cycle counter and also times an
empty bracket (two reads back to back) in the same program. Two reads around
K dual MACs differ by K + 1 cycles, and an empty bracket by 1, so::

    fir_mmacs = T x outputs x 1000 / ((sum of bracketed cycles
                                       - outputs x empty bracket) x 8.695)

This is 230.0 for a tap loop with no stall (review finding DR-2).

SEC-DED code
------------

Every RAM word and register-file word is a 39-bit codeword: 32 data bits and
seven check bits. The code is a Hsiao code. Each data bit i has a 7-bit column
of weight 3, taken in increasing numeric order of the weight-3 values (7, 11,
13, 14, 19, 21, 22, 25, ... , 97, 98 for bits 0 to 31), and check bit j has
the column with only bit j set. Check bit j is the XOR of the data bits whose
column has bit j set:

=====  ======================================================
Check  Data bits
=====  ======================================================
c0     0 1 2 4 5 7 10 11 13 16 20 21 23 26 30
c1     0 1 3 4 6 8 10 12 14 17 20 22 24 27 31
c2     0 2 3 5 6 9 11 12 15 18 21 22 25 28
c3     1 2 3 7 8 9 13 14 15 19 23 24 25 29
c4     4 5 6 7 8 9 16 17 18 19 26 27 28 29
c5     10 11 12 13 14 15 16 17 18 19 30 31
c6     20 21 22 23 24 25 26 27 28 29 30 31
=====  ======================================================

The syndrome is the stored check bits XOR the check bits recomputed from the
stored data. A zero syndrome is a good word. A syndrome equal to one of the 39
columns is a single-bit error in that bit, which is inverted. Every other
syndrome (88 of 128) is uncorrectable. The all-zero word is a codeword, and
a cleared RAM or register file holds it.

Data bits 31:0 are stored in the 512x32 macro and check bits 6:0 in bits 6:0
of the 512x16 macro. Bits 15:7 of the 512x16 macro are never written (bit
mask low) and never used.

Memories and arbitration
------------------------

Each of the three RAMs (PRAM, XRAM, YRAM) is 512 words of 39 bits behind one
port. Its users are the core, APB, the scrubber, the corrected-word write-back
and the clear command. The slot at the end of each cycle is chosen in the
cycle before, in three voted copies (TMR), and goes to the first of:

1. the clear command, while it runs (the core is stopped then);
2. a write-back of the core's own read, chosen from the registered error
   flags in the stall cycle;
3. a byte or halfword store's merged write, and its reservation, which
   keeps the port from every user below from the cycle in which its read is
   chosen until its merged write is chosen;
4. an APB access;
5. the scrubber's forced slot, which waits while a core access is being
   replayed or a dual MAC is in ID or EX;
6. the core's access (a core access that loses to APB or to a forced slot is
   replayed in the next slot, with the pipeline held);
7. a queued APB or scrubber write-back;
8. a scrubber read.

A byte or halfword store to X or Y RAM reads the old word in its slot e. The
word is captured at the end of e + 1 and its flags are registered at the end
of e + 2. In e + 3 the merge and encode work from the registered flags (the
corrected old word is the side word with the flagged bit inverted), and the
macro writes the merged word in slot e + 4. The port is reserved from e to
e + 4, so no APB write can land between the read and the write, and EX holds
the next instruction while the port is reserved. A double-bit error in the
old word cancels the write and restarts the core. A core write-back may take
any of slots e + 1 to e + 4, and the merged write then waits for the next
slot. The store corrects
its own copy of the old word and writes last, so the order holds when both
reach the same word (review finding DR-29).

A dual MAC behind such a store waits in ID until the cycle of the store's
merged write, so its first slot follows the write and one APB access is the
most that can delay it after issue. Its operands then reach the operand
registers 3 cycles after issue, or 4 with one lost slot. An RTL assertion in
the dual-MAC unit checks the 4-cycle bound in every bench run.

A core write-back is dropped if a store, an APB write or the clear reaches
the same word in any slot from the read to the write-back, and the later
writer's data remains. A write requested in the cycle in which the write-back
is chosen loses the slot to it and lands afterwards. APB and scrubber
corrections are queued, one per RAM, go in an idle slot and are dropped by
the same rule. A correction that finds the queue full is dropped and
repaired on the scrubber's next pass.

Macro ports
~~~~~~~~~~~

Each of the six macros has its own port block beside its pins
(``g_ram[r].u_ram/u_macros/u_data_port`` and ``u_check_port``). Only the pin
voter lies between a port register and its pin, and only wire between an
A_DOUT pin and its capture flip-flop.

============================  ================================================
Pins                          Driven by
============================  ================================================
A_ADDR (9 bits), A_MEN,       three copies (``u_copy_a``, ``u_copy_b``,
A_WEN, A_REN                  ``u_copy_c``) and one 2-of-3 voter per pin
A_DIN, used bits              one flip-flop per pin (32 on the 512x32 macro,
                              7 on the 512x16)
A_DOUT, used bits             one capture flip-flop per pin (32 and 7)
A_BM                          tied: all ones on the 512x32 macro, 7'h7F in
                              bits 6:0 of the 512x16 macro and 0 above
A_DIN[15:7] of the 512x16     tied low
macro, BIST port
A_DLY                         tied high
============================  ================================================

Copy k takes the address of a fetch or a dual MAC from copy k of the voted PC
or AGU pointer (the PC's next state, or the pointer as the dual MAC ahead
leaves it), and every other address (load and store, APB, scrubber, clear,
write-back) from one shared source. The choice between the two is made in each
copy, so the copy keeps its next-state logic at the macro. Copy k takes A_MEN
and A_WEN from copy k of the RAM's slot choice (TMR), and both macros of a RAM
take the same three. A single address or enable flip-flop would read or
overwrite a valid word after one upset, with no syndrome, and so would a
single register that chooses a write (review finding DR-25). A data flip-flop
has no copies, because the code catches its upset at the next read. The copies
are loaded at every edge and never clock-gated, so an upset in one lasts one
cycle. They have no asynchronous reset. Each copy loads the idle request
through its data input while its copy is in reset, so the macro pins change
only at clock edges (review finding DR-30). While ``scan_en`` is 1, A_MEN is
held at 0 by one gate after its voter, so scan shift never writes a RAM
(review finding DR-31).

The copies of the 72 address and enable pins are placed at least 10 um
apart, and the TMR spacing report counts them with the voted registers. The
single voter at each pin is the one exception to the rule that each copy has
its own voter. FAULT.COPY inverts the port copies like every voted register,
and the comparison that sets STATUS.TMR_MISMATCH includes them. The port and
capture registers are placed at their macro's pins before global placement
and held there.

Protection and restart
----------------------

* A single-bit error read by the core stalls the pipeline one cycle, writes
  the corrected word back, counts in ERR_CCOUNT and pulses ``err_corrected``.
  The register file corrects the same way.
* A double-bit error read by the core, or by the scrubber, records ERR_ADDR,
  counts in ERR_UCOUNT, sets ``err_uncorrected`` and restarts the core. It
  acts in the cycle after the word left its checking stage. A load's register
  write and a dual MAC's accumulation are cancelled then, and every younger
  instruction is flushed. A double-bit error in a fetched word acts only if
  its instruction entered EX and was not flushed.
* A store, merged write or write-back that is in the port registers when a
  restart begins is written, and so is a write-back chosen in the restart's
  first cycle. The discarded instructions place no new request, and their
  words are discarded when they land. A dual MAC in EX in the cycle in which
  a restart or a cause-7 halt acts steps no pointer, and one that left EX
  earlier keeps its step. A stream load or store takes or gives its word in
  its second EX cycle, so one whose second EX cycle is that cycle takes or
  gives none.
* A restart discards every instruction in the pipeline, clears the register
  file and every accumulator to zero, and starts fetching at word 0. It
  pulses ``restart_event`` and sets STATUS.RESTARTED. The CSRs (AGU
  registers included), the RAM contents and the stream registers are kept.
* A double-bit error while ``err_uncorrected`` is still set halts the core
  with cause 7 instead, so a bad word cannot cause a restart loop.
* A double-bit error found by the scrubber while the core is stopped is
  recorded in the same way, but does not start the core.
* The scrubber skips the word in ERR_ADDR until that word is written again.
  ERR_ADDR.VALID clears two edges after the write, so the scrubber may skip
  the word once more in between.
  An APB read of a word with a double-bit error ends with PSLVERR and has no
  other effect.

The RAMs power up with random contents, of which about 69% read as
uncorrectable (review finding DR-3). The core and the scrubber therefore
leave reset stopped (CTRL.RUN = 0, CTRL.SCRUB_EN = 0). The start order is:
clear (CTRL.CLEAR, which writes the zero codeword to all three RAMs in
parallel in 512 cycles), load the program and data over APB, set SCRUB_EN,
set RUN.

Scrubber
~~~~~~~~

The scrubber keeps one voted pointer P (a word index). For each RAM it reads
word P in a cycle in which that port is idle, checks it, writes back a
single-bit correction in a later idle cycle, and marks the RAM done. When all
three RAMs are done, P advances (511 wraps to 0). A 16-bit counter counts the
cycles since P last advanced. When it reaches 65,535 the scrubber takes a
forced slot: in one cycle it reads word P in every RAM that is not done,
taking the port from the core, which replays. The forced slot waits while a
core access is being replayed and while a dual MAC is in ID or EX, so a tap
loop never loses a cycle to it (review findings DR-2 and DR-14). Note that the
core fetches in every cycle while it runs, so the program RAM is scrubbed
mostly in forced slots, one word each 65,536 cycles. Two RAMs that fail in one
scrubber cycle report the lower source.

TMR
~~~

The voted registers are the PC, the core state (run, halt, restart and clear
sequencing), every CSR, the scrub pointer, the registers of each RAM's slot
choice that can start, repeat or lose a macro write, the valid and head bits
of each word queue, the EX stage's access state and ID's replay bit. Each has
three copies (A, B and C), and each copy has its own voter and its own
next-state logic, which read the vote of the three copies and the shared
inputs. A flipped copy is therefore repaired at the next edge. Voted
registers are never clock-gated. Consumers outside the control block read
copy A's voter.

Each control copy also has two flip-flops of its own that are not voted. One
holds that the RAM word recorded in ERR_ADDR was written in the last cycle,
and the other holds the ERR_CCOUNT count event (a corrected error or a copy
mismatch). Every cycle reloads them from the vote and the shared inputs, so an
upset in one of them gives its copy one wrong next value, which the vote
repairs like an upset in the copy itself. They keep the address compare and
the count event out of the next-state paths at the cost of one cycle.
ERR_ADDR.VALID clears at the second edge after the write, and ERR_CCOUNT
counts at the edge that ends the ``err_corrected`` pulse. A write that matches
in the cycle in which a new error is recorded compared the old address, and is
dropped.

Each RAM unit chooses its slot in three copies (``g_ram[r].u_ram/u_copy_a`` to
``u_copy_c``). Copy k chooses from its own vote and loads A_MEN and A_WEN of
copy k of both macros' port registers, so an upset in one copy is outvoted at
the pins. The address and codeword multiplexers follow copy A. The copies hold
the control registers from which one upset could start, repeat or lose an
access, or change its answer:

=================================  ==========================================
Registers                          What one upset could do
=================================  ==========================================
``slot_write``                     a write-back of a word written in the same
                                   slot, whose drop it decides
``slot_core_write``                a store again after an APB write to its
                                   word, as the core finds its slot not had
``slot_store_read``,               the merged write of a byte or halfword
``pins_store``, ``fresh_store``,   store, with the store register's bytes
``side_store``, ``merge_pending``  over the side word
``side_double``                    a merged write over an uncorrectable word
``flag_single``                    a core write-back
``held_stale``                     a core write-back of a word written since
                                   it was read
``deferred_valid``                 a queued APB or scrubber write-back after
                                   a newer write
``apb_done``                       an APB write after the core's write of the
                                   next slot
``slot_apb_read``,                 an APB write made twice, or answered OKAY
``slot_apb_write``, ``pins_apb``,  and never made, and an uncorrectable APB
``fresh_apb``, ``side_apb``        read answered OKAY
``slot_scrub_read``,               a scrubber result for a word that was not
``pins_scrub``, ``fresh_scrub``,   read
``side_scrub``
``slot_core_read``,                a core word queued twice, lost or taken
``pins_core``, ``entry_valid``,    out of order, which in the program RAM
``head_at``                        runs an instruction (a store among them)
                                   twice or not at all
=================================  ==========================================

The core never writes the program RAM, so its copies keep no store or merge
registers and no upset can repeat a store or start a merged write there.

The address registers that travel with each word (``slot_addr``,
``pins_addr``, ``c_addr``, ``hold_addr``, ``held_addr``, ``side_addr`` and
``deferred_addr``) and its data registers are single. An upset in an address
register can send a core write-back, a merged write or a queued write-back to
another word, or misjudge whether a word was written since it was read.

The core's EX stage keeps the bits that form its X and Y requests in three
copies (``u_core/u_copy_a`` to ``u_copy_c``): ``ex_valid``, ``ex_store``,
``ex_sent``, ``ex_need_x``, ``ex_need_y``, ``ex_asked_x``, ``ex_asked_y`` and
the registered branch ``redirect_q``. One upset in them could turn a load
into a store, repeat a store, send it to the other RAM, or let the instruction
behind a taken branch store. The write request to slot copy k is the core's
request ANDed with copy k's vote of ``ex_store``. The same copies hold ID's
``replay`` bit, which makes ID decode the corrected word of a squashed
instruction, so one upset cannot run that instruction twice or skip it. The APB
request and its direction reach each RAM unit as the dispatch's three copies,
and every slot copy votes them.

Any disagreement between the copies of a voted register pulses
``err_corrected`` and sets STATUS.TMR_MISMATCH. The comparison is registered,
the port and slot copies' in each RAM unit, the access copies' in the core and
the control copies' in the control block, so the pulse starts two cycles after
the edge at which the copies disagree. The comparison is masked for two cycles
after reset release, because the three reset synchronizers may release a cycle
apart.

``core_rst_n`` enters through three synchronizers, one per copy, each placed
with its copy and resetting only that copy (review finding DR-7). The rest of
the core_clk domain resets synchronously from the vote of the three.
Registers whose contents a valid bit qualifies take no reset.

The stream port has a fourth synchronizer, placed beside it, that clears the
``smp_in_ready`` and ``smp_out_valid`` flip-flops asynchronously, so both
fall as soon as ``core_rst_n`` is asserted while the voted reset and its
fanout tree stay off the output paths. These flip-flops load the next empty
and full state of the stream registers ANDed with the voted reset, which makes
ready rise one cycle after the domain leaves reset. An upset in this
synchronizer holds ready and valid low for up to two cycles, and no word is
lost or taken twice.

The APB bridge and dispatch vote their state in the same way. Each of the
three handshake copies holds the APB state machine, ``apb_pready`` and the
request flip-flop in apb_clk, the core-side state machine, its abandoned flag
and the acknowledge flip-flop in core_clk, the synchronizers of request and
acknowledge, its own synchronizers of ``apb_rst_n`` and of the APB view of
``core_rst_n``, and its own holding copy of ``apb_pwrite``, loaded at capture.
Each of the three dispatch copies holds the RAM requests, the CSR access, the
clear wait, the error answer, and the direction and word address of the access
in flight, and takes the direction from the handshake copy of the same letter. The APB outputs and the dispatch's consumers
read copy A's voters. These copies are outside the comparison and FAULT.COPY,
so an upset in one of them is repaired without an ``err_corrected`` pulse.
The bridge's address and data holding registers, the dispatch's data
register, the response registers, ``apb_prdata`` and ``apb_pslverr`` carry the
one transfer in flight and are not voted. An upset in them can change that
transfer. In an address holding register before the core side takes the
request, it can also move the access to another word, and in ``resp_err_q``
or ``apb_pslverr`` it can answer an uncorrectable read with OKAY. The direction
is never single between ``apb_pwrite`` and a macro write enable, so one upset
cannot turn a read into a write.

Synthesis keeps the three copies, their voters and their synchronizers apart.
On the layout the control copies stand in interleaved vertical stripes (A, B
and C, 53.76 um wide with 12.48 um gaps), with each copy's voters and next-state
logic in its own stripe (review finding DR-6). A RAM's slot copies drive the
port copies of both its macros, so they stand in three blocks 12 um apart in
the column between the two macros, in the rows next to the pins. The access
copies stand in the same way in the column on the fetch side of the X RAM,
between the core's EX logic and the X and Y slot copies. Each set of blocks
takes as few rows as fit the column, and four at least, which keeps the
program RAM's blocks clear of the stripes. The TMR spacing report counts three
copies of every voted bit and of every macro port pin (Macro ports) in the
routed netlist, and measures every pair of copies and every pair of voters
at 10 um or more.

Fault injection
~~~~~~~~~~~~~~~

The FAULT CSR lets the bench reach the voters and the SEC-DED paths. A write
of a copy number (1 to 3) to FAULT.COPY makes that copy of every voted
register, the macro port copies included, take its inverted next value in the
next cycle. A write of a target to FAULT.TARGET XORs FAULT_MASK (data bits)
and FAULT.CHECK_MASK (check bits) into the next codeword written to that
target by any agent, after which the target returns to none. For a RAM the
mask enters the A_DIN register when the write is chosen, a cycle before the
macro writes. TARGET returns to none from a registered flag at the edge at
which the macro writes the masked word, so a second write chosen in the cycle
before that edge is not masked.

Clocks and resets
-----------------

========  ========  =========  =========================================
Clock     Period    Shift      Domain
========  ========  =========  =========================================
core_clk  8.695 ns  40 ns      core, RAMs, CSRs, passing bus, streams
apb_clk   20 ns     40 ns      APB target and its holding registers
========  ========  =========  =========================================

The clocks are asynchronous to each other. APB accesses cross into core_clk
with a four-phase request and acknowledge handshake, idle with both low. The
state machines on both sides, the request and acknowledge flip-flops and the
dispatch state behind them have three voted copies (TMR). Each copy of the
request and of the acknowledge has its own two-flop synchronizer in the other
domain, and each side acts on the vote of the three synchronizer outputs. One
upset therefore cannot start, repeat or complete an access, nor stall the
handshake. Address, write data and read data are held stable while they
cross.

Both resets are active low, asserted asynchronously and released through
synchronizers in their own domain, one for each voted copy. ``apb_prdata``
and ``apb_pslverr`` reset from the vote of the three ``apb_rst_n``
synchronizers. ``core_rst_n`` also reaches each handshake copy in apb_clk
through a synchronizer that asserts asynchronously, followed by two more
apb_clk flip-flops, and the APB state machine uses only the vote of the last
of these. It therefore never sees the asynchronous edge.

=============  ==============  ==============================================
Reset          Minimum length  Reason
=============  ==============  ==============================================
core_rst_n     200 ns          core synchronizers (3 core_clk), APB view of
                               the reset (4 apb_clk = 80 ns), handshake return
apb_rst_n      200 ns          APB synchronizer and holding registers
                               (3 apb_clk), with margin for 10 apb_clk
=============  ==============  ==============================================

The effect of each reset alone is given in the interface specification.

Modes and scan
~~~~~~~~~~~~~~

In the mode ``func`` both clocks run at their periods, and ``scan_en`` and
``test_mode`` are 0. In the mode ``shift`` both clocks run at 40 ns (25 MHz)
and ``scan_en`` and ``test_mode`` are 1, so the reset synchronizers are
bypassed and every clock gate is open.

Every flip-flop is scanned, the macro port and capture registers included.
Eight chains run by location, seven on core_clk and one on apb_clk
(``scan_in[7]`` to ``scan_out[7]``). No chain mixes clocks, and none ends on
a synchronizer's first stage. Clock gates
(sg13g2_slgcp_1 behind a wrapper, test enable on ``test_mode`` or
``scan_en``) gate the register-file words, the pipeline registers from EX to
WB, the stream input word, the dual-MAC operand, product and accumulator
registers, and the APB holding and response registers.

While ``test_mode`` or ``scan_en`` is 1, every gated register loads at each
edge of its clock, whatever its enable. Each register-file word then takes the
word on the write port, so x1 to x31 all hold the same value when the window
ends. The other gated registers then hold undefined values, so the following
are lost: an instruction that a stall holds in the window, the accumulators,
a word waiting in the stream input register and an APB transfer in flight.
APB must therefore stay idle in the window. Scan shift keeps the RAM
contents, because A_MEN is held at 0 while ``scan_en`` is 1 (Macro ports).

Floorplan
---------

The outline is a 3:2 rectangle, long side north-south, at 52% starting
utilization (synthesized cell area plus macro area over the core area). The
six macros take 3 x (416.64 + 236.8) x 191.34 = 375,087 um2. The SRAMs
obstruct Metal1 to Metal4 and Metal5 runs east-west, so no signal crosses a
macro north-south. Each RAM's 512x32 macro therefore lines the west edge and
its 512x16 macro the east edge at the same height, which leaves a central
column for every north-south net (review finding DR-9).

::

        north pins: clocks, resets, APB, error, restart, test
   +-------------+---------------+--------+
   | PRAM 512x32 |  APB, CSRs    | PRAM16 |   pins face south
   +-------------+---------------+--------+
   | fetch, decode, register file, execute, TMR control |
   +-------------+---------------+--------+
   | XRAM 512x32 |  load/store   | XRAM16 |   pins face south
   +-------------+---------------+--------+
   | MAC channel: X and Y word registers, SEC-DED,      |  pass_in (west)
   | AGUs, dual MAC, passing bus stages                 |  pass_out (east)
   +-------------+---------------+--------+
   | YRAM 512x32 |  streams,     | YRAM16 |   mirrored, pins face north
   |             |  scrubber     |        |
   +-------------+---------------+--------+
        south pins: sample streams

* XRAM and YRAM face each other across the MAC channel, so both read words
  reach the MAC through short wires. PRAM faces the fetch logic.
* The used bits 6:0 of each 512x16 macro lie at its west end, next to the
  column.
* The passing bus enters and leaves at the MAC channel's height, at equal
  heights on the west and east edges so that two copies placed side by side
  line up. Its first stage sits near the west edge and its second near the
  east edge.
* Macros keep a placement halo and sit on the manufacturing grid.

The outline, the macro positions, the halos and the channel heights are
derived in the floorplan notes (Floorplan and power grid) from the synthesis.

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit c27216f. Its synthesis gave 553,472 um2 of cells
once the floorplan stage had removed the synthesis buffers and added the tie
cells, and with the 375,088 um2 of macros the outline at 52% is:

=====  ======================  ==============
Box    Width x height (um)     Area (um2)
=====  ======================  ==============
core   1091.04 x 1636.74       1,785,749
die    1098.72 x 1644.30       1,806,625
=====  ======================  ==============

The floorplan stage holds this outline as fixed numbers, and the floorplan
check holds every run to it. From the freeze on, an RTL change needs a reason
from a report, a review finding or a failing test, and keeps the outline.

Three changes were made after the freeze. The AGU step loops (pointer, voter,
step, wrap and back to the pointer, in each of the three copies) were the
worst placed paths of run r11 at -1.081 ns, so each wrap test and candidate
pointer is now one carry-save sum of the inputs, formed side by side instead
of through three adders in a chain. A SAT miter of the old and new modules
in Yosys finds no input on which they differ (and finds one for a variant
with a carry bit wrong), and the change adds about 1,000 cells. The
synthesis then gives 564,043 um2 of cells, 52.59% of the frozen core
(run r12).

The sign-off of run r13 failed the 3.5 ns output budget on ``smp_in_ready``
by 0.300 ns and on ``smp_out_valid`` by 0.162 ns. Both paths started at copy
B's reset synchronizer and ran through its test-mode multiplexer, the fanout
tree of the voted reset, the vote and the AND gate that held each output low
in reset. Both outputs now come from flip-flops with their own synchronizer in
the stream port (see TMR above), so the timed path to the port is local. The
ready output rises one cycle later after a reset release, and the transfer
condition uses the registered outputs, which equal the register states in
operation.

The worst setup path of run r13 (-1.284 ns) ran inside copy C from a bit of
ERR_ADDR through the voter, the compare of the recorded word against the
write addresses of the three RAMs and the next-state select to
ERR_ADDR.VALID. Its gates each drove about 100 fF, because the copy's cells
are spread over its stripes. Each copy now registers the compare result and
clears VALID from it one cycle later, so the loop holds only the voter, the
next-state select and the flip-flop. The ERR_CCOUNT count event reached the
copies through the SEC-DED flags of the RAM word registers and the comparison
of the three copies, and is registered in the same way (see TMR above). The
other inputs of the error record (``ded_valid``, ``ded_addr`` and the RAM
write address and valid) already come from flip-flops and are unchanged.
Neither change keeps equivalence with the frozen netlist, because both change
the cycle timing. In run r14 the error-address loop
met its timing and both stream outputs met their 3.5 ns budget.

The RAM word path was changed after release 1.0. Run r14, the release run,
missed setup at the slow corner by 1.780 ns on 439 of 8,087 endpoints, and its
failing path groups shared one structure: a registered RAM word, its syndrome
and a decision in the same cycle. The corrected and side words reached A_DIN
of the 512x16 macros through the codeword multiplexer, the fault XOR and the
central column (-1.780 ns). The error address reached a macro enable
(-1.526 ns), an APB write reached the program RAM's check macro (-1.273 ns),
and the program RAM word's syndrome reached the fetch stall, the decode
copies, the voted PC and the fault target (-0.828 to -1.229 ns). The budget
of one cycle from a syndrome to every pipeline enable was wrong, and so was
the assumption that the macro inputs had time to spare once the macro clocks
lead. Runs r12 to r15 changed the floorplan, the clock tree and the
global-route margins, and none of them changed this structure. The macro
inputs are therefore registered beside the macros, the outputs captured
there, and the error flags act a cycle after the check (Pipeline, Error
stalls and Macro ports, review findings DR-22 to DR-26). The outline is kept.
The port and capture registers, the word queues and the held and side words
add about 1,000 flip-flops, and the synthesis of commit 2f107e8 gives
637,230 um2 of cells, 56.69% of the frozen core. The voted copies of the APB
state, of each RAM's write choice and of the EX access state (TMR) add about
19,000 um2, and the synthesis of run r25 gives 656,250 um2 of cells with the
tie cells, 57.75% of the frozen core. The check of every register-file word
where it is stored (Pipeline) adds about 40,000 um2, and the floorplan of
run r30 is at 60.01% of the frozen core. Three voted copies of the remaining
registers that choose a RAM access (TMR) add about 18,500 um2, and the
floorplan of run r37 is at 61.03% of the frozen core, which the floorplan
check holds to 61.1 +- 1%.

Power grid
----------

Metal1 follow-pin rails, Metal5 horizontal straps that cross the SRAMs'
Metal4 supply pins (VDD! and VDDARRAY! to VDD, VSS! to VSS), and TopMetal1
vertical straps over the whole core, which are the partition's supply pins.
TopMetal2 is left to the top, so the partition has no ring and no TopMetal2
shape. The 3% static drop per rail is shared between the levels: the
partition takes 2.0% and leaves 1.0% to the top's TopMetal2 grid.

Size
----

The planned size is 37,228 logic cells at synthesis and 53,267 placed cells,
the counts of run r21 below. The first estimate was 23,000 to 25,000 logic
cells at synthesis and about 31,000 placed cells after the clock tree and
repair. The count per unit at the first synthesis, and the value of
``ACCUMULATORS`` chosen from it, are recorded in runs/.

The design is larger than that estimate, at the lowest ``ACCUMULATORS`` (1),
without padding and with its whole function. Synthesis of 7fa0676 in run r21
gives 37,228 logic cells
(buffers, ties and macros aside) and 596,651 um2 of standard cells, counted
per unit by scripts/unit_cells.py from the synthesis statistics (``make
unit-cells``). These counts replace the estimate for the outline and the
bands. The voted control block is the largest excess (review finding DR-15):
each of the three copies takes 3,145 cells with its own voters, next-state
logic and AGU step. The RAM word path (see Macro ports) added
about 1,500 cells to the RAM wrappers against release 1.0's r13 count, for
the port registers, the word queues and their flags.

=============================  ======  ==========  ==========
Unit                           Cells   Flip-flops  Area (um2)
=============================  ======  ==========  ==========
Control and CSRs, 3 copies     9,435   741         123,141
Voters and shared control      1,329   7           17,435
RAM wrappers (3)               9,881   1,680       175,009
Register file                  3,892   1,209       101,891
ALU                            1,158   0           12,100
Fetch, decode, execute,        3,679   481         58,290
load/store, streams
Dual MAC                       6,757   217         77,496
APB interface                  657     193         14,976
Passing bus                    272     272         13,307
Scrubber                       157     31          2,826
Top level                      11      0           180
Total                          37,228  4,831       596,651
=============================  ======  ==========  ==========

The final database of r21 holds 53,267 placed cells, counted by kind from
their masters and instance names by scripts/cell_kinds.tcl (``make
cell-kinds``). The first three kinds are the 37,228 cells of the synthesis.
The floorplan
stage splits the synthesis's tie cells into one per tied pin, and 4,042 of
the 5,316 ties hold the RESET_B pin of a flip-flop without reset high,
because the library has no scan flip-flop without that pin. Sharing them
between nearby pins cut them to 1,849 in run r23, but also shared one tie
between bits of one SEC-DED word, so it was not kept.

=========================  ======
Kind                       Cells
=========================  ======
logic                      32,354
scan flip-flops            4,831
clock gates                43
clock tree buffers         1,774
hold buffers               389
repair buffers             7,386
tie cells                  5,316
antenna diodes             1,174
placed                     53,267
=========================  ======

Fillers (54,393 cells) and the six SRAM macros are not counted as placed.
The design has no tap cells.
