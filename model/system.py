#!/usr/bin/env python3
# ============================================================================
# system.py
# Transaction model of dcd_slice at its ports
# ============================================================================
"""Model of what doc/interface.rst specifies at the ports and registers.

Time is counted in sample pairs that entered the core (ticks). The model
knows nothing of cycle timing, so a decision that rests on two events less
than ``MARGIN`` ticks apart is refused with ``Ambiguous``: a case must keep
its events apart or accept either outcome.
"""

MASK32 = 0xFFFFFFFF
TERMINALS = 512
PLAN_WORDS = 512
MARGIN = 48

# Registers
ID = 0x00
CTRL = 0x01
STATUS = 0x02
PLAN_COMMIT = 0x03
FRAME_LEN = 0x04
TIME_NEXT = 0x05
FRAME_NEXT = 0x06
GW_TIME = 0x07
GW_FRAME = 0x08
PILOT_OFFSET = 0x10
PILOT_SPACING = 0x11
PILOT_COUNT = 0x12
PILOT_PATTERN = 0x13
RECIP_F = 0x14
RECIP_R = 0x15
MAG_THRESHOLD = 0x16
CLAMP_F = 0x17
CLAMP_R = 0x18
DELAY_SCALE = 0x19
CARRIER_CHAN = 0x1A
CARRIER_FREQ = 0x20
CNT_OVERFLOW = 0x30
CNT_PKT_ERR = 0x31
CNT_PLAN_REJECT = 0x32
CNT_BURSTS = 0x33
CNT_WRITTEN = 0x34
CNT_CANCELLED = 0x35
CNT_BROKEN = 0x36
CNT_MISSED = 0x37
CNT_EMPTY = 0x38
CNT_REPORT_DROP = 0x39

# Writable registers and their widths
WRITABLE = {
    CTRL: 0x1,
    FRAME_LEN: 0xFFFFF,
    TIME_NEXT: MASK32,
    FRAME_NEXT: 0xFFFF,
    PILOT_OFFSET: 0xFFFF,
    PILOT_SPACING: 0xFFFF,
    PILOT_COUNT: 0xF,
    PILOT_PATTERN: MASK32,
    RECIP_F: MASK32,
    RECIP_R: MASK32,
    MAG_THRESHOLD: MASK32,
    CLAMP_F: MASK32,
    CLAMP_R: MASK32,
    DELAY_SCALE: MASK32,
    CARRIER_CHAN: 0xFFFF,
}
for _carrier in range(16):
    WRITABLE[CARRIER_FREQ + _carrier] = MASK32
RESET_VALUES = {address: 0 for address in WRITABLE}
RESET_VALUES[PILOT_COUNT] = 2
CORE_COUNTERS = list(range(CNT_PKT_ERR, CNT_REPORT_DROP + 1))

# Packets
REG_WRITE = 0x1
REG_READ = 0x2
PLAN_WRITE = 0x3
PLAN_READ = 0x4
TRAJ_WRITE = 0x5
TRAJ_READ = 0x6
REQUEST_WORDS = {REG_WRITE: 2, REG_READ: 1, PLAN_WRITE: 3, PLAN_READ: 1, TRAJ_WRITE: 5, TRAJ_READ: 1}
REG_DATA = 0x2
PLAN_DATA = 0x4
TRAJ_DATA = 0x6
RESIDUAL_REPORT = 0x8
BANK_REPORT = 0x9

# Report status codes
WRITTEN = 0
EMPTY = 1
CANCELLED = 2
BROKEN = 3
MISSED = 4
WRITTEN_CLAMPED = 8
NO_LANE = 15

# Reserve between a slot's last input sample and its end, and the latency
# of a write-back after the last pilot sample, both in ticks.
END_RESERVE = 8
WRITE_BACK_TICKS = 30

# Set-up window around a slot's start, and the plan's look-ahead buffer
SETUP_AHEAD = 264
MISS_AFTER = 256
BUFFER_SLOTS = 4

# A dropped lane returns 13 core cycles (about 11 ticks) after the table
# read, with at most KEEP_PAIRS pairs of its previous channel kept, and
# writes them back in as many cycles.
DROP_AFTER_READ = 11
KEEP_PAIRS = 16

# A lane that kept the slot's channel starts the burst in time when the
# slot's first read lies less than this many pairs before the end of the
# lane's last burst, taken at a step of 1.
IN_TIME_LEAD = 384


class Datapath:
    """The lane, evaluator and estimator models, as the system model calls them."""

    def __init__(self, lane, evaluator, estimator):
        self.lane = lane
        self.evaluator = evaluator
        self.estimator = estimator

    @classmethod
    def load(cls):
        from model import estimator, evaluator, lane
        return cls(lane, evaluator, estimator)

    def starting_values(self, slot, registers):
        """The lane's starting values for a slot: position, step, acceleration, frequency, rate."""
        if slot.start_values is None:
            carrier_freq = registers[CARRIER_FREQ + slot.carrier]
            slot.start_values = self.evaluator.evaluate(slot.entry, slot.time, carrier_freq, registers)
        return slot.start_values

    def positions(self, slot, registers, indices):
        """Integer input positions (gateway time) of the given output samples."""
        track = self.lane.delay_track(*self.starting_values(slot, registers)[:3])
        wanted = sorted(indices)
        found = {}
        for n in range(wanted[-1] + 1):
            pos, _ = next(track)
            if n in wanted:
                found[n] = pos >> 16
        return found

    def span(self, slot, registers):
        """Ticks from the slot's start to its first tap, its last tap and the last pilot sample's last tap."""
        pilot = min(self.estimator.last_pilot_sample(registers), slot.length - 1)
        found = self.positions(slot, registers, {0, slot.length - 1, pilot})

        def offset(position):
            value = (position - slot.time) & 0xFFFF
            return value - 0x10000 if value >> 15 else value

        return offset(found[0]) - 1, offset(found[slot.length - 1]) + 2, offset(found[pilot]) + 2

    def window(self, slot, history, registers):
        first, last, _ = self.span(slot, registers)
        window = {}
        for time in range(slot.time + first - 2, slot.time + last + 3):
            window[time & 0xFFFF] = history.get(time & MASK32, (0, 0))
        return window

    def samples(self, slot, history, registers):
        values = self.starting_values(slot, registers)
        return self.lane.burst(self.window(slot, history, registers), *values, slot.length)

    def beats(self, slot, history, registers):
        corrected = self.samples(slot, history, registers)
        beats = []
        for k in range(0, len(corrected) - 1, 2):
            (i0, q0), (i1, q1) = corrected[k], corrected[k + 1]
            beats.append((i0 & 0xFFFF) | (q0 & 0xFFFF) << 16 | (i1 & 0xFFFF) << 32 | (q1 & 0xFFFF) << 48)
        return beats

    def estimate(self, slot, history, registers):
        """Residual frequency and rate, magnitude, clamping and the corrected entry."""
        corrected = self.samples(slot, history, registers)
        return self.estimator.estimate(corrected, slot.entry, slot.time, registers)


class Ambiguous(Exception):
    """The outcome rests on timing that the specification leaves open."""


class Slot:
    """One slot of the plan in one frame, and what became of it."""

    def __init__(self, entry, frame_count, frame_time, frame_tick):
        self.terminal = entry["terminal"]
        self.carrier = entry["carrier"]
        self.length = entry["length"]
        self.start = entry["start"]
        self.frame_count = frame_count
        self.time = (frame_time + self.start) & MASK32
        self.tick = frame_tick + self.start
        self.channel = None
        self.lane = None
        self.setup_tick = None
        self.entry = None
        self.released = None
        self.started = False
        self.cancelled = False
        self.cut_tick = None
        self.status = None
        self.residual = (0, 0)
        self.beats = None
        self.written = None
        self.may_cut = False
        self.may_be_absent = False
        self.reset_ends = False
        self.alternatives = None
        self.lane_alternatives = None
        self.report_optional = False
        self.must_cut = False
        self.first = 0
        self.last = 0
        self.pilot = 0
        self.change = None
        self.done = False
        self.absent = False
        self.start_values = None

    @property
    def end_tick(self):
        return self.tick + self.last + END_RESERVE

    @property
    def write_tick(self):
        return self.tick + self.pilot + WRITE_BACK_TICKS

    @property
    def engine_tick(self):
        """Tick at which the last output has left the taps and the engine is free."""
        return self.tick + self.last

    @property
    def release_tick(self):
        return self.end_tick if self.released is None else self.released

    @property
    def key(self):
        return ((self.frame_count & 0xFFF) << 20) | (self.start & 0xFFFFF)

    def report_words(self):
        status = self.status
        lane = NO_LANE if status == MISSED else self.lane
        df, dr = (0, 0) if status in (BROKEN, MISSED) or self.residual is None else self.residual
        return [(RESIDUAL_REPORT << 28) | (status << 24) | (lane << 20) | self.terminal,
                self.key, df & MASK32, dr & MASK32]


class Lane:
    def __init__(self, index):
        self.index = index
        self.channel = index % 2
        self.shadow = None
        self.running = []
        self.holding = []
        self.events = []
        self.since = -(1 << 20)
        self.returned = -(1 << 20)

    def can_take(self):
        return self.shadow is None and len(self.holding) <= 1

    def idle(self):
        return self.shadow is None and not self.running

    def busy(self):
        return self.shadow is not None or bool(self.running) or bool(self.holding)

    def start_tick(self):
        """Tick at which the burst in the shadow set reads its first tap: engine free and sample in."""
        if self.shadow.length == 0:
            needed = self.shadow.setup_tick
        else:
            needed = self.shadow.tick + self.shadow.first
        return max([needed] + [slot.engine_tick for slot in self.running])

    def state(self):
        """Shadow set in use, bursts running and terminals held."""
        return self.shadow is not None, len(self.running), len(self.holding)

    def earlier_state(self, since):
        """The state with the lane's own events after tick ``since`` undone."""
        shadow, running, holding = self.state()
        for tick, kind in self.events:
            if tick > since:
                if kind == "start":
                    shadow, running = True, running - 1
                elif kind == "end":
                    running += 1
                else:
                    holding += 1
        return shadow, running, holding

    def later_state(self, until):
        """The state with the lane's events due by tick ``until`` applied."""
        shadow, running, holding = self.state()
        if self.shadow is not None and self.start_tick() <= until:
            shadow, running = False, running + 1
        running -= sum(1 for slot in self.running if slot.end_tick <= until)
        holding -= sum(1 for slot in self.holding
                       if min(slot.write_tick, slot.end_tick, slot.release_tick) <= until)
        return shadow, running, holding


def lane_takes(state):
    """Can take a burst, and is idle, for a (shadow, running, holding) state."""
    shadow, running, holding = state
    return not shadow and holding <= 1, not shadow and running <= 0


class System:
    """The block at its ports, one sample pair or control word at a time."""

    def __init__(self, lanes=2, datapath=None):
        self.lanes_count = lanes
        self.datapath = datapath
        self.plan = [None] * PLAN_WORDS
        self.table = [None] * TERMINALS
        self.overflow = 0
        self.tick = 0
        self.history = ({}, {})
        self.responses = []
        self.reports = []
        self.bank_reports = []
        self.slots = []
        self.reset_core()
        self.reset_ctl()

    # ------------------------------------------------------------------
    # Resets
    # ------------------------------------------------------------------
    def reset_core(self):
        """Every core register to its reset value; slots in flight end."""
        for slot in getattr(self, "slots", []):
            if not slot.done and not slot.absent:
                slot.reset_ends = True
                if not slot.started and getattr(self, "tick", 0) < slot.tick + slot.first - MARGIN:
                    slot.absent = True
                else:
                    slot.may_be_absent = True
            if slot.status is None:
                slot.report_optional = True
        self.registers = dict(RESET_VALUES)
        self.counters = {address: 0 for address in CORE_COUNTERS}
        self.bank = 0
        self.commit_pending = False
        self.time_next_armed = False
        self.gateway_time = 0
        self.frame_count = 0
        self.gateway_valid = False
        self.marker_seen = False
        self.sequencer = "stopped"
        self.queue = []
        self.fetch = None
        self.pending = None
        self.commit_tick = None
        self.decision_tick = None
        self.miss_before = None
        self.lanes = [Lane(index) for index in range(self.lanes_count)]
        self.packet = None
        self.history = ({}, {})
        self.waiting_marker = False
        self.discontinuity_pending = False
        self.gap_pending = False
        self.frame_time = 0

    def reset_ctl(self):
        self.packet = None

    def reset_smp(self):
        """The sample side and its overflow count; the next pair is a discontinuity."""
        self.overflow = 0
        self.discontinuity_pending = True

    # ------------------------------------------------------------------
    # Control words and packets
    # ------------------------------------------------------------------
    def word(self, first, last, data):
        """One word taken on ctl_in; returns the response packets it caused."""
        if first:
            if self.packet is not None:
                self.counters[CNT_PKT_ERR] += 1
            self.packet = []
        if self.packet is None:
            return []
        self.packet.append(data & MASK32)
        if not last:
            return []
        packet, self.packet = self.packet, None
        return self.execute(packet)

    def execute(self, packet):
        opcode = packet[0] >> 28
        header = packet[0]
        wanted = REQUEST_WORDS.get(opcode)
        if wanted is None or wanted != len(packet):
            self.counters[CNT_PKT_ERR] += 1
            return []
        if opcode in (PLAN_WRITE, PLAN_READ) and header & 1:
            self.counters[CNT_PKT_ERR] += 1
            return []
        sent = []
        if opcode == REG_WRITE:
            self.reg_write(header & 0xFF, packet[1])
        elif opcode == REG_READ:
            address = header & 0xFF
            sent.append([(REG_DATA << 28) | address, self.reg_read(address)])
        elif opcode == PLAN_WRITE:
            self.plan_write(header & 0x1FF, packet[1], packet[2])
        elif opcode == PLAN_READ:
            address = header & 0x1FF
            pair = [self.plan[address], self.plan[address + 1]]
            if None in pair:
                raise Ambiguous(f"plan words {address} and {address + 1} were never written")
            sent.append([(PLAN_DATA << 28) | address] + pair)
        elif opcode == TRAJ_WRITE:
            self.traj_write(header & 0x1FF, packet[1:5])
        elif opcode == TRAJ_READ:
            terminal = header & 0x1FF
            if self.table[terminal] is None:
                raise Ambiguous(f"terminal {terminal} was never written")
            sent.append([(TRAJ_DATA << 28) | terminal] + list(self.table[terminal]))
        self.responses.extend(sent)
        return sent

    def reg_write(self, address, value):
        if address == PLAN_COMMIT:
            if self.sequencer == "stopped":
                self.bank ^= 1
                self.commit_pending = False
            else:
                if self.decision_tick is not None and self.tick - self.decision_tick < MARGIN:
                    raise Ambiguous("a commit meets the fetch passing an end-of-frame entry")
                self.commit_pending = True
                self.commit_tick = self.tick
            return
        if address not in WRITABLE:
            return
        value &= WRITABLE[address]
        if address == CTRL:
            if value & 1 and self.sequencer == "stopped":
                self.sequencer = "armed"
            if not value & 1 and self.sequencer != "stopped":
                self.stop()
        if address == TIME_NEXT:
            self.time_next_armed = True
        self.registers[address] = value

    def bursts_range(self):
        """CNT_BURSTS counts first samples, so a burst starting within the margin may be in or out."""
        count = self.counters[CNT_BURSTS]
        recent = sum(1 for lane in self.lanes for slot in lane.running
                     if slot.start_tick > self.tick - MARGIN)
        due = sum(1 for lane in self.lanes if lane.shadow and lane.start_tick() < self.tick + MARGIN)
        return (count - recent) & 0xFFFF, (count + due) & 0xFFFF

    def status_word(self):
        word = self.bank | (self.commit_pending << 1)
        word |= (self.sequencer == "running") << 2
        word |= self.gateway_valid << 3
        for lane in self.lanes:
            if lane.busy():
                word |= 1 << (8 + lane.index)
            word |= lane.channel << (16 + lane.index)
        return word

    def reg_read(self, address):
        if address in WRITABLE:
            return self.registers[address]
        if address == ID:
            return 0x0DCD0100 | self.lanes_count
        if address == STATUS:
            return self.status_word()
        if address == GW_TIME:
            return self.gateway_time
        if address == GW_FRAME:
            return self.frame_count
        if address == CNT_OVERFLOW:
            return self.overflow & 0xFFFF
        if address in self.counters:
            return self.counters[address] & 0xFFFF
        if address == PLAN_COMMIT:
            raise Ambiguous("PLAN_COMMIT is write-only")
        return 0

    def plan_write(self, address, word0, word1):
        bank = address >> 8
        if bank == self.bank or self.commit_pending:
            self.counters[CNT_PLAN_REJECT] += 1
            return
        self.plan[address] = word0 & MASK32
        self.plan[address + 1] = word1 & MASK32

    def traj_write(self, terminal, values):
        self.table[terminal] = tuple(value & MASK32 for value in values)
        waiting = [self.pending[0]] if self.pending is not None and self.pending[0].entry is not None else []
        for slot in waiting + [slot for lane in self.lanes for slot in lane.holding]:
            if slot.terminal == terminal:
                slot.cancelled = True

    # ------------------------------------------------------------------
    # Sample pairs
    # ------------------------------------------------------------------
    def gap(self):
        """Pairs lost in numbers that the case cannot know (overflow, a flush)."""
        self.discontinuity_pending = True
        self.gap_pending = True

    def pair(self, frame, sample0, sample1):
        """One pair that entered the core: (I, Q) of each channel."""
        self.tick += 1
        if self.discontinuity_pending:
            self.discontinuity_pending = False
            self.discontinuity()
        if self.gap_pending:
            # The cut bursts took their outputs from the recording before the gap.
            self.gap_pending = False
            self.history = ({}, {})
        if frame:
            if self.time_next_armed:
                self.gateway_time = self.registers[TIME_NEXT]
                self.frame_count = self.registers[FRAME_NEXT]
                self.time_next_armed = False
            elif self.marker_seen:
                self.gateway_time = (self.frame_time + self.registers[FRAME_LEN]) & MASK32
                self.frame_count = (self.frame_count + 1) & 0xFFFF
            else:
                self.gateway_time = 0
                self.frame_count = 0
            self.marker_seen = True
            self.gateway_valid = True
            self.frame_time = self.gateway_time
            self.anchor()
            if self.waiting_marker:
                self.waiting_marker = False
                self.miss_before = self.tick
        else:
            self.gateway_time = (self.gateway_time + 1) & MASK32
        self.history[0][self.gateway_time] = sample0
        self.history[1][self.gateway_time] = sample1
        if frame and self.sequencer == "armed":
            self.sequencer = "running"
            self.fetch = {"bank": self.bank, "index": 0, "count": self.frame_count, "time": self.gateway_time,
                          "tick": self.tick, "end_seen": None}
        self.advance()

    def ticks_to(self, time):
        offset = (time - self.gateway_time) & MASK32
        return self.tick + (offset - (1 << 32) if offset >> 31 else offset)

    def anchor(self):
        """Slots not yet started take their ticks from the latest marker's gateway time."""
        waiting = list(self.queue) + [lane.shadow for lane in self.lanes if lane.shadow]
        if self.pending:
            waiting.append(self.pending[0])
        for slot in waiting:
            slot.tick = self.ticks_to(slot.time)
        if self.fetch:
            self.fetch["tick"] = self.ticks_to(self.fetch["time"])

    def discontinuity(self):
        """Every burst running or set up is cut, and no burst starts before the next marker."""
        self.gateway_valid = False
        self.waiting_marker = True
        if self.pending:
            raise Ambiguous(f"a discontinuity meets the set-up of terminal {self.pending[0].terminal}")
        if self.queue and self.settable_soon(self.queue[0]):
            # The sequencer may have set this slot up just before the cut.
            self.queue[0].alternatives = {BROKEN, MISSED}
            self.queue[0].lane_alternatives = True
        for lane in self.lanes:
            for slot in list(lane.running) + ([lane.shadow] if lane.shadow else []):
                self.cut(slot, lane)

    def settable_soon(self, slot):
        """Whether the slot's set-up is due within the margin, so that the block may be earlier."""
        if self.tick + MARGIN < slot.tick - SETUP_AHEAD:
            return False
        soon = self.tick + MARGIN
        states = [lane_takes(lane.later_state(soon)) for lane in self.lanes]
        return self.lane_for(self.channel_of(slot.carrier), states) is not None

    def cut(self, slot, lane):
        """End a burst short: BROKEN unless its write-back was already made."""
        slot.cut_tick = self.tick
        slot.may_cut = True
        if slot.started and self.tick < slot.tick + slot.last - MARGIN:
            slot.must_cut = True
        if not slot.started and self.tick < slot.tick + slot.first - MARGIN:
            slot.absent = True
        elif not slot.started or self.tick < slot.tick + slot.first + MARGIN:
            slot.may_be_absent = True
        if self.tick - slot.setup_tick < MARGIN:
            slot.alternatives = {BROKEN, MISSED}
            slot.lane_alternatives = True
        if lane.shadow is slot:
            lane.shadow = None
        if slot in lane.running:
            lane.running.remove(slot)
        if slot.status is None:
            slot.status = BROKEN
            self.counters[CNT_BROKEN] += 1
            self.reports.append(slot)
        if slot in lane.holding:
            lane.holding.remove(slot)
        if slot.started:
            self.outputs(slot)

    def cut_lanes(self, channel):
        """Back-pressure past the window's depth ends the running bursts of a channel."""
        for lane in self.lanes:
            if lane.channel == channel:
                for slot in list(lane.running):
                    self.cut(slot, lane)

    # ------------------------------------------------------------------
    # Sequencer and lanes
    # ------------------------------------------------------------------
    def entry(self, bank, index):
        """A plan entry, or None for an end-of-frame entry (entry 127 always ends the frame)."""
        address = bank * 256 + 2 * index
        word0, word1 = self.plan[address], self.plan[address + 1]
        if index == 127:
            return None
        if word0 is None:
            raise Ambiguous(f"plan entry at {address} was never written")
        if word0 >> 31:
            return None
        if word1 is None:
            raise Ambiguous(f"plan entry at {address} was never written")
        return {"carrier": (word0 >> 25) & 0xF, "terminal": (word0 >> 16) & 0x1FF,
                "length": word0 & 0xFFFE, "start": word1 & 0xFFFFF}

    def fetch_entries(self):
        """Fill the look-ahead buffer; past an end-of-frame entry only once its frame has started."""
        fetch = self.fetch
        while fetch:
            entry = self.entry(fetch["bank"], fetch["index"])
            if entry is not None:
                if len(self.queue) >= BUFFER_SLOTS:
                    return
                self.queue.append(Slot(entry, fetch["count"], fetch["time"], fetch["tick"]))
                fetch["index"] += 1
                continue
            if self.tick < fetch["tick"]:
                return
            if fetch["end_seen"] is None:
                fetch["end_seen"] = self.tick
            if len(self.queue) >= BUFFER_SLOTS:
                return
            # Whether the end-of-frame entry waits for a free buffer place is not specified.
            if self.commit_pending and self.commit_tick > fetch["end_seen"] - MARGIN:
                raise Ambiguous("a commit meets the fetch reaching an end-of-frame entry")
            self.decision_tick = self.tick
            count = (fetch["count"] + 1) & 0xFFFF
            if self.commit_pending:
                self.bank ^= 1
                self.commit_pending = False
                self.bank_reports.append([(BANK_REPORT << 28) | self.bank, count])
            length = self.registers[FRAME_LEN]
            fetch.update(bank=self.bank, index=0, count=count, time=(fetch["time"] + length) & MASK32,
                         tick=fetch["tick"] + length, end_seen=None)

    def stop(self):
        """Buffered slots are dropped without reports; a set-up already offered completes."""
        if self.commit_pending:
            raise Ambiguous("the sequencer is stopped with a commit pending")
        self.sequencer = "stopped"
        self.queue = []
        self.fetch = None
        self.miss_before = None

    def channel_of(self, carrier):
        return (self.registers[CARRIER_CHAN] >> carrier) & 1

    def held(self, terminal):
        return any(slot.terminal == terminal for lane in self.lanes for slot in lane.holding) \
            or (self.pending is not None and self.pending[0].entry is not None and self.pending[0].terminal == terminal)

    def lane_for(self, channel, states):
        """The lowest lane recording the channel that can take a burst, else the lowest idle one."""
        for lane, (takes, _) in zip(self.lanes, states):
            if lane.channel == channel and takes:
                return lane
        for lane, (takes, idle) in zip(self.lanes, states):
            if takes and idle:
                return lane
        return None

    def choose_lane(self, channel):
        """The lane for a slot now, refused where a lane event within the margin could change it."""
        now = [lane_takes(lane.state()) for lane in self.lanes]
        choice = self.lane_for(channel, now)
        if choice is None:
            return None
        variants = [[lane_takes(lane.state()), lane_takes(lane.earlier_state(self.tick - MARGIN)),
                     lane_takes(lane.later_state(self.tick + MARGIN))] for lane in self.lanes]
        choices = set()

        def combine(index, states):
            if index == len(variants):
                found = self.lane_for(channel, states)
                if found is not None:
                    choices.add(found.index)
                return
            for state in variants[index]:
                combine(index + 1, states + [state])

        combine(0, [])
        if len(choices) > 1:
            raise Ambiguous(f"lanes {sorted(choices)} race for a slot on channel {channel}")
        return choice

    def lane_event(self, lane, kind):
        lane.events.append((self.tick, kind))
        lane.events = [event for event in lane.events if event[0] > self.tick - 2 * MARGIN]

    def advance(self):
        """Start, estimate, finish, release, miss and set up slots at the current tick."""
        for lane in self.lanes:
            if lane.shadow and self.tick >= lane.start_tick():
                self.start(lane)
            for slot in list(lane.running):
                if slot.status is None and self.tick >= slot.write_tick:
                    self.estimate(slot)
                if self.tick >= slot.end_tick:
                    lane.running.remove(slot)
                    self.lane_event(lane, "end")
                    if slot.status is None:
                        self.estimate(slot)
                    self.outputs(slot)
            for slot in list(lane.holding):
                if slot.status is not None and self.tick >= slot.release_tick:
                    lane.holding.remove(slot)
                    self.lane_event(lane, "release")
        while True:
            if self.pending:
                slot, lane = self.pending
                if slot.entry is None:
                    if self.held(slot.terminal):
                        if self.tick >= slot.tick + MISS_AFTER - MARGIN:
                            raise Ambiguous(f"terminal {slot.terminal} still held near the end of its set-up window")
                        return
                    self.read_entry(slot)
                    self.drop_lane(slot, lane)
                lane = self.offer_lane(slot, lane)
                if lane is None:
                    return
                self.pending = None
                self.setup(slot, lane)
                continue
            if self.sequencer != "running":
                return
            self.fetch_entries()
            if not self.queue:
                return
            slot = self.queue[0]
            if self.miss_before is not None:
                if slot.tick < self.miss_before:
                    self.miss(self.queue.pop(0))
                    continue
                self.miss_before = None
            if self.tick >= slot.tick + MISS_AFTER:
                if not self.waiting_marker:
                    states = [lane_takes(lane.later_state(self.tick + MARGIN)) for lane in self.lanes]
                    if self.lane_for(self.channel_of(slot.carrier), states) is not None:
                        raise Ambiguous(f"a lane frees as the set-up window of terminal {slot.terminal} closes")
                self.miss(self.queue.pop(0))
                continue
            if self.waiting_marker or self.tick < slot.tick - SETUP_AHEAD:
                return
            lane = self.choose_lane(self.channel_of(slot.carrier))
            if lane is None:
                return
            if self.tick >= slot.tick + MISS_AFTER - MARGIN:
                raise Ambiguous(f"slot of terminal {slot.terminal} set up near the end of its window")
            self.queue.pop(0)
            slot.channel = self.channel_of(slot.carrier)
            if lane.channel != slot.channel:
                if self.tick < lane.returned + DROP_AFTER_READ + KEEP_PAIRS + MARGIN:
                    raise Ambiguous(f"lane {lane.index} is chosen as it writes back its previous channel")
                slot.change = (lane.channel, lane.since, self.tick)
                lane.since = self.tick
            lane.channel = slot.channel
            slot.lane = lane.index
            self.pending = (slot, lane)

    def start(self, lane):
        """The shadow set enters the engine; a burst whose first samples are gone is cut at once."""
        slot = lane.shadow
        needed = slot.tick + slot.first
        oldest = max(self.tick - 511, lane.since + 1)
        if slot.length == 0 or needed < oldest - MARGIN:
            lane.shadow = None
            lane.holding.remove(slot)
            slot.absent = True
            slot.status = BROKEN
            slot.cut_tick = self.tick
            self.counters[CNT_BROKEN] += 1
            self.reports.append(slot)
            self.lane_event(lane, "release")
            return
        if needed < oldest + MARGIN:
            raise Ambiguous(f"the first samples of terminal {slot.terminal} leave the window as it starts")
        if self.tick - needed > MARGIN:
            raise Ambiguous(f"burst of terminal {slot.terminal} starts {self.tick - needed} samples late")
        lane.shadow = None
        slot.started = True
        slot.start_tick = self.tick
        lane.running.append(slot)
        self.counters[CNT_BURSTS] += 1
        self.lane_event(lane, "start")

    def read_entry(self, slot):
        """The table read, which holds the terminal from then on."""
        if self.table[slot.terminal] is None:
            raise Ambiguous(f"terminal {slot.terminal} was never seeded")
        slot.entry = self.table[slot.terminal]
        slot.first, slot.last, slot.pilot = self.span(slot)

    def fits(self, lane, slot):
        """The lane records the slot's channel and can read its first sample, or will."""
        if lane.channel != slot.channel:
            return False
        needed = slot.tick + slot.first
        oldest = max(self.tick - 511, lane.since + 1)
        if abs(needed - oldest) < MARGIN:
            raise Ambiguous(f"the first samples of terminal {slot.terminal} are at the edge of lane {lane.index}'s window")
        return needed >= oldest

    def in_time(self, lane, slot):
        """The slot's first read lies less than IN_TIME_LEAD pairs before the end of the lane's last burst."""
        if not lane.holding:
            return True
        ahead = lane.holding[-1]
        lead = ahead.tick + ahead.first + 1 + ahead.length - (slot.tick + slot.first)
        if abs(lead - IN_TIME_LEAD) < MARGIN:
            raise Ambiguous(f"the first read of terminal {slot.terminal} is near the start limit of lane {lane.index}")
        return lead < IN_TIME_LEAD

    def drop_lane(self, slot, lane):
        """A lane that changed channel for the slot returns when another lane fits and it does not,
        or when another lane fits and can start the burst in time."""
        if slot.change is None:
            return
        fitting = [other for other in self.lanes if other is not lane and self.fits(other, slot)]
        if not fitting:
            return
        if self.fits(lane, slot) and not any(self.in_time(other, slot) for other in fitting):
            return
        channel, since, tick = slot.change
        kept = self.tick + DROP_AFTER_READ - tick
        if self.tick > tick and kept < KEEP_PAIRS + MARGIN:
            raise Ambiguous(f"lane {lane.index} returns with about {kept} pairs of its previous channel kept")
        lane.channel = channel
        lane.since = since if kept < KEEP_PAIRS else max(since, self.tick + DROP_AFTER_READ - KEEP_PAIRS)
        lane.returned = self.tick
        slot.change = None

    def offer_lane(self, slot, chosen):
        """The chosen lane if it fits, else the lowest lane that fits once it can take a burst."""
        if self.fits(chosen, slot):
            return chosen
        fitting = [lane for lane in self.lanes if self.fits(lane, slot)]
        if not fitting:
            return chosen
        target = next((lane for lane in fitting if lane_takes(lane.state())[0]), None)
        if target is None:
            return None
        for lane in fitting[:fitting.index(target)]:
            variants = (lane.earlier_state(self.tick - MARGIN), lane.later_state(self.tick + MARGIN))
            if any(lane_takes(state)[0] for state in variants):
                raise Ambiguous(f"lanes {lane.index} and {target.index} race for the slot of terminal {slot.terminal}")
        slot.lane = target.index
        return target

    def setup(self, slot, lane):
        if lane.channel != slot.channel:
            lane.channel = slot.channel
            lane.since = self.tick
        slot.setup_tick = self.tick
        lane.shadow = slot
        lane.holding.append(slot)
        self.slots.append(slot)

    def span(self, slot):
        """Ticks from the slot's start to its first and last input samples and its last pilot sample."""
        if slot.length == 0:
            return 0, 0, 0
        if self.datapath is None:
            registers = self.registers
            pilot = registers[PILOT_OFFSET] + (registers[PILOT_COUNT] - 1) * registers[PILOT_SPACING] + 15
            return 0, slot.length + 2, min(pilot, slot.length)
        return self.datapath.span(slot, self.registers)

    def miss(self, slot):
        slot.status = MISSED
        slot.lane = NO_LANE
        self.counters[CNT_MISSED] += 1
        self.slots.append(slot)
        self.reports.append(slot)

    # ------------------------------------------------------------------
    # Burst outcome
    # ------------------------------------------------------------------
    def estimate(self, slot):
        """The estimate after the last pilot block, and the write-back or its absence."""
        if self.datapath is None:
            slot.residual = None
            above, clamped, corrected = True, False, slot.entry
        else:
            result = self.datapath.estimate(slot, self.history[slot.channel], self.registers)
            slot.residual = (result["df"], result["dr"])
            above = result["magnitude"] >= self.registers[MAG_THRESHOLD]
            clamped = result["clamped"]
            corrected = result["entry"]
        if not above:
            slot.status = EMPTY
            self.counters[CNT_EMPTY] += 1
        elif slot.cancelled:
            slot.status = CANCELLED
            self.counters[CNT_CANCELLED] += 1
        else:
            slot.status = WRITTEN_CLAMPED if clamped else WRITTEN
            slot.written = corrected
            self.table[slot.terminal] = corrected
            self.counters[CNT_WRITTEN] += 1
            slot.released = self.tick
        self.reports.append(slot)

    def outputs(self, slot):
        slot.done = True
        if self.datapath is not None:
            slot.beats = self.datapath.beats(slot, self.history[slot.channel], self.registers)
