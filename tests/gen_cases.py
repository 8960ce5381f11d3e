#!/usr/bin/env python3
# ============================================================================
# gen_cases.py
# Testbench cases from the system model
# ============================================================================
"""Writes tests/cases/NAME.script.hex and NAME.samples.hex for every run.

The script is read by tb/dcd_slice_tb.sv as 64-bit words: a command in
bits [63:56], an argument in [55:32] and a value in [31:0], followed by
the command's data words. Expected values come only from model/system.py.
"""

import argparse
import cmath
import filecmp
import os
import random
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import system as sm  # noqa: E402

MAGIC = 0x4443_4453_4341_5345
COMMAND = "python3 tests/gen_cases.py"

# Script commands
END = 0x00
CTL = 0x01
RSP = 0x02
RPT = 0x03
BANK_RPT = 0x04
BURST = 0x05
PLAY = 0x06
PLAY_WAIT = 0x07
WAIT = 0x08
RESET = 0x09
DEC_READY = 0x0A
OUT_READY = 0x0B
WAIT_RSP = 0x0C
WAIT_RPT = 0x0D
WAIT_BURSTS = 0x0E
WAIT_BEAT = 0x0F
WAIT_OFFER = 0x10
DROP_RSP = 0x11
MARK = 0x12
FIGURE = 0x13
WAIT_PLAYED = 0x14
SMP_PROBE = 0x15
CTL_WAIT = 0x16
PHASE = 0x17
READY_BY = 0x18
CHECK_SLOTS = 0x19
BACKLOG = 0x1B
CHECK_ALTS = 0x1C
CHECK_SPAN = 0x1D
CHECK_DROPS = 0x1E

RSP_EXACT = 0
RSP_CAPTURE = 1
RSP_RANGE = 2
RSP_MASKED = 3

CORE = 0
SMP = 1
CTL_DOMAIN = 2

ALWAYS = 0
HOLD = 1
RANDOM = 2

ALL_LANES = 0x0003


def header(opcode, field=0):
    return (opcode << 28) | field


# ============================================================================
# Case builder
# ============================================================================
class Case:
    """One run: a script for the bench and the model that gives its expected values."""

    def __init__(self, name, watchdog_us, lanes=2):
        self.name = name
        self.watchdog_us = watchdog_us
        self.model = sm.System(lanes=lanes, datapath=sm.Datapath.load())
        self.blocks = [[]]
        self.phase_blocks = [0]
        self.samples = []
        self.slots_placed = set()
        self.banks_placed = 0
        self.phase_number = 0
        self.phase()

    # ------------------------------------------------------------------
    # Script words
    # ------------------------------------------------------------------
    def command(self, opcode, argument=0, value=0, data=()):
        block = self.blocks[-1]
        block.append((opcode << 56) | ((argument & 0xFFFFFF) << 32) | (value & 0xFFFFFFFF))
        block.extend(data)

    def phase(self):
        """Open a phase: its expected bursts and reports are loaded at its start."""
        self.settle()
        self.phase_number += 1
        self.blocks.append([])
        self.phase_blocks.append(len(self.blocks) - 1)
        self.blocks.append([])
        self.command(PHASE, value=self.phase_number)

    def settle(self):
        """Place what the model has decided since the last phase began."""
        block = self.blocks[self.phase_blocks[-1]]
        for slot in self.model.slots:
            if id(slot) not in self.slots_placed:
                self.slots_placed.add(id(slot))
                slot.block = block
            if slot.status is not None and getattr(slot, "report_block", None) is None:
                slot.report_block = block
        while self.banks_placed < len(self.model.bank_reports):
            words = self.model.bank_reports[self.banks_placed]
            block.extend([(BANK_RPT << 56)] + words)
            self.banks_placed += 1

    # ------------------------------------------------------------------
    # Control stream
    # ------------------------------------------------------------------
    def send(self, words, first=None, last=None):
        """Words on ctl_in, the first and last marked unless told otherwise."""
        count = len(words)
        marks_first = [index == 0 for index in range(count)] if first is None else first
        marks_last = [index == count - 1 for index in range(count)] if last is None else last
        data = []
        responses = []
        for word, is_first, is_last in zip(words, marks_first, marks_last):
            data.append((int(is_first) << 33) | (int(is_last) << 32) | (word & 0xFFFFFFFF))
            responses += self.model.word(is_first, is_last, word)
        self.command(CTL, value=count, data=data)
        for packet in responses:
            self.expect_response(packet)

    def expect_response(self, packet, alternatives=(), optional=False):
        words = list(packet)
        for other in alternatives:
            words += list(other)
        argument = RSP_EXACT | ((1 + len(alternatives)) << 8) | (int(optional) << 20)
        self.command(RSP, argument, len(packet), words)

    def reg_write(self, address, value):
        self.send([header(sm.REG_WRITE, address), value])

    def reg_read(self, address):
        self.send([header(sm.REG_READ, address)])

    def reg_capture(self, address, slot):
        self.model.word(True, True, header(sm.REG_READ, address))
        self.model.responses.pop()
        self.command(CTL, value=1, data=[(3 << 32) | header(sm.REG_READ, address)])
        self.command(RSP, RSP_CAPTURE | (1 << 8) | (slot << 16), 1, [header(sm.REG_DATA, address)])

    def reg_range(self, address, low, high, slot=0):
        self.command(CTL, value=1, data=[(3 << 32) | header(sm.REG_READ, address)])
        self.command(RSP, RSP_RANGE | (1 << 8) | (slot << 16), 3, [header(sm.REG_DATA, address), low, high])

    def reg_masked(self, address, mask):
        value = self.model.execute([header(sm.REG_READ, address)])[0][1]
        self.model.responses.pop()
        self.command(CTL, value=1, data=[(3 << 32) | header(sm.REG_READ, address)])
        self.command(RSP, RSP_MASKED | (1 << 8), 3, [header(sm.REG_DATA, address), value & mask, mask])

    def check_slots(self, plus, minus, extra, value):
        self.command(CHECK_SLOTS, plus | (minus << 4) | (extra << 8), value)

    def check_span(self, plus, minus, low, high):
        self.command(CHECK_SPAN, plus | (minus << 4), low, [high])

    def plan_write(self, address, word0, word1):
        self.send([header(sm.PLAN_WRITE, address), word0, word1])

    def plan_read(self, address):
        self.send([header(sm.PLAN_READ, address)])

    def traj_write(self, terminal, values):
        self.send([header(sm.TRAJ_WRITE, terminal)] + list(values))

    def traj_read(self, terminal, alternatives=()):
        if alternatives:
            self.command(CTL, value=1, data=[(3 << 32) | header(sm.TRAJ_READ, terminal)])
            packet = [header(sm.TRAJ_DATA, terminal)] + list(self.model.table[terminal])
            others = [[header(sm.TRAJ_DATA, terminal)] + list(entry) for entry in alternatives]
            self.expect_response(packet, others)
        else:
            self.send([header(sm.TRAJ_READ, terminal)])

    def sync(self):
        """Every request so far has been executed once its responses are in."""
        self.reg_read(sm.ID)
        self.command(WAIT_RSP)

    def configure(self, registers):
        for address, value in registers.items():
            self.reg_write(address, value)

    def load_plan(self, bank, entries, commit=True):
        """Write a frame's plan into a bank, ending it with an end-of-frame entry."""
        address = bank * 256
        for entry in entries:
            word0 = (entry["carrier"] << 25) | (entry["terminal"] << 16) | entry["length"]
            self.plan_write(address, word0, entry["start"])
            address += 2
        self.plan_write(address, 1 << 31, 0)
        if commit:
            self.reg_write(sm.PLAN_COMMIT, 1)

    # ------------------------------------------------------------------
    # Sample stream
    # ------------------------------------------------------------------
    def add_samples(self, pairs):
        """Append (valid, frame, (I0, Q0), (I1, Q1)) entries; return the index of the first."""
        first = len(self.samples)
        for valid, frame, sample0, sample1 in pairs:
            data = ((sample0[0] & 0xFFF) | ((sample0[1] & 0xFFF) << 12) |
                    ((sample1[0] & 0xFFF) << 24) | ((sample1[1] & 0xFFF) << 36))
            self.samples.append(((int(valid) << 49) | (int(frame) << 48) | data, valid, frame, sample0, sample1))
        return first

    def play(self, first, count, actions=None, events=None):
        """Play entries first to first + count - 1; actions[index] runs once that entry was offered.

        events[index] changes only the model at that entry, for what the bench causes by other means.
        """
        actions = actions or {}
        events = events or {}
        self.command(PLAY, count, first)
        for index in range(first, first + count):
            _, valid, frame, sample0, sample1 = self.samples[index]
            if valid:
                self.model.pair(frame, sample0, sample1)
            if index in actions:
                self.command(WAIT_PLAYED, value=index)
                actions[index]()
            if index in events:
                events[index]()

    # ------------------------------------------------------------------
    # Other commands
    # ------------------------------------------------------------------
    def wait(self, domain, cycles):
        self.command(WAIT, domain, cycles)

    def reset(self, domain, cycles=8):
        self.command(RESET, domain, cycles)
        if domain == CORE:
            self.model.reset_core()
        elif domain == SMP:
            self.model.reset_smp()
        else:
            self.model.reset_ctl()

    def reset_assert(self, domain, cycles=4):
        """Assert a domain's reset and leave it asserted, so that another reset can overlap it."""
        self.command(RESET, domain | (1 << 8), cycles)

    def reset_release(self, domain):
        self.command(RESET, domain | (1 << 9))
        if domain == CORE:
            self.model.reset_core()
        elif domain == SMP:
            self.model.reset_smp()
        else:
            self.model.reset_ctl()

    def end(self):
        self.settle()
        self.command(END)

    # ------------------------------------------------------------------
    # Expected bursts and reports
    # ------------------------------------------------------------------
    def place_slots(self):
        for slot in self.model.slots:
            block = slot.block
            if slot.status is None and not slot.started and not slot.report_optional:
                # Set up by the look-ahead for a frame that the case does not play
                continue
            if slot.status is None and slot.started and not slot.reset_ends:
                raise sm.Ambiguous(f"burst of terminal {slot.terminal} still running at the end of the case")
            if slot.lane is not None and slot.lane != sm.NO_LANE and not slot.absent:
                self.place_burst(block, slot)
            if slot.status is not None:
                self.place_report(slot.report_block, slot)

    def place_burst(self, block, slot):
        checked = slot.beats is not None
        flags = (int(checked) << 12) | (int(slot.may_cut) << 13) | (int(slot.must_cut) << 14)
        flags |= (int(slot.may_be_absent or slot.alternatives is not None) << 15) | (int(slot.reset_ends) << 16)
        block.append((BURST << 56) | ((slot.terminal | flags) << 32) | (slot.length // 2))
        if checked:
            block.extend(slot.beats)

    def place_report(self, block, slot):
        if slot.status is None:
            return
        statuses = slot.alternatives or {slot.status}
        status_mask = 0
        for status in statuses:
            status_mask |= 1 << status
        lane_mask = ALL_LANES if slot.lane_alternatives or slot.lane == sm.NO_LANE else 1 << slot.lane
        words = slot.report_words()
        compare = slot.residual is not None and not statuses & {sm.BROKEN, sm.MISSED}
        flags = int(slot.report_optional) | (int(compare) << 1)
        block.append((RPT << 56) | (flags << 32) | (lane_mask << 16) | status_mask)
        block.extend(words)

    # ------------------------------------------------------------------
    # Files
    # ------------------------------------------------------------------
    def write(self, folder):
        self.place_slots()
        words = [word for block in self.blocks for word in block]
        words = [MAGIC, (len(words) + 2) << 32 | self.watchdog_us] + words
        banner = f"// generated by {COMMAND}; case {self.name}; do not edit"
        with open(os.path.join(folder, f"{self.name}.script.hex"), "w", encoding="ascii") as handle:
            handle.write(banner + "\n")
            handle.writelines(f"{word & 0xFFFFFFFFFFFFFFFF:016x}\n" for word in words)
        with open(os.path.join(folder, f"{self.name}.samples.hex"), "w", encoding="ascii") as handle:
            handle.write(banner + "\n")
            handle.writelines(f"{entry[0]:016x}\n" for entry in self.samples or [(0,)])
        return len(words), len(self.samples)


# ============================================================================
# Stimulus
# ============================================================================
# Carriers 0 to 7 are on channel 0 and 8 to 15 on channel 1.
CARRIER_CHANNELS = 0xFF00
CARRIER_OFFSETS = [(-1) ** k * (k * 0x0123457) & 0xFFFFFFFF for k in range(16)]

# RECIP_F is 2^32 over the pilot spacing. RECIP_R is 2^10, far below 2^40 / (spacing^2 (count - 2)),
# so that the rate angle's scatter stays inside CLAMP_R and the clamp is tested on its own.
BASE_REGISTERS = {
    sm.PILOT_OFFSET: 48,
    sm.PILOT_SPACING: 128,
    sm.PILOT_COUNT: 4,
    sm.PILOT_PATTERN: 0x9C3E_61B4,
    sm.RECIP_F: 1 << 25,
    sm.RECIP_R: 1 << 10,
    sm.MAG_THRESHOLD: 5000,
    sm.CLAMP_F: 0x7FFFFFFF,
    sm.CLAMP_R: 0x7FFFF,
    sm.DELAY_SCALE: 0x0100_0000,
    sm.CARRIER_CHAN: CARRIER_CHANNELS,
}
for _carrier in range(16):
    BASE_REGISTERS[sm.CARRIER_FREQ + _carrier] = CARRIER_OFFSETS[_carrier]


def signed32(value):
    value &= 0xFFFFFFFF
    return value - (1 << 32) if value >> 31 else value


class Terminal:
    """A terminal's seed in the table and the trajectory its signal really follows."""

    def __init__(self, number, delay, delay_rate, doppler, doppler_rate, error=(0, 0)):
        self.number = number
        self.seed = [delay & 0xFFFFFFFF, delay_rate & 0xFFFFFFFF, doppler & 0xFFFFFFFF,
                     doppler_rate & 0xFFFFFFFF]
        self.true_doppler = doppler + error[0]
        self.true_rate = doppler_rate + error[1]
        self.delay = delay
        self.delay_rate = delay_rate

    def position(self, time):
        """Delay in samples at gateway time ``time``."""
        return self.delay / 65536.0 + self.delay_rate / 2.0 ** 32 * time

    def phase(self, time, carrier_offset):
        """Phase in cycles at gateway time ``time``, the carrier's offset included."""
        units = (self.true_doppler + signed32(carrier_offset)) * (1 << 20) * time
        units += self.true_rate * time * time // 2
        return (units % (1 << 56)) / 2.0 ** 56


class Square(Terminal):
    """A terminal that sends a square wave at a quarter of the sample rate, without rotation."""

    def phase(self, time, carrier_offset):
        return 0.0


def qpsk(bits):
    """The QPSK symbol j^bits, as the pilot pattern defines it."""
    return [(1, 0), (0, 1), (-1, 0), (0, -1)][bits & 3]


class Stream:
    """Sample pairs of both channels, with frame markers and terminal bursts."""

    def __init__(self, case, seed):
        self.case = case
        self.random = random.Random(seed)
        self.noise = 3
        self.entries = []

    def frames(self, count, length, first_time, bursts, registers, tail=None, idle=None):
        """Pairs for count frames of ``length``; the first marker is at gateway time first_time.

        bursts: (frame, start, length, carrier, terminal, amplitude); tail cuts the last frame;
        idle(index) gives the number of empty cycles offered before pair ``index``.
        """
        total = count * length if tail is None else (count - 1) * length + tail
        signal = ({}, {})
        for frame, start, burst_length, carrier, terminal, amplitude in bursts:
            channel = (CARRIER_CHANNELS >> carrier) & 1
            time0 = first_time + frame * length + start
            self.burst(signal[channel], time0, burst_length, carrier, terminal, amplitude, registers)
        pairs = []
        self.entries = []
        first = len(self.case.samples)
        for index in range(total):
            time = first_time + index
            sample = []
            for channel in (0, 1):
                value = signal[channel].get(time, 0j)
                sample.append((self.level(value.real), self.level(value.imag)))
            for _ in range(idle(index) if idle else 0):
                pairs.append((False, False, (0, 0), (0, 0)))
            self.entries.append(first + len(pairs))
            pairs.append((True, index % length == 0, sample[0], sample[1]))
        return self.case.add_samples(pairs), len(pairs)

    def level(self, value):
        noisy = value + self.random.randint(-self.noise, self.noise)
        return max(-2048, min(2047, int(round(noisy))))

    def burst(self, into, time0, length, carrier, terminal, amplitude, registers):
        if terminal is None or amplitude == 0:
            return
        symbols = [(self.random.choice((-0.7, 0.7)), self.random.choice((-0.7, 0.7))) for _ in range(length)]
        if isinstance(terminal, Square):
            symbols = [(1, 1) if n % 4 in (1, 2) else (-1, -1) for n in range(length)]
        pattern = registers[sm.PILOT_PATTERN]
        for block in range(registers[sm.PILOT_COUNT]):
            begin = registers[sm.PILOT_OFFSET] + block * registers[sm.PILOT_SPACING]
            for k in range(16):
                if begin + k < length:
                    symbols[begin + k] = qpsk(pattern >> (2 * (k % 16)))
        offset = CARRIER_OFFSETS[carrier]
        delay = terminal.position(time0)
        for n in range(-2, length + 3):
            time = time0 + n + int(round(delay))
            symbol = symbols[min(max(n, 0), length - 1)]
            rotation = cmath.exp(2j * cmath.pi * terminal.phase(time, offset))
            into[time] = into.get(time, 0j) + amplitude * complex(*symbol) * rotation


def plan_entry(carrier, terminal, length, start):
    return {"carrier": carrier, "terminal": terminal, "length": length, "start": start}


def setup(case, frame_len, plan, terminals, registers=None, run=True):
    """Registers, seeds and plan into bank 1, committed while stopped."""
    values = dict(BASE_REGISTERS)
    values[sm.FRAME_LEN] = frame_len
    values.update(registers or {})
    case.configure(values)
    for terminal in terminals:
        case.traj_write(terminal.number, terminal.seed)
    case.load_plan(case.model.bank ^ 1, plan)
    if run:
        case.reg_write(sm.CTRL, 1)
    case.sync()
    return values


# Delay fractions: a pilot block leaks into its data neighbours when the delay falls between
# samples, which scatters the estimates, so most terminals sit near whole samples.
DELAY_FRACTIONS = [0.0, 0.02, 0.45, 0.01, 0.8, 0.03, 0.6]


def make_terminal(number, index, error=(2_060_000, 140_000)):
    """A terminal with a plausible trajectory, varied by index."""
    return Terminal(number,
                    delay=int((6 + 2 * index + DELAY_FRACTIONS[index % 7]) * 65536),
                    delay_rate=(index % 5 - 2) * 1500,
                    doppler=(index % 7 - 3) * 213_000_000,
                    doppler_rate=(index % 3 - 1) * 22_000_000,
                    error=error)


def read_counters(case):
    """Every counter; CNT_BURSTS within the bursts that may have started by now."""
    model = case.model
    for address in sm.CORE_COUNTERS + [sm.CNT_OVERFLOW]:
        if address == sm.CNT_BURSTS:
            case.reg_range(address, *model.bursts_range())
        else:
            case.reg_read(address)


def finish_phase(case):
    case.command(PLAY_WAIT)
    case.command(WAIT_BURSTS)
    case.command(WAIT_RPT)


# ============================================================================
# Runs
# ============================================================================
def case_workload():
    """Both channels full of back-to-back bursts: throughput, every sample and report."""
    case = Case("workload", watchdog_us=150)
    frame_len = 8192
    channel0 = [10, 11, 12, 13, 14]
    channel1 = [20, 21, 22, 12, 10]
    terminals = {number: make_terminal(number, index) for index, number in enumerate(sorted(set(channel0 + channel1)))}
    plan = []
    bursts = []
    for index in range(5):
        plan.append(plan_entry(2, channel0[index], 1024, 400 + 1040 * index))
        plan.append(plan_entry(9, channel1[index], 1024, 920 + 1040 * index))
        bursts.append((0, 400 + 1040 * index, 1024, 2, terminals[channel0[index]], 700))
        bursts.append((0, 920 + 1040 * index, 1024, 9, terminals[channel1[index]], 700))
    plan.sort(key=lambda entry: entry["start"])
    # CLAMP_R lies among the rate residuals, so that some are clamped and some pass
    registers = setup(case, frame_len, plan, terminals.values(),
                      {sm.PILOT_COUNT: 8, sm.PILOT_OFFSET: 40, sm.CLAMP_R: 0x3A5C7})
    first, count = Stream(case, 1).frames(1, frame_len, 0, bursts, registers, tail=6300)
    case.phase()
    case.play(first, count, actions={1500: lambda: case.command(MARK, value=0),
                                     1500 + 3 * 1040: lambda: case.command(MARK, value=1)})
    finish_phase(case)
    case.command(FIGURE)
    read_counters(case)
    for number in sorted(terminals):
        case.traj_read(number)
    case.end()
    return case


def case_second_burst():
    """A terminal's next burst starts from its corrected trajectory, at a large gateway time.

    Terminal 7 sends twice back to back on channel 0, terminal 9 on channel 0 and then on
    channel 1. Both second bursts wait for the first one's write-back, since the last pilot
    block ends the burst. Terminal 5 keeps lane 1 busy, so that terminal 9's first burst
    stays on lane 0 and its second one goes to lane 1, which records channel 1. Terminal 11's
    second burst starts on lane 1 while its first one is still being delivered, so the decoder
    output holds it back until the first one ends. The slot starts cross a 2^20 boundary of
    the gateway time.
    """
    case = Case("second_burst", watchdog_us=150)
    frame_len = 8192
    start_time = 0x01FF_FE00
    terminals = {7: make_terminal(7, 3, error=(3_100_000, 2_900_000)),
                 9: make_terminal(9, 5, error=(-2_600_000, -3_300_000)),
                 5: make_terminal(5, 1),
                 11: make_terminal(11, 2)}
    plan = [plan_entry(12, 5, 1536, 300), plan_entry(1, 7, 512, 400), plan_entry(1, 7, 512, 928),
            plan_entry(1, 9, 512, 1456), plan_entry(12, 9, 512, 1984), plan_entry(1, 11, 1024, 2600),
            plan_entry(12, 11, 512, 3400)]
    registers = setup(case, frame_len, plan, terminals.values(), {sm.PILOT_OFFSET: 90, sm.CLAMP_R: 0x36E4B},
                      run=False)
    stream = Stream(case, 2)
    marker, _ = stream.frames(1, frame_len, 0, [], registers, tail=16)
    case.play(marker, 16)
    case.command(PLAY_WAIT)
    case.reg_write(sm.TIME_NEXT, start_time)
    case.reg_write(sm.FRAME_NEXT, 0x0ABC)
    case.reg_write(sm.CTRL, 1)
    case.sync()
    bursts = [(0, entry["start"], entry["length"], entry["carrier"], terminals[entry["terminal"]], 700)
              for entry in plan]
    first, count = stream.frames(1, frame_len, start_time, bursts, registers, tail=4400)
    case.phase()
    case.play(first, count)
    finish_phase(case)
    for number in (7, 9, 5, 11):
        case.traj_read(number)
    case.reg_read(sm.GW_FRAME)
    read_counters(case)
    case.end()
    return case


def case_empty_slot():
    """A terminal that sends nothing is reported EMPTY and keeps its entry; a clamped write.

    Terminal 44 sends a full-scale square wave, so the interpolant overshoots and the rotator
    output saturates. Terminal 45 has a delay rate of -0.3, so its lane steps through the
    window at 0.7 samples per output.
    """
    case = Case("empty_slot", watchdog_us=100)
    frame_len = 4096
    quiet = make_terminal(40, 1)
    normal = make_terminal(41, 2)
    after = make_terminal(42, 3)
    clamped = make_terminal(43, 4, error=(9_000_000, 300_000))
    loud = Square(44, delay=int(7.5 * 65536), delay_rate=0, doppler=400_000_000, doppler_rate=0)
    slow = Terminal(45, delay=int((0.3 * 1600 + 8.25) * 65536), delay_rate=int(-0.3 * 2 ** 32),
                    doppler=150_000_000, doppler_rate=0)
    plan = [plan_entry(0, 40, 512, 400), plan_entry(10, 41, 512, 500), plan_entry(0, 42, 512, 928),
            plan_entry(10, 43, 512, 1028), plan_entry(0, 44, 512, 1500), plan_entry(10, 45, 512, 1600)]
    registers = setup(case, frame_len, plan, [quiet, normal, after, clamped, loud, slow],
                      {sm.CLAMP_F: 5_000_000})
    bursts = [(0, 400, 512, 0, quiet, 0), (0, 500, 512, 10, normal, 700), (0, 928, 512, 0, after, 700),
              (0, 1028, 512, 10, clamped, 700), (0, 1500, 512, 0, loud, 2900), (0, 1600, 512, 10, slow, 700)]
    first, count = Stream(case, 3).frames(1, frame_len, 0, bursts, registers, tail=2300)
    case.phase()
    case.play(first, count)
    finish_phase(case)
    for number in (40, 41, 42, 43, 44, 45):
        case.traj_read(number)
    read_counters(case)

    # A stalled control stream: reports that find the queue full are dropped and counted, and
    # the bursts go on undisturbed
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    terminals = [make_terminal(140 + index, index) for index in range(12)]
    plan = [plan_entry(3 if index % 2 == 0 else 11, 140 + index, 128, 300 + 150 * index)
            for index in range(12)]
    registers = setup(case, frame_len, plan, terminals,
                      {sm.PILOT_OFFSET: 16, sm.PILOT_SPACING: 32, sm.PILOT_COUNT: 2})
    bursts = [(0, entry["start"], 128, entry["carrier"], terminals[index], 700)
              for index, entry in enumerate(plan)]
    first, count = Stream(case, 16).frames(1, frame_len, 0, bursts, registers, tail=2300)
    case.phase()
    case.command(OUT_READY, value=HOLD)
    case.play(first, count)
    for slot in case.model.slots[-len(plan):]:
        slot.report_optional = True
    case.command(PLAY_WAIT)
    case.command(WAIT_BURSTS)
    case.command(OUT_READY, value=ALWAYS)
    case.wait(CTL_DOMAIN, 400)
    case.reg_range(sm.CNT_REPORT_DROP, 1, len(plan), slot=5)
    case.command(WAIT_RSP)
    case.command(CHECK_DROPS, 5, len(plan))
    case.end()
    return case


def case_seed_during_burst():
    """A TRAJ_WRITE to a terminal whose burst runs cancels its write-back; the seed stays."""
    case = Case("seed_during_burst", watchdog_us=100)
    frame_len = 4096
    target = make_terminal(30, 2)
    other = make_terminal(31, 4)
    plan = [plan_entry(3, 30, 1024, 400), plan_entry(11, 31, 1024, 450)]
    registers = setup(case, frame_len, plan, [target, other], {sm.PILOT_OFFSET: 600, sm.PILOT_COUNT: 3})
    first, count = Stream(case, 4).frames(1, frame_len, 0, [(0, 400, 1024, 3, target, 700),
                                                           (0, 450, 1024, 11, other, 700)],
                                           registers, tail=1600)
    new_seed = make_terminal(30, 6).seed
    case.phase()
    case.play(first, count, actions={first + 800: lambda: case.traj_write(30, new_seed)})
    finish_phase(case)
    case.traj_read(30)
    case.traj_read(31)
    read_counters(case)

    # A TRAJ_WRITE swept across each burst's write-back. Whether it comes first, in the same
    # cycle or after, the table ends with the seed; the report is CANCELLED or a write.
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    short = {sm.PILOT_OFFSET: 16, sm.PILOT_SPACING: 32, sm.PILOT_COUNT: 2}
    terminals = [make_terminal(100 + index, index) for index in range(8)]
    plan = [plan_entry(3 if index % 2 == 0 else 11, 100 + index, 128, 300 + 160 * index) for index in range(8)]
    registers = setup(case, frame_len, plan, terminals, short)
    bursts = [(0, entry["start"], 128, entry["carrier"], terminals[index], 700) for index, entry in enumerate(plan)]
    first, count = Stream(case, 11).frames(1, frame_len, 0, bursts, registers, tail=1700)
    case.play(first, count)
    seeds = [make_terminal(100 + index, index + 2).seed for index in range(8)]
    for index in range(8):
        case.command(WAIT_BEAT, 100 + index, 16)
        case.wait(CTL_DOMAIN, 8 + index)
        case.command(CTL, value=5, data=[(1 << 33) | header(sm.TRAJ_WRITE, 100 + index)] +
                     [(int(word == 3) << 32) | seeds[index][word] for word in range(4)])
    case.command(PLAY_WAIT)
    case.command(WAIT_BURSTS)
    case.command(WAIT_RPT)
    for index in range(8):
        slot = next(slot for slot in case.model.slots if slot.terminal == 100 + index)
        slot.alternatives = {slot.status, sm.CANCELLED}
        case.model.table[100 + index] = tuple(seeds[index])
        case.traj_read(100 + index)
    case.command(CHECK_ALTS, 1, 1)
    case.end()
    return case


def case_bank_change():
    """A committed bank takes over at the end of a frame, with a slot at offset 0 of the new one.

    The second commit is made in frame 1, after the fetch has passed frame 1's end-of-frame entry
    and before frame 2 starts, so it takes effect with frame 3.
    """
    case = Case("bank_change", watchdog_us=300)
    frame_len = 2400
    old = [make_terminal(50 + index, index) for index in range(8)]
    new = [make_terminal(60 + index, index + 3) for index in range(5)]
    plan_old = []
    for index in range(4):
        plan_old.append(plan_entry(4, 50 + index, 128, 300 + 420 * index))
        plan_old.append(plan_entry(13, 54 + index, 128, 400 + 420 * index))
    plan_old.sort(key=lambda entry: entry["start"])
    plan_new = [plan_entry(5, 60, 256, 0), plan_entry(14, 61, 256, 300), plan_entry(5, 62, 256, 600)]
    plan_third = [plan_entry(6, 63, 256, 0), plan_entry(15, 64, 256, 400)]
    registers = setup(case, frame_len, plan_old, old + new,
                      {sm.PILOT_OFFSET: 16, sm.PILOT_SPACING: 48, sm.PILOT_COUNT: 2},
                      run=False)
    case.load_plan(0, plan_new, commit=False)
    case.reg_read(sm.STATUS)
    case.reg_write(sm.CTRL, 1)
    case.sync()
    terminals = {terminal.number: terminal for terminal in old + new}
    bursts = [(0, entry["start"], 128, entry["carrier"], terminals[entry["terminal"]], 700) for entry in plan_old]
    for frame, frame_plan in ((1, plan_new), (2, plan_new), (3, plan_third)):
        bursts += [(frame, entry["start"], 256, entry["carrier"], terminals[entry["terminal"]], 700)
                   for entry in frame_plan]
    first, count = Stream(case, 5).frames(4, frame_len, 0, bursts, registers, tail=1000)

    def commit():
        case.reg_write(sm.PLAN_COMMIT, 1)
        case.plan_write(8, 0x00010010, 0)
        case.plan_write(300, 0x00010010, 0)
        # Whether the lanes are busy yet depends on when the first slots are set up
        case.reg_masked(sm.STATUS, 0x000F000F)
        case.reg_read(sm.CNT_PLAN_REJECT)

    def second_commit():
        case.load_plan(1, plan_third)
        case.reg_masked(sm.STATUS, 0x3)

    case.phase()
    case.play(first, count, actions={first + 12: commit, first + frame_len + 1200: second_commit})
    finish_phase(case)
    case.reg_masked(sm.STATUS, 0x3)
    read_counters(case)

    # A bank full of slots: entry 127 ends the frame although it holds a slot
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    frame_len = 3900
    values = dict(BASE_REGISTERS)
    values[sm.FRAME_LEN] = frame_len
    case.configure(values)
    for number in (65, 66, 67):
        case.traj_write(number, make_terminal(number, number % 7).seed)
    bank = case.model.bank ^ 1
    for index in range(127):
        carrier, number = (5, 65) if index % 2 == 0 else (13, 67)
        case.plan_write(bank * 256 + 2 * index, (carrier << 25) | (number << 16), 300 + 26 * index)
    case.plan_write(bank * 256 + 254, (5 << 25) | (66 << 16) | 256, 3700)
    case.reg_write(sm.PLAN_COMMIT, 1)
    case.reg_write(sm.CTRL, 1)
    case.sync()
    first, count = Stream(case, 13).frames(2, frame_len, 0, [], values, tail=3800)
    case.phase()
    case.play(first, count)
    finish_phase(case)
    read_counters(case)
    case.end()
    return case


def case_backpressure():
    """Decoder back-pressure held past the window's depth cuts the burst; the table keeps its entry.

    The pilot blocks lie beyond the point where the lane stops, so no write-back is made. The
    terminal's burst in the next frame then runs from its seed. A sweep of hold lengths then
    crosses the point at which the window writer laps the reader.
    """
    case = Case("backpressure", watchdog_us=450)
    frame_len = 3000
    held = make_terminal(70, 2)
    plan = [plan_entry(2, 70, 1024, 400)]
    registers = setup(case, frame_len, plan, [held], {sm.PILOT_OFFSET: 760, sm.PILOT_COUNT: 2})
    bursts = [(0, 400, 1024, 2, held, 700), (1, 400, 1024, 2, held, 700)]
    first, count = Stream(case, 6).frames(2, frame_len, 0, bursts, registers, tail=1500)
    case.phase()
    case.play(first, count, events={first + 400 + 100 + 620: lambda: case.model.cut_lanes(0)})
    case.command(WAIT_BEAT, 70, 50)
    case.command(DEC_READY, value=HOLD)
    case.wait(CORE, 820)
    case.command(DEC_READY, value=ALWAYS)
    finish_phase(case)
    case.traj_read(70)
    read_counters(case)

    # Holds around the window's depth, each after the burst's write-back. Every output before a
    # cut must be right, short holds never cut and long ones always do.
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    holds = [540] + list(range(596, 645, 4)) + [700]
    terminals = [make_terminal(120 + index, index) for index in range(len(holds))]
    plan = [plan_entry(2, 120 + index, 1024, 400 + 1700 * index) for index in range(len(holds))]
    frame_len = 400 + 1700 * len(holds)
    registers = setup(case, frame_len, plan, terminals,
                      {sm.PILOT_OFFSET: 16, sm.PILOT_SPACING: 32, sm.PILOT_COUNT: 2})
    bursts = [(0, entry["start"], 1024, 2, terminals[index], 700) for index, entry in enumerate(plan)]
    first, count = Stream(case, 14).frames(1, frame_len, 0, bursts, registers, tail=frame_len - 200)
    case.phase()
    case.play(first, count)
    for index, hold in enumerate(holds):
        case.command(WAIT_BEAT, 120 + index, 70)
        case.command(DEC_READY, value=HOLD)
        case.wait(CORE, hold)
        case.command(DEC_READY, value=ALWAYS)
    for slot in case.model.slots[-len(holds):]:
        slot.may_cut = slot.terminal != 120
        slot.must_cut = slot.terminal == 120 + len(holds) - 1
    finish_phase(case)
    for index in (0, len(holds) // 2, len(holds) - 1):
        case.traj_read(120 + index)
    read_counters(case)
    case.end()
    return case


def case_overflow():
    """FIFO overflow with clk_core slower than clk_smp: counted, and the bursts it hits are cut."""
    case = Case("overflow", watchdog_us=200)
    frame_len = 2000
    zero = make_terminal(80, 2)
    one = make_terminal(81, 3)
    plan = [plan_entry(6, 80, 1024, 300), plan_entry(14, 81, 1024, 350)]
    registers = setup(case, frame_len, plan, [zero, one], {sm.PILOT_OFFSET: 800, sm.PILOT_COUNT: 2}, run=False)
    stream = Stream(case, 7)

    # Full rate with the sequencer stopped: every pair either enters or is counted.
    flood, flood_count = stream.frames(1, frame_len, 0, [], registers, tail=1600)
    case.play(flood, 1)
    case.command(PLAY_WAIT)
    case.reg_capture(sm.GW_TIME, 0)
    case.command(WAIT_RSP)
    case.command(PLAY, flood_count - 1, flood + 1)
    case.model.gap()
    case.command(PLAY_WAIT)
    # The slower core needs about 16 ns a pair to drain the full FIFO
    case.wait(CORE, 400)
    case.reg_capture(sm.GW_TIME, 1)
    case.reg_range(sm.CNT_OVERFLOW, 200, 1000, slot=2)
    case.command(WAIT_RSP)
    case.check_slots(1, 0, 2, flood_count - 1)

    # Half rate, then full rate inside both bursts
    case.reg_write(sm.CTRL, 1)
    case.sync()
    bursts = [(0, 300, 1024, 6, zero, 700), (0, 350, 1024, 14, one, 700)]
    half_rate = lambda index: 0 if 450 <= index < 1700 else 1
    first, count = stream.frames(2, frame_len, 0, bursts, registers, tail=100, idle=half_rate)
    case.phase()
    # At full rate the FIFOs fill about 680 pairs after pair 450 at these clock rates.
    case.play(first, count, events={stream.entries[450 + 680]: case.model.gap})
    finish_phase(case)
    case.traj_read(80)
    case.traj_read(81)
    case.reg_range(sm.CNT_OVERFLOW, 1, 0xFFFF)
    case.reg_read(sm.CNT_BROKEN)

    # Gateway time valid again from a marker after a core reset. The sample side learns the
    # end of the reset through its own synchronizers, so the marker is offered a little later.
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    burst, _ = stream.frames(1, 2000, 0, [], registers, tail=611)
    case.wait(SMP, 16)
    case.play(burst, 1)
    case.command(PLAY_WAIT)
    case.wait(CORE, 40)
    case.reg_masked(sm.STATUS, 0x8)
    case.reg_capture(sm.GW_TIME, 3)
    case.command(WAIT_RSP)

    # A sample reset while the FIFOs are nearly full: the pairs held in them never enter the core.
    # The slower core takes about 0.6 pairs a clk_smp cycle, so about 370 of 600 enter.
    case.command(PLAY, 600, burst + 1)
    case.command(PLAY_WAIT)
    case.reset(SMP, 4)
    case.model.gap()
    case.wait(CORE, 400)
    case.reg_capture(sm.GW_TIME, 4)
    case.command(WAIT_RSP)
    case.check_span(4, 3, 250, 500)

    # The first pair after the flush carries the discontinuity
    case.reg_masked(sm.STATUS, 0x8)
    case.command(PLAY, 10, burst + 601)
    case.command(PLAY_WAIT)
    case.model.pair(False, (0, 0), (0, 0))
    case.wait(CORE, 40)
    case.reg_masked(sm.STATUS, 0x8)
    case.end()
    return case


def case_reset_smp():
    """A sample reset in mid-burst: the bursts end with dec_error and the table is unchanged."""
    case = Case("reset_smp", watchdog_us=200)
    frame_len = 3000
    zero = make_terminal(84, 1)
    one = make_terminal(85, 2)
    later0 = make_terminal(86, 3)
    later1 = make_terminal(87, 4)
    plan = [plan_entry(7, 84, 1024, 400), plan_entry(15, 85, 1024, 500), plan_entry(7, 86, 1024, 1800),
            plan_entry(15, 87, 1024, 1900)]
    registers = setup(case, frame_len, plan, [zero, one, later0, later1],
                      {sm.PILOT_OFFSET: 700, sm.PILOT_COUNT: 2})
    bursts = []
    for frame in (0, 1):
        bursts += [(frame, entry["start"], entry["length"], entry["carrier"],
                    {84: zero, 85: one, 86: later0, 87: later1}[entry["terminal"]], 700) for entry in plan]
    first, count = Stream(case, 8).frames(2, frame_len, 0, bursts, registers, tail=2970)

    def reset():
        # The decoder holds the outputs across the cut, so the cut waits for the pipeline
        case.command(DEC_READY, value=HOLD)
        case.wait(CORE, 20)
        case.reset(SMP, 20)
        case.model.gap()
        case.wait(CORE, 40)
        case.command(DEC_READY, value=ALWAYS)

    def table_after_cut():
        case.traj_read(84)
        case.traj_read(85)

    case.phase()
    case.play(first, count, actions={first + 900: reset, first + 1300: table_after_cut})
    finish_phase(case)
    for number in (84, 85, 86, 87):
        case.traj_read(number)
    case.reg_read(sm.CNT_OVERFLOW)
    case.reg_read(sm.CNT_BROKEN)

    # A quiet stream: pairs offered during the reset are discarded, the first one after it enters.
    case.phase()
    case.reg_write(sm.CTRL, 0)
    case.sync()
    case.reg_capture(sm.GW_TIME, 0)
    case.command(WAIT_RSP)
    case.command(SMP_PROBE, value=6)
    case.model.reset_smp()
    case.model.pair(False, (0, 0), (0, 0))
    case.reg_capture(sm.GW_TIME, 1)
    case.command(WAIT_RSP)
    case.check_slots(1, 0, 15, 1)
    case.reg_read(sm.CNT_OVERFLOW)

    # Resets in quick succession and overlapping at full rate: afterwards every pair offered
    # enters the core once, and a marker makes the gateway time valid again
    case.phase()
    stream = Stream(case, 15)
    flood, flood_count = stream.frames(1, 4000, 0, [], registers, tail=2300)

    def reset_twice():
        case.reset(SMP, 4)
        case.wait(SMP, 2)
        case.reset(SMP, 4)
        case.model.gap()

    def reset_both():
        case.reset(CORE, 6)
        case.wait(SMP, 1)
        case.reset(SMP, 4)
        case.model.gap()

    def overlap_core_first():
        case.reset_assert(CORE)
        case.wait(CORE, 10)
        case.reset(SMP, 4)
        case.wait(CORE, 10)
        case.reset_release(CORE)
        case.model.gap()

    def overlap_smp_first():
        case.reset_assert(SMP)
        case.wait(SMP, 8)
        case.reset(CORE, 6)
        case.wait(SMP, 8)
        case.reset_release(SMP)
        case.model.gap()

    actions = {flood + 300: reset_twice, flood + 700: reset_both, flood + 1100: lambda: case.reset(SMP, 30),
               flood + 1500: overlap_core_first, flood + 1900: overlap_smp_first}
    case.play(flood + 1, flood_count - 101, actions=actions)
    case.command(PLAY_WAIT)
    case.wait(CORE, 40)
    case.reg_capture(sm.GW_TIME, 2)
    case.command(WAIT_RSP)
    case.play(flood + flood_count - 100, 100)
    case.command(PLAY_WAIT)
    case.wait(CORE, 40)
    case.reg_capture(sm.GW_TIME, 3)
    case.command(WAIT_RSP)
    case.check_slots(3, 2, 15, 100)
    case.reg_masked(sm.STATUS, 0x8)
    case.reg_read(sm.CNT_OVERFLOW)
    case.command(WAIT_RSP)
    marker, _ = stream.frames(1, 4000, 0, [], registers, tail=20)
    case.play(marker, 20)
    case.command(PLAY_WAIT)
    case.wait(CORE, 40)
    case.reg_masked(sm.STATUS, 0x8)
    case.reg_read(sm.GW_TIME)
    case.end()
    return case


def case_reset_core():
    """Core resets: in mid-traffic with packets cut both ways, and in the cycle of a write-back."""
    case = Case("reset_core", watchdog_us=400)
    frame_len = 3000
    zero = make_terminal(90, 1)
    one = make_terminal(91, 2)
    victim = make_terminal(92, 3)
    plan = [plan_entry(3, 90, 1024, 400), plan_entry(11, 91, 1024, 450)]
    late_pilots = {sm.PILOT_OFFSET: 700, sm.PILOT_COUNT: 2}
    registers = setup(case, frame_len, plan, [zero, one, victim], late_pilots)
    bursts = [(frame, entry["start"], 1024, entry["carrier"], {90: zero, 91: one}[entry["terminal"]], 700)
              for frame in (0, 1) for entry in plan]
    stream = Stream(case, 9)
    first, count = stream.frames(2, frame_len, 0, bursts, registers, tail=1700)

    def reset_in_traffic():
        # A response held in the control domain, and a packet half taken
        case.command(OUT_READY, value=HOLD)
        case.reg_read(sm.ID)
        case.command(WAIT_OFFER)
        case.send([header(sm.TRAJ_WRITE, 92), 0x11111111, 0x22222222], last=[False] * 3)
        case.command(CTL_WAIT)
        case.reset(CORE, 10)
        case.send([0x33333333, 0x44444444], first=[False, False], last=[False, True])
        case.reg_read(sm.CNT_PKT_ERR)
        case.command(READY_BY, value=16)
        case.command(OUT_READY, value=ALWAYS)
        case.traj_read(92)
        for address in (sm.CTRL, sm.FRAME_LEN, sm.PILOT_COUNT, sm.PILOT_OFFSET, sm.CNT_BURSTS, sm.CARRIER_CHAN):
            case.reg_read(address)
        case.reg_masked(sm.STATUS, 0x000F0F07)
        # Back to work from the next frame marker, which gives gateway time 0 again
        case.configure(dict(registers))
        case.load_plan(case.model.bank ^ 1, plan)
        case.reg_write(sm.CTRL, 1)
        case.sync()

    case.phase()
    case.play(first, count, actions={first + 700: reset_in_traffic})
    finish_phase(case)
    for number in (90, 91, 92):
        case.traj_read(number)
    case.reg_read(sm.CNT_OVERFLOW)

    # A core reset swept across the write-back of terminal 0x025. Every entry whose number
    # a partly cleared address could give is read back, and must hold its old or new value.
    case.command(WAIT_RSP)
    case.phase()
    case.reset(CORE, 8)
    target = 0x025
    nearby = [0x000, 0x001, 0x004, 0x005, 0x020, 0x021, 0x024, 0x027, 0x0A5, 0x125]
    sweep_registers = {sm.PILOT_OFFSET: 16, sm.PILOT_SPACING: 32, sm.PILOT_COUNT: 2}
    subject = make_terminal(target, 4, error=(5_000_000, 0))
    for number in nearby:
        case.traj_write(number, make_terminal(number, number % 7).seed)
    sweep_plan = [plan_entry(2, target, 128, 300)]
    last_pilot_beat = (16 + 32 + 15) // 2
    for delay in range(3, 15):
        case.phase()
        registers = setup(case, 1024, sweep_plan, [subject], sweep_registers)
        marker, count = stream.frames(1, 1024, 0, [(0, 300, 128, 2, subject, 700)], registers, tail=460)
        case.play(marker, count)
        case.command(WAIT_BEAT, target, last_pilot_beat)
        case.wait(CORE, delay)
        case.command(RESET, CORE, 6)
        case.command(PLAY_WAIT)
        slot = next(slot for slot in case.model.slots if slot.started and not slot.reset_ends
                    and slot.terminal == target and slot.tick > case.model.tick - count)
        slot.reset_ends = True
        slot.report_optional = True
        corrected = case.model.table[target]
        case.model.reset_core()
        case.traj_read(target, alternatives=[subject.seed])
        case.model.table[target] = tuple(subject.seed)
        for number in nearby:
            case.traj_read(number)
    case.command(WAIT_RSP)
    case.command(CHECK_ALTS, value=3)

    # A core reset swept across a TRAJ_READ and its response: the response is either lost
    # whole or sent whole, and the next request is answered.
    case.phase()
    for delay in range(0, 48, 3):
        case.command(CTL, value=1, data=[(3 << 32) | header(sm.TRAJ_READ, nearby[-1])])
        packet = [header(sm.TRAJ_DATA, nearby[-1])] + list(case.model.table[nearby[-1]])
        case.expect_response(packet, optional=True)
        case.command(CTL_WAIT)
        case.wait(CORE, delay)
        case.reset(CORE, 6)
        case.sync()
    case.end()
    return case


def case_reset_ctl():
    """A control reset in mid-traffic: packets cut both ways are lost, the bursts carry on."""
    case = Case("reset_ctl", watchdog_us=200)
    frame_len = 3000
    zero = make_terminal(95, 1)
    one = make_terminal(96, 2)
    read = make_terminal(97, 3)
    cut = make_terminal(98, 4)
    plan = [plan_entry(3, 95, 1024, 400), plan_entry(11, 96, 1024, 450)]
    registers = setup(case, frame_len, plan, [zero, one, read, cut])
    bursts = [(0, 400, 1024, 3, zero, 700), (0, 450, 1024, 11, one, 700)]
    first, count = Stream(case, 10).frames(1, frame_len, 0, bursts, registers, tail=1600)

    def reset_in_traffic():
        case.command(OUT_READY, value=3 | (2 << 8))
        case.traj_read(97)
        case.send([header(sm.TRAJ_WRITE, 98), 0x55555555], last=[False, False])
        case.command(CTL_WAIT)
        case.wait(CTL_DOMAIN, 20)
        case.reset(CTL_DOMAIN, 8)
        case.command(DROP_RSP, value=1)
        errors = case.model.counters[sm.CNT_PKT_ERR]
        case.send([0x66666666, 0x77777777, 0x88888888], first=[False] * 3, last=[False, False, True])
        case.reg_range(sm.CNT_PKT_ERR, errors, errors + 1)
        case.command(READY_BY, value=16)
        case.command(OUT_READY, value=ALWAYS)
        case.traj_read(98)
        case.reg_read(sm.ID)

    case.phase()
    case.play(first, count, actions={first + 650: reset_in_traffic})
    finish_phase(case)
    for number in (95, 96, 97, 98):
        case.traj_read(number)
    read_counters(case)
    case.end()
    return case


def case_sequencing():
    """Set-up window, lane choice and channel changes, a missed slot, a stop and a restart.

    Most slots are on channel 0. Terminal 111 overlaps 110, so it takes the idle lane 1, which
    changes to channel 0, and 112 (channel 1) then goes to the lowest idle lane. Terminal 114
    overlaps the long 113 and waits in lane 1's shadow set until its first samples have left the
    window, and 115 finds no lane before its window closes. The seeds of 116 and 117 are
    rewritten shortly before and after their set-up windows open, and 118 has length 0. In
    frame 1 the sequencer is stopped with slots still buffered, and it restarts at entry 0 in
    frame 2, where both lanes record channel 0.
    """
    case = Case("sequencing", watchdog_us=250)
    frame_len = 4000
    slots = [(0, 110, 512, 400), (1, 111, 512, 440), (8, 112, 512, 1300), (2, 113, 1024, 1350),
             (3, 114, 512, 1400), (4, 115, 512, 1450), (9, 116, 512, 2800), (5, 117, 512, 2900),
             (6, 118, 0, 3500)]
    terminals = {number: make_terminal(number, index) for index, (_, number, _, _) in enumerate(slots)}
    plan = [plan_entry(carrier, number, length, start) for carrier, number, length, start in slots]
    # PILOT_COUNT above 8 counts as 8
    registers = setup(case, frame_len, plan, terminals.values(),
                      {sm.CLAMP_R: 0x1D2B5, sm.PILOT_COUNT: 11, sm.PILOT_SPACING: 48})
    bursts = [(frame, start, length, carrier, terminals[number], 700 if length else 0)
              for frame in (0, 1, 2) for carrier, number, length, start in slots]
    first, count = Stream(case, 12).frames(3, frame_len, 0, bursts, registers, tail=1020)

    early_seed = list(terminals[116].seed)
    early_seed[2] = (early_seed[2] + 1_000_000) & 0xFFFFFFFF
    late_seed = list(terminals[117].seed)
    late_seed[2] = (late_seed[2] - 1_500_000) & 0xFFFFFFFF

    def stop():
        case.reg_masked(sm.STATUS, 0x00030F04)
        case.reg_write(sm.CTRL, 0)

    actions = {
        first + 2000: lambda: case.reg_masked(sm.STATUS, 0x00030004),
        first + 2800 - 340: lambda: case.traj_write(116, early_seed),
        first + 2900 - 190: lambda: case.traj_write(117, late_seed),
        first + frame_len + 480: stop,
        first + frame_len + 700: lambda: case.reg_write(sm.CTRL, 1),
        first + frame_len + 1200: lambda: case.reg_masked(sm.STATUS, 0x00030004),
    }
    case.phase()
    case.play(first, count, actions=actions)
    finish_phase(case)
    for number in (113, 114, 115, 116, 117, 118):
        case.traj_read(number)
    case.reg_masked(sm.STATUS, 0x00030F04)
    read_counters(case)
    case.end()
    return case


def case_packets():
    """Register reads and writes, plan and table access, malformed packets, ordering."""
    case = Case("packets", watchdog_us=400)

    # Identification and reset values
    for address in (sm.ID, sm.CTRL, sm.STATUS, sm.FRAME_LEN, sm.PILOT_COUNT, sm.GW_TIME, sm.GW_FRAME):
        case.reg_read(address)
    for address in sm.CORE_COUNTERS + [sm.CNT_OVERFLOW]:
        case.reg_read(address)

    # Every writable register, all ones and a pattern
    for address in sorted(sm.WRITABLE):
        if address in (sm.CTRL, sm.PILOT_COUNT):
            continue
        case.reg_write(address, 0xFFFFFFFF)
        case.reg_read(address)
        case.reg_write(address, 0x5A3C9671 ^ (address * 0x01010101))
        case.reg_read(address)
    for count in (8, 5, 2):
        case.reg_write(sm.PILOT_COUNT, count)
        case.reg_read(sm.PILOT_COUNT)

    # Read-only and unassigned addresses
    for address in (sm.ID, sm.STATUS, sm.GW_TIME, sm.CNT_PKT_ERR, sm.CNT_MISSED):
        case.reg_write(address, 0x12345678)
        case.reg_read(address)
    for address in (0x09, 0x0F, 0x1B, 0x1F, 0x2F, 0x3A, 0x80, 0xFF):
        case.reg_read(address)
    case.sync()

    # Plan banks: bank 1 is written, committed while stopped, then bank 0
    case.plan_write(256, 0x0A0B0C0D, 0x000F1234)
    case.plan_write(510, 0x80000000, 0x00000001)
    case.plan_write(0, 0x11111111, 0x22222222)
    case.plan_read(256)
    case.plan_read(510)
    case.reg_read(sm.CNT_PLAN_REJECT)
    case.reg_write(sm.PLAN_COMMIT, 0)
    case.reg_read(sm.STATUS)
    case.plan_write(0, 0x01020304, 0x000ABCDE)
    case.plan_write(254, 0x7FFFFFFE, 0x000FFFFF)
    case.plan_write(300, 0x55555555, 0x66666666)
    case.plan_read(0)
    case.plan_read(254)
    case.plan_read(256)
    case.reg_read(sm.CNT_PLAN_REJECT)

    # Trajectory table
    for terminal in (0, 1, 0x155, 0x1FF):
        case.traj_write(terminal, [0x10000000 + terminal, 0xFFFF0000 - terminal, 0x00ABCDEF ^ terminal,
                                   0x80000001 + (terminal << 8)])
    for terminal in (0x1FF, 0, 0x155, 1):
        case.traj_read(terminal)
    case.sync()

    # Writes of RUN that are never executed leave the sequencer stopped
    case.send([header(sm.REG_WRITE, sm.CTRL), 1, 1])
    case.send([header(sm.REG_WRITE, sm.CTRL)])
    case.send([header(sm.REG_WRITE, sm.CTRL), 1], last=[False, False])
    case.send([header(sm.REG_READ, sm.CTRL)])
    case.send([header(sm.REG_WRITE, sm.CTRL), 1], first=[False, False])
    case.reg_read(sm.STATUS)
    case.reg_write(sm.PILOT_OFFSET, 1)
    case.reg_write(0x81, 1)
    case.reg_read(sm.CTRL)
    case.sync()

    # Malformed packets: each is discarded and counted
    case.send([header(sm.REG_WRITE, sm.FRAME_LEN)])
    case.send([header(sm.REG_WRITE, sm.FRAME_LEN), 1, 2])
    case.send([header(sm.REG_READ, sm.ID), 0])
    case.send([header(sm.PLAN_WRITE, 2), 0x1, 0x2, 0x3])
    case.send([header(sm.PLAN_WRITE, 3), 0x1, 0x2])
    case.send([header(sm.PLAN_READ, 257)])
    case.send([header(sm.TRAJ_WRITE, 0x155), 1, 2, 3])
    case.send([header(sm.TRAJ_WRITE, 0x155), 1, 2, 3, 4, 5])
    case.send([header(sm.TRAJ_WRITE, 0x155)] + list(range(1, 10)))
    case.send([header(sm.TRAJ_READ, 0), 0])
    for opcode in (0x0, 0x7, 0x8, 0xA, 0xF):
        case.send([header(opcode, sm.ID)])
        case.send([header(opcode, sm.ID), 0])
    case.reg_read(sm.CNT_PKT_ERR)
    case.reg_read(sm.FRAME_LEN)
    case.traj_read(0x155)

    # A first word inside a packet discards the unfinished one
    case.send([header(sm.TRAJ_WRITE, 1), 0xDEAD0001, 0xDEAD0002], last=[False, False, False])
    case.send([header(sm.REG_READ, sm.CNT_PKT_ERR)])
    case.send([header(sm.REG_WRITE, sm.FRAME_LEN), 0x777], last=[False, False])
    case.send([header(sm.REG_WRITE, sm.PILOT_OFFSET), 0x1234])
    case.reg_read(sm.FRAME_LEN)
    case.reg_read(sm.PILOT_OFFSET)
    case.traj_read(1)

    # Words outside a packet are discarded without counting
    case.send([header(sm.REG_WRITE, sm.FRAME_LEN), 0x999, header(sm.REG_READ, sm.ID)],
              first=[False] * 3, last=[False, True, True])
    case.send([0x12345678], first=[False], last=[False])
    case.reg_read(sm.FRAME_LEN)
    case.reg_read(sm.CNT_PKT_ERR)
    case.sync()

    # Write then read in back-to-back packets, and mixed responses in order
    for value in (0x13579, 0x2468A, 0xFFFFF):
        case.reg_write(sm.FRAME_LEN, value)
        case.reg_read(sm.FRAME_LEN)
    for terminal in (0x1FF, 0x155):
        case.traj_read(terminal)
        case.plan_read(256)
        case.reg_read(sm.CNT_PKT_ERR)

    # Outgoing back-pressure: random, then held until the block stops taking words
    case.command(OUT_READY, value=RANDOM)
    for index in range(24):
        case.reg_read(sm.CARRIER_FREQ + (index % 16))
        case.traj_read((0, 1, 0x155, 0x1FF)[index % 4])
    case.command(WAIT_RSP)
    case.command(OUT_READY, value=HOLD)
    for index in range(40):
        case.traj_read((0, 1, 0x155, 0x1FF)[index % 4])
        case.plan_read(0)
    case.wait(CTL_DOMAIN, 400)
    case.command(BACKLOG, value=8)
    case.command(OUT_READY, value=ALWAYS)
    case.command(WAIT_RSP)

    # Final counters
    case.reg_read(sm.CNT_PKT_ERR)
    case.reg_read(sm.CNT_PLAN_REJECT)
    case.reg_read(sm.STATUS)
    case.end()
    return case

CASES = {
    "workload": case_workload,
    "second_burst": case_second_burst,
    "reset_smp": case_reset_smp,
    "reset_core": case_reset_core,
    "reset_ctl": case_reset_ctl,
    "overflow": case_overflow,
    "empty_slot": case_empty_slot,
    "seed_during_burst": case_seed_during_burst,
    "bank_change": case_bank_change,
    "backpressure": case_backpressure,
    "sequencing": case_sequencing,
    "packets": case_packets,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="cases to write (default: all)")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true",
                        help="compare the committed cases with the models instead of writing them")
    args = parser.parse_args()
    stale = []
    for name in args.names or CASES:
        case = CASES[name]()
        if args.check:
            with tempfile.TemporaryDirectory() as folder:
                case.write(folder)
                for kind in ("script", "samples"):
                    file = f"{name}.{kind}.hex"
                    committed = os.path.join(args.out, file)
                    if not os.path.isfile(committed) or not filecmp.cmp(committed, os.path.join(folder, file),
                                                                         shallow=False):
                        stale.append(file)
            continue
        os.makedirs(args.out, exist_ok=True)
        words, samples = case.write(args.out)
        print(f"{name}: {words} script words, {samples} samples")
    if args.check:
        for file in stale:
            print(f"stale: tests/cases/{file} differs from what the models give")
        print("CASES STALE" if stale else "CASES CURRENT")
        return 1 if stale else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
