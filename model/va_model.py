#!/usr/bin/env python3
# Chipinge-VA reference model

import argparse
import sys
from dataclasses import dataclass, field

import numpy as np

# stream geometry
BEATS_PER_LINE = 128
SAMPLES_PER_LINE = 1024
BEATS_PER_STEP = 512
PLANES = 4

# register map
REG_ID = 0x00
REG_CONTROL = 0x01
REG_GEOMETRY = 0x02
REG_WEIGHTS_A = 0x03
REG_WEIGHTS_B = 0x04
REG_WINDOW = 0x05
REG_CORR_BASE = 0x06
REG_STATUS = 0x08
REG_CORR_A = 0x09
REG_CORR_B = 0x0A
REG_MATCH = 0x0B
REG_PASS_COUNT = 0x0C

# STATUS bits
STATUS_SATURATED = 1 << 0
STATUS_FRAMING = 1 << 3

OPCODE_WRITE = 0x01
OPCODE_READ = 0x02

ID_VALUE = 0x5641_0100

# Shadows keep only their defined fields, so unused bits read back as 0.
SHADOW_RESET = {
    REG_GEOMETRY: 0,
    REG_WEIGHTS_A: 0x2060_A0E0,
    REG_WEIGHTS_B: 0xE0A0_6020,
    REG_WINDOW: 0x0000_3808,
    REG_CORR_BASE: 0,
}
SHADOW_MASK = {
    REG_GEOMETRY: 0x0000_FFFF,
    REG_WEIGHTS_A: 0xFFFF_FFFF,
    REG_WEIGHTS_B: 0xFFFF_FFFF,
    REG_WINDOW: 0x0003_7F0F,
    REG_CORR_BASE: 0xFFFF_FFFF,
}

# correction limits
TILT_LIMIT = 832
SHIFT_LIMIT = 3328

# registration window
MAX_WINDOW_LINES = 8
LAST_BAND_BEAT = 126
MIN_MATCH_LINES = 5
BLOCKS = 8
BLOCK_SAMPLES = 16
SHIFT_ORDER = (0, -1, 1, -2, 2)

# sub-line steps per line, and the tilt weight of the line fit
FRACTION_STEPS = 16
TILT_WEIGHT = 3121

# Line 16 of a pass is accepted only once step 0 is complete, and step 0 needs
# the pass's frame B correction, so the match is over after 17 steps.
SETTLED_STEPS = 17

# lateral padding of a frame, wider than the 14-line reach
LATERAL_PAD = 16

MARKER = 1 << 67


@dataclass(frozen=True)
class Beat:
    user: int
    last: int
    data: int

    def word(self):
        return (self.user << 65) | (self.last << 64) | self.data


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def pack_correction(drift, tilt):
    return (drift & 0xFFFF) | ((tilt & 0xFFFF) << 16)


def unpack_correction(word):
    return signed16(word), signed16(word >> 16)


def saturate(drift, tilt):
    limited_tilt = min(max(tilt, -TILT_LIMIT), TILT_LIMIT)
    reach = (abs(limited_tilt) * 1023) >> 8
    drift_limit = SHIFT_LIMIT - reach
    limited_drift = min(max(drift, -drift_limit), drift_limit)
    changed = limited_tilt != tilt or limited_drift != drift
    return limited_drift, limited_tilt, changed


def block_stride(stride_code):
    return 2 << stride_code


def max_start_beat(stride_code):
    return LAST_BAND_BEAT - (BLOCKS - 1) * block_stride(stride_code)


def window_settings(word):
    lines = min(word & 0xF, MAX_WINDOW_LINES)
    stride_code = (word >> 16) & 3
    start_beat = min((word >> 8) & 0x7F, max_start_beat(stride_code))
    return lines, start_beat, stride_code


def block_first_sample(block, start_beat, stride_code):
    return 8 * (start_beat + block * block_stride(stride_code))


def refine_shift(sads, shift):
    if abs(shift) == 2:
        return FRACTION_STEPS * shift
    before = sads[shift - 1]
    best = sads[shift]
    after = sads[shift + 1]

    # Fit a V rather than a parabola, because a SAD rises linearly on both
    # sides of its minimum and a parabola pulls the fraction towards 0.
    slope = max(before, after) - best
    if slope == 0:
        return FRACTION_STEPS * shift
    step = (FRACTION_STEPS * abs(before - after) + slope) // (2 * slope)
    return FRACTION_STEPS * shift + (step if before > after else -step)


def match_shifts(frame_a, frame_b, start_beat, stride_code=0):
    lines = frame_a.shape[0]
    a = frame_a[2:lines - 2].astype(np.int64)
    shifts = []
    refined = []
    for block in range(BLOCKS):
        first = block_first_sample(block, start_beat, stride_code)
        columns = slice(first, first + BLOCK_SAMPLES)
        sads = {}
        best_shift = None
        for shift in SHIFT_ORDER:
            b = frame_b[2 + shift:lines - 2 + shift, columns].astype(np.int64)
            sads[shift] = int(np.abs(a[:, columns] - b).sum())
            if best_shift is None or sads[shift] < sads[best_shift]:
                best_shift = shift
        shifts.append(best_shift)
        refined.append(refine_shift(sads, best_shift))
    return shifts, refined


def fit_lever(start_beat, stride_code):
    return 16 * start_beat + 56 * block_stride(stride_code) + 15


def line_fit(refined, start_beat, stride_code=0):
    total = sum(refined)
    weighted = sum((2 * block - 7) * shift for block, shift in enumerate(refined))
    tilt = (weighted * TILT_WEIGHT) >> (10 + stride_code)
    drift = 2 * total - ((tilt * fit_lever(start_beat, stride_code)) >> 9)
    return drift, tilt


def pack_match(shifts):
    word = 0
    for block, shift in enumerate(shifts):
        word |= (shift & 7) << (3 * block)
    return word


def interpolate(frame, drift, tilt, axial):
    steps = frame.shape[0]
    padded = np.zeros((steps + 2 * LATERAL_PAD, SAMPLES_PER_LINE + 1), dtype=np.int64)
    padded[LATERAL_PAD:LATERAL_PAD + steps, :SAMPLES_PER_LINE] = frame

    # lateral offset per depth group
    group = np.arange(SAMPLES_PER_LINE // 8, dtype=np.int64)
    offset = drift + ((tilt * 8 * group) >> 8)
    line_offset = np.repeat(offset >> 8, 8)
    fraction = np.repeat(offset & 255, 8)[None, :]

    # sample indices
    column = np.arange(steps, dtype=np.int64)[:, None]
    line = column + line_offset[None, :] + LATERAL_PAD
    if line.min() < 0 or line.max() + 1 >= padded.shape[0]:
        raise ValueError("lateral offset beyond the window")
    depth = np.arange(SAMPLES_PER_LINE, dtype=np.int64)[None, :]

    # bilinear weights
    t0 = padded[line, depth] * (256 - axial) + padded[line, depth + 1] * axial
    t1 = padded[line + 1, depth] * (256 - axial) + padded[line + 1, depth + 1] * axial
    return (t0 * (256 - fraction) + t1 * fraction + 32768) >> 16


def compound(value_a, value_b, weights_a, weights_b):
    planes = []
    for plane in range(PLANES):
        weight_a = (weights_a >> (8 * plane)) & 0xFF
        weight_b = (weights_b >> (8 * plane)) & 0xFF
        planes.append(np.minimum(255, (weight_a * value_a + weight_b * value_b + 128) >> 8))
    return np.stack(planes, axis=1)


def voxel_words(voxels):
    steps = voxels.shape[0]
    grouped = voxels.astype(np.uint8).reshape(steps, PLANES, SAMPLES_PER_LINE // 8, 8)
    ordered = np.ascontiguousarray(grouped.transpose(0, 2, 1, 3))
    return ordered.view("<u8").reshape(steps, BEATS_PER_STEP)


@dataclass
class PassRecord:
    index: int
    geometry: int
    weights_a: int
    weights_b: int
    window_lines: int
    start_beat: int
    stride_code: int
    correction_a: tuple
    correction_b: tuple = None
    shifts: list = None
    refined: list = None
    lines_a: list = field(default_factory=list)
    lines_b: list = field(default_factory=list)
    patch_closed: bool = False
    words: np.ndarray = None

    @property
    def steps(self):
        return len(self.lines_b)


class ModelError(Exception):
    pass


class Model:
    def __init__(self):
        self.shadow = dict(SHADOW_RESET)
        self.saturated = False
        self.framing = False
        self.packet_open = False
        self.corr_a = 0
        self.corr_b = 0
        self.match = 0
        self.pass_count = 0
        self.base_pending = True
        self.previous_b = (0, 0)
        self.current = None
        self.passes = []
        self.line = []
        self.replies = []
        self.hazards = []
        self.position = 0

    # timing checks
    def settled(self):
        if self.current is not None:
            return self.current.steps >= SETTLED_STEPS
        if self.passes:
            return self.passes[-1].steps >= SETTLED_STEPS
        return True

    def match_unchanged(self):
        record = self.current
        if record is None or record.patch_closed:
            return False
        return record.window_lines >= MIN_MATCH_LINES and record.steps < record.window_lines

    def check_timing(self, name, allow_before_match=False):
        if self.settled():
            return
        if allow_before_match and self.match_unchanged():
            return
        self.hazards.append(f"beat {self.position}: {name} at a point that depends on timing")

    # pass handling
    def start_pass(self):
        if self.current is not None:
            self.close_pass()
        lines, start_beat, stride_code = window_settings(self.shadow[REG_WINDOW])
        if self.base_pending:
            drift, tilt, changed = saturate(*unpack_correction(self.shadow[REG_CORR_BASE]))
            self.saturated |= changed
            self.base_pending = False
        else:
            drift, tilt = self.previous_b
        record = PassRecord(
            index=len(self.passes),
            geometry=self.shadow[REG_GEOMETRY],
            weights_a=self.shadow[REG_WEIGHTS_A],
            weights_b=self.shadow[REG_WEIGHTS_B],
            window_lines=lines,
            start_beat=start_beat,
            stride_code=stride_code,
            correction_a=(drift, tilt),
        )
        self.current = record
        self.pass_count = (self.pass_count + 1) & 0xFFFF
        self.corr_a = pack_correction(drift, tilt)
        if lines == 0:
            self.close_patch()

    def close_patch(self):
        record = self.current
        captured = min(record.window_lines, record.steps)
        drift, tilt = record.correction_a
        shifts = [0] * BLOCKS
        refined = [0] * BLOCKS
        if record.window_lines > 0 and captured >= MIN_MATCH_LINES:
            frame_a = np.array(record.lines_a[:captured])
            frame_b = np.array(record.lines_b[:captured])
            shifts, refined = match_shifts(frame_a, frame_b, record.start_beat, record.stride_code)
            relative_drift, relative_tilt = line_fit(refined, record.start_beat, record.stride_code)
            drift, tilt, changed = saturate(drift + relative_drift, tilt + relative_tilt)
            self.saturated |= changed
        record.shifts = shifts
        record.refined = refined
        record.correction_b = (drift, tilt)
        record.patch_closed = True
        self.previous_b = (drift, tilt)
        self.corr_b = pack_correction(drift, tilt)
        self.match = pack_match(shifts)

    def close_pass(self):
        record = self.current
        if len(record.lines_a) != len(record.lines_b):
            raise ModelError(f"beat {self.position}: pass ends after a frame A line")
        if not record.patch_closed:
            self.close_patch()
        if record.steps:
            frame_a = np.array(record.lines_a, dtype=np.int64)
            frame_b = np.array(record.lines_b, dtype=np.int64)
            value_a = interpolate(frame_a, *record.correction_a, record.geometry & 0xFF)
            value_b = interpolate(frame_b, *record.correction_b, (record.geometry >> 8) & 0xFF)
            voxels = compound(value_a, value_b, record.weights_a, record.weights_b)
            record.words = voxel_words(voxels)
        else:
            record.words = np.zeros((0, BEATS_PER_STEP), dtype=np.uint64)
        self.passes.append(record)
        self.current = None

    # commands
    def read(self, address):
        if address == REG_ID:
            return ID_VALUE
        if address in self.shadow:
            return self.shadow[address]
        if address == REG_STATUS:
            self.check_timing("STATUS read")
            return self.status()
        if address == REG_CORR_A:
            return self.corr_a
        if address == REG_CORR_B:
            self.check_timing("CORR_B read", allow_before_match=True)
            return self.corr_b
        if address == REG_MATCH:
            self.check_timing("MATCH read", allow_before_match=True)
            return self.match
        if address == REG_PASS_COUNT:
            return self.pass_count
        return 0

    def write(self, address, value):
        if address in self.shadow:
            self.shadow[address] = value & SHADOW_MASK[address]
        elif address == REG_CONTROL:
            if value & 2 and self.current is not None:
                self.close_pass()
            if value & 1:
                self.base_pending = True
        elif address == REG_STATUS:
            self.check_timing("STATUS write")
            if value & STATUS_SATURATED:
                self.saturated = False
            if value & STATUS_FRAMING:
                self.framing = False

    @staticmethod
    def ends_pass(data):
        return data >> 56 == OPCODE_WRITE and (data >> 48) & 0xFF == REG_CONTROL and bool(data & 2)

    def command(self, data):
        opcode = data >> 56
        address = (data >> 48) & 0xFF
        tag = (data >> 32) & 0xFFFF
        value = data & 0xFFFF_FFFF
        if opcode == OPCODE_WRITE:
            self.write(address, value)
        elif opcode == OPCODE_READ:
            reply = (OPCODE_READ << 56) | (address << 48) | (tag << 32) | self.read(address)
            self.replies.append(Beat(1, 1, reply))

    # input stream
    # A command inside a line executes as between lines and is not counted as
    # a line beat. It sets STATUS.framing after it executes, so its own read
    # returns the flag as before the beat and its own clear loses.
    def accept(self, beat):
        if beat.user & 1:
            inside = bool(self.line)
            if inside and self.ends_pass(beat.data):
                raise ModelError(f"beat {self.position}: end of pass inside a line")
            self.command(beat.data)
            if inside:
                self.framing = True
            self.packet_open = not beat.last
        else:
            self.line_beat(beat)
        self.position += 1

    # Beats are counted whatever tlast says, so a framing error only sets
    # STATUS.framing.
    def line_beat(self, beat):
        if self.packet_open:
            self.framing = True
            self.packet_open = False
        if not self.line:
            if beat.user & 2 or self.current is None:
                self.start_pass()
        elif beat.user & 2:
            raise ModelError(f"beat {self.position}: first-of-pass flag inside a line")
        self.line.append(beat.data)
        at_end = len(self.line) == BEATS_PER_LINE
        if beat.last != at_end:
            self.framing = True
        if not at_end:
            return

        samples = np.array(self.line, dtype="<u8").view(np.uint8).astype(np.int64)
        self.line = []
        record = self.current
        if len(record.lines_a) == len(record.lines_b):
            record.lines_a.append(samples)
            return
        record.lines_b.append(samples)
        if not record.patch_closed and record.steps == record.window_lines:
            self.close_patch()

    def finish(self):
        if self.line:
            raise ModelError("stream ends inside a line")
        if self.current is not None:
            self.close_pass()

    # results
    def status(self):
        return (STATUS_SATURATED if self.saturated else 0) | (STATUS_FRAMING if self.framing else 0)

    def voxel_beats(self):
        for record in self.passes:
            for step, row in enumerate(record.words):
                for index, word in enumerate(row.tolist()):
                    user = 2 if step == 0 and index == 0 else 0
                    yield Beat(user, int(index == BEATS_PER_STEP - 1), word)

    def registers(self):
        return {
            "STATUS": self.status(),
            "CORR_A": self.corr_a,
            "CORR_B": self.corr_b,
            "MATCH": self.match,
            "PASS_COUNT": self.pass_count,
        }


def run(beats):
    model = Model()
    for beat in beats:
        model.accept(beat)
    model.finish()
    return model


# vector files
def read_hex(path):
    beats = []
    with open(path) as handle:
        for text in handle:
            text = text.split("//")[0].strip()
            if not text:
                continue
            word = int(text, 16)
            if word & MARKER:
                break
            beats.append(Beat((word >> 65) & 3, (word >> 64) & 1, word & ((1 << 64) - 1)))
    return beats


def write_hex(path, beats, header):
    with open(path, "w") as handle:
        handle.write(f"// {header}\n")
        for beat in beats:
            handle.write(f"{beat.word():017x}\n")
        handle.write(f"{MARKER:017x}\n")


def main():
    parser = argparse.ArgumentParser(description="Print the expected outputs of an input vector file")
    parser.add_argument("input", help="input beats, one 17-digit hex word a line")
    parser.add_argument("--voxels", action="store_true", help="also print every voxel beat")
    arguments = parser.parse_args()

    model = run(read_hex(arguments.input))

    # pass summary
    for record in model.passes:
        drift_a, tilt_a = record.correction_a
        drift_b, tilt_b = record.correction_b
        print(f"pass {record.index}: steps {record.steps}"
              f" window {record.window_lines}/{record.start_beat}/{block_stride(record.stride_code)}"
              f" A {drift_a}/{tilt_a} B {drift_b}/{tilt_b} shifts {record.refined}")

    # replies and registers
    for beat in model.replies:
        print(f"reply {beat.word():017x}")
    for name, value in model.registers().items():
        print(f"{name} 0x{value:08x}")
    for hazard in model.hazards:
        print(f"hazard {hazard}")

    if arguments.voxels:
        for beat in model.voxel_beats():
            print(f"{beat.word():017x}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
