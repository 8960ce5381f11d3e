# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, for 120 MHz.

<img src="runs/layout.png" alt="dcd_slice layout, final database of run 018" width="480">

The block of run 018 is signed off by `make signoff`: on a clean checkout of commit `396a533` it gave
SIGNOFF PASS (30 checks passed, 4 not applicable) and every one of the project's own scripts passed,
and `make release` gave SIGNOFF PASS as well. Two of the project's own targets, which neither the
sign-off command nor an own script in `make signoff` judges, stay missed and listed in
`signoff/pending`: the tree latency budget at placement and the contended predict-correct latency.
Release 1.0 (commit `db38284`, run 011, `doc/release.rst`) remains the last release.

## Targets and results

Each target of the specification is listed with the figure measured, the run and the commit that
made it. Function figures come from CI and the sign-off run; physical figures from the flow runs
and the sign-off run recorded in `runs/`.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | `make function`, `0c23f98`; sign-off run of run 018 |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | bench `test=second_burst`, `0c23f98` |
| Predict-correct latency, without contention | at most 26 cycles | 26 at every step from 0.5 to 1.5, also where the step crosses 0.75 within the burst (eight step cases); 24 after a held output at step 1.0 | `make directed`, `0c23f98` |
| Predict-correct latency, contended, held cycles left out (the `corr_lane` assertion) | at most 26 cycles | **27** for a write-back held 4 cycles at step 0.76 (listed miss, review row R26) | `make directed`, `0c23f98` |
| `CNT_OVERFLOW` at a sample reset | never torn | 84 reads around the reset, none torn; the frozen RTL's form tears 7 | `make directed`, `0c23f98` |
| Line and branch coverage | at least 90% each | 99.04% lines, 98.17% branches | `make function`, `0c23f98` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 (one control mutant equivalent, set aside) | `make function`, `0c23f98` |
| Control outputs known after reset | none unknown | none unknown (476 samples) | `make xcheck`, `c4b589b`; `make signoff` of run 018 |
| Scan shift through every chain | eight chains | 8 chains, 8,484 registers, all bits correct | `make scan-shift`, CI and `make signoff` of run 018 |
| Outline (locked goal `die_area_um2`) | 3,745,000 to 3,820,000 um2, 3:2 at 52% | die 2378.88 x 1602.72 um = 3,812,679 um2, core 2354.88 x 1572.48 um at 51.9% | floorplan of run 012 (`543013c`), taken by runs 017 and 018 |
| Trial setup gate, placed, uncertainty + 0.2 ns | at least -0.42 ns | -0.171 ns (TNS -0.830) after placement repair | run 012, `543013c` |
| Setup, 8.333 ns, OCV 5%, 250 ps, both modes, every corner | slack at least 0 | +0.007 ns (func, slow); typical +2.096 ns, fast +2.888 ns; shift slow +3.528 ns | sign-off run of run 018 |
| Hold, every corner, 50 ps, both modes | slack at least 0 | +0.033 ns (fast, both modes); typical +0.093 ns, slow +0.185 ns | sign-off run of run 018 |
| Electrical: slew, capacitance, fanout | within Liberty and SDC limits | met (`electrical`, 19 of 19 items) | sign-off run of run 018 |
| Clock-pin slew, typical corner | at most 150 ps | 97.9 ps worst (run 017: 80.0 ps) | sign-off run of run 018 |
| clk_core insertion delay, every sink | at most 2.7 ns | 2.628 ns at `u_smp_ingress.b_addr[6]_reg`, 9 scheduled SRAM pins included | `check-clocks`, run 018 |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 0.494 ns (2.134 to 2.628 ns) | `check-clocks`, run 018 |
| Scheduled latency error | within 150 ps | -134 ps at the plan memory's clock | `check-clocks`, run 018 |
| Hold buffers | under 8% of cell area | 0.67% (508 cells) | `check-clocks`, run 018 |
| Clock leaf nets, routed length against pin box | at most 1.5 | 0 of 1,835 over, worst 1.48 (run 017: 18 over, worst 1.70) | `check-clock-nets`, run 018 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | -0.040 ns, -0.030 ns | `final_clocks.rpt`, run 018 |
| Port budgets, uncertainty, derates in both modes | as specified | `sdc`, `constrained`, `exceptions` pass | sign-off run of run 018 |
| Static IR drop per rail | at most 3% | worst rail 0.068% (0.82 mV), fed at the TopMetal2 crossing points | sign-off run of run 018 |
| Power, `test=workload` activity | recorded | 77.2 mW (clock 28.5 mW) | sign-off run of run 018 |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 used, nothing above | sign-off `routing` check, run 018 |
| DRC, LVS | clean | clean: 0 violations (macros as black boxes, density not checked); LVS matched | sign-off run of run 018 |
| Tree latency budget by level, placement parasitics | at most 2.35 ns (spec section 7.1) | **2.441 ns** (latest register, trees of runs 016 to 018); 2.628 ns routed and extracted | `cts_trees.rpt`, `final_clocks.rpt`, run 018 |
| Logic cells | about 31,000 in the first plan (`doc/spec.rst` section 1 gives the measured size by unit) | 52,947 at synthesis with LANES = 2 in run 009; the sign-off figure `synth_cells` is 127,447 in run 018 (synthesis of run 012) | synthesis of runs 009 and 012 |
| Router violations, antennas | none | 0, 0 | run 018 |

## Status

The flow builds the block from synthesis to GDS: floorplan, grid, placement with registers placed
at their SRAM pins and setup repair, clock trees of 6-pin leaves with the leaf buffers moved to
their sinks, the late branches brought forward and the trunk on a double width and spacing rule,
route, one ECO round on the extraction, a patch stage that repairs setup, hold, fanout and the
electrical limits and routes every clock net again, and a fix stage that repairs in two rounds on
each round's own extraction and routes only the changed nets.

Run 018 (`runs/018-leaf-handover.rst`) is the block's database. It is run 017
(`runs/017-fix-rounds.rst`), the fourth form of the clock trees on run 012's placement, with the fix
stage's hand-over of register clock pins between leaf nets. In the fourth form the latest `clk_core`
branches move to earlier trunk nets of their own gating domain after the trees are built, the
scheduled SRAM buffers stand at the macro pins with a second buffer at a far driver, and the tree
stage times clock wires at 1.1 ohm a micron, which brings its estimate of the long trunk wires near
their routed delay (review row R37). The fix stage repairs in two rounds on each round's own
extraction, sizes a register over its output load, gives the launch register of a path still short
the scan flop of twice the drive, and, in its first round, hands a register clock pin of each spread
leaf routed over 1.45 times its pin box to a neighbouring leaf under the same parent or grandparent
net. The leaf nets that run 017 left over 1.5 routed at 0.90 to 1.14 times the spanning tree of
their pins, so their pins' spread, not a detour, made the length; after the hand-over none is over
1.5 (worst 1.48).

On clean checkouts of `396a533` whose build folder held the flow stages of run 018, `make release`
gave SIGNOFF PASS (30 checks passed, 4 not applicable) in 15 minutes, and `make signoff`
gave the same verdict in 39 minutes with every own script passing: `check-clocks`,
`check-clock-nets`, `check-floorplan`, `xcheck`, `directed` (with its two listed misses reported)
and `scan-shift` pass, and the bad-input cases fail as they must.

The routed block meets every clock limit: latest `clk_core` sink 2.628 ns against 2.7, unscheduled
skew 0.494 ns against 0.6, worst schedule error -0.134 ns against 0.15, hold cells 0.67% of cell
area, no clock leaf net over 1.5 times its pin box. `clk_smp` and `clk_ctl` arrive 0.040 and 0.030
ns before `clk_core` in shift mode. The project's own misses, each in `signoff/pending` with its
figure and cause:

- the tree latency budget, 2.441 ns against 2.35 ns at the latest register on placement parasitics
  (2.628 ns routed against the 2.7 ns limit);
- a contended write-back at step 0.76 that counts 27 cycles with the held cycles left out, so the
  assertion in `corr_lane` fires (`make directed`, review row R26). The requirement binds only
  uncontended write-backs, which meet 26.

Four forms of the trees have been routed: run 012's and the trials of runs 013 to 016, each with its
record; runs 017 and 018 take the fourth. Run 012 (`runs/012-read-ahead-limit.rst`, commit
`c4b589b`) passed the sign-off command but missed the insertion limit (2.719 ns), the schedule error
(0.174 ns at the second FIFO's read clock) and the leaf ratio (43 nets over, worst 4.23, at a leaf
routed round that FIFO). Run 013 cut the leaf nets over 1.5 to 20 with 6-pin leaves but its trees
came 0.2 ns later; runs 014 and 015 brought the late branches forward (insertion 2.682 and 2.638 ns)
but missed skew or the schedule, because the tree stage timed long trunk wires three to four times
slower than they route. Runs 013 to 016 were trials and did not land; the flow of run 016 landed
with run 017, whose `make signoff` failed only on `check-clock-nets` (18 leaf nets over 1.5).

A second ECO round, and any detailed route on a database that an ECO round wrote, broke the
connectivity of about 112 clock nets in the router (`runs/009-closure.rst`), most of them on the
trunk's wide rule. The patch stage therefore routes every clock net again on the default rule. The
fix stage's detailed routes on the patch stage's database, with the global router tracking the
edits, gave no connectivity error in runs 011, 012, 017 and 018, and its recipe fails if one appears.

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
- The tree stage times clock wires at 1.1 ohm a micron, half the value fitted to leaf nets, so that
  long trunk wires on Metal4 and Metal5 are timed at 0.5 to 0.9 of their routed delay (review row
  R37). Leaf nets are timed as before; a tree whose trunk wires are much shorter or longer than
  this block's would need the figure taken again.
- The late-branch step aims at the mean register latency plus 0.07 ns, with no link to the tree
  latency budget (review row R34), and the schedule's passes can end by count with macros still
  being hung, with no check in the tree stage (R35).
- The ECO, patch and fix stages read the stage hashes' `Routing and finishing` settings; the
  settings of earlier sections reach them only through the chained hashes of earlier stages.
- Setup is met with 7 ps at the slow corner. Its closest endpoints end ripple carries of lane 0's
  interpolator and pilot estimator and meet it because the fix stage gave two launch registers the
  scan flop of twice the drive and put three capture leaves on smaller buffers; a change of those
  trees or of the ripple carries behind them reopens the miss.
- The fix stage's hand-over of leaf clock pins decides on the spanning tree of the pins, while the
  router makes a leaf 0.90 to 1.14 times its spanning tree (run 017), so a handed leaf at the 1.35
  bar could route over 1.5; `check-clock-nets` is the guard. A review of the step left rows R40 to
  R47 of `doc/design_review.rst` open: round 1 times the moved pins on an extraction that puts them
  on their old nets (and sized one receiving leaf down on it), the receiving leaf's arrival is not
  checked against the donor's, port registers of the decoder stream and a synchronizer's first
  stage were moved in run 018, and scheduled macro buffers are not kept out of the receivers.
  Run 018 passes every check with them; the second round repairs on the new routes.
- The fix stage adds no buffer on a setup path: the resizer builds buffers from the global routes,
  which an extracted block does not match (RSZ-0074), and pin swaps and clones were left out because
  their nets lose their extracted wire (`runs/011-fix-stage.rst`).
- The flow's own fanout report counts antenna diodes: it lists `fanout22648` at 13 loads against 8
  (8 logic loads and 5 diodes). The sign-off's electrical check sets antenna diodes aside and passes
  the net.
- The ECO round's detailed route can leave a net a path of one point at a pin, which the extraction
  then gives no pins (`clk_core` in run 012). The corner copies of every extraction leave such a net
  out (`flow/spef.tcl`), so it is timed without wire until the patch stage routes the clock nets
  again, but the ECO round itself does not repair it.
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
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI) and on the final netlist of run 018 (8 chains, 1,554 shifts) |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes (run 018) |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | passes on run 018: latest clk_core sink 2.628 ns (limit 2.7), skew 0.494 ns (0.6), schedule error -134 ps at the plan memory's clock (150), hold cells 0.67% (8%) |
| `make check-clock-nets` | routed length of every clock leaf net at most 1.5 times its pin box | passes on run 018: 0 of 1,835 leaf nets over, worst 1.48 (run 017: 18 over) |
| `make check-timing-model` | Liberty models against the flat block, within 50 ps at every port | passes on run 018: 214 of 225 ports compared in func (slow, typ, fast) and 220 in shift, worst difference 21 ps; the damaged model fails |
| `make check-lef-gds` | LEF abstract against the GDS | passes on run 018; a pin moved by 2 um fails |
| `make path-excerpts` | worst setup and hold path of each mode and corner, every stage | `runs/018-worst-paths.rst` |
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
`e41f997`, `0fa7788`, `b0a7c8a`, `7485a8a` (run 017), `7023813`, `396a533` (run 018) and
`895d395` with an empty HOME, in 21.8, 20.8, 23, 22, 22, 22, 14, 13, 15 and 13 minutes. `make gds` builds the
block to GDS through the stages of `flow/flow.mk` (synth, floorplan, pdn, place, cts, route, eco_1,
patch, fix, final, gds). Each stage's stamp is named after a hash of its scripts, its settings, its
recipe with the thread count and the previous stage's hash, so a stage is redone only when the
content of its inputs changes. `make signoff` builds the block to GDS, runs the full sign-off and
every own script, and fails if any of them fails (39 minutes on a clean checkout with the flow
stages of run 018 in its build folder, on a shared machine, 63 minutes for run 012; the flow itself
takes about 2 hours 15 minutes at 8 threads). `make release` runs the sign-off's release bars (15
minutes on run 018). `make insertion-table`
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
