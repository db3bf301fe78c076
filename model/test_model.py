# Chipinge-VA reference model checks

import os
import sys

import numpy as np
import pytest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import make_cases as mc  # noqa: E402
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


# whole-line shifts at stride 2 give the results of the whole-line fit
def test_line_fit_hand_values():
    assert vm.line_fit([16] * 8, 56) == (256, 0)
    assert vm.line_fit([0, 0, 0, 0, 16, 16, 16, 16], 56) == (-1430, 780)
    assert vm.line_fit([-16, -16, -16, -16, 0, 0, 0, 0], 56) == (-1686, 780)
    assert vm.line_fit([-32, -32, -32, -32, 32, 32, 32, 32], 56) == (-6235, 3121)
    assert vm.line_fit([32, 32, 32, 32, -32, -32, -32, -32], 56) == (6236, -3121)
    assert vm.pack_match([1] * 8) == 0x249249
    assert vm.pack_match([-2, 2, 0, 0, 0, 0, 0, -1]) == 0xE00016


def test_line_fit_with_fractions_and_stride():
    assert vm.line_fit([8] * 8, 7, 3) == (128, 0)
    assert vm.line_fit([-5] * 8, 14, 3) == (-80, 0)
    assert vm.line_fit([2 * block - 7 for block in range(8)], 7, 3) == (-127, 64)
    assert vm.line_fit([2 * block - 7 for block in range(8)], 56, 0) == (-1023, 512)
    assert vm.fit_lever(7, 3) == 1023
    assert vm.fit_lever(112, 0) == 1919


def test_refine_shift_hand_values():
    assert vm.refine_shift({-1: 30, 0: 10, 1: 20}, 0) == 4
    assert vm.refine_shift({-1: 30, 0: 10, 1: 10}, 0) == 8
    assert vm.refine_shift({-1: 10, 0: 10, 1: 30}, 0) == -8
    assert vm.refine_shift({-2: 90, -1: 12, 0: 40}, -1) == -11
    assert vm.refine_shift({0: 41, 1: 0, 2: 40}, 1) == 16
    assert vm.refine_shift({1: 41, 2: 0}, 2) == 32
    assert vm.refine_shift({-1: 7, 0: 7, 1: 7}, 0) == 0


def test_window_stride_limits():
    assert vm.window_settings(0x0000_3808) == (8, 56, 0)
    assert vm.window_settings(0x0003_0708) == (8, 7, 3)
    assert vm.window_settings(0x0003_7F08) == (8, 14, 3)
    assert vm.window_settings(0x0002_7F08) == (8, 70, 2)
    assert vm.window_settings(0x0001_7F0F) == (8, 98, 1)
    assert vm.window_settings(0x000C_7F08) == (8, 112, 0)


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
    assert all(abs(shift - 16) <= 1 for shift in model.passes[0].refined)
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
    assert [record.correction_a[0] for record in model.passes] == [0, 217, 3328]
    assert model.saturated


# sub-line accuracy
# With stride 16 and start beat 7 the block centres lie at depth 63.5 + 128k.
# The fitted offset at depth 0 and at the last depth group (1,016) weighs the
# block errors by w_k = 1/8 + (z - 511.5)(z_k - 511.5) / 688,128, where
# sum |w_k| = 1.68 and sqrt(sum w_k^2) = 0.71. A block's own error is the
# rounding to 1/16 line plus the error of the three-point estimate, on this
# phantom 1/8 line rms and below 3/16 line in nine blocks of ten. That gives
# 0.71 / 8 = 0.089 line rms for a pass, and 1.68 * 3/16 + 0.023 = 0.34 line
# for a pass whose blocks all stay within 3/16 line (0.023 for rounding down
# the tilt, the drift and the lanes' offset). Over N passes the rms errors add
# as a random walk, and rounding the tilt down loses 1/128 line a pass on
# average at depth 1,016: 0.089 * sqrt(30) + 30/128 = 0.72 line.
PASS_RMS_LIMIT = 3 / 32
PASS_LIMIT = 0.34
DRIFT_LIMIT = 1.0
SUBLINE_WINDOW = 0x0003_0708
LAST_GROUP_DEPTH = 1016


def lateral_offsets(correction):
    drift, tilt = correction
    return drift / 256, (drift + ((tilt * LAST_GROUP_DEPTH) >> 8)) / 256


def smooth_frames(seed, steps, margin, shifts):
    field = mc.breast_field(seed, steps, margin, width=1.5)
    return [mc.sample_field(field, margin, steps, shift) for shift in shifts]


def depth_ramp(top, bottom):
    return top + (bottom - top) * np.arange(vm.SAMPLES_PER_LINE) / (vm.SAMPLES_PER_LINE - 1)


def test_subline_drift_and_tilt_of_one_pass():
    rng = np.random.default_rng(2024)
    errors = []
    for trial in range(40):
        top, bottom = rng.uniform(-1.2, 1.2, size=2)
        shift = depth_ramp(top, bottom)
        frame_a, frame_b = smooth_frames(700 + trial, 8, 12, [np.zeros(vm.SAMPLES_PER_LINE), shift])
        model = vm.run(packet(write(vm.REG_WINDOW, SUBLINE_WINDOW)) + frames_to_beats(frame_a, frame_b))
        offset_top, offset_bottom = lateral_offsets(model.passes[0].correction_b)
        errors.append((offset_top - shift[0], offset_bottom - shift[LAST_GROUP_DEPTH]))
    errors = np.abs(np.array(errors))
    rms = np.sqrt((errors ** 2).mean(axis=0))
    print(f"one pass: rms {rms[0]:.3f} and {rms[1]:.3f} line, largest {errors[:, 0].max():.3f}"
          f" and {errors[:, 1].max():.3f} line at depth 0 and {LAST_GROUP_DEPTH}")
    assert rms.max() <= PASS_RMS_LIMIT
    assert errors.max() <= PASS_LIMIT


def test_drift_of_04_line_a_frame_is_tracked():
    passes = 30
    frames = smooth_frames(61, 8, 16, [np.full(vm.SAMPLES_PER_LINE, 0.4 * index) for index in range(passes + 1)])
    beats = packet(write(vm.REG_WINDOW, SUBLINE_WINDOW), write(vm.REG_CONTROL, 1))
    for index in range(passes):
        beats += frames_to_beats(frames[index], frames[index + 1])
    model = vm.run(beats)
    worst = 0.0
    for index, record in enumerate(model.passes):
        expected = 0.4 * (index + 1)
        for offset in lateral_offsets(record.correction_b):
            worst = max(worst, abs(offset - expected))
    final = lateral_offsets(model.passes[-1].correction_b)
    print(f"drift: frame B of pass 29 at {final[0]:.3f} and {final[1]:.3f} lines against 12,"
          f" largest error {worst:.3f} line")
    assert not model.saturated
    assert worst <= DRIFT_LIMIT


# registers
def test_register_access():
    beats = packet(write(vm.REG_ID, 1), write(0x07, 5), write(vm.REG_PASS_COUNT, 9),
                   write(vm.REG_GEOMETRY, 0x1234), write(vm.REG_WINDOW, 0x780C),
                   read(vm.REG_ID), read(0x07), read(vm.REG_PASS_COUNT), read(vm.REG_GEOMETRY),
                   read(vm.REG_WINDOW), read(vm.REG_CONTROL), (0x03, vm.REG_ID, 0))
    model = vm.run(beats)
    assert reply_values(model) == [vm.ID_VALUE, 0, 0, 0x1234, 0x780C, 0]
    assert vm.window_settings(0x780C) == (8, 112, 0)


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


def misframed(beats, early=(), missing=()):
    beats = list(beats)
    for index in early:
        beats[index] = vm.Beat(beats[index].user, 1, beats[index].data)
    for index in missing:
        beats[index] = vm.Beat(beats[index].user, 0, beats[index].data)
    return beats


def test_misplaced_tlast_sets_framing():
    frame_a, frame_b = shifted_frames(18, 5)
    good = frames_to_beats(frame_a, frame_b)
    reads = packet(read(vm.REG_STATUS))
    assert reply_values(vm.run(good + reads)) == [0]

    # a short line ends early, a long line has no tlast on beat 127
    for early, missing in (([100], []), ([], [127]), ([3 * 128 + 99], [3 * 128 + 127])):
        model = vm.run(misframed(good, early, missing) + reads)
        assert reply_values(model) == [vm.STATUS_FRAMING]
        assert not model.hazards
        assert np.array_equal(model.passes[0].words, vm.run(good).passes[0].words)


def test_framing_write_one_to_clear():
    frame_a, frame_b = shifted_frames(18, 6)
    beats = misframed(frames_to_beats(frame_a, frame_b), early=[40])
    beats += packet(write(vm.REG_STATUS, vm.STATUS_SATURATED), read(vm.REG_STATUS),
                    write(vm.REG_STATUS, vm.STATUS_FRAMING), read(vm.REG_STATUS))
    beats += line(frame_a[0]) + line(frame_b[0]) + packet(read(vm.REG_STATUS))
    assert reply_values(vm.run(beats)) == [vm.STATUS_FRAMING, 0, 0]


def test_open_packet_sets_framing():
    frame_a, frame_b = shifted_frames(18, 7)
    beats = packet(read(vm.REG_STATUS))
    beats[-1] = vm.Beat(1, 0, beats[-1].data)
    beats += packet(read(vm.REG_STATUS)) + frames_to_beats(frame_a, frame_b) + packet(read(vm.REG_STATUS))
    assert reply_values(vm.run(beats)) == [0, 0, 0]
    beats = packet(read(vm.REG_STATUS))
    beats[-1] = vm.Beat(1, 0, beats[-1].data)
    beats += frames_to_beats(frame_a, frame_b) + packet(read(vm.REG_STATUS))
    assert reply_values(vm.run(beats)) == [0, vm.STATUS_FRAMING]


def test_command_inside_line_executes_and_sets_framing():
    frame_a, frame_b = shifted_frames(18, 8)
    good = frames_to_beats(frame_a, frame_b)
    weights = packet(write(vm.REG_WEIGHTS_A, vm.SHADOW_RESET[vm.REG_WEIGHTS_A]))
    beats = good[:4357] + packet(read(vm.REG_STATUS)) + good[4357:4500] + weights + good[4500:]
    model = vm.run(beats + packet(read(vm.REG_STATUS)))

    # the inside read sees the flag as before its own beat
    assert reply_values(model) == [0, vm.STATUS_FRAMING]
    assert not model.hazards
    assert np.array_equal(model.passes[0].words, vm.run(good).passes[0].words)


def test_framing_set_wins_over_clear():
    frame_a, frame_b = shifted_frames(18, 9)
    good = frames_to_beats(frame_a, frame_b)
    for position in (1, 64, 127, 128 + 1, 5 * 128 + 127):
        clear = packet(write(vm.REG_STATUS, vm.STATUS_FRAMING))
        beats = good[:position] + clear + good[position:] + packet(read(vm.REG_STATUS))
        assert reply_values(vm.run(beats)) == [vm.STATUS_FRAMING]


def test_command_between_lines_leaves_framing_clear():
    frame_a, frame_b = shifted_frames(18, 10)
    good = frames_to_beats(frame_a, frame_b)
    clear = packet(write(vm.REG_STATUS, vm.STATUS_FRAMING))
    for position in (0, 128, 3 * 128):
        beats = good[:position] + clear + good[position:] + packet(read(vm.REG_STATUS))
        assert reply_values(vm.run(beats)) == [0]


def test_end_pass_inside_line_is_rejected():
    frame_a, frame_b = shifted_frames(18, 11)
    good = frames_to_beats(frame_a, frame_b)
    beats = good[:100] + packet(write(vm.REG_CONTROL, 2)) + good[100:]
    with pytest.raises(vm.ModelError):
        vm.run(beats)
