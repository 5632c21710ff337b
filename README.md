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

The design is **signed off**: `make signoff` on a clean checkout of commit
`4ce847b` built it from synthesis to GDS, and `signoff` gave SIGNOFF PASS in
both modes at SS, TT and FF (run `signoff_4ce847b`). The project's own
scripts on the same layout passed as well. The figures below come from the
runs named in each row, and the table of runs and their records are in
`runs/`.

## Targets and results

Run `signoff_4ce847b` is `make signoff` on a clean checkout of commit
`4ce847b` (flow of `986d5e7`, RTL of `3cc69bc`, the RTL freeze). Its final DEF
is byte-identical to that of the working run `full_986d5e7`, and every
sign-off figure below is the same in both runs. The bench figures come from
the same runs.
Placement and clock figures are at SS unless the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup slack, func, SS / TT / FF | ≥ 0 | +19.5 ps / +274.5 ps / +403.7 ps | signoff_4ce847b |
| Setup slack, shift, SS | ≥ 0 | +5,350 ps | signoff_4ce847b |
| Hold slack, worst of both modes and corners | ≥ 0 | +8.8 ps (FF) | signoff_4ce847b |
| Uncertainty: clk_samp setup, others, hold | 30 ps, 3%, 10 ps | in the SDC; `sdc` check passes | signoff_4ce847b |
| Port budgets (samples 400/450 ps, laser 4.4 ns, register port 2.0 ns) | as given | in the SDC from the mean clock arrival; port skew 24.8 ps | signoff_4ce847b |
| clk_samp insertion delay | ≤ 350 ps | 282.0 ps at the latest flop by `make clock_report`; mean 234.7 ps in sign-off | signoff_4ce847b |
| Clock skew across regions and ungated leaf | ≤ 80 ps | 56.3 ps by `make clock_report`; 52.9 ps in sign-off | signoff_4ce847b |
| Trunk, pin to root gate | ≤ 100 ps | 77.4 ps, each gate (`doc/trunk_plan.rst`) | signoff_4ce847b |
| Clock-pin slew at TT | ≤ 60 ps | 34.2 ps (sign-off) | signoff_4ce847b |
| Data slew, Liberty limit | ≤ 320 ps | no pin over; `electrical` passes | signoff_4ce847b |
| Loop delay | ≤ 10 cycles | 9 | signoff_4ce847b (bench) |
| Search time, one butterfly | ≤ 6,000 cycles | 5,646 | signoff_4ce847b (bench) |
| Throughput | one word a cycle | 1.000 word per cycle | signoff_4ce847b (bench) |
| SLVT share | ≤ 28% of cells | 0.79% (522 of 66,066, final layout) | signoff_4ce847b (`make final_shares`) |
| Gated share of clk_samp flops | ≥ 95% | 98.94% (4,561 of 4,610, final layout) | signoff_4ce847b (`make final_shares`) |
| Link-down standard-cell power | ≤ 15% of full load | 3.8% (1.005 of 26.283 mW, final layout with its SPEF) | signoff_4ce847b (`scripts/power_ratio.sh`) |
| Static IR drop | ≤ 3% per rail | 0.80% (5.6 mV) | signoff_4ce847b |
| Utilization at floorplan, aspect | 53%, 1.4:1 | 53.04%, 1.400:1 (core 169.3 x 121.0 um) | place_aaf3f75 |
| Synthesized cells | ≤ 1.5 x 104,000 | 63,406 (58,318 logic) | signoff_4ce847b |
| Power on the workload | | 52.8 mW (34.4 mW in the SRAMs, 1.2 mW leakage) | signoff_4ce847b |
| DRC, LVS, router violations | none | 0, clean, 0 | signoff_4ce847b |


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
| `make final` | every stage to the routed, filled database and its GDS, with the timing ECO stage (`make eco`) between detailed route and fill |
| `make clock_report timing final_shares` | the clock tree report, timing, and the gated and SLVT shares of the final layout, with parasitics extracted once by `flow/extract.tcl` |
| `make signoff` | rebuilds every result from a clean checkout to GDS and views, runs `signoff`, the clock report, the share checks, the scan shift and the power ratio on the final layout, and fails where any of them fails |
| `python3 model/make_cases.py` | regenerates `tests/cases/` from the reference model |
| `tb/run_xcheck.sh` | four-state simulation (Icarus): no control output unknown after each reset |
| `scripts/scan_shift.sh` | shifts a pattern through all 18 chains of the placed or final netlist |
| `scripts/power_ratio.sh` | link-down standard-cell power against the sustained workload, and the gated share |

## Status

What is closed:
- Specification, interface and design review (`doc/`), reference model and
  generated cases, full RTL with `BUTTERFLIES` = 1 (the size nearest 52,000
  cells; two butterflies would add about 13,000 cells).
- The bench (twelve runs, about 23 s together), coverage (98.9% of lines,
  98.4% of branches) and mutants (30 of 30 over all modules, 19 of 20 in
  control logic) pass in sign-off, and the bench passes on both netlists
  from random starts (`gatesim`).
- Synthesis, floorplan, power grid, scan swap and 18 stitched chains, trunk
  and root gates, clock trees with balancing, SRAM and slew buffers, repair,
  routing, the timing ECO stage, fill and GDS.
- `make signoff` from a clean checkout of `4ce847b` (run `signoff_4ce847b`):
  SIGNOFF PASS, every applicable check passing (slack, electrical, clocks, DRC, LVS,
  routing, IR drop, power, equivalence, crossings, gatesim, bench, coverage,
  mutants, record among them). `lock` could not compare in the clone, which
  has no lock folder beside it, and passed in the working checkout.
- The project's scripts on the final layout: `make clock_report` passes in
  both modes at SS, TT and FF, `scripts/scan_shift.sh` passes through all
  18 chains of the final netlist, gated share and SLVT share pass, and
  `scripts/power_ratio.sh` reads a link-down ratio of 3.8% with the final
  layout's parasitics.
- CI (`scripts/ci.sh`) passed in a fresh clone on `45f47a7` (782 s); its
  first run is recorded in `runs/ci_12ba491.rst`.

What is open:
- `signoff/pending` is empty. No locked limit was found to misstate the
  requirements.
- The worst clock-tree pin slew is 146.7 ps at TT (147.2 ps at SS), at the
  input of a lanes leaf buffer that the trim step moved up a level. No
  limit binds it. Two tree-stage changes were tried and not kept (see
  `runs/signoff_4ce847b.rst`); a deeper lanes tree would be needed.
- Equivalence passes, but 1 of its 17,214 compare points
  (`u_reg_port.cfg_addr[5]`) rests on 20,000 random cycles, not a proof.
- One control mutant survives (19 of 20 caught): the search window's load
  strobe held at 1 (`peak_picker.v`, line 30). It changes only when a
  `SEARCH_WINDOW` write takes effect during a search, which the interface
  leaves free. An internal assertion cannot be compiled against the
  flattened mutant netlist. The argument is in `runs/signoff_4ce847b.rst`,
  and no better test was written.
- The flow's own clock and timing figures before commit `04c20d2` (run
  `full_41a01f9` and the trunk plan of that time) were read without wire
  parasitics; they are superseded.

RTL freeze: the RTL is frozen at commit `3cc69bc`. A later RTL change needs a
reason from a report, a review or a failing test. None was made after it.
