Release 1.1 ECO runs
====================

The 1.1 change (a sticky ``LOCK_LOST`` flag, *Release 1.1 change plan: sticky
loss of lock*) reaches the routed 1.0 database as a functional ECO. Each run
below started from the 1.0 final database of the working build, which signed
off again in this session (run ``signoff10_9c0693d``: ``signoff run
signoff/doppler_tracker.toml``, SIGNOFF PASS with 30 checks passed, its three
committed views byte-identical to those rebuilt, and every own script passing;
one session of its clock report failed with "incomplete command" because
``scripts/clock_report.tcl`` was being edited while it read it, and all six
sessions passed when run again with the edited script).

Cone diff
---------

A first diff matched cells by structure: each cell keyed by its type and the
keys of its inputs, down to registers and ports. On the patched synthesis it
found 7,886 cells to add, because synthesis restructures every changed module
as a whole (the whole register port, and the eight sine tables, which did not
change at all). Matching by function fixed that: every register, macro and
port drives a random vector of 2,048 bits, each net gets the vector that its
cell's Liberty function computes, and a sink whose vector differs has changed.
That found the three new flops but missed ``reg_rdata[1]``, whose new term
needs the address 0x0098, which random vectors almost never hit. Each match is
now proved by the solver z3 (structural equality first, then the vector, then
a proof), which found the fourth changed sink. With the replay rule of review
finding 37 the diff adds 197 cells (3 flops) and proves 2,821 matches:

.. code-block:: text

   changed sinks: 4
     sink u_loop/u_loop_status/lost_pending$_SDFFE_PP0P_ (new register)
     sink u_loop/u_loop_status/status_data[81]$_DFFE_PP_ (new register)
     sink u_reg_port/lock_lost$_SDFFE_PN0P_ (new register)
     sink u_reg_port/reg_rdata[1]$_SDFFCE_PN0P_/D
   cells to add: 197 (3 registers)

Apply
-----

A dry run of the apply stage on the placed 1.0 database (stage 11) stopped
twice on names: the database escapes brackets in cell names, and the flow's
repair had removed a synthesized buffer that the diff used as an anchor. The
stage now escapes names, and the diff looks through synthesized buffers to the
net that drives them. The dry run's frozen check (sign-off ``--only frozen``
against stage 11) showed that added cells are not counted as placement
changes, so ``except`` lists only the three new flops (new clock-tree sinks)
and the 15 removed read-cone cells, named as sign-off prints them.

The first apply on the final 1.0 database was stopped in detailed routing,
because the bench had just shown review finding 37 and the RTL changed. The
run that counts is ``eco_2c16aff`` below.

Run eco_2c16aff
---------------

``make eco_final eco_views`` in a second working checkout of commit
``2c16aff``, whose build folder holds a copy of the 1.0 results of the working
build (the stage stamps matched, so no 1.0 stage ran again). Eight threads.

.. code-block:: text

   removed 271176 fill cells, put back after the ECO
   added 197 cells, 3 of them flops
   reconnected u_reg_port/reg_rdata[1]$_SDFFCE_PN0P_/D from u_reg_port/_1026_ to eco_u_reg_port__1027_
   removed 15 cells that drove nothing
   clock of u_loop/u_loop_status/lost_pending$_SDFFE_PP0P_ from leaf net clknet_leaf_30_clk_loop of gate u_gate_loop/u_icg
   clock of u_reg_port/lock_lost$_SDFFE_PN0P_ from leaf net clknet_leaf_4_clk_reg of port clk_reg
   371 nets to route again, 0 1.0 cells moved
   after the ECO: setup WNS 24.9 ps, hold WNS 8.8 ps, 0 slew and 0 capacitance misses
   no repair needed, the ECO'd layout passes through

Legalization moved the new cells by 2.2 um at most. Detailed routing took
30 min (2,561 s for the whole apply stage, 22.8 GB) and ended with no
violation; 270,462 fill cells went back. No ECO path came within the repair
margin of 5 ps, so the repair stage passed the layout through.

Sign-off of 1.1 (``signoff run signoff/doppler_tracker_eco.toml --record`` in
the patched copy, refreshed to the patch of commit ``b6933f6``, which adds the
replay tests to the bench and leaves the RTL as in ``2c16aff``) passed 28
checks and failed one:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  mutants      2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  goals        7 of 8 items passed
           fail nets_rerouted: 491 (at most 450)
   N/A   record       25 figures were written to runs/signoff.csv, not compared

The ECO took the wires off 371 nets, and the router rerouted 120 more to clear
its own violations around them. The plan's bound of 450, stated before the
run, left room for about 80 such neighbours, and it is kept: 1.1 is not signed off.
Holding every other net while the changed nets are routed was tried next
(section Routing with every other net held). Lock was not applicable in the copy; ``signoff run
signoff/doppler_tracker_eco.toml --only lock`` in the source checkout passed.
Record was written, not compared, since no 1.1 figures existed before.

.. list-table:: 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0 (``signoff10_9c0693d``)
     - 1.1 (``eco_2c16aff``)
   * - synthesized cells, placed cells, registers
     - 63,406, 65,330, 5,218
     - 63,603, 65,512, 5,221
   * - standard-cell area, utilization
     - 8,744.8 um2, 56.60%
     - 8,765.6 um2, 56.70%
   * - setup slack, func, SS / TT / FF
     - +24.9 / +274.3 / +407.3 ps
     - +24.9 / +274.3 / +407.3 ps
   * - setup slack, shift, SS
     - +5,416.3 ps
     - +5,416.0 ps
   * - hold slack, SS / TT / FF
     - +17.6 / +17.6 / +8.8 ps
     - +17.5 / +17.2 / +8.5 ps
   * - workload power
     - 52.60 mW
     - 52.59 mW
   * - link-down ratio (``scripts/power_ratio.sh``)
     - 3.6%
     - 3.6% (0.937 of 26.184 mW)
   * - clk_samp insertion, skew, trunk, SS (``make clock_report``)
     - 277.1, 50.4, 77.5 ps
     - 277.2, 50.4, 77.5 ps
   * - worst clock-path transition, SS / TT / FF
     - 81.5 / 77.6 / 78.8 ps
     - 81.5 / 77.6 / 78.8 ps
   * - hold buffers (shift, functional)
     - 733 (17, 716)
     - 733 (17, 716)
   * - cells added, removed, moved, resized
     -
     - 197, 15, 0, 0
   * - nets rerouted
     -
     - 491 (bound 450)
   * - DRC markers, router violations, LVS
     - 0, 0, clean
     - 0, 0, clean
   * - static IR drop
     - 0.80%
     - 0.80%

The 1.1 hold slack at FF reads 0.3 ps lower on the same ``scan_in[1]`` path:
the port budgets count from the register nearest the mean clock arrival, and
that register is picked again once the three new flops are counted.

Own scripts on the 1.1 layout
-----------------------------

``make eco_scripts`` (run from the source checkout on the outputs of
``eco_2c16aff``, with the report scripts of commit ``b6933f6``): clock report
in func and shift at SS, TT and FF (6,479 clock-path pins, worst 81.5 ps at
SS), floorplan and chain order (18 chains, 5,221 scan flops, no chain visits a
leaf twice), gated and SLVT shares, hold buffers (17 on shift paths, bound
100), worst paths and root-gate reports, scan shift through all 18 chains,
power ratio (3.6%, with its bad input failing as it must) and the view check
on the 1.1 views. Every one passed; the target ended with "1.1 own scripts:
PASS".

Routing with every other net held
---------------------------------

Run ``eco_2c16aff`` missed the goal ``nets_rerouted`` (491 against the plan's
450) because the detailed router rerouted 120 neighbours of the 371 nets the
ECO unwired. The ECO's routing was changed so that the router can touch only
the ECO's nets (``eco/route_held.tcl``): for the detailed route each other
routed net is held, its wire detached and set aside untouched, its shapes
standing in as special wires (which the router takes as fixed), its guides
set aside, and it gets its own wire back afterwards; the stage stops if a held
wire's encoded path changed. The bound of 450 was kept. The steps below were
run in the working build on the 1.0 final database and the cone diff of run
``eco_2c16aff`` (the patch is unchanged), eight threads unless stated.

- First form (commit ``dfb1da5``): the router crashed (signal 11 in
  ``updateDbAccessPoints``) when it wrote its access points back over those
  the 1.0 route had left for held pins. The stage now drops the 1.0 access
  points before each detailed route.
- Rounds in one session (commit ``a5e3bde``, six threads): the first round
  left 36 violations that named 21 held nets; after they were released, the
  second call of the router in the same session reported the same 36
  violations at the same places, and read the released nets' restored guides
  as not connected (DRT-0218). The router keeps what it read of the design from
  one call to the next, so each round now runs in a session of its own
  (``eco/apply.tcl`` for the first, ``eco/reroute.tcl``, make stage
  ``2_route``, for the second). Incremental global routing gave the released
  nets no new guides, so they are routed within their 1.0 guides (their pins
  did not move).
- Working run ``eco_f13455a`` (commit ``f13455a``; the first round with the
  apply stage of ``0f9694d``, whose first round is the same, the second round
  with seven threads): the first round stopped after the router's seventh
  iteration with 36 violations naming 21 held nets; the second round routed
  the 371 nets and those 21 to no violation in 583 s (9.5 GB), against 2,561 s
  and 22.8 GB for the whole apply stage of ``eco_2c16aff``. No ECO path came
  within the repair margin. Sign-off of 1.1 (``signoff run
  signoff/doppler_tracker_eco.toml`` in the patched copy of ``a60a1d5``)
  passed the goals (``nets_rerouted`` 407: the 392 routed nets and the 15
  nets of removed cells), record 27 of 27, rebuilt 3 of 3 (with the timing
  models of this run committed in ``a60a1d5``), frozen, equivalence, bench and
  the rest, and failed three checks: routing (114 violations: corner-to-corner
  spacing on M2 to M4, three end-of-line keep-outs, 13 shorts), DRC (11 M2 and
  20 M3 corner-to-corner spacing markers) and LVS (6 shorts). The router judges
  a special wire by fewer rules than a signal wire, so it kept no corner
  spacing to the ends of held wires, and it never checks one fixed thing
  against another, so held wires that ran over the fill where the new flops
  now stand stayed across their M2 (the held nets ``u_loop/_0650_``,
  ``u_loop/_0045_``, ``u_reg_port/_0295_`` among them). This layout is not
  usable.
- A third session that ran the router on that layout with nothing held (a
  scratch script, not kept) cleared the violations but changed 197 nets, 143
  of them beyond the ECO's 392, and the clock trunks of ``clk_loop``,
  ``clk_search`` and ``clk_tune`` among them: about 550 in all.

Run eco_e21c392
---------------

The ECO stages of commit ``e21c392`` in the working build: ``eco/apply.tcl``
and the rounds of ``eco/reroute.tcl`` run by hand with the commands of make's
stages (the same scripts, eight threads), then ``make eco_final eco_views``
from the routed database on. The apply stage routed 15 held nets with the
ECO's 371 from the start, whose wires ran within 30 nm of a new cell's M1 or
M2 (among them the seven that run ``eco_f13455a`` left shorted), and rounds of
the router released more:

.. code-block:: text

   round 0 (apply, 845 s, 10.9 GB): routing 386, 59 violations naming 28 held nets
   round 1 (about 12 min):          routing 414, 6 violations naming 2 held nets
   round 2 (about 11 min):          routing 416, 1 violation naming 1 held net
   round 3 (about 8 min):           routing 417, no violation
   eco repair: after the ECO: setup WNS 24.9 ps, hold WNS 8.8 ps, 0 slew and 0 capacitance misses
   eco repair: no repair needed, the ECO'd layout passes through

Sign-off of 1.1 (``signoff run signoff/doppler_tracker_eco.toml`` in the
patched copy of ``e21c392``, with the timing models of this run in its
``views/1.1``, as committed after it) passed 28 checks and failed two:

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  bench        17 of 17 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  record       27 of 27 items passed
   FAIL  drc          3 of 6 items passed
           fail rule/M2.S.6: 17 of 'Min. corner-to-corner spacing between two M2 : 20nm'
           fail rule/M3.S.6: 8 of 'Min. corner-to-corner spacing between two M3 : 20nm'
           fail rule/V1.S.3: 2 of 'Min. corner-to-corner spacing between two V1 instances ...'
   FAIL  routing      4 of 8 items passed
           fail rules/Corner_Spacing/M2: 62, M3: 38, M4: 1; Lef58EolKeepOut/M2: 3
   SIGNOFF FAIL doppler_tracker_eco (not signed off): 28 passed; failed: routing, drc

Figures: 197 cells added, 15 removed, 0 moved, 0 resized, ``nets_rerouted``
432 (bound 450: met), setup +24.9 ps and hold +8.5 ps (worst over the modes
and corners), 8,765.6 um2, 52.59 mW. LVS is clean now (the shorts of
``eco_f13455a`` are gone), but lengthening the held segments did not remove
the corner-to-corner spacing markers: most lie between an ECO wire and the
side or a via of a held wire, which the lengthening does not cover, and some
between two ECO wires that the router placed against a held shape. So this
layout is not clean either, and 1.1 stays unsigned. (A later reading with the
names unescaped found that every one of the 104 markers lies between an ECO
wire and a held wire; none between two ECO wires.)

Own scripts on this layout (``make eco_scripts``, run from the working
checkout on the outputs of ``eco_e21c392``): the clock report in func and
shift at SS, TT and FF (6,479 clock-path pins, worst 81.5 / 77.6 / 78.8 ps at
SS / TT / FF, limit 100), floorplan and chain order (18 chains, 5,221 scan
flops, chain 8 with 290 flops and chain 16 with 574, no chain visiting a leaf
twice), gated and SLVT shares, hold buffers (17 on shift paths, bound 100),
worst paths (hold +8.5 ps at FF in func) and the root-gate reports, and scan
shift through all 18 chains, the power ratio (link-down 0.937 mW against
26.184 mW, 3.6%, with its bad input failing as it must) and the view check on
the 1.1 views passed; the target ended with "1.1 own scripts: PASS". The layout picture ``runs/layout_1_1.png`` is still that of run
``eco_2c16aff``.

Held routing checked and given up
---------------------------------

The router's checker (``drt::check_drc``, the check that sign-off's routing
check runs) was run on the layout of ``eco_e21c392`` over the ECO's area: it
found 105 markers that name an ECO net (sign-off's routing check: 104), and a
scan of V1 cuts found 14 pairs of an ECO cut and a held cut nearer than 30 nm
corner to corner, end caps not considered (the deck's V1.S.3 found 2; the
checker has no such rule). A scratch script (not kept) then turned the held
nets into special-wire stand-ins on that layout and ran the checker over a
30 x 14 um area of the ``u_reg_port`` cluster, where sign-off's routing check
has 54 markers:

- stand-ins exactly as the wires (the form of run ``eco_f13455a``): 134
  corner-spacing markers between ECO wires and stand-ins, 51 of them at the
  54 places sign-off found, 84 at places where the real wires are clean;
- stand-ins lengthened by 20 nm (the form of run ``eco_e21c392``): one
  end-of-line keep-out and one minimum width, and none of the 54.

So the lengthening hid the held wires' real ends from the router. With exact
stand-ins the checker sees the markers, but run ``eco_f13455a`` shows that
the router, while routing, did not keep clear of them. Three forms of further
rounds were tried in the working build, each from the first round of
``eco_e21c392`` (1_apply of that run: 135 markers naming an ECO net, 8 V1
pairs), each round followed by the checker with every wire back, eight
threads; none was kept:

- Fillers over each marker's box on the held net, every ECO net open to the
  router: round 1 (1,562 s, 18.1 GB) left 46 router violations naming 20 held
  nets, and the check 56 markers and 6 V1 pairs, 42 of the 62 at new places:
  the router moved clean ECO wires to new places beside held wires.
- Fillers, and only the ECO nets that a report names open (91 of them, with 28
  released held nets): the router stayed at 61 violations from its seventh
  iteration on; the fillers left some pins no legal access. Stopped in its
  eleventh iteration.
- No fillers, the named ECO nets routed again from the start (the same 119
  nets): 8 router violations naming held nets, and the check 103 markers and
  11 V1 pairs. Of sign-off's 104 markers on ``eco_e21c392``, 58 lie within
  50 nm of a V1 of the ECO net (read from the DEF), that is next to a pin's
  access via, which stays by its pin however the net is routed. Stopped.

The checker over the whole ECO area at once took 30 GB and was stopped for
want of memory beside the clean release run (below); in 36 um tiles it runs in
under 10 GB. The clean release run ``make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release``, started from a clone of commit ``991c81a`` while
these rounds ran, was stopped in the 1.0 flow's ``14_eco`` stage (about two
and a half hours in) once the rounds showed they would not converge; none of
its results is used.

The held routing is therefore dropped. The ECO routes its nets with nothing
held again, as in run ``eco_2c16aff``, and a new stage (``eco/restore.tcl``)
puts back the 1.0 wiring of each neighbour that the router changed, in rounds:
round 0 restores all of them, and each later round gives the ECO'd wiring back
to the restored nets that the checker or the V1 scan names, until neither
names any. At worst every neighbour gets its ECO'd wiring back, which is the
layout the router left clean.

Restoring the neighbours
------------------------

Run ``eco_4557922`` (commit ``4557922``, working build): the apply stage
of that commit with nothing held (371 nets routed again, 2,184 s, 22.9 GB, no
router violation), then ``eco/restore.tcl`` in rounds, eight threads, about
nine minutes and 8.5 GB a round:

.. code-block:: text

   round 0: 106 neighbours changed by the router got their 1.0 wiring back;
            check: 180 markers naming 59 of them (94 shorts, 55 end-of-line keep-outs, ...)
   round 1: 59 got their ECO'd wiring back, 47 keep their 1.0 wiring;
            check: 25 markers, naming 8 of the 47 (each against a net given back in round 1)
   round 2: 8 got their ECO'd wiring back, 39 keep their 1.0 wiring; check: no marker

That gives 453 rerouted nets (174 1.0 nets whose pins changed, 197 new nets,
15 nets of removed cells, 67 neighbours), three over the bound, counted by a
comparison of the 1.0 and the ECO'd DEF that gives sign-off's 432 on the DEFs
of ``eco_e21c392``; the layout was not taken further. Of the 174, 22 only lost pins to
the removed cells. Putting their 1.0 wiring back as well (commit
``63298a2``) did not help: round 0's check (391 markers) named all 22, since
the router had given their room to other ECO wiring.

Run ``eco_fd181b9`` (commit ``fd181b9``, working build; the patched copy
synthesized again with eight threads, the same 197 cells): the apply stage
kept the 1.0 wiring of the 22 nets that only lost pins through the detailed
route (2,606 s, 23.0 GB, no router violation). The router changed all 22 of
them anyway, and 110 neighbours:

.. code-block:: text

   round 0: 132 nets got their 1.0 wiring back; check: 446 markers naming 78 (all 22, 56 neighbours)
   round 1: 78 got their ECO'd wiring back, 54 keep their 1.0 wiring; check: 38 markers naming 16
   round 2: 16 got their ECO'd wiring back, 38 keep their 1.0 wiring; check: 14 markers naming 4

At most 34 neighbours would keep their 1.0 wiring, so at least 462 rerouted
nets; the run was stopped there, and the flow went back to the form of
``4557922`` (commit ``ecbe77a``), the better of the two at 453.

The restore stage of commit ``092a8ca`` (make stage ``2_route`` in the
working build), run on the apply output of ``eco_4557922``, gave the same
rounds: 106 restored, 47 and then 39 kept, the check clean after round 2.

That left the bound of 450 missed by three nets. Two things were still to
try: restoring in smaller groups, or a second routing pass of the given-back
neighbours with everything else held.

A caveat found later (run ``eco_df05b7d`` below): the restore read each net's
wiring without its non-default rule, so restored clock nets came back at the
default width. The 453 of ``eco_4557922`` was summed from the restore's lists,
not from a DEF comparison of its final layout, and may be too low by the clock
nets among its 39; it was not measured again.

New flops kept off the wires that stay
--------------------------------------

In round 0 of ``eco_4557922``, six of the 59 named neighbours were named for
nothing but a short between their restored M2 wire and a new scan flop
(``lock_lost``: 3 nets, ``lost_pending``: 2, ``status_data[81]``: 2, one of
them also against an ECO net). The scan flops are the only new cells with M2
shapes; the router cleared those shorts by moving the neighbours. Commit
``34abee6`` moves each new flop whose M2 meets the M2 wire of a net that keeps
its wiring (pins unchanged) to the free site within 10 rows and 15 um whose M2
meets the fewest such wires (a clock net weighing ten):

.. code-block:: text

   lost_pending     met 4 wires that stay; moved 13.9 um, meets 1
   status_data[81]  met 6; moved 5.0 um, meets 1
   lock_lost        met 5; moved 5.1 um, meets 0

Its first routed run stopped at the fill (the fill overlapped all three moved
flops: the placer's own record still had their old sites; 2,092 s lost).
Commit ``df05b7d`` legalizes once more after the move and stops if that moves
a new cell.

Run ``eco_df05b7d`` (working build, eight threads): apply 2,491 s, 23.3 GB,
371 nets routed again, no router violation. The router changed 104
neighbours. Restore rounds, 430 to 510 s and 8.3 to 9.0 GB each:

.. code-block:: text

   round 0: 104 got their 1.0 wiring back; check: 169 markers, 158 naming 54 of them
   round 1: 54 given back, 50 kept; check names 7
   round 2: 7 given back, 43 kept; check names 1 (a short to a net given back in round 2)
   round 3: 1 given back, 42 kept; check names 1
   round 4: 1 given back, 41 kept; check names none

Eleven markers stood in every round from round 0 on, naming only ECO nets (or
an ECO net and a net that the ECO left alone): single-net spacing and
end-of-line markers on ``u_reg_port/_2382_`` (M5) and ``u_reg_port/net2453``
(M4), a minimum-width marker on one new net and one end-of-line pair beside
it. The stage then required an empty report, so it went on to round 5 and
was stopped. The router's checker, run on 6 um boxes around these three places
as the first call of a session, found none of them, both on the layout after
round 2 and on the router's own output; at the same places it found only the
real short of round 2 and four single-net markers on ``clknet_leaf_2_clk_reg``
that the 1.0 layout has as well (sign-off's routing check passed 1.0 with 0
violations). Commit ``2343a7e`` stops the rounds once a check names no
restored net, and counts the markers that name none in the round's report,
for sign-off's routing check to judge.

A DEF comparison of the final layout with the 1.0 DEF then gave 463 changed,
new or removed nets, not 449: the 14 clock nets among the 41 kept
neighbours differed from 1.0, every segment written ``TAPER``. The DEF that
puts wiring back named no non-default rule, so ``read_def`` brought the clock
wires back at the default width. Commit ``b9556d4`` writes each net's rule
into that DEF; read back, all 104 restored nets then equal their 1.0 wiring.

Run eco_b9556d4
---------------

The restore stage of commit ``b9556d4`` on the apply output of
``eco_df05b7d`` (the apply stage of ``c008629``, which only moves shared code
into ``eco/shapes.tcl`` and a ``legalize_new`` step, gave the same placement
up to the fill; its routing is compared below), then ``make eco_final eco_views``,
working build, eight threads. The rounds were those of ``eco_df05b7d``: 104
restored, 54, 7, 1 and 1 given back, 41 kept, and the same eleven markers
naming only ECO nets left to sign-off. The repair stage found no ECO path
under its margin (setup WNS +24.9 ps, hold WNS +8.8 ps on extracted wires, SS
and FF) and passed the layout through.

Rerouted nets by DEF comparison of the final layout with the 1.0 DEF: 237
changed (174 1.0 nets whose pins changed, 63 neighbours), 197 new, 15 removed:
**449**, one under the plan's bound of 450.

Sign-off of 1.1 (``signoff run signoff/doppler_tracker_eco.toml --release
--out build/signoff-eco11`` in the patched copy of the working build, with
the views of this run copied into its ``views/1.1``): **SIGNOFF PASS**, 30
checks passed; not applicable: lock (no locked copy beside the patched copy;
``make signoff`` compares it in the source checkout), antenna, levels,
faults. Excerpt:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  routing      5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  slack        36 of 36 items passed
   PASS  goals        8 of 8 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       27 of 27 items passed
   SIGNOFF PASS doppler_tracker_eco: 30 passed; not applicable: lock, antenna, levels, faults

Figures: cells added 197, removed 15, moved 0, resized 0; ``nets_rerouted``
449 (bound 450); router violations 0, DRC violations 0; setup slack func
+24.9 / +274.3 / +407.3 ps (SS / TT / FF), shift +5,416 ps at SS; hold slack
+17.3 / +17.6 / +8.4 ps (both modes); power 52.59 mW; IR drop 0.80%; clk_samp
skew 33.3 ps and mean insertion 225.2 ps as sign-off measures them. The
eleven checker markers that name only ECO nets were not reported by
sign-off's routing check (0 violations). The record check compares with the
1.1 rows of ``runs/signoff.csv``, written from run ``eco_2c16aff``; they were
not written again.

Own scripts on this layout (``make eco_scripts``, working build, four
threads): clock report PASS in both modes at SS, TT and FF (insertion 277.1
ps, skew 50.4 ps at SS; worst clock-path transition 81.5 / 77.6 / 78.8 ps at
SS / TT / FF, limit 100), floorplan and chain order PASS, gated share 98.94%
(limit 95%), SLVT share 0.94% (limit 28%), hold buffers 733 (17 on shift
paths, at most 100), worst paths (setup +24.9 ps at SS, hold +8.4 ps at FF,
as sign-off), gate reports, scan shift through all 18 chains (5,221 flops,
every pattern returned), power ratio 3.6% (0.937 of 26.185 mW, limit 15%) with its bad idle activity failing as it should, view check PASS.

The apply stage of commit ``4507637`` (the code of ``c008629`` on, with
``eco/shapes.tcl``) was then run again in the working build, eight threads:
every per-iteration violation count of the detailed router equalled that of
``eco_df05b7d``, its report was identical, and the DEF that restore round 0
writes from its output was byte-identical to that of ``eco_df05b7d``. The
restore rounds were not run again (stopped in round 0 to land), so the
release run is the first to build the whole 1.1 layout at this commit.

Release run
-----------

Run ``release_285be6c`` (``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release``
on a clean clone of ``285be6c``, recorded in ``release_285be6c.rst``) built
the whole 1.1 layout at that commit: the apply stage with the router
iterations of ``eco_df05b7d``, restore rounds naming 54, 7, 1, 1 and then no
restored net, 41 neighbours kept, and a final DEF and netlist byte-identical
to those of ``eco_b9556d4``. Both configurations gave SIGNOFF PASS with
``--release`` and every own script passed on both layouts.
