#!/usr/bin/env python3
# ============================================================================
# evaluator.py
# Bit-exact model of the trajectory evaluator
# ============================================================================

import random
import sys

MASK32 = 0xFFFFFFFF

DELAY_SCALE = 0x19


def wrap32(value):
    return value & MASK32


def signed32(value):
    value &= MASK32
    return value - (1 << 32) if value >> 31 else value


# ----------------------------------------------------------------------------
# Starting values
# ----------------------------------------------------------------------------

def starting_values(ts, delay, delay_rate, freq, freq_rate, carrier_freq, delay_scale):
    """Lane starting values (pos, step, daccel, freq, frate) as unsigned 32-bit words.

    ts is the slot start time (unsigned); the table words, the carrier offset
    and DELAY_SCALE are read as two's complement 32-bit values.
    """
    ts = wrap32(ts)
    d = signed32(delay)
    d_rate = signed32(delay_rate)
    f = signed32(freq)
    f_rate = signed32(freq_rate)
    carrier = signed32(carrier_freq)
    scale = signed32(delay_scale)

    su_pos = wrap32((ts << 16) + d + ((d_rate * ts) >> 16))
    su_step = wrap32((1 << 24) + (d_rate >> 8))
    su_daccel = wrap32((f_rate * scale) >> 32)
    su_freq = wrap32(f + carrier + ((f_rate * ts) >> 20))
    su_frate = wrap32(f_rate)
    return su_pos, su_step, su_daccel, su_freq, su_frate


def evaluate(entry, ts, carrier_freq, registers):
    """Starting values for a slot: entry = (D, D_rate, F, F_rate), registers by address."""
    delay, delay_rate, freq, freq_rate = entry
    return starting_values(ts, delay, delay_rate, freq, freq_rate, carrier_freq,
                           registers[DELAY_SCALE])


# ----------------------------------------------------------------------------
# Self-check
# ----------------------------------------------------------------------------

def check_fixed():
    # Zero trajectory: position is Ts in Q16.16, unit step, no Doppler
    values = starting_values(0x00012345, 0, 0, 0, 0, 0, 0)
    assert values == (0x23450000, 0x01000000, 0, 0, 0), values

    # Half a sample of delay, one sample per 2^16 of delay rate
    values = starting_values(0x10000, 0x8000, 0x10000, 0, 0, 0, 0)
    assert values[0] == 0x00018000, hex(values[0])
    assert values[1] == 0x01000100, hex(values[1])

    # Negative delay rate rounds towards minus infinity
    values = starting_values(3, 0, 0xFFFFFFFF, 0, 0, 0, 0)
    assert values[0] == 0x0002FFFF, hex(values[0])
    assert values[1] == 0x00FFFFFF, hex(values[1])

    # Doppler, rate and carrier offset at Ts = 2^20
    values = starting_values(1 << 20, 0, 0, 1000, 0xFFFFFFFE, 0xFFFFFF00, 0)
    assert signed32(values[3]) == 1000 - 256 - 2, values[3]
    assert values[4] == 0xFFFFFFFE

    # Delay acceleration from the rate and DELAY_SCALE
    values = starting_values(0, 0, 0, 0, 0x40000000, 0, 0x40000000)
    assert values[2] == 0x10000000, hex(values[2])
    values = starting_values(0, 0, 0, 0, 0xC0000000, 0, 0x40000000)
    assert values[2] == 0xF0000000, hex(values[2])


def check_physical(count=2000):
    generator = random.Random(7)
    for _ in range(count):
        ts = generator.getrandbits(32)
        d = generator.randint(-1 << 31, (1 << 31) - 1)
        d_rate = generator.randint(-1 << 20, 1 << 20)
        f = generator.randint(-1 << 28, 1 << 28)
        f_rate = generator.randint(-1 << 16, 1 << 16)
        carrier = generator.randint(-1 << 28, 1 << 28)
        pos, step, _, freq, frate = starting_values(ts, d, d_rate, f, f_rate, carrier, 0)

        # Delay in samples at Ts against the position's fraction
        delay = d / 65536.0 + d_rate * ts / 2.0 ** 32
        expected = (ts + delay) % 65536.0
        got = pos / 65536.0
        error = (got - expected + 32768.0) % 65536.0 - 32768.0
        assert abs(error) < 2.0 ** -15, (ts, d, d_rate, error)

        assert abs(signed32(step) / 2.0 ** 24 - (1.0 + d_rate / 2.0 ** 32)) < 2.0 ** -23

        doppler = f + carrier + f_rate * ts / 2.0 ** 20
        wrapped = (signed32(freq) - doppler + 2.0 ** 31) % 2.0 ** 32 - 2.0 ** 31
        assert abs(wrapped) <= 1.0, (ts, f, f_rate, wrapped)
        assert frate == wrap32(f_rate)


def self_check():
    check_fixed()
    check_physical()
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(self_check())
