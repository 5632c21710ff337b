Release 1.1 on 285be6c
======================

``make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release`` cloned commit
``285be6c`` into an empty folder of the build link, built release 1.0 from
synthesis to GDS and the hand-off views, compared the lock of both
configurations in the source checkout, ran ``signoff run
signoff/doppler_tracker.toml --release`` on 1.0 beside the ECO stages,
applied the 1.1 ECO to the routed 1.0 database (``make eco_final
eco_views``), ran ``signoff run signoff/doppler_tracker_eco.toml --release``
in the patched copy beside every own script on both layouts, and ended with
``signoff: PASS, 1.0 and 1.1``. It took 6 h 20 min, eight threads for each
OpenROAD stage, with nothing else running on the machine but a memory
sampler.

The 1.0 flow
------------

The 1.0 flow took 2 h 39 min to the views (stage ``13_detail_route``
74 min at 21.0 GB peak, the timing ECO stage ``14_eco`` 42 min at 23.0 GB). Its final DEF and netlist are
byte-identical to those of run ``signoff10_9c0693d`` in the working build,
and sign-off's ``rebuilt`` check found the committed 1.0 abstract and models
equal to those just built.

Sign-off of 1.0 (``signoff/doppler_tracker.toml --release`` in the clone)::

   N/A   lock         (no locked copy beside the clone, so nothing was compared)
   N/A   frozen       the configuration freezes nothing
   PASS  rebuilt      3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  design       14 of 14 items passed
   PASS  equiv        6 of 6 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  bench        17 of 17 items passed
   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  grid         7 of 7 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  coverage     3 of 3 items passed
   PASS  macros       11 of 11 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  power        5 of 5 items passed
   PASS  drc          3 of 3 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  rtl          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS doppler_tracker: 29 passed; not applicable: lock, frozen, antenna, levels, faults

The lock, compared by the same target in the source checkout (``signoff run
... --only lock``, each with its own output folder)::

   PASS  lock         2 of 2 items passed     (doppler_tracker)
   PASS  lock         1 of 1 items passed     (doppler_tracker_eco)

The tool's own wording of the first line names the folder it looked for, and
is shortened above. Its figures: setup slack +24.9 ps, hold slack +8.8 ps,
power 52.604 mW, cell area 8,744.8 um², 63,406 synthesized cells, words per
cycle 1.0, as in ``release_6d1766c``.

The 1.1 ECO
-----------

``make eco_final eco_views`` in the clone patched the copy under
``build/eco/src``, synthesized it with the 1.0 settings, found the changed
cones, and ran the ECO stages on the routed 1.0 database of this run:

* ``eco/apply.tcl``: 2,791 s at 23.1 GB peak (longer than the 2,491 s of
  ``eco_df05b7d`` since the 1.0 sign-off ran beside it). 197 cells added,
  3 of them scan flops, 15 removed, the three flops moved off the M2 wires
  that stay (13.9, 5.0 and 5.1 um), 371 nets routed. The stage's report is
  identical to that of the working build, and every per-iteration violation
  count of the detailed router equals that of ``eco_df05b7d``.
* ``eco/restore.tcl``, five rounds of 547 to 594 s at 8.5 GB peak each: 104
  neighbours changed by the router got their 1.0 wiring back; the checks
  named 54, 7, 1 and 1 of them, which got their ECO'd wiring back, and the
  check of round 4 named none, with 11 markers naming only ECO nets left to
  sign-off. 41 neighbours keep their 1.0 wiring.
* ``eco/repair.tcl``: setup WNS +24.9 ps, hold WNS +8.8 ps on extracted
  wires, no slew or capacitance miss, so no repair; then fill, GDS, SPEF and
  the 1.1 views (192 s, then 108 and 100 s for the SS and FF models).

The final DEF and netlist of 1.1 are byte-identical to those of run
``eco_b9556d4`` in the working build, whose views are the committed
``views/1.1``; sign-off's ``rebuilt`` check found them equal to those just
built.

Sign-off of 1.1 (``signoff/doppler_tracker_eco.toml --release`` in the
patched copy)::

   N/A   lock         (no locked copy beside the patched copy, so nothing was compared)
   PASS  rebuilt      3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed
   PASS  structure    6 of 6 items passed
   PASS  grid         7 of 7 items passed
   PASS  design       14 of 14 items passed
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   13 of 13 items passed
   PASS  placement    4 of 4 items passed
   PASS  slack        36 of 36 items passed
   PASS  equiv        6 of 6 items passed
   PASS  corners      11 of 11 items passed
   PASS  crossings    7 of 7 items passed
   PASS  macros       11 of 11 items passed
   PASS  frozen       7 of 7 items passed
   PASS  bench        17 of 17 items passed
   PASS  coverage     3 of 3 items passed
   PASS  lvs          7 of 7 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  sdc          22 of 22 items passed
   PASS  routing      5 of 5 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  power        5 of 5 items passed
   PASS  mutants      2 of 2 items passed
   PASS  rtl          7 of 7 items passed
   PASS  ir           2 of 2 items passed
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       27 of 27 items passed
   SIGNOFF PASS doppler_tracker_eco: 30 passed; not applicable: lock, antenna, levels, faults

The tool's own wording of the lock line names the folder it looked for, and is
shortened above. Its figures: cells added 197, removed 15, moved 0;
``nets_rerouted`` 449 (bound 450); setup slack func +24.9 / +274.3 /
+407.3 ps and shift +5,416 / +5,491 / +5,533 ps (SS / TT / FF); hold slack
+17.3 / +17.6 / +8.4 ps in both modes; cell area 8,765.6 um²; power
52.593 mW; 63,603 synthesized cells; words per cycle 1.0. The ``record``
check compared them with the 1.1 rows of ``runs/signoff.csv`` (written from
run ``eco_2c16aff``, within its tolerance of 2%).

Own scripts
-----------

``make signoff`` ran each of them in the clone, one after another, first on
the 1.0 layout and then (``make eco_scripts``) on the 1.1 layout.

.. list-table::
   :header-rows: 1

   * - Script
     - 1.0 (``build/flow/db/final.odb``)
     - 1.1 (``build/eco/src/build/eco/final.odb``)
   * - ``make clock_report``, func and shift at SS, TT and FF
     - PASS in all six: insertion 277.1 ps and skew 50.4 ps at SS (214.0 and
       40.7 at TT, 179.0 and 35.4 at FF), worst clock-path pin 81.5 / 77.6 /
       78.8 ps at SS / TT / FF over 6,476 pins
     - PASS in all six: insertion 277.1 ps and skew 50.4 ps at SS (214.0 and
       40.7 at TT, 179.0 and 35.3 at FF), worst clock-path pin 81.5 / 77.6 /
       78.8 ps at SS / TT / FF over 6,479 pins
   * - floorplan and chain order
     - PASS (18 chains, 5,218 scan flops; none visits a leaf twice or crosses
       roots more than once); the chains as stitched before the tree fail it
       (``make check_chain_order_bad``), as they must
     - PASS (18 chains, 5,221 scan flops with the three new ones; none visits
       a leaf twice or crosses roots more than once)
   * - gated and SLVT shares
     - 98.94% (4,561 of 4,610), 0.81% (514 of 63,517)
     - 98.94% (4,563 of 4,612), 0.94% (599 of 63,699)
   * - hold buffers
     - 733, 17 on shift paths only (at most 100)
     - 733, 17 on shift paths only, as in 1.0
   * - worst paths (setup SS, hold FF), gate reports
     - setup +24.9 ps at SS; hold at FF on ``scan_in[1]`` +8.8 ps in func,
       as sign-off, and +8.4 ps in shift, where sign-off reads +8.8 ps
     - setup +24.9 ps at SS, hold +8.4 ps at FF on ``scan_in[1]`` in both
       modes, as sign-off
   * - ``scripts/scan_shift.sh``
     - PASS on all 18 chains (5,218 flops, longest 573)
     - PASS on all 18 chains (5,221 flops, longest 574)
   * - ``scripts/power_ratio.sh``
     - 0.935 of 26.168 mW, ratio 3.6% (limit 15%); the workload's activity
       taken as idle is rejected
     - 0.937 of 26.185 mW, ratio 3.6%; the workload's activity taken as idle
       is rejected
   * - view check and its broken views
     - PASS on the built views; the broken views fail at ``reg_ack`` on M4 and
       ``clk_tune`` without its clock attribute, as they must
     - PASS on the built 1.1 views


What was not run or failed
--------------------------

* In shift mode at FF, the flow's worst-path report reads +8.4 ps on the
  ``scan_in[1]`` path of 1.0, where sign-off reads +8.8 ps in both modes
  and the same report reads +8.8 ps in func. The working build's report of
  the same layout read the same +8.4 ps; it was not noticed before this run.
  On 1.1 the report reads +8.4 ps in both modes, as sign-off. The cause of
  the 0.4 ps in shift on 1.0 was not traced; sign-off's figure holds.
* The lock was compared in the source checkout, not in the clone (sign-off
  reports it as not applicable there), as in ``release_6d1766c``.
* The ``record`` check of 1.1 compares with rows written from run
  ``eco_2c16aff``; they were not written again from this run.
* The eleven checker markers that name only ECO nets stood after the last
  restore round, as in ``eco_b9556d4``; sign-off's routing and DRC checks
  passed the layout. The restore is not rerun after a repair's routing; no
  repair was needed.
* ``.ci/run`` was not run on this commit in this session.
* Used memory on the machine peaked at 28.9 GB (sampled each minute), while
  the ECO's apply stage ran beside the 1.0 sign-off.
