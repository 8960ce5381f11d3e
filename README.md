# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, for 120 MHz.

<img src="runs/layout.png" alt="dcd_slice layout, final database of run 011" width="480">

The block is **signed off**: `signoff run signoff/dcd_slice.toml --release` on a clean checkout of
commit `db38284` gave SIGNOFF PASS (run 011), and that commit is **release 1.0**
(`doc/release.rst`). Three of the project's own targets are still missed and listed below.

## Targets and results

Each target of the specification is listed with the figure measured, the run and the commit that
made it. Function figures come from CI and the sign-off run; physical figures from the flow runs
and the sign-off run recorded in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | release run of run 011, `db38284` |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | bench `test=second_burst`, `db38284` |
| Predict-correct latency | at most 26 cycles | 26 at the longest uncontended wait of constant steps; 27 for a step falling from 0.76 to 0.56 within one burst (listed miss) | `make directed`, `db38284` |
| `CNT_OVERFLOW` at a sample reset | never torn | 84 reads around the reset, none torn; the frozen RTL's form tears 7 | `make directed`, `db38284` |
| Line and branch coverage | at least 90% each | 99.04% lines, 98.16% branches | release run of run 011, `db38284` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (one control mutant equivalent, set aside) | release run of run 011, `db38284` |
| Control outputs known after reset | none unknown | none unknown (476 samples) | `make xcheck`, `db38284` |
| Scan shift through every chain | eight chains | 8 chains, 8,472 registers, all bits correct | `make scan-shift`, CI and run 011 |
| Outline (locked goal `die_area_um2`) | 3,745,000 to 3,820,000 um2, 3:2 at 52% | die 2376.96 x 1598.94 um = 3,800,617 um2 (sign-off figure 3.8006e6), core 2353.0 x 1568.7 um at 52.0% | floorplan of run 009, `bd306e0` |
| Trial setup gate, placed, uncertainty + 0.2 ns | at least -0.42 ns | -0.180 ns (TNS -1.702) after placement repair; -0.684 ns before it | run 009, `bd306e0` |
| Setup, 8.333 ns, OCV 5%, 250 ps, both modes, every corner | slack at least 0 | +0.023 ns (func, slow); shift slow +2.054 ns; typical and fast above +2.04 ns | release run of run 011, `db38284` |
| Hold, every corner, 50 ps, both modes | slack at least 0 | +0.031 ns (fast, both modes); slow +0.192 ns, typical +0.089 ns | release run of run 011, `db38284` |
| Electrical: slew, capacitance, fanout | within Liberty and SDC limits | met (`electrical`, 19 of 19 items) | release run of run 011, `db38284` |
| Clock-pin slew, typical corner | at most 150 ps | 75.8 ps worst | release run of run 011, `db38284` |
| clk_core insertion delay, every sink | at most 2.7 ns | 2.544 ns at `carrier_freq[233]_reg`, 9 scheduled SRAM pins included | `check-clocks`, run 011 |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 0.418 ns (2.126 to 2.544 ns) | `check-clocks`, run 011 |
| Scheduled latency error | within 150 ps | 103 ps | `check-clocks`, run 011 |
| Hold buffers | under 8% of cell area | 1.24% (941 cells) | `check-clocks`, run 011 |
| Tree latency budget by level, placement parasitics | at most 2.35 ns (spec section 7.1) | **2.682 ns** (latest register, run 009 trees); 2.544 ns routed and extracted | `cts_trees.rpt` run 009, `final_clocks.rpt` run 011 |
| Clock leaf nets, routed length against pin box | at most 1.5 | **50 of 1,702 over**, worst 3.44 | `check-clock-nets`, run 011 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | +0.201 ns, -0.031 ns | `final_clocks.rpt`, run 011 |
| Port budgets, uncertainty, derates in both modes | as specified | `sdc`, `constrained`, `exceptions` pass | release run of run 011, `db38284` |
| Logic cells | about 31,000 in the first plan (`doc/spec.rst` section 1 gives the measured size by unit) | 52,947 at synthesis with LANES = 2 (52,917 before the `smp_ingress` change); the sign-off figure `synth_cells` is 126,135 | synthesis of run 009, `bd306e0` |
| Static IR drop per rail | at most 3% | worst rail 0.064% (0.77 mV), fed at the TopMetal2 crossing points | release run of run 011, `db38284` |
| Power, `test=workload` activity | recorded | 73.1 mW | release run of run 011, `db38284` |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 used, nothing above | sign-off `routing` check, run 011 |
| DRC, LVS | clean | clean: 0 violations (macros as black boxes, density not checked); LVS matched | release run of run 011, `db38284` |
| Router violations, antennas | none | 0, 0 | run 011 |

## Status

The flow of commit `db38284` builds the block from synthesis to GDS: floorplan, grid, placement
with registers placed at their SRAM pins and setup repair, clock trees with the leaf buffers moved
to their sinks and the trunk on a double width and spacing rule, route, one ECO round on the
extraction, a patch stage that repairs setup, hold, fanout and the electrical limits and routes
every clock net again, and a fix stage. The fix stage sizes data-path cells on the patch stage's
extraction, sizes down the leaf clock buffer of any capture register still short of setup, and
routes only the changed nets (`runs/011-fix-stage.rst`). On run 010's patched block it took setup
from -0.045 ns to +0.023 ns and cleared the Doppler table's `A_ADDR[0]` slew by sizing its driver.
Later commits change the flow only in comments of `flow/fix.tcl` and in the views recipe, and
rebuild the same final database (equal DEF, netlist and GDS).

Run 011 is signed off. On clean checkouts of `db38284` whose build folder held the flow stages of
run 011, `make release` gave SIGNOFF PASS (30 checks passed, 4 not applicable) in 19.7 minutes, and
`make signoff` gave the same verdict in 58.8 minutes, with every own script passing except
`check-clock-nets`, so the target exits with an error. The project's own misses, each in
`signoff/pending` with its figure and cause:

- 50 clock leaf nets routed over 1.5 times their pin box (`scripts/clock_nets.py`), worst 3.44 at
  the scheduled FIFO read buffer, which stands on the far side of the FIFO from its pins;
- the tree latency budget, 2.682 ns against 2.35 ns on placement parasitics (the routed trees meet
  the 2.7 ns insertion limit at 2.544 ns);
- the predict-correct bound, 27 cycles for a step falling across 2/3 within one burst
  (`make directed`).

The latency budget is missed on the flow's fitted clock-wire values, which read the trees late
against the extraction. The clock trees of runs 009 to 011 are the second attempt after run 008's,
and the clock nets have been routed in three ways (runs 008, 009 and 010); the far-side FIFO buffer
is not yet moved.

A second ECO round, and any detailed route on a database that an ECO round wrote, broke the
connectivity of about 112 clock nets in the router (`runs/009-closure.rst`), most of them on the
trunk's wide rule. The patch stage therefore routes every clock net again on the default rule. The
fix stage's detailed route on the patch stage's database, with the global router tracking the
edits, gave no connectivity error, and its recipe fails if one appears.

RTL freeze stands at the contents of `rtl/` in commit `5756af3` with one change, the
`CNT_OVERFLOW` guard (`doc/spec.rst` section 10).

## Known weaknesses

Each was found by a test, a review or by reasoning, and is not yet removed.

- The predict-correct bound of 26 cycles is exceeded (27) when a burst's step starts at 0.75 or
  above and falls below 2/3 within the burst; the read-ahead limit would have to follow the step.
  That change stands on branch `latency-bound`, where `make directed` meets 26 cycles on six step
  cases and the held limit fails at 27, but no layout of it has been signed off.
  A held output early in a burst at step 1.0 may give 27 as well (review row R22); no test on this
  branch drives it. On branch `latency-bound` a directed test drives it and measures 24 cycles in
  40 bursts, because the read-ahead limit counts the reads in flight with the queue.
- The `CNT_OVERFLOW` guard rests on the restart request reaching its synchronizer within a core
  period of the overflow bits (R23); run 010 meets it with 5.8 ns to spare, but no constraint
  holds it.
- Three mutants survive the bench: two in the sample FIFO's flush handshake (one more of 600 pairs
  admitted during a flush) and one that holds `out_valid` at 1 in the logic of `ctl_out_last`, which
  changes it only while `ctl_out_valid` is 0.
- The block is 1.7 times the first plan's cell count (`doc/spec.rst` section 1). `pilot_est_mult`
  and `traj_eval_mult` are near copies of one multiplier.
- `flow/eco.tcl` keeps a hook for a random rip-up order (`ECO_ROUTE_SEED`) that no recipe sets
  since the second ECO round was dropped, and `flow/eco_procs.tcl` keeps `sink_centre`, which no
  stage calls; removing either changes the route or ECO stage hash.
- The flow's fitted clock-wire values read the trees 0.14 to 0.19 ns later on placement parasitics
  than the extraction of the routed block, so the trees are judged on a pessimistic figure.
- The ECO, patch and fix stages read the stage hashes' `Routing and finishing` settings; the
  settings of earlier sections reach them only through the chained hashes of earlier stages.
- Setup is met with 23 ps at the slow corner. Two of its three closest endpoints meet it because the
  fix stage put their capture leaves on `buf_2` (0.04 and 0.02 ns of slack gained by a later capture
  clock); a change of those trees or of the ripple carries behind them reopens the miss.
- The fix stage adds no buffer on a setup path: the resizer builds buffers from the global routes,
  which an extracted block does not match (RSZ-0074), and pin swaps and clones were left out because
  their nets lose their extracted wire (`runs/011-fix-stage.rst`).
- The flow's own fanout report lists one patch-stage buffer at 10 loads against 8, two of them
  antenna diodes; the sign-off's electrical check passes it.
- The pin placer may put a pin at the minimum pitch beside the 0.3 um `clk_core` shape, which breaks
  Metal4 spacing. Run 011's pins are clean, but a flow run of branch `latency-bound` met it at
  `ctl_out_data[23]`; the branch keeps the other pins 2 um clear of `clk_core`.
- `split_fanout_nets` in `flow/patch.tcl` repeats the grouping of `split_clock_fanout` in
  `flow/clock.tcl`, the placed-cell snapshot and the lock around legalization stand in `eco.tcl`,
  `patch.tcl` and `fix.tcl` alike, and `eco.tcl` and `patch.tcl` read the extraction twice around the
  constraints. Merging them changes the CTS, ECO and patch stage hashes and needs the flow run again.

## Own scripts

| Script | Target | State |
|---|---|---|
| `make xcheck` | no control output unknown after reset | passes |
| `make directed` | torn `CNT_OVERFLOW` read, predict-correct bound | passes, with the bound's listed miss (27 cycles) reported |
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI) and on the final netlist of run 011 |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes (run 011) |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | passes on run 011: latest clk_core sink 2.544 ns, skew 0.418 ns, schedule error 103 ps, hold cells 1.24% |
| `make check-clock-nets` | routed length of every clock leaf net at most 1.5 times its pin box | fails on run 011: 50 of 1,702 leaf nets over, worst 3.44 |
| `make check-timing-model` | Liberty models against the flat block, within 50 ps at every port | passes on run 011: 214 of 225 ports compared in func (slow, typ, fast) and 220 in shift, worst difference 23 ps; the damaged model fails |
| `make check-lef-gds` | LEF abstract against the GDS | passes on run 011; a pin moved by 2 um fails |
| `make path-excerpts` | worst setup and hold path of each mode and corner, every stage | `runs/011-worst-paths.rst` |
| flat timing across a hierarchy | one flat level | not applicable: the block is a single hardened level |

Each own check is seen to fail on a bad input in CI or in `make signoff`: `check-floorplan-bad`,
`check-reports-bad`, `scan-shift-bad`, `path-excerpts-bad`, `check-clocks-bad`,
`check-clock-nets-bad`, `check-timing-model-bad`, `check-lef-gds-bad`, and the listed known miss
and the unguarded count of `make directed`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Step | Make target | What it does |
|---|---|---|
| function | `make function` | `signoff run signoff/dcd_slice.toml --only lock,design,bench,coverage,mutants`: lock, design description, the bench runs on the RTL, coverage and mutants (`make test` runs the first three alone) |
| cases | `make cases-check` | the generated test cases still match the reference models |
| four-state | `make xcheck` | Icarus simulation: no control output unknown after reset |
| directed | `make directed` | the torn `CNT_OVERFLOW` read at a sample reset and the predict-correct bound at its longest uncontended wait |
| flow | `make flow-ci` | synthesis, floorplan, power grid and placement, with the report checks of both modes and the floorplan and scan check |
| bad inputs | `make check-floorplan-bad check-reports-bad path-excerpts-bad` | the own checks fail on damaged inputs |
| scan | `make scan-shift scan-shift-bad` | shift through every chain of the placed netlist, and the failure on a cut chain |
| early | `make early` | `signoff run --early` on the placed database |

CI passed on clean checkouts of `866ea74`, `ed46284`, `36c3887`, `db38284` (release 1.0) and `443b884` with an empty HOME, in 18.3, 22.1, 22.2, 21.8 and 20.8 minutes. `make gds` builds the
block to GDS through the stages of `flow/flow.mk` (synth, floorplan, pdn, place, cts, route, eco_1,
patch, fix, final, gds). Each stage's stamp is named after a hash of its scripts, its settings, its
recipe with the thread count and the previous stage's hash, so a stage is redone only when the
content of its inputs changes. `make signoff` builds the block to GDS, runs the full sign-off and
every own script, and fails if any of them fails (58.8 minutes on a clean checkout with the flow
stages of run 011 in its build folder, on a shared machine; about 3 hours more when the flow is
built as well). `make release` runs the sign-off's release bars (19.7 minutes on run 011). `make views` writes the
hand-off views into `build/views/` (`doc/integration.rst` section 8), and `make check-timing-model
check-lef-gds` compares them with the block.

Required tools, all used where they are installed: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. The flow times the
standard cells with the Liberty that the sign-off command reads, the OpenROAD flow scripts' copy of
the kit's library (`$FLOW_HOME/platforms/ihp-sg13g2/lib`, release 0.1.3); the kit's own release
0.1.4 reads 0.12 ns worse setup on the same database (`runs/008-extraction-gap.rst`).

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, latency, clocks, memories, budgets, floorplan, clock trees, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, slot plan, trajectory table, resets |
| [doc/lane.rst](doc/lane.rst) | correction lane arithmetic |
| [doc/estimator.rst](doc/estimator.rst) | trajectory evaluator and pilot estimator arithmetic |
| [doc/integration.rst](doc/integration.rst) | chip integration notes and hand-off views |
| [doc/design_review.rst](doc/design_review.rst) | design review findings and the tests that cover them |
| [doc/release.rst](doc/release.rst) | release notes |
| [runs/](runs/) | run table and records |
