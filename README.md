# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, for 120 MHz.

![dcd_slice layout](runs/layout.png)

## Targets and results

The table gives each target of the specification with the figure measured and the run that made it.
Function figures come from the sign-off run of run 008 (commit `8266c3e`), which repeats the bench,
coverage and mutant checks of CI; `make ci` passed on clean checkouts of `8266c3e` and `34c26dc`
with an empty HOME (23.5 and 15 minutes). Physical figures come from the flow runs and the sign-off run recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | bench `test=workload`, sign-off run 008 |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | bench `test=second_burst` |
| Predict-correct latency | at most 26 cycles | 24 cycles by design; assertion holds in every run | RTL assertion, all bench runs |
| Line and branch coverage | at least 90% each | 99.0% lines, 98.2% branches | sign-off run 008 |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | sign-off run 008 |
| Control outputs known after reset | none unknown | none unknown (476 samples) | `make xcheck` |
| Scan shift through every chain | eight chains | 8 chains, 8,456 registers, all bits correct | `make scan-shift` on the placed and the final netlist, run 008 |
| Outline | 3:2 at 52% starting utilization | die 2371.2 x 1595.16 um, core 2347.2 x 1564.9 um at 52.0% (1,036,088 um2 of cells, 873,758 um2 of macros) | floorplan of runs 006 to 008 |
| Trial setup gate, placed, uncertainty + 0.2 ns | at least -0.42 ns | -0.192 ns (TNS -6.200) after placement repair; -0.885 ns before it | run 007 |
| Setup, slow corner, 8.333 ns, OCV 5%, 250 ps, both modes | slack at least 0 | +0.206 ns (func, slow); shift +2.557 ns; typical and fast above +1.98 ns | sign-off run 008 |
| Hold, every corner, 50 ps, both modes | slack at least 0 | +0.029 ns (fast, both modes); slow +0.124 ns, typical +0.076 ns | sign-off run 008 |
| Electrical: slew, capacitance, fanout | within Liberty and SDC limits | 2 SRAM pins over: one slew 0.650 ns (0.595), one load 65.7 fF (64) | sign-off run 008 |
| Clock-pin slew, typical corner | at most 150 ps | 209.95 ps at 4 of 8,456 pins (53 pins before the patch stage) | sign-off run 008 |
| clk_core insertion delay, every sink | at most 2.7 ns | 3.104 ns extracted (2.391 ns on placement parasitics, run 007) | `check_clocks`, run 008 |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 1.218 ns extracted (0.413 ns on placement parasitics, run 007) | `check_clocks`, run 008 |
| Scheduled latency error | within 150 ps | 86 ps | `check_clocks`, run 008 |
| Hold buffers | under 8% of cell area | 1.62% (1,236 cells) | `check_clocks`, run 008 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | +0.101 ns, +0.041 ns on placement parasitics | run 007 |
| Port budgets, uncertainty, derates in both modes | as specified | `sdc`, `constrained`, `exceptions` pass | sign-off run 008 |
| Logic cells | about 31,000 planned | 52,917 at synthesis (LANES = 2) | run 006 |
| Static IR drop per rail | at most 3% | 0.085% (1.0 mV), fed at the TopMetal2 crossing points | sign-off run 008 |
| Power, `test=workload` activity | recorded | 72.8 mW | sign-off run 008 |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 used, nothing above | sign-off `routing` check, run 008 |
| DRC, LVS | clean | clean: 0 DRC violations (macros as black boxes, density not checked), LVS matched | sign-off run 008 |
| Router violations, antennas | none | 0, 0 | runs 007 and 008 |

## Status

The block is **not signed off**. The full sign-off run of run 008 (both modes, slow, typical and fast
corners, every check) gives SIGNOFF FAIL; its drc, lvs, slack and record failures are only pending rows
that it found nothing under, since removed, and a re-run of slack, electrical, clocks and record with
the updated `signoff/pending` passes slack and record and leaves electrical and clocks open
(`build/signoff_check`). The full run read the final database of the committed flow:
synthesis, floorplan, grid, placement with setup repair, trees with the skew schedule, route, two
ECO rounds on the extraction and a patch stage, then extraction and GDS (`make gds`). Setup and hold
are met in both modes at every corner, drc and lvs are clean, and power, IR drop, crossings,
equivalence and the gate-level runs pass. Open, each in `signoff/pending` with its figure and cause:

- electrical: one SRAM input slew (0.650 ns against 0.595 at `u_traj_store.u_doppler_mem` `A_DIN[51]`)
  and one SRAM read output load (65.7 fF against 64 at `A_DOUT[57]`);
- clocks: clock-pin slew 209.95 ps against 150 ps at four registers of `u_slot_seq.u_buffer`;
- own targets (`scripts/check_clocks.tcl`): clk_core insertion 3.104 ns against 2.7 ns and skew among
  unscheduled registers 1.218 ns against 0.6 ns.

The clock misses share one cause, read off the routed database in run 007: clock leaf nets and some
data nets in the corridor east of the west FIFO column are routed around that column, up to 2 mm for
a net whose pins lie 300 um apart. The ECO and patch stages buffered those nets amid their sinks,
which mended the slew of 49 of the 53 clock pins and added their buffer and detour to the latency.
A cure before routing is proposed and untried: a wider corridor or the slot buffer placed clear of it in the
floorplan, and clock nets routed first. The flow's own extraction reads setup 0.33 ns worse
than sign-off (-0.120 against +0.206 ns); the cause has not been traced.

RTL freeze is declared at the contents of `rtl/` in commit `5756af3` (`doc/spec.rst` section 10);
no run after it asked for an RTL change. Function is closed on the RTL: every bench run passes, and
coverage and mutants meet their bars.

Known weaknesses, each found by a test, a review or by reasoning, and not yet removed:

- The predict-correct bound of 26 cycles holds by construction only while a read-ahead sample waits
  at most two cycles in the lane's queue; the queue allows three, which would give 27. The RTL
  assertion has not fired in any run (`doc/spec.rst` section 2.3).
- A `CNT_OVERFLOW` read in the one core cycle in which a sample-domain reset clears the counter can
  return a torn value.
- Three mutants survive the bench: two change only the sample FIFO's flush handshake in ways that no
  port shows (one more of 600 pairs admitted during a flush), and one holds `out_valid` at 1 in the
  logic of `ctl_out_last` (`rtl/ctl_link_outbuf.sv` line 74), which changes `ctl_out_last` only
  while `ctl_out_valid` is 0, where the interface leaves it undefined.
- The block is 1.7 times the planned cell count, mostly in the two pilot estimators (7,660 cells each
  against 3,500) and the interpolators. `pilot_est_mult` and `traj_eval_mult` are near copies of one
  multiplier and could share a module.
- The second ECO round places again the SRAM tie cells that the first placed (596 tie nets routed
  again for nothing). `flow/patch.tcl` writes again what `flow/eco.tcl` has (the net signature,
  the reroute of changed nets, the clock-leaf test and sink centre), the antenna repair after
  detailed routing stands in `route.tcl`, `eco.tcl` and `patch.tcl` alike, and `route.tcl` keeps
  its own copy of `mark_tie_nets` beside `flow/ties.tcl`; these want one shared file of ECO
  procedures. Not mended yet because any edit changes the stage hashes of the route, ECO and patch
  stages, whose three hours of runs stand behind run 008. The ECO stage's hash also does not cover
  its two-round recipe in `flow/flow.mk`.
- Run 008's ECO stamp was written by hand: its second round was run from the first round's database
  after a fix that changes only the second round's cell names (`runs/008-closure-eco.rst`).
- The hand-off views (`make views`) were built from the final database of run 008, which does not
  meet every limit; they are to be built again from the database that does.

Own scripts and their state:

| Script | Target | State |
|---|---|---|
| `make xcheck` | no control output unknown after reset | passes (RTL) |
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI) and on the final netlist of run 008 |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes (run 008) |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | fails on run 008: latest clk_core sink 3.104 ns (limit 2.7), skew 1.218 ns (limit 0.6); schedule error 86 ps and hold share 1.62% pass |
| `scripts/path_excerpts.py` | worst setup and hold path of each mode and corner of a sign-off run | `runs/008-worst-paths.rst` |
| flat timing across a hierarchy | one flat level | not applicable: the block is a single hardened level |

Each own check fails on a bad input in CI or in `make signoff`: `check-floorplan-bad`,
`check-reports-bad`, `scan-shift-bad`, `check-clocks-bad`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Step | Make target | What it does |
|---|---|---|
| function | `make function` | `signoff run signoff/dcd_slice.toml --only lock,design,bench,coverage,mutants`: lock, design description, the twelve bench runs on the RTL, coverage and mutants (`make test` runs the first three alone) |
| cases | `make cases-check` | the generated test cases still match the reference models |
| four-state | `make xcheck` | Icarus simulation: no control output unknown after reset |
| flow | `make flow-ci` | synthesis, floorplan, power grid and placement, with the report checks of both modes and the floorplan and scan check |
| bad inputs | `make check-floorplan-bad check-reports-bad` | the own checks fail on damaged inputs |
| scan | `make scan-shift scan-shift-bad` | shift through every chain of the placed netlist, and the failure on a cut chain |
| early | `make early` | `signoff run --early` on the placed database |

CI took 15 minutes at `34c26dc` (the flow through placement is most of
it). `make gds` builds the block to GDS through the stages of `flow/flow.mk` (synth, floorplan, pdn,
place, cts, route, eco, patch, final, gds), each redone only when the content of its inputs changes.
`make signoff` builds the block from a clean checkout to GDS, runs the full sign-off and every own
script, and fails if any of them fails; its parts were run one by one on run 008 (about 3 hours of
flow on 8 threads and one hour of sign-off, most of it drc). `make views` writes the hand-off views
(GDS, LEF, Liberty, netlist, SPEF, SDC) into `build/views/`.

Required tools, all used where they are installed: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

| Document | Contents |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification: units, latency, clocks, memories, budgets, floorplan, clock trees, power, test |
| [doc/interface.rst](doc/interface.rst) | ports, packets, registers, slot plan, trajectory table, resets |
| [doc/lane.rst](doc/lane.rst) | correction lane arithmetic |
| [doc/estimator.rst](doc/estimator.rst) | trajectory evaluator and pilot estimator arithmetic |
| [doc/integration.rst](doc/integration.rst) | chip integration notes |
| [doc/design_review.rst](doc/design_review.rst) | design review findings and the tests that cover them |
| [runs/](runs/) | run table and records |
