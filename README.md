# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is built in IHP SG13G2 as one flat hardened
level with seven SRAM macros, closed at 120 MHz.

![dcd_slice layout](runs/layout.png)

## Targets and results

STATUS_TABLE

## Status

STATUS_TEXT

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Step | Make target | What it does |
|---|---|---|
| function | `make test` | `signoff run signoff/dcd_slice.toml --only lock,design,bench`: lock, design description and the twelve bench runs on the RTL |
| cases | `make cases-check` | the generated test cases still match the reference models |
| four-state | `make xcheck` | Icarus simulation: no control output unknown after reset |
| flow | `make flow-ci` | synthesis, floorplan, power grid and placement, with the report checks of both modes and the floorplan and scan check |
| bad inputs | `make check-floorplan-bad check-reports-bad` | the own checks fail on damaged inputs |
| early | `make early` | `signoff run --early` on the placed database |

`make signoff` builds the block from a clean checkout to GDS and runs the full sign-off and the own
scripts. `make views` writes the hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) into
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
