Release 1.2 layout, runs full_daadbc2 and full_955776b
======================================================

Release 1.2 is laid out by a new run from synthesis. Its RTL holds the 1.1
loss-of-lock flag (the 1.1 patch folded into the tree) and the mend of the
loop's openings: the NCO applies none of the loop filter's terms on a
restart edge, and a four-cycle load window raises its region's clear on its
first edge like a full opening. Every run below used ``make final views
NUM_CORES=8`` in the working build, with nothing else running but the
sign-off and own-script runs named.

The RTL
-------

Releases 1.0 and 1.1 left old error terms in the loop at an opening of the
stopped loop region. A full opening added the loop filter's registered P,
I, rho and R terms, which belonged to a word from before the stop, so theta
jumped by that word's P term (a degree or more at high gain). A four-cycle
load window did not clear the error pipeline, so from the third window on
the filter turned lane errors into terms inside the window. The mend is
commit ``9f426c8``.

The bench's openings checks (commits ``13bdde3`` and ``a05bc4c``, run in
the gating run since ``946ceb1``) are a full reopening after a stop under
traffic, a ``LOCK_LEVEL`` load window into the stopped loop, four load
windows with ``kp_shift`` 0 to 7, and a reopening with the I and R terms on
and a large rho preload. With ``+test=openings`` alone, as those commits
record, each fails on the RTL before the mend (commit ``e9a6166``): the
first three at seed 1 and on 299 of seeds 1 to 300, the fourth on all 300.
All four pass on the mended RTL at seeds 1 to 300.

The outline
-----------

The first start, at commit ``9f426c8``, was stopped after the floorplan. The
floorplan stage sized the core at 53% of the netlist, and the folded RTL's
netlist (8,182.9 um² of cells, 63,987 synthesized cells against 63,406 at
RTL freeze) gave a core of 168.588 x 120.420 um::

   floorplan: cells 8182.9 um2, macros 2598.3 um2
   floorplan: core 168.588 x 120.420 um, utilization 53.11%

That is an outline of 172.908 x 124.740 um = 21,569 um², over the
specification's 21,480 um². The core is now fixed at its RTL-freeze size
(168.210 x 120.150 um, ``flow/settings.tcl``), and the floorplan reports the
utilization it gives (commit ``daadbc2``)::

   floorplan: core 168.210 x 120.150 um, 1.400:1, utilization 53.34%

The floorplan check's utilization target is 53% ± 0.5%, so it passes.

Run full_daadbc2
----------------

The flow of ``daadbc2`` took 1 h 46 min to the views (detailed route 49 min,
the timing ECO stage 23 min). Its timing on the way::

   repair timing: setup WNS 7.0 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
   global route: before repair, setup WNS -59.1 ps TNS -701.4 ps, hold WNS -2.2 ps TNS -2.2 ps
   global route: setup WNS 0.1 ps TNS 0.0 ps, hold WNS 4.3 ps TNS 0.0 ps
   eco: routed, setup WNS 21.3 ps TNS 0.0 ps, hold WNS -8.0 ps TNS -8.1 ps, 2 slew and 0 capacitance misses
   eco: 19 cells added or resized

Global routing had no overflow and detailed routing ended with no violation.
Sign-off with ``--record`` (bench of ``946ceb1``, views copied from the run)
passed 28 checks and failed one::

   FAIL  crossings    6 of 7 items passed
           fail reset/rst_samp_n: rst_samp_n to u_gate_control.u_sync_rst.stage[0]: stage 2 of 3
           (u_gate_control.u_sync_rst.stage[1]) must feed one flip-flop of its own clock and nothing else,
           and feeds scan_out[9], u_gate_control.u_sync_rst.stage[2]
   SIGNOFF FAIL doppler_tracker (not signed off): 28 passed; failed: crossings

The scan order stage had ended chain 9 on the middle stage of the
``rst_samp_n`` synchronizer. The stage only kept a chain from ending on a
synchronizer's first stage, and the release 1.0 chains happened to end
elsewhere. The stitch stage had the same rule, and its chains ended two
chains on a middle stage as well. Both stages now end no chain on any
synchronizer stage, and the floorplan check's ``chain_ends`` item rejects
one (commit ``955776b``). On this run's layout the new check fails as it
must::

   FAIL chain_ends: 1 chains end on a synchronizer stage {u_gate_control/u_sync_rst/stage[1]$_DFF_P_}

and on its stitched chains (``6_scan_stitch.odb``) it names two. The
``record`` figures of this run were not kept. Its other figures: setup
+21.3 / +275.5 / +414.2 ps (func, SS / TT / FF), hold +17.2 / +16.5 /
+10.1 ps, 52.72 mW, IR drop 0.80%, 0 DRC markers, LVS clean. The own
scripts run beside it (clock report in six mode-corners, floorplan and chain
order with the old rule, gated and SLVT shares, hold buffers, path reports,
scan shift) passed up to the power ratio, which was stopped when the flow
was started again.

Run full_955776b
----------------

The flow of ``955776b`` ran again from the scan stitch. The chains kept their
lengths (5,221 flops on 18 chains), and timing on the way read::

   repair timing: setup WNS 7.0 ps TNS 0.0 ps, hold WNS 5.3 ps TNS 0.0 ps
   global route: before repair, setup WNS -41.6 ps TNS -503.8 ps, hold WNS -2.2 ps TNS -2.2 ps
   global route: setup WNS 0.0 ps TNS 0.0 ps, hold WNS 5.2 ps TNS 0.0 ps
   eco: routed, setup WNS 5.9 ps TNS 0.0 ps, hold WNS -3.1 ps TNS -3.1 ps, 0 slew and 0 capacitance misses
   eco: 21 cells added or resized
   eco: 46 nets to route again

Detailed routing ended with no violation and no overflow at global route.
The timing ECO stage then stopped in its detailed routing, 24 min in::

   [ERROR DRT-1231] Pin u_lanes/lane_slice\[7\].u_derotator/u_product_q/u_level2_a/_65_/A does not have access point
   Error: eco.tcl, 140 DRT-1231

The pin belongs to a net that the round had not touched. The stage now
catches this error, takes the wires off every signal net within 3 um of the
changed cells as well, and routes again (commit ``546eb73``). Run again from
the routed database, it stopped at the same pin and went on::

   eco: a pin had no access point; 4287 more nets within 3 um of the changed cells to route again

The second route did not converge. It stayed at 35 violations from its
third iteration to its 60th, and the stage wrote the database with them::

   [INFO DRT-0199]   Number of violations = 35.
   eco: repaired and routed again; the final timing report reads the new extraction

The report (``eco_drc.rpt``) lists 31 metal spacing and 4 short
violations, on M1 and M2. Most pair a clock-tree net (``clknet_0_clk_tune``,
``clknet_0_clk_reg``, ``clk_loop``, ``clk_split_*``) with ``VDD``, ``VSS`` or
a signal net, at places across the die, not only within 3 um of the 21
changed cells. The first route had shown the same count on the same layers
after its second iteration, before it stopped, and the pin that stopped it
lies about 25 um from the nearest changed cell. This layout was not taken to
sign-off. Run ``full_513c366`` takes every wire off before the route.

What was not run on this layout: sign-off, the own scripts and the layout
picture. The committed views and ``runs/layout.png`` are still those of the
1.0 layout (run ``release_6d1766c``).
