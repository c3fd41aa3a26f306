# che: uplink channel estimator bank

`che` is one uplink channel estimator bank of a WCDMA small-cell baseband chip, on IHP SG13G2. It takes half-chip
I/Q samples of one receive antenna, despreads each user's DPCCH with its long scrambling code at 16 half-chip delays,
four chips a cycle, combines pilots with decided TFCI and TPC symbols, filters the estimates over four slots with one
of eight Doppler weight sets, zeroes taps below a scaled noise floor, and sends sixteen 12-bit complex taps per user
slot to the equalizers. It serves 112 users a slot at 117.5 MHz, with ten SRAMs (sample ring, user contexts, tap
history) and a 32-bit AXI4-Lite port for configuration.

![routed che: Metal4 orange, Metal5 red, TopMetal1 supply straps grey, SRAMs blue](runs/routed.png)

Routed layout of run r12 after its second ECO round (RTL of commit 255c48d, flow of commit b3ef361): the upper
routing metals, the supply straps and the ten SRAMs, with the 140 um routing corridor between the two SRAM columns.
The placement, with flops coloured by unit, is in `runs/placed.png`.

## Status

The block is **not signed off**: setup misses by 0.792 ns on four endpoints, and SRAM pins and ECO buffers break
the slew and capacitance limits. RTL freeze holds from commit 255c48d, and the outline is fixed from its synthesized area: a
3:2 core of 2,755.68 x 1,837.08 um at 53.86%, die 2,796.00 x 1,882.44 um (arithmetic in `doc/plan.rst`,
Floorplan).

Run r12 built the frozen RTL from an empty build folder through every stage by `make signoff` (3 h 23 min of
stages, times in `runs/r12_eco_signoff.rst`) and ran the whole sign-off on the GDS of its first ECO round, in `func`
and `shift` at every corner. That run (flow of commit 4427d13, sign-off configuration of the same commit) passed 26
checks, among them DRC (the kit's main rules), LVS, antenna, routing, gate-level simulation, equivalence,
crossings, power (74.8 mW) and IR drop; it left slack and electrical open and failed `sdc` on the scan ports'
`func` window, which the configuration now budgets (commit 23fe8c3; `signoff run --only sdc` then passed 21 of 21
on the same database). Its verdict was SIGNOFF FAIL for that reason.

The ECO now runs in two rounds (commit b3ef361). The second round, run on r12's first-round database, took setup
from -0.827 to -0.792 ns and left the SRAM slews unchanged. The whole sign-off of its database and GDS, recorded in
`runs/signoff.csv` (configuration of commit 23fe8c3, `func` and `shift` at every corner), ended **SIGNOFF OPEN**:
27 checks passed, and slack and electrical are open with their figures in `signoff/pending`. Unless a row says
otherwise, the figures below come from that run (record `runs/r12_eco_signoff.rst`).

| target | limit | measured | from |
|---|---|---|---|
| chips per cycle per delay (C) | 3 to 4 | 4 | signoff bench, run r12 |
| array hold of a user slot | at most 2,560/C + 20 = 660 cycles | 643 cycles | signoff bench, run r12 |
| users served in a slot, sustained | at least 112 | 112 | signoff bench, run r12 |
| last chip to last tap beat, uncontended | at most 1,200 cycles | 1,155 cycles | signoff bench, run r12 |
| cells | about 31,000 planned, 62,000 locked (x1.5 at synthesis) | 71,677 logic cells without ABC buffers, 11,516 flops; 147,181 synthesized with ABC buffers | synthesis and `check-cells`, run r12 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30 (96.7%), 19 of 20 (95%) | signoff mutants, run r12 |
| coverage | 90% of lines and branches | 99.6% of lines (1,368 of 1,373) and 99.6% of branches (552 of 554), four written exclusions | signoff coverage, run r12 |
| core outline, utilization of the placed design | 3:2 at 54% | 2,755.68 x 1,837.08 um at 53.86%; 57.59% placed | `check-floorplan`, run r12 |
| setup with OCV, slow; hold at every corner | met | `func` setup -0.792 ns slow (4 of 23,863 endpoints, 1.471 ns in all); hold met in both modes (worst +0.032 ns) | signoff slack, run r12 second ECO round |
| setup after the first ECO round | met | -0.827 ns, 5 endpoints (sign-off's figure and the flow's extraction as sign-off extracts agree, as on r10) | signoff slack, run r12 first ECO round |
| slew and capacitance limits | met | 19 slew misses slow (worst SB2 A_DIN[34] 0.932 ns against 0.595), 22 capacitance misses (worst 344.7 fF against 300; SRAM A_DOUT pins over their 64 fF) | signoff electrical, run r12 second ECO round |
| DRC, LVS, antenna, routing | clean | passed: DRC main rules 3 of 3, LVS 11 of 11, antenna, routing 6 of 6 | signoff, run r12 second ECO round |
| gate-level simulation, equivalence | pass | gatesim 24 of 24, equiv 6 of 6 | signoff, run r12 second ECO round |
| power | sign-off's power items pass | 74.8 mW on the workload run at the typical corner (clock 25.0 mW) | signoff power, run r12 second ECO round |
| static IR drop per rail | at most 3% | VSS 0.221% (2.66 mV), VDD 0.169% (2.02 mV), fed at the 266 strap crossings of each rail | signoff ir, run r12 second ECO round |
| insertion delay and skew of `clk`, slow corner | at most 3.0 ns and 0.6 ns | 2.322 ns and 0.553 ns, routed and extracted at the slow corner's capacitance (PASS) | `make check-clock`, run r12, each ECO round's database |
| no instance outside the cell lists | none | none of 570,760 instances (PASS) | `make check-cells`, run r12 second ECO round (570,769 after the first) |
| pre-route RC fitted, 500 worst endpoints | within 5% of extracted | missed: 477 of 500 within 5% with the fit (worst 10.3% at u_scheduler.repeated_part_q[9]), 410 with the platform's values (worst 15.1%); r09 had 24 | `make rc-fit`, run r12 |
| stage setup margins | derived from this block's runs | synthesis 6.41, placement 1.55, clock tree 1.25, global route 1.55 ns (PASS, on the flow's extraction of the routed database before the ECO) | `make stage-margins`, run r12 |
| scan shift through the eight chains | every chain shifts in its length | all 8 chains, 11,516 flops, 128 bits each (PASS) | `make check-scan`, run r12, each ECO round's database |
| no control output unknown after reset (four-state Icarus) | none | none of 9 control outputs in 2,733 cycles after each reset | `make check-reset`, run r12 |
| whole sign-off, recorded | SIGNOFF PASS | SIGNOFF OPEN: 27 passed, slack and electrical open | `signoff run signoff/che.toml --record`, commit 23fe8c3 on run r12's second ECO round |

Open items stand in `signoff/pending` with their figures; `runs/README.rst` has the runs table and a record of each
run.

Known weaknesses, found by reasoning, by the bench's authors or by the runs, and not covered by a check:

- The ECO repairs on extracted parasitics, and a net that its repair creates has none until it is routed, so the
  resizer takes the smallest buffer for it. In r12 both rounds inserted sg13g2_buf_1 drivers that, once routed,
  carried 238 to 297 fF with slews of 1.4 to 1.8 ns, and these set the worst setup path each time. The repair
  then read +0.021 and -0.020 ns, and the routed result -0.827 and -0.792 ns. Not yet tried: barring the two
  smallest buffers while the ECO repairs, or sizing each new buffer on its routed load in a further round.
- The last buffer of each SB2 data input drives about 375 fF of routed wire; repair_design on the global route
  judged these nets on its estimate and the ECO's repair_design did not buffer them on the extraction. A slew
  margin for repair at the global route, or buffers placed at the SRAM pins, are not yet tried.
- Detailed routing and its antenna rounds take most of a run: 5,385 s in routing and 4,398 s in the first ECO
  round of r12, each antenna round about 15 to 20 minutes.
- Two mutants survive and are drawn in the runs: a lane's partial-sum bit 7 (the largest 4-chip partial sum of the
  long code's pair structure is 126) and the scheduler's table-entry register reloading outside its write cycle,
  which holds the same value because the slave allows one context access at a time; the prover does not settle the
  last one.
- Zero-delay simulation cannot show a reset synchronizer going metastable; the reset sequence rests on the
  synchronizers' two stages and the timing argument in `doc/interface.rst` (Resets).
- The bench's timing figures come from the ports only: the array hold is the spacing of packets inside a burst.
- The bench's twelve runs take about 65 s under load, over the 40 s that signoff asks for, which slows mutants.

## Layout of the repository

- `rtl/`: SystemVerilog, one module a file; `che` is the top. SRAMs, clock gates and synchronizers sit behind
  wrappers.
- `tb/che_tb.sv`: the self-checking bench, twelve runs (`+test=NAME`), fed by `tests/cases/`, which
  `model/gen_cases.py` writes from the reference model `model/che_model.py`.
- `flow/`: set-up (`setup.py`, `cell_lists.tsv`), constraints by mode (`che_func.sdc`, `che_shift.sdc`,
  `che_common.sdc`), one Yosys or OpenROAD script a stage (synthesis, floorplan, scan flops, power grid, placement,
  scan stitching, clock trunk and tree, global route, route with antenna repair and fill, GDS, two ECO rounds on the
  routed database with their GDS), hand-off views, and
  the project's own checks (`check_floorplan.py`, `check_clock_tree.tcl`, `check_cells.py`, `scan_shift.py`,
  `four_state_reset.py`, `rc_fit.py`, `stage_margins.py`, `power_sources.py`).
- `signoff/`: the sign-off configuration, the specification's locked limits and the pending items.
- `doc/`: the plan (`plan.rst`), the interface (`interface.rst`) and the plan reviews (`design_review.rst`).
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

`make gds` builds the level to GDS and `make eco-gds` adds the two ECO rounds (`build/che/8_eco.gds`, the layout
that sign-off reads); `make signoff` builds it and then runs the sign-off command with `--record` and
the own checks (`check-scan`, `check-reset`, `check-cells`, `check-floorplan`, `check-clock`, `rc-fit`,
`stage-margins`), and prints how long each stage took. `make views` writes the hand-off views (LEF, Liberty and SPEF
per corner, netlists, the SDC of each mode, GDS) into `build/che/views/`. Every stage writes a checkpoint under
`build/che/` and re-runs only when the content of its inputs changes; `BUILD=build/NAME` builds into another folder.
