#!/usr/bin/env python3
import argparse
import filecmp
import pathlib
import sys
import tempfile
from dataclasses import dataclass
from functools import partial

from mgi_model import (
    CHANNEL_BASE,
    CHANNEL_WINDOW,
    CHANNELS,
    COMMAND,
    COMMAND_APPLY,
    COMMAND_RESTART,
    DELAY_MAX,
    FADE_RATE_MAX,
    FADE_TABLE,
    GAIN_AZ,
    GAIN_EL,
    OKAY,
    REFL_TABLE,
    SCEN_HI,
    SCEN_LO,
    SLOPE_AZ,
    SLOPE_EL,
    TABLE_WORDS,
    TAP0,
    NewbergMgi,
    pack_complex,
)

ROOT = pathlib.Path(__file__).resolve().parent.parent
VECTORS = ROOT / "tests" / "cases" / "vectors"

END_MARKER = "ffff00000000"
TAIL = 330               # idle lines after the last target, over 254 + 16
APPLY_MARGIN = 128       # cycles from the apply to the first stimulus line, with room
RESTART_WINDOW = 16      # fading coefficient not specified this long after a restart
APPLY_SPACING = 64       # lines between stimulus applies, over the bus time and the 16-cycle hold
PREFETCH_ENTRIES = 4
FILES = ("config.hex", "stim.hex", "expect.hex")


# NOISE

class Noise:
    def __init__(self, seed):
        self.state = seed & 0xFFFFFFFFFFFFFFFF

    def next(self):
        self.state = (self.state + 0x9E3779B97F4A7C15) & 0xFFFFFFFFFFFFFFFF
        value = self.state
        value = ((value ^ (value >> 30)) * 0xBF58476D1CE4E5B9) & 0xFFFFFFFFFFFFFFFF
        value = ((value ^ (value >> 27)) * 0x94D049BB133111EB) & 0xFFFFFFFFFFFFFFFF
        return value ^ (value >> 31)

    def integer(self, low, high):
        return low + self.next() % (high - low + 1)

    def sign(self):
        return 1 if self.next() & 1 else -1

    def pair(self, low, high):
        return (self.integer(low, high), self.integer(low, high))

    def large(self, low, high):
        return self.sign() * self.integer(low, high)

    def shuffle(self, items):
        for k in range(len(items) - 1, 0, -1):
            j = self.integer(0, k)
            items[k], items[j] = items[j], items[k]


# CASE DESCRIPTION

@dataclass
class Tap:
    offset: int
    enable: bool
    rate: int


@dataclass
class Setup:
    delay: int
    angle: int
    amplitude: int
    refl: tuple
    phase_rate: int
    slope_az: int
    slope_el_direct: int
    slope_el_image: int
    taps: list
    fade: list


@dataclass
class Case:
    setups: list
    gain_az: tuple
    gain_el: tuple
    stimulus: list
    config_cycles: int = 0
    restart_window_exact: bool = False
    rearm_lines: tuple = ()


def fade_table(noise, low, high):
    return [noise.pair(low, high) for _ in range(TABLE_WORDS)]


def idle_lines(count):
    return [[(False, 0, 0)] * CHANNELS for _ in range(count)]


def place(stimulus, channel, start, samples):
    for k, sample in enumerate(samples):
        stimulus[start + k][channel] = (True, sample[0], sample[1])


def finish(stimulus):
    last = max(n for n, line in enumerate(stimulus) if any(target[0] for target in line))
    return stimulus[: last + 1] + idle_lines(TAIL)


# CONFIGURATION

def fade_entries(setup, cycles, taps):
    rate = max(min(tap.rate, FADE_RATE_MAX) for tap in setup.taps[:taps])
    count = (((APPLY_MARGIN + cycles) * rate) >> 16) + 1 + PREFETCH_ENTRIES
    return range(min(count, TABLE_WORDS))


def configuration(case, taps):
    cycles = case.config_cycles or len(case.stimulus)
    writes = []
    for channel, setup in enumerate(case.setups):
        base = CHANNEL_BASE + CHANNEL_WINDOW * channel

        # tables ahead of the angle write
        writes.append((base + REFL_TABLE + 4 * setup.angle, pack_complex(setup.refl)))
        for index in fade_entries(setup, cycles, taps):
            writes.append((base + FADE_TABLE + 4 * index, pack_complex(setup.fade[index])))

        # parameters
        writes.append((base + SCEN_LO, setup.delay | setup.angle << 8 | (setup.amplitude & 0xFFFF) << 16))
        writes.append((base + SCEN_HI, setup.phase_rate))
        writes.append((base + SLOPE_AZ, setup.slope_az & 0xFFFF))
        writes.append((base + SLOPE_EL, (setup.slope_el_direct & 0xFFFF) | (setup.slope_el_image & 0xFFFF) << 16))
        for t in range(taps):
            tap = setup.taps[t]
            writes.append((base + TAP0 + 4 * t, (tap.offset - 1) | int(tap.enable) << 8 | tap.rate << 16))

    writes.append((GAIN_AZ, pack_complex(case.gain_az)))
    writes.append((GAIN_EL, pack_complex(case.gain_el)))
    return writes


def clear_restart_window(case, taps):
    # A sample that reaches an enabled tap within 16 cycles of its channel's
    # first valid sample is sent as zero, because the fading coefficient there
    # is not specified and a zero image word makes the tap output zero anyway.
    for channel, setup in enumerate(case.setups):
        valid_times = [n for n, line in enumerate(case.stimulus) if line[channel][0]]
        if not valid_times:
            continue
        first = valid_times[0]
        delay = min(setup.delay, DELAY_MAX)
        for tap in setup.taps[:taps]:
            if not tap.enable:
                continue
            for n in range(first, first + RESTART_WINDOW - delay - tap.offset + 1):
                if case.stimulus[n][channel][0]:
                    case.stimulus[n][channel] = (True, 0, 0)


# CASES

def workload_case(taps):
    noise = Noise(0x1001)
    setups = [
        Setup(37, 0x21, 0x2400, (-0x3A00, 0x1C00), 0x0147AE15, 0x0E00, 0x1400, -0x1200,
              [Tap(3, True, 0x0300), Tap(11, True, 0x0500)], fade_table(noise, -0x3000, 0x3000)),
        Setup(90, 0x47, -0x1E00, (0x3000, -0x2600), 0x00C49BA5, -0x0A00, 0x1800, 0x0C00,
              [Tap(7, True, 0x0A00), Tap(14, True, 0x0200)], fade_table(noise, -0x3000, 0x3000)),
        Setup(143, 0x6C, 0x2A00, (0x1200, 0x3800), 0xFE3B9C01, 0x1600, -0x1000, 0x1A00,
              [Tap(12, True, 0x0180), Tap(2, True, 0x0800)], fade_table(noise, -0x3000, 0x3000)),
        Setup(201, 0x93, 0x1A00, (-0x2800, -0x2E00), 0x02D82D83, 0x0800, 0x2000, -0x1C00,
              [Tap(16, True, 0x0C00), Tap(5, True, 0x0100)], fade_table(noise, -0x3000, 0x3000)),
    ]
    stimulus = [[(True, *noise.pair(-900, 900)) for _ in range(CHANNELS)] for _ in range(2000)]
    return Case(setups, (0x3F00, 0x0280), (0x4100, -0x0200), finish(stimulus))


def virus_case(taps):
    noise = Noise(0x1002)
    setups = []
    for channel, (delay, rate) in enumerate(zip((29, 101, 166, 233), (0x7FFFFFFF, 0x7FFFFFFD, 0x7FFFFFFB, 0x7FFFFFF9))):
        setups.append(Setup(
            delay,
            noise.integer(0, 255),
            noise.large(0x7000, 0x7FFF),
            (noise.large(0x5000, 0x7FFF), noise.large(0x5000, 0x7FFF)),
            rate,
            noise.large(0x5000, 0x7FFF),
            noise.large(0x5000, 0x7FFF),
            noise.large(0x5000, 0x7FFF),
            [Tap(noise.integer(1, 16), True, FADE_RATE_MAX) for _ in range(2)],
            fade_table(noise, -0x8000, 0x7FFF),
        ))
    stimulus = [[(True, *noise.pair(-2048, 2047)) for _ in range(CHANNELS)] for _ in range(2000)]
    return Case(setups, (0x5A00, -0x3000), (-0x4800, 0x5000), finish(stimulus))


def idle_case(taps):
    workload = workload_case(taps)
    return Case(workload.setups, workload.gain_az, workload.gain_el, idle_lines(500),
                config_cycles=len(workload.stimulus))


def limits_delay_case(seed, delay, taps):
    noise = Noise(seed)
    offsets = ((1, 9), (16, 4), (6, 13), (11, 2))
    rates = (0x0200, 0x0700, 0x0140, 0x0A00)
    phase_rates = (0x00A3D70B, 0x0F5C28F7, 0xFD70A3D7, 0x051EB853)
    impulses = [(2047, 0), (0, -2048), (-2048, 2047), (1024, 1024), (-1, 0),
                (0, 1), (-700, -1500), (1999, -3), (5, -2048), (-2048, -2048)]
    setups = []
    for channel in range(CHANNELS):
        setups.append(Setup(
            delay,
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x5000, 0x5000),
            phase_rates[channel],
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, rates[channel]) for offset in offsets[channel]],
            fade_table(noise, -0x4000, 0x4000),
        ))
    stimulus = idle_lines(640)
    for channel in range(CHANNELS):
        start = 3 * channel
        place(stimulus, channel, start, [noise.pair(-1500, 1500) for _ in range(24)])
        for j, impulse in enumerate(impulses):
            place(stimulus, channel, start + 60 + 37 * j + channel, [impulse])
        place(stimulus, channel, start + 560, [noise.pair(-1500, 1500) for _ in range(30)])
    return Case(setups, (0x4000, 0), (0x3C00, 0x0600), finish(stimulus))


def limits_tap_case(seed, offset, other, taps):
    noise = Noise(seed)
    setups = []
    for channel, rate in enumerate((0x0400, 0x1000, 0x2000, 0x4000)):
        setups.append(Setup(
            DELAY_MAX,
            noise.integer(0, 255),
            noise.large(0x0800, 0x2000),
            noise.pair(-0x4000, 0x4000),
            noise.integer(0, 0xFFFFFFFF) | 1,
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, rate), Tap(other, True, rate >> 1)],
            fade_table(noise, -0x6000, 0x6000),
        ))
    stimulus = idle_lines(200)
    for channel in range(CHANNELS):
        start = 2 * channel
        place(stimulus, channel, start, [noise.pair(-2048, 2047) for _ in range(40)])
        for j in range(5):
            place(stimulus, channel, start + 60 + 20 * j, [noise.pair(-2048, 2047)])
    return Case(setups, (0x3800, -0x0900), (0x4400, 0x0400), finish(stimulus))


def saturation_case(taps):
    noise = Noise(0x1008)
    flat = [(0x7FFF, 0)] * TABLE_WORDS
    setups = [
        Setup(10, 0x10, 0x7FFF, (0x7FFF, 0), 0, 0x7FFF, 0x7FFF, 0x7FFF,
              [Tap(8, True, 0x0100), Tap(12, True, 0x0100)], flat),
        Setup(20, 0x20, 0x7FFF, (0x7FFF, 0), 0, -0x8000, -0x8000, 0x7FFF,
              [Tap(8, True, 0x0100), Tap(3, True, 0x0100)], flat),
        Setup(30, 0x30, -0x8000, (0x7FFF, 0x7FFF), 0x00400000, 0x7FFF, 0x7FFF, -0x8000,
              [Tap(8, True, 0x0100), Tap(16, True, 0x0100)], flat),
        Setup(40, 0x40, 0x7FFF, (-0x8000, 0x4000), 0x00C00000, 0x4000, -0x8000, -0x8000,
              [Tap(8, True, 0x0100), Tap(1, True, 0x0100)], flat),
    ]
    segments = [
        lambda: (2047, -2048),
        lambda: (-2048, 2047),
        lambda: (2047, 2047),
        lambda: (-2048, -2048),
        lambda: noise.pair(-2048, 2047),
        lambda: noise.pair(-200, 200),
        lambda: (1400, -1400),
    ]
    stimulus = []
    for sample in segments:
        values = [sample() for _ in range(150)]
        stimulus += [[(True, *value) for _ in range(CHANNELS)] for value in values]
    return Case(setups, (0x7FFF, 0), (0x7FFF, -0x8000), finish(stimulus))


def sparse_alternate_case(taps):
    noise = Noise(0x1009)
    setups = []
    for channel, (delay, offsets) in enumerate(zip((45, 120, 77, 210), ((1, 16), (16, 1), (16, 1), (1, 16)))):
        setups.append(Setup(
            delay,
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x4000, 0x4000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, noise.integer(0x0100, 0x0800)) for offset in offsets],
            fade_table(noise, -0x4000, 0x4000),
        ))

    # inputs on idle cycles carry noise, which must never enter the datapath
    stimulus = []
    for n in range(1200):
        line = []
        for channel in range(CHANNELS):
            line.append(((n + channel) % 2 == 0, *noise.pair(-2048, 2047)))
        stimulus.append(line)
    active = finish(stimulus)
    return Case(setups, (0x4200, 0x0300), (0x3E00, -0x0500), active)


def sparse_bursts_case(taps):
    noise = Noise(0x100A)
    setups = []
    delays = (60, 254, 200, 5)
    offsets = ((1, 16), (16, 1), (1, 16), (16, 1))
    rates = (0x0300, 0x0800, 0x0180, 0x9000)
    for channel in range(CHANNELS):
        setups.append(Setup(
            delays[channel],
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x4000, 0x4000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, rates[channel]) for offset in offsets[channel]],
            fade_table(noise, -0x4000, 0x4000),
        ))
    bursts = []
    for channel in range(CHANNELS):
        gaps = [1, 2, 255, 256, 257, 258, 259, 300] + [noise.integer(1, 300) for _ in range(10)]
        noise.shuffle(gaps)
        time = channel
        for gap in gaps + [0]:
            samples = [noise.pair(-2048, 2047) for _ in range(noise.integer(1, 40))]
            bursts.append((channel, time, samples))
            time += len(samples) + gap
    stimulus = idle_lines(max(time + len(samples) for channel, time, samples in bursts))
    for channel, time, samples in bursts:
        place(stimulus, channel, time, samples)
    return Case(setups, (0x4000, 0), (0x4000, 0), finish(stimulus))


def idle_gap_case(taps):
    noise = Noise(0x100B)
    setups = []
    for channel, offset in enumerate((4, 9, 13, 16)):
        setups.append(Setup(
            200,
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x5000, 0x5000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, 0x0400), Tap(17 - offset, True, 0x0200)],
            fade_table(noise, -0x4000, 0x4000),
        ))
    stimulus = idle_lines(960)
    for channel in range(CHANNELS):
        place(stimulus, channel, channel, [noise.pair(-2048, 2047) for _ in range(300)])
        place(stimulus, channel, channel + 300 + 400, [noise.pair(-2048, 2047) for _ in range(250)])
    return Case(setups, (0x4000, 0), (0x4000, 0), finish(stimulus))


def restart_case(taps):
    # Taps right behind the image at the highest fade rate use entries 0 to 4
    # within 16 cycles of the restart, where they read the copy of entries 0 to 3
    # that the restart loads. The angles lie on the entries that the taps pass.
    noise = Noise(0x100C)
    setups = []
    for channel, (delay, offset, rate, angle) in enumerate(zip((0, 1, 0, 2), (1, 1, 2, 1),
                                                            (0x4000, 0x3FFF, 0x4000, 0x2C00), (5, 6, 7, 9))):
        setups.append(Setup(
            delay,
            angle,
            noise.large(0x1000, 0x3000),
            noise.pair(-0x5000, 0x5000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            [Tap(offset, True, rate), Tap(offset + 3, True, rate >> 1)],
            fade_table(noise, -0x6000, 0x6000),
        ))
    stimulus = idle_lines(520)
    for channel in range(CHANNELS):
        place(stimulus, channel, 0, [noise.pair(-2048, 2047) for _ in range(160)])
        place(stimulus, channel, 460, [noise.pair(-2048, 2047) for _ in range(60)])
    return Case(setups, (0x3C00, 0x0500), (0x4200, -0x0300), finish(stimulus), restart_window_exact=True)


def restart_rearm_case(taps):
    # A restart armed with no target leaves the taps on their running accumulators
    # while the tail of the delay line plays, and the first sample after the arm
    # restarts them. The second arm falls while the tail of the second burst plays.
    noise = Noise(0x100D)
    setups = [
        Setup(120, 5, 0x4000, noise.pair(-0x7FFF, 0x7FFF), 0x00400000, 0x4000, 0x4000, 0x4000,
              [Tap(16, True, 0x2000), Tap(4, True, 0x1000)], fade_table(noise, -0x8000, 0x7FFF)),
    ]
    for delay, taps_used in ((0, (Tap(1, True, 0x4000), Tap(9, True, 0x0800))),
                             (254, (Tap(16, True, 0x0100), Tap(2, True, 0x3000))),
                             (37, (Tap(7, True, 0x3FFF), Tap(12, True, 0x0400)))):
        setups.append(Setup(
            delay,
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x5000, 0x5000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            list(taps_used),
            fade_table(noise, -0x8000, 0x7FFF),
        ))
    stimulus = idle_lines(1146)
    for channel in range(CHANNELS):
        place(stimulus, channel, 0, [noise.pair(-2048, 2047) for _ in range(300)])
        place(stimulus, channel, 700, [noise.pair(-2048, 2047) for _ in range(200)])
        place(stimulus, channel, 996, [noise.pair(-2048, 2047) for _ in range(150)])
    return Case(setups, (0x4000, 0), (0x4000, 0), finish(stimulus), restart_window_exact=True,
                rearm_lines=(300, 900))


def restart_gap_case(taps):
    # Every arm is followed by each channel's first sample after 0 to 31 cycles,
    # and every channel meets every gap once. Arms alternate between a channel
    # 2 tail that is still playing and stopped delay lines.
    noise = Noise(0x100E)
    setups = []
    for delay, taps_used in ((0, (Tap(1, True, 0x4000), Tap(6, True, 0x2000))),
                             (2, (Tap(1, True, 0x3FFF), Tap(14, True, 0x1000))),
                             (120, (Tap(16, True, 0x2000), Tap(3, True, 0x4000))),
                             (30, (Tap(2, True, 0x4000), Tap(9, True, 0x0C00)))):
        setups.append(Setup(
            delay,
            noise.integer(0, 255),
            noise.large(0x1000, 0x3000),
            noise.pair(-0x5000, 0x5000),
            noise.integer(0, 0xFFFFFFFF),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            noise.large(0x0800, 0x2000),
            list(taps_used),
            fade_table(noise, -0x8000, 0x7FFF),
        ))
    gaps = (0, 1, 3, 8, 11, 31)
    arms = (160, 340, 760, 940, 1360, 1540)
    stimulus = idle_lines(arms[-1] + max(gaps) + 60)
    for channel in range(CHANNELS):
        place(stimulus, channel, 0, [noise.pair(-2048, 2047) for _ in range(100)])
        for k, line in enumerate(arms):
            start = line + gaps[(k + channel) % len(gaps)]
            place(stimulus, channel, start, [noise.pair(-2048, 2047) for _ in range(60)])
    return Case(setups, (0x4000, 0), (0x4000, 0), finish(stimulus), restart_window_exact=True,
                rearm_lines=arms)


CASES = {
    "workload": workload_case,
    "virus": virus_case,
    "idle": idle_case,
    "limits_d0": partial(limits_delay_case, 0x1003, 0),
    "limits_d254": partial(limits_delay_case, 0x1004, 254),
    "limits_d255": partial(limits_delay_case, 0x1005, 255),
    "limits_tap1": partial(limits_tap_case, 0x1006, 1, 16),
    "limits_tap16": partial(limits_tap_case, 0x1007, 16, 1),
    "limits_saturation": saturation_case,
    "sparse_alternate": sparse_alternate_case,
    "sparse_bursts": sparse_bursts_case,
    "idle_gap_d200": idle_gap_case,
    "restart_prefetch": restart_case,
    "restart_rearm": restart_rearm_case,
    "restart_gap": restart_gap_case,
}


# CHECKS ON THE CASES

def check_saturation(channel_outputs, outputs):
    for level, rows in (("channel", [o for row in channel_outputs for o in row]), ("top", outputs)):
        for name in ("sum", "az", "el"):
            for part in range(2):
                values = {getattr(o, name)[part] for o in rows if o.valid}
                if not {32767, -32768} <= values:
                    raise AssertionError(f"limits_saturation: {level} {name}[{part}] does not saturate both ways")


def check_rearm_lines(name, case):
    # The bench starts each write early enough for the apply to land on its
    # line, and it can do that only on lines of one parity of axi_clk.
    previous = 0
    for line in case.rearm_lines:
        if line % 2 or line - previous < APPLY_SPACING or line >= len(case.stimulus):
            raise AssertionError(f"{name}: the apply in line {line} is odd, out of range or within "
                                 f"{APPLY_SPACING} lines of the previous one")
        previous = line


def check_case(name, case, outputs):
    tail = case.stimulus[-300:]
    if any(target[0] for line in tail for target in line):
        raise AssertionError(f"{name}: the stimulus does not end with 300 idle cycles")
    if outputs[-1].valid or outputs[-1].sum != (0, 0):
        raise AssertionError(f"{name}: the output has not returned to zero")


# FILES

def stim_line(targets, rearm=False):
    value = 1 << 100 | int(rearm) << 101
    for t, (valid, i, q) in enumerate(targets):
        value |= ((int(valid) << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)) << (25 * t)
    return f"{value:026x}"


def expect_line(output):
    value = int(output.valid)
    for pair in (output.sum, output.az, output.el):
        for part in pair:
            value = (value << 16) | (part & 0xFFFF)
    return f"{value:025x}"


def build(name, taps):
    case = CASES[name](taps)
    if not case.restart_window_exact:
        clear_restart_window(case, taps)

    model = NewbergMgi(taps)
    writes = configuration(case, taps)
    for address, data in writes:
        if model.write(address, data) != OKAY:
            raise AssertionError(f"{name}: write {address:#06x} not answered OKAY")
    model.write(COMMAND, COMMAND_APPLY | COMMAND_RESTART)

    check_rearm_lines(name, case)
    outputs = []
    channel_outputs = []
    for line, targets in enumerate(case.stimulus):
        if line in case.rearm_lines:
            model.write(COMMAND, COMMAND_APPLY | COMMAND_RESTART)
        outputs.append(model.step(targets))
        channel_outputs.append(model.channel_outputs)
    check_case(name, case, outputs)
    if name == "limits_saturation":
        check_saturation(channel_outputs, outputs)
    if name == "idle" and any(output.valid for output in outputs):
        raise AssertionError("idle: an output is valid")

    return {
        "config.hex": [f"{address:04x}{data:08x}" for address, data in writes] + [END_MARKER],
        "stim.hex": [stim_line(targets, line in case.rearm_lines) for line, targets in enumerate(case.stimulus)]
        + ["0" * 26],
        "expect.hex": [expect_line(output) for output in outputs],
    }


def write_cases(folder, names, taps):
    for name in names:
        target = folder / name
        target.mkdir(parents=True, exist_ok=True)
        for file_name, lines in build(name, taps).items():
            (target / file_name).write_text("\n".join(lines) + "\n")


def compare(folder, fresh, names):
    differences = []
    if set(names) == set(CASES) and folder.is_dir():
        committed = {path.name for path in folder.iterdir()}
        for name in sorted(committed - set(names)):
            differences.append(f"{name}: not generated by this script")
    for name in names:
        for file_name in FILES:
            old = folder / name / file_name
            new = fresh / name / file_name
            if not old.is_file():
                differences.append(f"{name}/{file_name}: missing")
            elif not filecmp.cmp(old, new, shallow=False):
                differences.append(f"{name}/{file_name}: differs")
    return differences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=pathlib.Path, default=VECTORS)
    parser.add_argument("--check", action="store_true")
    parser.add_argument("--taps", type=int, default=1, choices=(1, 2))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    for name in args.cases:
        if name not in CASES:
            parser.error(f"unknown case {name}")

    if not args.check:
        write_cases(args.out, args.cases, args.taps)
        return 0

    with tempfile.TemporaryDirectory() as scratch:
        fresh = pathlib.Path(scratch)
        write_cases(fresh, args.cases, args.taps)
        differences = compare(args.out, fresh, args.cases)
    for line in differences:
        print(line)
    if differences:
        print(f"FAIL: {len(differences)} vector files differ from the generator")
        return 1
    print(f"PASS: {len(args.cases)} cases match")
    return 0


if __name__ == "__main__":
    sys.exit(main())
