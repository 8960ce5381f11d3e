# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, for 120 MHz.

<img src="runs/layout.png" alt="dcd_slice layout, final database of run 012" width="480">

The sign-off command passes the block of run 012: `signoff run signoff/dcd_slice.toml --release` on
a clean checkout of commit `c4b589b` gave SIGNOFF PASS (30 checks passed, 4 not applicable). The
block is **not signed off** as a whole, because two of the project's own scripts fail in
`make signoff` (`check-clocks`, `check-clock-nets`). Five of the project's own targets are missed
and listed below, two of them clock targets that release 1.0 (commit `db38284`, run 011,
`doc/release.rst`) met on the frozen RTL.

## Targets and results

Each target of the specification is listed with the figure measured, the run and the commit that
made it. Function figures come from CI and the sign-off run; physical figures from the flow runs
and the sign-off run recorded in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | `make function`, `0c23f98`; release run of run 012 |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | bench `test=second_burst`, `0c23f98` |
| Predict-correct latency, without contention | at most 26 cycles | 26 at every step from 0.5 to 1.5, also where the step crosses 0.75 within the burst (eight step cases); 24 after a held output at step 1.0 | `make directed`, `0c23f98` |
| Predict-correct latency, contended, held cycles left out (the `corr_lane` assertion) | at most 26 cycles | **27** for a write-back held 4 cycles at step 0.76 (listed miss, review row R26) | `make directed`, `0c23f98` |
| `CNT_OVERFLOW` at a sample reset | never torn | 84 reads around the reset, none torn; the frozen RTL's form tears 7 | `make directed`, `0c23f98` |
| Line and branch coverage | at least 90% each | 99.04% lines, 98.17% branches | `make function`, `0c23f98` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (one control mutant equivalent, set aside) | `make function`, `0c23f98` |
| Control outputs known after reset | none unknown | none unknown (476 samples) | `make xcheck`, `c4b589b` |
| Scan shift through every chain | eight chains | 8 chains, 8,484 registers, all bits correct | `make scan-shift`, CI and run 012 |
| Outline (locked goal `die_area_um2`) | 3,745,000 to 3,820,000 um2, 3:2 at 52% | die 2378.88 x 1602.72 um = 3,812,680 um2, core 2354.88 x 1572.48 um at 51.9% | floorplan of run 012, `543013c` |
| Trial setup gate, placed, uncertainty + 0.2 ns | at least -0.42 ns | -0.171 ns (TNS -0.830) after placement repair | run 012, `543013c` |
| Setup, 8.333 ns, OCV 5%, 250 ps, both modes, every corner | slack at least 0 | +0.010 ns (func, slow); typical +2.495 ns, fast +3.139 ns; shift slow +3.559 ns | release run of run 012, `c4b589b` |
| Hold, every corner, 50 ps, both modes | slack at least 0 | +0.037 ns (fast, both modes); typical +0.059 ns, slow +0.097 ns | release run of run 012, `c4b589b` |
| Electrical: slew, capacitance, fanout | within Liberty and SDC limits | met (`electrical`, 19 of 19 items) | release run of run 012, `c4b589b` |
| Clock-pin slew, typical corner | at most 150 ps | 98.9 ps worst | release run of run 012, `c4b589b` |
| clk_core insertion delay, every sink | at most 2.7 ns | **2.719 ns** at `g_lane[0].u_corr_lane.in_ch0[12]_reg`, 9 scheduled SRAM pins included | `check-clocks`, run 012 |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 0.521 ns (2.198 to 2.719 ns) | `check-clocks`, run 012 |
| Scheduled latency error | within 150 ps | **174 ps** at the second FIFO's read clock | `check-clocks`, run 012 |
| Hold buffers | under 8% of cell area | 1.31% (998 cells) | `check-clocks`, run 012 |
| Clock leaf nets, routed length against pin box | at most 1.5 | **43 of 1,721 over**, worst 4.23 | `check-clock-nets`, run 012 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | +0.227 ns, -0.017 ns | `final_clocks.rpt`, run 012 |
| Port budgets, uncertainty, derates in both modes | as specified | `sdc`, `constrained`, `exceptions` pass | release run of run 012, `c4b589b` |
| Static IR drop per rail | at most 3% | worst rail 0.072% (0.86 mV), fed at the TopMetal2 crossing points | release run of run 012, `c4b589b` |
| Power, `test=workload` activity | recorded | 73.1 mW | release run of run 012, `c4b589b` |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 used, nothing above | sign-off `routing` check, run 012 |
| DRC, LVS | clean | clean: 0 violations (macros as black boxes, density not checked); LVS matched | release run of run 012, `c4b589b` |
| Tree latency budget by level, placement parasitics | at most 2.35 ns (spec section 7.1) | **2.841 ns** (latest register, run 012 trees); 2.719 ns routed and extracted | `cts_trees.rpt`, `final_clocks.rpt`, run 012 |
| Logic cells | about 31,000 in the first plan (`doc/spec.rst` section 1 gives the measured size by unit) | 52,947 at synthesis with LANES = 2 in run 009; the sign-off figure `synth_cells` is 127,447 in run 012 | synthesis of runs 009 and 012 |
| Router violations, antennas | none | 0, 0 | run 012 |

## Status

The flow builds the block from synthesis to GDS: floorplan, grid, placement with registers placed
at their SRAM pins and setup repair, clock trees with the leaf buffers moved to their sinks and the
trunk on a double width and spacing rule, route, one ECO round on the extraction, a patch stage
that repairs setup, hold, fanout and the electrical limits and routes every clock net again, and a
fix stage that sizes data-path cells and capture leaf buffers on the patch stage's extraction and
routes only the changed nets.

Run 012 (`runs/012-read-ahead-limit.rst`) rebuilt the block from synthesis for the RTL change of
the read-ahead limit, which now follows the delay step within a burst, so the predict-correct bound
of 26 cycles holds without contention at every step from 0.5 to 1.5 (review row R25). Three faults
of the last stages were mended during the run: the ECO round's extraction gave `clk_core` no pins
(the patch stage now leaves such a net out of what it reads), the fix stage passed over a capture
leaf that carries a dummy load, and a driver sized by the fix stage loaded the buffer above it to
300.5 fF against 300 fF at sign-off (drivers are now sized with 3% of wire capacitance in hand).

On clean checkouts of `c4b589b` whose build folder held the flow stages of run 012, `make release` gave SIGNOFF PASS (30 checks passed, 4 not applicable) in 22 minutes, and
`make signoff` gave the same verdict in 63 minutes. Of its own scripts, `check-floorplan`,
`xcheck`, `directed` and `scan-shift` pass and the bad-input cases fail as they must, but
`check-clocks` and `check-clock-nets` fail, so the target exits with an error.

The clock trees of run 012 came out 0.16 ns later at placement than those of runs 009 to 011 on the
same flow, so the routed block misses two clock targets that run 011 met. The project's own misses,
each in `signoff/pending` with its figure and cause:

- the latest `clk_core` sink at 2.719 ns against 2.7 ns (`check-clocks`), the gated lane input
  register that the trees put last at placement;
- the second FIFO's read clock 0.174 ns from its schedule against 0.15 ns (`check-clocks`), because
  its buffer stands on the far side of the FIFO and its leaf is routed round the macro;
- 43 of 1,721 clock leaf nets routed over 1.5 times their pin box (`check-clock-nets`), worst 4.23
  at that same FIFO read leaf, most others 9-pin leaves whose Steiner length alone is 1.3 to 1.6
  times their box;
- the tree latency budget, 2.841 ns against 2.35 ns on placement parasitics;
- a contended write-back at step 0.76 that counts 27 cycles with the held cycles left out, so the
  assertion in `corr_lane` fires (`make directed`, review row R26). The requirement binds only
  uncontended write-backs, which meet 26.

Run 013 (`runs/013-leaf-clusters.rst`) is a trial flow on run 012's placement with leaf clusters of
6 clock pins and the scheduled FIFO buffer kept on the pins' side of the macro. It cut the leaf nets
over 1.5 to 20 of 1,835 (worst 1.67) and the schedule error to 0.107 ns, but its trees came 0.2 ns
later (latest sink 2.915 ns, skew 0.718 ns) and its setup missed, so it was not taken.

Runs 014 and 015 (`runs/014-late-branches.rst`) are the third form of the trees, again as trials on
run 012's placement: after the trees are built, the latest branches are moved to earlier trunk nets
of their own gating domain, on top of run 013's changes. At placement the latest `clk_core` register
came at 2.662 ns (run 012: 2.841 ns). Routed, run 014 meets the insertion limit (2.682 ns) and has
23 leaf nets over 1.5 (worst 1.69), but its unscheduled skew is 0.621 ns and the plan macro lands
0.192 ns before its schedule, and its setup and fanout were not closed. Run 015, with the fixes of a
review of run 014's tree stage (`doc/design_review.rst` section 4), meets insertion (2.638 ns) and
skew (0.532 ns) but misses the plan macro's schedule by 4 ps (-0.154 ns), the leaf ratio (23, worst
1.66) and setup (-0.126 ns). Neither was taken. The schedule and skew misses come from long trunk
wires, which the tree stage times three to four times slower than they route (review row R37).

Run 016 (`runs/016-trunk-wire-values.rst`) is a fourth form, again a trial: run 015's flow with the
tree stage's clock wires timed at 1.1 ohm a micron instead of 2.2, and the shift balance mended
(review rows R38 and R39). Its routed block is the first to meet every limit of `check-clocks`
(latest `clk_core` sink 2.628 ns, skew 0.494 ns, worst schedule error -0.134 ns, hold cells 0.67%),
with 18 leaf nets over 1.5 (worst 1.70) and `clk_smp` and `clk_ctl` within 0.04 ns of `clk_core` in
shift mode. Its last stages left setup at -0.017 ns, a hold miss of -0.056 ns at one input of the
Doppler table and one net at a fanout of 13, so it was not taken and the sign-off command was not run
on it. Its flow is kept as `runs/014-trial-flow.diff`. Four forms of the trees have been tried; each
misses at least one target, and the fourth misses only the leaf ratio among the clock targets.

Release 1.0 (commit `db38284`, run 011, `doc/release.rst`) remains the last release, of the frozen
RTL with its 27-cycle latency miss; its `make signoff` also failed on `check-clock-nets`.

A second ECO round, and any detailed route on a database that an ECO round wrote, broke the
connectivity of about 112 clock nets in the router (`runs/009-closure.rst`), most of them on the
trunk's wide rule. The patch stage therefore routes every clock net again on the default rule. The
fix stage's detailed route on the patch stage's database, with the global router tracking the
edits, gave no connectivity error in runs 011 and 012, and its recipe fails if one appears.

RTL freeze stands at the contents of `rtl/` in commit `5756af3` with two changes, the
`CNT_OVERFLOW` guard and the read-ahead limit that follows the step (`doc/spec.rst` section 10).

## Known weaknesses

Each was found by a test, a review or by reasoning, and is not yet removed.

- A step that the delay acceleration carries below 0.5 within a burst reaches 27 cycles and more
  without contention (review row R27, a listed miss of `make directed`). The evaluator gives no
  starting step outside 0.5 to 1.5, but nothing in the RTL holds the step in that range, and a
  negative step gets the read-ahead limit of 3.
- With the read-ahead limit of 2 below a step of 0.75, a lane gives at most 0.67 / step outputs a
  cycle between 2/3 and 0.75 (review row R29); the throughput figure is measured near step 1.
- The directed latency test drives one burst at a time, so contention from `dec_out` serving the
  other lane and write-backs waiting for the table grant are not driven.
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
  stage calls; removing either changes the route or ECO stage hash. Both are removed in the trial
  flows of runs 013 to 016.
- The flow's fitted clock-wire values are those of leaf nets on Metal2 and Metal3, so the tree stage
  times a long trunk wire on Metal4 and Metal5 three to four times slower than it routes (review row
  R37: 0.239 ns against 0.055 ns for 1.3 mm in run 014). The skew schedule and the balance are set on
  that estimate, which put the plan macro 0.19 ns early and a branch 0.62 ns before the latest
  register in run 014. The trial flow of run 016 times them at 1.1 ohm a micron and meets every
  clock limit but the leaf ratio.
- The extraction's pinless-net repair (`FLW-0096`) sits in `flow/patch.tcl` alone, and
  `flow/fix.tcl` repeats the corner scaling of `flow/extract.tcl`; the trial flow of runs 014 to
  016 moves both into one shared file. `size_overloaded_drivers` in `flow/fix.tcl` counts a driver
  with no larger master as sized, so its loop always runs its four passes.
- The ECO, patch and fix stages read the stage hashes' `Routing and finishing` settings; the
  settings of earlier sections reach them only through the chained hashes of earlier stages.
- Setup is met with 10 ps at the slow corner. Its closest endpoints end ripple carries of the lane
  pilot estimators and meet it because the fix stage put their capture leaves on `buf_2`; a change
  of those trees or of the ripple carries behind them reopens the miss.
- The fix stage adds no buffer on a setup path: the resizer builds buffers from the global routes,
  which an extracted block does not match (RSZ-0074), and pin swaps and clones were left out because
  their nets lose their extracted wire (`runs/011-fix-stage.rst`).
- The flow's own fanout report lists one patch-stage buffer at 9 loads against 8, antenna diodes
  among them; the sign-off's electrical check reads fanout separately.
- The ECO round's detailed route can leave a net a path of one point at a pin, which the extraction
  then gives no pins (`clk_core` in run 012). The patch stage leaves such a net out of what it reads
  and the clock nets are routed again, but the ECO round itself does not repair it.
- `split_fanout_nets` in `flow/patch.tcl` repeats the grouping of `split_clock_fanout` in
  `flow/clock.tcl`, the placed-cell snapshot and the lock around legalization stand in `eco.tcl`,
  `patch.tcl` and `fix.tcl` alike, and `eco.tcl` and `patch.tcl` read the extraction twice around the
  constraints. The fix stage reads the extraction twice as well. Merging them changes the route, ECO
  and patch stage hashes and needs the flow run again.

## Own scripts

| Script | Target | State |
|---|---|---|
| `make xcheck` | no control output unknown after reset | passes |
| `make directed` | torn `CNT_OVERFLOW` read, predict-correct bound | passes: eight step cases and the held output at step 1.0 meet 26, the frozen limit fails at 27; two listed misses reported (R26 held output at step 0.76, 27 counted; R27 step falling below 0.5, 27) |
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI) and on the final netlist of run 012 (8 chains, 1,554 shifts) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes (run 012) |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | fails on run 012: latest clk_core sink 2.719 ns (limit 2.7), schedule error 174 ps at the second FIFO's read clock (150); skew 0.521 ns and hold cells 1.31% pass |
| `make check-clock-nets` | routed length of every clock leaf net at most 1.5 times its pin box | fails on run 012: 43 of 1,721 leaf nets over, worst 4.23 |
| `make check-timing-model` | Liberty models against the flat block, within 50 ps at every port | passes on run 012: 214 of 225 ports compared in func (slow, typ, fast) and 220 in shift, worst difference 28 ps; the damaged model fails |
| `make check-lef-gds` | LEF abstract against the GDS | passes on run 012; a pin moved by 2 um fails |
| `make path-excerpts` | worst setup and hold path of each mode and corner, every stage | `runs/012-worst-paths.rst` |
| flat timing across a hierarchy | one flat level | not applicable: the block is a single hardened level |

Each own check is seen to fail on a bad input in CI or in `make signoff`: `check-floorplan-bad`,
`check-reports-bad`, `scan-shift-bad`, `path-excerpts-bad`, `check-clocks-bad`,
`check-clock-nets-bad`, `check-timing-model-bad`, `check-lef-gds-bad`, and the listed known miss
and the frozen forms rebuilt by `make directed` (the unguarded count, the limit held from the burst
start).

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Step | Make target | What it does |
|---|---|---|
| function | `make function` | `signoff run signoff/dcd_slice.toml --only lock,design,bench,coverage,mutants`: lock, design description, the bench runs on the RTL, coverage and mutants (`make test` runs the first three alone) |
| cases | `make cases-check` | the generated test cases still match the reference models |
| four-state | `make xcheck` | Icarus simulation: no control output unknown after reset |
| directed | `make directed` | the torn `CNT_OVERFLOW` read at a sample reset and the predict-correct bound at its longest uncontended wait, with a held output, and its two listed misses |
| flow | `make flow-ci` | synthesis, floorplan, power grid and placement, with the report checks of both modes and the floorplan and scan check |
| bad inputs | `make check-floorplan-bad check-reports-bad path-excerpts-bad` | the own checks fail on damaged inputs |
| scan | `make scan-shift scan-shift-bad` | shift through every chain of the placed netlist, and the failure on a cut chain |
| early | `make early` | `signoff run --early` on the placed database |

CI passed on clean checkouts of `db38284` (release 1.0), `443b884`, `c4b589b` (run 012),
`e41f997`, `0fa7788` and `b0a7c8a` with an empty HOME, in 21.8, 20.8, 23, 22, 22 and 22 minutes. `make gds` builds the
block to GDS through the stages of `flow/flow.mk` (synth, floorplan, pdn, place, cts, route, eco_1,
patch, fix, final, gds). Each stage's stamp is named after a hash of its scripts, its settings, its
recipe with the thread count and the previous stage's hash, so a stage is redone only when the
content of its inputs changes. `make signoff` builds the block to GDS, runs the full sign-off and
every own script, and fails if any of them fails (63 minutes on a clean checkout with the flow
stages of run 012 in its build folder, on a shared machine; the flow itself takes about 2 hours 15
minutes at 8 threads). `make release` runs the sign-off's release bars (22 minutes on run 012). `make insertion-table`
lists the register clock arrivals of the final database by clock, corner and mode, one corner a
session (`doc/integration.rst` section 3.1). `make views` writes the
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
