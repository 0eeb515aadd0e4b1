#!/usr/bin/env python3
"""Writes the testbench cases into tests/cases/ from the keyer model."""

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import keyer_model as km

HTAPS = km.HTAPS
K = km.latency(HTAPS)
IDLE_WORD = km.STIM_RST_PIX | km.STIM_RST_REG

# Stimulus bit that the testbench drives onto test_mode
STIM_TEST_MODE = 1 << 15

# Margins around settings transfers and status reads
UPDATE_AHEAD = 300
QUIET_AFTER = 300
STATUS_WAIT = 130

# One register access back to back is two clk_reg cycles, 8.5 clk_pix cycles
OPERATION_CYCLES = 9

# Minimum reset lengths (8 clk_reg cycles are 32 ns)
PIX_RESET_CYCLES = 16
REG_RESET_CYCLES = 35


class Case:

    def __init__(self, name, seed):
        self.name = name
        self.random = np.random.RandomState(seed)
        self.parts = []
        self.length = 0
        self.operations = []
        self.resets = []
        self.last_sof = None
        self.update_open = False
        self.allowed_unchecked = 0
        self.shaped_values = set()
        self.test_mode = False
        self.open_cycles = []

    # Video

    def idle(self, cycles):
        self.parts.append(np.full(cycles, IDLE_WORD, dtype=np.int64))
        self.length += cycles

    def line(self, luma, period, sof=False, valid=None):
        width = len(luma)
        valid = width if valid is None else valid
        words = np.full(max(period, valid, width), IDLE_WORD, dtype=np.int64)
        words[:width] |= np.asarray(luma, dtype=np.int64) & 0x3FF
        words[:valid] |= km.STIM_VALID
        words[0] |= km.STIM_SOL | (km.STIM_SOF if sof else 0)
        start = self.length
        if sof:
            self.update_open = False
        self.parts.append(words)
        self.length += len(words)
        return start

    def frame(self, luma, period, blank_lines=4):
        sof = self.length
        for row, samples in enumerate(luma):
            self.line(samples, period, sof=(row == 0))
        self.idle(blank_lines * period)
        self.last_sof = sof
        return sof

    def truncate(self, cycle):
        while self.length - len(self.parts[-1]) >= cycle:
            self.length -= len(self.parts.pop())
        self.parts[-1] = self.parts[-1][:cycle - (self.length - len(self.parts[-1]))]
        self.length = cycle

    def word_at(self, cycle):
        offset = 0
        for part in self.parts:
            if cycle < offset + len(part):
                return part, cycle - offset
            offset += len(part)
        raise IndexError(cycle)

    def mark(self, cycle, bits):
        part, index = self.word_at(cycle)
        part[index] |= bits

    # Register operations

    def write(self, cycle, address, data):
        self.operations.append({"cycle": cycle, "write": True, "check": False,
                                "address": address, "data": data})

    def read(self, cycle, address, check=True, soft=False, intent=None):
        self.operations.append({"cycle": cycle, "write": False, "check": check,
                                "soft": soft, "intent": intent,
                                "address": address, "data": 0})

    def program(self, cycle, registers, ctrl):
        if self.update_open:
            raise ValueError("%s: settings written at cycle %d while an "
                             "update is still open" % (self.name, cycle))
        self.update_open = True
        for address, value in sorted(registers.items()):
            self.write(cycle, address, value)
        self.write(cycle, km.CTRL, ctrl | km.CTRL_UPDATE)

    def program_before(self, sof, registers, ctrl):
        """Programs the settings so that the UPDATE lands well ahead of sof."""
        count = len(registers) + 1
        cycle = sof - UPDATE_AHEAD - OPERATION_CYCLES * count - 12
        if self.last_sof is not None and cycle < self.last_sof + QUIET_AFTER + 4:
            raise ValueError("%s: no room for %d writes before SOF %d"
                             % (self.name, count, sof))
        self.program(cycle, registers, ctrl)

    # Resets

    def reset_pix(self, cycle, length=PIX_RESET_CYCLES):
        self.resets.append((km.STIM_RST_PIX, cycle, length))

    def reset_reg(self, cycle, length=REG_RESET_CYCLES):
        self.resets.append((km.STIM_RST_REG, cycle, length))

    # Output

    def stimulus(self):
        stim = np.concatenate(self.parts)
        for bit, cycle, length in self.resets:
            stim[cycle:cycle + length] &= ~bit
        if self.test_mode:
            stim |= STIM_TEST_MODE
        return stim

    def build(self, directory, model):
        stim = self.stimulus()
        order = sorted(range(len(self.operations)),
                       key=lambda i: (self.operations[i]["cycle"], i))
        operations = [self.operations[i] for i in order]
        expected, reads, _ = model.run(stim, operations)

        if model.notes:
            raise km.ModelError("%s: open case at cycle %d: %s"
                                % ((self.name,) + model.notes[0]))
        for number, operation in enumerate(operations):
            if operation["write"] or not operation["check"]:
                continue
            if reads[number] is None and not operation.get("soft"):
                values = ["%s: %s" % (timing.name(), result[number])
                          for timing, result in zip(model.timings,
                                                    model.last_reads)]
                raise km.ModelError("%s: read of 0x%02X at cycle %d has no "
                                    "single expected value\n  %s"
                                    % (self.name, operation["address"],
                                       operation["cycle"], "\n  ".join(values)))
        for number, operation in enumerate(operations):
            intent = operation.get("intent")
            if intent is not None and reads[number] != intent:
                raise km.ModelError("%s: read of 0x%02X at cycle %d gives %s, "
                                    "the case expects 0x%04X"
                                    % (self.name, operation["address"],
                                       operation["cycle"], reads[number], intent))
        unchecked = int(np.count_nonzero(expected & km.EXP_UNCHECKED))
        if unchecked > self.allowed_unchecked:
            first = int(np.nonzero(expected & km.EXP_UNCHECKED)[0][0])
            raise km.ModelError("%s: %d unchecked cycles, first at %d"
                                % (self.name, unchecked, first))

        # Cycles whose outputs the documents leave open, such as the first
        # edges of a reset in test mode
        for cycle in self.open_cycles:
            expected[cycle] = km.EXP_UNCHECKED

        km.write_case(directory, self.name, stim, expected, operations, reads)
        checked = sum(1 for op, value in zip(operations, reads)
                      if not op["write"] and op["check"] and value is not None)
        valid = int(np.count_nonzero(expected & km.EXP_VALID))
        print("%-10s %7d cycles %7d output pixels %5d unchecked %4d operations "
              "%3d checked reads" % (self.name, len(stim), valid, unchecked,
                                     len(operations), checked))
        return stim, expected


# Pictures and settings

def noise_picture(random, lines, width):
    image = random.randint(0, 240, (lines, width))
    for _ in range(random.randint(3, 8)):
        top = random.randint(0, lines)
        bottom = random.randint(top + 1, lines + 1)
        left = random.randint(0, width)
        right = min(width, left + random.randint(1, width // 2 + 2))
        image[top:bottom, left:right] = random.randint(300, 1024)
    for _ in range(random.randint(2, 6)):
        image[random.randint(0, lines), random.randint(0, width)] = 1023
    image[:, 0] = random.randint(0, 1024, lines)
    image[:, -1] = random.randint(0, 1024, lines)
    return image


def studio_picture(lines, width, seed):
    random = np.random.RandomState(seed)
    x = np.arange(width)
    ramp = (x * 1023) // (width - 1)
    image = np.empty((lines, width), dtype=np.int64)
    for row in range(lines):
        bars = np.where((x // 480 + row) % 2 == 0, 940, 64)
        blend = np.where((x // 960) % 2 == 0, ramp, bars)
        image[row] = blend + random.randint(-24, 25, width)
    for _ in range(40):
        row = random.randint(0, lines)
        left = random.randint(0, width - 200)
        image[row, left:left + random.randint(8, 200)] = random.randint(500, 1024)
    return np.clip(image, 0, 1023)


def random_coefficients(random, count):
    weights = random.rand(count) ** 2 + 0.02
    total = random.randint(3600, 4700)
    coefficients = np.floor(weights / weights.sum() * total).astype(np.int64)
    return [int(c) for c in np.clip(coefficients, 0, 4095)]


def signed6(value):
    return value & 0x3F


def random_settings(random, lines):
    registers = {
        km.CLIP: int(random.randint(0, 700)),
        km.GAIN: int(random.choice([random.randint(0x40, 0x400),
                                    random.randint(0x400, 0x4000),
                                    random.randint(0x4000, 0x10000)])),
        km.LINES: lines,
        km.SHADOW_X: signed6(int(random.randint(-20, 21))),
        km.SHADOW_Y: int(random.randint(0, 4)),
        km.SHADOW_LEVEL: int(random.randint(0, 256)),
    }
    for i, value in enumerate(random_coefficients(random, HTAPS)):
        registers[km.HCOEF + i] = value
    for j, value in enumerate(random_coefficients(random, 5)):
        registers[km.VCOEF + j] = value
    return registers


def random_ctrl(random):
    return (km.CTRL_ENABLE
            | (km.CTRL_FILTER if random.randint(2) else 0)
            | (int(random.randint(4)) << km.CTRL_MORPH_SHIFT)
            | (km.CTRL_SHADOW if random.randint(2) else 0))


def smooth_settings(lines, morph):
    registers = {km.CLIP: 180, km.GAIN: 0x0280, km.LINES: lines,
                 km.SHADOW_X: signed6(8), km.SHADOW_Y: 2, km.SHADOW_LEVEL: 160}
    binomial = [1]
    for _ in range(HTAPS - 1):
        binomial = [a + b for a, b in zip(binomial + [0], [0] + binomial)]
    scale = 4096 // sum(binomial)
    hcoef = [value * scale for value in binomial]
    hcoef[HTAPS // 2] += 4096 - sum(hcoef)
    for i, value in enumerate(hcoef):
        registers[km.HCOEF + i] = value
    for j, value in enumerate([256, 1024, 1536, 1024, 256]):
        registers[km.VCOEF + j] = value
    ctrl = km.CTRL_ENABLE | km.CTRL_FILTER | (morph << km.CTRL_MORPH_SHIFT) \
        | km.CTRL_SHADOW
    return registers, ctrl


FULL_CTRL = km.CTRL_ENABLE | km.CTRL_FILTER | (2 << km.CTRL_MORPH_SHIFT) \
    | km.CTRL_SHADOW


# Workloads

def video_case(name, period, enable, seed):
    case = Case(name, seed)
    width, lines = 3840, 9
    registers, ctrl = smooth_settings(lines, morph=2)
    if not enable:
        ctrl &= ~km.CTRL_ENABLE
    case.read(2, km.ID)
    case.program(4, registers, ctrl)
    case.idle(640)
    luma = studio_picture(lines, width, 7)
    sof = case.frame(luma, period, blank_lines=0)
    tail = sof + (lines - 1) * period + 3 * period + K + width + 64
    case.idle(tail - case.length)
    case.read(sof + 2 * period, km.STATUS)
    case.read(sof + 2 * period, km.FRAMES)
    case.read(sof + 2 * period, km.CTRL)
    return case


# Functional cases

def frames_case(directory, model):
    case = Case("frames", 11)
    random = case.random
    lines = 3

    plan = []
    for index in range(22):
        width = int(random.choice([64, 64, 96, 128, 160, 192, 256]))
        period = width + 32 if index % 3 else width + int(random.randint(33, 90))
        plan.append((width, period))

    first_registers = random_settings(random, lines)
    case.program(4, first_registers, FULL_CTRL)
    case.idle(700)

    all_registers = dict(first_registers)
    for index, (width, period) in enumerate(plan):
        luma = noise_picture(random, lines, width)
        ctrl = random_ctrl(random)
        registers = random_settings(random, lines)
        if index == 3:
            # Key generator output of exactly GAIN (d = 4) near full scale
            ctrl = km.CTRL_ENABLE | km.CTRL_SHADOW
            registers[km.CLIP] = 500
            registers[km.GAIN] = 0xFFE7
            luma[:, ::3] = 504
        if index in (6, 12):
            # Centre tap 4064 and next tap 32 interpolate 0xFFE0 to 0xFFFF
            ctrl = km.CTRL_ENABLE | km.CTRL_FILTER \
                | ((3 if index == 6 else 0) << km.CTRL_MORPH_SHIFT) | km.CTRL_SHADOW
            registers[km.CLIP] = 0
            registers[km.GAIN] = 0x0101
            for i in range(HTAPS):
                registers[km.HCOEF + i] = 0
            registers[km.HCOEF + HTAPS // 2] = 4064
            registers[km.HCOEF + HTAPS // 2 + 1] = 32
            for j in range(5):
                registers[km.VCOEF + j] = 0
            registers[km.VCOEF + 2] = 4095
            registers[km.VCOEF + 3] = 1
            ramp = 956 + (np.arange(width // 2) * 66) // (width // 2)
            luma[:, 0::2] = 1020
            luma[:, 1::2] = ramp
        if index == 0:
            ctrl = FULL_CTRL
            registers = dict(first_registers)
            settings = km.Settings(dict(registers) | {km.CTRL: ctrl}, HTAPS)
            case.frame(luma, period)
            continue
        next_sof = case.length
        budget = (next_sof - (case.last_sof or 0) - UPDATE_AHEAD - QUIET_AFTER
                  - 30) // OPERATION_CYCLES - 1
        if index in (3, 6, 12):
            change = registers
        else:
            keys = sorted(registers)
            random.shuffle(keys)
            change = {key: registers[key] for key in keys[:max(0, budget)]}
        if case.last_sof is not None and len(change) > budget:
            case.idle((len(change) - budget) * OPERATION_CYCLES)
            next_sof = case.length
        case.program_before(next_sof, change, ctrl)
        all_registers.update(change)
        settings = km.Settings(dict(all_registers) | {km.CTRL: ctrl}, HTAPS)
        _, _, shaped = km.frame_model(settings, luma)
        case.shaped_values.update(int(v) for v in np.unique(shaped))
        case.frame(luma, period)

    case.idle(200)
    case.read(case.length - 150, km.STATUS)
    case.read(case.length - 150, km.FRAMES)
    missing = [v for v in range(0xFFE0, 0x10000) if v not in case.shaped_values]
    if missing:
        raise ValueError("frames: shaped keys 0x%04X... never produced" % missing[0])
    return case.build(directory, model)


def shadow_case(directory, model):
    case = Case("shadow", 12)
    random = case.random
    width, period, lines = 64, 96, 3
    registers, _ = smooth_settings(lines, morph=0)
    ctrl = km.CTRL_ENABLE | km.CTRL_FILTER | km.CTRL_SHADOW

    offsets = [(dx, dy) for dy in range(3) for dx in range(-16, 17)]
    extras = [(0x20, 3), (0x1F, 0), (0x2F, 1), (0x11, 3)]
    for number, (dx, dy) in enumerate(offsets + extras):
        shadow_x = signed6(dx) if number < len(offsets) else dx
        change = {km.SHADOW_X: shadow_x, km.SHADOW_Y: dy,
                  km.SHADOW_LEVEL: int(random.randint(64, 256))}
        if number:
            case.program_before(case.length, change, ctrl)
        else:
            case.program(4, registers | change, ctrl)
            case.idle(700)
        case.frame(noise_picture(random, lines, width), period)

    case.idle(100)
    case.read(case.length - 60, km.STATUS)
    return case.build(directory, model)


def enables_case(directory, model):
    case = Case("enables", 13)
    random = case.random
    width, period, lines = 128, 176, 5
    registers, _ = smooth_settings(lines, morph=1)
    registers[km.SHADOW_X] = signed6(-5)
    registers[km.SHADOW_Y] = 1
    case.program(4, registers, FULL_CTRL)
    case.idle(700)

    enable = km.CTRL_ENABLE
    sequence = [
        FULL_CTRL, FULL_CTRL & ~enable, FULL_CTRL,
        FULL_CTRL & ~km.CTRL_FILTER, FULL_CTRL,
        enable | km.CTRL_FILTER | km.CTRL_SHADOW,
        enable | km.CTRL_FILTER | (1 << km.CTRL_MORPH_SHIFT) | km.CTRL_SHADOW,
        enable | km.CTRL_FILTER | (3 << km.CTRL_MORPH_SHIFT) | km.CTRL_SHADOW,
        FULL_CTRL & ~km.CTRL_SHADOW, FULL_CTRL,
        enable, FULL_CTRL & ~enable, enable, FULL_CTRL,
    ]
    picture = noise_picture(random, lines, width)
    for number, ctrl in enumerate(sequence):
        if number:
            case.program_before(case.length, {}, ctrl)
        case.frame(picture if number % 2 else noise_picture(random, lines, width),
                   period)
    case.idle(100)
    case.read(case.length - 60, km.STATUS)
    case.read(case.length - 60, km.FRAMES)
    return case.build(directory, model)


def regport_case(directory, model):
    case = Case("regport", 14)
    random = case.random
    width, period, lines = 64, 96, 3

    # Identity, unmapped and read-only registers
    cycle = 4
    case.read(cycle, km.ID)
    for address in (0x0A, 0x0F, 0x10 + HTAPS, 0x1F, 0x25, 0x3F):
        case.read(cycle, address)
    case.read(cycle, km.STATUS)
    case.read(cycle, km.FRAMES)
    case.write(cycle, km.ID, 0x1234)
    case.write(cycle, km.FRAMES, 0x00FF)
    case.write(cycle, 0x0A, 0xFFFF)
    case.write(cycle, 0x10 + HTAPS, 0x0FFF)
    case.read(cycle, km.ID)
    case.read(cycle, km.FRAMES)
    case.read(cycle, 0x0A)
    case.read(cycle, 0x10 + HTAPS)

    # Field masks, written and read back to back
    cycle = 200
    for address in sorted(km.settings_mask(HTAPS)):
        case.write(cycle, address, 0x7FFF if address == km.CTRL else 0xFFFF)
        case.read(cycle, address)
    registers, ctrl = smooth_settings(lines, morph=1)
    cycle = 700
    for address, value in sorted(registers.items()):
        case.write(cycle, address, value)
        case.read(cycle, address)
    case.write(cycle, km.CTRL, ctrl)
    case.read(cycle, km.CTRL)

    # Update, then writes while it is pending
    cycle = 1200
    case.write(cycle, km.CTRL, ctrl | km.CTRL_UPDATE)
    case.read(cycle, km.CTRL)
    case.read(cycle, km.STATUS)
    case.write(cycle, km.CLIP, 0x3FF)
    case.write(cycle, km.GAIN, 0)
    case.write(cycle, km.CTRL, km.CTRL_UPDATE)
    case.write(cycle, km.HCOEF + 2, 0)
    case.read(cycle, km.CLIP)
    case.read(cycle, km.GAIN)
    case.read(cycle, km.CTRL)
    case.read(cycle, km.STATUS)
    case.write(cycle, km.STATUS, 0x0003)
    case.read(cycle, km.STATUS)
    case.write(cycle, km.ID, 0)
    case.write(cycle, 0x30, 0xFFFF)
    case.read(cycle, km.STATUS)
    case.write(cycle, km.SHADOW_LEVEL, 0)
    case.read(cycle, km.STATUS)
    case.read(cycle, km.SHADOW_LEVEL)

    case.idle(1600)
    first = case.frame(noise_picture(random, lines, width), period)

    # After the copy: sticky bits stay until cleared
    cycle = first + QUIET_AFTER + 20
    case.read(cycle, km.STATUS)
    case.read(cycle, km.CTRL)
    case.read(cycle, km.FRAMES)
    case.write(cycle, km.STATUS, 0x01FC)
    case.read(cycle, km.STATUS)
    case.write(cycle, km.STATUS, 0x0002)
    case.read(cycle, km.STATUS)

    # A pixel-domain event cleared by W1C, then a second update
    second = case.length
    change = {km.CLIP: 90, km.SHADOW_X: signed6(-9)}
    case.program_before(second + 6 * 160, change, ctrl)
    luma = noise_picture(random, lines, width)
    case.line(luma[0], width + 20, sof=True)
    case.line(luma[1][:8], period - width - 20)
    case.line(luma[1], period)
    case.line(luma[2], period)
    case.idle(4 * period)
    event = second + width + 20
    case.read(event + STATUS_WAIT, km.STATUS)
    case.write(event + STATUS_WAIT, km.STATUS, 1 << km.SHORT_PERIOD)
    case.read(event + STATUS_WAIT, km.STATUS)
    case.last_sof = second
    case.idle(6 * 160 - (case.length - second))
    third = case.frame(noise_picture(random, lines, width), period)
    case.read(third + QUIET_AFTER + 20, km.CLIP)
    case.read(third + QUIET_AFTER + 20, km.FRAMES)
    case.read(third + QUIET_AFTER + 20, km.STATUS)
    return case.build(directory, model)


def violations_case(directory, model):
    case = Case("violations", 15)
    random = case.random
    registers, ctrl = smooth_settings(3, morph=2)
    case.program(4, registers, ctrl)
    case.idle(700)

    def check(event, bits):
        cycle = max(event + STATUS_WAIT, case.last_sof + QUIET_AFTER + 10)
        case.read(cycle, km.STATUS, intent=bits)
        case.write(cycle, km.STATUS, km.STICKY_MASK)
        case.read(cycle, km.STATUS, intent=0)
        if case.length < cycle + 40 + UPDATE_AHEAD + 40:
            case.idle(cycle + 40 + UPDATE_AHEAD + 40 - case.length)

    def blank_until(cycle):
        if cycle > case.length:
            case.idle(cycle - case.length)

    # Long first line: W = 3840, samples past 3840 ignored
    width, period = 3840, 4000
    luma = noise_picture(random, 3, width)
    sof = case.line(np.concatenate([luma[0], np.full(60, 1023)]), period,
                    sof=True)
    case.line(luma[1], period)
    case.line(luma[2], period)
    case.idle(4 * period)
    case.last_sof = sof
    check(sof + 3900, 1 << km.LONG_LINE)

    width, period, lines = 96, 160, 4

    # Odd and short first lines
    for bad in (97, 62):
        case.program_before(case.length, {km.LINES: lines}, ctrl)
        luma = noise_picture(random, lines, max(width, bad))
        sof = case.line(luma[0][:bad], period, sof=True)
        for row in range(1, lines):
            case.line(luma[row][:bad], period)
        case.idle(4 * period)
        case.last_sof = sof
        check(sof + bad, 1 << km.BAD_WIDTH)

    # Later lines shorter and longer than W, still taken as W samples
    luma = noise_picture(random, lines, width)
    sof = case.line(luma[0], period, sof=True)
    case.line(luma[1], period, valid=width - 10)
    case.line(luma[2], period, valid=width + 7)
    case.line(luma[3], period)
    case.idle(4 * period)
    case.last_sof = sof
    check(sof + 2 * period + width + 7, 1 << km.WIDTH_CHANGE)

    # SOL too early, and an SOL that ends the first line
    luma = noise_picture(random, lines, width)
    sof = case.line(luma[0], width + 20, sof=True)
    case.line(luma[1][:8], period - width - 20)
    for row in range(1, lines):
        case.line(luma[row], period)
    case.idle(4 * period)
    case.last_sof = sof
    check(sof + period, 1 << km.SHORT_PERIOD)

    luma = noise_picture(random, lines, width)
    sof = case.line(np.concatenate([luma[0], luma[1][:40]]), period, sof=True)
    case.mark(sof + width, km.STIM_SOL)
    for row in range(1, lines):
        case.line(luma[row], period)
    case.idle(4 * period)
    case.last_sof = sof
    check(sof + period, 1 << km.SHORT_PERIOD)

    # One line more than LINES
    luma = noise_picture(random, lines + 1, width)
    sof = case.frame(luma, period)
    check(sof + lines * period, 1 << km.EXTRA_LINE)

    # Stray flags in blanking set nothing
    luma = noise_picture(random, lines, width)
    sof = case.frame(luma, period)
    case.mark(sof + lines * period + 5 * period // 2, km.STIM_SOL | km.STIM_SOF)
    case.mark(sof + lines * period + 3 * period, km.STIM_VALID | km.STIM_SOF)
    case.mark(sof + (lines + 3) * period + 3, km.STIM_VALID | km.STIM_SOL)
    check(sof + (lines + 3) * period, 0)

    # SOF while the frame still waits for lines, cutting output line 0
    luma = noise_picture(random, 6, width)
    case.program_before(case.length, {km.LINES: 6}, ctrl)
    sof = case.length
    for row in range(4):
        case.line(luma[row], period, sof=(row == 0))
    early = sof + 3 * period + width + 20
    case.last_sof = sof
    case.truncate(early)
    case.frame(noise_picture(random, 6, width), period)
    check(early, 1 << km.EARLY_SOF)

    # SOF during the issued lines
    case.program_before(case.length, {km.LINES: 3}, ctrl)
    luma = noise_picture(random, 3, width)
    sof = case.frame(luma, period, blank_lines=0)
    early = sof + 3 * period + K + 10
    blank_until(early)
    luma = noise_picture(random, 3, width)
    case.frame(luma, period)
    check(early, 1 << km.EARLY_SOF)

    # Early SOF that also takes an update clearing ENABLE
    period_long = 420
    luma = noise_picture(random, 6, width)
    case.program_before(case.length, {km.LINES: 6}, ctrl)
    sof = case.length
    for row in range(4):
        case.line(luma[row], period_long, sof=(row == 0))
    early = sof + 3 * period_long + width + 20
    case.last_sof = sof
    case.program_before(early, {}, ctrl & ~km.CTRL_ENABLE)
    case.truncate(early)
    case.frame(noise_picture(random, 6, width), period)
    check(early, 1 << km.EARLY_SOF)

    # LINES below 3
    for low in (2, 0):
        case.program_before(case.length, {km.LINES: low}, ctrl)
        sof = case.frame(noise_picture(random, 3, width), period)
        check(sof, 1 << km.LINES_LOW)

    # Back to normal, and SOLs with no frame after a pixel reset
    case.program_before(case.length, {km.LINES: lines}, ctrl)
    sof = case.frame(noise_picture(random, lines, width), period)
    reset = case.length + period
    case.reset_pix(reset)
    case.idle(3 * period)
    for row in range(3):
        case.line(noise_picture(random, 1, width)[0], period)
    check(case.length, 0)
    case.idle(2 * period)
    case.last_sof = sof
    case.program_before(case.length, {}, ctrl)
    case.frame(noise_picture(random, lines, width), period)
    case.idle(100)
    case.read(case.length - 60, km.FRAMES)
    return case.build(directory, model)


def resets_case(directory, model):
    case = Case("resets", 16)
    random = case.random
    width, period, lines = 64, 96, 3
    registers, ctrl = smooth_settings(lines, morph=1)
    case.program(4, registers, ctrl)
    case.idle(700)

    def frame():
        return case.frame(noise_picture(random, lines, width), period)

    # Pixel reset alone during output, then an SOF in its first cycle
    sof = frame()
    case.reset_pix(sof + 3 * period + K + 20)
    case.last_sof = sof
    restart = case.length
    case.reset_pix(restart - PIX_RESET_CYCLES - 2)
    frame()
    case.read(restart + STATUS_WAIT, km.FRAMES, soft=True)
    case.read(restart + 2 * STATUS_WAIT, km.STATUS)
    case.program_before(case.length, {}, ctrl)
    frame()

    # Register reset alone during register traffic and video
    sof = frame()
    burst = sof + QUIET_AFTER + 20
    for number in range(6):
        address = [km.CLIP, km.GAIN, km.SHADOW_LEVEL][number % 3]
        value = int(random.randint(0, 0x400))
        case.write(burst, address, value)
        case.read(burst, address)
        case.read(burst, km.STATUS)
    case.reset_reg(burst + 60)
    case.write(burst + 80, km.CLIP, 77)
    case.read(burst + 80, km.CLIP)
    case.read(burst + 80, km.STATUS)
    case.read(burst + 80, km.FRAMES, soft=True)
    case.idle(burst + 260 + UPDATE_AHEAD + 40 - case.length)
    case.program_before(case.length, {km.CLIP: 150}, ctrl)
    frame()

    # Both resets together, in either order
    sof = frame()
    case.reset_reg(sof + 2 * period)
    case.reset_pix(sof + 2 * period + 10)
    case.write(sof + 2 * period + 20, km.GAIN, 0x300)
    case.read(sof + 2 * period + 20, km.GAIN)
    case.program_before(case.length, {}, ctrl)
    frame()
    sof = frame()
    case.reset_pix(sof + 4 * period)
    case.reset_reg(sof + 4 * period + 8)
    case.write(sof + 4 * period + 30, km.CLIP, 120)
    case.program_before(case.length, {}, ctrl)
    frame()

    # Pixel reset in each cycle around a settings transfer
    for offset in range(-6, 40, 3):
        sof = case.length
        case.program_before(sof, {km.CLIP: int(random.randint(0, 400)),
                                  km.GAIN: int(random.randint(0x100, 0x800))},
                            ctrl)
        frame()
        case.reset_pix(sof + offset)
        case.program_before(case.length, {}, ctrl)
        recovery = frame()
        case.write(recovery + QUIET_AFTER + 10, km.STATUS, 1 << km.WRITE_DROPPED)
    case.read(case.length - 2 * period, km.STATUS)

    # Register reset in each cycle around a settings transfer
    for offset in range(-16, 44, 4):
        sof = case.length
        case.program_before(sof, {km.CLIP: int(random.randint(0, 400)),
                                  km.SHADOW_X: signed6(int(random.randint(-16, 17)))},
                            ctrl)
        frame()
        case.reset_reg(sof + offset)
        case.read(sof + offset + 20, km.CLIP)
    case.program_before(case.length, {}, ctrl)
    frame()

    # Both resets around a settings transfer
    for offset in (-8, 0, 8, 16, 24):
        sof = case.length
        case.program_before(sof, {km.CLIP: int(random.randint(0, 400))}, ctrl)
        frame()
        case.reset_pix(sof + offset)
        case.reset_reg(sof + offset + 3)
        case.program_before(case.length, {}, ctrl)
        frame()

    # SOF in the last cycle that a pixel reset still ignores, with an update
    # written during the reset: neither the SOF nor the copy may happen there
    start = case.length + 20
    length = 400
    case.reset_pix(start, length)
    case.program(start + 60, {km.CLIP: int(random.randint(0, 400))}, ctrl)
    case.idle(start + length + 1 - case.length)
    frame()
    taken = frame()
    case.read(taken + QUIET_AFTER, km.FRAMES)
    case.read(taken + QUIET_AFTER, km.CTRL)

    case.idle(100)
    case.read(case.length - 60, km.STATUS)
    case.allowed_unchecked = 8 * width * lines
    return case.build(directory, model)


def testmode_case(directory, model):
    case = Case("testmode", 18)
    case.test_mode = True
    random = case.random
    width, period, lines = 64, 96, 5
    registers, ctrl = smooth_settings(lines, morph=1)
    case.read(4, km.ID)
    case.program(4, registers, ctrl)
    case.idle(700)

    def frame():
        return case.frame(noise_picture(random, lines, width), period)

    # The documents fix what a reset does in test mode, but not the edge on
    # which the bypassed port acts. The outputs of the two cycles after a
    # pixel reset port falls are therefore left open, and no video or
    # register access comes near a reset edge.
    def pixel_reset(cycle):
        case.reset_pix(cycle)
        case.open_cycles.extend([cycle + 1, cycle + 2])

    # Frames through the bypassed synchronizers
    frame()
    sof = frame()

    # Pixel reset in the middle of output line 1, while the input is in blanking
    pixel_reset(sof + 4 * period + width + 10)
    frame()
    case.read(case.length - 2 * period, km.FRAMES)
    case.program_before(case.length, {}, ctrl)
    frame()

    # A sticky error and a pending update, both cleared by a register reset
    luma = noise_picture(random, lines, width)
    sof = case.line(luma[0], width + 20, sof=True)
    case.line(luma[1][:8], period - width - 20)
    for row in range(1, lines):
        case.line(luma[row], period)
    case.idle(4 * period)
    case.last_sof = sof
    check = sof + QUIET_AFTER + 20
    case.read(check, km.STATUS, intent=1 << km.SHORT_PERIOD)
    case.program(check + 40, {km.CLIP: 700}, ctrl)
    case.reset_reg(check + 200)
    case.read(check + 300, km.STATUS, intent=0)
    case.read(check + 300, km.CLIP, intent=700)
    case.idle(check + 300 + UPDATE_AHEAD - case.length)
    frame()

    # Both resets together, then an update and a frame
    quiet = case.length + 100
    pixel_reset(quiet)
    case.reset_reg(quiet + 5)
    case.idle(quiet + 150 - case.length)
    case.program_before(case.length + UPDATE_AHEAD + 300, {km.CLIP: 90}, ctrl)
    case.idle(UPDATE_AHEAD + 300)
    sof = frame()
    case.read(sof + QUIET_AFTER, km.FRAMES)
    case.read(sof + QUIET_AFTER, km.STATUS)

    # Keep video and register accesses away from every reset edge
    stim = case.stimulus()
    for bit, cycle, length in case.resets:
        for edge in (cycle, cycle + length):
            if bit == km.STIM_RST_PIX and np.any(stim[edge - 3:edge + 4] & km.STIM_VALID):
                raise ValueError("testmode: video within 3 cycles of the "
                                 "pixel reset edge at %d" % edge)
            if bit == km.STIM_RST_REG and any(abs(operation["cycle"] - edge) < 40
                                              for operation in case.operations):
                raise ValueError("testmode: register access within 40 cycles "
                                 "of the register reset edge at %d" % edge)
    return case.build(directory, model)


def output_code(value):
    return np.minimum(1023, (value + 32) >> 6)


def tie_row(random, width, clip, gain, hcoef, vsum, level, kinds):
    """Luma of one line, repeated down the frame, with every other pixel on a
    rounding tie whose step of one reaches the 10-bit port.

    The two newest keys of each such window are the free choice.
    """
    keys = km.key_generator(np.arange(1024), clip, gain)
    luma = random.randint(0, 1024, width)
    centre = (HTAPS - 1) // 2
    found = dict((kind, 0) for kind in kinds)
    fine = np.arange(1024)

    def vertical(h):
        return np.minimum(65535, (vsum * h + 2048) >> 12)

    for x in range(centre + 1, width - centre, 2):
        fixed = 2048
        for i in range(HTAPS - 2):
            fixed += hcoef[i] * int(keys[luma[x + i - centre]])
        coarse = random.choice(1024, 512, replace=False)
        total = (fixed + hcoef[HTAPS - 2] * keys[coarse][:, None]
                 + hcoef[HTAPS - 1] * keys[fine][None, :])
        h = np.minimum(65535, total >> 12)
        v = vertical(h)
        vertical_total = vsum * h + 2048
        shadow_total = level * v + 128
        shadow = shadow_total >> 8

        kind = kinds[(x // 2) % len(kinds)]
        if kind == "h_low":
            hit = ((total & 4095) == 0) & (total >> 12 <= 65535) \
                & (output_code(vertical(h - 1)) != output_code(v))
        elif kind == "h_high":
            hit = ((total & 4095) >= 4094) & (total >> 12 < 65535) \
                & (output_code(vertical(h + 1)) != output_code(v))
        elif kind == "v_low":
            hit = ((vertical_total & 4095) == 0) & (v < 65535) \
                & (output_code(v - 1) != output_code(v))
        elif kind == "v_high":
            # An exact tie here needs one h in 2^18 for a given sum, so the
            # highest remainder within 64 of the step is taken instead
            hit = ((vertical_total & 4095) >= 4032) & (v < 65535) \
                & (output_code(v + 1) != output_code(v))
            if hit.any():
                hit &= (vertical_total & 4095) == (vertical_total & 4095)[hit].max()
        elif kind == "shadow_low":
            hit = ((shadow_total & 255) == 0) \
                & (output_code(shadow - 1) != output_code(shadow))
        else:
            hit = ((shadow_total & 255) == 255) \
                & (output_code(shadow + 1) != output_code(shadow))
        rows, columns = np.nonzero(hit)
        if len(rows) == 0:
            continue
        pick = random.randint(len(rows))
        luma[x + centre - 1] = coarse[rows[pick]]
        luma[x + centre] = fine[columns[pick]]
        found[kind] += 1
    return luma, found


def datapath_case(directory, model):
    case = Case("datapath", 17)
    random = case.random
    width, period, lines = 128, 160, 4

    case.idle(700)
    kinds = ["h_low", "h_high", "v_low", "v_high", "shadow_low", "shadow_high"]
    ties = dict((kind, 0) for kind in kinds)

    for index in range(48):
        registers = {km.LINES: lines,
                     km.SHADOW_X: signed6(int(random.randint(-16, 17))),
                     km.SHADOW_Y: int(random.randint(0, 3)),
                     km.SHADOW_LEVEL: int(random.randint(1, 256))}
        ctrl = km.CTRL_ENABLE | km.CTRL_FILTER | km.CTRL_SHADOW

        if index % 2 == 0:
            # Full-range coefficients and keys, summing from below 1.0 to 13
            scale = [0.2, 1.0, 1.0, 2.0, 4.0, 13.0][(index // 2) % 6]
            hcoef = random.randint(0, 4096, HTAPS)
            if scale < 13.0:
                hcoef = hcoef * (4096 * scale) / max(1, hcoef.sum())
                hcoef = hcoef + random.randint(-40, 41, HTAPS)
            hcoef = np.clip(hcoef, 0, 4095).astype(np.int64)
            vcoef = random.randint(0, 4096, 5)
            if index % 4 == 0:
                vcoef = np.clip(vcoef * 4096 // max(1, vcoef.sum())
                                + random.randint(-30, 31, 5), 0, 4095)
            registers[km.CLIP] = int(random.randint(0, 200))
            registers[km.GAIN] = int(random.choice([random.randint(0x40, 0x200),
                                                    random.randint(0x200, 0x10000)]))
            ctrl |= int(random.randint(4)) << km.CTRL_MORPH_SHIFT
            luma = random.randint(0, 1024, (lines, width))
            luma[:, random.randint(width):] = random.randint(900, 1024)
        else:
            # Rounding ties in h, v and the shadow, seen at the port
            hcoef = random.randint(0, 4096, HTAPS)
            hcoef = hcoef * int(random.randint(2048, 12288)) // max(1, hcoef.sum())
            hcoef[HTAPS - 1] |= 1
            hcoef = np.clip(hcoef, 0, 4095).astype(np.int64)

            # A v tie needs the vertical sum at 2048 x odd for a step down,
            # and odd for a step up, and a shadow step up needs an odd level
            focus = (index // 2) % 3
            target = [int(random.randint(2048, 16384)),
                      2048 * int(random.choice([1, 3, 5, 7])),
                      int(random.randint(1024, 8192)) | 1][focus]
            vcoef = random.randint(0, 4096, 5)
            vcoef = np.clip(vcoef * target // max(1, vcoef.sum()), 0, 4095)
            vcoef[2] = 0
            vcoef[2] = min(4095, max(0, target - int(vcoef.sum())))
            vcoef = vcoef.astype(np.int64)
            if focus == 2:
                registers[km.SHADOW_LEVEL] |= 1
            registers[km.CLIP] = int(random.randint(0, 64))
            registers[km.GAIN] = int(random.randint(0x20, 0x180))
            ctrl |= int(random.choice([0, 3])) << km.CTRL_MORPH_SHIFT
            row, found = tie_row(random, width, registers[km.CLIP],
                                 registers[km.GAIN], [int(c) for c in hcoef],
                                 int(vcoef.sum()), registers[km.SHADOW_LEVEL],
                                 [["h_low", "h_high"], ["v_low", "shadow_low"],
                                  ["v_high", "shadow_high"]][focus])
            for kind, count in found.items():
                ties[kind] += count
            luma = np.tile(row, (lines, 1))

        for i in range(HTAPS):
            registers[km.HCOEF + i] = int(hcoef[i])
        for j in range(5):
            registers[km.VCOEF + j] = int(vcoef[j])
        case.program_before(case.length, registers, ctrl)
        case.frame(luma, period)

    case.idle(100)
    case.read(case.length - 60, km.STATUS)
    print("datapath   ties: %s" % ", ".join("%s %d" % item for item in ties.items()))
    if min(ties.values()) < 20:
        raise ValueError("datapath: too few rounding ties of some kind: %s" % ties)
    return case.build(directory, model)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.out, exist_ok=True)
    model = km.CycleModel(HTAPS)

    builders = {
        "workload": lambda: video_case("workload", 3935, True, 21).build(
            arguments.out, model),
        "partial": lambda: video_case("partial", 8170, True, 22).build(
            arguments.out, model),
        "idle": lambda: video_case("idle", 3935, False, 23).build(
            arguments.out, model),
        "frames": lambda: frames_case(arguments.out, model),
        "shadow": lambda: shadow_case(arguments.out, model),
        "enables": lambda: enables_case(arguments.out, model),
        "regport": lambda: regport_case(arguments.out, model),
        "resets": lambda: resets_case(arguments.out, model),
        "violations": lambda: violations_case(arguments.out, model),
        "datapath": lambda: datapath_case(arguments.out, model),
        "testmode": lambda: testmode_case(arguments.out, model),
    }
    for name, builder in builders.items():
        if arguments.only and name not in arguments.only:
            continue
        builder()


if __name__ == "__main__":
    main()
