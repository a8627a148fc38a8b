import math
from collections import deque, namedtuple
from dataclasses import dataclass, field

# ADDRESS MAP

ID = 0x0000
CONTROL = 0x0004
COMMAND = 0x0008
STATUS = 0x000C
UPDATE_PERIOD = 0x0010
SEQ_LENGTH = 0x0014
GAIN_AZ = 0x0018
GAIN_EL = 0x001C
BIST_STATUS = 0x0020
TOP_REGISTERS_END = 0x0040

CHANNEL_BASE = 0x4000
CHANNEL_WINDOW = 0x1000
CHANNELS = 4

SCEN_LO = 0x000
SCEN_HI = 0x004
SLOPE_AZ = 0x008
SLOPE_EL = 0x00C
TAP0 = 0x010
TAP1 = 0x014
REFL = 0x018
REFL_TABLE = 0x400
FADE_TABLE = 0x800
TABLE_WORDS = 256

COMMAND_APPLY = 0x1
COMMAND_RESTART = 0x2

OKAY = 0
SLVERR = 2
DECERR = 3

ID_VALUE = 0x4D474901
GAIN_RESET = 0x00004000

# LIMITS

DELAY_MAX = 254
FADE_RATE_MAX = 0x4000
TAP_CHAIN = 16
LINE_TAIL = 256
PHASE_MASK = (1 << 32) - 1
FADE_MASK = (1 << 24) - 1

Word = namedtuple("Word", "valid value")
ChannelOutput = namedtuple("ChannelOutput", "valid sum az el")
Output = namedtuple("Output", "valid sum az el")

NO_WORD = Word(False, (0, 0))
ZERO = (0, 0)

# Power-up SRAM content as gate simulation fills it (valid, I = Q = -1). The
# fill rule must keep every such word from playing.
STALE_WORD = Word(True, (-1, -1))


class UnwrittenEntry(Exception):
    pass


class NotModelled(Exception):
    pass


# ARITHMETIC

def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        return value - (1 << bits)
    return value


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def sat16(value):
    return max(-32768, min(32767, value))


def complex_product(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def scale(a, factor):
    return (a[0] * factor, a[1] * factor)


def shift(a, bits):
    return (a[0] >> bits, a[1] >> bits)


def add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def check_width(a, bits, what):
    assert fits(a[0], bits) and fits(a[1], bits), f"{what} {a} exceeds {bits} bits"


def unpack_complex(word):
    return (signed(word, 16), signed(word >> 16, 16))


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


# PHASE RAMP

QUARTER_WAVE = tuple(
    math.floor(32767 * math.sin(2 * math.pi * (k + 0.5) / 1024) + 0.5)
    for k in range(256)
)


def rotation(theta):
    quadrant = theta >> 8
    index = theta & 0xFF
    low = QUARTER_WAVE[index]
    high = QUARTER_WAVE[255 - index]
    sine, cosine = ((low, high), (high, -low), (-low, -high), (-high, low))[quadrant]
    return (cosine, sine)


# FADING

def interpolate(table, accumulator):
    index = accumulator >> 16
    fraction = accumulator & 0xFFFF
    lower = table[index]
    upper = table[(index + 1) % TABLE_WORDS]
    if lower is None or upper is None:
        raise UnwrittenEntry(f"fading entry {index} or {(index + 1) % TABLE_WORDS} not written")
    return tuple(lower[p] + (((upper[p] - lower[p]) * fraction) >> 16) for p in range(2))


# CHANNEL

@dataclass
class Parameters:
    delay: int = 0
    amplitude: int = 0
    refl: tuple = ZERO
    phase_rate: int = 0
    slope_az: int = 0
    slope_el_direct: int = 0
    slope_el_image: int = 0
    tap_offset: list = field(default_factory=list)
    tap_enable: list = field(default_factory=list)
    fade_rate: list = field(default_factory=list)


class Channel:
    def __init__(self, taps=1, stale_word=STALE_WORD):
        assert taps in (1, 2)
        self.taps = taps

        # shadow registers and tables
        self.scen_lo = 0
        self.scen_hi = 0
        self.slope_az = 0
        self.slope_el = 0
        self.tap_words = [0] * taps
        self.refl = ZERO
        self.refl_table = [None] * TABLE_WORDS
        self.fade_table = [None] * TABLE_WORDS
        self.active = self.decode()

        # accumulators
        self.phase = 0
        self.fade = [0] * taps
        self.restart_armed = True

        # delay line and tap chain
        self.memory = [stale_word] * TABLE_WORDS
        self.pointer = 0
        self.last_valid = None
        self.run_start = None
        self.chain = deque([NO_WORD] * TAP_CHAIN, maxlen=TAP_CHAIN)
        self.inputs = []
        self.time = 0

    # REGISTERS

    def write(self, offset, data):
        if offset == SCEN_LO:
            angle = (data >> 8) & 0xFF
            entry = self.refl_table[angle]
            if entry is None:
                raise UnwrittenEntry(f"reflection entry {angle} read by SCEN_LO before it was written")
            self.scen_lo = data
            self.refl = entry
        elif offset == SCEN_HI:
            self.scen_hi = data
        elif offset == SLOPE_AZ:
            self.slope_az = data
        elif offset == SLOPE_EL:
            self.slope_el = data
        elif offset in (TAP0, TAP1):
            tap = (offset - TAP0) // 4
            if tap < self.taps:
                self.tap_words[tap] = data
        elif offset == REFL:
            return SLVERR
        elif REFL_TABLE <= offset < REFL_TABLE + 4 * TABLE_WORDS:
            self.refl_table[(offset - REFL_TABLE) // 4] = unpack_complex(data)
        elif FADE_TABLE <= offset < FADE_TABLE + 4 * TABLE_WORDS:
            self.fade_table[(offset - FADE_TABLE) // 4] = unpack_complex(data)
        else:
            raise NotModelled(f"channel offset {offset:#05x}")
        return OKAY

    def read(self, offset):
        registers = {
            SCEN_LO: self.scen_lo,
            SCEN_HI: self.scen_hi,
            SLOPE_AZ: self.slope_az,
            SLOPE_EL: self.slope_el,
            REFL: pack_complex(self.refl),
        }
        if offset in registers:
            return registers[offset]
        if offset in (TAP0, TAP1):
            tap = (offset - TAP0) // 4
            return self.tap_words[tap] if tap < self.taps else 0
        raise NotModelled(f"channel read at {offset:#05x}")

    def decode(self):
        return Parameters(
            delay=min(self.scen_lo & 0xFF, DELAY_MAX),
            amplitude=signed(self.scen_lo >> 16, 16),
            refl=self.refl,
            phase_rate=self.scen_hi & PHASE_MASK,
            slope_az=signed(self.slope_az, 16),
            slope_el_direct=signed(self.slope_el, 16),
            slope_el_image=signed(self.slope_el >> 16, 16),
            tap_offset=[(word & 0xF) + 1 for word in self.tap_words],
            tap_enable=[bool((word >> 8) & 1) for word in self.tap_words],
            fade_rate=[min((word >> 16) & 0xFFFF, FADE_RATE_MAX) for word in self.tap_words],
        )

    def apply(self, restart):
        self.active = self.decode()
        if restart:
            self.restart_armed = True

    # DATAPATH

    def running(self, time):
        return self.last_valid is not None and 0 <= time - self.last_valid <= LINE_TAIL

    def step(self, valid, i=0, q=0):
        n = self.time
        p = self.active
        if valid:
            assert fits(i, 12) and fits(q, 12), f"target sample ({i}, {q}) exceeds 12 bits"
            word = Word(True, (i, q))
        else:
            word = NO_WORD
        self.inputs.append(word)

        # accumulators
        if valid and self.restart_armed:
            self.restart_armed = False
            self.phase = 0
            self.fade = [0] * self.taps
        else:
            self.phase = (self.phase + p.phase_rate) & PHASE_MASK
            self.fade = [(self.fade[t] + p.fade_rate[t]) & FADE_MASK for t in range(self.taps)]

        # delay line
        if valid:
            if not self.running(n - 1):
                self.run_start = n
            self.last_valid = n
        image = NO_WORD
        if self.running(n):
            address = self.pointer
            self.memory[address] = word
            self.pointer = (address + 1) % TABLE_WORDS
            if n - p.delay >= self.run_start:
                image = self.memory[(address - p.delay) % TABLE_WORDS]
                if image.valid:
                    assert image == self.inputs[n - p.delay]

        # direct scatterer
        direct = shift(scale(word.value, p.amplitude), 12)
        check_width(direct, 16, "direct")

        # specular image
        reflected = shift(complex_product(image.value, p.refl), 12)
        check_width(reflected, 18, "reflected image")
        rotated = shift(complex_product(reflected, rotation(self.phase >> 22)), 15)
        check_width(rotated, 18, "rotated image")
        multipath = rotated if image.valid else ZERO

        # diffuse taps
        taps_valid = False
        for t in range(self.taps):
            delayed = self.chain[p.tap_offset[t] - 1]
            if not (p.tap_enable[t] and delayed.valid):
                continue
            coefficient = interpolate(self.fade_table, self.fade[t])
            tap = shift(complex_product(delayed.value, coefficient), 12)
            check_width(tap, 18, "tap")
            multipath = add(multipath, tap)
            taps_valid = True
        self.chain.appendleft(image)
        self.time += 1

        # monopulse former
        out_valid = word.valid or image.valid or taps_valid
        if not out_valid:
            return ChannelOutput(False, ZERO, ZERO, ZERO)
        total = add(direct, multipath)
        sum_out = tuple(sat16(part) for part in total)
        az_out = tuple(sat16((part * p.slope_az + (1 << 13)) >> 14) for part in total)
        el_out = tuple(
            sat16((direct[k] * p.slope_el_direct + multipath[k] * p.slope_el_image + (1 << 13)) >> 14)
            for k in range(2)
        )
        return ChannelOutput(True, sum_out, az_out, el_out)


# TOP

class NewbergMgi:
    def __init__(self, taps=1, stale_word=STALE_WORD):
        self.channels = [Channel(taps, stale_word) for _ in range(CHANNELS)]
        self.gain_az_word = GAIN_RESET
        self.gain_el_word = GAIN_RESET
        self.gain_az = unpack_complex(GAIN_RESET)
        self.gain_el = unpack_complex(GAIN_RESET)
        self.channel_outputs = []

    def write(self, address, data):
        if address & 3:
            return SLVERR
        if address < TOP_REGISTERS_END:
            if address == COMMAND:
                if data & ~(COMMAND_APPLY | COMMAND_RESTART):
                    raise NotModelled(f"COMMAND {data:#x}")
                if data & COMMAND_APPLY:
                    self.apply(restart=bool(data & COMMAND_RESTART))
            elif address == GAIN_AZ:
                self.gain_az_word = data
            elif address == GAIN_EL:
                self.gain_el_word = data
            elif address in (ID, STATUS, BIST_STATUS):
                return SLVERR
            else:
                raise NotModelled(f"top register {address:#06x}")
            return OKAY
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_WINDOW:
            channel = (address - CHANNEL_BASE) // CHANNEL_WINDOW
            return self.channels[channel].write(address % CHANNEL_WINDOW, data)
        if 0x1000 <= address < 0x2000:
            raise NotModelled(f"scenario bank at {address:#06x}")
        return DECERR

    def read(self, address):
        if address == ID:
            return ID_VALUE
        if address == GAIN_AZ:
            return self.gain_az_word
        if address == GAIN_EL:
            return self.gain_el_word
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS * CHANNEL_WINDOW:
            channel = (address - CHANNEL_BASE) // CHANNEL_WINDOW
            return self.channels[channel].read(address % CHANNEL_WINDOW)
        raise NotModelled(f"read at {address:#06x}")

    def apply(self, restart):
        for channel in self.channels:
            channel.apply(restart)
        self.gain_az = unpack_complex(self.gain_az_word)
        self.gain_el = unpack_complex(self.gain_el_word)

    def step(self, targets):
        outputs = [channel.step(*target) for channel, target in zip(self.channels, targets)]
        self.channel_outputs = outputs

        # coherent sum
        total = {}
        for name in ("sum", "az", "el"):
            part_sum = ZERO
            for output in outputs:
                part_sum = add(part_sum, getattr(output, name))
            check_width(part_sum, 18, f"{name} sum")
            total[name] = part_sum

        # imbalance correction
        valid = any(output.valid for output in outputs)
        if not valid:
            return Output(False, ZERO, ZERO, ZERO)
        sum_out = tuple(sat16(part) for part in total["sum"])
        az_out = tuple(sat16((part + (1 << 13)) >> 14) for part in complex_product(total["az"], self.gain_az))
        el_out = tuple(sat16((part + (1 << 13)) >> 14) for part in complex_product(total["el"], self.gain_el))
        return Output(True, sum_out, az_out, el_out)


def run(model, stimulus):
    return [model.step(targets) for targets in stimulus]
