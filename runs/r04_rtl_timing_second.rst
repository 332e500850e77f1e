Run r04: second round of RTL timing
===================================

Three placement runs from the RTL of commit 9baefca, ending at the RTL of
commit c27216f. Flow of e16a14d through
placement with setup repair, slow corner, placement parasitics.

===============  ====================================  ========  ========  =========  ===========
Folder           Changes                               WNS (ns)  TNS (ns)  Endpoints  Fast hold
===============  ====================================  ========  ========  =========  ===========
build/t1/flow    r02's last run                        -2.502    -921      1,232
build/t3/flow    registered write events, dual-MAC     -2.126    -292.5    458        +0.012
                 tag, word register select
build/t3/flow2   rs copies, grant without write-back,  -2.348    -597.4    784        +0.027
                 separate fetch advance
build/t3/flow3   PC redirect last, request without     -1.544    -177.9    378        +0.086
                 stream wait, any-error stall
===============  ====================================  ========  ========  =========  ===========

Run flow2 is worse than flow because a new path led from the voted scrub
pointer and ERR_ADDR through the scrubber's skip compare and the grant into
the program RAM's advance; flow3 removed it. Placement moves these figures by
several hundred ps from run to run, so a single run decides little.

ERR_ADDR.VALID now clears at the edge after the write that rewrites the word,
because the compare behind the grant was the worst path (-2.50 ns). The
interface specification says so.

What still fails in flow3:

* Fault-injection clear (-1.54 ns): program RAM single-error flag (3.8 ns),
  ID wait, fetch request, idle write-back, RAM write, fault_taken, and the
  FAULT.TARGET field in the voted copies. The same cone reaches A_MEN and
  A_WEN (-0.97 ns). Registering fault_taken alone could let a second write
  take the mask.
* Deferred write-back slot (-0.95 ns, about 150 endpoints).
* The rs copies (-0.84 ns) and the program word register (-0.64 ns).
* Max-slew on macro pins (A_WEN) was seen in flow and not rechecked.

The CI run on a clean clone of commit 181e4f2 (the same RTL and flow)
repeated flow3's figures exactly, from its own logs::

    synthesis: 33721 logic cells, 126 buffers and ties, 524209 um2 of cell area
    after setup repair round 2: WNS -1.544 ns, TNS -177.852 ns, worst hold slack 0.086 ns
    Total cells:                   35389
    voted flip-flops with three copies: 251
    closest A-B: 12.96 um
    TMR SPACING PASS

That run also passed lock, design, bench and mutants, the early sign-off on
the placed database, and the place, floorplan and TMR checks with their
damaged inputs, in about 22 minutes.
