Runs
====

Each run of the flow that decided something has a record beside this file.
Slack is the worst over SS and FF from the flow's own timing of that stage
(placement or global-route estimates before detailed route, extracted
parasitics after it; before commit ``04c20d2`` the flow's own reports after
detailed route were read without wires, see ``full_41a01f9``), in the functional mode unless the record says
otherwise. The last run's figures are sign-off's, with TNS over the failing endpoints. Area is standard-cell area without taps, fill or SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `place_aaf3f75 <place_aaf3f75.rst>`_
     - ``aaf3f75``
     - detailed placement, ideal clocks, SS only
     - +3.0
     - 0
     - -10.2
     - not routed
     - not run
     - 8,370.8
   * - `clock_tree_aaf3f75 <clock_tree_aaf3f75.rst>`_
     - ``aaf3f75``
     - global route
     - -13.5
     - -36.0
     - +9.3
     - 0
     - not run
     - 8,948.5
   * - `first_pass_41a01f9 <first_pass_41a01f9.rst>`_
     - ``41a01f9``
     - global route (detailed route stopped on DRT-0509)
     - -7.3
     - -19.6
     - +11.2
     - 0
     - not run
     - 8,846.4
   * - `full_41a01f9 <full_41a01f9.rst>`_
     - ``41a01f9``
     - GDS and full sign-off (FAIL: slack, electrical, clocks)
     - -3.1
     - -5.8
     - +8.0
     - 0
     - 0
     - 8,844.8
   * - `full_986d5e7 <full_986d5e7.rst>`_
     - ``986d5e7``
     - GDS and full sign-off (FAIL only on a stale pending row, removed in ``6518255``)
     - +19.5
     - 0
     - +8.8
     - 0
     - 0
     - 8,912.1
   * - `signoff_4ce847b <signoff_4ce847b.rst>`_
     - ``4ce847b``
     - ``make signoff`` from a clean checkout: GDS, views, full sign-off PASS, own scripts PASS
     - +19.5
     - 0
     - +8.8
     - 0
     - 0
     - 8,912.1
   * - ``full_6c15fa3`` (in `release_6d1766c <release_6d1766c.rst>`_)
     - ``6c15fa3``
     - working build to GDS and views, sign-off with ``--record``: every check passes but ``rebuilt`` (no views committed yet)
     - +24.9
     - 0
     - +8.8
     - 0
     - 0
     - 8,744.8
   * - `release_6d1766c <release_6d1766c.rst>`_
     - ``6d1766c``
     - ``make signoff`` with ``--release`` from a clean checkout: release 1.0
     - +24.9
     - 0
     - +8.8
     - 0
     - 0
     - 8,744.8
   * - ``signoff10_9c0693d`` (in `eco_1_1 <eco_1_1.rst>`_)
     - ``feda2c6`` flow, ``9c0693d`` sign-off configuration
     - 1.0 rebuilt in the working build, full sign-off PASS (30 checks, views byte-identical to those committed), own scripts PASS
     - +24.9
     - 0
     - +8.8
     - 0
     - 0
     - 8,744.8
   * - `eco_2c16aff <eco_1_1.rst>`_
     - ``2c16aff`` (bench of ``b6933f6``)
     - 1.1 ECO on the routed 1.0 database, sign-off with ``--record``: every check passes but the goal ``nets_rerouted`` (491, bound 450)
     - +24.9
     - 0
     - +8.5
     - 0
     - 0
     - 8,765.6
   * - `eco_f13455a <eco_1_1.rst>`_
     - ``f13455a`` (views of ``a60a1d5``)
     - 1.1 ECO routed with every other net held, sign-off: goals met (``nets_rerouted`` 407), routing, DRC and LVS fail (held wires across the new flops, corner spacing)
     - +24.9
     - 0
     - +8.6
     - 0
     - 31 markers
     - 8,765.6
   * - `eco_e21c392 <eco_1_1.rst>`_
     - ``e21c392``
     - 1.1 ECO routed with every other net held, held wires near new cells released first, four routing rounds; sign-off: goals met (``nets_rerouted`` 432), LVS clean, routing and DRC fail (corner spacing)
     - +24.9
     - 0
     - +8.5
     - 0
     - 27 markers
     - 8,765.6
   * - `eco_4557922 <eco_1_1.rst>`_
     - ``4557922``
     - 1.1 ECO routed with nothing held, then the neighbours' 1.0 wiring put back in three rounds (39 of 106 kept it); 453 rerouted nets (bound 450), counted from the DEFs as sign-off counts; not taken to sign-off
     - not run
     - not run
     - not run
     - not read
     - not run (router's checker: no marker)
     - not run
   * - `eco_fd181b9 <eco_1_1.rst>`_
     - ``fd181b9``
     - as ``eco_4557922``, with the 22 nets that only lost pins kept through the route: the router changed them and 110 neighbours; stopped after restore round 2 (at least 462 rerouted nets)
     - not run
     - not run
     - not run
     - not read
     - not run (router's checker: 14 markers left)
     - not run
   * - `eco_df05b7d <eco_1_1.rst>`_
     - ``df05b7d``
     - as ``eco_4557922``, with the new flops moved off the M2 wires that stay: 104 neighbours changed, 41 kept their 1.0 wiring after four restore rounds; 463 rerouted nets by DEF comparison, since the 14 restored clock nets came back at the default width; not taken to sign-off
     - +24.9 (repair stage)
     - 0
     - +8.8 (repair stage)
     - not read
     - not run (router's checker: 11 markers naming only ECO nets)
     - not run
   * - `eco_b9556d4 <eco_1_1.rst>`_
     - ``b9556d4``
     - the restore of ``b9556d4`` (clock nets read back with their rule) on the apply output of ``eco_df05b7d``: 41 of 104 neighbours kept, 449 rerouted nets; sign-off of 1.1 with ``--release``: SIGNOFF PASS, 30 checks; every own script passed
     - +24.9
     - 0
     - +8.4
     - 0
     - 0
     - 8,765.6
   * - `release_285be6c <release_285be6c.rst>`_
     - ``285be6c``
     - ``make signoff`` with ``--release`` from a clean checkout: 1.0 rebuilt and signed off again (29 checks, lock in the source checkout), the 1.1 ECO applied to it (449 rerouted nets) and signed off (30 checks), every own script on both layouts; release 1.1. Figures of 1.1
     - +24.9
     - 0
     - +8.4
     - 0
     - 0
     - 8,765.6
   * - `full_daadbc2 <full_955776b.rst>`_
     - ``daadbc2`` flow, bench of ``946ceb1``
     - release 1.2 RTL (1.1 flag folded, openings mended) from synthesis on the core fixed at RTL freeze, working build to GDS and views; sign-off with ``--record``: every check passes but ``crossings`` (chain 9 ends on a middle synchronizer stage)
     - +21.3
     - 0
     - +10.1
     - 0
     - 0
     - 8,802.9
   * - `full_955776b <full_955776b.rst>`_
     - ``955776b`` flow, ``546eb73`` timing ECO stage
     - as ``full_daadbc2`` with no chain ending on a synchronizer stage; the timing ECO stage's route stopped on a pin with no access point (DRT-1231), and its retry with 4,287 more nets ended with 35 router violations; not taken to sign-off
     - +5.9 (ECO stage, before repair)
     - 0
     - -3.1 (ECO stage, before repair)
     - 0
     - 35 (router's checker)
     - not read
   * - `full_513c366 <full_513c366.rst>`_
     - ``513c366`` flow (stages up to detailed route from ``full_955776b``)
     - the timing ECO stage routes every net again from its guides: 21 cells, router 0 violations; GDS and views; sign-off with ``--record``: SIGNOFF PASS (29 checks); the floorplan check fails ``chain_leaves`` (chain 9 visits a leaf twice)
     - +19.0
     - 0
     - +9.7
     - 0
     - 0
     - 8,802.3
   * - `full_0284e99 <full_513c366.rst>`_
     - ``0284e99`` flow (from the scan order stage; earlier stages from ``full_daadbc2`` and ``full_955776b``)
     - every chain visits each clock leaf once; GDS and views; sign-off with ``--record`` and then ``--release``: SIGNOFF PASS (30 checks); every own script passes; release 1.2
     - +17.7
     - 0
     - +9.2
     - 0
     - 0
     - 8,802.4
