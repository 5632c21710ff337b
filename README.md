# Tioga-CR Doppler tracker

`doppler_tracker` removes the carrier offset of an 8 GBd QPSK downlink before
the samples reach the equalizer of a free-space optical ground-terminal modem.
It takes eight samples in every cycle of a 1.0 GHz sample clock and hands eight
derotated samples to the next block in every cycle. A third-order loop tracks
the Doppler shift of a low-orbit pass (±4.5 GHz at up to 70 MHz/s), a
memory-based 1,024-point FFT of the fourth power finds the offset at the start
of a pass, and offsets that grow towards ±1 GHz are handed to the
local-oscillator laser in 244 kHz steps. The block is laid out flat in ASAP7
with 63,406 synthesized standard cells and nine SRAMs, three clocks (`clk_samp`,
`clk_reg`, `clk_tune`), a planned sample-clock trunk with three root gates, and
two modes (functional and scan shift).

![routed layout](runs/layout.png)

Release 1.1, which adds a sticky loss-of-lock flag as a functional ECO on the
routed 1.0 database, is **released at commit `285be6c`**: `make signoff
NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone of that commit built 1.0
from synthesis to GDS and views, signed it off again, applied the ECO, and
gave SIGNOFF PASS with `--release` for both `signoff/doppler_tracker.toml`
and `signoff/doppler_tracker_eco.toml` (both modes, SS, TT and FF), with
every own script passing on both layouts (run `release_285be6c`, recorded in
`runs/release_285be6c.rst`; 449 rerouted nets against the plan's bound of
450). Section Release 1.1 has its figures and the weaknesses left.

Release 1.0 is commit `6d1766c`: `make signoff
SIGNOFF_FLAGS=--release` on a clean checkout of that commit built it from
synthesis to GDS and the hand-off views, `signoff run
signoff/doppler_tracker.toml --release` gave SIGNOFF PASS in both modes at
SS, TT and FF, and every one of the project's own scripts passed (run
`release_6d1766c`, recorded in `runs/release_6d1766c.rst`). The figures below
come from the runs named in each row, and the table of runs is in `runs/`.

## Release 1.0

Release 1.0 is commit `6d1766c`, signed off by run `release_6d1766c`. Its RTL,
bench, constraints and flow stages are unchanged in later commits, which add
release 1.1 (`eco/`, its sign-off configuration and make targets) and fix the
read order of three report scripts. It holds:

- the RTL (frozen at `3cc69bc`), the bit-accurate model, the generated test
  cases and the self-checking testbench;
- both modes' constraints (`constraints/`), the flow from synthesis to GDS
  with its timing ECO stage (`flow/`, `Makefile`), and the sign-off
  configuration (`signoff/`);
- the hand-off views that `make views` writes from the final layout: GDS,
  LEF abstract, SS and FF Liberty models, netlist, SPEF and both modes' SDC.
  The abstract and the two models are committed in `views/` as generated
  files, and sign-off compares them with those just built;
- the specification, the interface, the integration notes, the trunk plan
  with each gate's measured latency, and the design review (`doc/`);
- the run records (`runs/`).

| Release figure, run `release_6d1766c` | Value |
|---|---|
| Setup slack, func, SS / TT / FF | +24.9 / +274.3 / +407.3 ps |
| Setup slack, shift, SS | +5,416 ps |
| Hold slack, SS / TT / FF (both modes) | +17.6 / +17.6 / +8.8 ps |
| clk_samp insertion delay, skew, trunk (SS, `make clock_report`) | 277.1 ps, 50.4 ps, 77.5 ps |
| Worst clock-path transition, SS / TT / FF | 81.5 / 77.6 / 78.8 ps (limit 100) |
| Hold buffers (shift paths only, functional, both) | 733 (17, 716, 0) |
| Placed cells, standard-cell area, utilization | 65,330, 8,744.8 um², 56.6% |
| Workload power, link-down ratio | 52.6 mW, 3.6% |
| Static IR drop, DRC, LVS | 0.80%, 0 markers, clean |

Known weaknesses of the release:

- Equivalence passes, but 1 of its 17,214 compare points
  (`u_reg_port.cfg_addr[5]`) rests on 20,000 random cycles, not a proof.
- One control mutant survives (19 of 20 caught): the search window's load
  strobe held at 1 (`peak_picker.v`, line 30). It changes only when a
  `SEARCH_WINDOW` write takes effect during a search, which the interface
  leaves free. An internal assertion cannot be compiled against the
  flattened mutant netlist, and no better test was written. The argument is
  in `runs/signoff_4ce847b.rst`.
- The timing models have a late clock-to-output arc only, and their setup
  and hold arcs carry no on-chip-variation derate (see the integration
  notes, section View check). The SRAMs have typical views only, so every
  figure through them, inside the block, is an estimate with a 10% derate.
- Functional hold still takes 716 buffers, mostly on register-to-register
  paths with no logic (the lanes' sample delay lines and the port
  registers) that cross between leaves.
- The flow's stage stamps are rewritten by each `make` in the build folder,
  so two `make` commands at once in one build folder can race and rebuild
  stages. Run one `make` at a time in a build folder.
- The lock is compared in the source checkout by `make signoff`, since the
  clean clone has no locked copy beside it, where sign-off reports it as not
  applicable.

## Release 1.1

Release 1.1 adds `LOOP_STATUS` bit 1, `LOCK_LOST`: a fall of the lock that the
loop itself shows (a block judged below `LOCK_LEVEL`, or an `in_valid` gap
while the lanes are open) is kept until software writes 1 to the bit, even if
the loop locks again before the next status push. Restarts, closes, lanes
closes, resets and the configuration replay are not losses. The flag rides the
existing loop status push, so no port, address or crossing is added. The plan
(`doc/change_plan_1_1.rst`), its review (findings 17 to 37 in
`doc/design_review.rst`), the specification, the interface and the integration
notes describe it.

The 1.0 RTL, bench, constraints and flow are unchanged, and `make final` still
builds the 1.0 database, which signed off again in the working build (run
`signoff10_9c0693d`: SIGNOFF PASS, 30 checks, the committed 1.0 views
byte-identical to those rebuilt). The change is the patch
`eco/lock_lost.patch` (RTL and bench), applied by `make eco_src` to a copy of
the project under `build/eco/src`. `make eco_final` synthesizes the copy with
the 1.0 settings, finds the changed cones by function (`eco/cone_diff.py`,
every match proved by z3), applies them to the routed 1.0 database with every
1.0 cell in its place (`eco/apply.tcl`), routes the ECO's nets, puts back
the 1.0 wiring of the neighbours that the router changed wherever the router's
checker then finds the layout clean (`eco/restore.tcl`), and repairs only the
ECO's paths on extracted wires (`eco/repair.tcl`; nothing needed repair).
The run records are in `runs/eco_1_1.rst` and the picture, with the ECO's
cells in red, is `runs/layout_1_1.png`.

The ECO's routing went through three forms (`runs/eco_1_1.rst`). Routed with
nothing held (`eco_2c16aff`) it passed every sign-off check but the goal
`nets_rerouted` (491 against 450): the router moved 120 neighbours. Holding
every other net (`eco_e21c392`) met the goal (432) but failed sign-off's
routing and DRC checks on corner spacing, since the router keeps no
corner-to-corner spacing from a held wire's corners; that form is given up.
The current form routes with nothing held and then puts back the 1.0 wiring
of each neighbour that the router changed, in rounds judged by the router's
checker (`eco/restore.tcl`). Its first run kept 39 of 106 neighbours
(`eco_4557922`, 453 by its lists). Two fixes brought it under the bound: new
scan flops now move off the M2 wires of nets that stay (six neighbours had
been moved for nothing but a short to a new flop), and restored clock nets
are read back with their non-default rule (without it they came back at the
default width, found in run `eco_df05b7d`).

Run `eco_b9556d4` (working build, eight threads; the apply output of
`eco_df05b7d`, whose apply stage differs from `b9556d4`'s only by shared code
moved into `eco/shapes.tcl`, checked to give the same placement): 104
neighbours changed by the router, 41 put back after four rounds; 449 rerouted
nets (174 1.0 nets whose pins changed, 63 neighbours, 197 new, 15 removed),
counted by a DEF comparison and by sign-off alike. Sign-off of that layout in
the patched copy (`signoff run signoff/doppler_tracker_eco.toml --release`):
**SIGNOFF PASS**, 30 checks passed, not applicable lock (no locked copy beside
the patched copy; `make signoff` compares it in the source checkout),
antenna, levels, faults. Own scripts (`make eco_scripts`): all passed.

The release run `release_285be6c` (`make signoff NUM_CORES=8
SIGNOFF_FLAGS=--release` on a clean clone of commit `285be6c`, recorded in
`runs/release_285be6c.rst`) rebuilt 1.0 (final DEF byte-identical to the
working build's), signed it off again (SIGNOFF PASS, 29 checks, the lock
compared in the source checkout), applied the ECO with the same router
iterations and restore rounds as above, and built a 1.1 layout whose final
DEF and netlist are byte-identical to those of `eco_b9556d4`. Sign-off of
1.1 in the patched copy gave **SIGNOFF PASS** with `--release` (30 checks,
among them frozen, goals, rebuilt and record), and every own script passed
on both layouts. The 1.1 figures below are those of that run.

| Figure | 1.0 (`release_6d1766c`) | 1.1 (`release_285be6c`) |
|---|---|---|
| Synthesized cells, placed cells, registers | 63,406, 65,330, 5,218 | 63,603, 65,512, 5,221 |
| Standard-cell area | 8,744.8 um² | 8,765.6 um² |
| Setup slack, func, SS / TT / FF | +24.9 / +274.3 / +407.3 ps | +24.9 / +274.3 / +407.3 ps |
| Setup slack, shift, SS | +5,416 ps | +5,416 ps |
| Hold slack, SS / TT / FF (both modes) | +17.6 / +17.6 / +8.8 ps | +17.3 / +17.6 / +8.4 ps |
| Workload power | 52.60 mW | 52.59 mW |
| Link-down ratio (`scripts/power_ratio.sh`) | 3.6% (0.935 of 26.168 mW) | 3.6% (0.937 of 26.185 mW) |
| clk_samp insertion delay, skew (SS, `make clock_report`) | 277.1 ps, 50.4 ps | 277.1 ps, 50.4 ps |
| Worst clock-path transition, SS / TT / FF | 81.5 / 77.6 / 78.8 ps | 81.5 / 77.6 / 78.8 ps |
| Cells added, removed, moved, resized | | 197, 15, 0, 0 (bounds 240, 60, 0) |
| Nets rerouted | | 449 (bound 450) |
| Sign-off routing, DRC | 0 violations, 0 | 0 violations, 0 |
| LVS, IR drop | clean, 0.80% | clean, 0.80% |

Weaknesses left in 1.1:

- Eleven markers of the router's checker that name only ECO nets stood in
  every restore round (single-net spacing and end-of-line markers, one
  minimum-width marker); the checker on small boxes around them found none,
  and sign-off's routing check passed the layout. The restore stage counts
  them and leaves them to sign-off.
- The scan of V1 cuts ignores end caps (it finds more pairs than the deck), and
  the restore is not rerun after a repair's routing (no run needed a repair).
- The 453 of run `eco_4557922` was summed from its lists; it read restored
  clock nets back at the default width and may be too low. Not measured again.
- Mutants: 18 of 20 control mutants are caught in the patched copy (the bar is
  14). One survivor is in a changed module, `reg_port.v` line 518 (the search
  status acknowledge's `!samp_ready_s` term held at 0). It is equivalent at
  the ports from the zero start: the search region's request falls on the
  clk_samp edge where `samp_ready` falls, and both cross identical
  synchronizers, so the term never decides. No test can catch it and none
  was added. The other survivor is the 1.0 one in `peak_picker.v`.
- A withdrawn close (`GATE_CTRL` reopening the loop during its drain) has no
  test.
- The known weaknesses of 1.0 below stand for 1.1 as well.

## Targets and results

Every figure below is from run `release_6d1766c` (`make signoff` on a clean
checkout of commit `6d1766c`, flow of `6d1766c`, RTL of `3cc69bc`) unless
the row names another run. Clock figures are at SS unless the row says
otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Both modes signed off at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS with `--release` | release_6d1766c |
| Setup slack, func, SS / TT / FF | ≥ 0 | +24.9 ps / +274.3 ps / +407.3 ps | release_6d1766c |
| Setup slack, shift, SS | ≥ 0 | +5,416 ps | release_6d1766c |
| Hold slack, worst of both modes and corners | ≥ 0 | +8.8 ps (FF) | release_6d1766c |
| Uncertainty: clk_samp setup, others, hold | 30 ps, 3%, 10 ps | in both SDCs; `sdc` check passes | release_6d1766c |
| Samples: input delay, output delay | 400 ps, 450 ps | in the SDC from the mean clock arrival; port skew 16.3 ps | release_6d1766c |
| Laser offset output delay | 4.4 ns | in the SDC; `slack` passes | release_6d1766c |
| Register port input and output delay | 2.0 ns | in the SDC; `slack` passes | release_6d1766c |
| clk_samp insertion delay, every flop and SRAM clock pin | ≤ 350 ps | 277.1 ps (`make clock_report`); mean 225.2 ps in sign-off | release_6d1766c |
| clk_samp skew across all regions | ≤ 80 ps | 50.4 ps (`make clock_report`); 33.3 ps in sign-off | release_6d1766c |
| Trunk ahead of each root gate | ≤ 100 ps | 77.5 ps (`doc/trunk_plan.rst`) | release_6d1766c |
| Transition on every clock-path pin, every corner and mode (specification) | ≤ 100 ps | 81.5 / 77.6 / 78.8 ps at SS / TT / FF (`make clock_report`) | release_6d1766c |
| Clock-pin slew at TT (kit) | ≤ 60 ps | 30.7 ps (sign-off) | release_6d1766c |
| Data slew, Liberty limit | ≤ 320 ps | no pin over; `electrical` passes | release_6d1766c |
| Loop delay, NCO register back to itself | ≤ 10 cycles | 9 | release_6d1766c (bench) |
| Search time, one butterfly | ≤ 6,000 cycles | 5,646 | release_6d1766c (bench) |
| Throughput | one word a cycle | 1.000 word per cycle | release_6d1766c (bench) |
| SLVT share | ≤ 28% of cells | 0.81% (of 63,517, final layout) | release_6d1766c (`make final_shares`) |
| Gated share of clk_samp flops | ≥ 95% | 98.94% (4,561 of 4,610, final layout) | release_6d1766c (`make final_shares`) |
| Link-down standard-cell power | ≤ 15% of full load | 3.6% (0.935 of 26.168 mW, final layout with its SPEF) | release_6d1766c (`scripts/power_ratio.sh`) |
| Static IR drop per rail | ≤ 3% | 0.80% (VSS, 5.6 mV); VDD 0.65% | release_6d1766c |
| Floorplan: utilization at floorplan, aspect | 53%, 1.4:1 | 53.07%, 1.400:1 (core 168.21 x 120.15 um) | release_6d1766c (`make check`) |
| Outline (locked goal) | ≤ 21,480 um² | 21,474.8 um² (172.53 x 124.47 um) | release_6d1766c |
| Signal routing layers | M1 to M7 | M2 to M7; `routing` passes | release_6d1766c |
| Scan chains | 18, none ending on a synchronizer's first stage | 18, each on its clock leaves in order with at most one region crossing; `scripts/scan_shift.sh` passes | release_6d1766c |
| Synthesized size | specification: 63,406 (first estimate 52,000); sign-off bar 1.5 x the locked 104,000 | 63,406 (58,318 logic) | release_6d1766c |
| DRC, LVS, router violations | none | 0, clean, 0 | release_6d1766c |
| Power on the workload | | 52.6 mW (34.4 mW in the SRAMs, 1.2 mW leakage) | release_6d1766c |

The cell counts are named by what they count: 63,406 standard cells
synthesized, 63,517 logic, buffer and clock cells in the final layout
(`scripts/hold_buffers.tcl`, without taps, fill and tie cells), and 65,330
placed cells in sign-off, which adds the 1,813 tie cells.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, number formats, pipeline, loop, search, clocks and gates, resets, floorplan, sizes and margins |
| `doc/interface.rst` | ports, register port handshake, register map, requests that meet |
| `doc/design_review.rst` | faults found in the plan and in the 1.1 change plan, their fixes and the tests that cover them |
| `doc/change_plan_1_1.rst` | the 1.1 change: interface rows, causes of a loss, where the flag lives, timing across domains, resets, requests that meet, the ECO plan and its bounds |
| `doc/trunk_plan.rst` | the sample-clock trunk and trees, each root's measured latency and enable slack |
| `doc/integration.rst` | integration notes for the chip team: pins, halo, supply and IR, clocks, resets, scan, software sequence, hand-off views |
| `runs/README.rst` | the table of runs and a record of each run that decided something |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; SRAMs, clock gates and synchronizers behind `sram_2p_128x64`, `sram_1p_256x32`, `clock_gate` and `sync_cell` |
| `macros/` | the project's simulation models of the two SRAM macros |
| `model/` | the bit-accurate reference model and the generator of `tests/cases/` |
| `tb/` | the self-checking testbench (twelve runs), the four-state reset check, the scan shift bench and the power wrapper |
| `constraints/` | `func.sdc` and `shift.sdc` |
| `flow/` | synthesis settings and the project's own Tcl stages |
| `scripts/` | the project's own checks and reports: floorplan and chain order, placement gate, gated share, SLVT share, clock report, hold buffers, worst paths, root gates, view check, scan shift, power ratio, CI |
| `views/` | the committed hand-off abstract and SS and FF timing models, generated by `make views` (1.0) and `make eco_views` (1.1, in `views/1.1/`) |
| `eco/` | release 1.1: the RTL and bench patch, the cone diff, the ECO and repair stages on the routed 1.0 database, and the picture with the ECO's cells marked |
| `signoff/` | the sign-off configurations of 1.0 and of the 1.1 ECO, their shared part, the locked limits and the pending list |
| `runs/` | run records, the table of runs and the layout picture |

## Tools

The project needs the machine's installed tools and nothing from the network:
the sign-off command `signoff` (the project's sign-off; only `SIGNOFF PASS`
is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`),
the ASAP7 platform that ships with it, Verilator, Icarus Verilog, Python 3
with NumPy for the reference model, the solver `z3` for the ECO's cone diff,
and `patch` for the 1.1 copy.

## Commands

Run one `make` at a time in a build folder: each `make` rewrites the stage
stamps, and two at once can race and rebuild stages.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: the 1.1 patch applied to a copy, RTL sign-off checks (lock, design, bench, mutants, coverage) on 1.0 and on the patched copy, the flow through global placement and scan stitch, the placement gate in both modes, early sign-off, and the floorplan check with its bad input |
| `make all` | synthesis to detailed placement, timing at SS in both modes, floorplan, chain order, gated-share and SLVT checks |
| `make final` | every stage to the routed, filled database and its GDS, with the scan order stage after the clock tree and the timing ECO stage (`make eco`) between detailed route and fill |
| `make views` | the hand-off views from the final layout into `build/flow/views/` |
| `make clock_report timing final_shares` | the clock tree report (latency, skew, the transition at every clock-path pin), timing, and the gated and SLVT shares of the final layout, with parasitics extracted once by `flow/extract.tcl` |
| `make hold_buffers path_reports` | hold buffers by class, the worst setup and hold paths, each root gate's latency and enable slack |
| `make check_views check_views_bad` | the view check on the built views, and on views broken on purpose, where it must fail |
| `make check_chain_order_bad` | the chain order check on the chains as stitched before the tree, where it must fail |
| `make signoff` | rebuilds every result from a clean checkout: 1.0 to GDS and views, then the 1.1 ECO on it; compares the lock of both configurations in this checkout, runs `signoff` on 1.0 and on 1.1 (with `SIGNOFF_FLAGS=--release` for a release) and every own script on both layouts, and fails where any of them fails |
| `make eco_final eco_views` | release 1.1: patches a copy of the project (`build/eco/src`), synthesizes it with the 1.0 settings, finds the changed cones, applies them to the routed 1.0 database, repairs only the ECO's paths, and writes GDS, SPEF and the 1.1 views |
| `make eco_scripts eco_signoff eco_picture` | every own script on the 1.1 layout, `signoff` on it in the patched copy, and the layout picture with the ECO's cells marked |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run_xcheck.sh` | four-state simulation (Icarus): no control output unknown after each reset |
| `scripts/scan_shift.sh` | shifts a pattern through all 18 chains of the placed or final netlist |
| `scripts/power_ratio.sh` | link-down standard-cell power against the sustained workload, and the gated share |

## Status

What is closed:
- Specification, interface, design review and integration notes (`doc/`),
  reference model and generated cases, full RTL with `BUTTERFLIES` = 1.
- The bench (twelve runs), coverage (98.9% of lines, 98.4% of branches) and
  mutants (30 of 30 over all modules, 19 of 20 in control logic) pass in
  sign-off, and the bench passes on both netlists from random starts
  (`gatesim`).
- The flow from synthesis to GDS: floorplan, power grid, scan swap and
  stitch, trunk and root gates, clock trees with split levels, SRAM and slew
  buffers and balancing, scan chains reordered by clock leaf after the tree,
  repair, routing, the timing ECO stage, fill and GDS, and the hand-off
  views.
- Release 1.0 (run `release_6d1766c`), above: SIGNOFF PASS with
  `--release`, the lock compared in the source checkout, and every own
  script passing on the final layout (clock report with the clock-path
  transition limit in both modes at SS, TT and FF, floorplan and chain
  order, chain order rejected on the stripe-stitched chains, gated and SLVT
  shares, hold buffers, path and gate reports, view check and its bad input,
  scan shift on all 18 chains, power ratio).
- Hold buffers fell from 3,862 (2,949 on shift paths) in run
  `signoff_4ce847b` to 733 (17 on shift paths), the worst clock-path
  transition from 147.2 ps to 81.5 ps at SS, and standard-cell area from
  8,912.1 to 8,744.8 um² (`runs/release_6d1766c.rst`).
- CI: the README's test command (`.ci/run`, which runs `scripts/ci.sh`)
  passed 8 of 8 in 892 s with an empty HOME in a fresh clone of `6d1766c`
  (recorded in `runs/release_6d1766c.rst`).
- Release 1.1 (commit `285be6c`, run `release_285be6c`, section Release
  1.1): the ECO of 197 cells on the routed 1.0 database, with no 1.0 cell
  moved or resized and 449 rerouted nets; `make signoff
  SIGNOFF_FLAGS=--release` on a clean clone gave SIGNOFF PASS for both
  configurations (for 1.1: bench with the new tests, gatesim, coverage,
  mutants, equivalence with the resynthesized patched RTL, rtl, frozen, goals,
  slack in both modes at SS, TT and FF, routing, DRC, LVS, IR, power, rebuilt
  views, record), and every own script passed on both layouts. The flow's
  worst-path report reads the same +8.4 ps hold at FF as sign-off on 1.1.
- CI: `.ci/run` with an empty HOME in a fresh clone of `e9e54c6` passed 10
  of 10 in 1,442 s, with the 1.1 own scripts running beside it.
- The flow's own hold report read +6.9 ps on `scan_in[1]` where sign-off
  read +8.8 ps: the worst-path, gate and clock reports read the constraints
  before the parasitics, so the port budgets counted from a mean clock
  arrival picked without wires (1.9 ps earlier at the chosen reference
  register). They now read the constraints again after the parasitics and
  agree with sign-off. Sign-off's +8.8 ps holds for 1.0 and +8.4 ps for 1.1 (run `eco_b9556d4`; +8.5 ps in `eco_2c16aff`),
  where the reference register is picked again among the new flops.

What is open:
- In shift mode at FF the flow's worst-path report reads +8.4 ps on the
  `scan_in[1]` path of 1.0, where sign-off reads +8.8 ps in both modes and
  the report reads +8.8 ps in func (run `release_285be6c`). The cause of this
  0.4 ps was not traced; sign-off's figure is the one that holds.
- `signoff/pending` is empty. No locked limit was found to misstate the
  requirements.
- The known weaknesses listed under Release 1.0, and those under Release 1.1.

RTL freeze: the RTL is frozen at commit `3cc69bc`. A later RTL change needs a
reason from a report, a review or a failing test. None was made after it.
