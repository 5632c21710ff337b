# Tioga-CR Doppler tracker

`doppler_tracker` removes the carrier offset of an 8 GBd QPSK downlink before
the samples reach the equalizer of a free-space optical ground-terminal modem.
It takes eight samples in every cycle of a 1.0 GHz sample clock and hands eight
derotated samples to the next block in every cycle. A third-order loop tracks
the Doppler shift of a low-orbit pass (±4.5 GHz at up to 70 MHz/s), a
memory-based 1,024-point FFT of the fourth power finds the offset at the start
of a pass, and offsets that grow towards ±1 GHz are handed to the
local-oscillator laser in 244 kHz steps. The block is laid out flat in ASAP7
with about 61,500 standard cells and nine SRAMs, three clocks (`clk_samp`,
`clk_reg`, `clk_tune`), a planned sample-clock trunk with three root gates, and
two modes (functional and scan shift).

![routed layout](runs/layout.png)

The design is **not signed off**. The figures below come from the runs named
in each row; the table of runs and their records are in `runs/`.

## Targets and results

Sign-off run `full_41a01f9` is `signoff run signoff/doppler_tracker.toml` on
the routed database built from commit `41a01f9` (its RTL is that of `3cc69bc`,
the RTL freeze); the flow scripts are those of `aaad981`. The bench figures
come from the same run. Placement and clock figures are at SS.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | ≥ 0 | **-3.1 ps** (2 of 11,315 endpoints) / +250 ps / +388 ps | full_41a01f9 |
| Setup slack, shift, SS | ≥ 0 | +5,339 ps | full_41a01f9 |
| Hold slack, worst of both modes and corners | ≥ 0 | +8.0 ps (FF) | full_41a01f9 |
| Uncertainty: clk_samp setup, others, hold | 30 ps, 3%, 10 ps | in the SDC; `sdc` check passes | full_41a01f9 |
| Port budgets (samples 400/450 ps, laser 4.4 ns, register port 2.0 ns) | as given | in the SDC from the mean clock arrival; port skew 24.8 ps | full_41a01f9 |
| clk_samp insertion delay | ≤ 350 ps | 232 ps (mean latency) | full_41a01f9 |
| Clock skew across regions and ungated leaf | ≤ 80 ps | 52.5 ps in sign-off; 71.1 ps at SS by `make clock_report` | full_41a01f9 |
| Trunk, pin to root gate | ≤ 100 ps | 51.0 ps, each gate (`doc/trunk_plan.rst`) | full_41a01f9 |
| Clock-pin slew at TT | ≤ 60 ps | **110.7 ps** at one pin (reset synchronizer) | full_41a01f9 |
| Data slew, Liberty limit | ≤ 320 ps | **827 ps**, 249 pins in the lane phase sum | full_41a01f9 |
| Loop delay | ≤ 10 cycles | 9 | full_41a01f9 (bench) |
| Search time, one butterfly | ≤ 6,000 cycles | 5,646 | full_41a01f9 (bench) |
| Throughput | one word a cycle | 1.000 word per cycle | full_41a01f9 (bench) |
| SLVT share | ≤ 28% of cells | 0.63% (placement) | place_aaf3f75 |
| Gated share of clk_samp flops | ≥ 95% | 98.94% (4,561 of 4,610) | `scripts/power_ratio.sh`, placed database |
| Link-down standard-cell power | ≤ 15% of full load | 2.1% (0.407 of 19.772 mW, placed, no parasitics) | `scripts/power_ratio.sh`, placed database |
| Static IR drop | ≤ 3% per rail | 0.80% (5.6 mV) | full_41a01f9 |
| Utilization at floorplan, aspect | 53%, 1.4:1 | 53.04%, 1.400:1 (core 169.3 x 121.0 um) | place_aaf3f75 |
| Synthesized cells | ≤ 1.5 x 104,000 | 63,406 (58,318 logic) | full_41a01f9 |
| Power on the workload | | 52.8 mW (34.4 mW in the SRAMs) | full_41a01f9 |
| DRC, LVS, router violations | none | 0, clean, 0 | full_41a01f9 |


## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | function, number formats, pipeline, loop, search, clocks and gates, resets, floorplan, sizes and margins |
| `doc/interface.rst` | ports, register port handshake, register map, requests that meet |
| `doc/design_review.rst` | faults found in the plan, their fixes and the tests that cover them |
| `doc/trunk_plan.rst` | the sample-clock trunk and each gate's measured latency |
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
| `scripts/` | the project's own checks: floorplan, placement gate, gated share, SLVT share, clock report, scan shift, power ratio, CI |
| `signoff/` | the sign-off configuration, the locked limits and the pending list |
| `runs/` | run records, the table of runs and the layout picture |

## Tools

The project needs the machine's installed tools and nothing from the network:
the sign-off command `signoff` (the project's sign-off; only `SIGNOFF PASS`
is signed off), OpenROAD-flow-scripts with OpenROAD and Yosys (`$FLOW_HOME`),
the ASAP7 platform that ships with it, Verilator, Icarus Verilog, and Python 3
with NumPy for the reference model.

## Commands

| Command | What it does |
|---|---|
| `scripts/ci.sh` | the test command: RTL sign-off checks (lock, design, bench, mutants, coverage), the flow through global placement and scan stitch, the placement gate in both modes, early sign-off, and the floorplan check with its bad input |
| `make all` | synthesis to detailed placement, timing at SS in both modes, floorplan, gated-share and SLVT checks |
| `make signoff` | rebuilds every result from a clean checkout to GDS and runs `signoff` and the project's own scripts |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run_xcheck.sh` | four-state simulation (Icarus): no control output unknown after each reset |
| `scripts/scan_shift.sh` | shifts a pattern through all 18 chains of the placed or final netlist |
| `scripts/power_ratio.sh` | link-down standard-cell power against the sustained workload, and the gated share |

## Status

What is closed:
- Specification, interface and design review (`doc/`), reference model and
  generated cases, full RTL with `BUTTERFLIES` = 1 (the size nearest 52,000
  cells; two butterflies would add about 13,000 cells).
- The bench (twelve runs, about 23 s together), coverage (90% of lines and
  branches) and mutants (30 of 30 over all modules, 18 of 20 in control
  logic) pass in sign-off, and the bench passes on both netlists from random
  starts (`gatesim`).
- Synthesis, floorplan, power grid, scan swap and 18 stitched chains, trunk
  and root gates, clock trees with balancing and SRAM clock buffers, repair,
  routing, fill and GDS. Of the sign-off checks 25 pass, among them
  equivalence, crossings, DRC, LVS, routing, IR drop, power and the hold
  checks of both modes at every corner.
- CI (`scripts/ci.sh`) passes in about 20 minutes; its first run is recorded in
  `runs/ci_12ba491.rst`.

What is open, each listed in `signoff/pending`:
- Setup at SS misses by 3.1 ps on two butterfly endpoints after extraction.
- 249 to 279 pins exceed the Liberty slew limit: one constant-0 tie cell
  drives 266 inputs in the lane phase sum and a constant-1 tie cell 256 in
  the capture buffer, and repair leaves constant nets alone. Global placement
  now runs `repair_tie_fanout` (commit `880f571`, 1,784 tie cells on the
  placed design); that change has not yet been routed or signed off.
- One clock pin (the clk_samp reset synchronizer) has 110.7 ps of slew at TT;
  the flow's own clock report reads 43 ps at worst on the same database, and
  the difference is not yet explained.
- The link-down ratio and the gated share were measured on the placed
  database without parasitics; a run on the routed database with its SPEF
  was started and is not recorded here.
- Two control mutants survive (the search window's load strobe and a
  ready term of the status acknowledge); both change no behaviour that the
  specification allows the bench to tell apart, as `runs/` and the bench's
  comments explain.

RTL freeze: the RTL is frozen at commit `3cc69bc`. A later RTL change needs a
reason from a report, a review or a failing test.

