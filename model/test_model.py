# Chipinge-VA reference model checks

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import va_model as vm  # noqa: E402


# stimulus helpers
def line(samples, first=False):
    words = np.asarray(samples, dtype=np.uint8).view("<u8").tolist()
    beats = []
    for index, word in enumerate(words):
        user = 2 if first and index == 0 else 0
        beats.append(vm.Beat(user, int(index == len(words) - 1), word))
    return beats


def frames_to_beats(frame_a, frame_b, first=True):
    beats = []
    for step in range(frame_a.shape[0]):
        beats += line(frame_a[step], first and step == 0)
        beats += line(frame_b[step])
    return beats


def packet(*commands):
    beats = []
    for index, (opcode, address, value) in enumerate(commands):
        data = (opcode << 56) | (address << 48) | ((0x100 + index) << 32) | (value & 0xFFFF_FFFF)
        beats.append(vm.Beat(1, int(index == len(commands) - 1), data))
    return beats


def write(address, value):
    return (vm.OPCODE_WRITE, address, value)


def read(address):
    return (vm.OPCODE_READ, address, 0)


def reply_values(model):
    return [beat.data & 0xFFFF_FFFF for beat in model.replies]


def constant_frames(steps, value_a, value_b):
    return (np.full((steps, vm.SAMPLES_PER_LINE), value_a, dtype=np.uint8),
            np.full((steps, vm.SAMPLES_PER_LINE), value_b, dtype=np.uint8))


def shifted_frames(steps, seed):
    rng = np.random.default_rng(seed)
    field = rng.integers(0, 256, size=(steps + 1, vm.SAMPLES_PER_LINE), dtype=np.uint8)
    return field[1:], field[:-1]


def step_bytes(model, pass_index, step, beat):
    word = int(model.passes[pass_index].words[step, beat])
    return list(word.to_bytes(8, "little"))


# arithmetic
def test_saturation_limits():
    assert vm.saturate(3328, 0) == (3328, 0, False)
    assert vm.saturate(-3584, 0) == (-3328, 0, True)
    assert vm.saturate(0, 896) == (0, 832, True)
    assert vm.saturate(0, -832) == (0, -832, False)
    assert vm.saturate(10, 832) == (4, 832, True)
    assert vm.saturate(-4, -832) == (-4, -832, False)


def test_line_fit_hand_values():
    assert vm.line_fit([1] * 8, 56) == (256, 0)
    assert vm.line_fit([0, 0, 0, 0, 1, 1, 1, 1], 56) == (-1430, 780)
    assert vm.line_fit([-1, -1, -1, -1, 0, 0, 0, 0], 56) == (-1686, 780)
    assert vm.line_fit([-2, -2, -2, -2, 2, 2, 2, 2], 56) == (-6235, 3121)
    assert vm.line_fit([2, 2, 2, 2, -2, -2, -2, -2], 56) == (6236, -3121)
    assert vm.pack_match([1] * 8) == 0x249249
    assert vm.pack_match([-2, 2, 0, 0, 0, 0, 0, -1]) == 0xE00016


def test_constant_frames_use_reset_weights():
    frame_a, frame_b = constant_frames(3, 100, 200)
    model = vm.run(frames_to_beats(frame_a, frame_b))
    beats = list(model.voxel_beats())
    assert len(beats) == 3 * vm.BEATS_PER_STEP
    assert [step_bytes(model, 0, 1, plane)[0] for plane in range(4)] == [113, 138, 163, 188]
    assert beats[0].user == 2 and beats[1].user == 0 and beats[vm.BEATS_PER_STEP].user == 0
    assert [beat.last for beat in beats[510:513]] == [0, 1, 0]


def test_half_line_rounds_up():
    assert int(vm.interpolate(np.array([[100] * 1024, [101] * 1024]), 128, 0, 0)[0, 5]) == 101
    assert int(vm.interpolate(np.array([[100] * 1024, [101] * 1024]), 127, 0, 0)[0, 5]) == 100
    assert int(vm.interpolate(np.array([[200] * 1024]), 0, 0, 128)[0, 1023]) == 100


def test_interpolation_matches_formula():
    rng = np.random.default_rng(7)
    frame = rng.integers(0, 256, size=(20, vm.SAMPLES_PER_LINE))
    for drift, tilt, axial in ((-1000, 300, 37), (2000, -700, 255), (-4, -832, 1)):
        values = vm.interpolate(frame, drift, tilt, axial)
        for _ in range(200):
            column = int(rng.integers(0, 20))
            depth = int(rng.integers(0, vm.SAMPLES_PER_LINE))
            offset = drift + ((tilt * 8 * (depth // 8)) >> 8)
            near = column + (offset >> 8)
            fraction = offset & 255

            def sample(index, z):
                if index < 0 or index >= 20 or z == 1024:
                    return 0
                return int(frame[index, z])

            t0 = sample(near, depth) * (256 - axial) + sample(near, depth + 1) * axial
            t1 = sample(near + 1, depth) * (256 - axial) + sample(near + 1, depth + 1) * axial
            assert int(values[column, depth]) == (t0 * (256 - fraction) + t1 * fraction + 32768) >> 16


# registration
def test_matcher_finds_one_line_shift():
    frame_a, frame_b = shifted_frames(10, 3)
    model = vm.run(frames_to_beats(frame_a, frame_b))
    assert model.passes[0].shifts == [1] * 8
    assert model.corr_b == vm.pack_correction(256, 0)
    assert model.match == 0x249249


def test_matcher_tie_keeps_zero():
    frame_a, frame_b = constant_frames(10, 50, 50)
    model = vm.run(frames_to_beats(frame_a, frame_b))
    assert model.passes[0].shifts == [0] * 8


def test_short_pass_makes_no_match():
    frame_a, frame_b = shifted_frames(4, 5)
    model = vm.run(packet(write(vm.REG_CORR_BASE, 300)) + frames_to_beats(frame_a, frame_b))
    assert model.passes[0].correction_b == (300, 0)
    assert model.match == 0


def test_five_lines_make_a_match():
    frame_a, frame_b = shifted_frames(5, 5)
    model = vm.run(frames_to_beats(frame_a, frame_b))
    assert model.passes[0].shifts == [1] * 8


def test_restart_loads_saturated_base():
    frame_a, frame_b = shifted_frames(10, 9)
    beats = frames_to_beats(frame_a, frame_b) + frames_to_beats(frame_a, frame_b)
    beats += packet(write(vm.REG_CORR_BASE, vm.pack_correction(3584, 0)), write(vm.REG_CONTROL, 1))
    beats += frames_to_beats(frame_a, frame_b)
    model = vm.run(beats)
    assert [record.correction_a for record in model.passes] == [(0, 0), (256, 0), (3328, 0)]
    assert model.saturated


# registers
def test_register_access():
    beats = packet(write(vm.REG_ID, 1), write(0x07, 5), write(vm.REG_PASS_COUNT, 9),
                   write(vm.REG_GEOMETRY, 0x1234), write(vm.REG_WINDOW, 0x780C),
                   read(vm.REG_ID), read(0x07), read(vm.REG_PASS_COUNT), read(vm.REG_GEOMETRY),
                   read(vm.REG_WINDOW), read(vm.REG_CONTROL), (0x03, vm.REG_ID, 0))
    model = vm.run(beats)
    assert reply_values(model) == [vm.ID_VALUE, 0, 0, 0x1234, 0x780C, 0]
    assert vm.window_settings(0x780C) == (8, 112)


def test_status_write_one_to_clear():
    frame_a, frame_b = constant_frames(18, 10, 10)
    beats = packet(write(vm.REG_CORR_BASE, 4000)) + frames_to_beats(frame_a, frame_b)
    beats += packet(read(vm.REG_STATUS), write(vm.REG_STATUS, 0xFFFF_FFFE), read(vm.REG_STATUS),
                    write(vm.REG_STATUS, 1), read(vm.REG_STATUS))
    model = vm.run(beats)
    assert reply_values(model) == [1, 1, 0]
    assert not model.hazards


def test_weights_take_effect_next_pass():
    frame_a, frame_b = constant_frames(3, 100, 200)
    beats = line(frame_a[0], True) + line(frame_b[0])
    beats += packet(write(vm.REG_WEIGHTS_A, 0), write(vm.REG_WEIGHTS_B, 0x40), read(vm.REG_WEIGHTS_B))
    beats += line(frame_a[1]) + line(frame_b[1]) + line(frame_a[2]) + line(frame_b[2])
    beats += frames_to_beats(frame_a, frame_b)
    model = vm.run(beats)
    assert reply_values(model) == [0x40]
    assert step_bytes(model, 0, 2, 0)[0] == 113
    assert step_bytes(model, 1, 0, 0)[0] == 50


def test_end_pass_starts_next_pass():
    frame_a, frame_b = constant_frames(2, 1, 2)
    beats = frames_to_beats(frame_a, frame_b) + packet(write(vm.REG_CONTROL, 2), write(vm.REG_CONTROL, 2))
    beats += frames_to_beats(frame_a, frame_b, first=False)
    model = vm.run(beats)
    assert [record.steps for record in model.passes] == [2, 2]
    assert model.pass_count == 2


def test_timing_dependent_reads_are_flagged():
    frame_a, frame_b = constant_frames(17, 10, 10)
    early = frames_to_beats(frame_a[:16], frame_b[:16]) + packet(read(vm.REG_MATCH))
    assert vm.run(early).hazards
    settled = frames_to_beats(frame_a, frame_b) + packet(read(vm.REG_MATCH), read(vm.REG_STATUS))
    assert not vm.run(settled).hazards
    before_match = frames_to_beats(frame_a[:3], frame_b[:3]) + packet(read(vm.REG_CORR_B))
    assert not vm.run(before_match).hazards


def test_misplaced_tlast_is_rejected():
    beats = line(np.zeros(1024, dtype=np.uint8), True) + line(np.zeros(1024, dtype=np.uint8))
    beats[100] = vm.Beat(0, 1, 0)
    with pytest.raises(vm.ModelError):
        vm.run(beats)
