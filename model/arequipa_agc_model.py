# =============================================================================
# arequipa_agc_model.py : bit-exact reference model of arequipa-agc
# =============================================================================

from dataclasses import dataclass, field

CHANNELS = 24
CHANNEL_TAGS = 32
TAPS = 512
DECIMATION = 16
INTERPOLATION_TAPS = TAPS // DECIMATION
COEFFICIENT_WORDS = 256
UNITY_GAIN = 0x1000


# -----------------------------------------------------------------------------
# Arithmetic
# -----------------------------------------------------------------------------

def sat16(value):
    return max(-32768, min(32767, value))


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def magnitude16(value):
    return -value if value < 0 else value


def stored_coefficient(value):
    # The block stores 0x8000 as 0x8001, so the model computes with -32767.
    value &= 0xFFFF
    return signed16(0x8001 if value == 0x8000 else value)


# Channels 16 to 23 take the odd phases, so that frames of two jobs and
# frames of one job alternate.
def channel_phase(channel):
    if channel < 16:
        return channel
    return 2 * (channel - 16) + 1


def history_bank(channel):
    return channel % 16


def completion_frame(channel):
    return (15 - channel_phase(channel)) % DECIMATION


# -----------------------------------------------------------------------------
# Registers
# -----------------------------------------------------------------------------

CTRL = 0x0000
STATUS = 0x0004
OVERLOAD = 0x0008
PROTO_SEL = 0x000C
AGC_REF = 0x0010
AGC_SHIFT = 0x0014
GAIN_LIMIT = 0x0018
SQ_OPEN = 0x001C
SQ_CLOSE = 0x0020
SQ_HANG = 0x0024
DCOEF_BASE = 0x1000
ICOEF_BASE = 0x2000


@dataclass
class Registers:
    agc_enable: int = 1
    squelch_enable: int = 1
    proto_select: int = 0x00000000
    agc_reference: int = 0x2000
    attack: int = 2
    decay: int = 8
    detect: int = 4
    floor: int = 0x0100
    ceiling: int = 0xFFFF
    squelch_open: int = 0x200
    squelch_close: int = 0x100
    squelch_hang: int = 0x40

    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address == CTRL:
            self.agc_enable = data & 1
            self.squelch_enable = (data >> 1) & 1
        elif address == PROTO_SEL:
            self.proto_select = data & ((1 << CHANNELS) - 1)
        elif address == AGC_REF:
            self.agc_reference = data & 0xFFFF
        elif address == AGC_SHIFT:
            self.attack = data & 0xF
            self.decay = (data >> 8) & 0xF
            self.detect = (data >> 16) & 0xF
        elif address == GAIN_LIMIT:
            self.floor = data & 0xFFFF
            self.ceiling = (data >> 16) & 0xFFFF
        elif address == SQ_OPEN:
            self.squelch_open = data & 0xFFFFFF
        elif address == SQ_CLOSE:
            self.squelch_close = data & 0xFFFFFF
        elif address == SQ_HANG:
            self.squelch_hang = data & 0xFFFF

    def ctrl_word(self):
        return self.agc_enable | (self.squelch_enable << 1)

    def agc_shift_word(self):
        return self.attack | (self.decay << 8) | (self.detect << 16)

    def gain_limit_word(self):
        return self.floor | (self.ceiling << 16)


def registers_after(writes):
    registers = Registers()
    for address, data in writes:
        registers.write(address, data)
    return registers


STATUS_PROTO_IDLE = 0
STATUS_CHAN_DROP = 2


def status_word(proto_idle, chan_drop):
    return proto_idle[0] | (proto_idle[1] << 1) | (chan_drop << STATUS_CHAN_DROP)


# CHAN_DROP for one core_clk cycle. A set and a clear in the same cycle leave
# the bit set.
def next_chan_drop(chan_drop, dropped, status_write):
    if dropped:
        return 1
    if status_write is not None and (status_write >> STATUS_CHAN_DROP) & 1:
        return 0
    return chan_drop


# -----------------------------------------------------------------------------
# Coefficient memory layouts
# -----------------------------------------------------------------------------

def pack_lanes(values):
    word = 0
    for lane, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * lane)
    return word


def lane_of(word, lane):
    return (word >> (16 * lane)) & 0xFFFF


def pack_decimator(prototypes):
    words = []
    for proto in range(2):
        h = prototypes[proto]
        for j in range(128):
            words.append(pack_lanes([h[511 - 4 * j - lane] for lane in range(4)]))
    return words


def pack_interpolator(prototypes):
    words = []
    for proto in range(2):
        f = prototypes[proto]
        for phase in range(16):
            for j in range(8):
                words.append(pack_lanes([f[16 * (4 * j + lane) + phase] for lane in range(4)]))
    return words


def unpack_decimator(words):
    prototypes = []
    for proto in range(2):
        h = [0] * TAPS
        for j in range(128):
            word = words[128 * proto + j]
            for lane in range(4):
                h[511 - 4 * j - lane] = stored_coefficient(lane_of(word, lane))
        prototypes.append(h)
    return prototypes


def unpack_interpolator(words):
    prototypes = []
    for proto in range(2):
        f = [0] * TAPS
        for phase in range(16):
            for j in range(8):
                word = words[128 * proto + 8 * phase + j]
                for lane in range(4):
                    f[16 * (4 * j + lane) + phase] = stored_coefficient(lane_of(word, lane))
        prototypes.append(f)
    return prototypes


# -----------------------------------------------------------------------------
# Decimation
# -----------------------------------------------------------------------------

def completes_group(channel, index):
    return (channel_phase(channel) + index + 1) % DECIMATION == 0


def narrowband_index(channel, index):
    return (index + channel_phase(channel)) // DECIMATION


def decimate(x, n, h):
    accumulator = 0
    for k in range(TAPS):
        if n - k < 0:
            break
        accumulator += h[k] * x[n - k]
    return accumulator >> 15


# -----------------------------------------------------------------------------
# Gain, detector and squelch
# -----------------------------------------------------------------------------

@dataclass
class ChannelState:
    gain: int = UNITY_GAIN
    detector: int = 0
    open: int = 0
    hang: int = 0


def scale(y, gain):
    return sat16((y * gain) >> 12)


def detect(y_i, y_q, detector, shift):
    level = min(max(abs(y_i), abs(y_q)), (1 << 24) - 1)
    return detector + (((level << 8) - detector) >> shift)


def squelch(level, is_open, hang, registers):
    if level >= registers.squelch_open:
        return 1, registers.squelch_hang
    if is_open and level >= registers.squelch_close:
        return 1, registers.squelch_hang
    if is_open and hang != 0:
        return 1, hang - 1
    return 0, 0


def update_gain(z_i, z_q, gain, registers):
    if not registers.agc_enable:
        return gain
    level = max(magnitude16(z_i), magnitude16(z_q))
    if level > registers.agc_reference:
        target = gain - (gain >> registers.attack)
    else:
        target = gain + (gain >> registers.decay) + 1
    return max(registers.floor, min(registers.ceiling, target))


@dataclass
class NarrowbandRecord:
    index: int
    proto: int
    y: tuple
    scaled: tuple
    output: tuple
    gain: int
    next_gain: int
    detector: int
    open: int
    hang: int


def gain_stage(y_i, y_q, state, registers):
    z_i = scale(y_i, state.gain)
    z_q = scale(y_q, state.gain)

    detector = detect(y_i, y_q, state.detector, registers.detect)
    is_open, hang = squelch(detector >> 8, state.open, state.hang, registers)

    if is_open or not registers.squelch_enable:
        output = (z_i, z_q)
    else:
        output = (0, 0)

    next_state = ChannelState(update_gain(z_i, z_q, state.gain, registers), detector, is_open, hang)
    return (z_i, z_q), output, next_state


# -----------------------------------------------------------------------------
# Interpolation
# -----------------------------------------------------------------------------

def interpolate(z, m, f, phase):
    accumulator = 0
    for q in range(INTERPOLATION_TAPS):
        if m - q < 0:
            break
        accumulator += f[16 * q + phase] * z[m - q]
    return sat16(accumulator >> 15)


# -----------------------------------------------------------------------------
# Input staging
# -----------------------------------------------------------------------------

def is_dropped(channel):
    return channel >= CHANNELS


def split_channels(stream):
    per_channel = {}
    for channel, i, q in stream:
        if is_dropped(channel):
            continue
        per_channel.setdefault(channel, []).append((signed16(i), signed16(q)))
    return per_channel


def dropped_samples(stream):
    return sum(1 for channel, _, _ in stream if is_dropped(channel))


# Positions in the stream of the samples that raise a frame tick
def frame_ticks(stream):
    ticks = []
    count = 0
    for position, (channel, _, _) in enumerate(stream):
        if is_dropped(channel):
            continue
        count = (count + 1) % CHANNELS
        if count == 0:
            ticks.append(position)
    return ticks


# -----------------------------------------------------------------------------
# Channel and block
# -----------------------------------------------------------------------------

@dataclass
class ChannelResult:
    outputs: list = field(default_factory=list)
    records: list = field(default_factory=list)


def run_channel(channel, samples, decimator, interpolator, registers, switch_after=None):
    x_i = [sample[0] for sample in samples]
    x_q = [sample[1] for sample in samples]
    z_i = []
    z_q = []
    state = ChannelState()
    result = ChannelResult()
    select = (registers.proto_select >> channel) & 1

    for n in range(len(samples)):
        if not completes_group(channel, n):
            continue
        m = narrowband_index(channel, n)

        # Prototype latched at job start
        proto = select
        if switch_after is not None and m > switch_after:
            proto ^= 1

        # Decimation
        h = decimator[proto]
        y_i = decimate(x_i, n, h)
        y_q = decimate(x_q, n, h)

        # Gain stage
        scaled, output, next_state = gain_stage(y_i, y_q, state, registers)
        result.records.append(NarrowbandRecord(m, proto, (y_i, y_q), scaled, output, state.gain,
                                               next_state.gain, next_state.detector,
                                               next_state.open, next_state.hang))
        state = next_state

        # Interpolation
        z_i.append(output[0])
        z_q.append(output[1])
        f = interpolator[proto]
        for phase in range(DECIMATION):
            result.outputs.append((interpolate(z_i, m, f, phase), interpolate(z_q, m, f, phase)))

    return result


def run_block(stream, decimator_words, interpolator_words, register_writes, switch_after=None):
    registers = registers_after(register_writes)
    decimator = unpack_decimator(decimator_words)
    interpolator = unpack_interpolator(interpolator_words)
    results = {}
    for channel, samples in sorted(split_channels(stream).items()):
        results[channel] = run_channel(channel, samples, decimator, interpolator,
                                       registers, switch_after)
    return results
