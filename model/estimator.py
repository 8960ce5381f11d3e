#!/usr/bin/env python3
# ============================================================================
# estimator.py
# Bit-exact model of the pilot estimator and its write-back
# ============================================================================

import cmath
import math
import random
import sys

MASK32 = 0xFFFFFFFF
TURN = 1 << 20

PILOT_OFFSET = 0x10
PILOT_SPACING = 0x11
PILOT_COUNT = 0x12
PILOT_PATTERN = 0x13
RECIP_F = 0x14
RECIP_R = 0x15
MAG_THRESHOLD = 0x16
CLAMP_F = 0x17
CLAMP_R = 0x18

WRITTEN = 0
EMPTY = 1
CANCELLED = 2
BROKEN = 3
WRITTEN_CLAMPED = 8

BLOCK = 16
ITERATIONS = 14
INPUT_SHIFT = 4
XY_BITS = 18

# Arctangent table, 2^-20 turn
ALPHA = [int(math.floor(math.atan(2.0 ** -i) / (2 * math.pi) * TURN + 0.5)) for i in range(ITERATIONS)]


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clamp(value, limit):
    return max(-limit, min(limit, value))


# ----------------------------------------------------------------------------
# Pilot layout
# ----------------------------------------------------------------------------

def layout(registers):
    """Effective (offset, spacing, count): spacing at least 16, count 2 to 8."""
    offset = registers[PILOT_OFFSET] & 0xFFFF
    spacing = max(registers[PILOT_SPACING] & 0xFFFF, BLOCK)
    count = min(max(registers[PILOT_COUNT] & 0xF, 2), 8)
    return offset, spacing, count


def block_starts(registers):
    offset, spacing, count = layout(registers)
    return [(offset + k * spacing) & 0xFFFF for k in range(count)]


def last_pilot_sample(registers):
    return block_starts(registers)[-1] + BLOCK - 1


def reference_time(ts, registers):
    """Tm, the gateway time between the centres of the last two pilot blocks."""
    _, spacing, _ = layout(registers)
    return (ts + block_starts(registers)[-1] - (spacing >> 1) + 8) & MASK32


# ----------------------------------------------------------------------------
# Correlator and CORDIC
# ----------------------------------------------------------------------------

def derotate(i, q, symbol):
    """y * conj(p) for the QPSK pilot p = j^symbol."""
    return [(i, q), (q, -i), (-i, -q), (-q, i)][symbol & 3]


def correlate(samples, start, pattern):
    c_i = 0
    c_q = 0
    for j in range(BLOCK):
        i, q = samples[start + j]
        t_i, t_q = derotate(i, q, pattern >> (2 * j))
        c_i += t_i
        c_q += t_q
    return c_i, c_q


def cordic(c_i, c_q, z0):
    """Vectoring CORDIC: (magnitude, angle) with the angle added to z0, 2^-20 turn."""
    x = c_i >> INPUT_SHIFT
    y = c_q >> INPUT_SHIFT
    z = z0
    if x < 0:
        x = ~x
        y = ~y
        z += TURN >> 1
    limit = 1 << (XY_BITS - 1)
    for i in range(ITERATIONS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + ALPHA[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - ALPHA[i]
        assert -limit <= x < limit and -limit <= y < limit
    return x, signed(z, 20)


# ----------------------------------------------------------------------------
# Burst estimate
# ----------------------------------------------------------------------------

def blocks(samples, registers):
    """Correlations, magnitudes and differential angles of every pilot block."""
    pattern = registers[PILOT_PATTERN] & MASK32
    starts = block_starts(registers)
    if starts[-1] + BLOCK > len(samples):
        raise ValueError("pilot layout does not fit a burst of %d samples" % len(samples))
    correlations = []
    magnitudes = []
    angles = []
    negated = 0
    for start in starts:
        c_i, c_q = correlate(samples, start, pattern)
        magnitude, angle = cordic(c_i, c_q, negated)
        correlations.append((c_i, c_q))
        magnitudes.append(magnitude)
        angles.append(angle)
        negated = (negated - angle) & (TURN - 1)
    return correlations, magnitudes, angles


def estimate(samples, entry, ts, registers, cancelled=False):
    """Estimate of one burst from its corrected samples.

    samples: corrected (I, Q) pairs of the burst, sample 0 first, 16-bit signed.
    entry: the table entry (D, D_rate, F, F_rate) as read for the burst.
    ts: the slot start time. registers: register values by address.
    Returns a dict with df, dr (after clamping), magnitude (smallest block
    magnitude), clamped, write, status, tm and entry (the corrected entry).
    """
    correlations, magnitudes, angles = blocks(samples, registers)

    # Frequency and rate
    last = angles[-1]
    rate_angle = signed(last - angles[1], 20)
    df_raw = (last * (registers[RECIP_F] & MASK32)) >> 16
    dr_raw = (rate_angle * (registers[RECIP_R] & MASK32)) >> 4
    df = clamp(df_raw, registers[CLAMP_F] & 0x7FFFFFFF)
    dr = clamp(dr_raw, registers[CLAMP_R] & 0x7FFFF)
    clamped = df != df_raw or dr != dr_raw

    # Corrected Doppler word, referred to T = 0
    tm = reference_time(ts, registers)
    delay, delay_rate, freq, freq_rate = entry
    new_freq = (freq + df - ((dr * tm) >> 20)) & MASK32
    new_rate = (freq_rate + dr) & MASK32

    magnitude = min(magnitudes)
    write = magnitude >= (registers[MAG_THRESHOLD] & MASK32)
    if not write:
        status = EMPTY
    elif cancelled:
        status = CANCELLED
    else:
        status = WRITTEN_CLAMPED if clamped else WRITTEN

    return {
        "df": df,
        "dr": dr,
        "df_raw": df_raw,
        "dr_raw": dr_raw,
        "magnitude": magnitude,
        "magnitudes": magnitudes,
        "angles": angles,
        "correlations": correlations,
        "clamped": clamped,
        "write": write,
        "status": status,
        "tm": tm,
        "entry": (delay & MASK32, delay_rate & MASK32, new_freq, new_rate),
    }


def report_words(status, lane, terminal, frame, start, df=0, dr=0):
    """The four words of a RESIDUAL_REPORT; df and dr are sent as 0 for BROKEN."""
    if status == BROKEN:
        df = dr = 0
    return [(0x8 << 28) | (status << 24) | (lane << 20) | (terminal & 0x1FF),
            ((frame & 0xFFF) << 20) | (start & 0xFFFFF),
            df & MASK32,
            dr & MASK32]


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def pilot_burst(registers, length, amplitude, phase0, freq, rate, noise=0.0, seed=1):
    """QPSK burst with the pilot blocks in place, rotated by a residual phase, as 16-bit pairs."""
    generator = random.Random(seed)
    pattern = registers[PILOT_PATTERN]
    pilots = {}
    for start in block_starts(registers):
        for j in range(BLOCK):
            pilots[start + j] = (pattern >> (2 * j)) & 3
    samples = []
    for n in range(length):
        symbol = pilots.get(n, generator.getrandbits(2))
        phase = phase0 + freq * n + 0.5 * rate * n * n
        value = amplitude * (1j ** symbol) * cmath.exp(2j * math.pi * phase)
        value += complex(generator.gauss(0, noise), generator.gauss(0, noise))
        samples.append((int(round(value.real)), int(round(value.imag))))
    return samples


def default_registers(offset=32, spacing=256, count=4):
    registers = [0] * 0x40
    registers[PILOT_OFFSET] = offset
    registers[PILOT_SPACING] = spacing
    registers[PILOT_COUNT] = count
    registers[PILOT_PATTERN] = 0x9C3E61B4
    registers[RECIP_F] = int(round(2.0 ** 32 / spacing))
    if count > 2:
        registers[RECIP_R] = min(int(round(2.0 ** 40 / (spacing * spacing * (count - 2)))), MASK32)
    registers[MAG_THRESHOLD] = 1000
    registers[CLAMP_F] = 0x7FFFFFFF
    registers[CLAMP_R] = 0x7FFFF
    return registers


def check_cordic():
    generator = random.Random(3)
    for _ in range(3000):
        magnitude = generator.uniform(2000, 500000)
        angle = generator.uniform(-0.5, 0.5)
        c_i = int(round(magnitude * math.cos(2 * math.pi * angle)))
        c_q = int(round(magnitude * math.sin(2 * math.pi * angle)))
        x, z = cordic(c_i, c_q, 0)
        scaled = math.hypot(c_i >> INPUT_SHIFT, c_q >> INPUT_SHIFT)
        reference = math.atan2(c_q >> INPUT_SHIFT, c_i >> INPUT_SHIFT) / (2 * math.pi)
        error = (z / TURN - reference + 0.5) % 1.0 - 0.5
        assert abs(error) < 5.0 / (2 * math.pi * scaled) + 2.0 ** -16, (c_i, c_q, z, error)
        assert abs(x - 1.6467602 * scaled) < 12, (c_i, c_q, x)

    # Axes and the half-turn fold
    assert abs(cordic(80000, 0, 0)[1]) <= 16
    assert abs(cordic(0, 80000, 0)[1] - TURN // 4) <= 16
    assert abs(cordic(-80000, 0, 0)[1] - TURN // 2) <= 16
    assert abs(cordic(0, -80000, 0)[1] + TURN // 4) <= 16


def check_residual():
    registers = default_registers(offset=100, spacing=6000, count=4)
    ts = 0x12345678
    freq = 3.0e-5
    rate = 5.0e-12
    samples = pilot_burst(registers, 18200, 30000, 0.3, freq, rate)
    entry = (0x100, 0x200, 0x01000000, 0x00001000)
    result = estimate(samples, entry, ts, registers)

    # Residual frequency between the last two block centres, and rate
    centre = result["tm"] - ts - 0.5
    expected_df = (freq + rate * centre) * 2.0 ** 36
    expected_dr = rate * 2.0 ** 56
    assert abs(result["df"] - expected_df) < 0.01 * abs(expected_df), (result["df"], expected_df)
    assert abs(result["dr"] - expected_dr) < 0.15 * abs(expected_dr), (result["dr"], expected_dr)
    assert result["status"] == WRITTEN and result["write"]

    # The corrected entry predicts the same frequency at Tm as the old one plus df
    old_f, old_rate = signed(entry[2], 32), signed(entry[3], 32)
    new_f, new_rate = signed(result["entry"][2], 32), signed(result["entry"][3], 32)
    tm = result["tm"]
    before = old_f + old_rate * tm / 2.0 ** 20
    after = new_f + new_rate * tm / 2.0 ** 20
    assert abs(after - before - result["df"]) <= 1.0, (after - before, result["df"])
    assert result["entry"][:2] == entry[:2]


def check_zero_residual():
    registers = default_registers(offset=0, spacing=100, count=5)
    samples = pilot_burst(registers, 600, 6000, 0.0, 0.0, 0.0)
    entry = (1, 2, 0x00ABCDEF, 0xFFFFFF00)
    result = estimate(samples, entry, 5000, registers)
    assert result["df"] == 0 and result["dr"] == 0, (result["df"], result["dr"])
    assert result["entry"] == entry
    assert result["tm"] == 5000 + 400 - 50 + 8


def check_gate_and_clamp():
    registers = default_registers(count=3)
    samples = pilot_burst(registers, 1024, 3000, 0.1, 2.0e-5, 1.0e-9)
    entry = (0, 0, 0, 0)

    registers[MAG_THRESHOLD] = 0xFFFFFFFF
    result = estimate(samples, entry, 0, registers, cancelled=True)
    assert result["status"] == EMPTY and not result["write"]

    registers[MAG_THRESHOLD] = 0
    result = estimate(samples, entry, 0, registers, cancelled=True)
    assert result["status"] == CANCELLED

    registers[CLAMP_F] = 0x80001000
    registers[CLAMP_R] = 0xFFF00100
    result = estimate(samples, entry, 0, registers)
    assert result["df"] == 0x1000 and result["dr"] == 0x100, (result["df"], result["dr"])
    assert result["clamped"] and result["status"] == WRITTEN_CLAMPED

    noise = pilot_burst(registers, 1024, 0, 0.0, 0.0, 0.0, noise=30.0, seed=5)
    registers[MAG_THRESHOLD] = 400
    assert estimate(noise, entry, 0, registers)["status"] == EMPTY


def check_two_blocks():
    registers = default_registers(offset=16, spacing=64, count=2)
    samples = pilot_burst(registers, 160, 5000, 0.2, -1.0e-4, 3.0e-8)
    result = estimate(samples, (0, 0, 0, 0), 0, registers)
    assert result["dr"] == 0 and result["dr_raw"] == 0
    assert result["df"] < 0


def check_report():
    words = report_words(WRITTEN_CLAMPED, 1, 300, 0x1234, 0xABCDE, -5, 7)
    assert words == [0x8810012C, 0x234ABCDE, 0xFFFFFFFB, 0x00000007], [hex(w) for w in words]
    assert report_words(BROKEN, 0, 5, 1, 2, 9, 9)[2:] == [0, 0]


def self_check():
    check_cordic()
    check_residual()
    check_zero_residual()
    check_gate_and_clamp()
    check_two_blocks()
    check_report()
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
