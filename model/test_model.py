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
    for channel, phase in ((0, 0), (21, 5)):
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
    assert len(model.run_channel(21, [(0, 0)] * 10, h, h, registers).records) == 0
    assert len(model.run_channel(21, [(0, 0)] * 11, h, h, registers).records) == 1
    assert len(model.run_channel(15, [(0, 0)] * 1, h, h, registers).records) == 1
    assert len(model.run_channel(16, [(0, 0)] * 16, h, h, registers).records) == 1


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


def test_prototype_switch():
    h = zero_prototypes()
    registers = model.registers_after([(model.PROTO_SEL, 1 << 6)])
    result = model.run_channel(6, [(0, 0)] * 80, h, h, registers, switch_after=2)
    assert [record.proto for record in result.records] == [1, 1, 1, 0, 0]
