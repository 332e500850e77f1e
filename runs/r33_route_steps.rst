Run r33: r32's global routes routed in steps, and an ECO on kept wires
======================================================================

Run r32 reached 307 detailed-routing violations after 15 iterations and three
hours, and its ECO stage would then have routed every net again. Neither fits
in a working session, and a stopped run kept nothing. Commit 532a1e2 makes
both stages resumable or incremental:

- the route stage runs the router in steps (flow/route_steps: the first step
  ends at iteration 9, later ones at 19, 19, 29 and 64), each an openroad
  session that writes its database into a folder named by the stage's
  stamp (by the steps' own inputs from 5cd1977), so that make resumes at
  the last step written;
- the ECO reads an extraction made in a session of its own, repairs, and
  takes the wires off only the nets whose pins changed, moved or are new.
  The global router routes those around the kept wires, with its overflow
  allowed, and the detailed router settles them.

Run r33 is ``make signoff`` on the checkout of r32, moved to 532a1e2 and
later to 5cd1977 (below), with r32's build folder. make found every stage up
to the global route unchanged in content and started at the route stage. Its
first step had been run by hand at 8 threads before the stage held it, with
the same three commands (read the global-route database, ``detailed_route
-droute_end_iter 9``, write the database), and was put into the step folder.
The scratch runs below used 4 threads each beside it.

Steps
-----

The first step repeats r32 exactly: 64,349, 44,278, 42,872, 9,410, 5,133,
3,298, 2,617, 2,135, 1,659 and 1,361 violations after iterations 0 to 9,
in 98 minutes.

A later step starts the router's schedule again from the wires of the step
before. On a database cut after four iterations (9,410 violations), such a
step's first three iterations took 1.5, 1.5 and 0.75 minutes at 4 threads
and changed the count by under 20; its fourth took 11 minutes and gave
6,897, where the uncut run gave 5,133 in its fifth. A resumed step therefore
costs about four minutes of pin access and light iterations, and its next
few iterations, with the schedule's early settings, gain less than the uncut
run's did. r33's second step, 2 h 14 min at 8 threads, left 1,361, 1,361,
1,350, 1,191, 1,120, 1,079, 1,076, 961, 929, 895, 581, 370, 310, 276, 265,
253, 154, 154, 82 and 54 violations after its iterations 0 to 19. The uncut
r32 had 750 after its eleventh iteration and 307 after its fifteenth, so
the resumed step caught up from its tenth iteration on, where the
schedule's later settings begin.

Routed timing
-------------

The database of the first step (1,361 violations left, so a few nets still
short) was extracted by extract.tcl and timed with both corners, the SPEF
scaled as sign-off scales it:

=========================  ==============  ==============
                           global route    routed, step 1
=========================  ==============  ==============
WNS, slow                  -0.889          -1.831
TNS, slow                  -80.3           -750.9
failing endpoints          n/a             1,757
worst hold                 +0.029          -0.010
=========================  ==============  ==============

The worst classes on the routed wires: the core's CSR index into the control
copies (-1.831 ns), the dispatch's CSR request copy into the APB response
data and handshake registers (-1.683 ns), and the dispatch's RAM address into
the control copies (-1.546 ns). Each passes one or two small gates driving
a long net (a sg13g2_nand4_1 on 95 fF at a 1.71 ns slew, a sg13g2_nor3_1 on
81 fF at 1.61 ns) and a chain of sg13g2_buf_1 fanout buffers of 0.5 to
0.9 ns each. The global-route repair sized these for the estimated loads.

``scripts/estimate_vs_routed.tcl`` and ``.py`` on the 100 worst paths of the
step's extraction, against r32's global-route database and SPEF (slow
corner, mean of the paths, ns)::

    figure (mean of the paths, ns)      estimate    routed   change
    slack                                 -0.347    -1.330   -0.983
    cell                                   7.412     8.267    0.855
    wire                                   0.144     0.233    0.089
      mix_2_readback                 -0.527   -0.171   worst -1.023
      mix_3_capacitance              -1.284   -0.757   worst -1.810
    Capacitance step -0.757 ns (mean), split by the path-weighted change of capacitance (0.407 fF a via):
      length          2827 fF  -0.180 ns
      vias            5087 fF  -0.323 ns
      per um          4007 fF  -0.255 ns
                                           grt    routed
      capacitance, fF                    20177     21857
      vias                                3971      6121

The 523 nets of these paths are 2% longer routed than estimated and carry
8% more capacitance, mostly from half as many vias again, yet the cells
lose 0.86 ns a path, since the gates that drive them are at the slow end of
their tables. The worst net, ``u_ctrl/_0518_``, goes from 44.5 to 64.4 fF
(10 to 23 vias) and alone costs 16 ns summed over 47 paths.

ECO rehearsal
-------------

eco.tcl of 532a1e2 on the first step's database, as a scratch run at 4
threads:

- routed: WNS -1.831 ns, TNS -750.9 ns, hold -0.010 ns;
- after ``repair_design``: WNS -3.519 ns, TNS -1,235.7 ns. Its new nets
  are timed on placement estimates, and the setup repair behind it starts
  from there;
- after the setup and hold repair and the legalization: WNS -0.460 ns, TNS
  -29.8 ns, hold +0.032 ns (462 buffers inserted, 52 removed, 495 cells
  sized up, 437 pin swaps, 52 hold buffers), again on placement estimates
  for the changed nets. The slew and capacitance check buffered 2 nets
  after ``repair_design`` and found none after the timing repair;
- 2,726 nets lost their wires and were routed again; no DRT-1010;
- detailed-routing violations after each iteration, the first step's 1,361
  included: 24,486, 5,284, 4,771, 1,301, 842, 561, 533, 444, then 113 after
  the 16th and 29 from the 38th to the last, in 1 h 47 min. All 29 are
  Metal5 shorts, 26 of them of one new net of the dual MAC
  (``u_dual_mac/_4966_/net36645``) with the supply straps over the XRAM
  row (x 0 to 300 um, y 500 to 750 um);
- the first antenna round found 112 nets over the ratio and inserted 168
  diodes in five repair iterations, each routing globally, and then 4, 5, 8
  and 16 more. The detailed route behind it stopped on DRT-0352 (input route
  guides are congested), so the rehearsal wrote no database and has no
  extracted result.

The repair itself warns that it should run one iteration on detailed routes
(GRT-0121), so 5cd1977 runs one a round in the route and ECO stages. The
ECO's global route of the changed nets overflowed by 944 with the
global-route stage's layer adjustment of 0.15 and by 339 with none (the kept
wires already hold their tracks), so 5cd1977 routes them at full capacity.
Neither change has yet run to the end of a stage: the stuck net and the
antenna round are the first things to read when r33 reaches its ECO.
Reading eco.tcl again found that its closing extraction, which judges the
result against the routed input, had lost its extraction corner when
532a1e2 moved the first extraction into its own session; the next commit
defines it again. The rehearsal never reached that line.

The antenna rounds of 5cd1977's route.tcl were tried on r33's second step
(54 violations), with each detailed route capped at four iterations for the
trial. The first round found 107 nets over the ratio and inserted 171
diodes in its one repair iteration; the router went to 2,969 violations and
back to 110, with no DRT-0352, and 2 nets stayed over the ratio. The second
round inserted 13 diodes, and its router stood at 756, 312 and 319 when the
trial was stopped. Uncapped, each round costs the route stage further
iterations over those diodes.

5cd1977 also names the step folder by the hash of the steps' own inputs, so
that a change to route.tcl keeps the steps. r33's folder of 532a1e2 was
linked under the new name (the same global-route database, step list and
step script), and make, restarted at 5cd1977, found steps 1 and 2 and began
step 3, 20 minutes after 532a1e2's make had begun it. Its iterations 0 to 3
left the 54 violations as they were, about six minutes each; all but six
of them lie where the control copies are placed (x 450 to 600 um, y 1,100
to 1,200 um), whose tile also held the most violations in the report of
step 1.

On a database cut after four iterations, a first version of the ECO, which
extracted in the same session, had 13 kept nets into macro pins rejected by
the router as non-orthogonal (DRT-1010): the extraction reorders the wires
that it reads. With the extraction in a session of its own, none.

Residual single registers
-------------------------

``make check-upset-residual`` (b9ae4b5) strikes the single registers that
the record of r25 lists as still able to change a RAM write, each to 1 and
to 0, after a run of every case without its strike, in which all 19 pass.
With the strike, 14 of 19 fail::

    FAIL write_q_set: read of X word 12 gave 00000000 OKAY, X word 12 then read cafe0013 after 1 writes
    FAIL write_q_clear: write of X word 18 ended OKAY, X word 18 then read 18180000 after 0 writes
    FAIL slot_apb_read_set: write of X word 21 ended OKAY, X word 21 then read 00150000 after 0 writes
    FAIL slot_apb_write_clear: write of X word 15 with a double-bit injection ended OKAY after 2 writes, its read 15151515 OKAY
    FAIL slot_apb_write_set: write of X word 14 ended OKAY, X word 14 then read 000e0000 after 0 writes
    FAIL pins_apb_set: write of X word 23 ended OKAY, X word 23 then read 00170000 after 0 writes
    FAIL fresh_apb_set: write of X word 16 ended OKAY, X word 16 then read 00100000 after 0 writes
    FAIL side_apb_clear_error: read of X word 17, which holds a double-bit error, gave 17171714 OKAY after 1 macro reads
    FAIL entry_valid_set: halt cause 2, X words 0 to 2 read 00000011 00000022 00000033 after 1, 1 and 1 writes, smp_out gave 11 22 22 33
    FAIL entry_valid_clear: halt cause 2, X words 0 to 2 read 00000011 00000000 00000033 after 1, 0 and 1 writes, smp_out gave 11 22 33
    FAIL head_at_set: halt cause 2, X words 0 to 2 read 00000011 00000000 00000033 after 1, 0 and 1 writes, smp_out gave 11 22 22 33
    FAIL head_at_clear: halt cause 3, X words 0 to 2 read 00000011 00000000 00000000 after 1, 0 and 0 writes, smp_out gave 11 22
    FAIL replay_set: halt cause 2, X words 0 to 2 read 00000011 00000022 00000033 after 1, 1 and 1 writes, smp_out gave 11 22 22 33
    FAIL replay_clear: halt cause 2, X words 0 to 2 read 00000011 00000000 00000033 after 1, 0 and 1 writes, smp_out gave 11 22 33

The five that pass show an upset to 0 on a pending read's slot, pins or
fresh bit repeating the read with the same word and an OKAY response, and
``side_apb`` struck to 1, which only delays a write by a cycle. Beyond the
record's list, a read or pins bit struck to 1 ends a pending write early,
and ``side_apb`` struck to 0 answers an uncorrectable read with OKAY. The
``head_at`` case depends on a program whose two store codewords differ in
one bit outside the older word; most other pairs are corrected or restart
the core. Only the X RAM unit is struck; the program and Y RAM units use the
same module. Not struck: ``fresh_apb`` and ``fresh_scrub`` as the side
word's load enable, the stale and error bits, the dispatch's address and
data registers, and the EX stage's operand, bypass and store-data registers.

Excerpts
--------

Route steps of r33 (route_step.tcl)::

    route step: 1361 violations
    route step: 54 violations

Scratch ECO on the database cut after four iterations, with the extraction
in the same session::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(8.16, 194.99) end=(8.64, 212.52), layer Metal3 on net net775
    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(8.16, 533.11) end=(9.6, 517.02), layer Metal2 on net net567

ECO rehearsal on the first step (eco.tcl of 532a1e2)::

    routed: WNS -1.831 ns, TNS -750.901 ns, worst hold slack -0.010 ns
    after the repair, before routing again: WNS -0.460 ns, TNS -29.806 ns, worst hold slack 0.032 ns
    2726 nets routed again
    [INFO ANT-0002] Found 112 net violations.
    [WARNING GRT-0121] repair_antennas should perform only one iteration when the routing source is detailed routing.
    [INFO GRT-0015] Inserted 168 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The ECO's global route of the changed nets, layer adjustment 0.0 and 0.15::

    Total           845164         90298           10.68%             7 /  7 / 339
    Total           672961        106273           15.79%             7 /  9 / 944

Antenna round of 5cd1977 on the second step::

    [INFO ANT-0002] Found 107 net violations.
    [INFO GRT-0015] Inserted 171 diodes.
    [INFO ANT-0002] Found 2 net violations.

Routing moves no cell but fill, so the placed-cell picture of r32
(runs/r32_units.png) also shows r33; no picture of r33's wires was drawn.

Not run or not checked
----------------------

- r33 past its second route step: the antenna repair, the ECO, the final
  extraction, the GDS, the hand-off views and their read-backs, the own
  checks on the routed layout and the sign-off command.
- The ECO's slack on routed wires: the rehearsal stopped before its
  extraction, and its -0.460 ns rests on placement estimates for every net
  that the repair changed.
- The routed figures above come from the flow's extraction, not sign-off's.
