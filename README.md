# che: uplink channel estimator bank

`che` is one uplink channel estimator bank of a WCDMA small-cell baseband chip, on IHP SG13G2. It takes half-chip
I/Q samples of one receive antenna, despreads each user's DPCCH with its long scrambling code at 16 half-chip delays,
four chips a cycle, combines pilots with decided TFCI and TPC symbols, filters the estimates over four slots with one
of eight Doppler weight sets, zeroes taps below a scaled noise floor, and sends sixteen 12-bit complex taps per user
slot to the equalizers. It serves 112 users a slot at 117.5 MHz, with ten SRAMs (sample ring, user contexts, tap
history) and a 32-bit AXI4-Lite port for configuration.

This is release 1.2 of `che`: release 1.1's signed-off block with the taps rounded to nearest, ties toward plus
infinity, and a control bit (`CTRL[1]`, TAP_FLOOR) that restores release 1.1's floored taps. The change was made as
a functional ECO on release 1.1's routed database, not by a new build: `rtl/`, the bench, the model, the cases, the
constraints and the flow scripts stay release 1.1's, and the ECO is a set of patches and a scripted stage in `eco/`
(plan, section Functional ECO: tap rounding). Both configurations are signed off: `signoff/che.toml` for release
1.1 and `signoff/che_eco1.toml` for release 1.2.

The figures come from run r16 (`runs/r16_make_signoff.rst`): one `make signoff` at commit 81b6320, from its start
to its end, which signed off release 1.1, ran its own checks, ran the ECO stage on its final database, signed off
release 1.2 and ran the ECO's own checks; then `signoff run signoff/che_eco1.toml --release` on the same database.
Release 1.1's stages were reused by content from run r15 (`runs/r15_eco1_tap_rounding.rst`), which built them from
an empty build folder with the same inputs; the ECO stage ran again and wrote r15's layout byte for byte. Commits
after 81b6320 add a test of the ECO stage's routing retry to `make ci`, the run record and the documents, and move
one comment of `signoff/che_eco1.toml` back above the table that it describes; they change no stage, sign-off
setting or own check.

![the ECO's cells: added red, new flops black, removed blue, on release 1.1's placement](runs/r15_eco1_cells.png)

The ECO of run r15, whose layout run r16 made again byte for byte: the cells that it added (red) and removed
(blue), with the cone's region enlarged on the right.
The routed layout of release 1.1 is in `runs/routed.png`, its placement by unit in `runs/placed.png`.

## Status

Both configurations are **signed off** by one `make signoff`, run r16, which ended `signoff: every check passed`.
In it, `signoff run signoff/che.toml --record` on release 1.1 ended **SIGNOFF PASS** with 29 checks passed, and
`signoff run signoff/che_eco1.toml --record` on the ECO's database and GDS ended **SIGNOFF PASS** with 30 checks
passed (rebuilt, levels, faults and record not applicable), the `[frozen]` check passing with its 255 listed
exceptions and the goals bounding the ECO's changes. Both gave r15's figures to the last digit, and `runs/signoff.csv`
was written again unchanged. The release run of release 1.2 on the same database and GDS, `signoff run
signoff/che_eco1.toml --release`, ended **SIGNOFF PASS** with 31 checks passed, the record's 23 figures agreeing
with `runs/signoff.csv`. `signoff/pending` is empty.

Every own check passed on both databases in the same `make signoff`: on the base `check-scan`, `check-reset`,
`check-axi`, `check-cells`, `check-floorplan`, `check-clock`, `rc-fit` and `stage-margins`; on the ECO `eco1-check-axi` (the AXI proof on the
patched register file), `eco1-check-reset`, `eco1-check-scan` (the new chain lengths), `eco1-check-cells`,
`eco1-check-clock` (with the new sinks) and `eco1-views-check` (the ECO's hand-off views read back at every corner).

Not done: `make signoff` with the ECO's steps has not run from an empty build folder. Run r16 took release 1.1's
stages up to date by content from r15's build, which had started empty with the same inputs; r15's own
`make signoff` was cut after `rc-fit` and finished by separate commands.

| target | limit | release 1.1 (`che`) | release 1.2 (`che_eco1`) | from |
|---|---|---|---|---|
| chips per cycle per delay (C) | 3 to 4 | 4 | 4 | signoff bench and goals, run r16 |
| array hold of a user slot | at most 2,560/C + 20 = 660 cycles | 643 cycles (overhead 3) | 643 cycles (overhead 3) | signoff bench and goals, run r16 |
| users served in a slot, sustained | at least 112 | 112 | 112 | signoff bench and goals, run r16 |
| last chip to last tap beat, uncontended | at most 1,200 cycles | 1,155 cycles | 1,155 cycles | signoff bench and goals, run r16 |
| tap scaling | TAP_FLOOR = 0 rounds to nearest, 1 floors as release 1.1 | floor only | both; mean tap error on the workload +0.0218 LSB rounded, -0.4801 LSB floored (7,168 tap parts, TAP_SHIFT 3) | patched model (`make eco1-src`), plan, Wiener filter |
| cells | about 31,000 planned, 62,000 locked (x1.5 at synthesis) | 71,676 logic cells without ABC buffers, 11,516 flops; 147,181 synthesized | 71,441 logic cells, 11,518 flops on the chains; 146,806 synthesized (patched RTL) | signoff size, run r16 |
| die area | 5,263,000 to 5,263,600 um2 | 5,263,302 um2 (2,796.00 x 1,882.44 um) | the same outline | signoff goals and frozen, run r16 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | 29 of 30, 19 of 20 | signoff mutants, run r16 |
| coverage | 90% of lines and branches | 99.64% and 99.64% | 99.64% and 99.64% | signoff coverage, run r16 |
| setup with OCV, both modes, every corner | met | `func` slow +0.034341 ns (`u_combiner.dot_q[12]` to `u_combiner.decision_q[35]`) | +0.034310 ns on the same path; the new cone's worst is +0.09 ns (`u_postproc.t_q[7]`, read by `report_checks` on r15's layout) | signoff slack, run r16 |
| hold at every corner, both modes | met | +0.034011 ns at the fast corner | +0.034010 ns; new cells' nearest +0.20 ns (read on r15's layout) | signoff slack, run r16 |
| slew, capacitance, fanout | met | 0 pins over | 0 pins over | signoff electrical, run r16 |
| insertion delay and skew of `clk`, slow corner | at most 3.0 ns and 0.6 ns | 2.264 ns and 0.562 ns (PASS) | 2.264 ns and 0.562 ns with the two new sinks (PASS) | `make check-clock` and `make eco1-check-clock`, run r16 |
| DRC, LVS, antenna, routing | clean | clean | clean | signoff, run r16 |
| gate-level simulation, equivalence | pass | gatesim 24, equiv 6 of 6 | gatesim 24, equiv 6 of 6 against the resynthesized patched RTL | signoff, run r16 |
| power, static IR drop | sign-off's items; drop at most 3% | 74.76 mW; 0.198% | 74.78 mW; 0.198% | signoff power and ir, run r16 |
| ECO bounds | goals of `signoff/che_eco1.toml` | - | 397 cells added (at most 437), 253 removed (253), 0 resized (0), 0 moved (0), 820 nets rerouted (1,000) | signoff frozen and goals, run r16 |
| AXI multicycle paths | proof; no new endpoint | 24 registers proved; 186 and 40 endpoints | proved on the patched register file; 186 and 40 endpoints | `make check-axi`, `make eco1-check-axi`, signoff exceptions, run r16 |
| scan shift through the eight chains | every chain shifts in its length | 11,516 flops, 612 to 1,558 a chain | 11,518 flops, 612 to 1,559 a chain | `make check-scan`, `make eco1-check-scan`, run r16 |
| hand-off views read back | port timing of the model equals the block's | within 1 ps at slow, typ and fast | within 1 ps; every port figure within 1 ps of release 1.1's | `make views-check`, `make eco1-views-check`, run r16 |
| pre-route RC, stage margins (base) | within 5%; no endpoint that met its margin fails | 500 of 500 (worst 4.96%); PASS | - (the ECO does not place or route the block again) | `make rc-fit`, `make stage-margins`, run r16 |

Known weaknesses, found by reasoning, by the bench's authors or by the runs, and not covered by a check:

- Margins stay as thin as release 1.1's: setup +0.034 ns and hold +0.034 ns at the fast corner, `clk` skew 0.562 ns
  against 0.6. The rounded taps' own paths have +0.09 ns at the slow corner, since the rounding adds an increment
  to the shifter's depth.
- The ECO's answer to a pin without access (DRT-1231: remove the named nets' wires and route once more, else fail)
  did not run in r15 or r16, because the router met no such pin. `make eco1-retry-test` runs its procedure on stubs
  of the router and the block; no real router stop has tested it.
- The router moved the wires of 39 start nets that the ECO had not unrouted, six of them clock leaf nets. The skew
  did not grow, so no net was held, and the ECO has no script to hold nets.
- `u_postproc.filter_q[8]` stays in the ECO's database with no functional load, on its scan chain.
- The ECO's buffers at the start nets' drivers (63) lie across the die, beside those drivers, which makes the
  change's footprint wider than the cone.
- The bench's mid-pass `CTRL` writes fall at times drawn once, on 34 packets, and the tie and saturation phases run
  few cases; release 1.1's own vectors are checked against 4 packets with TAP_FLOOR = 1.
- Two mutants survive and are drawn in both configurations: a lane's partial-sum bit 7 (the largest 4-chip partial
  sum of the long code's pair structure is 126) and the scheduler's table-entry register reloading outside its write
  cycle, which holds the same value because the slave allows one context access at a time.
- The RC correlation holds with little to spare (worst 4.96%), and the stage margins rest on single endpoints
  (`runs/r14_rc_arrival_fit.rst`).
- The timing model takes every input with a sharp edge (about 50 ps off at `clk_sample`'s inputs at the slow corner,
  read on run r12's views).
- Zero-delay simulation cannot show a reset synchronizer going metastable; the reset sequence rests on the
  synchronizers' two stages and the timing argument in `doc/interface.rst` (Resets).
- The bench's runs take about 55 s, over the 40 s that signoff asks for, which slows mutants.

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
- `formal/`: the proof of the AXI multicycle paths (`make check-axi`).
- `signoff/`: the sign-off configurations (`che.toml` for release 1.1, `che_eco1.toml` for release 1.2), the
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
register file (`make eco1-check-axi`), and the test of the ECO stage's routing retry (`make eco1-retry-test`). The goals are judged by the whole sign-off only, since the die area goal
needs the layout.

`make gds` builds the level to GDS and `make eco-gds` adds the ECO (`build/che/8_eco.gds`, the layout that
sign-off reads); `make signoff` builds it and then runs the sign-off command with `--record` and the own checks
(`check-scan`, `check-reset`, `check-axi`, `check-cells`, `check-floorplan`, `check-clock`, `rc-fit`,
`stage-margins`), and prints how long each stage took. `make views` writes the hand-off views (LEF, Liberty and SPEF
per corner, netlists, the SDC of each mode, GDS) into `build/che/views/`, and `make views-check` reads them back.
The ECO: `make eco1-src` applies the patches to a copy of the sources in `build/che_eco1/src`, `make eco1-synth`
synthesizes the patched RTL with the base's settings, `make eco1-gds` runs the ECO stage on `build/che/8_eco.odb`
and streams `build/che_eco1/eco1_final.gds`, and `make signoff` goes on after release 1.1's checks to the ECO, `signoff
run signoff/che_eco1.toml --record` and the ECO's own checks (`make eco1-own-checks`). The release run of release
1.2 is `signoff run signoff/che_eco1.toml --release`. `make eco1-wires`, `make eco1-picture` and `make
eco1-port-figures` write the reports of the run record.
`make rc-fitted` and `make margins-derive` make the generated set-up files again from a finished run. Every stage writes a checkpoint under
`build/che/` and re-runs only when the content of its inputs changes; `BUILD=build/NAME` builds into another folder.
