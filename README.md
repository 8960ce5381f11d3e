# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, closed at 120 MHz.

![dcd_slice layout](runs/layout.png)

## Targets and results

The table gives each target of the specification with the figure measured and the run that made it.
Function figures come from `make ci` on a clean checkout of commit `5a3e908`; `make ci` passed again
on a clean checkout of `0a93a39` with an empty HOME (31 minutes on a loaded machine). Physical figures
come from the flow runs and the sign-off run recorded in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | bench `test=workload`, CI at `5a3e908` |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | bench `test=second_burst` |
| Predict-correct latency | at most 26 cycles | 24 cycles by design; assertion holds in every run | RTL assertion, all bench runs |
| Line and branch coverage | at least 90% each | 99.0%, 98.2% | CI at `5a3e908` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 19 of 20 | CI at `5a3e908` |
| Control outputs known after reset | none unknown | none unknown (476 samples) | `make xcheck` |
| Scan shift through every chain | eight chains | 8 chains, 8,456 registers, all bits correct | `make scan-shift`, placed netlist |
| Outline | 3:2 at 52% starting utilization | core 2347.2 x 1564.9 um at 52.0% (1,036,088 um2 of cells, 873,758 um2 of macros) | floorplan of runs 003 to 005 |
| Setup, slow corner, 8.333 ns, OCV 5%, 250 ps | slack at least 0 | -5.357 ns extracted (+0.016 ns estimated after the tree, run 003) | sign-off run 005 |
| Hold, slow and fast corners, 50 ps | slack at least 0 | -0.862 ns, -0.387 ns extracted (+0.065, +0.029 estimated, run 003) | sign-off run 005 |
| clk_core insertion delay, every sink | at most 2.7 ns | 3.934 ns extracted (2.358 ns estimated, run 003) | `check_clocks`, run 005 |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 1.729 ns extracted (0.442 ns estimated, run 003) | `check_clocks`, run 005 |
| Scheduled latency error | within 150 ps | 271 ps extracted (75 ps estimated, run 003) | `check_clocks`, run 005 |
| Hold buffers | under 8% of cell area | 0.33% (244 cells) | `check_clocks`, run 005 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | +0.208 ns, +0.013 ns | run 003 |
| Port budgets, uncertainty, derates in both modes | as specified | `sdc`, `constrained`, `exceptions` pass | `make early`, CI at `5a3e908` |
| Logic cells | about 31,000 planned | 52,861 (59,948 counted by sign-off, run 005) | run 002 |
| Scan shift mode timing | setup and hold in mode `shift` | setup +2.953 ns slow; hold as in `func` | sign-off run 005 |
| Static IR drop per rail | at most 3% | 0.09% (1.1 mV), fed at 496 points | sign-off run 005, route of run 004 |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 used, nothing above | sign-off `routing` check, run 005 |
| Router violations, antennas | none | 0, 0 | run 004, sign-off run 005 |

Run 005 is the sign-off command on the route of run 004. Figures marked as estimated were taken on
placement parasitics with the LEF's wire values, and were met there. The status section gives the
cause of the difference.

## Status

The block is **not signed off**. It has been taken through routing once (flow run 004, with the flow
scripts of commit `93bcf09`), and the sign-off command was run on that routed database in both modes and at the slow, typical and fast corners. That run (record
`runs/005-first-signoff.rst`) gives SIGNOFF FAIL. Passing: lock, design, bench, gatesim, size, equiv,
rtl, structure, crossings, placement, macros, grid, routing (0 router violations), antenna, power, ir,
parasitics, corners, sdc, constrained, exceptions. Failing: slack (setup -5.357 ns at the slow corner,
hold -0.862 ns), electrical (273 slew and 124 capacitance pins over their limits), clocks (clock-pin
slew 375.5 ps at the typical corner). Not run on that database: drc and lvs, because no GDS was streamed
from it. Each miss stands in `signoff/pending` with its figure and cause.

The cause of the timing misses is known (run 004): placement, clock tree and repair estimated wires
with the technology LEF's layer values, which give about a sixth of the extracted resistance and half
of its capacitance, so long nets were left unbuffered. Wire values fitted to the extraction
are recorded in run 004. A trial placement with them reads a setup WNS of -0.885 ns at the trial
judgement's 0.45 ns uncertainty, so the trial gate of -0.42 ns, met in run 002 under the LEF's wire
values (-0.073 ns), is missed on the realistic estimate. That trial also buffered the tie nets of the
SRAM BIST pins, which the flow's report check then counts as 234 unconstrained endpoints, so the fitted
model is not yet in the committed flow.

RTL freeze has not been declared. Function is closed on the RTL: every bench run passes, coverage and
mutants meet their bars, and the block passes CI (`make ci`) from a clean checkout.

Known weaknesses, each found by a test, a review or by reasoning, and not yet removed:

- The predict-correct bound of 26 cycles holds by construction only while a read-ahead sample waits
  at most two cycles in the lane's queue; the queue allows three, which would give 27. The RTL
  assertion has not fired in any run (`doc/spec.rst` section 2.3).
- A `CNT_OVERFLOW` read in the one core cycle in which a sample-domain reset clears the counter can
  return a torn value.
- Three mutants survive the bench: 2 and 16 change only the sample FIFO's flush handshake in ways that
  no port shows (one more of 600 pairs admitted during a flush), and 97 changes `ctl_out_last` only
  while `ctl_out_valid` is 0, where the interface leaves it undefined.
- The block is 1.7 times the planned cell count, mostly in the two pilot estimators (7,600 cells each
  against 3,500) and the interpolators.

Own scripts and their state:

| Script | Target | State |
|---|---|---|
| `make xcheck` | no control output unknown after reset | passes (RTL) |
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI); not run on the routed one |
| `make check-floorplan` | utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes (run 002) |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | fails on the route of run 004: latest clk_core sink 3.934 ns (limit 2.7), skew 1.729 ns (limit 0.6), schedule error 271 ps (limit 150); hold share 0.33% passes; the tree reports of run 003 gave 2.358 and 0.442 ns on placement parasitics |
| flat timing across a hierarchy | one flat level | not applicable: the block is a single hardened level |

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

CI takes about 23 minutes on an idle machine (the flow through placement is most of it). `make signoff`
builds the block from a clean checkout to GDS and runs the full sign-off and the own scripts; it has
not yet been run end to end. `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into
`build/views/`.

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
