import math
import re
from collections import deque

SEGMENT = 0
ORIGIN = 1
CONTROL = 2
RESERVED = 3

OP_CLEAR_FLAGS = 1
OP_LOAD_END = 2
OP_STOP = 3

IDLE = 0
LOADED = 1
ARMED = 2
RUNNING = 3

CHANNELS = 128
ENGINES = 64
FIFO_DEPTH = 4
ROW_QUEUE_DEPTH = 4
BUFFER_ENTRIES = 2048
# records held between the packet port and the record buffer: 16 in the packet
# input register and the CDC FIFO together, and one in the core side's head
# register (Focal-delay generator interface, Packet port)
FRONT_END_ENTRIES = 17
STROBE_GAP = 18
MASK32 = (1 << 32) - 1
MASK24 = (1 << 24) - 1


def read_lines(package_path):
    text = open(package_path).read()
    found = re.search(r"LINES\s*=\s*(\d+)\s*;", text)
    if not found:
        raise RuntimeError("LINES not found in " + package_path)
    return int(found.group(1))


# record encoding

def segment(channel, line, length, first, second):
    return ((SEGMENT << 62) | (channel << 55) | (line << 51) | (length << 40)
            | ((first & MASK24) << 16) | (second & 0xFFFF))


def origin(channel, line, delay):
    return (ORIGIN << 62) | (channel << 55) | (line << 51) | (delay & MASK32)


def control(opcode):
    return (CONTROL << 62) | (opcode << 56)


def reserved(payload=0):
    return (RESERVED << 62) | (payload & ((1 << 62) - 1))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def output_word(delay):
    return min((delay + (1 << 14)) >> 15, 0x1FFFF)


class Record:
    __slots__ = ("raw", "kind", "channel", "line", "length", "first", "second", "delay", "opcode",
                 "engine", "column", "row", "slot", "tag")

    def __init__(self, raw, tag=None):
        self.raw = raw
        self.tag = tag
        self.kind = raw >> 62
        self.channel = (raw >> 55) & 0x7F
        self.line = (raw >> 51) & 0xF
        self.length = (raw >> 40) & 0x7FF
        self.first = signed(raw >> 16, 24)
        self.second = signed(raw, 16)
        self.delay = raw & MASK32
        self.opcode = (raw >> 56) & 0x3F
        self.engine = self.channel // 2
        self.column = (self.channel // 8) % 8
        self.row = self.channel // 64
        self.slot = 2 * self.line + (self.channel % 2)

    def dropped(self, lines):
        if self.kind == RESERVED:
            return True
        if self.kind == CONTROL:
            return self.opcode not in (OP_CLEAR_FLAGS, OP_LOAD_END, OP_STOP)
        if self.line >= lines:
            return True
        return self.kind == SEGMENT and 1 <= self.length <= 63


class Stream:
    __slots__ = ("delay", "first", "second", "left", "state")

    def __init__(self):
        self.delay = 0
        self.first = 0
        self.second = 0
        self.left = 0
        self.state = IDLE


# latencies left to the implementation; every case must give the same words and flags
# under each of these settings
NOMINAL = {
    "cdc_cycles": 5,          # beat at a fabric edge to the first core edge the reader may take it
    "read_to_decode": 2,      # buffer write edge to the earliest decode edge
    "refill_bubble": 1,       # extra cycles behind a record that waited for row-queue room
    "room_same_edge": True,   # a slot freed by a dispatch at edge t takes a push at edge t
    "ready_lag": 2,
    "reset_in_cycles": 3,
    "fabric_ready_lag": 10,   # fabric cycles from both resets ending to pkt_ready high
    "stop_drain": 12,
    "stop_drain_alongside": False,   # drain counted from the stop edge, alongside a turn in progress
    "stop_return": 12,
    "running_lag": 2,
}

VARIANTS = [
    {},
    {"cdc_cycles": 8, "read_to_decode": 3},
    {"read_to_decode": 1, "refill_bubble": 0, "room_same_edge": True},
    {"read_to_decode": 4, "refill_bubble": 2, "room_same_edge": False},
    {"ready_lag": 4, "running_lag": 4},
    {"cdc_cycles": 4, "refill_bubble": 2, "stop_drain": 20, "stop_return": 20},
    {"cdc_cycles": 5, "read_to_decode": 4, "refill_bubble": 0, "room_same_edge": False, "fabric_ready_lag": 7,
     "stop_drain": 8, "stop_drain_alongside": True, "stop_return": 12},
    {"cdc_cycles": 6, "read_to_decode": 4, "refill_bubble": 0, "room_same_edge": False, "fabric_ready_lag": 8,
     "stop_drain": 8, "stop_drain_alongside": True, "stop_return": 12},
]


# cycle model of fdg_top at core_clk edges
class Chip:

    def __init__(self, lines, params=None, active_hold=None):
        self.lines = lines
        self.slots = 2 * lines
        self.active_hold = active_hold if active_hold is not None else self.slots + 40
        self.p = dict(NOMINAL)
        if params:
            self.p.update(params)
        self.log = []
        self.words = []
        self.accepted_edges = []
        self.underruns = []
        self.slack = []
        self.reset_state()

    def reset_state(self):
        self.streams = [[Stream() for _ in range(self.slots)] for _ in range(ENGINES)]
        self.fifo = [deque() for _ in range(ENGINES)]
        self.credit = [FIFO_DEPTH] * ENGINES
        self.returns = {}
        self.row_queue = [deque(), deque()]
        self.cdc = deque()
        self.buffer = deque()
        self.decode = None
        self.decode_entry = 0
        self.last_decode_exit = -10
        self.last_decode_stalled = False
        self.complete = False
        self.counting = False
        self.counts = [0] * ENGINES
        self.turn_kind = None
        self.turns = deque()
        self.turn_edge = -1000
        self.turn_end = -1000
        self.last_accept = None
        self.active = False
        self.low_count = 0
        self.stop_phase = 0
        self.stop_wait = 0
        self.underrun_flag = False
        self.error_flag = False
        self.ready_history = deque([False] * 8, maxlen=8)
        self.running_columns = [0] * 8
        self.running_history = deque([[0] * 8 for _ in range(32)], maxlen=32)
        self.in_reset = False
        self.ignore_until = -1

    # status as seen after an edge
    def status(self):
        lag = self.p["ready_lag"]
        return {
            "ready": self.ready_history[-lag] if lag <= len(self.ready_history) else False,
            "underrun": self.underrun_flag,
            "error": self.error_flag,
        }

    def note(self, t, text):
        self.log.append((t, text))

    # beats enter at the edge the reader may take them
    def beat(self, edge, raw, tag=None):
        self.cdc.append((edge, Record(raw, tag)))

    def core_reset(self, asserted, t):
        if asserted:
            self.reset_state()
            self.in_reset = True
        else:
            self.in_reset = False
            self.ignore_until = t + 3

    def fabric_reset_block(self):
        self.cdc.clear()

    # one rising core_clk edge; strobe_sampled means the strobe input register took a 1 at edge t-1
    def edge(self, t, strobe_sampled):
        if self.in_reset:
            return
        p = self.p

        for e in self.returns.pop(t, []):
            self.credit[e] += 1
            if self.counting and self.counts[e] > 0:
                self.counts[e] -= 1
        if self.counting and not any(self.counts):
            self.counting = False
            self.complete = True
            self.note(t, "load complete")

        self.visit(t)

        for row in (0, 1):
            queue = self.row_queue[row]
            if queue and queue[0][0] <= t - 1:
                record = queue[0][1]
                if self.credit[record.engine] > 0:
                    queue.popleft()
                    self.credit[record.engine] -= 1
                    self.fifo[record.engine].append([t + 2 + record.column, record, t])

        self.front_end(t)
        self.sequencer(t, strobe_sampled)

        columns = [0] * 8
        for e in range(ENGINES):
            if self.running_columns_engine(e):
                columns[(e // 4) % 8] = 1
        self.running_history.append(columns)
        ready = (self.complete and not (self.turn_kind == "load" and self.turn_end > t)
                 and not self.active and self.stop_phase == 0)
        self.ready_history.append(ready)

    def running_columns_engine(self, e):
        for stream in self.streams[e]:
            if stream.state == RUNNING:
                return True
        return False

    def running_at_top(self):
        lag = self.p["running_lag"]
        seen = False
        for column in range(8):
            index = -(column + lag)
            if -index <= len(self.running_history) and self.running_history[index][column]:
                seen = True
        return seen

    def visit(self, t):
        while self.turns and t - self.turns[0][1] - 3 >= self.slots:
            self.turns.popleft()
        if not self.turns:
            return
        kind, edge, strobe = self.turns[0]
        slot = t - edge - 3
        if slot < 0:
            return
        if kind == "stop":
            if slot == 0:
                for e in range(ENGINES):
                    for stream in self.streams[e]:
                        stream.state = IDLE
                    self.fifo[e].clear()
            return
        for e in range(ENGINES):
            stream = self.streams[e][slot]
            fifo = self.fifo[e]
            head = fifo[0] if fifo and fifo[0][0] <= t - 1 else None
            record = head[1] if head else None
            named = record is not None and record.slot == slot
            popped = False
            if kind == "load":
                if stream.state == IDLE and named and record.kind == ORIGIN:
                    stream.delay = record.delay
                    stream.state = LOADED
                    popped = True
                elif stream.state == LOADED and named and record.kind == SEGMENT:
                    if record.length == 0:
                        stream.state = IDLE
                    else:
                        stream.first = record.first
                        stream.second = record.second
                        stream.left = record.length
                        stream.state = ARMED
                    popped = True
            elif stream.state in (ARMED, RUNNING):
                channel = 8 * (e // 4) + 2 * (e % 4) + (slot % 2)
                self.words[strobe][channel][slot // 2] = output_word(stream.delay)
                stream.delay = (stream.delay + stream.first) & MASK32
                stream.first = signed(stream.first + stream.second, 24)
                stream.state = RUNNING
                if stream.left > 1:
                    stream.left -= 1
                elif named and record.kind == SEGMENT:
                    self.slack.append((t - head[0], record.tag))
                    if record.length == 0:
                        stream.state = IDLE
                    else:
                        stream.first = record.first
                        stream.second = record.second
                        stream.left = record.length
                    popped = True
                else:
                    stream.left = 0
                    self.underrun_flag = True
                    self.underruns.append((strobe, e, slot, t))
            if popped:
                fifo.popleft()
                column = (e // 4) % 8
                self.returns.setdefault(t + column + 2, []).append(e)

    def front_end(self, t):
        p = self.p

        # stop runs its sequence, the reader waits
        if self.stop_phase:
            self.stop_step(t)

        # cdc reader
        if self.stop_phase == 0 and self.cdc and self.cdc[0][0] <= t:
            record = self.cdc[0][1]
            if record.kind == CONTROL and record.opcode == OP_STOP:
                self.cdc.popleft()
                self.start_stop(t)
            elif len(self.buffer) < BUFFER_ENTRIES:
                self.cdc.popleft()
                self.buffer.append((t, record))

        # decode stage
        if self.decode is not None:
            record = self.decode
            if record.kind in (SEGMENT, ORIGIN):
                queue = self.row_queue[record.row]
                room = len(queue) < ROW_QUEUE_DEPTH
                if room:
                    queue.append((t, record))
                    self.finish_decode(t)
            elif record.opcode == OP_LOAD_END:
                if (not self.row_queue[0] and not self.row_queue[1]
                        and not self.complete and not self.counting):
                    self.counts = [FIFO_DEPTH - c for c in self.credit]
                    if any(self.counts):
                        self.counting = True
                    else:
                        self.complete = True
                    self.note(t, "load end taken")
                    self.finish_decode(t)

        if self.decode is None and self.buffer:
            written, record = self.buffer[0]
            earliest = max(written + p["read_to_decode"], self.last_decode_exit + 1)
            if self.last_decode_stalled:
                earliest = max(earliest, self.last_decode_exit + 1 + p["refill_bubble"])
            if t >= earliest:
                self.buffer.popleft()
                self.decode_entry = t
                if record.dropped(self.lines):
                    self.error_flag = True
                    self.note(t, "dropped %016x" % record.raw)
                    self.last_decode_exit = t
                    self.last_decode_stalled = False
                elif record.kind == CONTROL and record.opcode == OP_CLEAR_FLAGS:
                    self.underrun_flag = False
                    self.error_flag = False
                    self.last_decode_exit = t
                    self.last_decode_stalled = False
                else:
                    self.decode = record
                    # a push into a row queue at the same edge needs room now
                    if record.kind in (SEGMENT, ORIGIN):
                        queue = self.row_queue[record.row]
                        if len(queue) < ROW_QUEUE_DEPTH:
                            queue.append((t, record))
                            self.decode = None
                            self.last_decode_exit = t
                            self.last_decode_stalled = False

    def finish_decode(self, t):
        self.decode = None
        self.last_decode_exit = t
        self.last_decode_stalled = True

    def start_stop(self, t):
        self.note(t, "stop taken")
        self.buffer.clear()
        self.decode = None
        self.row_queue[0].clear()
        self.row_queue[1].clear()
        self.stop_phase = 1
        self.stop_wait = t + self.p["stop_drain"]

    def stop_step(self, t):
        p = self.p
        if self.stop_phase == 1:
            if p["stop_drain_alongside"]:
                if self.turn_end <= t and t >= self.stop_wait:
                    self.stop_phase = 2
            elif self.turn_end <= t:
                self.stop_phase = 2
                self.stop_wait = t + p["stop_drain"]
        if self.stop_phase == 2:
            if t >= self.stop_wait:
                self.turn_kind = "stop"
                self.turn_edge = t
                self.turns.append(("stop", t, None))
                self.turn_end = t + self.slots
                self.stop_phase = 3
                self.stop_wait = self.turn_end + p["stop_return"]
        elif self.stop_phase == 3:
            if t >= self.stop_wait:
                self.credit = [FIFO_DEPTH] * ENGINES
                self.returns = {}
                self.complete = False
                self.counting = False
                self.counts = [0] * ENGINES
                self.active = False
                self.stop_phase = 0
                self.note(t, "stop done")

    def sequencer(self, t, strobe_sampled):
        p = self.p
        accepted = False
        if self.active:
            if self.running_at_top():
                self.low_count = 0
            else:
                self.low_count += 1
                if self.low_count >= self.active_hold:
                    self.active = False
                    self.note(t, "active cleared")
        if strobe_sampled and t > self.ignore_until:
            gap_ok = self.last_accept is None or t - self.last_accept >= STROBE_GAP
            if self.turn_end <= t and self.stop_phase == 0 and gap_ok:
                accepted = True
                self.turn_kind = "sample"
                self.turn_edge = t
                # the last visits of one turn fall in the first cycles of the next at LINES = 9
                self.turns.append(("sample", t, len(self.words)))
                self.turn_end = t + self.slots
                self.last_accept = t
                # only the first strobe of a transmit clears the load state
                if not self.active:
                    self.complete = False
                    self.counting = False
                    self.counts = [0] * ENGINES
                self.active = True
                self.low_count = 0
                self.words.append([[None] * self.lines for _ in range(CHANNELS)])
                self.accepted_edges.append(t - 1)
                self.note(t, "strobe accepted")
            else:
                self.error_flag = True
                self.note(t, "strobe rejected")
        if (not accepted and not strobe_sampled and self.turn_end <= t and not self.active
                and self.stop_phase == 0 and not self.complete and min(self.credit) < FIFO_DEPTH):
            self.turn_kind = "load"
            self.turn_edge = t
            self.turns.append(("load", t, None))
            self.turn_end = t + self.slots



# the two bench scripts against a Chip, with the bench's clocks and resets
class Bench:

    def __init__(self, lines, core_script, fabric_script, params=None, core_period=0.8888):
        self.chip = Chip(lines, params)
        self.p = self.chip.p
        self.core_script = core_script
        self.fabric_script = fabric_script
        self.tc = 2 * round(core_period / 2, 3)
        self.tf = 1.25
        self.checks = {}
        self.strobes = []
        self.beats = []
        self.ready_rise = None
        self.core_pin_seen = False
        self.fabric_pin_seen = False
        self.fill = None
        self.fill_last = -1
        self.fill_start_pc = 0
        self.replay = []
        self.ready_low = False
        self.ready_violations = []

    def run(self, limit_ns=2e5):
        chip = self.chip
        p = self.p
        tc = self.tc
        tf = self.tf

        # pins and their internal images
        pin = {"core": False, "fabric": False}
        pin_changed = {"core": 0.0, "fabric": 0.0}
        same_edges = {"core": 0, "fabric": 0}
        internal = {"core": True, "fabric": True}
        release_time = 0.0
        pending = [(32 * tf + 0.2, "both", True)]

        core_k = 0
        fabric_j = 0
        core_pc = 0
        core_wait = 0
        core_wait_until = 0.0
        core_done = False
        fabric_pc = 0
        fabric_wait_until = 0.0
        fabric_done = False
        strobe_level = 0
        strobe_sampled = False
        beat = None
        fabric_ready = False
        marker = {"core": 0, "fabric": 0}
        block_at = None

        chip.core_reset(True, 0)
        next_core_pos = 0.5 * tc
        next_core_neg = tc
        next_fab_pos = 0.5 * tf
        next_fab_neg = tf

        while not (core_done and fabric_done):
            now = min(next_core_pos, next_core_neg, next_fab_pos, next_fab_neg,
                      pending[0][0] if pending else 1e18)
            if now > limit_ns:
                raise RuntimeError("model run passed %g ns (core op %d, fabric op %d)"
                                   % (limit_ns, core_pc, fabric_pc))

            if pending and pending[0][0] == now:
                _, which, high = pending.pop(0)
                for name in ("core", "fabric"):
                    if which in (name, "both"):
                        pin[name] = high
                        pin_changed[name] = now
                continue

            if now == next_core_pos:
                core_k += 1
                next_core_pos += tc
                # the internal reset follows the third edge that samples the pin
                same_edges["core"] = same_edges["core"] + 1 if pin["core"] == self.core_pin_seen else 1
                self.core_pin_seen = pin["core"]
                if not pin["core"] and not internal["core"] and same_edges["core"] >= p["reset_in_cycles"]:
                    internal["core"] = True
                    chip.core_reset(True, core_k)
                elif pin["core"] and internal["core"] and same_edges["core"] >= p["reset_in_cycles"]:
                    internal["core"] = False
                    chip.core_reset(False, core_k)
                    release_time = max(release_time, now)
                if block_at is not None and now >= block_at:
                    chip.fabric_reset_block()
                    if not internal["fabric"]:
                        block_at = None
                chip.edge(core_k, strobe_sampled)
                strobe_sampled = bool(strobe_level)
                if strobe_sampled:
                    self.strobes.append(core_k)
                continue

            if now == next_core_neg:
                next_core_neg += tc
                strobe_level = 0
                if self.ready_low and chip.status()["ready"] and not chip.in_reset:
                    self.ready_violations.append(core_k)
                if core_done or now < core_wait_until:
                    continue
                if core_wait > 0:
                    core_wait -= 1
                    continue
                while True:
                    op = self.core_script[core_pc]
                    name = op[0]
                    if name == "wait":
                        core_pc += 1
                        core_wait = op[1] - 1
                        break
                    if name == "strobe":
                        strobe_level = 1
                        core_pc += 1
                        break
                    if name == "wait_ready":
                        if chip.status()["ready"] and not chip.in_reset:
                            if self.ready_rise is None:
                                self.ready_rise = core_k
                            core_pc += 1
                            continue
                        break
                    if name == "check":
                        self.checks[core_pc] = dict(chip.status())
                        core_pc += 1
                        continue
                    if name == "signal":
                        marker["core"] = op[1]
                        core_pc += 1
                        continue
                    if name == "wait_marker":
                        if marker["fabric"] >= op[1]:
                            core_pc += 1
                            continue
                        break
                    if name == "reset":
                        which, length, delay_ps = op[1], op[2], op[3]
                        start = now + delay_ps / 1000.0
                        release = start + length * tf
                        pending.append((start, which, False))
                        pending.append((release, which, True))
                        pending.sort(key=lambda item: item[0])
                        core_pc += 1
                        # next op at the first negedge behind a posedge after the release
                        posedge = (math.floor(release / tc - 0.5) + 1.5) * tc
                        core_wait_until = posedge + 0.5 * tc - 0.01
                        break
                    if name == "ready_low_on":
                        self.ready_low = True
                        if chip.status()["ready"] and not chip.in_reset:
                            self.ready_violations.append(core_k)
                        core_pc += 1
                        continue
                    if name == "ready_low_off":
                        self.ready_low = False
                        core_pc += 1
                        continue
                    if name in ("note", "measure_on", "measure_off", "outputs_off", "outputs_on", "check_fill"):
                        core_pc += 1
                        continue
                    if name == "end":
                        core_done = True
                        break
                    raise RuntimeError("core op " + name)
                continue

            if now == next_fab_pos:
                fabric_j += 1
                next_fab_pos += tf
                same_edges["fabric"] = same_edges["fabric"] + 1 if pin["fabric"] == self.fabric_pin_seen else 1
                self.fabric_pin_seen = pin["fabric"]
                if not pin["fabric"] and not internal["fabric"] and same_edges["fabric"] >= p["reset_in_cycles"]:
                    internal["fabric"] = True
                    block_at = now + 3 * tc
                elif pin["fabric"] and internal["fabric"] and same_edges["fabric"] >= p["reset_in_cycles"]:
                    internal["fabric"] = False
                    release_time = max(release_time, now)
                if beat is not None and fabric_ready:
                    edge = int(math.ceil(now / tc + 0.5 - 1e-9)) + p["cdc_cycles"]
                    chip.beat(edge, beat[0], beat[1])
                    self.beats.append((fabric_j, beat[1]))
                    beat = None
                blocked = (internal["fabric"] or internal["core"] or not pin["core"]
                           or not pin["fabric"] or block_at is not None)
                fabric_ready = (not blocked and now >= release_time + p["fabric_ready_lag"] * tf
                                and len(chip.cdc) < FRONT_END_ENTRIES)
                continue

            if now == next_fab_neg:
                next_fab_neg += tf
                if self.fill is not None:
                    # a fill keeps offering beats until pkt_ready stays low
                    start, length, index, low = self.fill
                    if beat is None:
                        self.fill_last = index - 1
                        low = 0
                        if index < length:
                            beat = (self.fabric_script[start + index][1], ("fill", index))
                            index += 1
                    else:
                        low += 1
                    if low >= 200 or (beat is None and index >= length):
                        if beat is not None:
                            index -= 1
                        beat = None
                        self.fill = None
                        fabric_pc = start + length
                    else:
                        self.fill = (start, length, index, low)
                    continue
                if self.replay:
                    if beat is None:
                        raw = self.replay.pop(0)
                        beat = (raw, ("replay",))
                    continue
                if fabric_done or beat is not None or now < fabric_wait_until:
                    continue
                while True:
                    op = self.fabric_script[fabric_pc]
                    name = op[0]
                    if name == "send":
                        beat = (op[1], op[2] if len(op) > 2 else fabric_pc)
                        fabric_pc += 1
                        break
                    if name == "wait":
                        fabric_pc += 1
                        fabric_wait_until = now + op[1] * tf - 0.01
                        break
                    if name == "signal":
                        marker["fabric"] = op[1]
                        fabric_pc += 1
                        continue
                    if name == "wait_marker":
                        if marker["core"] >= op[1]:
                            fabric_pc += 1
                            continue
                        break
                    if name == "reset":
                        which, length, delay_ps = op[1], op[2], op[3]
                        start = now + delay_ps / 1000.0
                        pending.append((start, which, False))
                        pending.append((start + length * tf, which, True))
                        pending.sort(key=lambda item: item[0])
                        fabric_pc += 1
                        release = start + length * tf
                        posedge = (math.floor(release / tf - 0.5) + 1.5) * tf
                        fabric_wait_until = posedge + 0.5 * tf - 0.01
                        break
                    if name == "fill":
                        self.fill = (fabric_pc + 1, op[1], 0, 0)
                        self.fill_start_pc = fabric_pc + 1
                        break
                    if name == "fill_replay":
                        start = self.fill_start_pc
                        self.replay = [self.fabric_script[start + i][1] for i in range(self.fill_last + 1 - op[1])]
                        fabric_pc += 1
                        break
                    if name == "end":
                        fabric_done = True
                        break
                    raise RuntimeError("fabric op " + name)
                continue

        self.end_edge = core_k
        return self


def run_variants(lines, core_script, fabric_script, variants=None):
    results = []
    for variant in (variants if variants is not None else VARIANTS):
        results.append((variant, Bench(lines, core_script, fabric_script, variant).run()))
    return results
