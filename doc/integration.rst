Integration notes
=================

These notes are for the payload processor's top, which places the
OLIVEIRA-DSP layout twice. Nothing in the layout depends on which copy it is,
and the two copies need no different settings.

Views
-----

``make handoff`` builds the hand-off views from the committed files, in
build/flow/handoff:

=====================  =========================================================
View                   Source
=====================  =========================================================
GDS                    build/flow/6_final.gds, SRAM layouts merged from the PDK
LEF                    abstract of the final database, pins on Metal3 (passing
                       bus), Metal4 (north and south) and TopMetal1 (supply)
Liberty                timing model of the final database, one OpenROAD session
                       per corner (slow, typical, fast)
netlist                build/flow/6_final.v
SPEF                   extracted from the final database with the kit's
                       rules, one file per corner, with the wire capacitance
                       scaled by 1.12 (slow) and 0.88 (fast) as sign-off
                       reads it
SDC                    constraints/func.sdc and constraints/shift.sdc
TMR spacing report     build/checks/tmr_spacing.rpt
=====================  =========================================================

Each timing view is written in a session with one corner loaded, because
with several corners loaded the fast view takes the slow clock-to-output
delays and hides hold misses at the top.

Pins and abutment
-----------------

The passing bus enters on the west edge and leaves on the east edge at
exactly the same heights, bit 0 lowest, on Metal3 at a 0.84 um pitch. Two
copies placed side by side therefore line up without a routing channel
between ``pass_out`` of the west copy and ``pass_in`` of the east copy, if
the top chooses to chain them. The north edge carries the clocks, resets,
APB, error, restart and scan pins, the south edge the sample streams, both on
Metal4 in the central column.

Port budgets
------------

The budgets of the interface specification (section Port timing) are the
partition's share of each path, counted from the mean clock arrival at the
partition's registers. The top must deliver its inputs and take its outputs
within the rest of the period. The passing bus has 4.3 ns on each side,
because its ends are far across the die. APB has 9 ns of its 20 ns period.

Clocks and resets
-----------------

* core_clk (8.695 ns) and apb_clk (20 ns) are asynchronous to each other. The
  top must not balance them against each other.
* Both resets are asserted asynchronously and must stay low for at least
  200 ns with both clocks running. A core reset alone keeps the passing bus
  flowing and the RAM contents; an APB reset alone lets the core run on.
* In the mode ``shift`` the top drives ``scan_en`` and ``test_mode`` high and
  both clocks at 40 ns. In functional mode both are held low.

Power
-----

The supply pins are the TopMetal1 vertical straps (VDD and VSS), 2.2 um wide
at a 75.6 um pitch. The partition has no TopMetal2 shape, so the top's
TopMetal2 grid may run anywhere over it, and must keep the kit's TM2.bR
spacing in its own straps. The top joins its TopMetal2 straps to the
partition's TopMetal1 straps with vias where they cross.

The static drop budget is 3% per rail in all. The partition takes 2.0%,
judged with feed points where the top's TopMetal2 straps cross the TopMetal1
straps, and leaves 1.0% to the top's grid. The feed points assume east-west
TopMetal2 straps of each net at most 75.6 um apart, the pitch of the
partition's own TopMetal1 straps, so the top's grid must be at least that
dense over the partition. signoff/power_sources.toml lists the points.

Behaviour at the boundary
-------------------------

* The passing bus has a fixed latency of two core_clk cycles and no reset.
* The stream ports hold ready and valid low while the core domain is in
  reset.
* ``err_uncorrected`` stays high until the host clears STATUS.ERR_UNCORR over
  APB. ``err_corrected`` and ``restart_event`` are one-cycle pulses.
* The host must start the partition in the order clear, load, enable
  scrubbing, run, because the RAMs power up with random contents.
