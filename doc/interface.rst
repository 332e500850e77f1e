OLIVEIRA-DSP interface specification
====================================

This document gives what is seen at the ports and in the registers of
OLIVEIRA-DSP: every port, the APB and core address maps, every CSR, the
order of requests that meet on one address or resource, and the effect of
each reset. The architecture behind it is in the OLIVEIRA-DSP
specification.

Ports
-----

All inputs are sampled, and all outputs driven, on the rising edge of the
named clock. Every output except the passing bus comes straight from a
flip-flop.

===================  =====  =====  ========  ===================================
Port                 Dir    Width  Clock     Function
===================  =====  =====  ========  ===================================
core_clk             in     1                core clock, 8.695 ns
core_rst_n           in     1                core reset, active low, asynchronous
                                             assertion
apb_clk              in     1                APB clock, 20 ns
apb_rst_n            in     1                APB reset, active low, asynchronous
                                             assertion
pass_in_data         in     128    core_clk  passing bus data, west edge
pass_in_ctrl         in     8      core_clk  passing bus control, west edge
pass_out_data        out    128    core_clk  pass_in_data two cycles later
pass_out_ctrl        out    8      core_clk  pass_in_ctrl two cycles later
smp_in_data          in     32     core_clk  sample input word
smp_in_valid         in     1      core_clk  sample input valid
smp_in_ready         out    1      core_clk  sample input ready
smp_out_data         out    32     core_clk  sample output word
smp_out_valid        out    1      core_clk  sample output valid
smp_out_ready        in     1      core_clk  sample output ready
apb_psel             in     1      apb_clk   APB select
apb_penable          in     1      apb_clk   APB enable
apb_pwrite           in     1      apb_clk   APB write
apb_paddr            in     14     apb_clk   APB byte address
apb_pwdata           in     32     apb_clk   APB write data
apb_prdata           out    32     apb_clk   APB read data
apb_pready           out    1      apb_clk   APB ready
apb_pslverr          out    1      apb_clk   APB error
err_corrected        out    1      core_clk  one-cycle pulse per cycle with a
                                             corrected error or a TMR mismatch
err_uncorrected      out    1      core_clk  set by an uncorrectable error, held
                                             until cleared over APB
restart_event        out    1      core_clk  one-cycle pulse when the core
                                             restarts from word 0
scan_en              in     1                scan shift enable, 0 in func
test_mode            in     1                test mode, 0 in func
scan_in              in     8                scan chain inputs (chain 7 on
                                             apb_clk, 0 to 6 on core_clk)
scan_out             out    8                scan chain outputs
===================  =====  =====  ========  ===================================

Port timing
~~~~~~~~~~~

The budgets count from the mean clock arrival at the partition's registers.
Every minimum delay is 0 ns, every input is driven by sg13g2_buf_4 and every
output is loaded with 15 fF.

=========================================  ========  ==========  ==========
Ports                                      Clock     Input       Output
=========================================  ========  ==========  ==========
pass_in_*, pass_out_*                      core_clk  4.3 ns      4.3 ns
smp_*                                      core_clk  3.5 ns      3.5 ns
err_corrected, err_uncorrected,            core_clk              4.8 ns
restart_event
apb_p*                                     apb_clk   9.0 ns      9.0 ns
scan_in[6:0], scan_out[6:0] (func)         core_clk  2.2 ns      2.2 ns
scan_in[7], scan_out[7] (func)             apb_clk   5.0 ns      5.0 ns
every port (shift, 40 ns clocks)           either    10.0 ns     10.0 ns
core_rst_n, apb_rst_n                      none      async
=========================================  ========  ==========  ==========

Passing bus
~~~~~~~~~~~

``pass_out_data`` and ``pass_out_ctrl`` equal ``pass_in_data`` and
``pass_in_ctrl`` of two core_clk edges earlier, in every cycle. The two stages
have no reset, so the bus keeps flowing through a core reset. After power-up
the output is unknown until two edges have passed.

Sample streams
~~~~~~~~~~~~~~

Both streams use valid and ready. A word is transferred at a rising edge of
core_clk at which both are 1.

* Input: the partition holds one word. ``smp_in_ready`` is 1 while that
  register is empty. A core load from STREAM_IN takes the word and empties
  the register. A load from an empty register stalls until a word arrives.
* Output: ``smp_out_valid`` is 1 while the output register is full. A core
  store to STREAM_OUT fills it. A store to a full register stalls until the
  word is taken. ``smp_out_data`` is stable while valid is 1 and ready is 0.
* While the core domain is in reset, ``smp_in_ready`` and ``smp_out_valid``
  are 0. They fall without waiting for a core_clk edge when ``core_rst_n`` is
  asserted, and a word that the neighbour drives in that state is not taken.
  Both registers are empty after the reset.
* After ``core_rst_n`` is released, ``smp_in_ready`` rises at the third
  rising edge of core_clk, one cycle after the core domain leaves reset, or at
  the fourth if a synchronizer resolves late. A word offered then is taken at
  the next edge. In test mode the synchronizers are bypassed and ready rises
  at the first edge.
* An upset in the stream port's reset synchronizer can hold both
  ``smp_in_ready`` and ``smp_out_valid`` low for up to two cycles. The word in
  the output register is then offered again, and no word is lost or taken
  twice.

Error and restart outputs
~~~~~~~~~~~~~~~~~~~~~~~~~

``err_corrected`` is high for one cycle after each cycle in which at least
one of these occurs: a single-bit error corrected in a word read by the core,
the scrubber or APB, a register-file correction, or a disagreement between
the copies of a voted register (the macro port copies included). A
disagreement pulses one cycle later than the other causes, because its
comparison is registered. An error in a RAM word counts in the cycle in which
its registered error flags act, the cycle after the word left its checking
stage, which is one cycle later than in release 1.0. An instruction word that
a branch or a flush removed before EX is not corrected and gives no pulse. ``err_uncorrected`` follows
STATUS.ERR_UNCORR. ``restart_event`` is high for one cycle when a restart
begins, in the cycle after the uncorrectable word left its checking stage.

APB
---

The target follows APB3 (the AMBA 3 APB protocol). Every transfer that reaches
the core domain holds ``apb_pready`` low until the core has acknowledged it
over the four-phase handshake, which takes about 2 apb_clk and 3 core_clk
cycles each way. Reads return the corrected 32-bit word. ``apb_prdata`` and
``apb_pslverr`` change only in a cycle in which ``apb_pready`` is high, or at
``apb_rst_n``, and ``apb_pslverr`` is 0 in every other cycle. A RAM read spends
two more core_clk cycles in the core domain than in release 1.0, one for the
macro's port registers and one for the registered error flags.

APB address map
~~~~~~~~~~~~~~~

===============  =====================  =========================================
Address          Target                 Notes
===============  =====================  =========================================
0x0000 - 0x07FF  PRAM word paddr[10:2]  read, write
0x1000 - 0x17FF  XRAM word paddr[10:2]  read, write
0x2000 - 0x27FF  YRAM word paddr[10:2]  read, write
0x3000 - 0x3047  CSR index paddr[6:2]   see the CSR map
all others       none                   PSLVERR, no effect
===============  =====================  =========================================

An address with paddr[1:0] not 0 ends with PSLVERR and has no effect. A write
to a read-only CSR or field is ignored without an error.

A transfer ends with PSLVERR and has no effect when:

* the core domain is in reset, or was in reset during the transfer (a
  transfer that a core reset cuts off may or may not have taken effect);
* it reads a RAM word with an uncorrectable error;
* it writes CTRL.CLEAR = 1 while CTRL.RUN is 1.

A write of CTRL.CLEAR = 1 holds ``apb_pready`` low until all 512 words of
all three RAMs have been cleared, so every later access finds the clear
finished.

Core address map
~~~~~~~~~~~~~~~~

Loads and stores use byte addresses. Bits 31:14 must be 0.

===============  ==========================  =====================================
Address          Target                      Access
===============  ==========================  =====================================
0x1000 - 0x17FF  XRAM                        LB, LBU, LH, LHU, LW, SB, SH, SW
0x2000 - 0x27FF  YRAM                        as XRAM
0x3800           STREAM_IN                   LW only
0x3804           STREAM_OUT                  SW only
0x3808           STREAM_STATUS               LW only: bit 0 input word present,
                                             bit 1 output register full
all others       none                        halt, cause 6
===============  ==========================  =====================================

The program RAM is reached only by fetch and by APB. A halfword access needs
address bit 0 at 0 and a word access bits 1:0 at 0, else the core halts with
cause 5. Byte and halfword loads sign- or zero-extend as RV32I gives.

CSR map
-------

Every CSR is a voted register. The core reaches CSR index i as CSR number
0x7C0 + i with the Zicsr instructions, and APB reaches it at 0x3000 + 4i.
CSR number 0xC00 (``cycle``) is a read-only alias of CYCLE. Any other CSR
number, and a Zicsr write to 0xC00, is an illegal instruction (cause 3).
A Zicsr write to a CSR that the Core column gives as read is ignored.
Every field resets to 0.

=====  ==========  ===========  ===========  ===================================
Index  Name        Core         APB          Contents
=====  ==========  ===========  ===========  ===================================
0      CTRL        read         read, write  run and scrub enables, clear
1      STATUS      read         read, W1C    halt cause, error and state bits
2      ERR_CCOUNT  read, write  read, write  corrected errors, 16 bits
3      ERR_UCOUNT  read, write  read, write  uncorrectable errors, 16 bits
4      ERR_ADDR    read         read         last uncorrectable error
5      CYCLE       read         read, write  core_clk cycle counter, 32 bits
6      FAULT       read, write  read, write  fault injection control
7      FAULT_MASK  read, write  read, write  data-bit mask for injection
8      X_PTR       read, write  read, write  X pointer, bits 8:0
9      X_STEP      read, write  read, write  X step, bits 9:0, signed
10     X_BASE      read, write  read, write  X base, bits 8:0
11     X_LEN       read, write  read, write  X length, bits 9:0 (0 = linear)
12     Y_PTR       read, write  read, write  Y pointer
13     Y_STEP      read, write  read, write  Y step
14     Y_BASE      read, write  read, write  Y base
15     Y_LEN       read, write  read, write  Y length
16     SCRUB_PTR   read         read         scrub pointer, bits 8:0
17     EPC         read         read         word address of the halting
                                             instruction, bits 8:0
=====  ==========  ===========  ===========  ===================================

Bits above a register's width read as 0 and are ignored on write.

CTRL
~~~~

=====  =========  ============================================================
Bit    Name       Function
=====  =========  ============================================================
0      RUN        Writing 1 while it is 0 starts the core from word 0 with the
                  register file and accumulators cleared, and clears
                  STATUS.HALT_CAUSE and EPC. Writing 0 stops the core: the
                  instructions in IF1 to EX are discarded and those past EX
                  complete, and a store whose write is already in the
                  macro's port registers is written. A halt sets RUN to 0.
1      SCRUB_EN   1 lets the scrubber run.
2      CLEAR      Writing 1 while RUN is 0 writes the zero codeword to every
                  word of the three RAMs and clears ERR_ADDR.VALID. Reads 1
                  while the clear runs (512 cycles). A write of CLEAR = 1
                  ignores the RUN bit of the same write and takes its
                  SCRUB_EN bit.
=====  =========  ============================================================

STATUS
~~~~~~

=====  ============  =========================================================
Bit    Name          Function
=====  ============  =========================================================
3:0    HALT_CAUSE    cause code of the last halt (see the specification)
4      RUNNING       1 while the core runs (read-only)
8      ERR_UNCORR    set by an uncorrectable error, drives err_uncorrected;
                     APB writes 1 to clear
9      TMR_MISMATCH  set by a disagreement between voted copies; W1C
10     RESTARTED     set when the core restarts after an error; W1C
11     CLEAR_BUSY    1 while the clear runs (read-only)
=====  ============  =========================================================

ERR_CCOUNT and ERR_UCOUNT
~~~~~~~~~~~~~~~~~~~~~~~~~

Each counts events up to 65,535 and then holds. ERR_CCOUNT counts the
cycles with a corrected single-bit error (core, scrubber, APB and register
file) or a TMR mismatch, one per cycle at most, so it equals the number of
``err_corrected`` pulses. Each count lands at the edge that ends its pulse.
ERR_UCOUNT counts the cycles with an uncorrectable error found by the core or
the scrubber, one per cycle at most, also while the core is stopped. A write sets the counter to the
written value, and wins over an increment at the same edge. In STATUS, a bit
that is set in the same cycle as its write-one-to-clear stays set.

ERR_ADDR
~~~~~~~~

======  =======  ============================================================
Bits    Name     Function
======  =======  ============================================================
8:0     WORD     word index, or register number for the register file
10:9    SOURCE   0 PRAM, 1 XRAM, 2 YRAM, 3 register file
16      VALID    set with each uncorrectable error. Cleared at the second
                 edge after that RAM word is next written by any agent, and
                 by CTRL.CLEAR. WORD and SOURCE keep their values when VALID
                 clears. A write at the edge that records a new error of
                 the same word clears VALID two edges later. A write one
                 edge before a record does not clear the new VALID, also
                 when it wrote the word recorded before
======  =======  ============================================================

FAULT and FAULT_MASK
~~~~~~~~~~~~~~~~~~~~

=======  ==========  ========================================================
Bits     Name        Function
=======  ==========  ========================================================
1:0      COPY        1, 2 or 3: in the next cycle copy A, B or C of every
                     voted register and of every macro port register takes
                     its inverted next value. The field returns to 0 in all
                     copies after that cycle.
4:2      TARGET      0 none, 1 PRAM, 2 XRAM, 3 YRAM, 4 register file. The next
                     codeword written to the target by any agent is XORed
                     with {CHECK_MASK, FAULT_MASK}, and TARGET returns to 0.
                     For a RAM the mask enters the macro's A_DIN register
                     when the write is chosen, a cycle before the macro
                     writes, and TARGET returns to 0 at the edge at which
                     the macro writes the masked word.
22:16    CHECK_MASK  check-bit mask for TARGET
=======  ==========  ========================================================

FAULT_MASK holds the 32 data-bit mask. An injection with COPY never changes
the voted value, only one copy for one cycle, and is seen as a TMR mismatch.
The port copies disagree in the same cycle as the other voted registers, so
one injection still gives one ``err_corrected`` pulse. A second RAM write to
the target chosen in the cycle before TARGET returns to 0 is not masked. A
write of FAULT wins over TARGET's return to 0 at the same edge, as a write
of a counter wins over its increment.

Requests that meet
------------------

Every RAM slot is chosen in the cycle before the macro samples it, so the
outcomes below are decided a cycle ahead. The priorities are given in the
specification (Memories and arbitration).

==============================================  ===============================
Case                                            Outcome
==============================================  ===============================
APB and the core request the same RAM slot      APB first; the core requests
                                                the next slot
APB write and core store to the same word in    APB's data is written first,
one slot                                        then the core's (the core's
                                                data remains)
Byte or halfword store and an APB access to     The store's reservation, from
the same RAM                                    its read to its write four
                                                slots later, is not
                                                interrupted; APB waits, and
                                                its write lands before or
                                                after the whole store
Byte or halfword store and a core write-back    The write-back takes a slot
in the same RAM                                 between the store's read and
                                                its merged write, which may
                                                then wait a slot; the
                                                store's data remains
Core read with a single-bit error, then a       The write-back is dropped if
store, an APB write or the clear to that word   the write reaches the word in
                                                any slot from the read to the
                                                write-back; the later writer's
                                                data remains
Write requested in the cycle in which a         The write-back goes first and
write-back to the same RAM is chosen            the write after it, so a
                                                writer of the same word keeps
                                                its data
Read of a word whose write-back is pending      A read before the write-back
                                                lands is corrected again,
                                                counted again and costs its
                                                own cycle; its write-back is
                                                dropped, because the first
                                                one reached the word after the
                                                read
Scrubber read with a single-bit error, then     The scrubber's write-back is
another write to that word                      dropped
Scrubber and any other user of the same RAM     The other user first; the
                                                scrubber waits for an idle
                                                slot. A forced slot goes
                                                after APB and before the core
Forced scrub slot and a core write-back in one  The write-back takes its RAM;
slot                                            the forced read of that RAM
                                                takes the next free slot
Two writes to the FAULT target chosen in        Only the first is masked
consecutive cycles
Core and APB write the same CSR in one cycle    APB's value remains
Core CSR write and an APB write to another      Both take effect
CSR in one cycle
Core and APB access the streams                 APB cannot reach the streams
Clear command and any other access              The core is stopped; APB waits
                                                until the clear ends (pready)
A double-bit error in the old word of a         The store is cancelled and the
byte or halfword store                          core restarts
Restart with a store or write-back in the       It is written; the discarded
port registers                                  instructions make no new
                                                request
Two uncorrectable errors in one cycle           One restart and one count;
                                                ERR_ADDR holds the core's (the
                                                X word before the Y word), else
                                                the scrubber's
==============================================  ===============================

Resets
------

=========================  ====================================================
Reset                      Effect
=========================  ====================================================
core_rst_n alone           The core domain resets: core stopped (RUN = 0,
                           SCRUB_EN = 0), every CSR 0, register file and
                           accumulators zero, streams empty with
                           smp_in_ready and smp_out_valid at 0, error outputs
                           0. The RAM contents are kept. A store or
                           write-back already in the macro's port registers
                           is written whole, because the port registers have
                           no asynchronous reset, and a write-back not yet
                           chosen is dropped. The passing bus keeps
                           flowing. APB transfers end with PSLVERR from the
                           apb_clk edge after the reset reaches the APB domain
                           (at most 4 apb_clk cycles after assertion) until
                           the handshake is idle again after release; a
                           transfer in flight may or may not take effect.
apb_rst_n alone            The APB target resets: apb_pready and apb_pslverr
                           0, prdata 0. A transfer in flight is abandoned and
                           may or may not take effect in the core. The core
                           runs on. The first transfer after release waits
                           (pready low) until the core side has returned the
                           handshake to idle.
both                       Both of the above.
=========================  ====================================================

The minimum length of each reset is 200 ns with both clocks running. An
access in the first apb_clk cycle after apb_rst_n is released is served
normally. After core_rst_n is released the streams are empty and
``smp_in_ready`` rises as the sample streams section gives. The first APB
transfer that starts after the APB domain sees the release is served
normally.

Scan
----

In the mode ``shift`` (``scan_en`` = ``test_mode`` = 1, both clocks at
40 ns) chain k runs from ``scan_in[k]`` to ``scan_out[k]``. Chain 7 holds the
apb_clk flip-flops and chains 0 to 6 the core_clk ones. In ``func``
``scan_en`` and ``test_mode`` are 0, ``scan_in`` is ignored and ``scan_out``
carries no meaning.

While ``test_mode`` is 1 with the clocks running, the register file, the
accumulators and the stream input word do not keep their contents, and APB
must be idle. Scan shift writes no RAM word, because every macro's A_MEN is
held at 0 while ``scan_en`` is 1, but a capture cycle with ``scan_en`` at 0
may write one, so the RAMs are loaded again after a scan test. The
specification gives what each register holds then (Modes and scan).

While ``scan_en`` is 1 every flip-flop shifts, so the outputs carry no
meaning, the reset values included. A ``scan_en`` window in ``func`` must
therefore end under both resets, asserted before ``scan_en`` falls and held
for their minimum lengths. The RAMs keep their contents through it when
``scan_in`` is 0 for at least the longest chain before ``scan_en`` falls,
because every port register then holds 0.
