# che: uplink channel estimator bank

`che` is one uplink channel estimator bank of a WCDMA small-cell baseband chip, on IHP SG13G2. It takes half-chip
I/Q samples of one receive antenna, despreads each user's DPCCH with its long scrambling code at 16 half-chip delays,
four chips a cycle, combines pilots with decided TFCI and TPC symbols, filters the estimates over four slots with one
of eight Doppler weight sets, zeroes taps below a scaled noise floor, and sends sixteen 12-bit complex taps per user
slot to the equalizers. It serves 112 users a slot at 117.5 MHz, with ten SRAMs (sample ring, user contexts, tap
history) and a 32-bit AXI4-Lite port for configuration.

![placed che: SRAMs grey, correlator array red, combiner orange, post-processor green, tap output cyan, scheduler blue, context purple, registers brown, sample path pink and olive](runs/placed.png)

Placed layout of run r06 (RTL and flow of commit 7735491); flops are coloured by unit, gates light grey.

## Status

The block is **not signed off**. The RTL, the bench, the reference model and the flow through detailed placement are
done, and setup is met at placement. Scan stitching, a first clock tree and global routing have run once (r05): the
stock tree misses insertion and skew, and global routing overflows over the SRAM field, where no routing layer runs
vertically, so the floorplan needs vertical corridors before detailed routing, GDS and the full sign-off run. The
table gives each target of the block implementation specification with what has been measured so far.

| target | limit | measured | from |
|---|---|---|---|
| chips per cycle per delay (C) | 3 to 4 | 4 | bench, run `workload` |
| array hold of a user slot | at most 2,560/C + 20 = 660 cycles | 643 cycles | bench, run `workload` |
| users served in a slot, sustained | at least 112 | 112 | bench, run `workload` |
| last chip to last tap beat, uncontended | at most 1,200 cycles | 1,154 cycles | bench, run `latency` |
| cells | about 31,000 planned, 62,000 locked (x1.5 at synthesis) | 65,547 without ABC buffers, 11,068 flops | synthesis r06 |
| placed setup slack, `func`, slow corner, 5% OCV, ideal clock | no worse than -0.43 ns (5% of the period) | +0.054 ns, TNS 0 | placement r06 |
| core outline | 3:2 at 54% | 2,710.56 x 1,806.84 um at 53.99%; 58% after placement | floorplan r06 |
| mutants caught | 85% of 30, 70% of 20 | 29 of 30, 19 of 20 | signoff mutants, commit 7735491 |
| coverage | 90% of lines and branches | 100%, 100% (four written exclusions) | signoff coverage, commit 7735491 |
| setup and hold with OCV, slow; hold at fast | met | after the tree, not routed: setup -0.375 ns, hold -0.170 ns slow and +0.007 ns fast | clock tree r05 |
| insertion delay and skew of `clk`, slow corner | at most 3.0 ns and 0.6 ns | 4.85 ns and 0.85 ns (stock tree on r03's placement, not the planned trunk) | clock tree r05 |
| static IR drop per rail | at most 3% | not run | open |
| no instance outside the cell lists | none | not run | open |
| pre-route RC fitted, 500 worst endpoints | within 5% of extracted | not run | open |
| stage setup margins | derived from this block's runs | not run | open |

The bench, mutant and coverage figures come from `signoff run signoff/che.toml --only
lock,design,bench,mutants,coverage,goals` on commit 7735491. The bench's twelve runs take about 27 s of CPU back to
back on an idle machine, but signoff measured 56 s while the flow ran beside it, over the 40 s it asks for. The
placed slack is with ideal clocks and placement parasitics; it says nothing yet of hold or of routed timing. Open
items stand in `signoff/pending` with their figures; `runs/README.rst` has the runs table and the records.

Known weaknesses, found by reasoning or by the bench's authors and not covered by a check:

- Some mutants cannot reach a port and survive, each drawn in one of the runs: a lane's partial-sum bit 7 (the
  largest 4-chip partial sum of the long code's pair structure is 126), a history write-data select that always
  repeats the same value, the context's second in-flight record, which a job and a save never need in the same
  cycle, and the scheduler's table-entry register reloading outside its write cycle, which holds the same value
  because the slave allows one context access at a time; the prover does not settle the last one.
- When the crossing FIFO's read side is reset, its valid and data fall asynchronously into core flops (the sample
  buffer's holding register). The frame position is dropped two cycles later, so no word is used, but sign-off does
  not judge reset-domain crossings.
- A user whose slots are all dropped for exactly 15 slots in a row keeps a matching tag, since the long code
  restarts every frame, so its next slot is despread right but filters with history from a frame earlier.
- The bench's timing figures come from the ports only: the array hold is the spacing of packets inside a burst.

## Layout of the repository

- `rtl/`: SystemVerilog, one module a file; `che` is the top. SRAMs, clock gates and synchronizers sit behind
  wrappers.
- `tb/che_tb.sv`: the self-checking bench, twelve runs (`+test=NAME`), fed by `tests/cases/`, which
  `model/gen_cases.py` writes from the reference model `model/che_model.py`.
- `flow/`: set-up (`setup.py`), constraints by mode (`che_func.sdc`, `che_shift.sdc`, `che_common.sdc`), one
  Yosys or OpenROAD script a stage, and `check_floorplan.py`.
- `signoff/`: the sign-off configuration and the specification's locked limits.
- `doc/`: the plan (`plan.rst`), the interface (`interface.rst`) and the plan review (`design_review.rst`).
- `runs/`: the runs table, a record of each run that decided something, and the layout picture.

## Tools

The project needs the installed `signoff` command (the sign-off: only SIGNOFF PASS signs the block off), Yosys with
read_slang, OpenROAD, Verilator, KLayout with its Python module, Python 3 with numpy and pytest, GNU make, and the
IHP SG13G2 kit in `$PDK_ROOT` with the OpenROAD flow scripts' platform in `$FLOW_HOME`.

## Building and testing

The test command, which `.ci/run` calls:

    make ci

It runs the flow through global placement (`make flow-ci`: synthesis, floorplan, scan flops, power grid, global
placement, the floorplan check and the shift-mode constraint check), the model's tests, `signoff run
signoff/che.toml --only lock,design,bench,mutants,goals` and `signoff run signoff/che.toml --early` on the placed
database. `make` builds through detailed placement, and `make picture` redraws `runs/placed.png`. Every stage writes
a checkpoint under `build/che/` and re-runs only when the content of its inputs changes.
