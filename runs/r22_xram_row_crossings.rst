Run r22: nets across the XRAM row
==================================

Run r22 is a set of scratch runs on the databases of 7fa0676 (working build,
4 threads). That commit meets timing at placement (+0.003 ns, TNS 0) and
after the tree (-0.053 ns, TNS -0.064 ns), and then reads -1.399 ns (TNS
-196.3 ns) at the end of global route. The runs looked for the cause of that
step and tried to hold the X and Y wrappers' cells on their side of the XRAM
row.

Cause
-----

The global route stage's first estimate, before its repair, reads -3.444 ns
(TNS -1,747.9 ns). The router needs 13 extra iterations to clear its
overflow. Routed again from the tree database without those iterations::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    Metal2          257462        151041           58.67%             0 /  4 / 683
    Metal3          302945        167566           55.31%             2 /  1 / 27
    Metal4          258190         96526           37.39%             0 /  5 / 3463
    Metal5          299622         79519           26.54%             1 /  0 / 10

Counted in 100 um bins, the overflowed cells lie over the XRAM macros (x 0
to 400 um and 1,000 um, y 500 to 750 um, up to 196 a bin) and in the fetch
band just north of the central column (y 800 to 900 um). Over a macro the
vertical layers have no capacity, so these are nets whose shortest route
crosses the XRAM row over a macro. Of the 128 nets in the overflowed cells
over the XRAM macros, 43 belong to the XRAM wrapper, 40 to the YRAM wrapper
and 6 to the APB dispatch. Once routed round through the central column they
are far longer than the placement estimate assumed, for example:

===============  ==========================  ===========  =============
Net              Bounding box                Placement    Global route
===============  ==========================  ===========  =============
csr_rdata[8]     41 x 382 um, 3 pins         0.082 pF     0.183 pF
data_wmask[1]    277 x 83 um, 5 pins         n/a          0.118 pF
===============  ==========================  ===========  =============

The first drives an sg13g2_o21ai_1 output at 2.7 ns of slew on the worst
CSR write path (-1.120 ns); the second, with the YRAM wrapper's nand4_1
behind it (2.8 ns), the worst store request (-1.138 ns). The library has no
stronger o21ai, and the repair at global route does not recover such paths.

At placement 2,271 cells of the X and Y wrappers stand across a macro row
(XRAM 1,135, YRAM 1,136; ``make wrapper-sides``). Among them are 238
flip-flops, the RAM units' slot choice and state (pins_*, slot_*, fresh_*,
side_* and the stale bits), which the core's requests pull north while
their port registers are held south of the row.

Trials
------

=====  =========================================================  =============================================
Trial  Change                                                     Result
=====  =========================================================  =============================================
a      an inclusive region over the MAC channel for the X and     GPL-0305 (RePlAce diverged); the region's
       Y wrapper cells (6,774) before the first global            overflow stayed at 7.2256 from the first
       placement                                                  iteration
b      the same region before the second global placement,        GPL-0305 again
       with the cells first moved into the channel
c      no region; the wrapper cells moved into the channel        placement -1.146 ns (TNS -22.2 ns), 652
       after the second global placement, then legalized          across; the tree stage's legalization failed
                                                                  (DPL-0036, 183 cells: passing-bus first
                                                                  stage and input buffers at the west edge)
d      c followed by ``global_placement -incremental``            GPL-0156, all cells placed, so the step
                                                                  does nothing; same figures as c
=====  =========================================================  =============================================

In trial c the cells that stood over the XRAM 512x32 macro all came down
under it, beside the passing bus's west pins, and filled that corner. None
of the trials is kept. The RePlAce in this build cannot hold a group to a
region here, so the placement needs another way to see the macro rows.

What was not checked
--------------------

The trials were judged at placement and at the tree stage only; none reached
global route. The bins and net counts come from the congestion report of a
global route without extra iterations, which is not the route that the flow
keeps.
