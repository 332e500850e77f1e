Design review
=============

The plan was reviewed before design work against the requirements and the
plan alone. Each finding gives a case that
fails, worked through the plan step by step. DR-1 to DR-15 come from the
first round. DR-16 to DR-21 come from a second round of cases read from the
plan, with nothing run. The table keeps the result.

"Covered by" names the runs that show the case: a bench run (``+test=NAME``),
a sign-off check by its name, or an own check by its make target. The final
design is release 1.0 (commit b38ff24) with the layout of run r14, and a row is
met when its covering runs passed there. A row whose covering run fails on the
final design, or was not run on it, is marked open.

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
       raw word and the register is reloaded at the stall edge), each read
       word is checked in ID and registered with its flags, and the stall
       acts in EX.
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
       copies among the voted bits. Both passed in r14.
   * - DR-21
     - A byte store followed by an APB access delays a dual MAC by two
       cycles, so its operands arrive 5 cycles after issue.
     - minor
     - A dual MAC waits in ID until an earlier sub-word store has released
       its port, so only one APB access can follow issue.
     - The RTL assertion on load-to-operand latency; ``subword``. Passed in
       r14.
