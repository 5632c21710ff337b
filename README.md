# Tioga-CR Doppler tracker

`doppler_tracker` removes the carrier offset of an 8 GBd QPSK downlink before
the samples reach the equalizer of a free-space optical ground-terminal modem.
It takes eight samples in every cycle of a 1.0 GHz sample clock and hands eight
derotated samples to the next block in every cycle. A third-order loop tracks
the Doppler shift of a low-orbit pass (±4.5 GHz at up to 70 MHz/s), a
memory-based 1,024-point FFT of the fourth power finds the offset at the start
of a pass, and offsets that grow towards ±1 GHz are handed to the
local-oscillator laser in 244 kHz steps. The block is laid out flat in ASAP7
with 63,987 synthesized standard cells and nine SRAMs, three clocks
(`clk_samp`, `clk_reg`, `clk_tune`), a planned sample-clock trunk with three
root gates, and two modes (functional and scan shift).

![routed layout](runs/layout.png)

Release 1.2 is the current design. Its RTL holds the sticky loss-of-lock
flag of release 1.1 and the mend of two faults at the loop's openings, and it
is laid out from synthesis by the current flow. Run `full_0284e99` (`make
final views NUM_CORES=8` in the working build) finished the layout from the
scan order stage on, over the earlier stages of runs `full_daadbc2` and
`full_955776b`. `signoff run signoff/doppler_tracker.toml` gave SIGNOFF
PASS on that layout with `--record` and then with `--release`
(30 checks passed), and every own script passed on it. The committed views
and the layout picture are that run's, and every figure below is from it
unless a row names another run. The table of runs is in `runs/`.

## Release 1.2

Release 1.2 changes the function in one place: the rule of the
specification's section Gating and drain holds at every opening of a stopped
region, load windows included. On the region's first edge the NCO applies
none of the loop filter's terms (`rtl/nco.v`), and a four-cycle load window
clears the region like a full opening (`rtl/gate_control.v`), for the loop
and the search region. The bench's gating run checks it with four opening
sequences after its own test, and `+test=openings` runs them alone.

The sticky loss-of-lock flag of release 1.1 (`LOOP_STATUS.LOCK_LOST`) is part
of the RTL and the bench, so the layout is built from synthesis and needs no
functional ECO. The core keeps its size from RTL freeze (168.21 x 120.15 um),
which keeps the outline inside the specification's 21,480 um².

The ECO stages, patch and sign-off configuration that built release 1.1 on
the routed 1.0 database stay in `eco/`, outside the build and CI. They run
with the Makefile of commit `285be6c` (`make eco_final eco_views eco_signoff`
there).

| Figure | 1.1 (`release_285be6c`) | 1.2 (`full_0284e99`) |
|---|---|---|
| Synthesized cells, placed cells, registers | 63,603, 65,512, 5,221 | 63,987, 65,981, 5,221 |
| Standard-cell area, utilization at floorplan | 8,765.6 um², 53.07% | 8,802.4 um², 53.34% |
| Setup slack, func, SS / TT / FF (worst endpoint) | +24.9 / +274.3 / +407.3 ps | +17.7 / +273.2 / +367.1 ps |
| Setup slack, shift, SS (worst endpoint) | +5,416 ps | +5,383 ps |
| Hold slack, SS / TT / FF (both modes) | +17.3 / +17.6 / +8.4 ps | +18.2 / +15.5 / +9.2 ps |
| Workload power | 52.59 mW | 52.72 mW |
| clk_samp insertion delay, skew, trunk (SS, `make clock_report`) | 277.1 ps, 50.4 ps, 77.5 ps | 297.7 ps, 64.4 ps, 80.3 ps |
| Worst clock-path transition, SS / TT / FF | 81.5 / 77.6 / 78.8 ps | 59.2 / 54.8 / 55.3 ps |
| Hold buffers (shift paths only, functional) | 733 (17, 716) | 758 (24, 734) |
| Static IR drop, DRC, LVS | 0.80%, 0, clean | 0.80%, 0, clean |
| Sign-off | SIGNOFF PASS with `--release` | SIGNOFF PASS with `--release` |

Known weaknesses of release 1.2:

- `make signoff` on a clean clone has not been run for 1.2. The layout was
  built in the working build at a fixed thread count (eight), each stage by
  the last run that changed its inputs: synthesis to global placement by
  run `full_daadbc2`, scan stitch to clock tree by `full_955776b`, and the
  scan order stage onward by `full_0284e99` (`runs/full_955776b.rst`,
  `runs/full_513c366.rst`). The stage stamps hash each stage's scripts, so
  their content equals the commit's.
- The timing ECO stage routes every net again after its repair (51 min at
  eight threads in run `full_0284e99`).
- Chain 9 ends with the clock-leaf run of its last flop other than a
  synchronizer stage, placed after the ungated region's synchronizer
  leaves. That one link goes from an earlier clock arrival to a later one,
  and is timed and repaired for hold like any other shift path.
- Two control mutants survive (18 of 20 caught, the bar is 14). The search
  window's load strobe held at 1 (`peak_picker.v`, line 30) changes only
  when a `SEARCH_WINDOW` write takes effect during a search, which the
  interface leaves free; an internal assertion cannot be compiled against
  the flattened mutant netlist (`runs/signoff_4ce847b.rst`). The search
  status acknowledge's `!samp_ready_s` term held at 0 (`reg_port.v`, line
  518) is equivalent at the ports from the zero start: the search region's
  request falls on the clk_samp edge where `samp_ready` falls, and both cross
  identical synchronizers, so the term never decides. No test was added for
  either.
- The openings checks see the I term, the rho step and the R term only at a
  full reopening with no word in the lanes, and with a rho preload far above
  a real pass's (at 2,462 a stale rho step moves theta by about a third of
  an LSB a word). Load windows and reopenings under traffic are checked for
  the P term. A stale term of a word whose error E is 0 cannot be seen. The
  clear that a load window gives the search region has no test: the
  abort already holds the region's control in reset while it is stopped,
  so no port shows it.
- A withdrawn close (`GATE_CTRL` reopening the loop during its drain) has no
  test.
- The timing models have a late clock-to-output arc only, and their setup
  and hold arcs carry no on-chip-variation derate (integration notes,
  section View check). The SRAMs have typical views only, so every figure
  through them, inside the block, is an estimate with a 10% derate.
- Functional hold takes 734 buffers, mostly on
  register-to-register paths with no logic (the lanes' sample delay lines
  and the port registers) that cross between leaves.
- The flow's stage stamps are rewritten by each `make` in the build folder,
  so two `make` commands at once in one build folder can race and rebuild
  stages. Run one `make` at a time in a build folder.
- The lock is compared in the source checkout by `make signoff`, since the
  clean clone has no locked copy beside it, where sign-off reports it as not
  applicable.

## Earlier releases

Release 1.0 is commit `6d1766c`: `make signoff SIGNOFF_FLAGS=--release` on a
clean checkout gave SIGNOFF PASS and every own script passed (run
`release_6d1766c`, `runs/release_6d1766c.rst`). Release 1.1 is commit
`285be6c`: it added `LOOP_STATUS.LOCK_LOST` as a functional ECO of 197 cells
on the routed 1.0 database, with no 1.0 cell moved and 449 rerouted nets,
and `make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean clone gave
SIGNOFF PASS for both (run `release_285be6c`, `runs/release_285be6c.rst`; the
ECO's runs are in `runs/eco_1_1.rst` and its picture in
`runs/layout_1_1.png`). Both releases have the two opening faults that 1.2
mends. Their hand-off views are committed at those commits.

## Targets and results

Every figure below is from run `full_0284e99` (flow of `0284e99` in the
working build, bench of `946ceb1`) unless the row names another run. Clock
figures are at SS unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Both modes signed off at SS, TT and FF | SIGNOFF PASS | SIGNOFF PASS, with `--record` and with `--release` | full_0284e99 |
| Setup slack, func, SS / TT / FF | ≥ 0 | +17.7 ps / +273.2 ps / +405.7 ps at registers and inputs; +203.1 ps / +307.3 ps / +367.1 ps at outputs | full_0284e99 |
| Setup slack, shift, SS | ≥ 0 | +5,413 ps at registers and inputs; +5,383 ps at outputs | full_0284e99 |
| Hold slack, worst of both modes and corners | ≥ 0 | +9.2 ps (FF) | full_0284e99 |
| Uncertainty: clk_samp setup, others, hold | 30 ps, 3%, 10 ps | in both SDCs; `sdc` check passes | full_0284e99 |
| Samples: input delay, output delay | 400 ps, 450 ps | in the SDC from the mean clock arrival; port skew 31.6 ps | full_0284e99 |
| Laser offset output delay | 4.4 ns | in the SDC; `slack` passes | full_0284e99 |
| Register port input and output delay | 2.0 ns | in the SDC; `slack` passes | full_0284e99 |
| clk_samp insertion delay, every flop and SRAM clock pin | ≤ 350 ps | 297.7 ps (`make clock_report`); mean 231.3 ps in sign-off | full_0284e99 |
| clk_samp skew across all regions | ≤ 80 ps | 64.4 ps (`make clock_report`); 47.1 ps in sign-off | full_0284e99 |
| Trunk ahead of each root gate | ≤ 100 ps | 80.3 ps (`make clock_report`) | full_0284e99 |
| Transition on every clock-path pin, every corner and mode (specification) | ≤ 100 ps | 59.2 / 54.8 / 55.3 ps at SS / TT / FF (`make clock_report`) | full_0284e99 |
| Clock-pin slew at TT (kit) | ≤ 60 ps | 37.7 ps (sign-off) | full_0284e99 |
| Data slew, Liberty limit | ≤ 320 ps | no pin over; `electrical` passes | full_0284e99 |
| Loop delay, NCO register back to itself | ≤ 10 cycles | 9 | full_0284e99 (bench) |
| Search time, one butterfly | ≤ 6,000 cycles | 5,646 | full_0284e99 (bench) |
| Throughput | one word a cycle | 1.000 word per cycle | full_0284e99 (bench) |
| SLVT share | ≤ 28% of cells | 0.88% (of 64,168, final layout) | full_0284e99 (`make final_shares`) |
| Gated share of clk_samp flops | ≥ 95% | 98.94% (4,563 of 4,612, final layout) | full_0284e99 (`make final_shares`) |
| Link-down standard-cell power | ≤ 15% of full load | 3.5% (0.932 of 26.366 mW) | full_0284e99 (`scripts/power_ratio.sh`) |
| Static IR drop per rail | ≤ 3% | 0.80% (VSS, 5.6 mV); VDD 0.73% | full_0284e99 |
| Floorplan: utilization at floorplan, aspect | 53%, 1.4:1 | 53.34%, 1.400:1 (core 168.21 x 120.15 um, fixed at RTL freeze) | full_0284e99 (`make check`) |
| Outline (locked goal) | ≤ 21,480 um² | 21,474.8 um² (172.53 x 124.47 um) | full_0284e99 |
| Signal routing layers | M1 to M7 | M2 to M7; `routing` passes | full_0284e99 |
| Scan chains | 18, none ending on a synchronizer's first stage | 18, none ending on any synchronizer stage, each visiting its clock leaves once with at most one region crossing (`make check`); `scripts/scan_shift.sh` passes | full_0284e99 |
| Synthesized size | specification: 63,987 (first estimate 52,000); sign-off bar 1.5 x the locked 104,000 | 63,987 (58,814 logic) | full_0284e99 |
| DRC, LVS, router violations | none | 0, clean, 0 | full_0284e99 |
| Power on the workload | | 52.7 mW (34.3 mW in the SRAMs, 1.2 mW leakage) | full_0284e99 |

The cell counts are named by what they count: 63,987 standard cells
synthesized, 64,168 logic, buffer and clock cells in the final layout
(`scripts/hold_buffers.tcl`, without taps, fill and tie cells), and 65,981
placed cells in sign-off.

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
| `views/` | the committed hand-off abstract and SS and FF timing models, generated by `make views` from the release 1.2 layout (run `full_0284e99`) |
| `eco/` | the release 1.1 ECO (patch, cone diff, ECO, restore and repair stages, its sign-off configuration and picture script), which runs at commit `285be6c` and is not part of the build |
| `signoff/` | the sign-off configuration, its shared part, the locked limits and the pending list |
| `runs/` | run records, the table of runs and the layout picture |

## Tools

The project needs the machine's installed tools and nothing from the network:
the sign-off command `signoff` (the project's sign-off; only `SIGNOFF PASS`
is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`),
the ASAP7 platform that ships with it, Verilator, Icarus Verilog, and Python 3
with NumPy for the reference model. The 1.1 ECO at commit `285be6c` also
needs the solver `z3` and `patch`.

## Commands

Run one `make` at a time in a build folder: each `make` rewrites the stage
stamps, and two at once can race and rebuild stages.

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: RTL sign-off checks (lock, design, bench, mutants, coverage), the flow through global placement and scan stitch, the placement gate in both modes, early sign-off, and the floorplan check with its bad input |
| `make all` | synthesis to detailed placement, timing at SS in both modes, floorplan, chain order, gated-share and SLVT checks |
| `make final` | every stage to the routed, filled database and its GDS, with the scan order stage after the clock tree and the timing ECO stage (`make eco`) between detailed route and fill |
| `make views` | the hand-off views from the final layout into `build/flow/views/` |
| `make clock_report timing final_shares` | the clock tree report (latency, skew, the transition at every clock-path pin), timing, and the gated and SLVT shares of the final layout, with parasitics extracted once by `flow/extract.tcl` |
| `make hold_buffers path_reports` | hold buffers by class, the worst setup and hold paths, each root gate's latency and enable slack |
| `make check_views check_views_bad` | the view check on the built views, and on views broken on purpose, where it must fail |
| `make check_chain_order_bad` | the chain order check on the chains as stitched before the tree, where it must fail |
| `make feed_points` | the IR feed points from the power grid, written into `signoff/doppler_tracker.common.toml` |
| `make signoff` | rebuilds every result from a clean checkout to GDS and views, compares the lock in this checkout, runs `signoff` (with `SIGNOFF_FLAGS=--release` for a release) and every own script on the final layout, and fails where any of them fails |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run_xcheck.sh` | four-state simulation (Icarus): no control output unknown after each reset |
| `scripts/scan_shift.sh` | shifts a pattern through all 18 chains of the placed or final netlist |
| `scripts/power_ratio.sh` | link-down standard-cell power against the sustained workload, and the gated share |

## Status

What is closed:
- Specification, interface, design review and integration notes (`doc/`),
  reference model and generated cases, full RTL with `BUTTERFLIES` = 1.
- The bench (twelve runs, the openings checks in the gating run), coverage
  (98.9% of lines, 98.5% of branches), mutants (30 of 30 over all
  modules, 18 of 20 in control logic) and equivalence (every register
  proved) pass in sign-off, and the bench passes on both netlists from
  random starts (`gatesim`), in run `full_0284e99`.
- The flow from synthesis to GDS: floorplan on the core fixed at RTL freeze,
  power grid, scan swap and stitch, trunk and root gates, clock trees with
  split levels, SRAM and slew buffers and balancing, scan chains reordered by
  clock leaf after the tree and ended on no synchronizer stage, repair,
  routing, the timing ECO stage, fill and GDS, and the hand-off views.
- Release 1.2: run `full_0284e99` signed off with `--record` and
  `--release`, its views and picture committed, every own script passed on
  it (clock report in six mode-corners, floorplan and chain order with the
  bad chains failing, shares, hold buffers, path and gate reports, view
  check with the bad views failing, scan shift on 18 chains, power ratio
  with its bad input failing).
- `make feed_points` writes the feed points into the shared sign-off file
  again; on the 1.2 power grid it rewrote them unchanged.
- CI: `.ci/run` with an empty HOME in a fresh clone of `0deee49` passed 8 of
  8 in about 24 minutes.
- Releases 1.0 (`release_6d1766c`) and 1.1 (`release_285be6c`), section
  Earlier releases.

What is open:
- `make signoff SIGNOFF_FLAGS=--release` on a clean clone of release 1.2.
- `signoff/pending` is empty. No locked limit was found to misstate the
  requirements.
- The known weaknesses listed under Release 1.2.

The RTL was frozen at commit `3cc69bc` and has changed since only for the
1.1 flag (folded at `e9a6166`) and the mend of the loop's openings
(`9f426c8`), each from a failing test or a fault shown in simulation.
