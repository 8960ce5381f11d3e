#!/usr/bin/env python3
# ============================================================================
# lane.py
# Bit-exact model of one burst through a correction lane
# ============================================================================

import argparse
import math
import sys

# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

MU_BITS = 7
STEP_LOW = (1 << 23) + (1 << 15)
STEP_HIGH = (3 << 23) - (1 << 15)
TABLE_INDEX_BITS = 7
TABLE_AMPLITUDE = 255
OCTANT_ENTRIES = (1 << (TABLE_INDEX_BITS - 1)) + 1


def wrap32(value):
    return value & 0xFFFFFFFF


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def asr32(value, shift):
    return signed(value, 32) >> shift


def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


# ----------------------------------------------------------------------------
# Octant table
# ----------------------------------------------------------------------------

# Sine and cosine over the first octant, j = 0 to 64, angle j * pi / 256.
OCTANT_SIN = [int(math.floor(TABLE_AMPLITUDE * math.sin(j * math.pi / 256) + 0.5))
              for j in range(OCTANT_ENTRIES)]
OCTANT_COS = [int(math.floor(TABLE_AMPLITUDE * math.cos(j * math.pi / 256) + 0.5))
              for j in range(OCTANT_ENTRIES)]


def phase_index(phase):
    """Nine-bit rotator index: phase rounded to 2^-9 cycle."""
    return ((phase >> 23) + ((phase >> 22) & 1)) & 0x1FF


def cos_sin(index):
    """Cosine and sine of index * 2 pi / 512, scaled by the table amplitude."""
    quadrant = index >> 7
    k = index & 0x7F
    if k > 64:
        sin_theta = OCTANT_COS[128 - k]
        cos_theta = OCTANT_SIN[128 - k]
    else:
        sin_theta = OCTANT_SIN[k]
        cos_theta = OCTANT_COS[k]
    if quadrant == 0:
        return cos_theta, sin_theta
    if quadrant == 1:
        return -sin_theta, cos_theta
    if quadrant == 2:
        return -cos_theta, -sin_theta
    return sin_theta, -cos_theta


# ----------------------------------------------------------------------------
# Interpolator and rotator
# ----------------------------------------------------------------------------

def farrow(xm1, x0, x1, x2, mu):
    """Piecewise-parabolic interpolation, alpha = 1/2, result with 2 fraction bits."""
    a = x2 - x1 - x0 + xm1
    b = 3 * x1 - x2 - x0 - xm1
    s = signed((a * mu + (b << 7) + (1 << 6)) >> 7, 16)
    y = (x0 << 2) + ((s * mu + (1 << 5)) >> 6)
    return signed(y, 15)


def rotate(y_i, y_q, index):
    c, s = cos_sin(index)
    out_i = (y_i * c + y_q * s + (1 << 6)) >> 7
    out_q = (y_q * c - y_i * s + (1 << 6)) >> 7
    return saturate(out_i, 16), saturate(out_q, 16)


# ----------------------------------------------------------------------------
# One burst
# ----------------------------------------------------------------------------

def step_inside(step):
    """True while the acceleration may move the step (0.5 + 2^-9 to 1.5 - 2^-9)."""
    return STEP_LOW <= signed(step, 32) < STEP_HIGH


def delay_track(su_pos, su_step, su_daccel):
    """Position and step of output samples 0, 1, 2, ... as 32-bit words.

    The acceleration is dropped for the rest of the burst from the first
    output whose step lies outside step_inside(), and that step is kept.
    """
    pos = wrap32(su_pos)
    step = wrap32(su_step)
    daccel = wrap32(su_daccel) if step_inside(step) else 0
    while True:
        yield pos, step
        pos = wrap32(pos + asr32(step, 8) + asr32(daccel, 25))
        if step_inside(step):
            step = wrap32(step + asr32(daccel, 16))
        else:
            daccel = 0


def burst(window, su_pos, su_step, su_daccel, su_freq, su_frate, length):
    """Corrected (I, Q) samples of one burst.

    window maps gateway time mod 2^16 to a recorded (I, Q) pair of 12-bit
    values. Starting values are 32-bit words as the evaluator gives them.
    """
    track = delay_track(su_pos, su_step, su_daccel)
    pos, _ = next(track)
    phase = 0
    freq = wrap32(su_freq)
    length &= 0xFFFE
    samples = []
    for _ in range(length):
        m = pos >> 16
        taps = [window[(m + k) & 0xFFFF] for k in (-1, 0, 1, 2)]
        mu = (pos >> (16 - MU_BITS)) & ((1 << MU_BITS) - 1)
        y_i = farrow(*[t[0] for t in taps], mu)
        y_q = farrow(*[t[1] for t in taps], mu)
        samples.append(rotate(y_i, y_q, phase_index(phase)))

        pos_next, _ = next(track)
        advance = ((pos_next >> 16) - m) & 0xFFFF
        if advance > 3:
            raise ValueError("integer advance %d outside 0 to 3" % advance)
        pos = pos_next
        phase = wrap32(phase + asr32(freq, 4) + asr32(su_frate, 25))
        freq = wrap32(freq + asr32(su_frate, 20))
    return samples


# ----------------------------------------------------------------------------
# Table file for the rotator
# ----------------------------------------------------------------------------

def sine_table_sv():
    lines = [
        "// " + "=" * 76,
        "// corr_lane_sine.sv",
        "// Octant sine and cosine table, generated by model/lane.py",
        "// " + "=" * 76,
        "",
        "module corr_lane_sine (",
        "  input  logic [6:0]  index,",
        "  output logic [7:0]  sin_value,",
        "  output logic [7:0]  cos_value",
        ");",
        "",
        "  always_comb begin",
        "    case (index)",
    ]
    for j in range(OCTANT_ENTRIES):
        index = ("7'd%d:" % j).ljust(7)
        sin_word = ("8'd%d;" % OCTANT_SIN[j]).ljust(7)
        cos_word = ("8'd%d;" % OCTANT_COS[j]).ljust(7)
        lines.append("      %s begin sin_value = %s cos_value = %s end"
                     % (index, sin_word, cos_word))
    lines += [
        "      default: begin sin_value = 8'd0;   cos_value = 8'd0;   end",
        "    endcase",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def tone_window(start, count, amplitude, cycles_per_sample, phase=0.0):
    window = {}
    for t in range(start, start + count):
        angle = 2 * math.pi * (cycles_per_sample * t) + phase
        window[t & 0xFFFF] = (int(round(amplitude * math.cos(angle))),
                              int(round(amplitude * math.sin(angle))))
    return window


def round_half_up(value):
    return int(math.floor(value + 0.5))


def check_constant():
    window = {t: (1000, -517) for t in range(2000, 2100)}
    got = burst(window, (2010 << 16) + 0x7A31, 1 << 24, 0, 0, 0, 32)
    expect = (round_half_up(8 * 1000 * 255 / 256), round_half_up(-8 * 517 * 255 / 256))
    return all(sample == expect for sample in got), "constant input, no rotation"


def check_integer_delay():
    window = {t: ((t * 37) % 2001 - 1000, (t * 91) % 1999 - 999) for t in range(100, 300)}
    got = burst(window, 150 << 16, 1 << 24, 0, 0, 0, 40)
    expect = [(round_half_up(8 * window[150 + n][0] * 255 / 256),
               round_half_up(8 * window[150 + n][1] * 255 / 256)) for n in range(40)]
    return got == expect, "integer positions give the recorded samples"


def check_ramp():
    window = {t: (4 * (t - 1000), -3 * (t - 1000)) for t in range(900, 1100)}
    pos = (1000 << 16) + 0x4000
    got = burst(window, pos, 1 << 24, 0, 0, 0, 8)
    ok = True
    for n, sample in enumerate(got):
        where = (pos >> 16) - 1000 + n + 0.25
        ok &= abs(sample[0] - 8 * 4 * where * 255 / 256) <= 1
        ok &= abs(sample[1] + 8 * 3 * where * 255 / 256) <= 1
    return ok, "a linear ramp is interpolated exactly"


def check_doppler():
    tone = 0.0123
    window = tone_window(0, 5000, 1500.0, tone, 0.3)
    got = burst(window, 1000 << 16, 1 << 24, 0, round(tone * 2 ** 36), 0, 512)
    # The tone is rotated to its phase at time 1000 and held there.
    angle = 2 * math.pi * tone * 1000 + 0.3
    expect = (8 * 1500 * math.cos(angle), 8 * 1500 * math.sin(angle))
    worst = max(math.hypot(s[0] - expect[0], s[1] - expect[1]) for s in got)
    return worst < 0.02 * 8 * 1500, "a tone at the Doppler is held at DC (error %.1f)" % worst


def check_resample():
    tone = 0.05
    window = tone_window(0, 6000, 1800.0, tone)
    rate = 1.3e-4
    pos = (2000 << 16) + 0x2345
    got = burst(window, pos, (1 << 24) + round(rate * 2 ** 24), 0, 0, 0, 1000)
    worst = 0.0
    for n, sample in enumerate(got):
        where = pos / 65536 + n * (1 + round(rate * 2 ** 24) / 2 ** 24)
        angle = 2 * math.pi * tone * where
        error = math.hypot(sample[0] - 8 * 1800 * math.cos(angle),
                           sample[1] - 8 * 1800 * math.sin(angle))
        worst = max(worst, error)
    return worst < 0.01 * 8 * 1800, "a resampled tone stays on its curve (error %.1f)" % worst


def check_step_hold():
    ok = True
    for su_step, su_daccel in (((1 << 23) + (20 << 16), -(1 << 30)),
                               ((3 << 23) - (20 << 16), (1 << 30)),
                               ((1 << 23) + 5, -(1 << 30)),
                               ((1 << 23) + (1 << 20), -(345 << 20))):
        track = delay_track(0, su_step, su_daccel)
        steps = [next(track)[1] for _ in range(70000)]
        held = steps[-1]
        first = steps.index(held)
        ok &= all(steps[n] == held for n in range(first, len(steps)))
        ok &= all((1 << 23) <= signed(step, 32) < (3 << 23) for step in steps)
        ok &= not step_inside(held)
        ok &= all(step_inside(step) for step in steps[:first])
    track = delay_track(0, (1 << 23) + 5, -(1 << 30))
    positions = [next(track)[0] for _ in range(3)]
    ok &= positions[1] - positions[0] == ((1 << 23) + 5) >> 8
    return ok, "the step is held within 0.5 to 1.5"


def check_table():
    ok = OCTANT_SIN[0] == 0 and OCTANT_COS[0] == 255 and OCTANT_SIN[64] == OCTANT_COS[64] == 180
    ok &= cos_sin(0) == (255, 0) and cos_sin(128) == (0, 255) and cos_sin(384) == (0, -255)
    return ok, "table end points"


def self_check():
    failed = 0
    for check in (check_table, check_constant, check_integer_delay, check_ramp,
                  check_doppler, check_resample, check_step_hold):
        ok, name = check()
        print("%-4s %s" % ("ok" if ok else "FAIL", name))
        failed += not ok
    print("PASS" if failed == 0 else "FAIL")
    return failed == 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--sine-table", metavar="FILE",
                        help="write the rotator table as SystemVerilog")
    args = parser.parse_args()
    if args.sine_table:
        with open(args.sine_table, "w", encoding="ascii") as handle:
            handle.write(sine_table_sv())
        return 0
    return 0 if self_check() else 1


if __name__ == "__main__":
    sys.exit(main())
