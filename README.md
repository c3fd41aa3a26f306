# che: uplink channel estimator bank

`che` is one uplink channel estimator bank of a WCDMA small-cell baseband chip, on IHP SG13G2. It takes half-chip
I/Q samples of one receive antenna, despreads each user's DPCCH with its long scrambling code at 16 half-chip delays,
four chips a cycle, combines pilots with decided TFCI and TPC symbols, filters the estimates over four slots with one
of eight Doppler weight sets, zeroes taps below a scaled noise floor, and sends sixteen 12-bit complex taps per user
slot to the equalizers. It serves 112 users a slot at 117.5 MHz, with ten SRAMs (sample ring, user contexts, tap
history) and a 32-bit AXI4-Lite port for configuration.

This is release 1.3 of `che`, the release for the chip. Release 1.1 is the signed-off block built by the flow.
Release 1.2 rounds the taps to nearest, ties toward plus infinity, with a control bit (`CTRL[1]`, TAP_FLOOR) that
restores release 1.1's floored taps. Release 1.3 repairs the scheduler, so that a waiting slot is either dropped and
counted or dispatched, never both: releases 1.1 and 1.2 sent a slot's packet and also counted it when a disable
write or a loss of the frame position landed in the cycle of its pick. Both changes were made as functional ECOs,
each on the routed database of the release before it, not by a new build: `rtl/`, the bench, the model, the
cases, the constraints and the flow scripts stay release 1.1's, release 1.2's patches and scripts are in `eco/`
and release 1.3's patches in `eco2/` (plan, sections Functional ECO: tap rounding and Functional ECO: scheduler
pick). Each release has its sign-off configuration: `signoff/che.toml`, `signoff/che_eco1.toml` and
`signoff/che_eco2.toml`.

The figures come from run r17 (`runs/r17_scheduler_pick.rst`), built from an empty build folder at commits 72104bb
(release 1.1's stages) and bc7e875 (release 1.2's stage), with release 1.3's stage at cc8694e. Its steps ran as
separate commands with the arguments of `make signoff`'s recipe, not as one `make signoff`. Release 1.2's layout
came out byte for byte as in run r16 (the same patch list and final DEF). Commits after cc8694e change documents, and the own checks' make recipes into shared
macros that give the same commands.

![the ECO's cells: added red, new flops black, removed blue, on release 1.1's placement](runs/r15_eco1_cells.png)

The cells that the tap rounding ECO added (red) and removed (blue), with the cone's region enlarged on the right
(run r15, made again byte for byte in runs r16 and r17). The routed layout of release 1.1 is in `runs/routed.png`,
its placement by unit in `runs/placed.png`.

## Status

All three releases are **signed off** by run r17: `signoff run signoff/che.toml --record` ended **SIGNOFF PASS**
with 29 checks passed, `signoff/che_eco1.toml` **SIGNOFF PASS** with 30 and `signoff/che_eco2.toml` **SIGNOFF
PASS** with 30 (rebuilt, levels, faults and record not applicable to the ECOs), each ECO's `[frozen]` check passing
with its listed exceptions and its goals. Every own check passed on all three databases. `signoff/pending` is
empty. `runs/signoff.csv` gained release 1.3's rows.

Not done: one `make signoff` with the ECOs' steps from an empty build folder. Run r17 built every stage from an
empty folder, but the stages, the sign-off runs and the own checks ran as separate commands so that the three
releases could be judged side by side in the time of one session. Run r16's one `make signoff` covered releases
1.1 and 1.2 only. No `--release` run was made on release 1.3's database.

| target | limit | release 1.1 (`che`) | release 1.2 (`che_eco1`) | release 1.3 (`che_eco2`) | from |
|---|---|---|---|---|---|
| chips per cycle per delay (C) | 3 to 4 | 4 | 4 | 4 | signoff bench and goals, run r17 |
| array hold of a user slot | at most 2,560/C + 20 = 660 cycles | 643 cycles (overhead 3) | 643 cycles | 643 cycles | signoff bench and goals, run r17 |
| users served in a slot, sustained | at least 112 | 112 | 112 | 112 | signoff bench and goals, run r17 |
| last chip to last tap beat, uncontended | at most 1,200 cycles | 1,155 cycles | 1,155 cycles | 1,155 cycles | signoff bench and goals, run r17 |
| slot dropped and counted, or dispatched | never both | both when an event meets the pick | both when an event meets the pick | never both in the sweep of 36 cases | release 1.3 bench, run `axi +pick_drop` |
| tap scaling | TAP_FLOOR = 0 rounds to nearest, 1 floors as release 1.1 | floor only | both | both | patched model (`make eco1-src`), plan, Wiener filter |
| cells | about 31,000 planned, 62,000 locked (x1.5 at synthesis) | 71,676 logic cells, 11,516 flops; 147,181 synthesized | 71,441 logic cells, 11,518 flops; 146,806 synthesized | 71,504 logic cells, 11,518 flops; 146,868 synthesized | signoff size, run r17 |
| die area | 5,263,000 to 5,263,600 um2 | 5,263,302 um2 (2,796.00 x 1,882.44 um) | the same outline | the same outline | signoff goals and frozen, run r17 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff mutants, run r17 |
| coverage, `DROP_COUNT`'s clear counted | 90% of lines and branches | 99.64% and 99.64% | 99.64% and 99.64% | 99.85% and 99.82% | signoff coverage, run r17 |
| setup with OCV, both modes, every corner | met | +0.034341 ns (`u_combiner.dot_q[12]` to `u_combiner.decision_q[35]`) | +0.034310 ns on the same path | +0.034309 ns | signoff slack, run r17 |
| hold at every corner, both modes | met | +0.034011 ns at the fast corner | +0.034010 ns | +0.034004 ns | signoff slack, run r17 |
| slew, capacitance, fanout | met | 0 pins over | 0 pins over | 0 pins over | signoff electrical, run r17 |
| insertion delay and skew of `clk`, slow corner | at most 3.0 ns and 0.6 ns | 2.264 ns and 0.562 ns | 2.264 ns and 0.562 ns | 2.272 ns and 0.565 ns | `make check-clock`, `eco1-check-clock`, `eco2-check-clock`, run r17 |
| DRC, LVS, antenna, routing | clean | clean | clean | clean | signoff, run r17 |
| gate-level simulation, equivalence | pass | gatesim 24, equiv 6 of 6 | gatesim 24, equiv 6 of 6 against the resynthesized patched RTL | pass against the resynthesized patched RTL | signoff, run r17 |
| power, static IR drop | sign-off's items; drop at most 3% | 74.76 mW; 0.198% | 74.78 mW; 0.198% | 74.79 mW; 0.197% | signoff power and ir, run r17 |
| ECO bounds | goals of each ECO's configuration | - | 397 added (at most 437), 253 removed (253), 0 resized, 0 moved, 820 rerouted (1,000) | 340 added (at most 384), 127 removed (127), 0 resized, 0 moved, 915 rerouted (1,150) | signoff frozen and goals, run r17 |
| AXI multicycle paths | proof; no new endpoint | 24 registers proved | proved on the patched register file | proved on release 1.3's register file | `make check-axi`, `eco1-check-axi`, `eco2-check-axi`, run r17 |
| scan shift through the eight chains | every chain shifts in its length | 11,516 flops | 11,518 flops | 11,518 flops, release 1.2's chains | `make check-scan`, `eco1-check-scan`, `eco2-check-scan`, run r17 |
| hand-off views read back | port timing of the model equals the block's | not run in r17 (within 1 ps at every corner in run r16) | PASS at slow, typ and fast | PASS at slow, typ and fast | `make views-check`, `eco1-views-check`, `eco2-views-check`, run r17 |
| pre-route RC, stage margins (base) | within 5%; no endpoint that met its margin fails | 500 of 500 (worst 4.96%); PASS | - | - | `make rc-fit`, `make stage-margins`, run r17 |

Known weaknesses, found by reasoning, by the bench's authors or by the runs, and not covered by a check:

- Releases 1.1 and 1.2 keep the scheduler fault that release 1.3 repairs; their benches do not hold the sweep that
  shows it, which fails on release 1.2's RTL (`'the waiting slot was sent and counted'` at disable offset 4 and
  pulse offset 5).
- The sweep covers a user with one waiting slot and no competing user. A user with two waiting slots, the drop of
  an overwritten older slot at dispatch, a resync by a marked word off its position, and a synchronizer that goes
  metastable are not swept. The pick's cycle is not visible at the ports, so the window was placed from release
  1.2's result; the sweep fails if it does not see both outcomes.
- The bench clears `DROP_COUNT` once, with one value, and does not test that a drop in the cycle of the clear is
  lost.
- The ECO's cone finder told only two of the nine changed registers apart with its 4,096 random patterns, because
  a pick needs nine inputs at once. The other seven are taken as changed because they are listed; sign-off's
  equivalence check judges the result, and a register that the change touches but the list leaves out would stop
  the cone only if the patterns tell it apart.
- Margins stay as thin as release 1.1's: setup +0.034 ns and hold +0.034 ns at the fast corner, `clk` skew 0.562 ns
  against 0.6. The rounded taps' own paths have +0.09 ns at the slow corner (read on r15's layout).
- The ECO's answer to a pin without access (DRT-1231) did not run in r15 to r17, because the router met no such pin.
  `make eco1-retry-test` runs its procedure on stubs of the router and the block.
- The router moves wires of start nets that the ECO had not unrouted, clock leaf nets among them. The skew did not
  grow, so no net was held, and the ECO has no script to hold nets.
- `u_postproc.filter_q[8]` stays in the database of releases 1.2 and 1.3 with no functional load, on its scan chain.
- The ECOs' buffers at the start nets' drivers (63 in release 1.2, 155 in release 1.3) lie across the die, beside
  those drivers, which makes each change's footprint wider than its cone.
- The bench's mid-pass `CTRL` writes fall at times drawn once, on 34 packets, and the tie and saturation phases run
  few cases; release 1.1's own vectors are checked against 4 packets with TAP_FLOOR = 1.
- Two mutants survive in release 1.1: a lane's partial-sum bit 7 (the largest 4-chip partial sum of the long
  code's pair structure is 126) and the scheduler's table-entry register reloading outside its write cycle, which
  holds the same value because the slave allows one context access at a time.
- The RC correlation holds with little to spare (worst 4.96%), and the stage margins rest on single endpoints
  (`runs/r14_rc_arrival_fit.rst`).
- The timing model takes every input with a sharp edge (about 50 ps off at `clk_sample`'s inputs at the slow corner,
  read on run r12's views).
- Zero-delay simulation cannot show a reset synchronizer going metastable; the reset sequence rests on the
  synchronizers' two stages and the timing argument in `doc/interface.rst` (Resets).
- The bench's runs take 50 to 65 s, over the 40 s that signoff asks for, which slows mutants.

Open items stand in `signoff/pending` with their figures; `runs/README.rst` has the runs table and a record of each
run.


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
- `eco/`: the functional ECO of release 1.2: the patches of the RTL, the model and the bench (`rtl.patch`,
  `model.patch`, `tb.patch`), the patched design (`che_eco1.json`), the registers that it changes
  (`registers.txt`), the cone finder (`cone.py`), the ECO stage (`eco1_common.tcl`, `eco1.tcl`, `eco1_round2.tcl`),
  the generated `[frozen]` exceptions (`che_eco1_frozen.toml`, from `make eco1-frozen`), the own checks and views of
  the ECO (`checks.mk`, `axi_multicycle.sby`), the test of the stage's routing retry (`route_retry_test.tcl`) and
  its reports (`wire_diff.py`, `port_figures.py`,
  `picture_boxes.py`, `picture.py`).
- `eco2/`: the functional ECO of release 1.3: the patches of the scheduler and the bench (`rtl.patch`, `tb.patch`),
  which apply after those of `eco/`, the patched design (`che_eco2.json`), the registers that it changes
  (`registers.txt`), the generated `[frozen]` exceptions (`che_eco2_frozen.toml`, from `make eco2-frozen`) and its
  make targets (`eco2.mk`). The stage runs the scripts of `eco/` under the name `eco2`.
- `formal/`: the proof of the AXI multicycle paths (`make check-axi`).
- `signoff/`: the sign-off configurations (`che.toml` for release 1.1, `che_eco1.toml` for release 1.2,
  `che_eco2.toml` for release 1.3), the
  specification's locked limits and the pending items.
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
lock,design,bench,mutants,coverage` and `signoff run signoff/che.toml --early` on the placed database, then applies the ECO's patches (`make
eco1-src`) and runs `signoff run signoff/che_eco1.toml --only lock,design,bench` and the AXI proof on the patched
register file (`make eco1-check-axi`), the test of the ECO stage's routing retry (`make eco1-retry-test`), and
after `make eco2-src` `signoff run signoff/che_eco2.toml --only lock,design,bench`. The goals are judged by the
whole sign-off only, since the die area goal
needs the layout.

`make gds` builds the level to GDS and `make eco-gds` adds the ECO (`build/che/8_eco.gds`, the layout that
sign-off reads); `make signoff` builds it and then runs the sign-off command with `--record` and the own checks
(`check-scan`, `check-reset`, `check-axi`, `check-cells`, `check-floorplan`, `check-clock`, `rc-fit`,
`stage-margins`), and prints how long each stage took. `make views` writes the hand-off views (LEF, Liberty and SPEF
per corner, netlists, the SDC of each mode, GDS) into `build/che/views/`, and `make views-check` reads them back.
The ECO: `make eco1-src` applies the patches to a copy of the sources in `build/che_eco1/src`, `make eco1-synth`
synthesizes the patched RTL with the base's settings, `make eco1-gds` runs the ECO stage on `build/che/8_eco.odb`
and streams `build/che_eco1/eco1_final.gds`, and `make signoff` goes on after release 1.1's checks to the ECO, `signoff
run signoff/che_eco1.toml --record` and the ECO's own checks (`make eco1-own-checks`). Release 1.3 follows the same way: `make eco2-src`, `make eco2-synth`, `make
eco2-gds` (the stage on `build/che_eco1/eco1_final.odb`, writing `build/che_eco2/eco2_final.gds`), `signoff run
signoff/che_eco2.toml --record` and `make eco2-own-checks`, which `make signoff` runs after release 1.2. The release
runs are `signoff run signoff/che_eco1.toml --release` and `signoff run signoff/che_eco2.toml --release`. `make eco1-wires`, `make eco1-picture` and `make
eco1-port-figures` write the reports of the run record.
`make rc-fitted` and `make margins-derive` make the generated set-up files again from a finished run. Every stage writes a checkpoint under
`build/che/` and re-runs only when the content of its inputs changes; `BUILD=build/NAME` builds into another folder.
