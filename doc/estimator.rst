=====================================================
dcd_slice trajectory evaluator and pilot estimator
=====================================================

1. Design
=========

Two units close the predict-correct loop of the slice. The trajectory evaluator (``traj_eval``)
takes each slot from the sequencer, reads its terminal's entry from the trajectory table and gives
the chosen lane the starting values of its delay and phase accumulators. The pilot estimator
(``pilot_est``, one in every lane) correlates the pilot blocks of each corrected burst, measures the
residual frequency and frequency rate from the phase differences between blocks, reports them and
writes the corrected Doppler word back into the table before the terminal's next burst is set up.

Every operation in this document is exact integer arithmetic on two's complement values. Where a
result keeps fewer bits than it has, the bits named are kept and the rest dropped; ``x >>> k`` is an
arithmetic shift of the full value, so it rounds towards minus infinity. The reference models
``model/evaluator.py`` and ``model/estimator.py`` compute the same results bit for bit.

2. Trajectory evaluator
=======================

2.1 Starting values
-------------------

For a slot with start time ``Ts`` (unsigned 32-bit) and the table words ``D``, ``D_rate``, ``F`` and
``F_rate`` (signed 32-bit, scales in interface 5.1), the carrier offset ``C`` = ``CARRIER_FREQ`` of
the slot's carrier and ``DELAY_SCALE``, the evaluator gives the values below. The products are the
full 64-bit products (``D_rate`` and ``F_rate`` times the unsigned ``Ts``, ``F_rate`` times the
signed ``DELAY_SCALE``) and every sum is taken modulo 2^32.

============== ================================================== ======================================
Output         Value                                              Format
============== ================================================== ======================================
``su_pos``     ``(Ts << 16) + D + ((D_rate * Ts) >>> 16)``        unsigned Q16.16 input position of
                                                                  output sample 0
``su_step``    ``2^24 + (D_rate >>> 8)``                          signed Q8.24 input samples per output
                                                                  sample
``su_daccel``  ``(F_rate * DELAY_SCALE) >>> 32``                  signed, 2^-40 sample per sample^2
``su_freq``    ``F + C + ((F_rate * Ts) >>> 20)``                 signed, 2^-36 cycle per sample
``su_frate``   ``F_rate``                                         signed, 2^-56 cycle per sample^2
``su_doppler`` ``{F, F_rate}`` as read                            the estimator's copy
============== ================================================== ======================================

``su_term``, ``su_chan``, ``su_ts``, ``su_length``, ``su_frame`` and ``su_start`` repeat the slot's
fields, and ``su_tag`` is the hold entry returned with the table read.

2.2 Sequence
------------

The evaluator handles one slot at a time. ``seq_ready`` is 1 only while no setup is in progress, so
the transfer on ``seq_*`` starts a setup and the next transfer can take place only in the cycle after
the lane has taken it. The setup then runs as follows:

1. ``ev_rd_valid`` is asserted with ``ev_rd_term`` and ``ev_rd_lane`` from the cycle after the slot
   transfer until ``ev_rd_ready``. For a held terminal the first read is the look-ahead of interface
   section 5.3 (``ev_rd_ahead`` 1, granted by ``ev_ahead_ready``): the evaluator computes up to step
   9, checks the lanes and asserts ``ev_rd_valid`` again until ``ev_rd_ready``. Steps 2 to 4 follow
   the last read.
2. The evaluator waits for the ``ev_rd_rvalid`` pulse and takes ``ev_rd_delay``, ``ev_rd_doppler``
   and ``ev_rd_tag`` in that cycle.
3. The three products are formed one after the other, eight multiplier bits a cycle.
4. ``su_valid`` of the slot's lane rises 17 cycles after the ``ev_rd_rvalid`` pulse and stays 1, with
   every ``su_*`` output unchanged, until ``su_ready`` of that lane. Where the lane check of
   interface section 6.3 passes the slot to another lane, ``su_valid`` of that lane rises instead,
   once it can take the burst.

The setup therefore takes 17 cycles after the last table read, whatever the values, unless the slot
waits for another lane.

3. Pilot estimator
==================

3.1 Pilot layout
----------------

A burst carries ``N`` pilot blocks of 16 samples. Block ``k`` (``k`` = 0 to ``N`` - 1) occupies the
burst's corrected samples ``n = OFF + k * S + j``, ``j`` = 0 to 15, where ``n`` is the sample number
of ``smp_index`` (0 for the sample that comes with ``ctx_load``). The layout is taken from the
registers as listed below.

================= =============================== ==========================================
Symbol            Register                        Effective value
================= =============================== ==========================================
``OFF``           ``PILOT_OFFSET[15:0]``          as written
``S``             ``PILOT_SPACING[15:0]``         16 when the register is below 16
``N``             ``PILOT_COUNT[3:0]``            2 for 0 and 1, 8 for 9 to 15
================= =============================== ==========================================

Block start numbers are formed modulo 2^16. The controller must choose the layout so that it fits
every burst that uses it, ``OFF + (N - 1) * S + 16 <= L`` for a burst of length ``L``. Samples must
arrive in order, each sample number once.

3.2 Pilot symbols
-----------------

Symbol ``j`` of every block is the two-bit value ``m = PILOT_PATTERN[2j+1:2j]``, and the pilot is
``p = i^m``. The table below gives the mapping and the term ``y * conj(p)`` that the correlator adds
for a corrected sample ``y = I + iQ``.

=== =========== ====================
m   p           y * conj(p)
=== =========== ====================
0   +1          ( I,  Q)
1   +i          ( Q, -I)
2   -1          (-I, -Q)
3   -i          (-Q,  I)
=== =========== ====================

A pilot sent on the diagonal QPSK points with the same index order only adds a constant eighth of a
turn and a gain of the square root of two, which the differential phase and the threshold absorb.

3.3 Correlator
--------------

The correlation of block ``k`` is the exact sum ``c_k = sum over j of y(OFF + k*S + j) * conj(p_j)``
of the 16-bit corrected samples. Each component is held as a 21-bit signed value, which cannot
overflow.

3.4 Angle and magnitude
-----------------------

Each correlation goes through a vectoring CORDIC that gives its magnitude and angle. Its input is
``u = c_k >>> 4`` (17 bits signed for each component). A vector in the left half-plane is first
turned by half a turn with a bitwise complement: if ``u_I < 0`` then ``x0 = ~u_I``, ``y0 = ~u_Q``
and half a turn is added to the angle, otherwise ``x0 = u_I``, ``y0 = u_Q``. Fourteen iterations
``i`` = 0 to 13 follow, on 18-bit signed ``x`` and ``y`` and a 20-bit angle ``z`` in units of 2^-20
turn:

* ``sigma = +1`` if ``y >= 0``, else ``-1``
* ``x' = x + sigma * (y >>> i)``
* ``y' = y - sigma * (x >>> i)``
* ``z' = z + sigma * alpha_i`` (modulo 2^20)

The constants ``alpha_i = round(2^20 * atan(2^-i) / (2 * pi))`` are listed below.

==== ======== ==== ======== ==== ======== ==== ========
i    alpha_i  i    alpha_i  i    alpha_i  i    alpha_i
==== ======== ==== ======== ==== ======== ==== ========
0    131072   4    10417    8    652      12   41
1    77376    5    5213     9    326      13   20
2    40884    6    2607     10   163
3    20753    7    1304     11   81
==== ======== ==== ======== ==== ======== ==== ========

The magnitude ``M_k`` is the final ``x``, about 1.6468 times ``|c_k| / 16``, which is about 1.65
times the amplitude of a clean pilot. The truncating shifts cost about ten units of magnitude and
``5 / (2 pi |u|)`` turn of angle, and the last iteration leaves up to 2^-16 turn.

3.5 Differential phase
----------------------

The phase difference between consecutive blocks is taken by subtracting angles: the CORDIC of block
``k`` starts with ``z`` = minus the angle of block ``k - 1`` (0 for block 0), plus half a turn when
the input is turned. Its final ``z`` is therefore the differential angle ``a_k``, the angle of
``c_k * conj(c_(k-1))`` in 2^-20 turn, wrapped into [-1/2, 1/2) turn. The absolute angle of block
``k`` is kept as the sum of the differential angles. ``a_0`` is not used.

Two angles enter the estimate. ``a`` is the differential angle of the last two blocks, ``a_(N-1)``,
and the rate angle is ``b = a_(N-1) - a_1``, taken modulo one turn as a 20-bit signed value. For
``N`` = 2 the rate angle is 0.

3.6 Magnitude gate
------------------

The estimate is written back only if the magnitude of every pilot block reaches the threshold,
``M_k >= MAG_THRESHOLD`` for ``k`` = 0 to ``N`` - 1, with ``MAG_THRESHOLD`` read as an unsigned
32-bit value. A slot in which the terminal sent nothing, or stopped within the pilots, is reported
EMPTY. ``MAG_THRESHOLD`` = 0 passes every burst.

3.7 Residual frequency and rate
-------------------------------

The residual frequency and rate are products of the angles with two reciprocal registers. The
formats below let the controller write ``RECIP_F = round(2^32 / S)`` and
``RECIP_R = round(2^40 / (S * S * (N - 2)))``, limited to 2^32 - 1, with the effective ``S`` and
``N``.

================= ========== =================== ==============================================
Register          Bits used  Format              Use
================= ========== =================== ==============================================
``RECIP_F``       [31:0]     unsigned, 2^-32     ``df_raw = (a * RECIP_F) >>> 16``
``RECIP_R``       [31:0]     unsigned, 2^-40     ``dr_raw = (b * RECIP_R) >>> 4``
``CLAMP_F``       [30:0]     unsigned, F units   ``df = df_raw`` limited to +-``CLAMP_F``
``CLAMP_R``       [18:0]     unsigned, F rate    ``dr = dr_raw`` limited to +-``CLAMP_R``
================= ========== =================== ==============================================

``df`` is in F units (2^-36 cycle per sample) and ``dr`` in F rate units (2^-56 cycle per
sample^2). ``a`` and ``b`` are signed 20-bit values, so the products are exact. The unused register
bits are ignored, so ``dr`` is at most 2^19 - 1 in size and ``df`` fits 32 bits. A clamp has acted
when ``df`` differs from ``df_raw`` or ``dr`` from ``dr_raw``; a written correction is then reported
as WRITTEN_CLAMPED.

3.8 Reference time
------------------

``df`` is the residual frequency between the centres of the last two pilot blocks. That point is the
reference time

    ``Tm = Ts + ((OFF + (N - 1) * S) mod 2^16) - (S >> 1) + 8``   (modulo 2^32)

with the effective ``S`` and ``N`` and the slot start time ``Ts`` taken with the burst's context.
``Tm`` lies half a sample after the exact midpoint of the two block centres (one sample for an odd
``S``), so the corrected Doppler word differs from one referred to the exact midpoint by at most
``dr / 2^20`` F units.

3.9 Write-back
--------------

The corrected Doppler word is formed from the copy of ``{F, F_rate}`` taken with the burst's
context:

    ``F' = F + df - ((dr * Tm) >>> 20)``,   ``F_rate' = F_rate + dr``

where ``dr * Tm`` is the signed product with the unsigned ``Tm`` and both results are kept modulo
2^32. ``F'`` and ``F_rate'`` refer to gateway time 0 like the seed, so the corrected trajectory
predicts ``F + F_rate * Tm + df`` at ``Tm``.

3.10 Request and report
-----------------------

Every burst whose context was loaded gives exactly one table request and, after it, one report. The
request is held on ``wb_valid`` until ``wb_ready``, with ``wb_tag`` the burst's hold entry,
``wb_write`` = 1 and ``wb_doppler = {F', F_rate'}`` for a write, and ``wb_write`` = 0 to release the
hold only. The report follows as a one-cycle ``rep_valid`` pulse in the cycle after ``wb_done``. Its
status is chosen in the order of the table below, first match.

====== ================= ================================================= =========
Order  Status            Condition                                         wb_write
====== ================= ================================================= =========
1      BROKEN (3)        the burst was cut (section 3.13)                  0
2      EMPTY (1)         a block magnitude below ``MAG_THRESHOLD``          0
3      CANCELLED (2)     ``wb_cancelled`` with ``wb_done``                  1
4      WRITTEN_CLAMPED   a clamp acted                                     1
       (8)
5      WRITTEN (0)       otherwise                                         1
====== ================= ================================================= =========

``rep_df`` and ``rep_dr`` carry ``df`` and ``dr`` (sign-extended) after clamping, and 0 for
BROKEN. ``rep_term``, ``rep_frame`` and ``rep_start`` are the burst's context. Requests and reports
of one lane follow the order of its bursts.

3.11 Stages and latency
-----------------------

The estimate of a burst starts when its last pilot sample arrives on ``smp_valid``. The table below
gives the stages and the cycle in which each ends, counted from 1 for that sample's cycle, when the
request is granted at once.

================================================= ====== ===========
Stage                                             Cycles Ends in
================================================= ====== ===========
last accumulate, half-turn fold, CORDIC load      1      1
differential phase (start angle of the CORDIC)    0      1
CORDIC, two iterations a cycle                    7      8
frequency and rate: two products, clamps          4      12
``dr * Tm``                                       2      14
corrected coefficients ``F'``, ``F_rate'``        1      15
register stage to the table arbiter (grant)       1      16
SRAM write, ``wb_done``                           1      17
================================================= ====== ===========

The estimator's part is 17 cycles. With the lane's seven cycles from the window read to the
corrected sample, the predict-correct latency is 24 cycles against the limit of 26. A request that
waits for the other lane's write-back is granted one cycle later, and ``rep_valid`` follows in
cycle 18.

The one multiplier is used for the rate product (cycles 9 and 10), the frequency product (11 and
12) and ``dr * Tm`` (13 and 14), each in two passes of ten multiplier bits. The rate is propagated
in cycle 11 and clamped in cycle 12, the frequency in cycles 13 and 14, so each clamp has a cycle of
its own without delaying ``dr * Tm``.

3.12 Contexts
-------------

The estimator takes the burst context (``ctx_term``, ``ctx_tag``, ``ctx_ts``, ``ctx_frame``,
``ctx_start``, ``ctx_doppler``) in the cycle of ``ctx_load``. When the last pilot sample arrives it
moves the context, with ``Tm``, into the estimate's own registers, where it stays until the report.
The next burst's context can therefore be loaded in any cycle after the last pilot sample, while the
previous estimate is still running.

``est_holding`` is 1 while the estimator holds two contexts: an earlier burst's request or report is
outstanding while a later burst's context is loaded and not yet finished with its pilots (or cut
and waiting for its release). Together with the lane's shadow set this keeps the lane within its two
hold entries: a lane may take a new setup only while its shadow set is free and ``est_holding`` is
0, and ``ctx_load`` must never come while ``est_holding`` is 1. The RTL asserts this.

3.13 Abort and cancel
---------------------

``burst_abort`` cuts the burst whose context was loaded last. The sample in the cycle of
``burst_abort`` is not used; ``burst_abort`` together with ``ctx_load`` cuts the burst being loaded.
The outcomes are listed below.

======================================================= =============================================
When the cut comes                                      Outcome
======================================================= =============================================
before the burst's last pilot sample                    release request, report BROKEN
after the last pilot sample, before ``wb_valid``        the estimate is dropped: release, BROKEN
once ``wb_valid`` has been asserted                     no effect: the request and report stand
after the report, or with no burst loaded               ignored
======================================================= =============================================

A burst whose pilots are still incomplete when the next context is loaded (a layout that does not
fit the burst) is ended in the same way, with a release and a BROKEN report. A BROKEN release waits
until the previous burst's report has gone.

A configuration write to a held terminal makes the table answer the write request with
``wb_cancelled``, and the burst reports CANCELLED. EMPTY and BROKEN bursts request no write, so
their status does not change.

4. Reference models
===================

The models are plain Python on integers. ``model/evaluator.py`` gives
``starting_values(ts, delay, delay_rate, freq, freq_rate, carrier_freq, delay_scale)`` and
``evaluate(entry, ts, carrier_freq, registers)``, both returning ``(su_pos, su_step, su_daccel,
su_freq, su_frate)`` as unsigned words. ``model/estimator.py`` gives
``estimate(samples, entry, ts, registers, cancelled=False)``, which takes a burst's corrected
samples, its entry ``(D, D_rate, F, F_rate)``, ``Ts`` and the registers by address, and returns
``df``, ``dr``, the smallest block ``magnitude``, ``clamped``, ``write``, ``status``, ``tm`` and the
corrected ``entry``. ``report_words`` builds the four words of a RESIDUAL_REPORT. Both files check
themselves when run as ``python3 -m model.evaluator`` and ``python3 -m model.estimator``.
