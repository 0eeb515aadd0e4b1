"""Reference model of the keyer, from the frame arithmetic to the port timing."""

import heapq
import math
import os

import numpy as np

HTAPS = 13
ID_CODE = 0x4B
MAX_WIDTH = 3840
MIN_BLANKING = 32

# Register map
CTRL = 0x00
STATUS = 0x01
FRAMES = 0x02
ID = 0x03
CLIP = 0x04
GAIN = 0x05
LINES = 0x06
SHADOW_X = 0x07
SHADOW_Y = 0x08
SHADOW_LEVEL = 0x09
HCOEF = 0x10
VCOEF = 0x20

CTRL_ENABLE = 0x0001
CTRL_FILTER = 0x0002
CTRL_MORPH_SHIFT = 2
CTRL_SHADOW = 0x0010
CTRL_UPDATE = 0x8000

# STATUS bits
PENDING = 0
WRITE_DROPPED = 1
LONG_LINE = 2
BAD_WIDTH = 3
WIDTH_CHANGE = 4
SHORT_PERIOD = 5
EARLY_SOF = 6
EXTRA_LINE = 7
LINES_LOW = 8
STICKY_MASK = 0x01FE

# Stimulus word
STIM_VALID = 1 << 10
STIM_SOL = 1 << 11
STIM_SOF = 1 << 12
STIM_RST_PIX = 1 << 13
STIM_RST_REG = 1 << 14

# Expected word
EXP_VALID = 1 << 20
EXP_SOL = 1 << 21
EXP_SOF = 1 << 22
EXP_UNCHECKED = 1 << 31

PIX_PERIOD_PS = 941.0
REG_PERIOD_PS = 4000.0


def latency(htaps=HTAPS):
    return 43 + (htaps - 1) // 2


def settings_mask(htaps=HTAPS):
    masks = {CTRL: 0x001F, CLIP: 0x03FF, GAIN: 0xFFFF, LINES: 0x0FFF,
             SHADOW_X: 0x003F, SHADOW_Y: 0x0003, SHADOW_LEVEL: 0x00FF}
    for i in range(htaps):
        masks[HCOEF + i] = 0x0FFF
    for j in range(5):
        masks[VCOEF + j] = 0x0FFF
    return masks


class Settings:
    """One set of active settings, decoded from the staging registers."""

    def __init__(self, registers, htaps=HTAPS):
        ctrl = registers[CTRL]
        self.enable = bool(ctrl & CTRL_ENABLE)
        self.filter_en = bool(ctrl & CTRL_FILTER)
        self.morph = (ctrl >> CTRL_MORPH_SHIFT) & 3
        self.shadow_en = bool(ctrl & CTRL_SHADOW)
        self.clip = registers[CLIP]
        self.gain = registers[GAIN]
        self.lines = registers[LINES]
        self.shadow_x = registers[SHADOW_X]
        self.shadow_y = registers[SHADOW_Y]
        self.shadow_level = registers[SHADOW_LEVEL]
        self.hcoef = tuple(registers[HCOEF + i] for i in range(htaps))
        self.vcoef = tuple(registers[VCOEF + j] for j in range(5))

    def dx(self):
        signed = self.shadow_x - 64 if self.shadow_x & 0x20 else self.shadow_x
        return max(-16, min(16, signed))

    def dy(self):
        return min(self.shadow_y, 2)

    def key(self):
        return (self.enable, self.filter_en, self.morph, self.shadow_en,
                self.clip, self.gain, self.lines, self.shadow_x,
                self.shadow_y, self.shadow_level, self.hcoef, self.vcoef)


# Frame model

def key_generator(luma, clip, gain):
    difference = np.maximum(0, luma.astype(np.int64) - clip)
    return np.minimum(65535, (difference * gain) >> 2)


def horizontal_filter(key, coefficients):
    width = key.shape[1]
    centre = (len(coefficients) - 1) // 2
    total = np.zeros(key.shape, dtype=np.int64)
    for i, coefficient in enumerate(coefficients):
        columns = np.clip(np.arange(width) + i - centre, 0, width - 1)
        total += coefficient * key[:, columns]
    return np.minimum(65535, (total + 2048) >> 12)


def vertical_filter(key, coefficients):
    lines = key.shape[0]
    total = np.zeros(key.shape, dtype=np.int64)
    for j, coefficient in enumerate(coefficients):
        rows = np.clip(np.arange(lines) + j - 2, 0, lines - 1)
        total += coefficient * key[rows, :]
    return np.minimum(65535, (total + 2048) >> 12)


def erode_dilate(key, morph):
    if morph not in (1, 2):
        return key.copy()
    lines, width = key.shape
    pick = np.minimum if morph == 1 else np.maximum
    result = key.copy()
    for oy in (-1, 0, 1):
        rows = np.clip(np.arange(lines) + oy, 0, lines - 1)
        for ox in (-1, 0, 1):
            columns = np.clip(np.arange(width) + ox, 0, width - 1)
            result = pick(result, key[rows][:, columns])
    return result


def shadow_generator(shaped, dx, dy, level):
    lines, width = shaped.shape
    source = np.zeros(shaped.shape, dtype=np.int64)
    x_from = max(0, dx)
    x_to = min(width, width + dx)
    if dy < lines and x_from < x_to:
        source[dy:, x_from:x_to] = shaped[:lines - dy, x_from - dx:x_to - dx]
    return (level * source + 128) >> 8


def output_round(value):
    return np.minimum(1023, (value + 32) >> 6)


def frame_model(settings, luma):
    """Keys of one frame: returns (key, shadow, shaped), each LINES x W.

    key and shadow are the 10-bit port values, shaped is the 16-bit key
    after erode/dilate.
    """
    luma = np.asarray(luma, dtype=np.int64)
    key = key_generator(luma, settings.clip, settings.gain)
    if settings.filter_en:
        key = horizontal_filter(key, settings.hcoef)
        key = vertical_filter(key, settings.vcoef)
    shaped = erode_dilate(key, settings.morph)
    if settings.shadow_en:
        shadow = shadow_generator(shaped, settings.dx(), settings.dy(),
                                  settings.shadow_level)
    else:
        shadow = np.zeros(shaped.shape, dtype=np.int64)
    return output_round(shaped), output_round(shadow), shaped


_frame_cache = {}


def cached_frame_model(settings, luma):
    token = (settings.key(), luma.shape, luma.tobytes())
    if token not in _frame_cache:
        if len(_frame_cache) > 4096:
            _frame_cache.clear()
        _frame_cache[token] = frame_model(settings, luma)
    return _frame_cache[token]


# Timing bounds of the cycle model

class Timing:
    """One choice of clock phase and of the latencies the documents leave open.

    Times are in ps. Pixel cycle c spans [c, c+1) pixel periods and ends at
    the pixel edge c. The register clock has its rising edges at phase +
    m * period.
    """

    def __init__(self, phase_ps, status_fast, handshake_fast,
                 pix_period_ps=PIX_PERIOD_PS, reg_period_ps=REG_PERIOD_PS):
        self.phase = phase_ps
        self.pix = pix_period_ps
        self.reg = reg_period_ps
        self.status_fast = status_fast
        self.handshake_fast = handshake_fast

        # The slow bounds are the 100 ns software margin ahead of an SOF and
        # 280 cycles for PENDING to clear, inside the 300-cycle quiet time.
        self.request_visible = 2 * self.pix if handshake_fast else 100000.0
        self.acknowledge = 2 * self.reg if handshake_fast else 280 * self.pix

        # Status events arrive by the 24th register edge at the latest
        if status_fast:
            self.status = self.pix
        else:
            self.status = 23 * self.reg + 1.0

    def name(self):
        return "phase %.1f ns, status %s, handshake %s" % (
            self.phase / 1000.0,
            "fast" if self.status_fast else "slow",
            "fast" if self.handshake_fast else "slow")


def default_timings():
    # These latencies are only bounded, so every case runs at four clock
    # phases, each with the bounds at both extremes.
    profiles = [(True, True), (True, False), (False, True), (False, False)]
    timings = []
    for index, phase in enumerate((500.5, 1500.5, 2500.5, 3500.5)):
        status_fast, handshake_fast = profiles[index]
        timings.append(Timing(phase, status_fast, handshake_fast))
        timings.append(Timing(phase, not status_fast, not handshake_fast))
    return timings


# Cycle model

class ModelError(Exception):
    pass


class Request:
    """One UPDATE transfer as seen from both domains."""

    def __init__(self, take_time, timing):
        self.visible = take_time + timing.request_visible
        self.withdrawn = None
        self.copied = None
        self.acknowledged = None
        self.done = False


class Event:
    def __init__(self, kind, value, early):
        self.kind = kind
        self.value = value
        self.early = early
        self.late = None
        self.posted = False


class Frame:
    def __init__(self, settings, sof, processed):
        self.settings = settings
        self.processed = processed
        self.dropped = False
        self.width = None
        self.sols = [sof]
        self.end = None
        self.cut = None
        self.schedule = []

    def lines(self):
        return self.settings.lines

    def taking(self, cycle):
        if not self.processed or self.dropped:
            return False
        return self.end is None or cycle <= self.end


class PixelDomain:

    def __init__(self, model, timing):
        self.model = model
        self.timing = timing
        self.active = None
        self.enable = False
        self.frame = None
        self.frames = []
        self.frame_count = 0
        self.in_reset = False
        self.reset_end = -math.inf
        self.run_active = False
        self.run_first = False
        self.run_start = 0
        self.run_count = 0
        self.run_events = []
        self.register = None

    # Status events

    def emit(self, kind, cycle, value=None, settled=True):
        event = Event(kind, value, self.edge_time(cycle))
        if settled:
            event.late = event.early + 4 * self.timing.pix
        self.register.post(event)
        return event

    def settle(self, event, cycle):
        event.late = self.edge_time(cycle) + 4 * self.timing.pix
        self.register.post(event)

    def edge_time(self, cycle):
        return (cycle + 1) * self.timing.pix

    # Valid runs

    def start_run(self, cycle, first):
        self.run_active = True
        self.run_first = first
        self.run_start = cycle
        self.run_count = 1
        self.run_events = []

    def end_run(self, cycle, by_sol):
        self.run_active = False
        frame = self.frame
        count = min(self.run_count, MAX_WIDTH)
        for event in self.run_events:
            self.settle(event, cycle)
        if self.run_first:
            frame.width = count
            if count % 2 or count < 64:
                self.emit(BAD_WIDTH, cycle)
                frame.dropped = True
                if by_sol:
                    self.model.note(cycle, "SOL ends a first line of bad width")
        elif count < frame.width:
            event = self.emit(WIDTH_CHANGE, cycle, settled=False)
            self.settle(event, max(cycle, self.run_start + frame.width))

    def count_valid(self, cycle):
        self.run_count += 1
        if self.run_count == MAX_WIDTH + 1:
            self.run_events.append(self.emit(LONG_LINE, cycle, settled=False))
        if not self.run_first and self.run_count == self.frame.width + 1 \
                and self.frame.width < MAX_WIDTH:
            self.run_events.append(self.emit(WIDTH_CHANGE, cycle,
                                             settled=False))

    # Resets

    def enter_reset(self, cycle):
        for frame in self.frames:
            if frame.cut is None or frame.cut > cycle + 1:
                frame.cut = cycle + 1
        if self.run_active:
            for event in self.run_events:
                self.settle(event, cycle)
        self.frame = None
        self.run_active = False
        self.enable = False
        self.frame_count = 0
        self.register.pixel_reset(self.edge_time(cycle))

    # One pixel clock edge

    def edge(self, cycle, word, reset_word):
        if not reset_word & STIM_RST_PIX:
            if not self.in_reset:
                self.enter_reset(cycle)
                self.in_reset = True
            return
        if self.in_reset:
            self.in_reset = False
            self.reset_end = self.edge_time(cycle)

        valid = word & STIM_VALID
        if not valid and not self.run_active:
            return
        sol = valid and word & STIM_SOL
        sof = sol and word & STIM_SOF

        if self.run_active:
            if valid and not sol:
                self.count_valid(cycle)
            else:
                self.end_run(cycle, sol)

        if sof:
            self.start_of_frame(cycle)
        elif sol:
            self.start_of_line(cycle)

    def start_of_frame(self, cycle):
        old = self.frame
        if old is not None and old.processed and not old.dropped:
            waiting = len(old.sols) < old.lines()
            if waiting or (old.end is not None and cycle <= old.end):
                self.emit(EARLY_SOF, cycle)
                if old.cut is None or old.cut > cycle + 3:
                    old.cut = cycle + 3

        self.frame_count = (self.frame_count + 1) & 0xFFFF
        self.emit("frames", cycle, self.frame_count)

        copied = self.register.copy_at(self.edge_time(cycle), self.reset_end)
        if copied is not None:
            self.active = copied
            self.enable = copied.enable

        if not self.enable:
            self.frame = Frame(self.active, cycle, False)
            return
        frame = Frame(self.active, cycle, True)
        self.frame = frame
        self.frames.append(frame)
        if frame.lines() < 3:
            self.emit(LINES_LOW, cycle)
            frame.dropped = True
            return
        self.start_run(cycle, True)

    def start_of_line(self, cycle):
        frame = self.frame
        if frame is None or not frame.taking(cycle):
            return
        if len(frame.sols) >= frame.lines():
            self.emit(EXTRA_LINE, cycle)
            return
        if cycle - frame.sols[-1] < frame.width + MIN_BLANKING:
            self.emit(SHORT_PERIOD, cycle)
            return

        frame.sols.append(cycle)
        self.start_run(cycle, False)
        line = len(frame.sols) - 1
        k = self.model.k
        if line >= 3:
            frame.schedule.append((line - 3, cycle + k))
        if line == frame.lines() - 1:
            period = cycle - frame.sols[-2]
            for i in range(3):
                frame.schedule.append((frame.lines() - 3 + i,
                                       cycle + (i + 1) * period + k))
            frame.end = cycle + 3 * period + k + frame.width - 1


class RegisterDomain:

    def __init__(self, model, timing, stim, operations):
        self.model = model
        self.timing = timing
        self.stim = stim
        self.operations = operations
        self.masks = settings_mask(model.htaps)
        self.staging = {address: None for address in self.masks}
        self.pending = False
        self.request = None
        self.requests = []
        self.sticky = 0
        self.frames = 0
        self.in_reset = False
        self.port_history = [True, True]
        self.ack = False
        self.queue = []
        self.sequence = 0
        self.pixel_resets = []
        self.reset_spans = []

        self.next_operation = 0
        self.presented = None
        self.presented_edge = None
        self.results = [None] * len(operations)
        self.take_times = [None] * len(operations)
        self.complete = [False] * len(operations)

    # Events from the pixel domain

    def post(self, event):
        if event.posted:
            return
        if self.timing.status_fast:
            time = event.early + self.timing.status
        elif event.late is None:
            return
        else:
            time = event.late + self.timing.status
        event.posted = True
        self.push(time, event)

    def push(self, time, event):
        self.sequence += 1
        heapq.heappush(self.queue, (time, self.sequence, event))

    def pixel_reset(self, time):
        self.pixel_resets.append(time)
        self.frames = None
        request = self.request
        if request is not None and request.copied is not None \
                and not request.done:
            if request.acknowledged - 2 * self.timing.reg > time:
                request.copied = None
                request.acknowledged = None

    def copy_at(self, time, reset_end):
        for request in self.requests[-2:]:
            if request.copied is not None or request.done:
                continue
            if time < request.visible:
                continue
            if time < reset_end + self.timing.request_visible:
                continue
            if request.withdrawn is not None \
                    and time >= request.withdrawn + self.timing.request_visible:
                continue
            missing = [a for a, v in self.staging.items() if v is None]
            if missing:
                raise ModelError("update copies unwritten staging register 0x%02X"
                                 % missing[0])
            request.copied = time
            request.acknowledged = time + self.timing.acknowledge
            return Settings(self.staging, self.model.htaps)
        return None

    # Register reads

    def read(self, address):
        status = self.sticky | (1 if self.pending else 0)
        if address == CTRL:
            ctrl = self.staging[CTRL]
            if ctrl is None:
                return None
            return ctrl | (CTRL_UPDATE if self.pending else 0)
        if address == STATUS:
            return status
        if address == FRAMES:
            return self.frames
        if address == ID:
            return (ID_CODE << 8) | self.model.htaps
        if address in self.masks:
            return self.staging[address]
        return 0

    def write(self, address, data):
        if address == STATUS:
            self.sticky &= ~(data & STICKY_MASK)
            return
        if address not in self.masks:
            return
        if self.pending:
            self.sticky |= 1 << WRITE_DROPPED
            return
        self.staging[address] = data & self.masks[address]
        if address == CTRL and data & CTRL_UPDATE:
            self.pending = True
            self.request = Request(self.time, self.timing)
            self.requests.append(self.request)

    def deliver(self, event):
        if event.kind == "frames":
            self.frames = event.value
        else:
            self.sticky |= 1 << event.kind

    # One register clock edge

    def port_low(self, time):
        cycle = int(time // self.timing.pix)
        if cycle < 0 or cycle >= len(self.stim):
            return False
        return not self.stim[cycle] & STIM_RST_REG

    def edge(self, index, time):
        self.time = time
        self.port_history.append(not self.port_low(time))
        reset = not self.port_history[-3]
        ack_before = self.ack

        if reset:
            if not self.in_reset:
                self.enter_reset(time)
            self.in_reset = True
            self.ack = False
            while self.queue and self.queue[0][0] <= time:
                heapq.heappop(self.queue)
        else:
            if self.in_reset:
                self.in_reset = False
                self.reset_spans[-1][1] = time
            self.ack = False
            if self.presented is not None and self.presented_edge < index \
                    and not ack_before \
                    and self.take_times[self.presented] is None:
                self.take(self.presented, time)
                self.ack = True

            while self.queue and self.queue[0][0] <= time:
                _, _, event = heapq.heappop(self.queue)
                if self.lost(event, time):
                    continue
                self.deliver(event)

            request = self.request
            if self.pending and request is not None \
                    and request.acknowledged is not None \
                    and request.acknowledged <= time:
                self.pending = False
                request.done = True

        self.host(index, time, ack_before)

    def lost(self, event, time):
        start = event.early
        for reset in self.pixel_resets[-4:]:
            if start < reset < time:
                return True
        for span in self.reset_spans[-2:]:
            if start < span[0] < time:
                if span[1] is None or span[1] > time:
                    return True
        return False

    def enter_reset(self, time):
        self.reset_spans.append([time, None])
        self.pending = False
        self.sticky = 0
        self.frames = None
        if self.request is not None and not self.request.done:
            self.request.withdrawn = time
            self.request.done = self.request.copied is not None
        self.request = None

    def take(self, number, time):
        operation = self.operations[number]
        self.take_times[number] = time
        if operation["write"]:
            self.write(operation["address"], operation["data"])
        else:
            self.results[number] = self.read(operation["address"])

    def host(self, index, time, ack_seen):
        if self.presented is not None and ack_seen \
                and self.take_times[self.presented] is not None:
            self.complete[self.presented] = True
            self.presented = None
        if self.presented is None and self.next_operation < len(self.operations):
            operation = self.operations[self.next_operation]
            if operation["cycle"] * self.timing.pix < time:
                self.presented = self.next_operation
                self.presented_edge = index
                self.next_operation += 1


class CycleModel:
    """Expected port values of one case."""

    def __init__(self, htaps=HTAPS, timings=None):
        self.htaps = htaps
        self.k = latency(htaps)
        self.timings = timings or default_timings()
        self.notes = []

    def note(self, cycle, text):
        self.notes.append((cycle, text))

    def run_once(self, stim, operations, timing):
        pixel = PixelDomain(self, timing)
        register = RegisterDomain(self, timing, stim, operations)
        pixel.register = register

        count = len(stim)
        reset_words = np.empty(count, dtype=np.int64)
        reset_words[2:] = stim[:-2] if count > 2 else []
        reset_words[:2] = STIM_RST_PIX | STIM_RST_REG
        words = stim.tolist()
        resets = reset_words.tolist()

        reg_index = 0
        reg_time = timing.phase
        pix_period = timing.pix
        for cycle in range(count):
            edge = (cycle + 1) * pix_period
            while reg_time < edge:
                register.edge(reg_index, reg_time)
                reg_index += 1
                reg_time = timing.phase + reg_index * timing.reg
            if words[cycle] & STIM_VALID or pixel.run_active \
                    or not resets[cycle] & STIM_RST_PIX or pixel.in_reset:
                pixel.edge(cycle, words[cycle], resets[cycle])

        missing = [i for i, done in enumerate(register.complete) if not done]
        if missing:
            raise ModelError("register operation %d (cycle %d) does not complete "
                             "within the case" % (missing[0],
                                                  operations[missing[0]]["cycle"]))

        expected = np.zeros(count, dtype=np.int64)
        for frame in pixel.frames:
            self.fill(frame, stim, expected)
        takes = [time / pix_period for time in register.take_times]
        return expected, register.results, takes

    def fill(self, frame, stim, expected):
        if not frame.schedule:
            return
        count = len(stim)
        width = frame.width
        lines = frame.lines()
        cut = count if frame.cut is None else min(frame.cut, count)
        first = min(start for _, start in frame.schedule)
        if first >= cut:
            return
        luma = np.zeros((lines, width), dtype=np.int64)
        for line, sol in enumerate(frame.sols):
            samples = stim[sol:sol + width] & 0x3FF
            luma[line, :len(samples)] = samples
        key, shadow, _ = cached_frame_model(frame.settings, luma)
        for line, start in frame.schedule:
            stop = min(start + width, cut)
            if stop <= start:
                continue
            span = stop - start
            if np.any(expected[start:stop]):
                raise ModelError("output lines overlap at cycle %d" % start)
            words = key[line, :span] | (shadow[line, :span] << 10) | EXP_VALID
            words[0] |= EXP_SOL
            if line == 0:
                words[0] |= EXP_SOF
            expected[start:stop] = words

    def run(self, stim, operations):
        """Returns (expected words, reads, take cycles per timing).

        reads holds one entry per operation: the expected read data, or None
        where the timings disagree or the value is unknown.
        """
        stim = np.asarray(stim, dtype=np.int64)
        self.notes = []
        outputs = []
        results = []
        takes = []
        for timing in self.timings:
            expected, reads, take = self.run_once(stim, operations, timing)
            outputs.append(expected)
            results.append(reads)
            takes.append(take)

        self.last_reads = results
        self.last_takes = takes
        expected = outputs[0].copy()
        differ = np.zeros(len(stim), dtype=bool)
        for other in outputs[1:]:
            differ |= other != outputs[0]
        expected[differ] = EXP_UNCHECKED

        reads = []
        for number, operation in enumerate(operations):
            if operation["write"]:
                reads.append(None)
                continue
            values = {result[number] for result in results}
            reads.append(values.pop() if len(values) == 1 else None)
        return expected, reads, takes


# Case files

GENERATOR_LINE = "// generated by model/make_cases.py, do not edit"


def write_case(directory, name, stim, expected, operations, reads):
    with open(os.path.join(directory, name + ".stim.hex"), "w") as handle:
        handle.write(GENERATOR_LINE + "\n")
        handle.write("".join("%08X\n" % word for word in stim))
    with open(os.path.join(directory, name + ".exp.hex"), "w") as handle:
        handle.write(GENERATOR_LINE + "\n")
        handle.write("".join("%08X\n" % word for word in expected))
    with open(os.path.join(directory, name + ".regs.hex"), "w") as handle:
        handle.write(GENERATOR_LINE + "\n")
        for operation, value in zip(operations, reads):
            word = operation["cycle"] << 32
            word |= (operation["address"] & 0x3F) << 24
            if operation["write"]:
                word |= 1 << 31
                word |= operation["data"] & 0xFFFF
            elif operation["check"] and value is not None:
                word |= 1 << 30
                word |= value & 0xFFFF
            handle.write("%016X\n" % word)
        handle.write("%016X\n" % (0xFFFFFFFF << 32))
