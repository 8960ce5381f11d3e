=======================
dcd_slice design review
=======================

1. Findings
===========

The plan was reviewed before design work by reading it against the requirements with concrete
cases, and a second reading added R13 to R17. Each row below gives the failing case, its severity,
the fix that the design carries, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The predict-correct latency was counted from the correlator's last accumulate. The last pilot
       sample first passes the window read, the interpolator and the rotator, which gives 28 to 31
       cycles against 26.
     - high
     - The count starts at the window read of the last pilot sample. Stage counts are fixed in
       ``doc/lane.rst`` and ``doc/estimator.rst`` (7 + 17 = 24 cycles).
     - RTL assertion in ``corr_lane`` on every write-back, in every bench run.
   * - R2
     - A terminal's second burst is set up from the old trajectory while the first burst's pilots are
       still being estimated, and a seed written during the first burst is overwritten by its
       write-back.
     - high
     - A lane holds its terminal from the evaluator's read until its write-back or release. A read
       of a held terminal waits. A configuration write to a held terminal cancels the write-back.
     - Runs ``second_burst`` and ``seed_during_burst``.
   * - R3
     - With both lanes busy, a lane set up for its next burst loses the trajectory that its
       estimator still needs, or drops every other burst.
     - high
     - Each lane has a shadow set of starting values that switches in at the first sample, and a
       channel's next burst goes to the lane recording that channel.
     - Run ``workload`` (throughput figure and every report checked against the model).
   * - R4
     - A gap in a burst (a sample reset, or back-pressure past the window depth) leaves a lane out of
       step and still writes back, and a lapped window meets a write and a read on one address.
     - high
     - A discontinuity bit follows every drop or flush. A lane stops before it is lapped. The burst
       ends with ``dec_last`` and ``dec_error``, is reported BROKEN and writes nothing.
     - Runs ``reset_smp`` and ``backpressure``.
   * - R5
     - A packet cut by a one-sided reset is decoded from its middle, and a flushed outgoing word
       joins two packets.
     - high
     - Framing with ``ctl_in_first`` and ``ctl_out_first``. Outgoing packets are sent whole from the
       control domain.
     - Runs ``reset_core`` and ``reset_ctl``.
   * - R6
     - A terminal that sends nothing in its slot gets noise written into its trajectory.
     - medium
     - Write-back only above ``MAG_THRESHOLD``, each correction clamped.
     - Run ``empty_slot``.
   * - R7
     - A bank change at the frame start sets up the first slot of the new frame late, or mixes banks
       in the look-ahead buffer.
     - medium
     - Each frame's plan ends with an end-of-frame entry, the bank changes there, writes go only to
       the inactive bank, and BANK_REPORT names the frame.
     - Run ``bank_change``.
   * - R8
     - In shift mode the clock trees of the three domains arrive far apart, so the scan port
       registers spread beyond the sign-off window and paths between trees need large hold repair.
     - medium
     - The ``clk_smp`` and ``clk_ctl`` trees are built to ``clk_core``'s insertion delay within
       0.3 ns.
     - Sign-off run in shift mode and the insertion figures of the clock script.
   * - R9
     - Three lanes do not fit the north macro row.
     - medium
     - With three lanes the slot plan moves to the west column. The block is built with two lanes.
     - Floorplan check script.
   * - R10
     - SRAM input hold was understated and the plan preferred a later capture clock, which saves no
       hold.
     - medium
     - An earlier macro clock is preferred and the hold load is restated (about 410 pins).
     - Hold-buffer share and schedule error on the routed database.
   * - R11
     - A placement judged with ideal clocks at -0.42 ns leaves no room for the tree's skew and
       derate.
     - low
     - The trial placement is judged with 0.2 ns of extra setup uncertainty.
     - Placed and routed figures in runs/.
   * - R12
     - An asynchronous reset near a clock edge clears SRAM input registers inside the macro's hold
       window and writes an undefined word.
     - medium
     - Registers that drive SRAM inputs have no reset, and the memory enables are cleared by the
       synchronized reset.
     - Netlist query in the floorplan check, and a core reset in the cycle of a write-back in run
       ``reset_core``.
   * - R13
     - The next burst's setup overwrote the estimator's copy of terminal and trajectory while the
       previous burst's write-back was still to come, so one terminal's correction went into
       another's entry.
     - high
     - The estimator takes its context at the burst's first sample and carries it with the estimate
       to the table request.
     - Run ``workload`` (back-to-back bursts of different terminals in one lane, every report and
       table entry checked).
   * - R14
     - Trajectories had no time origin, so a correction could not be referred back to the seed's
       origin and a rate error came back with the opposite sign on the next burst.
     - high
     - Every trajectory refers to gateway time 0, and the write-back is
       ``F' = F + df - dr * Tm`` with ``F_rate' = F_rate + dr``.
     - Run ``second_burst`` at a large gateway time with a rate error.
   * - R15
     - With an asynchronously asserted reset, the logic that feeds the SRAM input registers clears
       while those registers sample it, one stage before the macro, with the write enable set.
     - high
     - Reset assertion is synchronized too. The memory enables are cleared one cycle before the
       rest of the domain is reset (``dcd_reset_sync``).
     - Run ``reset_core`` (reset in the cycle of a write-back, every entry old or new).
   * - R16
     - After a reset outside any packet, the first complete packet was discarded because the
       receiver waited for the next last word.
     - high
     - Packets start with ``ctl_in_first``. After a reset only words up to the next first word are
       discarded.
     - Runs ``reset_core`` and ``reset_ctl`` (a packet in the first cycle after reset).
   * - R17
     - A core reset cut an outgoing packet already being sent, and the controller joined the next
       packet to it.
     - high
     - Each outgoing packet is held whole in the control domain before its first word is offered,
       and a core reset does not clear it.
     - Run ``reset_core`` (a report held by ``ctl_out_ready`` across the reset).

2. Clock trees and the change after RTL freeze
==============================================

The revised clock trees (specification section 7), the predict-correct latency bound (section 2.3)
and the change to ``smp_ingress`` after the RTL freeze (section 10) were reviewed in the same way.
The clock figures come from a tree of the current flow at its first checkpoint (``4_1_tree``, before
the schedule and repair) on placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R18
     - A far buffer hung below the near leaf buffer puts one more buffer and the near leaf wire
       ahead of the far sinks after the builder has balanced the tree, and nothing balances it
       again. On the trial tree 17 far buffers were hung that way (14 in ``clk_core``). Their sinks
       arrive 0.14 to 0.24 ns after the near sinks of the same leaf (``seq_ts[28]`` to
       ``seq_ts[31]`` at 2.815 ns against 2.578 ns). The latest ``clk_core`` register is then at
       2.815 ns against the 2.7 ns limit, 69 registers are above it, and the unscheduled registers
       spread from 2.193 to 2.815 ns (0.622 ns against 0.6 ns), all before routing. The level table
       of section 7.1 has no row for the added buffer, and the level report books the near buffer
       under the buffers below the gate (0.547 ns against a budget of 0.20 ns).
     - high
     - Fixed in the flow. A far buffer is hung only from the net above the near buffer, and only
       when that net has a free load, so both sides keep one leaf level. Otherwise the leaf stays
       across the macro and is counted in the clock-tree log (``FLW-0038``). Section 7.1 says so.
     - Insertion delay and unscheduled skew of the sign-off run, and ``cts_trees.rpt`` by level.
   * - R19
     - The same far sinks are late against registers of their own placement cluster, which scan
       stitching chains together. On the trial tree before hold repair, ``plan_rsp_data[37]`` on the
       far side has -0.039 ns of hold slack at ``SCD`` against +0.126 ns on the near side of the
       same leaf, and ``u_slot_seq.u_buffer.entries[246]`` has +0.006 ns against +0.146 ns. Neither
       section 7.1 nor the hold estimate counts this repair.
     - medium
     - Fixed with R18, since one leaf level on both sides leaves no added skew inside a cluster.
     - Hold in both modes at the fast corner and the hold-buffer share of the sign-off run.
   * - R20
     - Section 7.1 states that leaf clusters hold at most 8 clock pins within 60 um and derives the
       leaf load (about 40 fF) and the allowed leaf wire from it. On the trial tree 571 of the 1551
       leaf nets that drive only registers have sinks more than 60 um apart (median 52 um, largest
       451 um).
     - low
     - Fixed in the document. Section 7.1 now states the 60 um diameter as the builder's target, the
       spans it actually builds, and rests the slew argument on a leaf wire of several hundred
       microns, which the largest span stays under.
     - Slew and capacitance checks of the sign-off run.
   * - R21
     - ``apply_trunk_rule`` takes a net as a leaf when any of its loads is a clock pin, and the
       clock gates' ``CLK`` pins are clock pins. The net into every clock gate, and every net that
       drives buffers and registers together, therefore stays on the default rule, although section
       7.2 puts every net above the leaves on ``clock_trunk`` and section 7.1 counts the net into
       the gate as trunk. In a tree with the rule applied, 49 nets that drive clock gates and 124
       nets that drive buffers and registers stayed on the default rule, against 564 on the rule.
     - low
     - Fixed in the flow and the document. Clock-gate pins no longer make a net a leaf, so the nets
       into the gates take the rule. Nets that drive buffers and registers together keep the
       default rule so that they reach the register pins directly, as section 7.2 now states.
     - The trunk count of the clock-tree log (``FLW-0039``) and ``scripts/clock_nets.py``.
   * - R22
     - Section 2.3 counts as contention only held cycles from the cycle before the newest tap's
       window read, yet states that a held cycle fills the read-ahead queue and that its effect can
       outlast it. Case: a lane started late by the terminal interlock runs at a constant step of
       1.0 behind its input, and ``dec_ready`` is 0 for three cycles ten cycles before the last
       pilot sample is read. The queue fills to its limit of 3, and at step 1.0 the taps take
       exactly one sample a cycle while the reader adds one, so the queue is still full when the
       newest tap is read. The lag is 3 and the latency 27, and the write-back counts as
       uncontended. The directed latency test runs with no held cycle at all.
     - medium
     - Not met by the RTL. The read-ahead limit counts the reads still in flight with the queue, so
       reading stops while the taps are held, and the first read after the hold reaches its
       register three cycles after the last held cycle, when the queue is empty. The case, a hold
       of three cycles ending three cycles before the newest tap's read, gives 24 cycles.
       Specification section 2.3 states it.
     - ``make directed``: ``dec_ready`` low for 3 to 10 cycles at 20 positions before the last
       pilot output, step 1.0, 40 bursts; 30 uncontended write-backs at 24 cycles. It must fail
       with a bound of 23, and with no held cycle. Contention from ``dec_out`` serving the other
       lane and grant waits are not driven, since one burst runs at a time.
   * - R23
     - The torn ``CNT_OVERFLOW`` word is masked only if ``restart_req`` reaches its synchronizer
       less than one ``clk_core`` period, less setup, after the earliest ``ovf_gray`` bit. Both
       changes are launched by the sample reset through the flops' clear and preset arcs. The timing
       tool does not time through those arcs by default and neither the constraints nor the flow
       enable them, so the 8.0 ns crossing bound does not cover these transitions, and the reset
       net's skew is checked only against ``clk_smp`` recovery. Even with both paths timed, the
       bound allows ``restart_req`` at 8.0 ns and an ``ovf_gray`` bit at 0.1 ns, which leaves 0.23
       ns for reset skew, setup and settling. A larger difference lets ``restart_req_seen`` rise one
       cycle late, after the torn word has reached ``ovf_count``.
     - low
     - Open. Either bound the ``restart_req`` crossing well inside the period (for example 4.0 ns)
       and time the clear and preset arcs of the sample domain, or let ``ovf_count`` take a word
       only when two successive synchronized words agree, which needs no relation between the two
       crossings.
     - Measured on the final database of run 010 at the slow corner with the clear and preset arcs
       timed: ``restart_req`` reaches its synchronizer 1.11 to 3.99 ns after the reset
       synchronizer's edge and the overflow bits 1.49 to 5.78 ns, so ``restart_req`` is at most
       2.51 ns behind the earliest overflow bit. The condition holds on this layout, and no
       constraint keeps it in a later one.
   * - R24
     - A ``CNT_OVERFLOW`` read in the ``clk_core`` cycle in which a sample reset clears the overflow
       count returned a torn value: the Gray count changes in many bits at once, and the two-stage
       synchronizer can pass a mix of old and new bits for one cycle. In the directed test on the
       frozen RTL, 7 of 84 reads taken three core edges after the reset returned values such as 239,
       207 and 83 against a count of 170.
     - medium
     - Fixed in ``rtl/smp_ingress.sv`` (specification section 10): one more register after the Gray
       to binary conversion, and ``ovf_count`` forced to 0 while the synchronized restart request is
       1. R23 gives the timing condition the fix rests on.
     - ``make directed`` (``tb/ovf_reset_tb.sv``): 84 reads, none torn; the frozen RTL's form,
       rebuilt by ``tests/cases/ovf_reset_unguarded.sed``, must show a torn read.
   * - R25
     - The predict-correct bound of 26 cycles is exceeded without contention when a burst's step
       starts at 0.75 or above and falls below 2/3 before its last pilot sample: three samples stay
       read ahead and the directed test measures 27 cycles with no held cycle and no grant wait.
     - low
     - Fixed in ``rtl/corr_lane.sv`` (specification section 10): the read-ahead limit is taken every
       cycle from the delay accumulator's current rate instead of once from ``su_step`` at the burst
       start, so it drops to two samples as soon as the step falls below 0.75.
     - ``make directed`` (``tb/latency_tb.sv``): eight step cases, among them the falling step
       (25 cycles) and two steps crossing 0.75 next to the last pilot sample, meet 26; the frozen
       form, rebuilt by ``tests/cases/latency_held_limit.sed``, must fail at 27.

3. Read-ahead limit that follows the step
=========================================

The change of the read-ahead limit (specification sections 2.3 and 10), the pin clearance at
``clk_core``, the directed latency test and the leaf clusters of the trial tree of run 013 were
reviewed against the requirements by a reader with no part in them, with simulation of the cases
below on the RTL. The findings on the trial tree (its later insertion with the scheduled buffers at
the pins, and a mean Steiner ratio that leaves single leaves over 1.5) are in
``runs/013-leaf-clusters.rst``, since that tree was not taken.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R26
     - A contended write-back at step 0.76 counts 27 cycles with the held cycles left out, and the
       assertion in ``corr_lane`` fires. Case: the held-output test at step 0.76, ``dec_ready`` low
       for 4 cycles from output 214, 30 cycles in all. The window keeps reading while the taps are
       held, so the queue fills during the hold, and the reads made in it are stamped with the held
       count and then wait in the queue after it. The requirement binds only uncontended write-backs,
       which stay within 26, but the assertion and section 2.3 state 26 for every write-back with
       the held cycles left out.
     - medium
     - Open. Stopping reads while the lane is held is not enough, because a read in flight at the
       start of a hold is still stamped early. The read stamp or the queue has to follow the hold;
       the assertion is not weakened. The review of ECO 1 (R62) measured that in this case the 27
       comes from the one read issued in the cycle before the hold, whose macro read falls inside
       it, and not from reads made during the hold.
     - ``make directed``: listed miss (15 uncontended write-backs within 26, 5 contended, the
       longest 30 cycles of which 27 counted), which fails if its figure changes.
   * - R27
     - A step carried below 0.5 by the delay acceleration within a burst exceeds 26 cycles without
       contention: from 0.5, a step of 0.48 at the last pilot sample gives 27 cycles, 0.40 gives 27
       or 28, and 0.28 at the steepest slope 28 to 31. A negative step gets the limit of 3.
     - low
     - Fixed in release 1.2. The evaluator gives no step outside 0.5 to 1.5 at the burst start
       (``doc/lane.rst`` section 5), and a link's delay acceleration moves the step by far less
       within a burst, so section 2.3 states the bound for steps within 0.5 to 1.5 over the whole
       burst. Nothing in the RTL of release 1.1 holds the step in that range. ECO 1
       (``eco/01-step-range.patch``, section 7) stops the acceleration from carrying it out, and
       its database, made on release 1.1's routed block, is release 1.2 (run 020). ``rtl/`` keeps
       release 1.1's form, so that ``make gds`` rebuilds release 1.1.
     - ``make directed``: listed miss, a step falling from 0.52 to 0.45 reaches 27 cycles in two of
       eight start phases; it fails if its figure changes. ``make eco-directed``: a normal case of
       26 in the patched copy.
   * - R28
     - Section 2.3 gave a queue wait of 2 for steps from 0.75 to 0.8, where 1 is measured, and said
       that a held output leaves an empty queue, which holds at step 1.0 only.
     - low
     - Fixed in section 2.3.
     - ``make directed`` figures.
   * - R29
     - With a limit of 2 a lane reads at most two samples in three cycles, so between steps 2/3 and
       0.75 it gives at most 0.67 / step outputs a cycle (0.90 at 0.74). A burst whose step falls
       below 0.75 now loses up to 10% of its output rate there, as a burst that starts there always
       did. The 190 Ms/s figure is measured near step 1 and is not affected.
     - low
     - Open. A threshold of 2/3 would keep the rate; the bound of 26 is met with a limit of 3 down
       to 2/3 (section 2.3).
     - Not covered.
   * - R30
     - ``hang_sinks`` in ``flow/clock.tcl`` puts a scheduled macro's buffer 44 um beyond the macro
       edge nearest its clock pins, and assumes that edge is horizontal. It checks neither the core
       boundary nor other keep-outs, and the floorplan check accepts a gap of 80 um between the
       FIFOs, where the buffer would land in the facing FIFO's keep-out.
     - low
     - Open. The present gap between the FIFOs is 297.7 um, and every hung buffer of runs 012 and
       013 stands 44 to 45 um outside its pin edge.
     - Not covered.

4. Third clock-tree form
========================

The third form of the clock trees (leaves of 6 clock pins, the late branches brought forward after
the trees are built, the scheduled buffer kept on the pins' side of a macro, and a leaf split) was
tried in runs 014 and 015 (``runs/014-late-branches.rst``) and, with the trunk wires timed at their
routed delay, in run 016 (``runs/016-trunk-wire-values.rst``). Run 017 (``runs/017-fix-rounds.rst``)
takes run 016's flow into the block's flow, without the leaf split. The tree stage and the
specification text written for it were reviewed against the requirements by a reader with no part
in them, with probes on the placed databases of the trials at placement parasitics and the slow
corner. The figures below were measured so unless the row says otherwise. The fixes named below
went into the trial flows of runs 015 and 016 and, with them, into the block's flow in run 017.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R31
     - A scheduled buffer placed at its macro's pins draws its whole input wire on the trunk net
       that feeds it. The plan macro's buffer hung from a second-level net of ``clk_core`` with
       1,299 um of wire, and that net lies above the latest register (``i_part2_q[21]_reg`` of lane
       0's rotator, 2.662 ns). Without that wire the register comes at 2.596 ns, so the schedule gave
       back most of what the late-branch step gained (2.603 ns after the step, 2.680 ns after the
       schedule).
     - high
     - Fixed in ``flow/clock.tcl`` (run 015 on): where the buffer stands more than 400 um from the net's driver,
       a second buffer next to the driver takes the wire. A trial that only penalised such nets left
       the plan macro 0.449 ns from its schedule. With the second buffer the schedule raises the
       latest register from 2.616 to 2.645 ns, and every scheduled pin lies within 53 ps at
       placement. On run 015's final database the plan macro still came 0.154 ns early (row R37); on
       run 017's, 0.134 ns early, within the limit.
     - ``check-clocks`` (insertion and schedule error on the final database).
   * - R32
     - The late-branch step accepted any gain of at least half the needed one, and its lower bound
       was tied to the target. A branch of 153 registers that needed 44 ps was moved 0.347 ns
       earlier and became the earliest of the block, leaving a spread of 0.546 ns after repair.
     - medium
     - Fixed in ``flow/clock.tcl`` (run 015 on): a move may gain at most 50 ps more than it needs, and its
       registers must stay within 0.5 ns of the latest register of the round. The spread after
       repair is 0.399 ns.
     - ``check-clocks`` (unscheduled skew).
   * - R33
     - A receiving net also delays the registers already below it (1,156 registers came more than
       10 ps later, worst 61 ps), and the clock multiplexer's and clock gates' output nets could
       receive a move, which delays a whole domain.
     - medium
     - Fixed in ``flow/clock.tcl`` (run 015 on): a domain's root net takes no move, and after each round
       the moves onto the clock path of a register that became the latest are taken back.
     - ``cts_trees.rpt`` figures.
   * - R34
     - The late-branch step aims at the mean register latency plus 0.07 ns, with no link to the
       2.35 ns budget of section 7.1 or the 2.7 ns limit. The latest register stays over the budget.
     - medium
     - Open. The budget stays a listed miss (``tree_latency_budget``).
     - ``cts_trees.rpt`` levels.
   * - R35
     - The schedule's passes can end by count with macros still being hung (four in the last pass
       of a trial, ±0.091 ns left), no check follows in the tree stage, and ``cts_schedule.rpt`` is
       written before the hung buffers are legalized and before repair moves the mean.
     - low
     - Open. The schedule error is checked on the final database only.
     - ``check-clocks`` (schedule error).
   * - R36
     - A trial leaf split (a leaf whose spanning tree exceeds 1.4 times its pin box gets a second
       buffer) found no free load above 122 of 243 such leaves, its peer search took nets up to
       389 um away without counting their wire, and the spanning tree flags spread pins rather than
       the pins on a line or an L that the trial's note named, while it overstates small nets by up
       to 1.5 times.
     - medium
     - The split was not taken. On run 017's final database the 18 leaf nets over 1.5 routed at
       0.90 to 1.14 times the spanning tree of their pins, so the remedy regroups pins instead:
       fixed in ``flow/fix.tcl`` (run 018), where the fix stage's first round hands register clock
       pins to leaves under the same parent or grandparent net, which needs no free load. Run 018
       has no leaf net over 1.5 (worst 1.48, ``runs/018-leaf-handover.rst``).
     - ``check-clock-nets``.
   * - R37
     - The tree stage times a long trunk wire three to four times slower than it routes, because
       the flow's clock wire values (2.2 ohm and 0.15 fF a micron) are fitted to leaf nets on Metal2
       and Metal3, and long trunk nets route on Metal4 and Metal5. In run 014 the plan macro's
       buffer input wire (1.3 mm) was timed at 0.239 ns and extracted at 0.055 ns, and the SRAM
       capture gate's (1 mm) at 0.162 and 0.053 ns, so the routed plan macro came 0.19 ns before
       its schedule and the 32 capture registers 0.62 ns before the latest register. The block's
       flow has the same fault, with shorter wires on the scheduled buffers.
     - high
     - Fixed in ``flow/cts.tcl`` (run 016 on): the tree stage times clock wires at 1.1 ohm a micron,
       which times trunk wires of 100 to 800 um at 0.5 to 0.9 of their routed delay. The routed
       block of run 017 meets every limit of ``check-clocks`` (latest 2.628 ns, skew 0.494 ns, plan
       macro -0.134 ns, ``runs/017-fix-rounds.rst``).
     - ``check-clocks`` (unscheduled skew, schedule error).
   * - R38
     - The undo in ``match_root_delay`` (``flow/clock.tcl``) takes the last load of the root net
       for the delay cell it has just inserted. ``insert_buffer`` puts the cell behind a new net
       from the multiplexer and leaves it driving the former root net, so the undo removes a tree
       buffer and leaves the cell. In a trial whose rule made the undo run, ``clk_ctl`` kept a
       coarse cell, lost a root buffer and came 0.17 ns after ``clk_core`` in shift mode, with the
       log counting no cell.
     - medium
     - Fixed in ``flow/clock.tcl`` (run 016 on): the cell is found by its numbered name on the
       former root net, and its input net is joined back. In runs 016 and 017 six cells were
       inserted and no other cell removed. No undo ran in run 012, so its trees are as logged.
     - Not covered.
   * - R39
     - The shift balance inserts coarse delay cells while each one brings the domain nearer to
       ``clk_core``, so the last coarse cell can overshoot by nearly half its delay. With the trunk
       wires timed at their routed delay, ``clk_smp`` came 0.27 ns after ``clk_core`` against the
       0.3 ns limit. Run 012 has +0.227 ns at the final database.
     - medium
     - Fixed in ``flow/clock.tcl`` (run 016 on): a cell that leaves the domain more than 50 ps after
       ``clk_core`` comes out and a finer one is tried. Runs 016 and 017 end with ``clk_smp`` and
       ``clk_ctl`` 0.040 and 0.030 ns before ``clk_core`` in shift mode.
     - ``final_clocks.rpt`` (shift column).

5. Hand-over of leaf clock pins
===============================

The fix stage's hand-over of register clock pins between leaf nets (``flow/fix.tcl``, run 018,
``runs/018-leaf-handover.rst``) and its text in section 7.2 of the specification were reviewed
against the requirements by a reader with no part in them, by reading the code, the specification
and the logs of run 018. The findings below are open; run 018 passes ``make signoff`` as it stands,
and none of them was seen to fail a check there.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R40
     - After the hand-over, round 1 reads the patch stage's extraction again, which still puts the
       48 moved clock pins on their old nets (768 STA-1651 warnings in run 018's fix log), so every
       round-1 repair times those pins without wire on the receiving net. ``clkbuf_leaf_20`` of
       lane 0's pipeline clock received a pin in a trade and was then sized from ``buf_16`` to
       ``buf_2`` on that reading. Round 2 sizes no clock driver up, so a leaf over its slew would
       stay. Clock-pin slew rose from 80.0 ps (run 017) to 97.9 ps at the typical corner, within
       150 ps; the link to this finding is not confirmed.
     - medium
     - Open: keep handed nets out of the round-1 leaf sizing, or hand pins over before the patch
       stage routes the clock nets; check the slew of every changed leaf in round 2.
     - Sign-off ``clocks`` (clock-pin slew), ``electrical``.
   * - R41
     - The timing bars (0.2 ns setup, 0.1 ns hold at the moved register) are read on the donor's
       clock before the move; the receiving leaf's arrival, its other registers and the latest
       register (72 ps inside 2.7 ns) are not checked. A leaf under another grandparent branch can
       differ by more than 0.1 ns. Run 018 moved port registers of the decoder stream
       (``dec_data[16]``, ``[32]``, ``[39]``, ``tx_data[13]``, ``[24]``) and the first stage of a
       synchronizer (``u_sync_r_gray.stage1[1]_reg``).
     - medium
     - Open: accept a receiving leaf only within about 20 ps of the donor's arrival, leave port
       registers and synchronizer stages alone, and time again after each move, undoing it if setup,
       hold or the latest latency gets worse.
     - ``check-clocks``, sign-off ``clocks`` (port registers) and ``crossings``; both pass on run 018.
   * - R42
     - A scheduled macro's buffer (``schedule_*``) on a parent or neighbouring net reads as a
       buffered leaf with one or two loads and could receive a register, which would then be
       clocked about 0.5 ns early. Run 018 made no such move.
     - medium
     - Open: leave out nets driven by a ``schedule_*`` buffer and nets that carry a macro pin.
     - ``check-clocks`` (insertion, skew).
   * - R43
     - The 1.35 bar on the spanning tree does not ensure 1.5 routed: at the worst measured 1.14
       times the spanning tree a leaf at the bar routes at 1.54, and changed leaves are not measured
       again in the fix stage.
     - low
     - Open: a bar of 1.30, or a measurement of the changed leaves in round 2.
     - ``check-clock-nets``.
   * - R44
     - A first move of the two-step kind can leave its leaf over the bar when no second move is
       found, without a log line: ``clknet_leaf_282_core_clk_regs`` kept a spanning tree of 1.42 in
       run 018 (it routed under 1.5).
     - low
     - Open: log such leaves. The specification and the run record now say so.
     - ``check-clock-nets``.
   * - R45
     - The step measures only leaves whose spanning tree is over 1.35 times their box, so a leaf
       with a detour and compact pins is not handled and not logged; the specification said every
       leaf routed over 1.45.
     - low
     - Text corrected in section 7.2. The code is unchanged, because the router's length report
       is limited to 1,000 nets a session.
     - ``check-clock-nets``.
   * - R46
     - The specification described the receiving leaves as those "of the same grandparent buffer",
       while the code takes every net driven by a buffer on the grandparent net. After the
       late-branch moves the same depth does not mean the same latency (see R41).
     - low
     - Text corrected in section 7.2.
     - Not covered.
   * - R47
     - ``movable_sink`` keeps clock gates out only where their master does not read as sequential,
       which is not checked.
     - low
     - Open: an explicit clock-gate test.
     - Not covered.

6. Repeatable build and re-aimed schedule
=========================================

The synthesis change that makes the netlist repeat, the fix stage's re-aim of scheduled macros
(``flow/fix.tcl``, section 7.3 of the specification), ``make compare-builds`` and the gated-register
count of ``make insertion-table`` were reviewed against the requirements by a reader with no part in
them. The reader read the code and ran a latency probe on run 018's final database, a dry run of fix
round 1 on its patch database with every trial printed, and the comparison on earlier builds.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R48
     - ``compare_builds.py`` compared SPEF and GDS files byte for byte, but SPEF files carry a
       ``*DATE`` line and GDS files the dates of writing, so two equal builds could never pass.
     - high
     - Fixed: SPEF files are compared without ``*DATE``, GDS files with the BGNLIB and BGNSTR
       dates cleared (two GDS files written from run 018's DEF differ in their bytes and compare
       equal).
     - Run 019's comparison.
   * - R49
     - Two databases that differed in their bytes but gave one DEF were reported as the same,
       although the global-route guides of run 018 and of a rebuild of its commit differed there.
       The first stage that differs was named too late.
     - medium
     - Fixed: such a pair is reported apart and counts as a difference.
     - Run 019's comparison.
   * - R50
     - The comparison passed one folder given twice, and empty outputs.
     - low
     - Fixed: both fail.
     - Seen to fail on one folder given twice.
   * - R51
     - The comparison's description claimed every file a stage writes; it compares each stage's
       main outputs (databases, netlists, extraction, DEF, GDS), not its reports, the corner and
       margin copies of the extraction or the intermediate databases of the tree stage.
     - low
     - Fixed in its text.
     - Not covered.
   * - R52
     - Stage minutes are taken between stamps, so they are wrong for a build folder whose earlier
       stages came from another run (783 minutes for the tree stage of run 018's folder).
     - low
     - Stated in the script: the minutes hold for a build from an empty folder.
     - Not covered.
   * - R53
     - The reader found ``2_floorplan.v`` equal across builds whose synthesis netlists differ, and
       the builds diverging at placement and at the global-route guides, and doubted that the
       synthesis order caused the spread.
     - medium
     - Measured: builds A and B of run 019, from one netlist, gave equal databases through global
       route and equal DEF, netlists, extractions and GDS in every stage. Their databases from
       the fill stage on differ in their bytes where the router keeps its pin access (the pattern
       index of 180 antenna diodes in the fill stage's database), not as DEF. One netlist thus
       gave one block, and the synthesis order is taken as the cause of the spread.
     - ``make compare-builds`` on run 019.
   * - R54
     - A macro that stays over the 80 ps bar after the re-aim gets only an information line: the
       second window memory stayed at -0.101 ns in the dry run (``sg13g2_buf_4`` would give
       -0.040 ns at 0.155 ns slew). Nothing in the flow stops a macro over 150 ps.
     - medium
     - Open: a warning for a macro left over the bar, and an error over the limit.
     - ``check-clocks`` in ``make signoff``.
   * - R55
     - The re-aim checks no hold and lets the worst setup fall to zero. On the second window
       memory the delay cells took the hold at ``B_REN`` from +0.127 ns to -0.315, -0.400 and
       -0.727 ns, and only the slew limit refused them; on the plan memory the chosen cell took
       its input hold from +0.306 to +0.240 ns and its read path from +1.364 to +1.198 ns.
     - medium
     - Open: a hold bar at the macro's inputs, and the 0.05 ns leaf target for setup.
     - Sign-off ``timing``.
   * - R56
     - The error is read on the macro's first clock pin only, and nothing checks that its other
       clock pin hangs on the same buffer (the window memories' two pins share one net and agree
       to 1 ps).
     - low
     - Open: read every pin of the macro.
     - ``check-clocks``.
   * - R57
     - A changed buffer loads the leaf it hangs on (``schedule_window_1`` and ``schedule_table_0``
       hang on register leaves), and the plan memory's delay cell stands at 0.1286 ns of slew
       against the 0.13 ns bar. Round 2 aims again on its own extraction, after which nothing
       measures the macros before the final stage.
     - low
     - Open: time the leaf's registers with the trial, and keep a slew margin.
     - ``check-clocks``, sign-off ``clocks``.
   * - R58
     - A register handed onto a schedule net in the same round (R43) would move with the macro,
       with only the worst setup as a guard.
     - low
     - Open, with R43.
     - Not covered.
   * - R59
     - A larger master (``sg13g2_buf_16``, 12 um against 6.24 um) is legalized after it was
       measured, and its displacement is not logged. Run 018's dry run chose none.
     - low
     - Open: log the displacement of every resized cell.
     - Not covered.
   * - R60
     - The specification's paragraph said setup "elsewhere" does not fall below zero or its value
       before, where the code takes the lower of the two and counts the macro's own paths, and it
       read as if every macro over 80 ps were changed.
     - low
     - Fixed in section 7.3.
     - Not covered.
   * - R61
     - The insertion table's new column of gated registers had no heading.
     - low
     - Fixed: ``make insertion-table`` writes a heading line.
     - Not covered.

7. ECO 1
========

The first form of ECO 1, with the step range (R27) and held reads counted from their issue (R26),
was reviewed against the specification and the requirements by a reader with no part in it. The
reader ran the latency bench on a patched copy with added cases: steps at the edges of the range,
forced out-of-range steps, output holds at and around the last pilot read, a core reset in the middle
of a held burst, and a dump of every lane output compared with the reference model.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R62
     - Counting a read from two counted cycles after its issue counts one cycle less than section
       2.3 of the specification defines whenever the cycle after the issue is held. In R26's own
       case the design's timing was the same as release 1.1's, clock for clock, and only the count
       fell from 27 to 26; a single held cycle between issue and macro read gave 27 clock cycles
       from the read to the write-back, counted 26. In a sweep of 1,200 write-backs, 21 counted one
       less, 7 of them 27 by the definition. Uncontended write-backs were counted as before.
     - high
     - Taken out of ECO 1. R26 stays a listed miss. The proposed cure, no read issued when the next
       cycle will be held with the count kept at the macro read, passed 46 bench runs on a trial
       copy and is not yet in ``eco/``; its path into the window's read enable is untimed.
     - ``make eco-directed`` (R26 listed).
   * - R63
     - The gate that stops reads in held cycles changed nothing in release 1.1's directed and swept
       held cases and acted only when a lane waits for arriving pairs, where it moved 6 of 40
       write-backs one clock later and, under 600 held cycles, which bursts were cut. No test
       showed the gate alone.
     - medium
     - Taken out with R62. A cure for R26 needs a held run with the lane level with the writer and
       a must-fail form for the gate alone.
     - Not covered.
   * - R64
     - No test compares the samples of a held burst with the reference model. The reader's dump of
       155 bursts (held scenarios, 14 edge settings, bursts after a reset) matched the patched model
       sample for sample, and the model without the hold differed in every held burst.
     - medium
     - Open: add the comparison to ``make eco-directed``, or a generated bench case with an extreme
       seed.
     - The reader's comparison only.
   * - R65
     - A starting step in either end band (0.5 to 0.5 + 2^-9, 1.5 - 2^-9 to 1.5) is held for the whole
       burst whatever the sign of the acceleration: at the largest acceleration the position at the
       last pilot output lay 24 samples from the unheld trajectory. Only seeds with a delay rate
       within 2^23 of the word's ends reach the bands.
     - low
     - Stated in ``doc/lane.rst`` section 4.1 and the specification's section 11.1. Holding only
       when the acceleration points outward needs all 16 acceleration bits cleared, about 18 cells
       a lane more.
     - ``make eco-directed`` edge cases.
   * - R66
     - The texts said the lane keeps any step in range. A step forced at the lane's input to a
       negative value or above 1.5 is held as it is (up to 37 cycles, assertion firing), as in
       release 1.1; the evaluator cannot produce one.
     - low
     - Fixed in the texts: the range comes from the evaluator's packing, and the lane only stops
       the acceleration from leaving it.
     - Not covered (forced inputs only).
   * - R67
     - A terminal whose Doppler rate is at the word's end wrote back a rate that wrapped, so its next
       burst fell from step 1.45 to 1.23. This is release 1.1 behaviour and qualifies the argument
       that a bad seed recovers through its write-back.
     - low
     - Open: a saturating rate sum would be a separate change.
     - Not covered.

Holds of 1 to 10 cycles at and around the last pilot read at steps 1.0, 0.76, 0.55, 0.52 and 0.5
(60 runs, 1,200 write-backs) stayed within 26 cycles uncontended, and a core reset in the middle of
a held burst left no hold state: later bursts followed the recurrence and matched the model.

8. ECO 1 on the routed block
============================

Findings of the netlist change and its physical stage (specification section 11.4), met while
building it on release 1.1's database and reading its reports.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R68
     - New cells placed at the mean of all pins on their nets: the hold selects reach all 32 rate
       registers of a lane, so D-pin multiplexers landed up to 700 um from their registers. The
       released D gates drove those wires with up to 4.2 ns of slew, and setup read -3.96 ns on
       the extraction. The fix round then sized 50 clock buffers and still left -1.43 ns.
     - high
     - Fixed: a cell that drives a D pin goes to its register, and nets of more than 16 pins are
       left out of the mean. Legalized within 15 um; the stage stops beyond 25 um.
     - ``flow/eco1.tcl`` (FLW-214).
   * - R69
     - The ECO's routes took release 1.1's worst setup path (``su_step[19]_reg`` to the trajectory
       evaluator's ``acc_sum[37]_reg``) from +0.086 to +0.072 ns, under the fix round's 0.08 ns
       setup margin. The repair sized its start buffer (``fanout21465``) from ``sg13g2_buf_1`` to
       ``sg13g2_buf_2``, and legalization moved it one site, which the frozen placement check fails.
     - low
     - Excepted in release 1.2's ``signoff/dcd_slice_eco1.toml`` with its reason. On the block of
       run 021 the ECO moved no start cell, and the except, which the sign-off fails when it matches
       no change, was taken out. Locking a resized cell that still fits its site would keep it in
       place, but that needs a change in the fix stage.
     - ``signoff`` frozen.
   * - R70
     - ``start_burst`` and ``emit_sample`` have no net in the released netlist. The ECO reads two
       selects from the pattern of the released D logic, which a different synthesis could give in
       another form.
     - medium
     - The stage stops unless every register that shows the pattern gives one net per select and
       the counts suffice. Equivalence with the patched RTL's synthesis proves the result.
     - ``signoff`` equiv, rtl, gatesim.
   * - R71
     - Antenna diodes on an ECO net count as fanout in the flow's report: one new net showed 9
       loads against 8. The sign-off counts diodes as capacitance only.
     - low
     - None needed.
     - ``signoff`` electrical.

9. Clock tree sizing
====================

The tree buffers sized to their loads (specification sections 7.1 to 7.3, section 8's power goals)
were reviewed against the requirements by a reader with no part in them, who worked the cases from
the library's tables: latency and skew at the slow corner, hold at the fast corner, the schedule, the
shift-mode trees, leaves routed round macros and the power goals. The reader stopped at five faults.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R72
     - The sizing takes a 50 ps input transition at every level. A clock gate (``slgcp_1``) driving
       22 fF gives 154 ps, so a ``buf_4`` leaf below it sized at 35 fF takes 227 ps against the
       leaf budget of 0.18 ns and gives 84 ps. A 400 um trunk net with eight ``buf_4`` loads is
       88 fF, where no size holds 50 ps. Smaller loads on the gates also make the gated branches
       faster than the builder balanced them (about 65 ps in the reader's case).
     - high
     - The specification states that a buffer that no size brings within its limit keeps the
       ``buf_16``. Open: sizing on the driver's own transition in a second pass from the root, and
       budgets below the gates at the gate's transition. The balance after sizing is measured:
       skew 0.460 ns at the tree stage of run 021.
     - ``cts_trees.rpt`` and ``check-clocks`` of run 021.
   * - R73
     - The fix stage delays a capture register by sizing its leaf down. A ``buf_4`` leaf at 30 fF
       gains 7 ps as a ``buf_2``, and at 20 fF a ``buf_2`` is 3 ps faster, so the step that closed
       lane 0 in runs 012 and 017 has little left.
     - high
     - Open: a delay cell on the parent net above the capture leaf, checked against the leaf
       limit. Run 021 needed the step for the leaves given in its run record.
     - Fix stage log (FLW-104) of run 021.
   * - R74
     - The leaf headroom was argued at the typical corner. At the fix stage's 0.13 ns at the slow
       corner a leaf sized at its 80 ps limit keeps 16 fF (``buf_2``) to 68 fF (``buf_8``) for the
       routed wire, about 110 to 450 um. A leaf routed round a macro, or one that takes a pin 120 um
       away in the hand-over, can pass it, and the hand-over checks no transition.
     - high
     - Fixed in the text (section 7.1). Open: a transition check in the hand-over, and sizing up
       any routed leaf over 0.13 ns.
     - ``signoff`` clocks (clock-pin slew) and ``check-clock-nets`` of run 021.
   * - R75
     - The late-branch moves and the macros' buffers join nets after they are sized: up to 400 um
       of wire and a buffer input (76 fF) on a net sized for its own load, which makes that net
       slower (18 ps more on each leaf below in the reader's case) and moves a macro's offset aimed
       before it. Neither step checks the fanout limit of 8.
     - medium
     - Open: size the receiving drivers again after the joins and moves, and check their fanout.
       The schedule error and the fanout are judged on the routed block.
     - ``check-clocks`` (schedule) and ``signoff`` electrical (fanout) of run 021.
   * - R76
     - The power goals were not derived from a measurement at extracted parasitics, and the
       block's goal leaves the rest of the block 0.75 mW to grow. Section 7.2 still named a dummy
       load.
     - low
     - The run record of run 021 gives release 1.1's power by level at extracted parasitics with
       the workload's activity, and the new block's. Section 7.2 corrected.
     - ``signoff`` power and goals of run 021.
   * - R77
     - On the sized tree the routed feed of the first FIFO's read clock came out slower than the
       tree stage aimed it: +0.054 ns from its target at the tree stage, +0.150 ns after the fix
       stage, where no master of its buffer brought it nearer (build of ``034f40a``,
       ``check-clocks`` schedule_error failing at the 0.15 ns limit). The plan memory, on the same
       trunk net, stayed +0.105 ns late.
     - high
     - Fixed: a macro still late after its buffer's sizes moves its buffer's input one level up
       the tree in the fix stage's first round, judged by the driver's delay, and the second round
       aims it again by its sizes (specification section 7.3). Moves in both rounds brought the
       FIFO to -0.016 ns but moved the plan memory twice, the second time in the last round, and
       left it -0.211 ns early (build of ``d4edc73``); the prediction from the driver's delay
       missed the plan memory's routed feed by 0.19 ns.
     - ``check-clocks`` of run 021.

10. RTL repairs of release 1.3
==============================

Five faults of release 1.2's RTL were found by tests at the ports. Each row gives the failing case,
the repair in ``rtl/`` (specification section 10) and the test of ``make repairs`` that fails on
the unmended form and passes on the repaired RTL. A reader with no part in the repairs then worked
resets at every phase, lane choice with two and three lanes, plan writes around a core reset and
the new logic's timing through them, and found rows R83 to R85. Row R86 comes from the block's own
clock-net check on the first build of run 022.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R78
     - REG_READ packets offered back to back while ``rst_core_n`` falls: ``ctl_in_ready`` stayed 1
       for one or two ``clk_ctl`` edges after the core was in reset, since it followed the core's
       memory enable through a two-stage synchronizer. The words taken then were cleared by the
       crossing's flush and never answered (27 or 28 reads in 20 resets at random phases).
     - high
     - Fixed: ``ctl_in_ready`` and the FIFO write are gated by ``rst_core_n`` through a synchronizer
       on ``clk_ctl`` that the reset clears at once, so ready falls with the reset input.
     - ``make repairs``, test ``ctl_ready``, which also holds the release bounds of interface
       section 8.
   * - R79
     - Three lanes, terminals hopping between the channels in back-to-back slots with decoder
       back-pressure: a slot was set up in the idle lane of the other channel, its table read
       waited for the terminal's hold, and the lane changed channel only at the setup transfer,
       after the burst's first samples had passed. The slot was reported BROKEN (1 of 49 slots in
       3 of 4 runs). Two lanes meet it when the lane of the slot's channel cannot take at the set-up.
     - high
     - Fixed: the evaluator claims the chosen lane from taking the slot, and an idle lane changes
       channel at the claim, before the table read (interface 6.3, lane 3.1).
     - ``make repairs``, test ``lane_pick`` (the three-lane hop plan, and a fixed case on three and
       two lanes).
   * - R80
     - PLAN_WRITE taken whole, then a core reset within 120 ns: the memory enable fell between the
       entry's two accesses and left word 0 new and word 1 old (1 to 4 of 40 tries).
     - medium
     - Fixed: the second access of a plan write follows its first whatever the memory enable. The
       access state that enables it clears with the memory enable, one edge before the domain
       reset, so the enables come from clocked paths on the edge where the domain enters reset.
       Reads stop with the enable. No other write takes two accesses.
     - ``make repairs``, test ``plan_tear`` (120 PLAN_WRITE and 40 TRAJ_WRITE tries).
   * - R81
     - ``PILOT_OFFSET`` 0, a burst whose length ends inside its last pilot block, then a legal
       burst in the same lane: the look-ahead pilot register still held the cut burst's next
       symbol, so the new burst's sample 0 was correlated with it and its estimate was wrong.
     - medium
     - Fixed: the sample that comes with the context load takes ``PILOT_PATTERN[1:0]``.
     - ``make repairs``, test ``pilot_symbol`` (the burst's estimate after the cut burst against
       its estimate after a well-formed one, four and two pilot blocks).
   * - R82
     - ``PILOT_COUNT`` 1 with ``PILOT_SPACING`` 64, or spacings below 16: the latency assertion took
       the last pilot sample from the raw registers and stopped the simulation on right write-backs
       (100 cycles counted from block 0's last sample). With ``PILOT_COUNT`` 0 it checked nothing
       or the wrong sample.
     - low
     - Fixed: the assertion takes the effective count and spacing of estimator section 3.1. Its
       bound and count are unchanged.
     - ``make repairs``, test ``last_pilot``, which also requires one check for each write-back.
   * - R83
     - The control-side synchronizer of ``rst_core_n`` is cleared by the reset in both stages, and
       synthesis names the second stage ``u_ctl_link.core_up_ctl_reg``. The reset crossing listed
       only the first stage, so the sign-off's crossing check failed on the second (seen on the
       reader's unplaced netlist with ``--only crossings``).
     - medium
     - Fixed: the reset crossing of ``signoff/dcd_slice_common.toml`` lists both stages.
     - ``signoff`` crossings of run 022.
   * - R84
     - The first form of R80's repair cleared the plan write's access state with the domain reset.
       On the edge where the domain enters reset, the SRAM input registers took the second word's
       enables from that state while its clear began, a hold race through the reset's clear-to-output
       arc, which timing analysis does not trace.
     - medium
     - Fixed: the access state clears with the memory enable, one edge earlier, and reads stop with
       the enable (R80).
     - ``make repairs``, test ``plan_tear``; ``signoff`` timing of run 022.
   * - R85
     - R81's repair puts ``ctx_load`` and a multiplexer ahead of the correlator's 21-bit adders: on
       the reader's synthesized netlist (slow corner, ideal clocks, no wires) the path from the
       lane's tap register through ``acc_next_i[20]`` lost 0.47 ns, to 0.90 ns of slack. The path
       is false in function, since no block ends in the cycle of a context load.
     - low
     - Open: loading symbol 0 into the look-ahead register in the cycle before the context load
       would take the multiplexer off the path. The placed block of run 022 does not show the path
       among its worst.
     - ``place_timing.rpt`` and ``signoff`` timing of run 022.
   * - R86
     - The slot buffer's entry leaves have registers on both sides of an SRAM. After the patch stage
       one routed over the macro (1.30 times its box) and three round it (1.29 to 1.53), and the
       fix stage, which hands over pins by the spread of a leaf's pins, left one at 1.53 (first
       build of run 022; run 021 failed the same way at 1.65). Handing over only the leaves above
       1.45 cleared those, but the second round's routes then took another entry leaf round the
       macro at 1.57.
     - medium
     - Fixed: a leaf whose pin box covers a macro and that routes over 1.2 times its box hands its
       pins one at a time to siblings whose box stays off the macros (specification section 7.2).
       Open: the receiving leaf's arrival is not compared with the donor's, as for R41.
     - ``make check-clock-nets`` of run 022.

11. Lane check of release 1.4
=============================

A port-level test found that R79's repair left the same loss where a burst's first samples arrive
before its slot is set up. The rows below give that fault, the test cases that a reader with no part
in the RTL change wrote for it, and what the reader and the sign-off run found about the repair.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R87
     - Two or three lanes, on channel 1 slots A (1000, 900), A2 (1900, 64) and B (1964, 400), B's
       terminal at a delay of -300 to -460 samples. At B's set-up (1700) lane 1 runs A and holds A2,
       so B went to the idle lane 0, which changed to channel 1 after B's first samples (from 1604)
       had arrived. B was reported BROKEN in the first frame in every run, while lane 1 could take
       it when A ended and still held its samples. A slot set up after its ``Ts`` met the same.
     - high
     - Fixed: at the offer each lane reports whether it records the slot's channel and can read, or
       will record, the burst's first sample. A chosen lane that does not fit passes the slot and
       its terminal hold to the lowest lane that fits once that lane can take a burst (interface
       6.3). With no lane fitting the chosen lane takes the burst as before.
     - ``make repairs``, test ``early_samples`` (four runs, seeds 1 to 4).
   * - R88
     - Undoing only R79's claim-time channel change no longer failed ``lane_pick``, since the lane
       check serves its cases through a lane of the slot's channel.
     - medium
     - Fixed in the test: ``lane_pick`` has a legal plan (``spread``: slots at 300, 700 with a delay
       of +400 and 764 with -252, one channel) where only the claimed idle lane can serve the third
       slot. It fails with each of the three claim edits alone, with two and three lanes. The
       unmended form of ``lane_pick`` turns the lane check off as well.
     - ``make repairs``, test ``lane_pick``, runs ``spread``.
   * - R89
     - The lane chosen at the set-up still changes channel at the claim when the slot then passes to
       another lane, so in R87's case lane 0 records channel 1 from then on. A later slot of channel
       0 finds no lane of its channel and must change a lane again.
     - low
     - Fixed in ``rtl/`` after release 1.4 (R95): the change stays tentative, and the lane returns
       to its previous channel when the slot passes on.
     - ``make repairs``, test ``old_channel``.
   * - R90
     - The check is made once, at the offer. With B's delay at -500 samples lane 1 fits at the
       offer, but B waits behind A2 and its first sample is overwritten before it starts, so B is
       cut. Its BROKEN report then meets lane 1's full one-entry report queue and is dropped
       (``CNT_REPORT_DROP`` 1). The last delay served lies between -490 and -495 samples. No lane
       could serve that burst.
     - low
     - Open: interface 6.3 states the limit. A check against the lane's start time would need the
       end of the burst ahead of it.
     - A trial run of ``early_samples`` with ``+delay_r=-500``, not kept as a run.
   * - R91
     - The evaluator holds a slot that waits for its fitting lane, about 200 samples in R87's case,
       and no later slot of either channel is set up meanwhile.
     - low
     - Open, stated in interface 6.3. The wait ends when the fitting lane's running burst has ended
       and written back. In R87's case B was handed to lane 1 at gateway time 1927, before its
       ``Ts`` of 1964 (scratch run with a probe on the setup transfer).
     - ``early_samples``, ``lane_pick`` runs ``spread``.
   * - R92
     - The bench does not reach the lane check. A generated case of R87's plan was refused by the
       system model, which does not predict bursts that start more than 48 samples after their
       first sample. Line coverage fell from 99.05% to 98.20% and branch coverage from 98.20% to
       97.43%, and the mutant that takes the reset off the lane's fit register survives, since the
       register is rewritten every cycle and read only at an offer, at least 20 cycles after a take.
     - low
     - Open: the check is tested by ``make repairs`` only.
     - ``make function`` of commit ``32ec8a8``.
   * - R93
     - Run 023, the block built on the lane check's RTL: the fix stage left one setup endpoint at
       -0.018 ns (sign-off -0.0179 ns), the evaluator's ``su_daccel[30]`` register fed by an
       ``sg13g2_xor2_1`` through 0.19 pF of wire at a slew of 2.5 ns. The fix stage only sizes
       cells, and that cell has no larger size. The evaluator's cells spread over about 450 by
       350 um in this placement, and its multiplier paths were the worst after the patch stage
       (-0.311 ns before the fix stage's first round).
     - medium
     - Fixed: a trim stage after the fix stage puts a buffer at the driver of each net over 0.1 pF
       of wire on the worst path of an endpoint under 0.08 ns (specification section 7.2).
     - ``signoff`` slack of run 023.
   * - R94
     - Run 023: three clock leaf nets route over 1.5 times their pin box, the worst a slot buffer
       entry leaf across an SRAM at 1.99 after the hand-over of R86 moved two of its pins.
     - medium
     - Open, listed in ``signoff/pending``: the hand-over stops when no pin lessens the leaf's
       cover of the macro.
     - ``make check-clock-nets`` of run 023.

12. Channel return
==================

A port-level test showed that R89 loses slots: the lane that changed channel for a slot that then
passed on had lost the previous channel's samples that a later slot needed. The rows below give that
fault, its repair and what the repair leaves.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R95
     - Two lanes, R87's plan on channel 1 and slot C (start 1980 to 2020, 400 samples) on channel 0
       with its terminal at a delay of -140 to -400 samples, so that C's first sample lies between
       1580 and 1880. B's claim changed lane 0 to channel 1 at 1702, B passed to lane 1, and C, set
       up at about 1931, found no lane holding its first samples. C was reported BROKEN by lane 0 in
       every frame of every run. Swapping the channels gives the same.
     - high
     - Fixed: the change at the claim is tentative. The lane keeps up to 16 pairs of its previous
       channel, and when the evaluator drops it in step 9 (it does not fit, another lane does) or
       at a move, it returns to that channel and writes the kept pairs back through port B of its
       window (``doc/lane.rst`` section 3.4). In R95's case lane 0 returns at 1713 and serves C.
     - ``make repairs``, test ``old_channel`` (six runs, two lanes in five). Its unmended form
       (no drop) fails 5 of 6 runs.
   * - R96
     - A table read that waits for a hold more than about five pairs lets more than 16 pairs arrive
       before the drop. The lane then returns with only the last 16 pairs of its previous channel, so
       a later slot of that channel whose first sample lies before them is cut.
     - high
     - Fixed (R109): the evaluator reads a held entry once ahead of the hold and drops the lane
       from that read.
     - ``make repairs``, test ``held_return``.
   * - R97
     - A returned lane is not idle while it writes the kept pairs back (at most 16 cycles), so a
       set-up that would change its channel waits, and a burst of its channel set up in it reads
       only after the write-back.
     - low
     - Open by design: port B serves either the burst's reads or the write-back.
     - Reasoning; the system model refuses a set-up in that time as ambiguous.
   * - R98
     - The bench does not reach the channel return, for the reason of R92. Line coverage fell from
       98.20% to 97.40% and branch coverage from 97.43% to 95.95%, and the mutant that scrambles
       the order of the kept pairs (bit 2 of the shift index) survives the bench.
     - low
     - Open: the return is tested by ``make repairs`` only. Its test compares slot C's output beats
       of two- and three-lane runs, and the same edit made in a scratch copy of ``rtl/`` fails that
       comparison in 3 of 3 pairs with swapped channels while every report check passes.
     - ``make function`` of commit ``00eefbd``; ``make repairs``, test ``old_channel``.

13. Layout of the channel return
================================

Run 024 laid out the RTL with the channel return (``runs/024-channel-return.rst``). Its sign-off
and the project's own checks found the rows below. The fixes of R99 to R101 are in the flow from
commit ``e6df55f``, and no run with them has reached sign-off yet.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R99
     - The channel return adds 768 registers of kept pairs and their multiplexers, and the floorplan
       sized the core from the netlist's own cell area at 52%. The standard-cell area at the
       floorplan grew from 1,054,107 to 1,119,443 um2 and the die to 2422.08 x 1629.18 um
       (3,946,004 um2), over the locked outline goal of 3,745,000 to 3,820,000 um2.
     - high
     - Fixed in the flow: the core is sized from the frozen netlist's cell area (specification
       section 6.1), so the die stays 2371.20 x 1595.16 um and the starting utilization rises to
       54.3%. ``check-floorplan`` compares the core with the frozen netlist's and holds the starting
       utilization to at most 56%. No run with this floorplan has reached sign-off.
     - ``check-floorplan`` fails run 024's floorplan (``frozen_core``); run 025's floorplan.
   * - R100
     - Synthesis kept the complement of the control output FIFO's ``w_req`` and put an inverter
       between ``w_req_reg`` and the synchronizer's first stage. The scan stitching looked for
       first stages through buffers only, so chain 7 ended on ``u_sync_w_hs.stage1[1]_reg``, and
       the sign-off's crossings check failed on it.
     - high
     - Fixed: first stages are found through inverters as well (``flow/scan.tcl``), for the
       stitching and for ``check-floorplan``.
     - ``check-floorplan`` fails run 024's placement (``scan_chains``, chain 7); sign-off
       ``crossings`` of run 024.
   * - R101
     - Run 024's fix stage left the evaluator's multiplier at -0.091 ns behind two
       ``sg13g2_o21ai_1`` at 0.9 and 1.0 ns on 0.06 pF of load, and with those buffered, lane 0's
       pilot estimator at -0.013 ns behind an ``sg13g2_a22oi_1`` at 0.38 ns. Neither cell has a
       larger size.
     - medium
     - Fixed: the trim stage also buffers a net whose driver has no larger size and a slow-corner
       transition over 0.35 ns (specification section 7.2). It took 21 nets and the final database
       of run 024 reads +0.058 ns. The limit is taken from this one run.
     - ``signoff`` slack of run 024.
   * - R102
     - Run 024: the slot plan memory's scheduled clock pin arrives 0.196 ns before its target, over
       the 0.15 ns limit of ``check-clocks``. The fix stage kept its buffer and found no size that
       brings it nearer (run 023: -0.111 ns at lane 1's window, the worst).
     - medium
     - Open: not traced. Run 025's smaller die places the macros anew.
     - ``make check-clocks`` of run 024.


14. Hold move of the lane check
===============================

An edit of one line in ``traj_store`` (line 157), which reads the moved hold from a lane other than
the claimed lane, passed the bench, ``make repairs``, ``make directed`` and ``make xcheck`` in a
scratch copy of ``rtl/``. The rows below give what that edit changes at the ports, the test written
for it, and a related case that stays untested.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R103
     - R87's plan with two or three lanes. B's hold moves from lane 0 to lane 1 at about 1930.
       With the edit the moved hold took the terminal and cancel flag of the other lane's entry
       (A2's terminal with two lanes, terminal 0 with three), so B's correction was written into
       that terminal's entry and B's own entry kept its seed. Reports, output bursts and counters
       were unchanged, and ``early_samples`` checks only those.
     - medium
     - Fixed in the test: ``hold_move`` seeds every terminal of the plan and terminal 0, then reads
       each entry back and compares it with its seed and the reported ``df`` and ``dr`` through
       estimator section 3.9. Two runs of each lane count also write a new seed to B's terminal at
       1800 (hold in the claimed lane) and 1960 (hold in the lane that took B), and B must then
       report CANCELLED and keep the new seed. The late write also fails the edit that leaves the
       moved hold invalid, which the other runs pass.
     - ``make repairs``, test ``hold_move`` (six runs). Its fault form
       (``tests/cases/hold_move_fault.traj_store.sed``) fails all six.
   * - R104
     - A TRAJ_WRITE to the moved terminal in the cycle of the move reaches the moved hold only
       through the ``cfg_store`` term of ``move_cancel``. The edit that removes that term passes
       every run of ``hold_move``.
     - low
     - Open: the cycle of the move cannot be aimed at from the ports, and interface 5.3 gives the
       outcome only through the hold rule.
     - A scratch run of ``make repairs`` with that edit as the fault form of ``hold_move``, which
       reported that the form did not fail.


15. Antennas at the macros
==========================

The final GDS of the block was measured with the kit's antenna deck changed so that a driver's
diffusion, or a diode's, counts only from the layer through which it joins the gate. The row
below gives what that found, and the rows after it what the fix cost in run 026.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R105
     - ``u_traj_store.u_doppler_mem`` pin ``A_BIST_ADDR[2]`` on a tie net: 225 on Metal2 against the
       kit's cumulative ratio of 200. The SRAM's own wiring behind an input takes up to 41% of that
       ratio, and ``check_antennas`` does not see it, so the flow's antenna repair passed the net.
       The tie joined the pin's Metal2 only through Metal3. The kit's deck passes such a net,
       because it counts any diffusion on the net as protecting every layer.
     - high
     - A diode at every macro input and beside every gate that a macro output drives, placed by
       the route stage before global routing (specification section 6.4). Ordinary nets can fail
       the same way: on run 026's routed block three cells did (207 to 364). The diodes stage runs
       the changed deck on the trimmed block and gives each failing cell's inputs diodes, and
       ``make check-antennas`` runs it on the final GDS.
     - ``make check-antennas`` in ``make signoff``; ``make check-antennas-bad`` in CI.
   * - R106
     - The first placement of the macro diodes, in the rows just past the pin halos, took about 300
       sites a FIFO edge from the ingress logic. The slot plan port's nets that cross FIFO ch1
       (``_072025_``, ``_072027_``) grew at global route from 0.16 to 0.25 pF, and setup there went
       from +0.158 ns to -2.592 ns; the routed block read -11.0 ns before the ECO round.
     - high
     - The diodes stand inside the pin halo, in the rows that the row cut leaves, and stay FIRM.
       Global route then reads -0.461 ns on the same path. The port's logic still stands on both
       sides of FIFO ch1, as in the placement without diodes.
     - Global route timing of the route stage.
   * - R107
     - Run 026's sign-off: 1,828 macro diodes cut off from VDD and VSS, one VDD to VSS short on
       Metal1 at 14.880, 646.380 um, and 44,873 NWell and pSD violations in the pin halo rows. The route stage placed the diodes FIRM at a location only, so
       in the flipped rows they stood R0 with their supply pins on the other net's rail, and the
       legalizer does not touch a FIRM cell.
     - high
     - Fixed in the flow (``8fedc59``): each diode takes its row's orientation. A scratch route
       stage on run 026's tree database placed 2,268 diodes, all in their rows' orientation, and
       ``check_power_grid`` found every VDD and VSS shape connected. No layout with the fix went
       past the route stage.
     - Sign-off ``grid``, ``ir``, ``routing``, ``drc`` and ``lvs`` checks.
   * - R108
     - Run 026: lane 0's ``su_daccel`` registers take their clock at up to 3.607 ns with 192 ps of
       slew at the typical corner. Their leaf routed at 2.34 times its pin box across a macro, and
       the fix stage found no pin to hand over. Setup missed by 0.066 ns into ``su_pos[31]`` from
       ``su_daccel[5]``.
     - high
     - Fixed in the tree stage. The registers are the evaluator's, split 23 to 9 across FIFO ch1 by
       their loads in the lanes. The builder moves each clock gate to the middle of its registers'
       box, which lay on the FIFO, and the legalizer put the ``daccel`` gate north of it, away from
       its parent and root buffers, so its ``slgcp_1`` drove 844 um round the FIFO's east end
       (1.05 ns). The slot buffer's entry gates moved the same way. A gate whose net to its parent
       or its root buffer crosses a macro now goes back to its root buffer, and where a leaf across
       a macro has no free load above, its smaller side joins a sibling leaf on that side
       (specification section 7.1). On run 026's placement, scratch global routes read setup
       -0.589 ns before and +0.152 ns after, and the latest ``clk_core`` register 2.969 and
       2.176 ns. In run 027 the gate stands south of the FIFO beside its root buffer, and the
       sign-off's clock slew and setup checks pass, but the root net still crosses the FIFO to the
       registers north of it, which come at 2.67 to 2.71 ns (R111).
     - ``make check-clocks``, ``make check-clock-nets`` and the sign-off's ``clocks`` and
       ``slack`` checks.


16. Channel return after a held read
====================================

A port-level run of R95's plan with slot B's table read held by A2 showed that R96 loses slots
with two lanes. The rows below give the case, its repair and what the repair leaves.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R109
     - Two lanes, R95's plan with terminal Q at a delay of -300 to -420 samples, so that B's table
       read waits for Q's hold until A2's write-back at about 1970, some 267 pairs after B's claim
       changed lane 0 to channel 1 at 1703. Lane 0 was dropped after the wait and returned with 16
       kept pairs, so it held channel 0 only from 1964. Slot C (start 2000, terminal U at -397
       samples) was set up at about 1990, its first sample 1603 was gone, and lane 0 cut it. C was
       reported BROKEN in every frame of every run, with either channel assignment.
     - high
     - Fixed: a read of a held terminal is first granted as a look-ahead that sets no hold. The
       evaluator computes the starting position from it and checks the lanes in step 9, so a
       claimed lane that does not fit returns at most 15 core cycles after its change, with at
       most 14 pairs arrived, and its previous channel's run is restored whole. The read is then
       made again and waits for the hold (interface section 6.3). The delay words of both reads
       are the same, since a write-back changes only the Doppler word.
     - ``make repairs``, test ``held_return``; it fails on the RTL before the fix.
   * - R110
     - A TRAJ_WRITE that changes a held terminal's delay words while its slot waits for the hold
       leaves the lane check of the look-ahead on the old words. A lane dropped on them is not
       claimed again, so where only that lane would fit the new entry, the burst is cut.
     - low
     - Open: interface section 6.3 states it.
     - Reasoning.


17. Layout of the look-ahead read
=================================

Run 027 laid out the RTL with the look-ahead read (``runs/027-look-ahead.rst``). Its sign-off
passed, and the project's clock checks found the rows below; run 028 lays the same RTL out with
their fixes (``runs/028-skew-stage.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R111
     - Run 027's ``check-clocks``: the latest register 2.739 ns (limit 2.7) at
       ``u_cfg_regs.counter[103]_reg``, skew 0.835 ns (limit 0.6) from 1.904 ns at lane 1's window
       ``kept_clk`` registers, and the plan memory 0.480 ns after its scheduled target (limit
       0.15). The register tree's root carries five of the builder's delay buffers (0.657 to
       1.249 ns), and its buffer ``clkbuf_5_2__f_core_clk_regs`` south of FIFO ch1 drives leaf
       parents north of it, 0.437 ns. The gated domains of lane 1's window, pipeline and estimator
       come 0.2 to 0.3 ns before the rest. The plan memory's scheduled buffer hangs from a leaf net
       with nine pins through a drive buffer 870 um away, and the fix stage's feed raise found no
       free load on the net above.
     - high
     - Fixed: the skew stage after the trim stage (specification section 7.2) moves a buffer whose
       loads lie across a macro to them and hangs it on a trunk net of its domain on their side,
       does the same for a leaf buffer fed from across a macro, drops the delay buffer in front of
       a late gated domain's gate, delays early gated domains at their gates by ``sg13g2_buf_1``
       cells, moves single early registers to a leaf of their domain, and moves the plan memory's
       drive buffer next to a trunk net that meets its schedule. Each delay and move is timed on
       the extracted block first. The root delay buffers stay: bypassing one would move every
       ungated register. In run 028 the stage took the register tree's late branch and the slot
       register's leaf, the evaluator's ``daccel_clk`` delay buffer, 4 delay cells at 4 gates, 11
       early registers and the plan memory's drive; on the final database ``check-clocks`` read
       1.986 to 2.520 ns (skew 0.534 ns), the plan memory -0.013 ns from its schedule and a worst
       schedule error of -0.123 ns at the Doppler table.
     - ``make check-clocks`` of run 028.
   * - R112
     - Run 027's ``check-clock-nets``: 4 of 1,964 leaf nets over 1.5 times their box, worst 2.25.
       Two of the slot buffer's entry leaves routed round FIFO ch1 to a diode alone on its far side:
       the fix stage had handed the register beside it to another leaf and left the diode on the
       old net. A third kept a register across the FIFO, and a core leaf of 7 pins routed at 1.51
       with its buffer at the edge of its registers.
     - medium
     - Fixed: the fix stage's hand-over takes along the diodes of the old net that lie nearer to
       the moved pin than to any other pin of that net, within 40 um, and the skew stage moves a
       diode left alone on a clock net to the clock pin beside it, hands a register across a macro
       from its leaf buffer to a leaf on its side, and moves the buffer of a leaf over 1.45 times
       its box with no macro in it to the middle of its registers. In run 028 no diode was left
       behind, one register and three leaf buffers moved, and no leaf net routed over 1.5 times
       its box (worst 1.45).
     - ``make check-clock-nets`` of run 028.


18. Lane kept for its own channel
=================================

A port-level test with a legal two-lane plan showed that the channel return of section 12 still
loses slots where the claimed lane fits the burst. The rows below give the case, its repair and
what the repair leaves.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R113
     - Two lanes, on one channel slots A (1000, 900), A2 (1900, 64) and B (1964, 400) with A's and
       A2's terminals at a delay of 0 to 20 samples and B's at -200 to +20, and on the other
       channel slot C (start 1980 to 2020, 400 samples) with its terminal at -400 to -30. At B's
       set-up (about 1701) the lane of B's channel ran A and held A2, so B claimed the idle lane
       of the other channel. That lane fitted, since B's first sample had not arrived, and kept
       B, although the lane of B's channel could take B when A ended (about 1930) with B's first
       sample still to come. The claimed lane lost the other channel's samples at the setup
       transfer, and C, set up at about 1989 with its first sample before its set-up, was
       reported BROKEN in every frame of every run, with either channel assignment.
     - high
     - Fixed: in step 9 the evaluator also drops a claimed lane that changed channel for the slot
       when a lane that kept the slot's channel fits and can start the burst in time, that is,
       holds no terminal or has the burst's first read less than 384 pairs before the end of the
       last burst it took (``lane_in_time``, ``doc/lane.rst`` section 10.4). The claimed lane
       returns with its samples whole and the slot passes to the kept lane once it can take it
       (interface section 6.3). In R88's ``spread`` plan the kept lane holds a burst that ends about
       650 pairs after the third slot's first read, by the plan's delays, so the claimed lane
       keeps that slot.
     - ``make repairs``, test ``own_lane`` (ten runs, two lanes in eight). It fails on the RTL
       before the fix in all eight two-lane runs.
   * - R114
     - The end of the kept lane's last burst is counted at a step of 1. A burst ahead whose step
       differs from 1 by more than about 128 pairs over its length, or a decoder that holds
       ``dec_ready`` low for long, can make the kept lane start the slot after its first sample
       has left the window, and the burst is then cut where the claimed lane would have served
       it.
     - low
     - Open: interface section 6.3 and ``doc/lane.rst`` section 10.4 state it.
     - Reasoning.


19. Layout of the lane kept for its own channel
===============================================

Run 029 lays out the RTL with the lane kept for its own channel (``runs/029-own-lane.rst``). The
project's clock checks, run on the fixed block and on the skew stage's block ahead of the later
stages, found the first two rows below, and the final timing report the third. The skew and
closure stages now mend them.

.. list-table::
   :header-rows: 1
   :widths: 5 34 8 30 23

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R115
     - After the fix stage lane 1's window memory clock came 0.194 ns before its schedule (limit
       0.15), at ``schedule_window_1``, an ``sg13g2_buf_8`` that no smaller size brings later, and
       the skew stage moved only late scheduled buffers. A what-if of two delay cells at its input
       put the window's data inputs at -0.129 ns of hold, and one cell at -0.024 ns.
     - medium
     - Fixed: the skew stage gives a scheduled buffer more than 0.15 ns early the fewest
       ``sg13g2_buf_1`` cells at its input that bring it 0.05 ns inside the limit, timed first,
       and the closure stage buffers the data inputs left under its hold target.
     - ``make check-clocks`` of run 029.
   * - R116
     - ``clknet_leaf_425_core_clk_regs``, a leaf of six ``u_ctl_link`` registers in a box of 48.6
       um, routed at 1.53 times its box after the skew stage had centred its buffer, since two of
       its registers lay 21 and 31 um east of the middle of the others.
     - medium
     - Fixed: on a leaf over 1.45 that spans at most 60 um with no macro in its box, the skew stage
       hands each register more than 20 um from the middle of the leaf's registers to the nearest
       leaf of its domain within 150 um whose registers lie within the targets, timed first, and
       centres the buffer on the rest. A first form without the 60 um bound also planned to move 14
       registers of four larger leaves by up to 137 um, and its build was stopped.
     - ``make check-clock-nets`` of run 029.
   * - R117
     - The delay cell of R115 came to 0.139 ns, and the window's ``A_DIN[8]`` reached the closure
       stage at -0.044 ns of hold at the slow corner. The closure stage's ``sg13g2_buf_1`` at the
       pin added 0.152 ns, but its sharper slew raised the SRAM's hold time from 0.84 to 0.99 ns,
       and the pin ended at -0.047 ns on the final database of the build's first closure.
     - high
     - Fixed: the closure stage puts an ``sg13g2_dlygate4sd3_1`` at a macro input under its hold
       target where setup leaves 1 ns (specification section 7.2).
     - ``signoff`` slack of run 029.
