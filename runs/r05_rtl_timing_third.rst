Run r05: third RTL timing round, not landed
===========================================

Two placement runs on a scratch clone of commit c27216f with changes aimed at
r04's two worst paths: the fault-injection clear (each target registers its
own taken flag, and a new voted bit keeps a FAULT write at the same edge
armed) and the deferred write-back slot (hit computed for both values of the
late single-bit flag). The second run also made the PC hold the last select.

==========  ========  ========  ==================
Run         WNS (ns)  TNS (ns)  Slow-corner hold
==========  ========  ========  ==================
r04         -1.544    -177.9    +0.086
r05 first   -1.793    -129.8    -0.058
r05 second  -1.681    -102.8    -0.022
==========  ========  ========  ==================

Both targeted paths left the list of worst endpoints and TNS fell, but WNS
got worse: the PC bits in the voted copies in the first run, where synthesis
folded pc_hold into the incrementer, and in the second the rs copies
(-1.68 ns) and the program RAM word register (-1.59 ns). The rs path is the
program RAM's A_DOUT (6.78 ns), three gates, and one a21oi_2 driving 0.27 pF
with a 1.77 ns slew, a net that placement repair left unbuffered. The changes
were not landed, because WNS did not improve on r04 and hold went negative on
the XRAM macro pins. Placement alone moves these figures by several hundred
ps, so the next round should buffer that net and judge over more than one
run.
