=====================================
dcd_slice port and register interface
=====================================

1. Overview
===========

The ``dcd_slice`` block receives two channelized sample streams on ``clk_smp``, corrects each
scheduled burst for its terminal's predicted delay and Doppler on ``clk_core``, and delivers the
corrected samples to the burst decoder. Configuration, slot plans, trajectory seeds and read requests
arrive as packets on the control stream (``clk_ctl``), which also returns read responses and residual
reports. This document states what is seen at the ports and registers. The arithmetic of the
correction lanes is given in ``doc/lane.rst``, that of the trajectory evaluator and the pilot
estimator in ``doc/estimator.rst``, and the clocking, floorplan and budgets in ``doc/spec.rst``.

2. Ports
========

2.1 Port list
-------------

The ports are listed below by interface. All inputs are sampled and all outputs are driven on the
rising edge of the interface's clock, except that ``ctl_in_ready`` also falls with ``rst_core_n`` (4.1).
Every port of an interface carries its prefix.

=================== ===== ===== ========= =====================================================
Port                Dir   Width Clock     Function
=================== ===== ===== ========= =====================================================
``clk_core``        in    1     own       core clock, 120 MHz
``clk_smp``         in    1     own       sample clock, 100 MHz
``clk_ctl``         in    1     own       control clock, 50 MHz
``clk_scan``        in    1     own       scan shift clock, 25 MHz
``rst_core_n``      in    1     async     core domain reset, active low
``rst_smp_n``       in    1     async     sample domain reset, active low
``rst_ctl_n``       in    1     async     control domain reset, active low
``smp_valid``       in    1     clk_smp   a sample pair is offered
``smp_frame``       in    1     clk_smp   the offered pair is the first of a TDMA frame
``smp_data``        in    48    clk_smp   channel 0 I, Q, channel 1 I, Q (see 3.1)
``dec_valid``       out   1     clk_core  a corrected sample pair is offered
``dec_ready``       in    1     clk_core  the decoder takes the offered pair
``dec_data``        out   64    clk_core  two corrected samples of one burst (see 3.2)
``dec_first``       out   1     clk_core  first beat of a burst
``dec_last``        out   1     clk_core  last beat of a burst
``dec_error``       out   1     clk_core  the burst was cut short (only with ``dec_last``)
``dec_term``        out   9     clk_core  terminal of the burst
``ctl_in_valid``    in    1     clk_ctl   a control word is offered
``ctl_in_ready``    out   1     clk_ctl   the block takes the offered word
``ctl_in_data``     in    32    clk_ctl   control word
``ctl_in_first``    in    1     clk_ctl   first word of a packet
``ctl_in_last``     in    1     clk_ctl   last word of a packet
``ctl_out_valid``   out   1     clk_ctl   an outgoing word is offered
``ctl_out_ready``   in    1     clk_ctl   the controller takes the offered word
``ctl_out_data``    out   32    clk_ctl   outgoing word
``ctl_out_first``   out   1     clk_ctl   first word of a packet
``ctl_out_last``    out   1     clk_ctl   last word of a packet
``test_mode``       in    1     static    1 in scan test: every flop on ``clk_scan``, resets direct
``scan_en``         in    1     clk_scan  scan shift enable
``scan_in``         in    8     clk_scan  scan chain inputs
``scan_out``        out   8     clk_scan  scan chain outputs
=================== ===== ===== ========= =====================================================

``test_mode`` and ``scan_en`` are 0 in functional operation. A transfer on a valid/ready port takes
place in a cycle in which both are 1. The data and sideband outputs of a port are not defined while
its valid is 0. Once an output valid is 1 it stays 1, with its data unchanged,
until the transfer, except where a reset of its domain clears it.

2.2 Clocks and resets
---------------------

The four clocks are asynchronous to each other. The reset inputs have no timing relation to any
clock. Inside the block each reset is synchronized in both directions: a domain enters reset on the
third rising edge of its clock after its reset input falls and leaves it on the third edge after the
input rises. The SRAM enables of the domain are cleared one edge earlier, so a memory is never
written from registers that are being reset. The one exception is a plan entry write whose first
word has been written: its second word follows on the next edge, so that the entry is never left
half written. Each clock must run while its reset is asserted, for at least four cycles. A port does
not accept a transfer while the logic behind it is in reset. In scan test (``test_mode`` = 1) the
reset inputs act on the registers directly.

3. Data formats
===============

3.1 Samples
-----------

Each ``smp_data`` word holds one complex sample of each channel, as two's complement 12-bit values.

========== ==================
Bits       Field
========== ==================
[11:0]     channel 0 I
[23:12]    channel 0 Q
[35:24]    channel 1 I
[47:36]    channel 1 Q
========== ==================

The sample interface has no ready. A pair offered while the ingress FIFOs are full is dropped and
counted in ``CNT_OVERFLOW``. ``smp_frame`` is only read together with ``smp_valid``.

3.2 Decoder beats
-----------------

Each beat on ``dec_data`` holds two consecutive corrected samples of one burst, as two's complement
16-bit values. The earlier sample is in the low half.

========== ====================================
Bits       Field
========== ====================================
[15:0]     sample 2k, I
[31:16]    sample 2k, Q
[47:32]    sample 2k+1, I
[63:48]    sample 2k+1, Q
========== ====================================

A burst of length L (even) gives L/2 beats. ``dec_first`` marks the first, ``dec_last`` the last,
and ``dec_term`` carries the burst's terminal on every beat. Beats of the two lanes' bursts can
interleave at beat granularity, so the decoder separates bursts by ``dec_term``, ``dec_first`` and
``dec_last``. Two bursts with the same terminal never interleave.

A burst that is cut short (section 6.4) ends with a beat that has ``dec_last`` and ``dec_error`` both
1. The samples of that beat are not valid. ``dec_error`` is never 1 without ``dec_last``.

3.3 Gateway time
----------------

The block keeps a gateway time ``T``, a 32-bit count of samples, together with the sample index
within the frame (20 bits) and a frame count (16 bits). Each sample pair that enters the core advances
``T`` by one and the sample index by one. A pair marked by ``smp_frame`` has sample index 0, advances
the frame count by one, and gets ``T = T0 + FRAME_LEN``, where ``T0`` is the gateway time of the
previous frame marker. Dropped samples therefore shift ``T`` only until the next frame marker. Where
``TIME_NEXT`` has been written since the last marker, the next marked pair gets ``T = TIME_NEXT`` and
frame count ``FRAME_NEXT`` instead. After a core reset the first marked pair has ``T = 0`` and frame
count 0, unless ``TIME_NEXT`` was armed, which takes priority. ``T`` wraps modulo 2^32. A write of
``TIME_NEXT`` arms the next marker, and the marker takes ``TIME_NEXT`` and ``FRAME_NEXT`` as they
stand when it arrives. A write in the cycle of a marked pair applies to that pair. A marked pair that also carries a discontinuity makes the gateway time
valid again.

The trajectory of every terminal is referred to ``T = 0`` (section 5).

4. Control packets
==================

4.1 Framing
-----------

A packet is a sequence of 32-bit words on ``ctl_in``, the first marked by ``ctl_in_first`` and the
last by ``ctl_in_last``. A one-word packet has both set. The first word is the header, with the
opcode in bits [31:28]. A packet is executed only after its last word has been taken and only if its
length matches its opcode. Otherwise it is discarded and ``CNT_PKT_ERR`` is advanced. A word with
``ctl_in_first`` that arrives inside a packet discards the unfinished packet (counted) and starts a
new one. Words outside a packet (before any ``ctl_in_first``) are discarded without counting. Each
discarded packet counts once, when its last word arrives or when a first word cuts it, so a first
word that cuts a packet and is itself a bad one-word packet counts twice.

After any reset of the control or core domain the block is outside a packet, so the rest of a packet
cut by the reset is discarded and the next packet that starts with ``ctl_in_first`` is executed.

The control stream is accepted at one word per ``clk_ctl`` cycle. ``ctl_in_ready`` is 0 while
``clk_ctl`` is in reset, from the fall of ``rst_core_n`` until the core is out of reset and the
crossing towards it has restarted, and while that crossing is full. It falls with ``rst_core_n``
without waiting for a ``clk_ctl`` edge, so a word offered in the ``clk_ctl`` cycle in which
``rst_core_n`` falls may or may not be taken. A word taken then is discarded with the rest of its
packet (section 8).

4.2 Requests
------------

The requests are listed below. Fields not named are written 0 and ignored.

====== ============= ====== ============================================ =========================
Opcode Name          Words  Header fields                                Data words
====== ============= ====== ============================================ =========================
0x1    REG_WRITE     2      [7:0] register address                       value
0x2    REG_READ      1      [7:0] register address                       none
0x3    PLAN_WRITE    3      [8:0] plan word address, even                entry word 0, word 1
0x4    PLAN_READ     1      [8:0] plan word address, even                none
0x5    TRAJ_WRITE    5      [8:0] terminal                               D, D rate, F, F rate
0x6    TRAJ_READ     1      [8:0] terminal                               none
====== ============= ====== ============================================ =========================

An unknown opcode or an odd plan address is a packet error. A write to a read-only register and a read
of an unassigned address are not errors: the write is ignored and the read returns 0.

4.3 Outgoing packets
--------------------

Every outgoing packet is sent whole: the block offers its first word only when all its words are held
in the control domain, and once offered a packet is completed even if the core domain is reset
meanwhile. ``ctl_out_first`` marks the header and ``ctl_out_last`` the last word, and
``ctl_out_valid`` stays 1 from a packet's first word to its last. Bits that no field names are 0 in
every outgoing packet.

====== ================ ====== ======================================= =================================
Opcode Name             Words  Header fields                           Data words
====== ================ ====== ======================================= =================================
0x2    REG_DATA         2      [7:0] register address                  value
0x4    PLAN_DATA        3      [8:0] plan word address                 word at address, word at address+1
0x6    TRAJ_DATA        5      [8:0] terminal                          D, D rate, F, F rate
0x8    RESIDUAL_REPORT  4      see 4.4                                 see 4.4
0x9    BANK_REPORT      2      [0] bank now active                     [15:0] frame count
====== ================ ====== ======================================= =================================

Responses leave in the order of their requests. Reports of one lane leave in the order in which its
bursts ended, and MISSED reports leave in plan order. The order of a response against a report, and
of reports from different sources, is free. Each lane, the MISSED reports and the BANK_REPORT have a
one-entry queue of their own. A report that finds its queue full is dropped and counted in
``CNT_REPORT_DROP``, so a stalled control stream never stalls a lane. Responses are never dropped:
while the outgoing path is full the block stops taking control words.

4.4 Residual report
-------------------

One residual report is sent for every burst that the sequencer started and for every slot it missed.

======= ========= ======================================================================
Word    Bits      Field
======= ========= ======================================================================
0       [31:28]   opcode 0x8
0       [27:24]   status (table below)
0       [23:20]   lane (15 for MISSED)
0       [8:0]     terminal
1       [31:20]   frame count of the slot, low 12 bits
1       [19:0]    slot start (sample index)
2       [31:0]    residual frequency after clamping, F units (5.1)
3       [31:0]    residual frequency rate after clamping, F rate units (5.1)
======= ========= ======================================================================

The status codes are listed below. Words 2 and 3 are 0 for codes 3 and 4.

===== =============== ===============================================================
Code  Name            Meaning
===== =============== ===============================================================
0     WRITTEN         the correction was written to the trajectory table
1     EMPTY           the pilot correlation was below ``MAG_THRESHOLD``; no write
2     CANCELLED       a TRAJ_WRITE to the terminal during the burst cancelled the write
3     BROKEN          the burst was cut short (section 6.4); no write
4     MISSED          no lane could start the slot in time; no output, no write
8     WRITTEN_CLAMPED as WRITTEN, and a clamp limited the correction
===== =============== ===============================================================

EMPTY takes precedence over CANCELLED: a burst below the threshold reports EMPTY even if a TRAJ_WRITE
met its terminal.

5. Trajectory table
===================

5.1 Entry format
----------------

The table holds one entry for each of 512 terminals, in two 64-bit words written and read together.
All four values are two's complement and refer to gateway time ``T = 0``.

============ ========= =========================================== ====================
Value        Word      Meaning                                     Scale (1 LSB)
============ ========= =========================================== ====================
D            0 [63:32] delay at T = 0, in samples                  2^-16 sample
D rate       0 [31:0]  delay change per sample                     2^-32
F            1 [63:32] Doppler at T = 0, cycles per sample         2^-36 cycle/sample
F rate       1 [31:0]  Doppler change per sample                   2^-56 cycle/sample^2
============ ========= =========================================== ====================

TRAJ_WRITE and TRAJ_DATA carry the four values in the order D, D rate, F, F rate.

The products with ``T`` are unsigned and taken modulo 2^32, so when ``T`` wraps, the predicted delay
of a terminal jumps by its ``D rate`` (the word's integer value, modulo 2^16 samples) and its
Doppler by ``F rate * 2^12`` F units. A trajectory with a nonzero rate therefore holds only until
``T`` wraps. Before the wrap the controller stops the sequencer, sets a new origin with
``TIME_NEXT`` and writes every such trajectory again for it.

5.2 Evaluation and write-back
-----------------------------

For a slot starting at gateway time ``Ts`` the evaluator reads the terminal's entry and gives the lane
its starting values, as ``doc/estimator.rst`` defines. The Doppler used over the burst is
``F + F_rate * t + CARRIER_FREQ[carrier]`` at gateway time ``t``.

After the burst's pilot blocks, the estimator measures a residual frequency ``df`` and frequency rate
``dr`` at the reference time ``Tm`` of the burst (``doc/estimator.rst`` gives ``Tm``), clamps them
to ``CLAMP_F`` and ``CLAMP_R``, and, if the correlation magnitude reaches ``MAG_THRESHOLD``, writes the
Doppler word back as

    F' = F + df - ((dr * Tm) >> 20),    F_rate' = F_rate + dr

so that the corrected trajectory refers to ``T = 0`` like the seed. D and D rate are not changed by a
write-back. The write reaches the table at most 26 core cycles after the last pilot sample of the burst
is read from the lane's window.

5.3 Requests that meet on one terminal
--------------------------------------

The table has one port, shared in this fixed order of priority: estimator write-backs (lane 0 before
lane 1), evaluator reads, then configuration writes and reads. Each takes one core cycle. The outcomes
are:

- A lane holds its terminal from the evaluator's read until its write-back or the end of its burst
  without write-back. An evaluator read of a terminal held by any lane waits until the hold is
  released, so a terminal's next burst always starts from the corrected entry. That burst then starts
  late and catches up from the window. Before it waits, the evaluator reads the held entry once as a
  look-ahead, which takes the port for one cycle and sets no hold (6.3).
- A TRAJ_WRITE to a held terminal is written at once and cancels the write-back of every burst that
  holds the terminal. Those bursts report CANCELLED, so a new seed is never overwritten by a correction
  of the old one.
- A TRAJ_WRITE and a write-back of the same terminal in one cycle: the write-back is written first and
  reported WRITTEN, and the seed overwrites it in a following cycle. The table ends with the seed.
- A TRAJ_WRITE and an evaluator read of the same terminal in one cycle: the read goes first and
  returns the old entry, then the write cancels the new hold, so that burst reports CANCELLED.
- A TRAJ_READ returns the entry as it stands after every write that was granted before it.

6. Bursts and the slot plan
===========================

6.1 Slot plan format
--------------------

The slot plan memory holds 512 words in two banks: words 0 to 255 form bank 0 and words 256 to 511 bank
1. Each entry takes two words, at an even address and the next.

====== ========= ==========================================================================
Word   Bits      Field
====== ========= ==========================================================================
0      [31]      end of frame: 1 ends the frame's plan, the other fields are then ignored
0      [28:25]   carrier (index into the carrier table)
0      [24:16]   terminal
0      [15:0]    length in samples (bit 0 is ignored, so the length is even)
1      [19:0]    start, sample index within the frame
====== ========= ==========================================================================

A frame's entries are sorted by start and end with an end-of-frame entry, and the slots of one
channel must not overlap. A bank holds at most 127 slots and its end-of-frame entry.

6.2 Banks
---------

One bank is active. The sequencer reads only the active bank, and PLAN_WRITE writes only the other,
inactive bank. A write into the active bank, or into the inactive bank while a commit is pending, is
refused and counted in ``CNT_PLAN_REJECT``. A write to ``PLAN_COMMIT`` makes a commit pending. While
the sequencer runs, a pending commit takes effect when the sequencer reaches the end-of-frame entry of
the active bank: the following frame is taken from the other bank, and a BANK_REPORT names that frame's
count. While the sequencer is stopped a commit takes effect at once and no report is sent. Until its
starting marker the sequencer counts as stopped. A PLAN_COMMIT while a commit is pending adds no
second switch. A commit still pending when RUN is cleared takes effect then, without a report. After
a core reset bank 0 is active, no commit is pending and the sequencer is stopped. PLAN_READ reads
either bank.

6.3 Sequencing
--------------

Setting ``CTRL.RUN`` starts the sequencer at the next frame marker with entry 0 of the active bank.
Frame starts then follow ``FRAME_LEN`` from that marker, and the slot's frame count starts at the
marker's frame count and advances by one at each end-of-frame entry. For each entry the sequencer
computes the slot's gateway start time ``Ts`` as the start of the frame to which the entry belongs
plus the entry's start. It fetches entries ahead into a four-entry buffer. The fetch passes the
end-of-frame entry of a frame only once that frame has started, so a commit made before frame f
starts takes effect by frame f+1 at the latest. Entry 127 of a bank ends the frame whatever it holds.

A slot's set-up window opens when the gateway time reaches ``Ts - 264``. From then on the slot is set
up as soon as a lane is free for it, so the request reaches the evaluator at least 256 samples before
``Ts`` and the burst is ready within the guard time. Slots are set up in plan order, one at a time.
The slot goes to the lowest-numbered lane that records its carrier's channel and can take a new burst
(a lane can take one burst while it still runs another). Otherwise it goes to the lowest-numbered
idle lane that can take one. That lane changes to the slot's channel two core cycles after the slot
is set up, before the evaluator's table read, which can wait for a hold (5.3). It stays idle until
the burst's starting values reach it, because the evaluator takes one slot at a time. The change is
tentative until the setup transfer: the lane keeps the pairs of its previous channel that arrive
meanwhile, up to 16, and returns to that channel if the slot passes to another lane (below). After a
core reset lane ``k`` records channel ``k mod 2``. A slot not set up when the gateway time reaches
``Ts + 256`` is missed, counted in ``CNT_MISSED`` and reported as MISSED (the report can follow up to
two samples later).

A lane that changes channel holds only the samples that arrive after the change (``doc/lane.rst``
section 3.2), and the burst's first sample, at ``Ts`` plus the terminal's delay, can come before
that, since the delay can be negative and a set-up can come after ``Ts``. When the starting values
are ready, the evaluator therefore checks the chosen lane. The lane fits when it records the slot's
channel and the burst's first sample is readable there or has not yet arrived. A chosen lane that
does not fit passes the slot, with its terminal's hold, to the lowest-numbered lane that fits, as
soon as that lane can take a new burst. The evaluator holds the slot until then, and no later slot
is set up meanwhile. A chosen lane that changed channel for the slot passes it on in the same way when
a lane that kept the slot's channel fits and can start the burst in time, even where the chosen lane
fits as well, so that the chosen lane keeps the samples of its previous channel for a later slot. A
lane can start the burst in time when it holds no terminal, or when the burst's first read lies less
than 384 pairs before the end of the last burst that it has taken, counted at a step of 1
(``doc/lane.rst`` section 10.4). A chosen lane that changed channel for the slot and is passed over,
on either rule, returns to its previous channel 13 core cycles after the slot's first table read is
granted. Where the terminal is held, that first read is the look-ahead of 5.3: the evaluator computes
the starting position from it, checks the lanes and then reads the entry again, waiting for the hold.
The delay words that the check uses are the same in both reads, because a write-back changes only the
Doppler word. The returning lane writes the kept pairs back into its window (``doc/lane.rst`` section
3.4), so the samples of that channel are readable as if it had never changed. Where a TRAJ_WRITE
changes the terminal's delay words during the wait, the check at the offer uses the new entry, and a
lane that returned on the old one is not claimed again. Where no lane fits,
the chosen lane takes the burst and cuts it (6.4). The check is made once, at the offer, so a burst
that waits in its new lane behind another burst is still cut if its first sample is overwritten
before it starts. The same holds where the burst ahead has a step far from 1 or the decoder holds
``dec_ready`` low for long.

Clearing ``CTRL.RUN`` discards the buffered slots without reports and stops the sequencer. A request
already offered to the evaluator completes, and bursts already set up run to their end. The sequencer
restarts at entry 0 with the next frame marker after ``CTRL.RUN`` is set again. ``TIME_NEXT`` written
while the sequencer runs shifts every later slot, so the controller stops the sequencer first.

The output samples of a burst are the lane's interpolations at sample positions from ``Ts`` plus the
terminal's delay onwards (``doc/lane.rst``), so a burst's first output can leave only once the
window holds the samples that it needs. A burst that starts late, after a wait for its terminal's
hold, reads its first samples from the window and catches up.

6.4 Broken bursts
-----------------

A burst is cut short when the ingress reports a discontinuity (a dropped sample, or the flush after a
sample or core reset), or when decoder back-pressure would let the window writer overtake the lane's
reader. The lane then ends the burst with a beat that has ``dec_last`` and ``dec_error``, cancels its
write-back, releases its hold and reports BROKEN. A discontinuity cuts every burst that is running or
set up in any lane. A set-up burst cut before its first sample gives no decoder output and reports
BROKEN. A burst cut after its write-back keeps it, and its report is the one already sent. After a discontinuity no burst starts on either
channel before the next frame marker. At that marker every slot whose ``Ts`` lies before the
marker's gateway time is missed and reported, and the plan continues without restarting at entry 0.

7. Registers
============

7.1 Register map
----------------

The registers are 32 bits wide at 8-bit word addresses. Unused bits read 0. Counters are 16 bits,
count events since the last reset of their domain, and wrap.

======= =================== ==== ========== ==================================================
Address Name                Type Reset      Function
======= =================== ==== ========== ==================================================
0x00    ID                  RO   0x0DCD01nn block identifier, nn = number of lanes
0x01    CTRL                RW   0          [0] RUN
0x02    STATUS              RO   --         see 7.2
0x03    PLAN_COMMIT         WO   --         any write makes a bank commit pending, reads 0
0x04    FRAME_LEN           RW   0          [19:0] samples per frame
0x05    TIME_NEXT           RW   0          gateway time given to the next frame marker; write arms
0x06    FRAME_NEXT          RW   0          [15:0] frame count given to the same marker
0x07    GW_TIME             RO   0          gateway time of the last sample that entered the core
0x08    GW_FRAME            RO   0          [15:0] frame count
0x10    PILOT_OFFSET        RW   0          [15:0] first pilot block, samples after burst start
0x11    PILOT_SPACING       RW   0          [15:0] samples from one pilot block to the next
0x12    PILOT_COUNT         RW   2          [3:0] number of pilot blocks, 2 to 8
0x13    PILOT_PATTERN       RW   0          16 QPSK pilot symbols, 2 bits each (estimator)
0x14    RECIP_F             RW   0          frequency reciprocal (estimator)
0x15    RECIP_R             RW   0          rate reciprocal (estimator)
0x16    MAG_THRESHOLD       RW   0          correlation magnitude for a write-back
0x17    CLAMP_F             RW   0          largest frequency correction, F units
0x18    CLAMP_R             RW   0          largest rate correction, F rate units
0x19    DELAY_SCALE         RW   0          Doppler rate to delay acceleration (estimator)
0x1A    CARRIER_CHAN        RW   0          [15:0] bit k: channel of carrier k
0x20+k  CARRIER_FREQ[k]     RW   0          k = 0 to 15: carrier offset, F units
0x30    CNT_OVERFLOW        RO   0          sample pairs dropped at a full FIFO (sample domain)
0x31    CNT_PKT_ERR         RO   0          control packets discarded
0x32    CNT_PLAN_REJECT     RO   0          plan writes refused
0x33    CNT_BURSTS          RO   0          bursts whose first sample was produced
0x34    CNT_WRITTEN         RO   0          write-backs made
0x35    CNT_CANCELLED       RO   0          write-backs cancelled by TRAJ_WRITE
0x36    CNT_BROKEN          RO   0          bursts reported BROKEN
0x37    CNT_MISSED          RO   0          slots missed
0x38    CNT_EMPTY           RO   0          bursts below the magnitude threshold
0x39    CNT_REPORT_DROP     RO   0          reports dropped at a full queue
======= =================== ==== ========== ==================================================

Pilot, reciprocal, threshold, clamp and scale registers take effect in the cycle after their write.
The controller changes them only while no burst runs, because a burst that sees a change uses the
new value from that cycle onwards.

``PILOT_COUNT`` holds the value written. The estimator takes a count below 2 as 2 and above 8 as 8,
and a ``PILOT_SPACING`` below 16 as 16. Response headers carry only the field named in 4.3.

``CNT_OVERFLOW`` counts in the ``clk_smp`` domain and crosses into ``clk_core`` in Gray code, so a
dropped pair shows in the register within two ``clk_smp`` and five ``clk_core`` cycles. A sample reset
clears the count. After the sample domain enters reset, the register keeps its old value for at most
three ``clk_core`` edges and reads 0 from the fourth edge at the latest. It reads 0 until the core
has seen the FIFO restart complete, which is up to three ``clk_smp`` and four ``clk_core`` cycles after
the domain leaves reset, and then returns the pairs dropped since the domain left reset. A read in
this time returns the old count, 0 or the new count, never a mix of their bits. A core reset clears
only the register copy, which follows the count again from the fourth ``clk_core`` edge after the
core leaves reset.

7.2 STATUS
----------

The STATUS fields are listed below.

======= =================================================
Bits    Field
======= =================================================
[0]     active bank
[1]     commit pending
[2]     sequencer running (from the starting frame marker until RUN is cleared)
[3]     gateway time valid (a frame marker since reset or discontinuity)
[11:8]  lane k busy (running or holding a burst), bit 8+k
[19:16] channel recorded by lane k, bit 16+k
======= =================================================

7.3 Scan
--------

In scan shift (``test_mode`` = 1, ``scan_en`` = 1) chains 0 to 5 hold the ``clk_core`` registers,
chain 6 the ``clk_smp`` registers and chain 7 the ``clk_ctl`` registers, from ``scan_in[k]`` to
``scan_out[k]``. Every register of the block is on a chain. In functional mode ``scan_out[k]`` follows
the last register of chain k.

8. Resets of one domain
=======================

SRAM contents survive every reset. The effect of each domain's reset alone is listed below.

============== ===========================================================================
Reset          Effect
============== ===========================================================================
rst_smp_n      Sample capture and the FIFO write side are cleared, and ``CNT_OVERFLOW`` with
               them. Pairs offered during the reset are discarded without counting. The
               FIFOs are flushed, the core sees them empty until the flush is seen there,
               and the first pair written afterwards carries a discontinuity.
rst_core_n     Every core register returns to its reset value: registers, counters, the
               sequencer (stopped, bank 0), lanes (idle, channel k mod 2), holds, the
               report queue and the packet decoder. ``dec_valid`` is 0, and
               ``ctl_in_ready`` is 0 from the fall of ``rst_core_n``. A packet taken whole
               is executed whole, or not at all if the reset comes first. Both FIFO sides
               and both control crossings are flushed: pairs offered meanwhile, and until
               the sample side has seen the flush end (up to ten ``clk_smp`` cycles after
               the core leaves reset at the specified clocks), are discarded without
               counting, a packet partly taken is discarded, and a packet being sent on
               ``ctl_out`` is completed.
rst_ctl_n      The control side is cleared: ``ctl_in_ready`` and ``ctl_out_valid`` are 0, the
               crossings are flushed, the core's packet decoder returns to outside a packet, and
               an outgoing packet not yet completed is lost. The next outgoing packet starts
               with ``ctl_out_first``.
============== ===========================================================================

The first access after a reset ends is accepted in the first cycle in which the domain's ready is 1.
``ctl_in_ready`` rises at most 12 ``clk_ctl`` cycles after the later of ``rst_ctl_n`` and
``rst_core_n`` rises, and at most 10 when ``rst_core_n`` rises last. The domain that was reset leaves
reset on its third edge, and the flush handshake of the crossing then passes a two-stage
synchronizer in each direction before the write side runs again. ``make repairs`` (test
``ctl_ready``) holds both bounds and measured 10 to 11 and 7 to 9 cycles at the rated clocks.
