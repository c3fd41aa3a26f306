# che: uplink channel estimator bank

`che` is one uplink channel estimator bank of a WCDMA small-cell baseband chip, on IHP SG13G2. It takes half-chip
I/Q samples of one receive antenna, despreads each user's DPCCH with its long scrambling code at 16 half-chip delays,
four chips a cycle, combines pilots with decided TFCI and TPC symbols, filters the estimates over four slots with one
of eight Doppler weight sets, zeroes taps below a scaled noise floor, and sends sixteen 12-bit complex taps per user
slot to the equalizers. It serves 112 users a slot at 117.5 MHz, with ten SRAMs (sample ring, user contexts, tap
history) and a 32-bit AXI4-Lite port for configuration.

This is release 1.0 of `che`. Its figures come from run r13: `make signoff` in a clean checkout of commit 2a8d086
(second ECO round conditional from commit d6a7def), on the frozen RTL of commit 255c48d, then `signoff run
signoff/che.toml --release`. Commits after d6a7def change documents and the pending list only.

![routed che: Metal4 orange, Metal5 red, TopMetal1 supply straps grey, SRAMs blue](runs/routed.png)

Routed layout of run r13: the upper routing metals, the supply straps and the ten SRAMs, with the 140 um routing
corridor between the two SRAM columns. The placement, coloured by unit, is in `runs/placed.png`.

## Status

The block is **signed off**: the whole sign-off of run r13's final database and GDS, in `func` and `shift` at every
corner, ended **SIGNOFF PASS** with 29 checks passed (frozen, rebuilt, levels, faults and record not applicable), and
`signoff/pending` holds no row of the sign-off's. The release run on the same database and GDS, `signoff run signoff/che.toml
--release`, also ended **SIGNOFF PASS**, with 30 checks passed: the record's 23 figures agreed with
`runs/signoff.csv`.

The project's own checks on the same run: `check-scan`, `check-reset`, `check-axi`, `check-cells`,
`check-floorplan`, `check-clock` and `stage-margins` pass, and `make views-check` reads the hand-off views back at
every corner. `rc-fit` misses its target: 491 of the 500 worst endpoints lie within 5%, and the row stays in
`signoff/pending` with its cause.

RTL freeze holds from commit 255c48d, and the outline is fixed from its synthesized area: a 3:2 core of 2,755.68 x
1,837.08 um at 53.86%, die 2,796.00 x 1,882.44 um (arithmetic in `doc/plan.rst`, Floorplan). How setup was closed
before routing (the RC fitted to sign-off's extraction, stage margins, buffers at the SRAM pins, an ECO that only
finishes) is in `doc/plan.rst`, Timing closure, and the run in `runs/r13_closure_signoff.rst`.

| target | limit | measured | from |
|---|---|---|---|
| chips per cycle per delay (C) | 3 to 4 | 4 | signoff bench and goals, run r13 |
| array hold of a user slot | at most 2,560/C + 20 = 660 cycles | 643 cycles (overhead 3) | signoff bench and goals, run r13 |
| users served in a slot, sustained | at least 112 | 112 | signoff bench and goals, run r13 |
| last chip to last tap beat, uncontended | at most 1,200 cycles | 1,155 cycles | signoff bench and goals, run r13 |
| cells | about 31,000 planned, 62,000 locked (x1.5 at synthesis) | 71,676 logic cells without ABC buffers (sign-off's count), 11,516 flops; 147,181 synthesized with ABC buffers | signoff size, run r13; by unit in `doc/plan.rst`, Cell count |
| die area | 5,263,000 to 5,263,600 um2 | 5,263,302 um2 (2,796.00 x 1,882.44 um) | signoff goals, run r13 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 19 of 20 (95%) | signoff mutants, run r13 |
| coverage | 90% of lines and branches | 99.6% of lines (1,368 of 1,373) and 99.6% of branches (552 of 554), written exclusions | signoff coverage, run r13 |
| core outline, utilization of the placed design | 3:2 at 54% | 2,755.68 x 1,837.08 um at 53.86%; 58.28% placed | `check-floorplan`, run r13 |
| setup with OCV, both modes, every corner | met | `func` slow +0.056 ns (SB2 `A_DOUT[39]` to `sram_rdata[39]`); `shift` slow +5.634 ns | signoff slack, run r13 |
| hold at every corner, both modes | met | +0.044 ns at the fast corner (`u_postproc.weights[156]` to a scan input), +0.158 ns slow | signoff slack, run r13 |
| slew, capacitance and fanout limits | met | 0 pins over at every corner in both modes; worst slew 0.169 ns at SB2 `A_ADDR[2]` (at most 0.595), worst load 284.1 fF (at most 300), SRAM `A_DOUT` at most 32.7 fF (at most 64) | signoff electrical, run r13 |
| port skew, clock pin slew | sign-off's limits | `clk` port registers within 0.222 ns of the mean (at most 0.5); clock pin slew 67 ps at typ (at most 150) | signoff clocks, run r13 |
| DRC, LVS, antenna, routing | clean | DRC 0 (590 rules of the kit's main deck), LVS 561,422 instances and 100,012 nets with 0 opens and shorts, antenna and routing passed | signoff, run r13 |
| gate-level simulation, equivalence | pass | gatesim 12 runs from four seeds each, equiv 6 of 6 | signoff, run r13 |
| power | sign-off's power items pass | 74.7 mW on the workload run at the typical corner (clock 24.4 mW) | signoff power, run r13 |
| static IR drop per rail | at most 3% | VSS 0.170% (2.04 mV), VDD 0.133% (1.60 mV), fed at the 266 strap crossings of each rail | signoff ir, run r13 |
| insertion delay and skew of `clk`, slow corner | at most 3.0 ns and 0.6 ns | 2.218 ns and 0.506 ns over every sink with the SRAM clock pins, routed and extracted at the slow corner's capacitance (PASS) | `make check-clock`, run r13 |
| no instance outside the cell lists | none | none of 561,422 instances (PASS) | `make check-cells`, run r13 |
| pre-route RC fitted, 500 worst endpoints | within 5% of extracted | missed: 491 of 500 within 5% with the committed fit (worst -6.01% at `u_postproc.operand_q[1][13]`, +5.80% at `u_scheduler.waiting_part_q[46]`); r12: 477 with its own fit, 237 with the platform's values |  `make rc-fit`, run r13 |
| stage setup margins, used by the flow | no endpoint that met its post-tree margin fails on sign-off's parasitics | placement 1.69, tree 1.38, global route 0.60 ns (from r12) used by the flow; no endpoint that met the post-tree margin fails (PASS); at the global route one endpoint met 0.60 ns and read -0.049 ns before the ECO | `make stage-margins`, run r13 |
| scan shift through the eight chains | every chain shifts in its length | all 8 chains, 11,516 flops, 612 to 1,558 a chain, 128 bits through each (PASS) | `make check-scan`, run r13 |
| no control output unknown after reset (four-state Icarus) | none | none of 9 control outputs in 2,733 cycles after each reset (PASS) | `make check-reset`, run r13 |
| AXI multicycle paths proved | proof | 24 registers proved by k-induction (PASS) | `make check-axi`, run r13 |
| hand-off views read back | port timing of the model equals the block's | 18 figures at each of slow, typ and fast within 1 ps of the block's own timing (PASS) | `make views-check`, run r13 |
| whole sign-off, recorded | SIGNOFF PASS | SIGNOFF PASS, 29 passed | `signoff run signoff/che.toml --record` from `make signoff`, run r13 |
| release | SIGNOFF PASS, nothing open | SIGNOFF PASS, 30 passed (record 23 of 23) | `signoff run signoff/che.toml --release`, run r13 |

Open items stand in `signoff/pending` with their figures; `runs/README.rst` has the runs table and a record of each
run.

Known weaknesses, found by reasoning, by the bench's authors or by the runs, and not covered by a check:

- Margins that remain thin at sign-off: setup +0.056 ns on the SRAM read path of SB2, hold +0.044 ns at the fast
  corner, `clk` skew 0.506 ns against 0.6. A later repair or ECO must keep them.
- The fitted RC overestimates the short nets of dense logic and underestimates the SRAM read paths. The committed fit puts 491 of the 500 worst endpoints within 5% of the sign-off arrival, and no set of layer values reaches all 500: the least-squares optimum over the layer values, predicted on r12's global route, was 477. It stays in `signoff/pending` as an own row.
- The stage margins are each set by the largest loss of one endpoint, the SRAM read registers
  `u_postproc.operand_q`; the medians are 0.08 ns or less after placement. At the global route one endpoint
  (`u_postproc.operand_q[1][13]`) met the 0.60 ns margin and read -0.049 ns extracted as sign-off extracts, before
  the ECO repaired it.
- The timing model of the hand-off views takes every input with a sharp edge, since the ports' driving cell is left
  out to avoid counting it twice at the chip. Against sign-off's conditions (sg13g2_buf_4 at each input) it is up to
  about 50 ps off at `clk_sample`'s inputs at the slow corner (read on run r12's views).
- Detailed routing and its antenna rounds take most of a run: 4,211 s in routing and 2,272 s in the ECO of r13.
- Two mutants survive and are drawn in the runs: a lane's partial-sum bit 7 (the largest 4-chip partial sum of the
  long code's pair structure is 126) and the scheduler's table-entry register reloading outside its write cycle,
  which holds the same value because the slave allows one context access at a time; the prover does not settle the
  last one.
- Zero-delay simulation cannot show a reset synchronizer going metastable; the reset sequence rests on the
  synchronizers' two stages and the timing argument in `doc/interface.rst` (Resets).
- The bench's timing figures come from the ports only: the array hold is the spacing of packets inside a burst.
- The bench's twelve runs take about 55 s, over the 40 s that signoff asks for, which slows mutants.

## Layout of the repository

- `rtl/`: SystemVerilog, one module a file; `che` is the top. SRAMs, clock gates and synchronizers sit behind
  wrappers.
- `tb/che_tb.sv`: the self-checking bench, twelve runs (`+test=NAME`), fed by `tests/cases/`, which
  `model/gen_cases.py` writes from the reference model `model/che_model.py`.
- `flow/`: set-up (`setup.py`, `cell_lists.tsv`), constraints by mode (`che_func.sdc`, `che_shift.sdc`,
  `che_common.sdc`), one Yosys or OpenROAD script a stage (synthesis, floorplan, scan flops, power grid, placement,
  scan stitching, clock trunk and tree, global route, route with antenna repair and fill, GDS, the ECO on the
  routed database with a second round when the first leaves a miss), the generated set-up files (`rc_fitted.tcl`,
  `stage_margins.tcl`), hand-off views with their read-back, and the project's own checks (`check_floorplan.py`,
  `check_clock_tree.tcl`, `check_cells.py`, `scan_shift.py`, `four_state_reset.py`, `rc_fit.py`,
  `stage_margins.py`, `power_sources.py`, `views_readback.tcl`).
- `formal/`: the proof of the AXI multicycle paths (`make check-axi`).
- `signoff/`: the sign-off configuration, the specification's locked limits and the pending items.
- `doc/`: the plan (`plan.rst`), the interface (`interface.rst`), the plan reviews (`design_review.rst`), the flow
  set-up (`flow.rst`) and the integration notes for the chip team (`integration.rst`).
- `runs/`: the runs table, a record of each run that decided something, and the layout pictures (`make picture`,
  `make picture-routed`).

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS signs the block off), Yosys with
read_slang, SymbiYosys, OpenROAD, Verilator, Icarus Verilog, KLayout with its Python module, Python 3 with numpy and pytest, GNU
make, and the IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the flow through global placement with the floorplan and shift-mode constraint checks, the formal proof of
the AXI multicycle paths (`make check-axi`), the model's tests, `signoff run signoff/che.toml --only
lock,design,bench,mutants,coverage` and `signoff run signoff/che.toml --early` on the placed database. The goals are
judged by the whole sign-off only, since the die area goal needs the layout.

`make gds` builds the level to GDS and `make eco-gds` adds the ECO (`build/che/8_eco.gds`, the layout that
sign-off reads); `make signoff` builds it and then runs the sign-off command with `--record` and the own checks
(`check-scan`, `check-reset`, `check-axi`, `check-cells`, `check-floorplan`, `check-clock`, `rc-fit`,
`stage-margins`), and prints how long each stage took. `make views` writes the hand-off views (LEF, Liberty and SPEF
per corner, netlists, the SDC of each mode, GDS) into `build/che/views/`, and `make views-check` reads them back.
`make rc-fitted` and `make margins-derive` make the generated set-up files again from a finished run. Every stage writes a checkpoint under
`build/che/` and re-runs only when the content of its inputs changes; `BUILD=build/NAME` builds into another folder.
