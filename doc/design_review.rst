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
