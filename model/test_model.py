# =============================================================================
# test_model.py : hand-computed checks of the reference model
# =============================================================================

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import arequipa_agc_model as model


def open_path_registers():
    return model.registers_after([(model.CTRL, 0x0)])


def zero_prototypes():
    return [[0] * model.TAPS, [0] * model.TAPS]


# -----------------------------------------------------------------------------
# Decimation
# -----------------------------------------------------------------------------

def test_impulse_gives_coefficients():
    h = [(k * 37) % 2001 - 1000 for k in range(model.TAPS)]
    for channel, phase in ((0, 0), (13, 13), (21, 11)):
        samples = [(-32768, 0)] + [(0, 0)] * 639
        result = model.run_channel(channel, samples, [h, h], zero_prototypes(),
                                   open_path_registers())

        # -32768 times h, shifted by 15, is exactly -h until the impulse leaves the window
        taps = [16 * m + 15 - phase for m in range(len(result.records))]
        expected = [-h[k] if k < model.TAPS else 0 for k in taps]
        assert len(result.records) == 40 and taps[-1] > model.TAPS
        assert [record.y[0] for record in result.records] == expected
        assert all(record.y[1] == 0 for record in result.records)


def test_first_narrowband_sample_position():
    h = zero_prototypes()
    registers = open_path_registers()
    assert len(model.run_channel(21, [(0, 0)] * 4, h, h, registers).records) == 0
    assert len(model.run_channel(21, [(0, 0)] * 5, h, h, registers).records) == 1
    assert len(model.run_channel(15, [(0, 0)] * 1, h, h, registers).records) == 1
    assert len(model.run_channel(16, [(0, 0)] * 14, h, h, registers).records) == 0
    assert len(model.run_channel(16, [(0, 0)] * 15, h, h, registers).records) == 1
    assert len(model.run_channel(23, [(0, 0)] * 1, h, h, registers).records) == 1
    assert len(model.run_channel(0, [(0, 0)] * 16, h, h, registers).records) == 1


# -----------------------------------------------------------------------------
# Stagger
# -----------------------------------------------------------------------------

def test_phases():
    phases = [model.channel_phase(channel) for channel in range(model.CHANNELS)]
    assert phases == list(range(16)) + [1, 3, 5, 7, 9, 11, 13, 15]


def test_jobs_per_frame_alternate():
    jobs = [0] * 16
    for channel in range(model.CHANNELS):
        jobs[model.completion_frame(channel)] += 1
    assert jobs == [2, 1] * 8

    # Round-robin frames of one sample per channel, counted from reset
    for frame in range(48):
        completing = [channel for channel in range(model.CHANNELS)
                      if model.completes_group(channel, frame)]
        assert len(completing) == (2 if frame % 2 == 0 else 1)


def test_same_phase_pairs_use_different_banks():
    pairs = []
    for first in range(model.CHANNELS):
        for second in range(first + 1, model.CHANNELS):
            if model.channel_phase(first) == model.channel_phase(second):
                pairs.append((first, second))
    assert pairs == [(1, 16), (3, 17), (5, 18), (7, 19), (9, 20), (11, 21), (13, 22), (15, 23)]
    assert all(model.history_bank(a) != model.history_bank(b) for a, b in pairs)


# -----------------------------------------------------------------------------
# Unity gain path
# -----------------------------------------------------------------------------

def test_unity_gain_path():
    h = [0] * model.TAPS
    h[0] = h[1] = 16384
    f = [0] * model.TAPS
    for phase in range(16):
        f[phase] = f[16 + phase] = 16384

    samples = [(1234, -567)] * 64
    result = model.run_channel(3, samples, [h, h], [f, f], open_path_registers())

    assert [record.scaled for record in result.records] == [(1234, -567)] * 4
    assert [record.gain for record in result.records] == [0x1000] * 4
    assert result.outputs[:16] == [(617, -284)] * 16
    assert result.outputs[16:] == [(1234, -567)] * 48


# -----------------------------------------------------------------------------
# Gain scaling and saturation
# -----------------------------------------------------------------------------

def test_scale_truncates():
    assert model.scale(3, 0x0800) == 1
    assert model.scale(-3, 0x0800) == -2
    assert model.scale(-1, 0x0001) == -1
    assert model.scale(4095, 0x0001) == 0


def test_saturation():
    assert model.scale(20000, 0x2000) == 32767
    assert model.scale(16384, 0x2000) == 32767
    assert model.scale(-16384, 0x2000) == -32768
    assert model.scale(-20000, 0x2000) == -32768
    assert model.scale(-(1 << 24), 0xFFFF) == -32768

    f = [0] * model.TAPS
    f[0] = f[16] = 32767
    assert model.interpolate([32767, 32767], 1, f, 0) == 32767
    assert model.interpolate([-32768, -32768], 1, f, 0) == -32768
    assert model.interpolate([-32768], 0, f, 0) == -32767


# -----------------------------------------------------------------------------
# Coefficient layouts and the 0x8000 clamp
# -----------------------------------------------------------------------------

def test_coefficient_layouts():
    ramp = list(range(model.TAPS))
    decimator = model.pack_decimator([ramp, ramp])
    interpolator = model.pack_interpolator([ramp, ramp])
    assert decimator[0] == 0x01FC01FD01FE01FF
    assert decimator[127] == 0x0000000100020003
    assert decimator[128] == 0x01FC01FD01FE01FF
    assert interpolator[9] == 0x0071006100510041
    assert interpolator[128 + 8 * 15 + 7] == 0x01FF01EF01DF01CF


def test_full_scale_clamp():
    full = model.pack_lanes([0x8000] * 4)
    h = model.unpack_decimator([full] * model.COEFFICIENT_WORDS)
    f = model.unpack_interpolator([full] * model.COEFFICIENT_WORDS)
    assert set(h[0]) == set(h[1]) == {-32767}
    assert set(f[0]) == set(f[1]) == {-32767}

    # 512 x 32767 x 32768 >>> 15 = 0xFFFE00, inside 25 bits
    x = [-32768] * model.TAPS
    assert model.decimate(x, 511, h[0]) == 0xFFFE00
    assert model.decimate(x, 511, [-32768] * model.TAPS) == 1 << 24


# -----------------------------------------------------------------------------
# Detector, squelch and gain update
# -----------------------------------------------------------------------------

def test_detector():
    assert model.detect(1000, -3000, 0, 4) == 48000
    assert model.detect(0, 0, 48000, 4) == 45000
    assert model.detect(0, 0, 17, 4) == 15
    assert model.detect(-(1 << 24), 0, 0, 0) == ((1 << 24) - 1) << 8


def test_squelch_hang_sequence():
    registers = model.Registers(squelch_open=100, squelch_close=50, squelch_hang=2)
    levels = [120, 80, 40, 40, 40, 40, 120, 99]
    is_open, hang = 0, 0
    sequence = []
    for level in levels:
        is_open, hang = model.squelch(level, is_open, hang, registers)
        sequence.append((is_open, hang))
    assert sequence == [(1, 2), (1, 2), (1, 1), (1, 0), (0, 0), (0, 0), (1, 2), (1, 2)]


def test_gain_update():
    registers = model.Registers()
    assert model.update_gain(8193, 0, 0x1000, registers) == 3072
    assert model.update_gain(0, -8192, 0x1000, registers) == 4113
    assert model.update_gain(-32768, 0, 0x0100, registers) == 0x0100
    assert model.update_gain(0, 0, 0xFFFF, registers) == 0xFFFF

    registers.agc_reference = 0x7FFF
    assert model.update_gain(-32768, 0, 0x1000, registers) == 3072
    assert model.update_gain(32767, 0, 0x1000, registers) == 4113

    registers.agc_enable = 0
    assert model.update_gain(32767, 0, 0x1234, registers) == 0x1234


def test_register_fields():
    registers = model.registers_after([(model.AGC_SHIFT, 0x00030A05),
                                       (model.GAIN_LIMIT, 0x40000080),
                                       (model.SQ_OPEN, 0xFF123456),
                                       (model.STATUS, 0x0),
                                       (model.CTRL, 0x2)])
    assert (registers.attack, registers.decay, registers.detect) == (5, 10, 3)
    assert (registers.floor, registers.ceiling) == (0x0080, 0x4000)
    assert registers.squelch_open == 0x123456
    assert (registers.agc_enable, registers.squelch_enable) == (0, 1)


def test_proto_select_width():
    registers = model.registers_after([(model.PROTO_SEL, 0xFFFFFFFF)])
    assert registers.proto_select == 0x00FFFFFF


def test_prototype_switch():
    h = zero_prototypes()
    registers = model.registers_after([(model.PROTO_SEL, 1 << 6)])
    result = model.run_channel(6, [(0, 0)] * 80, h, h, registers, switch_after=2)
    assert [record.proto for record in result.records] == [1, 1, 1, 0, 0]


# -----------------------------------------------------------------------------
# Tags 24 to 31
# -----------------------------------------------------------------------------

def test_tags_above_23_are_dropped():
    h = [(k * 53) % 1999 - 999 for k in range(model.TAPS)]
    f = [(k * 29) % 1001 - 500 for k in range(model.TAPS)]
    words = (model.pack_decimator([h, h]), model.pack_interpolator([f, f]))
    writes = [(model.CTRL, 0x0)]

    clean = []
    for index in range(64):
        for channel in (3, 16, 23):
            clean.append((channel, (index * 977) & 0xFFFF, (index * 311) & 0xFFFF))

    mixed = []
    for position, sample in enumerate(clean):
        if position % 5 == 0:
            mixed.append((24 + position % 8, 0x8000, 0x7FFF))
        mixed.append(sample)
    mixed.append((31, 0x1234, 0x5678))

    expected = model.run_block(clean, *words, writes)
    results = model.run_block(mixed, *words, writes)
    assert sorted(results) == [3, 16, 23]
    assert all(results[c].outputs == expected[c].outputs for c in expected)
    assert model.dropped_samples(mixed) == len(mixed) - len(clean) == 40


def test_dropped_samples_do_not_count_toward_frames():
    frame = [(channel, 0, 0) for channel in range(model.CHANNELS)]
    stream = frame[:10] + [(27, 0, 0), (24, 0, 0)] + frame[10:] + frame + [(31, 0, 0)]
    assert model.frame_ticks(stream) == [25, 49]


def test_chan_drop_flag():
    clear = 1 << model.STATUS_CHAN_DROP
    assert model.next_chan_drop(0, False, None) == 0
    assert model.next_chan_drop(0, True, None) == 1
    assert model.next_chan_drop(1, False, None) == 1
    assert model.next_chan_drop(1, False, 0x3) == 1
    assert model.next_chan_drop(1, False, clear) == 0
    assert model.next_chan_drop(1, True, clear) == 1
    assert model.next_chan_drop(0, True, clear) == 1
    assert model.status_word((0, 1), 1) == 0x6
