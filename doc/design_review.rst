Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone. Each finding gives a case that
fails, worked through the plan step by step. DR-1 to DR-15 come from the
first round. DR-16 to DR-21 come from a second round of cases read from the
plan, with nothing run. DR-22 to DR-26 come from the review of the change to
the RAM word path after release 1.0, which read the requirements, the amended
plan, the specification and the path groups of the release run. DR-27 to
DR-31 come from a third round, read from the amended specification against
the requirements with nothing run. It looked for ordering faults at limits,
errors and mode changes, took the cases in order of how often they occur, and
stopped at five serious findings. The other cases it worked follow the
specification's rules without a fault:

* a corrected fetch in the cycle of an APB win;
* a read of, or an APB write or core store to, a word whose write-back is
  pending;
* a double-bit error during a pending write-back;
* a restart or an APB reset with a write-back in flight;
* a forced scrub slot beside a write-back.

DR-32 to DR-37 are cases found by simulation and reading of the changed
design after run r21, each shown failing before its fix by a test that now
passes. The fix of a seventh such case, a single register that chose a RAM
write, extends DR-25.

The table keeps the result.

"Covered by" names the runs that show the case: a bench run (``+test=NAME``),
a sign-off check by its name, or an own check by its make target. For DR-1 to
DR-21 the final design is release 1.0 (commit b38ff24) with the layout of run
r14, and a row is met when its covering runs passed there. The change to the
RAM word path replaced the fixes of DR-16 (the hold register) and DR-17 (three
port edges), and the specification gives the present rules. DR-22 to DR-31
concern the changed design and stay open until their covering runs pass on
it. A row whose covering run fails on the final design, or was not run on it,
is marked open.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - DR-1
     - Two samples share an X word, so every second FIR output pairs samples
       from different words. A zero-padded second coefficient set gives
       226 M/s for 64 taps.
     - serious
     - The specification fixes the data layout: aligned and shifted sample
       buffers, one coefficient set, K operations for either parity.
     - ``workload``, bit-exact on outputs of both parities. Passed in r14.
   * - DR-2
     - Two counter reads around K dual MACs differ by K + 1, so the figure
       stays below 230 for any stall-free loop. Forced scrub slots at
       different cycles in three RAMs cost more than the margin.
     - serious
     - The figure subtracts an empty bracket from the same program and counts
       real taps only. All forced slots are taken in one cycle, never with a
       dual MAC in ID or EX.
     - ``workload``, whose ``FIGURE fir_mmacs`` the sign-off check ``goals``
       holds to the locked 230.0. Passed in r14 at 230.0.
   * - DR-3
     - Random power-up contents (69% uncorrectable) restart and then halt the
       core before the host can load anything.
     - serious
     - Core and scrubber leave reset stopped. A clear command writes the zero
       codeword to all RAMs in 512 cycles. The register file is cleared after
       reset and each restart. A fetched word's error acts only in EX. The
       scrubber skips the recorded bad word. Start order: clear, load, scrub,
       run.
     - ``powerup``; sign-off ``gatesim`` (every bench run on the synthesized
       and final netlists, from three random starts and from all ones); own
       check ``check-reset-x`` (four-state reset in Icarus). All passed in
       r14.
   * - DR-4
     - A byte or halfword store through the bit mask leaves a word whose
       check bits no longer match, and a read-merge-write can collide with a
       later access or an APB write.
     - serious
     - Sub-word stores read, correct, merge, encode and write while holding
       the port (three edges since DR-17), and cancel on a double-bit error.
       The interface specification gives the order against APB and the
       scrubber.
     - ``subword``. Passed in r14.
   * - DR-5
     - A toggle handshake has no idle state, so one upset shifts every later
       APB read by one. Reset and toggle cross separately, so a transfer can
       end without PSLVERR during a core reset.
     - serious
     - Four-phase handshake idle at both low. The core reset reaches the APB
       domain through a synchronizer that asserts asynchronously. A transfer
       cut off by a core reset is documented as possibly done.
     - ``resets``. Passed in r14.
   * - DR-6
     - With only the flip-flops in stripes, the three voters and next-state
       cones of one bit cluster together, and one strike upsets two copies.
     - serious
     - Each copy's voter and next-state logic sit in that copy's stripe. The
       spacing report measures voters as well as copies.
     - Own check ``check-tmr`` on the routed database, which measures every
       cell of each copy, voters included. Passed in r14 (closest pair
       12.96 um).
   * - DR-7
     - One reset synchronizer serving all copies clears every copy on a
       single upset, so the core restarts without ``restart_event``.
     - serious
     - Three synchronizers, one per copy, each resetting only its copy. The
       rest of the domain resets from their vote. The mismatch flag is masked
       for two cycles after release.
     - ``resets``; own check ``check-tmr``, which measures each copy's reset
       synchronizer with its copy; sign-off ``crossings``. All passed in r14.
   * - DR-8
     - Instruction syndrome, rs correction, 31:1 read mux, register syndrome
       and stall tree in ID add up to about 8.3 ns against 8.445 ns.
     - serious
     - The register file is read with the raw rs fields. Since the
       instruction's own correction left the decode path (decode reads the
       raw word and the register is reloaded at the stall edge), every
       register word is checked where it is stored, each read takes the
       word's flags, which are registered for EX, and the stall acts in EX.
     - Sign-off ``slack``, setup at the slow corner. Open: in r14, 439
       endpoints miss, among them 29 register-file word bits and 40 rs-copy
       bits (r13 had 335 and 40 among 910, r07 711 and 40 among 1,883).
   * - DR-9
     - With all six macros on the west edge, every north-south net detours
       through one east column, up to 1.4 mm.
     - serious
     - 512x32 macros on the west edge, 512x16 macros on the east edge, a
       central column of about 330 um, used check bits at the west end of
       each 512x16 macro.
     - Global-route overflow and sign-off ``routing``, both clean in r14
       (run r03 overflowed by 37,150 on fanout trees built without regard to
       place). Routed timing, under sign-off ``slack``, is open: the writes
       into the check macros across the central column are r14's worst
       paths (-1.780 ns).
   * - DR-10
     - The cell ceiling of 62,000 reads as relaxing the 31,000-cell target.
     - minor (rated serious by its reviewer)
     - Not changed. The planned size is an estimate that the sizing parameter
       is set against. The ceiling guards against runaway synthesis.
     - Sign-off ``size``. Passed in r14 with 34,602 logic cells at synthesis,
       and the layout holds 48,932 placed cells.
   * - DR-11
     - ECALL, EBREAK, illegal instructions and misaligned addresses have no
       outcome.
     - minor
     - Each halts the core with a cause code in STATUS, which also ends a
       program.
     - ``isa``. Passed in r14.
   * - DR-12
     - Single-bit errors in both operands need two write-backs through one
       write port.
     - minor
     - The pipeline stalls two cycles.
     - ``ecc``. Passed in r14.
   * - DR-13
     - A core reset alone stops the passing bus, which has no ready.
     - minor
     - The two bus stages have no reset.
     - ``resets``, with the bus checked every cycle in every bench run.
       Passed in r14.
   * - DR-14
     - APB takes XRAM in one cycle and a forced scrub slot takes YRAM in the
       next, so a dual MAC replays twice and a load takes five cycles.
     - minor
     - A forced slot waits while a replay is pending, and all RAMs take it in
       one cycle.
     - The RTL assertion on load-to-operand latency, active in every bench
       run; ``apbrace``; ``scrub`` (a tap loop longer than the forced-slot
       interval). Passed in r14.
   * - DR-15
     - About 200 voted bits with three voters each need at least 3,000 cells
       against 2,500 planned.
     - minor
     - The estimate is raised, and the count at first synthesis sets
       ``ACCUMULATORS``. The first synthesis confirms the finding and goes
       further: the voted control block alone takes about 9,000 cells, and
       the design 42,603 against the planned 31,000, so ``ACCUMULATORS`` is
       1. After the tree, repair and routing the partition holds 46,967
       placed cells (run r06), within the 62,000 ceiling.
     - The count per unit at first synthesis (run r01); sign-off ``size``,
       passed in r14 with 34,602 logic cells.
   * - DR-16
     - An error stall freezes the word register while the next dual MAC's
       word is on A_DOUT. APB or the scrubber then reads through the idle
       port and replaces that operand with a valid foreign word.
     - serious
     - A hold register at the macro pins captures the word in flight when a
       stall freezes the word register, and the held word moves into the
       word register when the stage advances.
     - ``apbrace``. Passed in r14.
   * - DR-17
     - A sub-word store needs three port cycles (read, register and merge,
       write). With two reserved, an APB write can land in the gap and its
       bytes are then overwritten by the merged old word.
     - serious
     - The store holds the port for three consecutive edges against APB, the
       scrubber and the core, and stalls the pipeline two cycles.
     - ``subword``. Passed in r14.
   * - DR-18
     - The core reset, asserted asynchronously into the APB domain, changes
       inside the setup window of the APB flip-flops, so PREADY and PSLVERR
       can disagree or the bus hangs.
     - serious
     - The reset status passes two more apb_clk flip-flops, and only their
       output is used by the APB logic. The minimum core reset covers them.
     - ``resets``; sign-off ``crossings``. Both passed in r14.
   * - DR-19
     - The host writes the clear command and then loads a coefficient, which
       the still-running clear later overwrites with zero.
     - serious
     - The clear command's transfer holds PREADY low until all words are
       cleared, and the interface specification says so.
     - ``powerup``. Passed in r14.
   * - DR-20
     - An upset on the last flip-flop of the request synchronizer repeats the
       last APB write with good check bits, and one on the acknowledge side
       ends a read early.
     - serious
     - Request and acknowledge flip-flops and their synchronizers are
       triplicated and spaced like the other voted registers, and each side
       acts on the vote.
     - ``resets``; own check ``check-tmr``, which counts the handshake
       copies among the voted bits. Both passed in r14. Own check
       ``check-upset-apb``, which strikes one copy of either state machine,
       the abandoned flag, ``apb_pready``, the APB views of both resets and
       each dispatch register between two edges, not yet in a numbered run.
   * - DR-21
     - A byte store followed by an APB access delays a dual MAC by two
       cycles, so its operands arrive 5 cycles after issue.
     - minor
     - A dual MAC waits in ID until an earlier sub-word store has released
       its port, so only one APB access can follow issue.
     - The RTL assertion on load-to-operand latency; ``subword``. Passed in
       r14.
   * - DR-22
     - ``sw t0, 0(t1)`` in EX with bit 4 of t1's stored word flipped. The
       address enters the X port registers at the end of EX from the raw word,
       and a stall from flags registered a cycle later comes too late, so the
       macro writes a valid codeword four words too high.
     - serious
     - The register file keeps its check and its stall in EX in the same
       cycle, inside the core, and that stall also cancels the request
       entering the port registers. No RAM request, branch, CSR write or AGU
       step commits from an unchecked register word.
     - the ``regfile_store_base`` test of ``+test=wordpath``, a flipped address bit in a store's base
       register, checked against the model's memory image. Open, not yet run.
   * - DR-23
     - An X word with an error. Its syndrome needs the check bits from across
       the central column and then selects the write-back into the port
       registers of both macros, which is the failing structure of release 1.0
       again. A byte store's correction, merge and encode sit on the same
       path.
     - serious
     - The syndrome ends in the error-flag registers alone. A held-word
       register keeps the word, and the registered flags place the write-back
       (the held word with the flagged bit inverted) and the byte-store merge
       in the next slot.
     - the ``ram_word_flags`` test of ``+test=wordpath``; the path groups of the first routed run after
       the change, under sign-off ``slack``. Open, not yet run.
   * - DR-24
     - With the AGU address still formed in EX, it reaches the pins one edge
       later, so the operands load 4 cycles after issue, and 5 when APB wins
       the slot, against the requirements' bound of 4.
     - serious
     - A dual MAC's X and Y addresses are chosen in ID from each AGU copy's
       pointer, so the macros still sample them at the end of EX. Integer
       loads and stores take one more cycle, given in the stall table.
     - The RTL assertion on load-to-operand latency in every bench run;
       ``workload``'s ``FIGURE fir_mmacs`` at 230.0. Open, not yet run.
   * - DR-25
     - A single flip-flop at a macro's address or write enable is an unvoted
       copy of voted state. An upset in bit 3 of the program RAM's address
       register fetches word 72 for word 64, a valid codeword, with no
       syndrome and no error output. An upset in A_WEN overwrites a word with
       a valid codeword.
     - serious
     - The address and enable pins of all six macros (72 pins) take three
       copies each, loaded from the three copies' own next state, with one
       voter at the pin, spaced and counted like every voted bit. The single
       pin voter is the one exception to the voter rule. The enables of copy
       k come from copy k of the RAM's slot choice, whose registers that can
       start, repeat or lose an access are voted: the core write-back's flag
       and held stale bit, the queued write-back's valid bit, a store's slot,
       a byte store's read, side word and merge state, the APB completion,
       the slot's write bit, the marks that follow each APB, scrubber and
       core read from the slot to the side register or the queue, and the
       word queue's valid and head bits. The EX stage's valid, store and
       access bits, the registered branch and ID's replay bit are voted in
       the core. The APB request, direction and word address come from the
       dispatch's three copies, each of which loads the direction from its
       own holding copy in the APB bridge, and each slot copy votes the
       request and direction (specification, TMR).
     - the ``port_copy_fault`` test of ``+test=wordpath``, which inverts one copy of the port
       registers through FAULT.COPY; own check ``check-upset-ram``, which
       sets one copy of a queued write-back, a core write-back flag, a byte
       store's side word, the APB request and the core's store request
       between two edges and finds no write; own check
       ``check-upset-residual``, which strikes one copy of the bridge's
       holding direction between capture and take, the dispatch's direction
       and word address, the X RAM's APB marks, the program RAM's queue
       valid, head and fetched-word bits and the core's replay bit in 22
       cases and finds no access lost, repeated or wrongly answered, while
       ``check-upset-residual-bad`` shows 17 of them fail with two copies
       struck; own check ``check-tmr`` on the routed layout. Open: not yet
       run on a routed layout. The address registers that travel with each
       RAM word, the APB bridge's address and data holding registers and its
       response registers stay single (specification, TMR).
   * - DR-26
     - The corrected planned size reads as relaxing the requirements' 31,000
       placed cells.
     - minor
     - Not adopted: the requirements give that figure as an estimate, the
       design holds its whole function with ``ACCUMULATORS`` at 1, and the
       size is corrected to the measured count without padding or cutting.
       Adopted: the unit counts are named with their run, and the constant
       macro pins (A_BM, A_DLY, the BIST port) stay tied instead of
       registered.
     - The specification's Size table at the final run, with the placed cells
       by kind. Open until that run.
   * - DR-27
     - ``jal x0, loop`` in EX in cycle c and the word after it (here
       ``sw a0, 4(s0)``) in ID with a single-bit error. At the end of c the
       jump flushes ID, and the same edge registers the word's flags and its
       held copy. In c + 1 the flags act, EX (now empty) is squashed and ID
       decodes the held word with the bit inverted. The flushed store enters
       EX at the end of c + 1 and writes the stream output on the wrong path,
       once in every iteration of the loop.
     - serious
     - The flags of an instruction word act only if its instruction entered
       EX at the edge that registered them, as for a double-bit error. A word
       that a branch or a flush removed is not replayed, written back or
       counted, and a restart in the replay cycle wins over the replay.
     - the ``fetch_fix_flush`` test of ``+test=wordpath``: single-bit errors planted in the words after
       a taken branch, a jump and a halting instruction, checked against the
       model's memory image and stream output. Open, not yet run.
   * - DR-28
     - A single-bit error in the word of a ``dmac 0`` in an unrolled tap loop
       (X_STEP 2, Y_STEP 1). In c the raw word decodes as a dual MAC in ID,
       chooses X[p] and Y[q] for the next slot and enters EX. In c + 1 EX is
       squashed, so neither pointer steps, and the corrected word in ID
       chooses X[p] and Y[q] again. Both reads land in the queues and nothing discards the first.
       The corrected dual MAC takes the squashed read's words in M2, the next
       one takes X[p] and Y[q] instead of X[p + 2] and Y[q + 1], and every
       later product uses its predecessor's operands, with no error reported.
       The extra word then stays queued for the next read of that RAM.
     - serious
     - The squash treats a raw dual MAC like one that never entered EX: its
       X and Y reads are discarded when they land, their flags are dropped,
       and neither pointer steps or passes on a stepped value. The squash
       also cancels a request that a raw load or store places at the end of
       its first EX cycle.
     - the ``fetch_fix_dmac`` test of ``+test=wordpath``: single-bit errors planted in dual-MAC words
       of the FIR tap loop, with outputs bit-exact against the model and a
       load of X and Y RAM after the loop. Open, not yet run.
   * - DR-29
     - ``lw t0, 0(a0)`` with a single-bit error in X word a, then
       ``sb t1, 4(a0)``. The load's slot is s, its word is captured at the
       end of s + 1 and leaves M2 at the end of s + 2 with its flags. The
       store's first EX cycle is s + 1 and its read slot s + 2, so XRAM is
       reserved for slots s + 2 to s + 6. In s + 3 the write-back is chosen
       for slot s + 4, which the reservation holds at a higher priority, and
       no later slot is given to it. At the end of s + 4 the flag registers
       take the store's old word. The corrected word is never written back,
       and a write-back that waited would invert the store's flagged bit
       position in word a.
     - serious
     - A core write-back may take a reserved slot in which the store neither
       reads nor writes (the three slots between its read and its merged
       write). The store corrects its own copy of the old word and writes
       last, so the order holds when both reach one word.
     - the ``writeback_reserved`` test of ``+test=wordpath``: a load and a dual MAC with a planted
       single-bit error, each followed by SB and SH to the same word and to
       another word of that RAM, with the memory image and ERR_CCOUNT
       checked after an APB read of each word. Open, not yet run.
   * - DR-30
     - A ``sw`` to X word 5 is in the port registers for the slot that ends at
       edge E, and ``core_rst_n`` falls 0.2 ns before E. Each copy of the port
       registers resets with its copy's synchronizer, which asserts
       asynchronously, so A_MEN and A_WEN fall inside the macro's setup time
       before E. The macro's write at E is then undefined, and word 5 can hold
       any mix of old and new bits, an uncorrectable word or a valid word
       that no agent wrote, although a core reset keeps the RAM contents.
     - serious
     - The port registers have no asynchronous reset. Each copy loads the
       idle request through its data input while its copy is in reset, so
       the macro pins change only at clock edges and a write already in the
       port registers is written whole.
     - Not covered by a test. The bench cannot see the macro pins between
       clock edges, and a test of a reset in a write slot needs that view.
       The RTL shows the fix (the port copies take no reset pin). Open.
   * - DR-31
     - In ``shift`` the port copies are in the scan chains. At every shift
       edge the three copies of A_MEN and A_WEN at each macro take shifted
       bits, and the voters pass a 1 where two copies hold one. The macros
       are clocked in shift, so about one edge in four writes the shifted
       A_DIN bits into the word on A_ADDR, and most such words are
       uncorrectable. The interface specification lists what test mode loses
       (register file, accumulators, stream input word) and leaves out the
       RAMs, so a host that keeps its program across a scan window meets
       restarts or wrong results.
     - serious
     - A_MEN of every macro is held at 0 while ``scan_en`` is 1, by one
       gate after the pin voter. ``scan_en`` is constant in each mode, so
       the gate lies on no timed path of ``func``. Gating on ``test_mode``
       instead would also stop the fetch of a program that runs in test
       mode (the ``resets`` run), so the capture cycles of a scan test may
       still write a word, and the RAMs are reloaded after a scan test.
     - Not covered by a test. The case needs a shift window on the
       scan-stitched netlist, which the bench does not drive. Open.
   * - DR-32
     - ``lw x9, 32(x31)`` of an uncorrectable X word, and ``sw x9, 2012(x30)``
       right behind it. The store's first EX cycle is the cycle in which the
       load's registered flags act, and EX is cleared only at its end, so
       the store's request enters the port registers and Y word 503 takes
       the raw word with fresh check bits. The same for stores up to two
       instructions behind, a byte store behind a failed merge, stream
       accesses, register corrections, and a dual MAC that steps both
       pointers although it is flushed.
     - serious
     - The registered double-bit flags gate everything that EX does in the
       cycle in which they act (``ex_live``): no request, pointer step,
       correction or halt. Requests placed earlier still complete
       (specification, Protection and restart).
     - the ``younger_request`` test of ``+test=wordpath``, each case run to
       the restart and to the cause-7 halt. Open until a routed layout of the current tree is signed off.
   * - DR-33
     - ``lw x9, 32(x31)`` of an uncorrectable word with ``ecall`` right
       behind it. The flags act a cycle after the word leaves M2, but the
       ECALL waited only while M1 or M2 was occupied, and address and target
       halts did not wait at all. The halt stops the core first, the error
       then finds RUN at 0, and the restart is lost: STATUS 0x101 instead of
       the restart and the cause-7 halt of the second run.
     - serious
     - Every halting instruction waits in EX while M1 or M2 is occupied, and
       the halt falls with the flags' gating, so the restart comes first. A
       branch to a bad target waits even when it is not taken, which keeps
       the branch compare out of the EX enable (specification, Stalls and
       bypasses).
     - the ``younger_halt`` test of ``+test=wordpath`` (ECALL, EBREAK, an
       illegal word, jumps and branches with zero to two instructions
       between, misaligned and unmapped accesses, behind a load and behind a
       dual MAC). Open until a routed layout of the current tree is signed off.
   * - DR-34
     - ``beq x0, x0, 8`` followed by ``csrw x_step, x0``, which waits in ID.
       The program RAM's queue fills meanwhile, and in the redirect cycle the
       fetch still counts the queued words that the same edge discards, so
       the target is fetched a cycle late: 5 cycles for a taken branch where
       the stall table gives 4.
     - minor
     - The fetch ignores the counted words in a flush cycle.
     - the stall-cost cases of ``+test=isa`` (branches, JAL and JALR with a
       waiting instruction behind them or at the target, and a loop). Open
       until a routed layout of the current tree is signed off.
   * - DR-35
     - ``lbu a0, 6(x31); add a0, t1, t2; add t1, t2, a0``. The third
       instruction reads the ADD's a0, yet waited for the load's, one cycle
       more than the stall table gives.
     - minor
     - The load-use wait on the load two ahead is dropped when the
       instruction in EX writes the same register.
     - the stall-cost cases of ``+test=isa`` (ALU, LUI, ARD and CSR reads
       as the overwriting instruction; ALU, store and branch readers; an
       ALU and a CSR result read by the instruction after next). Open
       until a routed layout of the current tree is signed off.
   * - DR-36
     - One upset sets the APB bridge's single ``apb_state`` to its wait
       state while APB is idle: the request rises, the core side repeats the
       last write, and ``apb_pready`` pulses with ``apb_psel`` low. An upset
       of ``core_state`` hangs APB until ``core_rst_n``, and one of the
       dispatch's RAM or CSR request repeats the last access. The request and
       acknowledge copies were loaded from one next state.
     - serious
     - The state on both sides of the handshake and the dispatch state
       behind it take three voted copies, each with its own synchronizers
       and reset synchronizers (specification, Clocks and resets).
     - own check ``check-upset-apb``, which strikes one copy of each such
       register between two edges; own check ``check-tmr`` on the routed
       layout. Open until a routed layout of the current tree is signed off.
   * - DR-37
     - The hand-off abstract obstructs Metal1 to Metal5 only. About 35 um of
       every 37.8 um of TopMetal1 is open between the supply straps, so a
       top-level router may use it over a copy, against the requirements,
       which leave only TopMetal2 to the top.
     - serious
     - The abstract covers TopMetal1 outside the supply straps and one
       spacing round them, and the pin read-back fails where TopMetal1 is
       open away from a strap (integration notes, Views).
     - own checks ``handoff`` and ``handoff-bad`` on the views of a routed
       layout of the current tree. Open until that run.
