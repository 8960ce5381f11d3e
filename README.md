# dcd_slice

`dcd_slice` is a burst Doppler-rate compensating demodulator slice for the return link of a
low-orbit constellation gateway. It takes two channelized sample streams, corrects every scheduled
burst for its terminal's predicted delay, delay rate, Doppler and Doppler rate, delivers the
corrected samples to the burst decoder, and writes the residual frequency and rate measured on the
burst's pilots back into the terminal's trajectory. It is one flat hardened block in IHP SG13G2 with
seven SRAM macros, for 120 MHz.

<img src="runs/layout.png" alt="dcd_slice layout, release 1.4 (final database of run 023)" width="420">

Release 1.4 (`doc/release.rst`) is the current release: the block of run 023, built from
synthesis to GDS on RTL that adds the lane check at the setup transfer (`doc/interface.rst` section
6.3, `doc/spec.rst` section 10, `runs/023-lane-check.rst`) to release 1.3's repairs. `make signoff`
on commit `7e1ec46` (run 023) gave SIGNOFF PASS (29 checks passed, the power goals among them).
`make release` on the same build gave SIGNOFF PASS (30 passed, the record check among them). Every
own script passes except `check-clock-nets`, whose three leaf nets over 1.5 times their box are
listed in `signoff/pending`. The die is 2382.24 x 1602.72 um, so pins and outline differ from
release 1.3 (`doc/integration.rst` section 1.1).

`rtl/` has moved on from release 1.4. It adds the channel return (`doc/interface.rst` section 6.3,
`doc/lane.rst` section 3.4, review rows R95 and R109): a lane that changed channel for a slot that
then passes to another lane returns to its previous channel with that channel's samples whole, so a
later slot of that channel is served, also when the slot's table read waits for a hold (`make
repairs`, tests `old_channel` and `held_return`). A slot that claimed the idle lane of the other
channel also passes to a lane of its own channel that fits and can start the burst in time, so the
idle lane keeps its channel for a later slot (review row R113, test `own_lane`). Run 029 laid this
RTL out with the flow of `b72e864` (`runs/029-own-lane.rst`), whose skew and closure stages mend
the clock and hold misses of its first passes (review rows R115 to R117), and `make signoff` on a
clean checkout of `d1bfa6d` gave SIGNOFF PASS (29 checks passed, the power goals among them), and
every own script passed in it, `check-clocks` (latest register 2.495 ns, skew 0.479 ns, worst
schedule error -0.101 ns), `check-clock-nets` (no leaf over 1.5, worst 1.46) and `check-antennas`
among them. It is not a release: the views, their checks and `make release` were not run on it.
Run 028 laid out the RTL before the lane kept for its own channel and signed off on `f978b63`
(`runs/028-skew-stage.rst`); run 027 missed `check-clocks` and `check-clock-nets`, runs 024 and 026
laid out earlier forms of this RTL and failed the sign-off, and run 025 did not finish.

The GDS of release 1.4 breaks the kit's antenna rule at one SRAM input
(`u_traj_store.u_doppler_mem.u_mem/A_BIST_ADDR[2]`, 225 on Metal2 against 200) when a diffusion
counts only from the metal layer that joins it to the gate (review row R105). The SRAM's own wiring
takes up to 41% of the ratio, and neither the sign-off nor `check_antennas` sees it. The flow now
places a diode at every macro input, in its pin halo and in its row's orientation, and beside every
gate that a macro output drives, and a diodes stage after the trim stage runs the strict check on
the trimmed block and gives the failing cells diodes (`doc/spec.rst` section 6.4). `make
check-antennas` runs that check on the final GDS, and passes on those of runs 027, 028 and 029. Run 026
placed the macro diodes without their rows' orientation and broke the supply, DRC and LVS (R107);
runs 027, 028 and 029 are clean.

## Targets and results

Each target of the specification is listed with the figure measured on release 1.4 (run 023) and
on `rtl/` after release 1.4 (run 029, signed off and not released). Function figures come from the
sign-off runs.

| Target | Specification | Release 1.4 (run 023) | `rtl/` after release 1.4 (run 029) |
|---|---|---|---|
| Sustained throughput (bench figure `msps`) | at least 190 Ms/s | 196.92 Ms/s | 196.92 Ms/s |
| Terminal's second burst uses its corrected trajectory | shown by a test | passes, same channel and across channels | passes |
| Every slot of a legal plan served, first samples before the set-up | shown by a test | served in every run of `early_samples` (`make repairs`, two and three lanes, delays -300 to -460) | served in every run of `early_samples`, `old_channel`, `held_return` and `own_lane` (`make repairs`) |
| Predict-correct latency, without contention | at most 26 cycles | at most 26 in the eight step cases and the three steps driven into the hold (26, 26, 24) | the same (`make directed`) |
| Predict-correct latency, contended, held cycles left out | at most 26 cycles | **27** at step 0.76 held 4 cycles (listed miss, R26) | **27** (R26) |
| `CNT_OVERFLOW` at a sample reset | never torn | none torn in 84 reads | none torn in 84 reads |
| No transfer taken while the logic behind the port is in reset | shown by a test | no control word taken in 20 core resets at random phases (`make repairs`) | the same (`make repairs`) |
| Line and branch coverage | at least 90% each | 98.20% lines, 97.43% branches | 97.42% lines, 95.98% branches |
| Mutants caught, all and control | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | 27 of 30, 18 of 20 |
| Control outputs known after reset | none unknown | none unknown (476 samples) | none unknown (476 samples) |
| Scan shift through every chain | eight chains | 8 chains, 8,485 registers, on the final netlist | 8 chains, 9,370 registers, on the final netlist |
| Outline (locked goal `die_area_um2`) | 3,745,000 to 3,820,000 um2, 3:2 at 52% | 2382.24 x 1602.72 um, 3,818,064 um2 | 2371.20 x 1595.16 um, 3,782,443 um2 |
| Setup, 8.333 ns, OCV 5%, 250 ps, both modes, every corner | slack at least 0 | +0.083 ns (func, slow); typical +2.430 ns, fast +3.104 ns; shift slow +1.718 ns | +0.103 ns (func, slow); typical +2.072 ns, fast +2.855 ns; shift slow +2.651 ns |
| Hold, every corner, 50 ps, both modes | slack at least 0 | +0.032 ns (fast, both modes); typical +0.078 ns, slow +0.134 ns | +0.020 ns (fast, both modes); typical +0.021 ns, slow +0.032 ns |
| Electrical: slew, capacitance, fanout | within Liberty and SDC limits | met (19 of 19 items) | met (19 of 19 items) |
| clk_core insertion delay, every sink | at most 2.7 ns | 2.460 ns (9 scheduled SRAM pins included) | 2.495 ns at a register (9 scheduled SRAM pins included) |
| Skew among unscheduled clk_core registers | at most 0.6 ns | 0.513 ns (1.947 to 2.460 ns) | 0.479 ns (2.017 to 2.495 ns) |
| Scheduled latency error | within 150 ps | -111 ps at lane 1's window | -101 ps at the Doppler table |
| Hold buffers | under 8% of cell area | 0.84% (610 cells) | 0.96% (754 cells) |
| Clock leaf nets, routed length against pin box | at most 1.5 | **3 of 1,833 over, worst 1.99** (listed, R94) | 0 of 1,969 over, worst 1.46 |
| clk_smp, clk_ctl trees against clk_core (shift) | within 0.3 ns | +0.019 ns, -0.044 ns (mean clk_scan arrival against clk_core's, `final_clocks.rpt`) | +0.136 ns, -0.054 ns |
| Static IR drop per rail | at most 3% | worst rail 0.054% (0.65 mV) | worst rail 0.054% (0.65 mV) |
| Power, `test=workload` (own goals: at most 68.4 mW, clock at most 19.5 mW) | recorded | 63.0 mW, clock network 14.6 mW (goals met); registers 21.4, SRAMs 17.6, logic 9.4 mW | 64.3 mW, clock network 15.0 mW (goals met); registers 22.2, SRAMs 17.6, logic 9.4 mW |
| Signal layers | Metal1 to Metal5, TopMetal2 free | Metal2 to Metal5 | the same |
| DRC, LVS | clean | clean: 0 violations (macros as black boxes), LVS matched | clean, matched |
| Tree latency budget by level, placement parasitics | at most 2.35 ns (spec section 7.1) | **2.448 ns** (listed) | **2.459 ns** (listed) |
| Logic cells | about 31,000 in the first plan | 129,851 at synthesis (sign-off figure `synth_cells`) | 136,245 at synthesis |

On `rtl/` as it stands (the channel return with the look-ahead read of a held terminal and the
lane kept for its own channel, RTL of commit `25b3505`), `make function` gives the bench at 196.92
Ms/s, 97.42% of lines and 95.98% of branches covered, and 27 of 30 mutants caught, 18 of 20 of
control. `make repairs` passes with `old_channel`, `held_return` and `own_lane`: slot C of R95's
plan is served in every run, with B's table read granted at once and with it held until A2's
write-back, and in R113's plan slot B passes to the lane of its channel and C is served by the
other lane in all ten runs. The unmended forms cut C in 8 of 14, 5 of 7 and 8 of 10 runs.

## Status

The flow builds the block from synthesis to GDS: floorplan, grid, placement with registers placed
at their SRAM pins and setup repair, clock trees of 6-pin leaves whose buffers are sized to their
loads, the late branches brought forward and the trunk on a double width and spacing rule, route,
one ECO round on the extraction, a patch stage that repairs and routes every clock net again, and a
fix stage that repairs in two rounds on each round's own extraction, hands clock pins of spread
leaves and of leaves across a macro to neighbouring leaves, aims each scheduled SRAM clock again
and routes only the changed nets, a trim stage that buffers long nets of setup paths still
short at their drivers, a skew stage that mends the clock tree's late and early branches, the plan
memory's feed and the clock leaves routed round a macro on the extracted block, a diodes stage that
gives the cells failing the strict antenna check diodes, and a closure stage that buffers the last
nets over their slew limit and the last endpoints under 0.02 ns of hold. The tree stage puts a clock gate whose net to its parent or root buffer
crosses a macro back at its root buffer. The route stage places a diode at every macro input and
beside every gate that a macro output drives before global routing. Run 021 built the block twice from empty folders on clean clones of the
same commit, and every netlist, DEF, extraction, database and the GDS were equal byte for byte
(`make compare-builds`). Runs 022, 023, 024, 026, 027, 028 and 029 were built once and not compared.

`rtl/` after release 1.4 is signed off in run 029 with every own script passing, and nothing fails
on it; no release carries it yet, since its views, their checks and `make release` were not run.

The project's own misses, each in `signoff/pending` with its figure and cause:

- the GDS of release 1.4 breaks the antenna rule at one SRAM input (225 against 200, R105);
- the tree latency budget, 2.448 ns against 2.35 ns at the latest register on placement parasitics
  (2.460 ns routed against the 2.7 ns limit), 2.459 ns in run 029;
- a contended write-back at step 0.76 that counts 27 cycles with the held cycles left out (R26);
- in release 1.4, three clock leaf nets routed over 1.5 times their pin box, worst 1.99 at a slot
  buffer entry leaf across an SRAM (R94); run 029 has none.

## Known weaknesses

Each was found by a test, a review or by reasoning, and is not yet removed.

- R26 is not fixed. A first form of the step hold counted held reads from their issue and was
  found to weaken the assertion. The cure that the review proposes, about one gate a lane, passed 46
  bench runs on a trial copy, but its path into the window's read enable is untimed and its tests
  (review row R63) are not written.
- No test compares the samples of a held burst with the reference model (R64); a reviewer's dump of
  155 bursts matched it. The generated bench cases carry steps from 0.70 to 1.00006 and never reach
  the hold.
- `ctl_in_ready` falls with `rst_core_n` without waiting for a `clk_ctl` edge, so the controller can
  sample it as it changes; a word taken then belongs to a packet that the core reset discards. Reads
  taken up to about 460 ns before a core reset (`make repairs`, test `ctl_ready`) are flushed with
  the crossing and never answered, as interface section 8 allows, so a controller must not wait for
  a response across a core reset.
- The repair of R81 puts the context load and a multiplexer ahead of the correlator's adders, a
  path that is false in function and cost 0.47 ns on a synthesized netlist (review row R85). The
  look-ahead form that would remove it is not made.
- The `lane_pick` test keeps a case of three overlapping slots on one channel, which the plan rules
  do not allow, beside its legal hop and spread plans. The spread plan, the one legal case that
  fails when only the claim-time channel change is undone (R88), relies on delays 650 samples apart
  within one channel, which the plan rules do not limit.
- The lane check is made once, at the offer: a burst passed to a lane that runs another burst can
  lose its first sample before it starts at delays below about -490 samples, and its BROKEN report
  can then be dropped by the lane's full report queue (R90). The evaluator's wait holds later
  set-ups (R91).
- A returned lane is not idle while it writes its kept pairs back, at most 16 cycles (R97).
- A claimed lane that changed channel is passed over for a lane that kept the slot's channel when
  the burst's first read lies less than 384 pairs before the end of that lane's last burst, counted
  at a step of 1. A burst ahead with a step far from 1, or a decoder that holds `dec_ready` low for
  long, can make that lane start after the first sample has left its window, and the burst is then
  cut where the claimed lane would have served it (R114). No test drives that case.
- `hold_move` draws its Doppler seeds with `draw(-(1 << 24), 1 << 24)`, but `draw` does not take a
  negative low bound, so the seeds span every 32-bit value instead of +-2^24. Its runs pass with
  the seeds as drawn, but the range that the test names is not the one it drives.
- The lane check that drops a claimed lane uses the look-ahead read of a held terminal. A
  TRAJ_WRITE that changes that terminal's delay words during the hold wait can leave the burst
  without a fitting lane, and it is then cut (R110).
- The bench does not reach the lane check or the channel return, since the system model refuses
  bursts that start more than 48 samples after their first sample; both are tested by `make
  repairs` only, and the mutant that takes the reset off the lane's fit register survives (R92).
  In `old_channel` only the pairs with the channels swapped have an independent reference (a
  three-lane run whose serving lane never changed channel); in the other pairs both runs return
  and restore. The test reads `lane_chan` inside the block to judge which pairs are references.
- `hold_move` computes each expected table entry from the block's own reports of `df` and `dr`,
  so it checks where a correction lands and that it follows estimator section 3.9, not the
  estimate itself. A TRAJ_WRITE that meets a hold move in the move's own cycle is not driven, and
  the edit that drops that case passes every test (R104).
- With the read-ahead limit of 2 below a step of 0.75, a lane gives at most 0.67 / step outputs a
  cycle between 2/3 and 0.75 (review row R29); the throughput figure is measured near step 1.
- The directed latency test drives one burst at a time, so contention from `dec_out` serving the
  other lane and write-backs waiting for the table grant are not driven.
- The `CNT_OVERFLOW` guard rests on the restart request reaching its synchronizer within a core
  period of the overflow bits (R23); run 010 meets it with 5.8 ns to spare, but no constraint
  holds it.
- Five mutants survive the bench: two in the sample FIFO's flush handshake (one more of 600 pairs
  admitted during a flush), one that holds `out_valid` at 1 in the logic of `ctl_out_last`, which
  changes it only while `ctl_out_valid` is 0, the lane fit register without its reset (R92), and one
  that scrambles the order of the kept pairs in the lane window. The bench never drops a lane; the
  same edit made in a scratch copy of `rtl/` fails `old_channel`'s beat comparison in 3 of 3
  swapped pairs, but the mutant check runs the bench only.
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
- Setup is met with 83 ps at the slow corner in release 1.4 (run 023), on a path through the
  evaluator from `add_select[5]_reg` into the `su_pos[31]` register (`runs/023-worst-paths.rst`),
  and with 94 ps in release 1.3 (`runs/022-worst-paths.rst`). Hold is met with 32 ps and 31 ps at
  the fast corner. The evaluator's cells spread over about 450 by 350 um in run 023, which no step
  of the flow checks (R93).
- The fix stage's hand-over of leaf clock pins decides on the spanning tree of the pins, while the
  router makes a leaf 0.90 to 1.14 times its spanning tree (run 017), so a handed leaf at the 1.35
  bar could route over 1.5; `check-clock-nets` is the guard. A review of the step left rows R40 to
  R44 and R47 of `doc/design_review.rst` open: round 1 times the moved pins on an extraction that puts them
  on their old nets (and sized one receiving leaf down on it), the receiving leaf's arrival is not
  checked against the donor's, port registers of the decoder stream and a synchronizer's first
  stage were moved in run 018, and scheduled macro buffers are not kept out of the receivers.
  Run 019 passes every check with them; the second round repairs on the new routes.
- The re-aim of scheduled macros in the fix stage (review rows R54 to R59) checks no hold at the
  macro's inputs, reads the error on the macro's first clock pin only, and logs a macro that stays
  over the 80 ps bar without a warning; nothing in the flow stops a macro over the 150 ps limit
  before `check-clocks`. In run 019 it changed one buffer and left every macro within 64 ps.
- Only builds at 8 threads on one machine were compared. The two builds of run 021 are equal in
  every file, databases included; those of run 019 differed in the bytes of seven databases where
  the router keeps its pin access, which `make compare-builds` now reports apart from the DEF that it
  judges.
- The tree buffers are sized on a 50 ps input transition at every level, while a clock gate gives
  its buffers about 150 ps, the late-branch moves and the macros' buffers join nets after they are
  sized, and neither checks the fanout limit on the nets it joins (review rows R72, R75). With
  leaves at the smallest size within 80 ps, sizing a capture leaf down delays its clock by a few
    picoseconds at most, so the fix stage's leaf step has little left (R73); runs 021 and 022 did not
  need it.
  A leaf has 16 to 68 fF of headroom to the fix stage's 0.13 ns for its routed wire, and the
  hand-over of clock pins checks no transition (R74).
- The fix stage moves a late scheduled macro's buffer one level up the tree by the driver's delay,
  which missed the plan memory's routed feed by 0.19 ns in a build of `d4edc73` (R77); only the first
  round moves. In run 023 lane 1's window clock stays -0.111 ns from its target (run 022: -0.137 ns,
  within the 0.15 ns limit by 13 ps), since no size of its buffer brings it nearer.
- The fix stage's hand-over of clock pins of leaves across a macro (R86) does not compare the
  receiving leaf's arrival with the donor's, and stops when no pin lessens a leaf's cover of the
  macro: in run 023 one entry leaf of the slot buffer moved two pins and stays across its SRAM at
  1.99 times its box (R94, listed). Since `046005f` the moved pins take their diodes along, and the
  skew stage hands a register left across a macro to a leaf on its side, without timing that move
  (R112); in run 028 it moved one, in run 029 two.
- The fix stage adds no buffer on a setup path: the resizer builds buffers from the global routes,
  which an extracted block does not match (RSZ-0074), and pin swaps and clones were left out because
  their nets lose their extracted wire (`runs/011-fix-stage.rst`). The trim stage after it buffers,
  at their drivers, nets over 0.1 pF of wire and nets whose driver has no larger size and a
  transition over 0.35 ns, judged on the fixed block's extraction; the new wires are timed first by
  the final stage's extraction, and the 0.35 ns limit was taken from run 024 alone (R101).
- The slot plan port's logic stands on both sides of FIFO ch1, so a few of its nets run about
  1,000 um around the macro (`_072025_` and `_072027_`, 0.16 to 0.19 pF at global route, R106).
  The macro diodes in the pin halos do not take the logic's sites, but placement does not keep the
  port together.
- A buffer that a repair puts after the route stage between a macro output and its gates gets no
  diode of its own; only `check-antennas` on the final GDS would show a fault there. That check
  names each failing gate by its place, not by its net.
- The flow's own fanout report counts antenna diodes: it lists `fanout22648` at 13 loads against 8
  (8 logic loads and 5 diodes). The sign-off's electrical check sets antenna diodes aside and passes
  the net.
- The ECO round's detailed route can leave a net a path of one point at a pin, which the extraction
  then gives no pins (`clk_core` in run 012). The corner copies of every extraction leave such a net
  out (`flow/spef.tcl`), so it is timed without wire until the patch stage routes the clock nets
  again, but the ECO round itself does not repair it.
- `split_fanout_nets` in `flow/patch.tcl` repeats the grouping of `split_clock_fanout` in
  `flow/clock.tcl`, and `eco.tcl` and `patch.tcl` read the extraction twice around the constraints.
  The fix stage reads the extraction twice as well, with its own procedure for the wire margin. The
  cell snapshot, the lock around legalization and the routing layers are shared procedures of
  `flow/eco_procs.tcl` (`cell_places`, `with_unchanged_locked`, `route_layers`) since `3a7a9f9`, and
  the extraction read, the buffers at drivers and pins, the reroute of the changed nets and the move
  of a pin with its diodes are shared by the fix, trim, skew and closure stages in
  `flow/routed_procs.tcl` since `046005f`; `flow/eco1.tcl`, outside the build, keeps its own copies.
- The skew stage times its clock delays and its moves of early registers before it takes them, but
  not its branch and feed moves or its leaf clean-up, which the final database's checks judge. Its
  delay cell is taken at 0.10 ns, measured once in run 027, and its targets leave little room: in
  run 028 the earliest register came 1 ps over the floor of 1.985 ns, and the skew was 0.534 ns
  against 0.6 (run 029: 2.017 ns and 0.479 ns). The stage's what-if times an arc change at half its slow-corner step at the fast
  corner, an estimate. Its delay cells at an early scheduled buffer take hold from the macro's
  inputs, which the closure stage must give back (R115), and its hand-over of far registers on a
  small leaf rests on one leaf of one build for its 20 um and 60 um bounds (R116). In that
  hand-over the candidate leaf's latency span is held in the variable that holds the leaf's own box
  span, so from a leaf's second far register on the 60 um bound is compared with a list, as text.
  The outcome is the same, since the leaf's own span was already under the bound, but the name must
  change, and mending it reruns the flow from the skew stage. The hand-over's search for a receiving
  leaf also repeats the early-register move's search (free load, latencies within the targets,
  reach, no macro between, timed first) and should be one procedure for both; that too waits for a
  rebuild from the skew stage.

## Own scripts

| Script | Target | State |
|---|---|---|
| `make xcheck` | no control output unknown after reset | passes |
| `make directed` | torn `CNT_OVERFLOW` read, predict-correct bound | passes: eight step cases, three steps driven into the step hold and the held output at step 1.0 meet 26; the read-ahead limit held from the burst start and the lane without the step hold fail at 27, as they must; one listed miss reported (R26, held output at step 0.76, 27 counted) |
| `make repairs` | the RTL repairs of releases 1.3 and 1.4 and of `rtl/` after release 1.4 at the ports (ten tests), and the `ctl_in_ready` release bounds | passes: every test on `rtl/`, and each unmended form (`tests/cases/unmended_*.sed`) and the fault form of `hold_move` (`tests/cases/hold_move_fault.traj_store.sed`) fails with its fault's message; `hold_move` reads the trajectory table back after a hold has moved between lanes (R103); `old_channel` and `held_return` (B's table read held until A2's write-back, R109) compare slot C's output beats of two- and three-lane runs, and their bad-restore forms (`tests/cases/*_bad_restore.corr_lane_window.sed`) must make the swapped pairs differ; `own_lane` (R113) runs a legal two-lane plan whose slot B claims the idle lane of the other channel while the lane of B's channel can take it in time; core and control resets release `ctl_in_ready` in 7 to 9 and 10 to 11 `clk_ctl` cycles against 10 and 12 |
| `make scan-shift` | every chain shifts | passes on the placed netlist (CI), on the final netlists of runs 029, 028 and 027 (8 chains, 1,702 shifts each), on that of run 026 (8 chains, 1,701 shifts) and on that of run 019 (8 chains, 1,554 shifts) |
| `make check-floorplan` | core of the frozen netlist, utilization, keep-outs, pin sides, macro orientation, chains, layers, SRAM-input resets | passes on the floorplan and placement of run 029 (core 3,673,180 um2, 54.6%, 8 chains of 9,370 scan registers) and on those of runs 027 and 028, which share them (54.7%, 9,368 scan registers), and on run 026's; fails run 024's on the core (3,834,386 against 3,672,781 um2) and on chain 7's end, as it must |
| `make check-clocks` | insertion, unscheduled skew, schedule error, hold-buffer share | passes on run 029: latest clk_core sink 2.495 ns at `u_slot_seq.u_port.mem_addr_q[6]` (limit 2.7), skew 0.479 ns from 2.017 ns (0.6), schedule error -0.101 ns at the Doppler table (0.15), lane 1's window -0.063 ns after the skew stage's delay cell (R115), hold cells 0.96% (8%); passes on run 028: latest clk_core sink 2.520 ns at lane 0's `su_daccel[31]` (limit 2.7), skew 0.534 ns from 1.986 ns (0.6), schedule error -0.123 ns at the Doppler table (0.15), the plan memory -0.013 ns, hold cells 1.09% (8%); **failed** on run 027 (latest register 2.739 ns at `u_cfg_regs.counter[103]`, skew 0.835 ns from lane 1's window `kept_clk` registers at 1.904 ns, schedule error +0.480 ns at the slot plan memory, R111; hold cells 1.09% pass), on run 026 (latest register 3.607 ns at lane 0's `su_daccel[31]`, skew 1.672 ns, R108; schedule error -0.108 ns passes) and on run 024 (schedule error -196 ps at the slot plan memory, R102); passes on run 023: latest clk_core sink 2.460 ns (limit 2.7), skew 0.513 ns (0.6), schedule error -111 ps at lane 1's window clock (150), hold cells 0.84% (8%) |
| `make check-clock-nets` | routed length of every clock leaf net at most 1.5 times its pin box | passes on run 029 (0 of 1,969 over, worst 1.46 at a slot buffer entry leaf, after the skew stage moved two registers of a leaf at 1.53, R116) and on run 028 (0 of 1,957 over, worst 1.45); **failed** on run 027 (4 of 1,964 over, worst 2.25 at a slot buffer entry leaf across FIFO ch1, R112), on run 026 (7 of 1,977 over) and on run 024 (2 of 1,982 over, worst 1.60) and on run 023: 3 of 1,833 over, worst 1.99 at a slot buffer entry leaf across an SRAM (listed in `signoff/pending`, R94); passed on run 022 (0 of 1,818 over, worst 1.48) |
| `make check-antennas` | kit's antenna deck on the final GDS with a diffusion counted only from the layer that joins it, SRAM wiring included; every gate at most the kit's cumulative ratio of 200 | passes on run 029's final GDS (29.1 minutes at 4 threads in its `make signoff`, where its diodes stage found no gate over the ratio), on run 028's (19.3 minutes at 4 threads in its `make signoff`, where its diodes stage had found the 2 gates in 1 cell of run 027 and given them 4 diodes), on run 027's (22.0 minutes) and on run 026's (21.9 minutes at 4 threads), whose macro diodes stood in the wrong orientation (R107); on run 027's trimmed block the diodes stage found 2 gates in 1 cell (200.9) and gave its inputs 4 diodes; on run 026's routed block before the ECO round it failed 6 gates in 3 ordinary cells (worst 364.0), and on its trimmed block 6 gates in 2 cells (worst 201.0), which the diodes stage then mended; not run on release 1.4's GDS; `check-antennas-bad` fails a gate with no diode and one whose diode joins only through Metal3 |
| `make check-timing-model` | Liberty models against the flat block, within 50 ps at every port | passes on run 023: 214 of 225 ports compared in func (slow, typ, fast) and 220 in shift, worst difference 24 ps; the damaged model fails |
| `make check-lef-gds` | LEF abstract against the GDS | passes on run 023 (227 of 227 pins); a pin moved by 2 um fails |
| `make path-excerpts` | worst setup and hold path of each mode and corner, every stage | `runs/029-worst-paths.rst`, run 028's and run 027's in `runs/028-worst-paths.rst` and `runs/027-worst-paths.rst`; release 1.4's in `runs/023-worst-paths.rst` |
| flat timing across a hierarchy | one flat level | not applicable: the block is a single hardened level |
| `make compare-builds` | two builds stage by stage, databases judged as DEF | passes on run 021 (builds A and B equal in every file); not run on runs 022 and 023, each built once; `make compare-builds-bad` fails on a DEF that lost a line |
| `scripts/clock_power.tcl` | clock power by clock and tree level, with the workload's activity | run on release 1.1's and run 021's final databases (`runs/021-clock-power.rst`); seen to stop with an error on a missing database and on an activity file that holds no activity |

Each own check is seen to fail on a bad input in CI or in `make signoff`: `check-floorplan-bad`,
`check-reports-bad`, `scan-shift-bad`, `path-excerpts-bad`, `check-clocks-bad`,
`check-clock-nets-bad`, `check-timing-model-bad`, `check-lef-gds-bad`, `check-antennas-bad`, the listed known miss and
the altered forms rebuilt by `make directed` (the unguarded count, the limit held from the burst
start, the lane without the step hold), and the unmended and fault forms rebuilt by `make repairs`.

## Using the repository

The test command is `make ci`, which `.ci/run` calls. It runs, in order:

| Step | Make target | What it does |
|---|---|---|
| function | `make function` | `signoff run signoff/dcd_slice.toml --only lock,design,bench,coverage,mutants`: lock, design description, the bench runs on the RTL, coverage and mutants (`make test` runs the first three alone) |
| cases | `make cases-check` | the generated test cases still match the reference models |
| four-state | `make xcheck` | Icarus simulation: no control output unknown after reset |
| directed | `make directed` | the torn `CNT_OVERFLOW` read at a sample reset and the predict-correct bound at its longest uncontended wait, with a held output, its must-fail forms and its listed miss |
| repairs | `make repairs` | the port-level tests of the RTL repairs, each also on its unmended or fault form, which must fail |
| flow | `make flow-ci` | synthesis, floorplan, power grid and placement, with the report checks of both modes and the floorplan and scan check |
| bad inputs | `make check-floorplan-bad check-reports-bad path-excerpts-bad` | the own checks fail on damaged inputs |
| scan | `make scan-shift scan-shift-bad` | shift through every chain of the placed netlist, and the failure on a cut chain |
| antennas | `make check-antennas-bad` | the strict antenna check fails a gate with no diode and one whose diode joins only through Metal3, and passes the diode joined on Metal2 (the full check needs the final GDS and runs in `make signoff`) |
| early | `make early` | `signoff run --early` on the placed database |

CI passed on clean checkouts of `db38284` (release 1.0), `443b884`, `c4b589b` (run 012),
`e41f997`, `0fa7788`, `b0a7c8a`, `7485a8a` (run 017), `7023813`, `396a533` (run 018),
`895d395`, `4f10368` (run 019, release 1.1), `e23885e` (ECO 1 patch), `609e8e1`, `00042cd`
(ECO 1 stages), `c4a9e21` (release 1.2), `5512908`, `80af02f` and `e9136b9` (run 021), `01c52e6` (the repaired RTL), `931ecd7` (release 1.3), `e9b0653`, `6fad629` (the lane check), `364461c` (release 1.4), `257ec62` (the channel return), `e6df55f` (the floorplan and scan fixes) `a7215e7` (run 024's record), `3d030b0` (the trim stage's size lookup), `3f4bda6` (the macro diodes), `dcbbba6` (the fix stage's lock), `8fedc59` (the diodes' orientation), `881dc8b` (the shared ECO procedures), `ed51b88` (the look-ahead read), `4f8010b` (run 027), `fef1ad8` (the skew stage), `f978b63` and `bce8db9` (run 028), `3d6828b` (the `own_lane` test), `d1bfa6d` (run 029) and `3cb9aed` (its record) with
an empty HOME, in 21.8, 20.8, 23, 22, 22, 22, 14, 13, 15, 13, 17, 20, 23, 18, 17, 19, 32 (at low
priority beside two flow builds), 20, 20, 18.5 (those two at low priority beside a flow build and a
sign-off run), 17.6, 24.0, 22.7, 33.1, 31.4, 30.4, 30.9, 42.4, 27.0, 30.6, 26.7, 34.5, 35.5, 34.6, 31.7, 30.7, 36.9, 43.2 and 34.5 minutes (the last alone on the machine, the two before it at low priority beside a flow build and beside a sign-off run, the one before them alone on the machine, the two before it at low priority beside a flow build and a sign-off run, the one before them alone, the one before that at low priority beside two flow builds, the one before that alone, the nine before that beside a flow build or a release or sign-off run, the last six of them at low priority; `make repairs` takes about 9 minutes since `old_channel` came in, `hold_move` adds about one more, `held_return` about one and a half and `own_lane` about two and a half). On `9f2cbcc` CI stopped at `path-excerpts-bad`: the script read the modes from
`signoff/dcd_slice.toml`, which now takes them from an included file; `00042cd` follows the
include list.

`make gds` builds the block to GDS through the stages of `flow/flow.mk` (synth, floorplan, pdn,
place, cts, route, eco_1, patch, fix, trim, skew, diodes, closure, final, gds). Each stage's stamp is named after a hash of its
scripts, its settings, its recipe with the thread count and the previous stage's hash, so a stage is
redone only when the content of its inputs changes. `make signoff` builds the block to GDS, runs the
full sign-off and every own script on it, and fails if any of them fails. In run 023 at 8 threads
on a 15-core machine the flow took about 130 minutes from synthesis to GDS, the trim stage
included, and the sign-off with the own scripts about 55 minutes, each beside other work. Run 027
took about 170 minutes to GDS beside a second flow build, and its `make -j4 signoff` about 70
minutes, 47 of them in the DRC. Run 028 took run 027's stages to the patch stage as they were, and
82 minutes from the fix stage to GDS (the skew stage 12), beside other runs; its `make -j4 signoff`
took 43 minutes to SIGNOFF PASS and about 25 more for the own scripts. Run 029 took 132 minutes
from synthesis to the trim stage, 54 from the skew stage to GDS and 14 for a second pass from the
closure stage, beside other runs, and its `make -j4 signoff` 54 minutes to SIGNOFF PASS, the DRC ending last, and 29 more
for the own scripts. With `SIGNOFF_FLAGS=--record` it
writes `runs/signoff.csv` from its own figures, to be committed; without it the record check
compares the build with that file, which tests that a rebuild repeats. `make release` runs the
sign-off's release bars. `make compare-builds COMPARE_WITH=FOLDER` compares the build folder with
another stage by stage, judging databases as DEF, and `make compare-builds-bad` shows it failing on
a damaged DEF. `make insertion-table` lists the register clock arrivals of the final database by
clock, corner and mode, one corner a session (`doc/integration.rst` section 3.1). `make views`
writes the hand-off views into `build/views/` (`doc/integration.rst` section 8), one corner a
session, and `make check-timing-model check-lef-gds` compares them with the block;
`check-lef-gds` takes `$PYTHON_EXE`, a Python with the KLayout module, from the environment.

ECO 1's patch, stages and sign-off configuration (`eco/`, `flow/eco1.mk`, `flow/eco1.tcl`,
`flow/eco1_map.tcl`, `flow/eco1_lane.sv`, `scripts/eco1_*.py`, `signoff/dcd_slice_eco1.toml`)
made release 1.2 from release 1.1. Its change is part of `rtl/` since release 1.3, so they are
outside the build and CI. They run at commit `e92bf64`, whose Makefile includes them (`make
eco-copy eco-directed eco-test`, `make signoff` for the block and the ECO).

Required tools, all used where they are installed: `signoff` (the sign-off command; only its
SIGNOFF PASS counts as signed off), Yosys with `read_slang`, OpenROAD, OpenSTA, Verilator, Icarus
Verilog, KLayout, Python 3, GNU make, and the IHP SG13G2 kit under `$PDK_ROOT`. The flow times the
standard cells with the Liberty that the sign-off command reads, the OpenROAD flow scripts' copy of
the kit's library (`$FLOW_HOME/platforms/ihp-sg13g2/lib`, release 0.1.3); the kit's own release
0.1.4 reads 0.54 ns worse setup on run 019's database (`doc/integration.rst` section 7.2).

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
