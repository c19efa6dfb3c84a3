#!/usr/bin/env python3
"""Reference model of tre_engine, bit-exact per the tre_engine interface."""

import argparse
import copy
import os
import sys

MASK20 = (1 << 20) - 1
MASK32 = (1 << 32) - 1
HALF20 = 1 << 19
HALF32 = 1 << 31

OPEN, RECOVERY, CWR = 0, 1, 2

CA_TABLE = (16, 13, 11, 9)
TICKS_PER_CYCLE = 16


class Config:
    def __init__(self, mss=1448, init_cwnd=14480, init_ssthresh=0xFFFFF,
                 rtt_shift=10, slot_shift=8):
        self.mss = min(max(mss, 64), 16383)
        self.init_cwnd = init_cwnd & MASK20
        self.init_ssthresh = init_ssthresh & MASK20
        self.rtt_shift = rtt_shift & 15
        self.slot_shift = min(slot_shift & 31, 20)

    def mss_times(self, k):
        return k * self.mss

    @property
    def mss_square(self):
        return self.mss * self.mss


# arithmetic

def leading_one(value):
    return value.bit_length() - 1 if value > 0 else 0


def ca_increment(cwnd, cfg):
    e = leading_one(cwnd)
    f2 = (cwnd >> (e - 2)) & 3 if e >= 2 else 0
    return max(1, ((cfg.mss_square >> e) * CA_TABLE[f2]) >> 4)


def pacing_reciprocal(f6):
    return (1 << 21) // (64 + f6)


def pacing_interval(srtt, cwnd, segments, cfg):
    e = leading_one(cwnd)
    f6 = ((cwnd << 6) >> e) & 63
    p1 = srtt * pacing_reciprocal(f6)
    m1 = p1 >> 16
    p2 = m1 * segments * cfg.mss
    shift = cfg.rtt_shift + 1 - e
    if shift >= 0:
        return min(p2 << shift, MASK32)
    return p2 >> -shift


def saturate20(value):
    return min(value, MASK20)


def seq_ahead_or_equal(x, y):
    return ((x - y) & MASK20) < HALF20


def time_behind(x, now):
    return ((x - now) & MASK32) >= HALF32


def rtt_update(srtt, rttvar, now, echo, cfg):
    sample = (now - echo) & MASK32
    if sample >= HALF32:
        return srtt, rttvar
    r = min(sample >> cfg.rtt_shift, 65535)
    if srtt == 0:
        return max(r, 1), r >> 1
    d = r - srtt
    rttvar = rttvar - (rttvar >> 2) + (abs(d) >> 2)
    srtt = srtt + (d >> 3)
    return min(max(srtt, 1), 65535), min(max(rttvar, 0), 65535)


def slot_width_bits(cfg):
    return 32 - cfg.slot_shift


def slot_diff(a, b, cfg):
    bits = slot_width_bits(cfg)
    diff = (a - b) & ((1 << bits) - 1)
    if diff >= 1 << (bits - 1):
        diff -= 1 << bits
    return diff


# per-flow state

class Flow:
    def __init__(self):
        self.open = False
        self.new = False
        self.pending = False
        self.gsize = 0
        self.retx = False
        self.due = False
        self.queued = False
        self.dead = False
        self.stale = False
        self.age = 0
        self.regrant = False
        self.regrant_edge = 0
        self.spare = 0
        self.mark = False
        self.cwnd = 0
        self.ssthresh = 0
        self.send_end = 0
        self.phase = OPEN
        self.dupcnt = 0
        self.srtt = 0
        self.rttvar = 0
        self.ns = 0

    def arithmetic_state(self):
        return (self.open, self.new, self.pending, self.gsize, self.retx,
                self.stale, self.spare, self.cwnd, self.ssthresh, self.send_end,
                self.phase, self.dupcnt, self.srtt, self.rttvar, self.ns)


class Grant:
    def __init__(self, flow, segments, retx, slot, due_now):
        self.flow = flow
        self.segments = segments
        self.retx = retx
        self.slot = slot
        self.due_now = due_now


def next_send_valid_open(fs, now):
    return not fs.stale and fs.age < 2 and not time_behind(fs.ns, now)


def next_send_slot(fs, now, cfg):
    n = now >> cfg.slot_shift
    s = fs.ns & 0xFFF
    ahead = (s - n) & 0xFFF
    if not fs.stale and fs.age < 2 and ahead < 2048:
        return (n + ahead) & ((1 << slot_width_bits(cfg)) - 1)
    return n


def room_segments(fs, flight, cfg):
    """Whole segments of room, up to eight (n of step 5)."""
    room = max(fs.cwnd - flight, 0)
    return min(8, room // cfg.mss)


def grant_step(fs, flow, flight, retx_request, old_phase, now, cfg, counters, is_pass=False):
    """Step 5 to 6 for an ack or a regrant pass; returns the grant or None.

    A retransmit mark on a waiting grant is left in fs.mark, because where
    it lands depends on the release (see Engine.grants and Engine.marks)."""
    if not fs.open:
        return None
    m = cfg.mss
    if is_pass:
        if fs.pending or fs.spare == 0:
            return None
        segments = fs.spare
        fs.spare = 0
        retx_request = False
    else:
        if retx_request:
            counters["retx"] += 1
        n = room_segments(fs, flight, cfg)
        if fs.pending:
            if retx_request:
                fs.mark = True
            fs.spare = min(4, max(0, n - fs.gsize))
            return None
        segments = min(4, n)
        fs.spare = n - segments
        if segments == 0 and not retx_request:
            return None
    counters["grants"] += 1
    fs.pending = True
    fs.gsize = segments
    fs.retx = retx_request
    fs.send_end = (fs.send_end + segments * m) & MASK20
    if segments == 0:
        return Grant(flow, 0, True, 0, True)
    interval = pacing_interval(fs.srtt, fs.cwnd, segments, cfg)
    w = cfg.slot_shift
    slot_mask = (1 << slot_width_bits(cfg)) - 1
    if fs.phase == OPEN:
        if old_phase == OPEN and next_send_valid_open(fs, now):
            t = fs.ns
        else:
            t = now
        fs.ns = (t + interval) & MASK32
        fs.age = 0
        fs.stale = False
        slot = t >> w
    else:
        slot = next_send_slot(fs, now, cfg)
        interval_slots = min((interval + (1 << w) - 1) >> w, 2047)
        fs.ns = (fs.ns & ~0xFFF & MASK32) | ((slot + interval_slots) & 0xFFF)
        fs.age = 0
        fs.stale = False
        slot &= slot_mask
    return Grant(flow, segments, retx_request, slot, False)


def ack_step(fs, flow, a, dup, ece, echo, now, init, cfg, counters):
    """Steps 1 to 6 for one ack of an open flow, applied at its grant step."""
    m = cfg.mss
    if init:
        pend = fs.gsize * m if fs.pending else 0
        fs.cwnd = cfg.init_cwnd
        fs.ssthresh = cfg.init_ssthresh
        fs.send_end = (a + pend) & MASK20
        fs.phase = OPEN
        fs.dupcnt = 0
        fs.srtt = 0
        fs.rttvar = 0
        fs.ns = now
        fs.age = 0
        fs.stale = True

    pend = fs.gsize * m if fs.pending else 0
    rel = (fs.send_end - pend) & MASK20
    flight = (rel - a) & MASK20
    if flight >= HALF20:
        flight = 0

    # window rules
    old_phase = fs.phase
    retx_request = False
    entered = False
    recover = fs.ns >> 12
    if fs.phase in (OPEN, CWR) and dup:
        fs.dupcnt = min(fs.dupcnt + 1, 3)
        if fs.dupcnt == 3:
            fs.ssthresh = max(flight >> 1, cfg.mss_times(2))
            fs.cwnd = saturate20(fs.ssthresh + cfg.mss_times(3))
            recover = fs.send_end
            fs.phase = RECOVERY
            retx_request = True
            entered = True
    elif fs.phase == OPEN:
        fs.dupcnt = 0
        if ece:
            fs.ssthresh = max(flight >> 1, cfg.mss_times(2))
            fs.cwnd = fs.ssthresh
            recover = fs.send_end
            fs.phase = CWR
            entered = True
        elif fs.cwnd < fs.ssthresh:
            fs.cwnd = saturate20(fs.cwnd + m)
        else:
            fs.cwnd = saturate20(fs.cwnd + ca_increment(fs.cwnd, cfg))
    elif fs.phase == RECOVERY:
        if dup:
            fs.cwnd = saturate20(fs.cwnd + m)
        elif seq_ahead_or_equal(a, recover):
            fs.cwnd = fs.ssthresh
            fs.dupcnt = 0
            fs.phase = OPEN
            fs.stale = True
        else:
            fs.cwnd = saturate20(flight + m)
            retx_request = True
    else:
        fs.dupcnt = 0
        if seq_ahead_or_equal(a, recover):
            fs.phase = OPEN
            fs.stale = True

    # RTT
    if not dup:
        fs.srtt, fs.rttvar = rtt_update(fs.srtt, fs.rttvar, now, echo, cfg)

    # recover point and next send slot on entry
    if entered:
        if old_phase == OPEN:
            t0 = fs.ns if next_send_valid_open(fs, now) else now
            fs.ns = ((recover & MASK20) << 12) | ((t0 >> cfg.slot_shift) & 0xFFF)
            fs.age = 0
            fs.stale = False
        else:
            fs.ns = ((recover & MASK20) << 12) | (fs.ns & 0xFFF)

    return grant_step(fs, flow, flight, retx_request, old_phase, now, cfg, counters)


# lanes and engine

class Timing:
    """Latencies that the interface leaves open, in clk edges."""

    def __init__(self, regrant=1, calendar=0):
        self.regrant = regrant
        self.calendar = calendar

    def __repr__(self):
        return "Timing(regrant=%d, calendar=%d)" % (self.regrant, self.calendar)


COMMAND_DELAY = 3
RELEASES = ("1.0", "1.1")
OPEN_BUSY_FIRST = 14
OPEN_BUSY_LAST = 4


class Lane:
    def __init__(self, index):
        self.index = index
        self.flows = [Flow() for _ in range(256)]
        self.slots = [[] for _ in range(128)]
        self.counts = [0] * 128
        self.drain = 0
        self.drain_start = 0
        self.drain_edge = 0
        self.due_pointer = 0
        self.prefer_calendar = False
        self.head = None
        self.events = []
        self.counters = {"accepted": 0, "dropped": 0, "grants": 0,
                         "clamps": 0, "back_spills": 0, "retx": 0}

    def calendar_entries(self):
        return sum(len(slot) for slot in self.slots)

    def busy(self, index, edge):
        """An entry of the flow taken at an edge from edge - 14 to edge - 4 passed lookup."""
        for event in self.events:
            if event["index"] == index and event.get("valid"):
                if edge - OPEN_BUSY_FIRST <= event["accept"] <= edge - OPEN_BUSY_LAST:
                    return True
        return False


class Engine:
    """Edge-by-edge model; step() computes the state after one clk edge."""

    def __init__(self, cfg=None, timing=None, lanes=2, release="1.1"):
        if release not in RELEASES:
            raise ValueError("unknown release %r" % (release,))
        self.cfg = cfg or Config()
        self.timing = timing or Timing()
        self.release = release
        self.lanes = [Lane(i) for i in range(lanes)]
        self.edge = 0
        self.sequence = 0
        self.tie_to_lane1 = False
        self.commands = []
        self.released = []
        self.command_errors = 0
        self.releases = 0
        self.stimulus = {}
        self.slot_shift_writes = {}
        self.slot_shift_seen = self.cfg.slot_shift

    @staticmethod
    def timebase(edge):
        return (edge * TICKS_PER_CYCLE) & MASK32

    def lane_time(self, edge):
        """The lane's time in the cycle that ends at `edge`: tb(edge - 2)."""
        return self.timebase(edge - 2)

    def slot_of(self, time):
        return time >> self.cfg.slot_shift

    # stimulus

    def add_ack(self, edge, word):
        self.stimulus.setdefault(edge, []).append(("ack", word))

    def add_command(self, edge, word):
        self.stimulus.setdefault(edge, []).append(("command", word))

    def add_slot_shift_write(self, edge, value):
        """A ring write of slot_shift; the register has its new value after `edge`."""
        self.slot_shift_writes[edge] = min(value & 31, 20)

    # one clock edge

    def step(self):
        j = self.edge

        # decisions of the cycle that ends at edge j, on the state after j - 1
        taken = self.merge(j)
        picks = [self.select_pop(lane, j, lane.index in taken) for lane in self.lanes]
        for lane in self.lanes:
            for event in lane.events:
                if event["accept"] + 11 == j and event.get("grant") is not None and event["valid"]:
                    self.schedule(lane, event["grant"], event)
        drains = [self.next_drain(lane, j) for lane in self.lanes]

        # port transfers at edge j
        accepted = set()
        for kind, word in self.stimulus.pop(j, []):
            if kind == "ack":
                lane = self.lanes[(word >> 8) & 1] if len(self.lanes) > 1 else self.lanes[0]
                lane.counters["accepted"] += 1
                lane.events.append({"kind": "ack", "accept": j, "word": word,
                                    "index": word & 0xFF, "flow": word & 0x1FF,
                                    "now": self.timebase(j - 2), "valid": False})
                accepted.add(lane.index)
            else:
                self.commands.append({"accept": j, "word": word})

        for lane in self.lanes:
            self.lookups(lane, j)
        effective = self.due_commands(j)
        closing = {(flow >> 8, flow & 0xFF) for opcode, flow in effective if opcode == 2}
        for lane in self.lanes:
            self.grants(lane, j, closing)
        popped = set()
        for lane, pick in zip(self.lanes, picks):
            flow = self.apply_pop(lane, pick, j, taken)
            if flow is not None:
                popped.add((lane.index, flow))
        self.run_commands(effective, j)
        for lane in self.lanes:
            self.marks(lane, j, closing, popped)
        for lane, drain in zip(self.lanes, drains):
            if drain != lane.drain:
                lane.drain_edge = j
            lane.drain = drain
            lane.drain_start = (drain << self.cfg.slot_shift) & MASK32
            if (self.lane_time(j) >> 30) & 1 != (self.lane_time(j - 1) >> 30) & 1:
                for fs in lane.flows:
                    fs.age = min(fs.age + 1, 3)
        for lane in self.lanes:
            if lane.index not in accepted:
                self.offer_regrant(lane, j)
            lane.events = [e for e in lane.events if e["accept"] + OPEN_BUSY_FIRST >= j]
        self.slot_shift_seen = self.cfg.slot_shift
        if j in self.slot_shift_writes:
            self.cfg.slot_shift = self.slot_shift_writes.pop(j)
        self.edge += 1

    def next_drain(self, lane, j):
        target = self.slot_of(self.lane_time(j)) & ((1 << slot_width_bits(self.cfg)) - 1)
        inserting = any(e["accept"] + 11 == j and e.get("inserted") for e in lane.events)
        if not any(lane.counts) and not inserting:
            return target
        # In the cycle after a width change D keeps its place in the calendar
        # and takes the slot at or behind now's slot with that place.
        if self.cfg.slot_shift != self.slot_shift_seen:
            return (target - ((target - lane.drain) % 128)) & ((1 << slot_width_bits(self.cfg)) - 1)
        if not lane.slots[lane.drain % 128] and slot_diff(target, lane.drain, self.cfg) > 0:
            lane.counts[lane.drain % 128] = 0
            return (lane.drain + 1) & ((1 << slot_width_bits(self.cfg)) - 1)
        return lane.drain

    def select_pop(self, lane, j, head_taken):
        if lane.head is not None and not head_taken:
            return None
        due = [i for i in range(256) if lane.flows[i].due]
        drain_slot = lane.slots[lane.drain % 128]
        calendar_ready = bool(drain_slot) and j >= lane.drain_edge + 1 + self.timing.calendar
        if not due and not calendar_ready:
            return None
        if calendar_ready and (not due or lane.prefer_calendar):
            return ("calendar", drain_slot[0])
        pick = min(due, key=lambda i: (i - lane.due_pointer) % 256)
        return ("due", pick)

    def apply_pop(self, lane, pick, j, taken):
        if lane.index in taken:
            lane.head = None
        if pick is None:
            return None
        kind, index = pick
        fs = lane.flows[index]
        lane.prefer_calendar = kind == "due"
        if kind == "due":
            lane.due_pointer = (index + 1) % 256
            fs.due = False
        else:
            lane.slots[lane.drain % 128].pop(0)
            if fs.dead:
                fs.dead = False
                return None
            fs.queued = False
        flow = (lane.index << 8) | index
        lane.head = {"flow": flow, "segments": fs.gsize, "retx": fs.retx,
                     "lane": lane.index,
                     "slot_time": lane.drain_start,
                     "stamp": self.lane_time(j), "pop": j}
        fs.pending = False
        fs.retx = False
        fs.regrant = True
        fs.regrant_edge = j
        return index

    def merge(self, j):
        """The merge's pick in the cycle that ends at edge j; returns the lanes taken."""
        heads = [lane for lane in self.lanes if lane.head is not None]
        if not heads:
            return set()
        if len(heads) == 2:
            a, b = heads[0].head["slot_time"], heads[1].head["slot_time"]
            diff = (a - b) & MASK32
            if diff == 0:
                chosen = heads[1] if self.tie_to_lane1 else heads[0]
                self.tie_to_lane1 = not self.tie_to_lane1
            elif diff >= HALF32:
                chosen = heads[0]
            else:
                chosen = heads[1]
        else:
            chosen = heads[0]
        descriptor = dict(chosen.head)
        descriptor["sequence"] = self.sequence
        descriptor["capture"] = j + 3
        self.sequence = (self.sequence + 1) & 0xFFFF
        self.releases += 1
        self.released.append(descriptor)
        return {chosen.index}

    def offer_regrant(self, lane, j):
        """The pass offered for the ack slot of edge j, if any."""
        looked = {e["index"] for e in lane.events if e["accept"] == j - 1}
        for index in range(256):
            fs = lane.flows[index]
            if fs.regrant and index not in looked and j >= fs.regrant_edge + self.timing.regrant:
                lane.events.append({"kind": "regrant", "accept": j, "index": index,
                                    "flow": (lane.index << 8) | index,
                                    "now": self.timebase(j - 2), "valid": False})
                return

    def lookups(self, lane, j):
        for event in lane.events:
            if event["accept"] + 1 != j:
                continue
            fs = lane.flows[event["index"]]
            if event["kind"] == "ack":
                word = event["word"]
                if ((word >> 8) & 1) != lane.index or not fs.open:
                    lane.counters["dropped"] += 1
                    continue
                event["valid"] = True
                event["init"] = fs.new
                fs.new = False
                fs.regrant = False
            elif fs.regrant:
                fs.regrant = False
                event["valid"] = fs.open and not fs.new

    def grants(self, lane, j, closing):
        for event in lane.events:
            if event["accept"] + 4 != j or not event["valid"]:
                continue
            fs = lane.flows[event["index"]]
            if (lane.index, event["index"]) in closing:
                continue
            fs.mark = False
            if event["kind"] == "ack":
                word = event["word"]
                a = (word >> 32) & MASK20
                event["grant"] = ack_step(
                    fs, event["flow"], a, (word >> 10) & 1, (word >> 9) & 1,
                    (word >> 64) & MASK32, event["now"], event["init"], self.cfg, lane.counters)
            else:
                event["grant"] = grant_step(fs, event["flow"], 0, False, fs.phase,
                                            event["now"], self.cfg, lane.counters, is_pass=True)
            # In release 1.1 the mark reaches every pop from this edge on,
            # that is, every pop that the grant step did not see.
            if self.release == "1.1" and fs.mark:
                fs.retx = True
            event["mark"] = fs.mark
            fs.mark = False

    def marks(self, lane, j, closing, popped):
        """Release 1.0: retransmit marks land at edge k + 6, and a pop at that edge takes the
        mark along, so a grant popped at k + 4 or k + 5 leaves without it."""
        if self.release != "1.0":
            return
        for event in lane.events:
            if event["accept"] + 6 == j and event.get("mark"):
                key = (lane.index, event["index"])
                if key in popped:
                    lane.head["retx"] = True
                elif key not in closing:
                    lane.flows[event["index"]].retx = True

    def schedule(self, lane, grant, event=None):
        fs = lane.flows[grant.flow & 0xFF]
        if not fs.open:
            return
        cfg = self.cfg
        if grant.due_now or fs.dead or slot_diff(grant.slot, lane.drain, cfg) <= 0:
            fs.due = True
            return
        d = slot_diff(grant.slot, lane.drain, cfg)
        if d > 127:
            d = 127
            lane.counters["clamps"] += 1
        target = None
        for offset in range(d, 128):
            if len(lane.slots[(lane.drain + offset) % 128]) < 6:
                target = offset
                break
        if target is None:
            for offset in range(d - 1, 0, -1):
                if len(lane.slots[(lane.drain + offset) % 128]) < 6:
                    target = offset
                    lane.counters["back_spills"] += 1
                    break
        lane.slots[(lane.drain + target) % 128].append(grant.flow & 0xFF)
        lane.counts[(lane.drain + target) % 128] += 1
        fs.queued = True
        if event is not None:
            event["inserted"] = True

    def due_commands(self, j):
        """Commands that take effect at edge j, as (opcode, flow); errors are counted here."""
        effective = []
        waiting = []
        for command in self.commands:
            if j < command["accept"] + COMMAND_DELAY:
                waiting.append(command)
                continue
            word = command["word"]
            flow = word & 0x1FF
            opcode = (word >> 12) & 3
            if (flow >> 8) >= len(self.lanes) or opcode not in (1, 2):
                self.command_errors += 1
                continue
            lane = self.lanes[flow >> 8]
            fs = lane.flows[flow & 0xFF]
            if (opcode == 2) != fs.open:
                self.command_errors += 1
                continue
            if opcode == 1 and lane.busy(flow & 0xFF, j):
                waiting.append(command)
                continue
            effective.append((opcode, flow))
        self.commands = waiting
        return effective

    def run_commands(self, effective, j):
        for opcode, flow in effective:
            lane = self.lanes[flow >> 8]
            fs = lane.flows[flow & 0xFF]
            if opcode == 2:
                fs.open = fs.pending = fs.due = fs.new = fs.regrant = fs.retx = False
                if fs.queued:
                    fs.dead = True
                    fs.queued = False
                continue
            fs.open = fs.new = fs.pending = fs.due = True
            fs.gsize = 1
            fs.spare = 0
            fs.retx = fs.stale = fs.regrant = False

    # queries

    def quiet(self):
        if self.commands or any(edge >= self.edge for edge in self.stimulus):
            return False
        if any(edge >= self.edge for edge in self.slot_shift_writes):
            return False
        for lane in self.lanes:
            if lane.events or lane.head is not None or lane.calendar_entries():
                return False
            for fs in lane.flows:
                if fs.pending or fs.regrant or fs.due:
                    return False
        return True

    def run_until_quiet(self, limit):
        while self.edge < limit:
            self.step()
            if self.quiet():
                return True
        return False

    def flow_state(self, flow):
        return self.lanes[flow >> 8].flows[flow & 0xFF]


# words

def ack_word(flow, seq, echo, dup=False, ece=False):
    return (flow & 0x1FF) | (int(ece) << 9) | (int(dup) << 10) \
        | ((seq & MASK32) << 32) | ((echo & MASK32) << 64)


def command_word(flow, opcode):
    return (flow & 0x1FF) | ((opcode & 3) << 12)


def descriptor_low(descriptor):
    return (descriptor["flow"] | (descriptor["segments"] << 9) | (int(descriptor["retx"]) << 12)
            | (descriptor["lane"] << 13) | (descriptor["sequence"] << 16))


def descriptor_key(descriptor):
    return (descriptor["flow"], descriptor["segments"], descriptor["retx"],
            descriptor["slot_time"], descriptor["sequence"])


# vector generation

VARIANTS = [Timing(1, 0), Timing(32, 3), Timing(8, 1), Timing(17, 2), Timing(12, 5), Timing(29, 4),
            Timing(25, 0), Timing(4, 3)]

GAP = 64
MIN_SEPARATION = 4

FLOW_A = 0x005
FLOW_B = 0x10A
FLOW_C = 0x033
START = {FLOW_A: 0x10000, FLOW_B: 0xFFA00, FLOW_C: 0x54321}

# Receiver actions: ("open", flow), ("close", flow), ("ack", flow, segments, rtt_ticks),
# ("ack_all", flow, rtt_ticks), ("ece", flow, segments, rtt_ticks), ("dup", flow),
# ("hole", flow) marks the next unacknowledged segment as lost.
SCRIPT = [
    ("open", FLOW_A), ("open", FLOW_B), ("open", FLOW_C),
    # A: slow start
    ("ack", FLOW_A, 1, 15360), ("ack", FLOW_A, 4, 16400), ("ack", FLOW_A, 6, 17100),
    ("ack_all", FLOW_A, 15800),
    # B: ECN reduction, partial and full ack in CWR, then congestion avoidance
    ("ack", FLOW_B, 1, 20480), ("ack", FLOW_B, 3, 21000), ("ece", FLOW_B, 2, 22000),
    ("ack", FLOW_B, 2, 20900), ("ack_all", FLOW_B, 21500), ("ack", FLOW_B, 3, 20000),
    ("ack_all", FLOW_B, 19800), ("ack_all", FLOW_B, 20100),
    # C: loss, three duplicates, partial ack, full ack, congestion avoidance
    ("ack", FLOW_C, 1, 12288), ("ack", FLOW_C, 5, 13000), ("hole", FLOW_C),
    ("ack", FLOW_C, 2, 12800), ("dup", FLOW_C), ("dup", FLOW_C), ("dup", FLOW_C),
    ("dup", FLOW_C), ("partial", FLOW_C, 3, 14000), ("ack_all", FLOW_C, 13500),
    ("ack_all", FLOW_C, 12900), ("ack_all", FLOW_C, 13100),
    # A again: close and reopen, first ack of the new connection
    ("ack_all", FLOW_A, 16000), ("close", FLOW_A), ("open", FLOW_A),
    ("ack", FLOW_A, 1, 15000), ("ack_all", FLOW_A, 15500),
]


class Receiver:
    def __init__(self, start):
        self.start = start
        self.released = 0
        self.acked = 0
        self.hole = None
        self.retransmitted = False

    def observe(self, descriptor):
        self.released += descriptor["segments"]
        if descriptor["retx"]:
            self.retransmitted = True


def action_stimulus(action, receivers, cfg, t):
    """The command or ack word for one script action at time base value t."""
    kind, flow = action[0], action[1]
    now = (t - 2 * TICKS_PER_CYCLE) & MASK32
    if kind == "open":
        return "command", command_word(flow, 1)
    if kind == "close":
        return "command", command_word(flow, 2)
    rx = receivers[flow]
    m = cfg.mss
    if kind == "dup":
        return "ack", ack_word(flow, rx.start + rx.acked * m, now - 13000, dup=True)
    if kind == "ack_all":
        segments = rx.released - rx.acked
        rtt = action[2]
    else:
        segments = min(action[2], rx.released - rx.acked)
        rtt = action[3]
    return "ack", ack_word(flow, rx.start + (rx.acked + segments) * m, now - rtt,
                           ece=(kind == "ece"))


def advance_receiver(action, receivers):
    kind, flow = action[0], action[1]
    if kind in ("open", "close", "dup"):
        if kind == "open":
            receivers[flow] = Receiver(START[flow] + (0x2000 if receivers.get(flow) else 0))
        return
    rx = receivers[flow]
    if kind == "hole":
        rx.hole = rx.acked + 2
        return
    limit = rx.released
    if rx.hole is not None and not rx.retransmitted:
        limit = min(limit, rx.hole)
    if kind == "ack_all":
        rx.acked = limit
    else:
        rx.acked = min(rx.acked + action[2], limit)
    if kind == "partial":
        rx.hole = None


def generate(cfg, release="1.1"):
    engines = [Engine(copy.deepcopy(cfg), timing, release=release) for timing in VARIANTS]
    receivers = {}
    first_edge = 0x10000 // TICKS_PER_CYCLE
    for engine in engines:
        engine.edge = first_edge - 64
    stimulus = []
    seen = 0
    for action in SCRIPT:
        if action[0] == "hole":
            advance_receiver(action, receivers)
            continue
        start = max(engine.edge for engine in engines) + GAP
        for shift in range(0, 64):
            edge = start + shift
            t = Engine.timebase(edge)
            probe_receivers = copy.deepcopy(receivers)
            kind, word = stimulus_for(action, probe_receivers, cfg, t)
            trials = [copy.deepcopy(engine) for engine in engines]
            outcomes = []
            for trial in trials:
                while trial.edge < edge:
                    trial.step()
                if kind == "ack":
                    trial.add_ack(edge, word)
                else:
                    trial.add_command(edge, word)
                if not trial.run_until_quiet(edge + 20000):
                    raise RuntimeError("no quiet state after %r" % (action,))
                outcomes.append(trial)
            if consistent(outcomes, seen):
                break
        else:
            raise RuntimeError("no robust time found for %r" % (action,))
        engines = outcomes
        receivers = probe_receivers
        for descriptor in engines[0].released[seen:]:
            receivers[descriptor["flow"]].observe(descriptor)
        seen = len(engines[0].released)
        stimulus.append((kind, t, word, action))
    return stimulus, engines[0]


def stimulus_for(action, receivers, cfg, t):
    if action[0] == "partial":
        rx = receivers[action[1]]
        rx.hole = None
        kind, word = action_stimulus(("ack",) + action[1:], receivers, cfg, t)
        rx.acked = min(rx.acked + action[2], rx.released)
        return kind, word
    kind, word = action_stimulus(action, receivers, cfg, t)
    advance_receiver(action, receivers)
    return kind, word


def consistent(engines, seen):
    reference = engines[0]
    keys = [descriptor_key(d) for d in reference.released[seen:]]
    captures = [d["capture"] for d in reference.released[seen:]]
    for a, b in zip(captures, captures[1:]):
        if b - a < MIN_SEPARATION:
            return False
    for engine in engines[1:]:
        if [descriptor_key(d) for d in engine.released[seen:]] != keys:
            return False
        for lane_a, lane_b in zip(reference.lanes, engine.lanes):
            for fa, fb in zip(lane_a.flows, lane_b.flows):
                if fa.arithmetic_state() != fb.arithmetic_state():
                    return False
    return True


def write_vectors(directory, cfg, release="1.1"):
    stimulus, engine = generate(cfg, release)
    os.makedirs(directory, exist_ok=True)
    command = "python3 model/tre_model.py --vectors %s" % directory
    common = [
        "// Generated by model/tre_model.py (%s); do not edit." % command,
        "// Configuration: every register at its reset value (mss 1448, init_cwnd 14480,",
        "// init_ssthresh 0xFFFFF, rtt_shift 10, slot_shift 8).",
        "// Time base: timebase rises by 16 at every rising clk edge, a multiple of 16",
        "// starting at or below 0x1000; an ack's now is T - 32.",
    ]
    with open(os.path.join(directory, "model_acks.hex"), "w") as out:
        out.write("\n".join(common) + "\n")
        out.write("// One 136-bit word per transfer, in order: [135:128] kind (01 ack on port flow[8],\n")
        out.write("// 02 command, FF end), [127:96] T = timebase value sampled at the transfer edge,\n")
        out.write("// [95:0] ack word, or command word in [63:0]. Valid is high for that one edge.\n")
        out.write("// %d transfers\n" % len(stimulus))
        for kind, t, word, action in stimulus:
            code = 1 if kind == "ack" else 2
            out.write("%02x%08x%024x\n" % (code, t, word))
        out.write("ff%032x\n" % 0)
    with open(os.path.join(directory, "model_expected.hex"), "w") as out:
        out.write("\n".join(common) + "\n")
        out.write("// One 64-bit word per descriptor in release order: [63:32] rel_data[95:64]\n")
        out.write("// (slot time), [31:0] rel_data[31:0] (flow, segments, retransmit, lane,\n")
        out.write("// sequence). All ones ends the list. No other descriptor may appear.\n")
        out.write("// %d descriptors\n" % len(engine.released))
        for descriptor in engine.released:
            out.write("%08x%08x\n" % (descriptor["slot_time"], descriptor_low(descriptor)))
        out.write("ffffffffffffffff\n")
    return stimulus, engine


def print_trace(stimulus, engine):
    for kind, t, word, action in stimulus:
        print("T=%08x %-7s %s" % (t, kind, action))
    for d in engine.released:
        print("capture edge %6d  flow %03x segs %d retx %d seq %4d slot_time %08x stamp %08x" % (
            d["capture"], d["flow"], d["segments"], int(d["retx"]), d["sequence"],
            d["slot_time"], d["stamp"]))


# self-test

def hand_cases(cfg):
    """(name, value, expected) worked by hand from the interface."""
    cases = []
    cases.append(("R6[0]", pacing_reciprocal(0), 32768))
    cases.append(("R6[32]", pacing_reciprocal(32), 21845))
    cases.append(("R6[63]", pacing_reciprocal(63), 16513))
    cases.append(("inc(28960)", ca_increment(28960, cfg), 71))
    cases.append(("inc(14480)", ca_increment(14480, cfg), 143))
    cases.append(("interval srtt 15, cwnd 14480, 4 segs", pacing_interval(15, 14480, 4, cfg), 5792))
    cases.append(("interval srtt 15, cwnd 14480, 1 seg", pacing_interval(15, 14480, 1, cfg), 1448))
    cases.append(("first RTT sample", rtt_update(0, 0, 20000, 20000 - 15360, cfg), (15, 7)))
    cases.append(("RTT rise", rtt_update(15, 7, 30000, 30000 - 23 * 1024, cfg), (16, 8)))
    cases.append(("RTT fall", rtt_update(16, 8, 30000, 30000 - 7 * 1024 - 1000, cfg), (14, 8)))
    cases.append(("RTT echo ahead of now", rtt_update(16, 8, 100, 200, cfg), (16, 8)))

    counters = {"grants": 0, "retx": 0}

    # third duplicate: 10 segments in flight, retransmit-only grant
    fs = opened_flow(cfg, cwnd=14480, send_end=100 + 14480)
    for _ in range(2):
        ack_step(fs, 5, 100, 1, 0, 0, 50000, False, cfg, counters)
    grant = ack_step(fs, 5, 100, 1, 0, 0, 50000, False, cfg, counters)
    cases.append(("third dup window", (fs.phase, fs.ssthresh, fs.cwnd), (RECOVERY, 7240, 11584)))
    cases.append(("third dup grant", (grant.segments, grant.retx, grant.due_now), (0, True, True)))
    cases.append(("recover point", fs.ns >> 12, 100 + 14480))

    # partial ack after the retransmission is released: 5 segments left in flight
    fs.pending = False
    grant = ack_step(fs, 5, 100 + 5 * 1448, 0, 0, 0, 50000, False, cfg, counters)
    cases.append(("partial ack cwnd", fs.cwnd, 5 * 1448 + 1448))
    cases.append(("partial ack grant", (grant.segments, grant.retx), (1, True)))

    # full ack leaves recovery at ssthresh
    fs.pending = False
    grant = ack_step(fs, 5, 100 + 14480 + 1448, 0, 0, 0, 50000, False, cfg, counters)
    cases.append(("full ack", (fs.phase, fs.cwnd, grant.segments, grant.slot), (OPEN, 7240, 4, 50000 >> 8)))

    # ECN: 8 segments in flight
    fs = opened_flow(cfg, cwnd=20000, send_end=8 * 1448)
    ack_step(fs, 5, 0, 0, 1, 0, 50000, False, cfg, counters)
    cases.append(("ECN reduction", (fs.phase, fs.ssthresh, fs.cwnd), (CWR, 5792, 5792)))

    # slot-unit pacing in recovery: 5792 ticks round up to 23 slots of 256
    fs = opened_flow(cfg, cwnd=14480, send_end=0)
    fs.phase = RECOVERY
    fs.srtt = 15
    fs.stale = False
    fs.ns = (1000 << 12) | 0x105
    grant = grant_step(fs, 5, 0, False, RECOVERY, 0x100 << 8, cfg, counters)
    cases.append(("recovery slot grant", (grant.segments, grant.slot, fs.ns & 0xFFF), (4, 0x105, 0x11C)))

    # calendar clamp and due decision
    engine = Engine(copy.deepcopy(cfg))
    lane = engine.lanes[0]
    lane.drain = 1000
    lane.flows[7].open = True
    engine.schedule(lane, Grant(7, 2, False, 1200, False))
    cases.append(("horizon clamp", (lane.counters["clamps"], 7 in lane.slots[(1000 + 127) % 128]), (1, True)))
    lane.flows[8].open = True
    engine.schedule(lane, Grant(8, 2, False, 1000, False))
    cases.append(("due at drain slot", lane.flows[8].due, True))

    # backward spill: slots D+120 to D+127 full, grant aimed at D+125
    for offset in range(120, 128):
        lane.slots[(1000 + offset) % 128] = [200] * 6
    lane.flows[9].open = True
    engine.schedule(lane, Grant(9, 1, False, 1125, False))
    cases.append(("backward spill", (lane.counters["back_spills"], 9 in lane.slots[(1000 + 119) % 128]), (1, True)))

    # stretched acks: 64 segments in flight, one ack per 8 segments
    engine = Engine(copy.deepcopy(cfg))
    flow = 0x021
    engine.edge = 100
    engine.add_command(100, command_word(flow, 1))
    engine.run_until_quiet(1000)
    fs = engine.flow_state(flow)
    m = cfg.mss
    fs.new = False
    fs.cwnd = 64 * m
    fs.ssthresh = 64 * m
    fs.send_end = 64 * m
    fs.srtt = 0
    edge = engine.edge + 10
    engine.add_ack(edge, ack_word(flow, 8 * m, Engine.timebase(edge - 2)))
    engine.run_until_quiet(edge + 1000)
    segments = [d["segments"] for d in engine.released[1:]]
    cases.append(("stretched ack refills the window", segments, [4, 4]))

    # spare rule, cwnd 64 segments: n = min(8, whole segments of room)
    for flight, expected in ((50, (4, 4)), (57, (4, 3)), (61, (3, 0))):
        fs = opened_flow(cfg, cwnd=64 * m, send_end=flight * m)
        grant = grant_step(fs, 5, flight * m, False, OPEN, 50000, cfg, counters)
        cases.append(("ack grant and spare, %d in flight" % flight, (grant.segments, fs.spare), expected))
    fs = opened_flow(cfg, cwnd=64 * m, send_end=64 * m)
    grant = grant_step(fs, 5, 64 * m, True, OPEN, 50000, cfg, counters)
    cases.append(("retransmit-only grant leaves no spare", (grant.segments, grant.retx, fs.spare), (0, True, 0)))
    for flight, waiting, request, expected in ((58, 4, True, (2, True)), (61, 4, False, (0, False)),
                                               (0, 1, False, (4, False))):
        fs = opened_flow(cfg, cwnd=64 * m, send_end=(flight + waiting) * m)
        fs.pending = True
        fs.gsize = waiting
        grant = grant_step(fs, 5, flight * m, request, OPEN, 50000, cfg, counters)
        cases.append(("spare beyond a waiting grant of %d, %d in flight" % (waiting, flight),
                      (grant, fs.spare, fs.mark), (None,) + expected))

    # regrant pass grants spare and records none
    fs = opened_flow(cfg, cwnd=64 * m, send_end=10 * m)
    fs.spare = 3
    grant = grant_step(fs, 5, 0, False, OPEN, 50000, cfg, counters, is_pass=True)
    cases.append(("pass grants spare", (grant.segments, grant.retx, fs.spare, fs.send_end), (3, False, 0, 13 * m)))
    grant = grant_step(fs, 5, 0, False, OPEN, 50000, cfg, counters, is_pass=True)
    cases.append(("pass with a grant waiting", (grant, fs.spare), (None, 0)))
    fs.pending = False
    grant = grant_step(fs, 5, 0, False, OPEN, 50000, cfg, counters, is_pass=True)
    cases.append(("pass without spare", (grant, fs.send_end), (None, 13 * m)))

    # open one cycle before a slot boundary: due at c + 3, popped at c + 4,
    # slot_time from D_(c+3) = slot(tb(c + 1)), captured at c + 8
    engine = Engine(copy.deepcopy(cfg))
    c = 0x10AF0 // TICKS_PER_CYCLE
    engine.edge = c - 40
    engine.add_command(c, command_word(0x033, 1))
    engine.run_until_quiet(c + 100)
    d = engine.released[0]
    cases.append(("open before a slot boundary", (d["slot_time"], d["stamp"], d["capture"] - c),
                  (0x10B00, 0x10B10, 8)))

    # pop visibility: ack 1 grants 4 (spare 4), its grant is popped at k1 + 12.
    # Ack 2 at k1 + 9 sees that pop and grants 4 more; at k1 + 8 it does not,
    # records spare 4 against the waiting grant, and only the pass grants.
    for spacing, expected in ((9, [1, 4, 4, 4]), (8, [1, 4, 4])):
        engine = Engine(copy.deepcopy(cfg))
        flow = 0x044
        engine.edge = 100
        engine.add_command(100, command_word(flow, 1))
        engine.run_until_quiet(1000)
        first = engine.edge + 10
        for edge in (first, first + spacing):
            engine.add_ack(edge, ack_word(flow, 0, Engine.timebase(edge - 2)))
        engine.run_until_quiet(first + 1000)
        cases.append(("second ack %d edges after the first" % spacing,
                      [d["segments"] for d in engine.released], expected))

    # Retransmit mark against the pop. With an initial window of 3 segments
    # the first ack grants 4 (no spare), due at once and popped at k1 + 12.
    # Duplicates at k1 + 2 and k1 + 4 and the third at k = k1 + 12 - d enter
    # recovery with cwnd 5 segments and nothing in flight. For d >= 4 the
    # grant is still waiting at the grant step, which marks it and leaves
    # spare 1, so the pass after the release grants one segment. For d = 3
    # the step sees the release (4 in flight, room 1) and grants 1 segment
    # with the retransmit bit. Release 1.0 loses the mark for d = 4 and 5.
    small = copy.deepcopy(cfg)
    small.init_cwnd = 3 * cfg.mss
    for release in RELEASES:
        for d in (3, 4, 5, 6):
            if d == 3:
                expected = [(1, False), (4, False), (1, True)]
            elif release == "1.0" and d in (4, 5):
                expected = [(1, False), (4, False), (1, False)]
            else:
                expected = [(1, False), (4, True), (1, False)]
            engine = Engine(copy.deepcopy(small), release=release)
            flow = 0x155
            engine.edge = 100
            engine.add_command(100, command_word(flow, 1))
            engine.run_until_quiet(1000)
            first = engine.edge + 10
            k = first + 12 - d
            engine.add_ack(first, ack_word(flow, 0, Engine.timebase(first - 2)))
            for edge in (first + 2, first + 4, k):
                engine.add_ack(edge, ack_word(flow, 0, 0, dup=True))
            engine.run_until_quiet(first + 1000)
            cases.append(("release %s, pop at k + %d" % (release, d),
                          ([(x["segments"], x["retx"]) for x in engine.released],
                           engine.released[1]["pop"] - k, engine.lanes[1].counters["retx"]),
                          (expected, d, 1)))

    # Slot width change with grants queued. The write takes effect at edge w,
    # with D_w = slot(tb(w - 2)) in 8 bits and now = tb(w - 1) in the cycle
    # that ends at w + 1. Lane 0 holds flow 0x008 at D_w + 12 and flow 0x007
    # at D_w + 30, lane 1 flow 0x105 at D_w + 20. D keeps its place p = D_w
    # mod 128 and takes n - ((n - p) mod 128) for n = now >> W.
    #   8 to 10: tb(w - 2) = 0x0FF01000, D_w = 0xFF010 (p = 0x10),
    #   n = 0x0FF01010 >> 10 = 0x3FC04, D = 0x3FC04 - 116 = 0x3FB90, and the
    #   entries leave from 0x3FB9C, 0x3FBA4 and 0x3FBAE (<< 10).
    #   8 to 6: tb(w - 2) = 0xC0001000, D_w = 0xC00010 (p = 0x10),
    #   n = 0xC0001010 >> 6 = 0x3000040, D = 0x3000040 - 48 = 0x3000010, and
    #   the entries leave from 0x300001C, 0x3000024 and 0x300002E (<< 6).
    # 300 edges after w the calendar is empty and D = slot(tb(w + 298)):
    # 0x0FF022C0 >> 10 = 0x3FC08 and 0xC00022C0 >> 6 = 0x300008B. With no
    # entry the calendar follows now at once, 0x3FC04 at edge w + 1.
    for start, shift, drain, released, later in (
            (0x0FF01000, 10, 0x3FB90,
             [(0x008, 0x0FEE7000), (0x105, 0x0FEE9000), (0x007, 0x0FEEB800)], 0x3FC08),
            (0xC0001000, 6, 0x3000010,
             [(0x008, 0xC0000700), (0x105, 0xC0000900), (0x007, 0xC0000B80)], 0x300008B),
            (0x0FF01000, 10, 0x3FC04, [], 0x3FC08)):
        engine = Engine(copy.deepcopy(cfg))
        w = start // TICKS_PER_CYCLE + 2
        engine.edge = w - 40
        while engine.edge < w - 1:
            engine.step()
        if released:
            base = start >> 8
            for flow, distance in ((0x008, 12), (0x007, 30), (0x105, 20)):
                lane = engine.lanes[flow >> 8]
                fs = lane.flows[flow & 0xFF]
                fs.open = fs.pending = True
                fs.gsize = 4
                engine.schedule(lane, Grant(flow, 4, False, base + distance, False))
        engine.add_slot_shift_write(w, shift)
        while engine.edge <= w + 1:
            engine.step()
        drains = [lane.drain for lane in engine.lanes]
        while engine.edge <= w + 300:
            engine.step()
        cases.append(("slot width 8 to %d, %d queued" % (shift, len(released)),
                      (drains, [(d["flow"], d["slot_time"]) for d in engine.released],
                       [lane.drain for lane in engine.lanes]),
                      ([drain, drain], released, [later, later])))
    return cases


def opened_flow(cfg, cwnd, send_end):
    fs = Flow()
    fs.open = True
    fs.cwnd = cwnd
    fs.ssthresh = 0xFFFFF
    fs.send_end = send_end & MASK20
    fs.stale = True
    fs.srtt = 15
    return fs


def run_check(cfg, wrong=False):
    cases = hand_cases(cfg)
    if wrong:
        name, value, expected = cases[3]
        cases[3] = (name, value, expected + 1)
    failures = 0
    for name, value, expected in cases:
        if value != expected:
            failures += 1
            print("FAIL %s: model %r, expected %r" % (name, value, expected))
    print("%d of %d hand-worked cases pass" % (len(cases) - failures, len(cases)))
    return failures


def main():
    parser = argparse.ArgumentParser(description="tre_engine reference model")
    parser.add_argument("--check", action="store_true", help="run the hand-worked cases")
    parser.add_argument("--check-wrong", action="store_true",
                        help="run the cases with one expected value made wrong; passes only if the check fails")
    parser.add_argument("--vectors", metavar="DIR", help="write model_acks.hex and model_expected.hex")
    parser.add_argument("--trace", action="store_true", help="print the vectors' transfers and descriptors")
    parser.add_argument("--release", choices=RELEASES, default="1.1",
                        help="reach of a retransmit mark for --vectors and --trace (default 1.1)")
    args = parser.parse_args()
    cfg = Config()
    status = 0
    if args.check:
        status |= 1 if run_check(cfg) else 0
    if args.check_wrong:
        caught = run_check(cfg, wrong=True) == 1
        print("wrong expected value %s" % ("caught" if caught else "NOT caught"))
        status |= 0 if caught else 1
    if args.vectors:
        stimulus, engine = write_vectors(args.vectors, cfg, args.release)
        if args.trace:
            print_trace(stimulus, engine)
    elif args.trace:
        stimulus, engine = generate(cfg, args.release)
        print_trace(stimulus, engine)
    if not (args.check or args.check_wrong or args.vectors or args.trace):
        parser.print_help()
        status = 2
    return status


if __name__ == "__main__":
    sys.exit(main())
