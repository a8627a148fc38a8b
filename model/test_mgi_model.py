import pathlib
import shutil
import subprocess
import sys

import pytest

from mgi_model import (
    CHANNEL_BASE,
    COMMAND,
    FADE_TABLE,
    GAIN_AZ,
    OKAY,
    QUARTER_WAVE,
    REFL,
    REFL_TABLE,
    SCEN_HI,
    SCEN_LO,
    SLOPE_AZ,
    SLOPE_EL,
    SLVERR,
    TAP0,
    TAP1,
    Channel,
    NewbergMgi,
    UnwrittenEntry,
    Word,
    check_width,
    interpolate,
    pack_complex,
    rotation,
    sat16,
)

HERE = pathlib.Path(__file__).resolve().parent
GENERATOR = HERE / "generate_cases.py"
VECTORS = HERE.parent / "tests" / "cases" / "vectors"

UNITY = 0x4000


# SETUP

def configure(target, base=0, delay=0, angle=0, amplitude=0, refl=(0, 0), phase_rate=0,
              slope_az=UNITY, slope_el_direct=UNITY, slope_el_image=UNITY, tap_words=(), fade=None):
    assert target.write(base + REFL_TABLE + 4 * angle, pack_complex(refl)) == OKAY
    for index, entry in (fade or {}).items():
        assert target.write(base + FADE_TABLE + 4 * index, pack_complex(entry)) == OKAY
    assert target.write(base + SCEN_LO, delay | angle << 8 | (amplitude & 0xFFFF) << 16) == OKAY
    assert target.write(base + SCEN_HI, phase_rate) == OKAY
    assert target.write(base + SLOPE_AZ, slope_az & 0xFFFF) == OKAY
    assert target.write(base + SLOPE_EL, (slope_el_direct & 0xFFFF) | (slope_el_image & 0xFFFF) << 16) == OKAY
    for t, word in enumerate(tap_words):
        assert target.write(base + TAP0 + 4 * t, word) == OKAY


def channel(taps=1, **settings):
    result = Channel(taps)
    configure(result, **settings)
    result.apply(restart=True)
    return result


def tap_word(offset, enable=True, rate=0):
    return (offset - 1) | int(enable) << 8 | rate << 16


def drive(target, samples, length):
    outputs = []
    for n in range(length):
        sample = samples.get(n)
        if sample is None:
            outputs.append(target.step(False))
        else:
            outputs.append(target.step(True, *sample))
    return outputs


def flat_fade(entry):
    return {index: entry for index in range(256)}


# QUARTER-WAVE TABLE AND ROTATION

def test_quarter_wave_hand_values():
    assert QUARTER_WAVE[0] == 101
    assert QUARTER_WAVE[1] == 302
    assert QUARTER_WAVE[127] == 23099
    assert QUARTER_WAVE[128] == 23241
    assert QUARTER_WAVE[255] == 32767


def test_quarter_wave_symmetry():
    assert len(QUARTER_WAVE) == 256
    assert all(QUARTER_WAVE[k] < QUARTER_WAVE[k + 1] for k in range(255))
    for k in range(256):
        radius = QUARTER_WAVE[k] ** 2 + QUARTER_WAVE[255 - k] ** 2
        assert abs(radius - 32767 ** 2) <= 46341


@pytest.mark.parametrize("theta, expected", [
    (0, (32767, 101)),
    (256, (-101, 32767)),
    (512, (-32767, -101)),
    (768, (101, -32767)),
    (1023, (32767, -101)),
])
def test_quadrant_mapping(theta, expected):
    assert rotation(theta) == expected


# ARITHMETIC

def test_sat16():
    assert sat16(32767) == 32767
    assert sat16(32768) == 32767
    assert sat16(-32768) == -32768
    assert sat16(-32769) == -32768
    assert sat16(-5) == -5


def test_width_assertion_fires():
    check_width((131071, -131072), 18, "edge")
    with pytest.raises(AssertionError):
        check_width((131072, 0), 18, "overflow")


def test_floor_shift_on_negatives():
    assert (-1) >> 12 == -1
    assert (-4097) >> 12 == -2
    target = channel(amplitude=1)
    output = target.step(True, -1, 1)
    assert output.sum == (-1, 0)
    assert output.az == (-1, 0)


def test_monopulse_rounds_half_up():
    target = channel(amplitude=UNITY, slope_az=0x2000)
    assert target.step(True, 3, -3).az == (6, -6)
    assert target.step(True, 1, -1).az == (2, -2)
    target = channel(amplitude=0x1000, slope_az=0x2000)
    assert target.step(True, 1, -1).az == (1, 0)


# DIRECT SCATTERER

def test_direct_impulse_through_channel():
    target = channel(amplitude=UNITY)
    outputs = drive(target, {0: (100, -37)}, 5)
    assert outputs[0].valid
    assert outputs[0].sum == (400, -148)
    assert outputs[0].az == (400, -148)
    assert outputs[0].el == (400, -148)
    assert not any(output.valid for output in outputs[1:])
    assert all(output.sum == (0, 0) for output in outputs[1:])


def test_direct_impulse_through_top():
    top = NewbergMgi()
    configure(top, base=CHANNEL_BASE + 0x2000, amplitude=UNITY)
    assert top.write(GAIN_AZ, pack_complex((0, UNITY))) == OKAY
    assert top.write(COMMAND, 3) == OKAY
    idle = (False, 0, 0)
    output = top.step([idle, idle, (True, 100, -37), idle])
    assert output.valid
    assert output.sum == (400, -148)
    assert output.az == (148, 400)
    assert output.el == (400, -148)
    output = top.step([idle] * 4)
    assert not output.valid and output.sum == (0, 0) and output.az == (0, 0)


# DELAY LINE

@pytest.mark.parametrize("delay, lands", [(0, 0), (200, 200), (254, 254), (255, 254)])
def test_image_impulse(delay, lands):
    target = channel(delay=delay, refl=(0x1000, 0))
    outputs = drive(target, {0: (1000, -500)}, 300)
    assert outputs[lands].valid
    assert outputs[lands].sum == (1001, -497)
    valid_times = [n for n, output in enumerate(outputs) if output.valid]
    assert valid_times == sorted({0, lands})


def test_fill_rule_after_reset():
    target = channel(delay=200, amplitude=UNITY, refl=(0x1000, 0))
    assert target.memory[0] == Word(True, (-1, -1))
    burst = {n: (1000 + n, -n) for n in range(10)}
    outputs = drive(target, burst, 230)
    assert [n for n, output in enumerate(outputs) if output.valid] == list(range(10)) + list(range(200, 210))
    assert outputs[200].sum == (999, 3)


def test_fill_rule_after_idle_gap():
    target = channel(delay=200, amplitude=UNITY, refl=(0x1000, 0))
    drive(target, {n: (500, 500) for n in range(300)}, 300 + 400)
    target.memory = [Word(True, (777, 777))] * 256
    outputs = drive(target, {n: (3, -2) for n in range(250)}, 250)
    assert all(output.sum == (12, -8) for output in outputs[:200])
    assert outputs[200].sum != (12, -8)


# DIFFUSE TAPS

def test_taps_at_offsets_1_and_16():
    fade = flat_fade((0x1000, 0))
    target = channel(taps=2, delay=10, fade=fade, tap_words=(tap_word(1), tap_word(16)))
    outputs = drive(target, {0: (600, -300)}, 60)
    assert [n for n, output in enumerate(outputs) if output.valid] == [0, 10, 11, 26]
    assert outputs[10].sum == (0, 0)
    assert outputs[11].sum == (600, -300)
    assert outputs[26].sum == (600, -300)


def test_single_tap_channel_ignores_tap1():
    fade = flat_fade((0x1000, 0))
    target = channel(delay=3, fade=fade, tap_words=(tap_word(16),))
    assert target.write(TAP1, tap_word(1)) == OKAY
    target.apply(restart=False)
    assert target.read(TAP1) == 0
    outputs = drive(target, {0: (600, -300)}, 40)
    assert [n for n, output in enumerate(outputs) if output.valid] == [0, 3, 19]


def test_disabled_tap_is_invalid():
    fade = flat_fade((0x1000, 0))
    target = channel(delay=3, fade=fade, tap_words=(tap_word(2, enable=False),))
    outputs = drive(target, {0: (600, -300)}, 40)
    assert [n for n, output in enumerate(outputs) if output.valid] == [0, 3]


def test_interpolation_hand_values():
    table = [None] * 256
    table[0] = (1000, -2000)
    table[1] = (3000, 2001)
    table[5] = (3000, -1)
    table[6] = (1000, -2)
    table[255] = (-100, 0)
    assert interpolate(table, 0x000000) == (1000, -2000)
    assert interpolate(table, 0x008000) == (2000, 0)
    assert interpolate(table, 0x00FFFF) == (2999, 2000)
    assert interpolate(table, 0x050000) == (3000, -1)
    assert interpolate(table, 0x058000) == (2000, -2)
    assert interpolate(table, 0x05FFFF) == (1000, -2)
    assert interpolate(table, 0xFF8000) == (450, -1000)
    with pytest.raises(UnwrittenEntry):
        interpolate(table, 0x020000)


def test_fade_rate_clamp_and_accumulator():
    fade = {k: (100 * k, -50 * k) for k in range(256)}
    target = channel(delay=20, fade=fade, tap_words=(tap_word(1, rate=0xFFFF),))
    assert target.active.fade_rate == [0x4000]
    outputs = drive(target, {0: (2000, 0)}, 30)
    assert target.fade[0] == 29 * 0x4000
    assert outputs[21].sum == (256, -129)


def test_restart_at_first_valid_sample():
    target = channel(refl=(0x1000, 0), phase_rate=0x40000000)
    drive(target, {}, 7)
    assert target.phase == 7 * 0x40000000 % 2 ** 32
    outputs = drive(target, {0: (1000, -500), 1: (1000, -500)}, 2)
    assert outputs[0].sum == (1001, -497)
    assert outputs[1].sum == (496, 1001)
    target.apply(restart=False)
    drive(target, {0: (1, 1)}, 1)
    assert target.phase == 2 * 0x40000000


def test_restart_rearmed_by_apply():
    target = channel(refl=(0x1000, 0), phase_rate=0x10000000)
    drive(target, {0: (1000, -500)}, 3)
    target.apply(restart=True)
    drive(target, {}, 5)
    outputs = drive(target, {0: (1000, -500)}, 1)
    assert outputs[0].sum == (1001, -497)
    assert target.phase == 0


def test_rearm_leaves_fade_running():
    fade = {k: (100 * k, -50 * k) for k in range(256)}
    target = channel(delay=3, fade=fade, tap_words=(tap_word(2, rate=0x2000),))
    drive(target, {0: (2000, 0)}, 1)
    target.apply(restart=True)
    outputs = drive(target, {}, 10)
    assert outputs[4].sum == (30, -16)
    assert target.fade[0] == 10 * 0x2000
    assert target.restart_armed


def test_elevation_slopes_separate():
    target = channel(amplitude=UNITY, refl=(0x1000, 0), slope_el_direct=UNITY, slope_el_image=-0x2000)
    output = target.step(True, 1000, -500)
    assert output.sum == (5001, -2497)
    assert output.az == (5001, -2497)
    assert output.el == (3500, -1751)


# SATURATION

def saturating(base=0, target=None):
    return dict(base=base, amplitude=0x7FFF, refl=(0x7FFF, 0), slope_az=0x7FFF,
                slope_el_direct=0x7FFF, slope_el_image=0x7FFF,
                fade=flat_fade((0x7FFF, 0)), tap_words=(tap_word(1),))


def test_channel_saturation():
    target = channel(**saturating())
    outputs = drive(target, {n: (2047, -2048) for n in range(6)}, 6)
    assert outputs[5].sum == (32767, -32768)
    assert outputs[5].az == (32767, -32768)
    assert outputs[5].el == (32767, -32768)
    outputs = drive(target, {n: (-2048, 2047) for n in range(6)}, 6)
    assert outputs[5].sum == (-32768, 32767)


def test_top_saturation():
    top = NewbergMgi()
    for ch in range(4):
        configure(top, **saturating(base=CHANNEL_BASE + 0x1000 * ch))
    assert top.write(GAIN_AZ, pack_complex((0x7FFF, 0))) == OKAY
    assert top.write(COMMAND, 3) == OKAY
    for _ in range(6):
        output = top.step([(True, 2047, -2048)] * 4)
    assert all(part.sum == (32767, -32768) for part in top.channel_outputs)
    assert output.sum == (32767, -32768)
    assert output.az == (32767, -32768)
    assert output.el == (32767, -32768)
    top.write(GAIN_AZ, pack_complex((0x0100, 0)))
    top.apply(restart=False)
    output = top.step([(True, 2047, -2048)] * 4)
    assert output.az == ((4 * 32767 * 0x0100 + 0x2000) >> 14, (-4 * 32768 * 0x0100 + 0x2000) >> 14)


# REGISTERS

def test_reflection_read_at_angle_write():
    target = Channel()
    assert target.write(REFL_TABLE + 4 * 9, pack_complex((1234, -4321))) == OKAY
    assert target.write(SCEN_LO, 9 << 8) == OKAY
    assert target.write(REFL_TABLE + 4 * 9, pack_complex((1, 1))) == OKAY
    assert target.read(REFL) == pack_complex((1234, -4321))
    assert target.active.refl == (0, 0)
    target.apply(restart=False)
    assert target.active.refl == (1234, -4321)
    assert target.write(REFL, 0) == SLVERR
    with pytest.raises(UnwrittenEntry):
        target.write(SCEN_LO, 10 << 8)


def test_register_fields():
    target = channel(delay=255, amplitude=-3, phase_rate=0x89ABCDEF, slope_az=-2,
                     slope_el_direct=0x1234, slope_el_image=-0x1234,
                     tap_words=(tap_word(16, rate=0x0123),))
    active = target.active
    assert active.delay == 254
    assert active.amplitude == -3
    assert active.phase_rate == 0x89ABCDEF
    assert (active.slope_az, active.slope_el_direct, active.slope_el_image) == (-2, 0x1234, -0x1234)
    assert (active.tap_offset, active.tap_enable, active.fade_rate) == ([16], [True], [0x0123])
    assert target.read(SCEN_LO) & 0xFF == 255


def test_gain_is_shadowed_until_apply():
    top = NewbergMgi()
    configure(top, base=CHANNEL_BASE, amplitude=UNITY)
    top.write(COMMAND, 3)
    top.write(GAIN_AZ, pack_complex((0x2000, 0)))
    assert top.step([(True, 100, 100)] + [(False, 0, 0)] * 3).az == (400, 400)
    top.write(COMMAND, 1)
    assert top.step([(True, 100, 100)] + [(False, 0, 0)] * 3).az == (200, 200)


# GENERATOR

def run_check(folder, *cases):
    command = [sys.executable, str(GENERATOR), "--check", "--out", str(folder), *cases]
    return subprocess.run(command, capture_output=True, text=True)


def test_committed_vectors_are_current():
    result = run_check(VECTORS)
    assert result.returncode == 0, result.stdout


def test_check_fails_on_altered_vector(tmp_path):
    copy = tmp_path / "vectors"
    shutil.copytree(VECTORS / "workload", copy / "workload")
    assert run_check(copy, "workload").returncode == 0

    expect = copy / "workload" / "expect.hex"
    lines = expect.read_text().splitlines()
    lines[100] = lines[100][:-1] + ("0" if lines[100][-1] != "0" else "1")
    expect.write_text("\n".join(lines) + "\n")
    result = run_check(copy, "workload")
    assert result.returncode == 1
    assert "workload/expect.hex: differs" in result.stdout


def test_check_fails_on_missing_file(tmp_path):
    copy = tmp_path / "vectors"
    shutil.copytree(VECTORS / "idle", copy / "idle")
    (copy / "idle" / "config.hex").unlink()
    assert run_check(copy, "idle").returncode == 1
