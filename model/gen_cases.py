# ============================================================================
# gen_cases.py  Stimulus and expected codes for every bench run
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import fmc_model  # noqa: E402

COMMAND = "python3 model/gen_cases.py"

# ---- Record layout ----------------------------------------------------------

# Stimulus record, 104 bits:
#   103:100 kind, 99:98 tuser, 97 tlast, 96 closes the frame, 95 closes the open
#   frame early, 94 pair of the completed block, 91:72 code record + 1 (or
#   parameter A), 71:52 code count of the closed frame, 47:0 data (or parameter B)
KIND_PIXEL = 0x0
KIND_WRITE = 0x1
KIND_IDLE = 0x2
KIND_RESET = 0x3
KIND_READY_MODE = 0x4
KIND_STALL = 0x5
KIND_GAP_MODE = 0x6
KIND_DRAIN = 0x7
KIND_MARKER = 0x8
KIND_IDLE_WINDOW = 0x9
KIND_WAIT_HELD = 0xA
KIND_END = 0xF

MARKER_MEASURE_START = 1
MARKER_MEASURE_END = 2

# Code record, 136 bits:
#   135:132 kind (0 code, 1 reset boundary, F end), 131 pair, 129 tlast,
#   128 tuser, 127:0 code
CODE_KIND_CODE = 0x0
CODE_KIND_BOUNDARY = 0x1
CODE_KIND_END = 0xF

STIM_LIMIT = 1 << 17
CODE_LIMIT = 1 << 14
FRAME_LIMIT = 1 << 12

TRIAL_NAMES = ["palette", "haar", "dpcm2", "dpcm4", "dpcm8", "dpcm16", "dpcm32", "dpcm64"][:2 + fmc_model.DEFAULT_DPCM_STEPS]


# ---- Run builder ------------------------------------------------------------

class Run:
    def __init__(self, name, seed):
        self.name = name
        self.random = random.Random(seed)
        self.model = fmc_model.StreamModel()
        self.stim = []
        self.codes = []
        self.wins = [0] * len(TRIAL_NAMES)
        self.frames = 0
        self.resets = 0
        self.notes = []

    def record(self, kind, a=0, b=0, tuser=0, tlast=0, flags=0, count=0):
        word = (kind << 100) | (tuser << 98) | (tlast << 97) | (flags << 94)
        word |= (a & 0xFFFFF) << 72
        word |= (count & 0xFFFFF) << 52
        word |= b & ((1 << 48) - 1)
        self.stim.append(word)

    # Beats

    def pixel(self, data, start=False, tlast=False):
        result = self.model.pixel(start, data)
        flags = 0
        reference = 0
        count = 0
        if result["opened"]:
            self.frames += 1
        if result["closed_early"] is not None:
            flags |= 2
            count = result["closed_early"]
        if result["closed"] is not None:
            flags |= 4
            count = result["closed"]
        code = result["code"]
        if code is not None:
            flags |= code.column & 1
            reference = len(self.codes) + 1
            self.codes.append((CODE_KIND_CODE, code.column & 1, int(code.tlast), int(code.tuser), code.code))
            self.wins[code.winner] += 1
        self.record(KIND_PIXEL, a=reference, b=data, tuser=int(start), tlast=int(tlast),
                    flags=flags, count=count)
        return result

    def write(self, index, value, junk=True, start_bit=None):
        data = ((index & 0xFF) << 32) | (value & 0xFFFF)
        tuser0 = 0
        if junk:
            data |= self.random.getrandbits(8) << 40
            data |= self.random.getrandbits(16) << 16
            tuser0 = self.random.getrandbits(1)
        if start_bit is not None:
            tuser0 = start_bit
        self.model.write(index, value)
        self.record(KIND_WRITE, b=data, tuser=2 | tuser0, tlast=1)

    def geometry(self, width, height):
        self.write(0, width)
        self.write(1, height)

    # Controls

    def reset(self, low=3, delay=0):
        self.record(KIND_RESET, a=low, b=delay)
        self.model.reset()
        self.codes.append((CODE_KIND_BOUNDARY, 0, 0, 0, 0))
        self.resets += 1

    def idle(self, cycles):
        self.record(KIND_IDLE, a=cycles)

    def ready_always(self):
        self.record(KIND_READY_MODE, a=0)

    def ready_random(self, probability):
        if probability >= 1.0:
            self.ready_always()
        else:
            self.record(KIND_READY_MODE, a=1, b=int(probability * 256))

    def stall(self, cycles):
        self.record(KIND_STALL, a=cycles)

    def gaps_none(self):
        self.record(KIND_GAP_MODE, a=0)

    def gaps_random(self, probability, longest):
        self.record(KIND_GAP_MODE, a=1, b=(longest << 8) | min(int(probability * 256), 255))

    def drain(self, extra=8):
        self.record(KIND_DRAIN, a=len(self.codes), b=extra)

    def marker(self, which):
        self.record(KIND_MARKER, a=which)

    def idle_window(self, ns):
        self.record(KIND_IDLE_WINDOW, a=ns)

    def write_when_held(self, beats, index, value):
        """Present the write at the first beat boundary where the input is held.

        Only a write inside an open frame may float like this, since its place
        among the frame's beats changes nothing.
        """
        if not self.model.frame_open:
            raise ValueError("a floating write needs an open frame")
        self.record(KIND_WAIT_HELD, a=beats)
        self.write(index, value)

    # Frames

    def frame(self, image, width, height, beats=None, wrong_tlast=False):
        """Send a frame of the given geometry from its start beat.

        beats limits the number of pixel beats sent (a cut frame); the
        caller's next start of frame then closes it early. wrong_tlast sets
        s_axis_tlast at random, which the encoder must ignore.
        """
        per_line = width // 2
        total = per_line * height if beats is None else beats
        frame = self.frames + 1
        for index in range(total):
            line = index // per_line
            beat = index % per_line
            tlast = beat == per_line - 1
            if wrong_tlast:
                tlast = self.random.random() < 0.2
            self.pixel(image.beat(frame, line, beat), start=index == 0, tlast=tlast)

    def stray_beats(self, count):
        for _ in range(count):
            self.pixel(self.random.getrandbits(48), start=False, tlast=self.random.getrandbits(1))

    # Output

    def check_limits(self):
        if len(self.stim) + 1 > STIM_LIMIT:
            raise SystemExit("%s: %d stimulus records, limit %d" % (self.name, len(self.stim), STIM_LIMIT))
        if len(self.codes) + 1 > CODE_LIMIT:
            raise SystemExit("%s: %d code records, limit %d" % (self.name, len(self.codes), CODE_LIMIT))
        if self.frames > FRAME_LIMIT:
            raise SystemExit("%s: %d frames, limit %d" % (self.name, self.frames, FRAME_LIMIT))

    def summary(self):
        total = sum(self.wins)
        parts = ["%s %d" % (name, count) for name, count in zip(TRIAL_NAMES, self.wins)]
        return "%d codes, %d frames, %d resets; wins: %s" % (total, self.frames, self.resets, ", ".join(parts))

    def write_files(self, directory, corrupt=False):
        self.check_limits()
        stim_path = os.path.join(directory, self.name + ".stim.hex")
        code_path = os.path.join(directory, self.name + ".codes.hex")

        with open(stim_path, "w") as handle:
            handle.write("// Generated by %s; do not edit\n" % COMMAND)
            handle.write("// %s: %d records\n" % (self.name, len(self.stim) + 1))
            for word in self.stim:
                handle.write("%026x\n" % word)
            handle.write("%026x\n" % (KIND_END << 100))

        codes = list(self.codes)
        if corrupt:
            first = next(i for i, c in enumerate(codes) if c[0] == CODE_KIND_CODE)
            kind, pair, tlast, tuser, code = codes[first + 3]
            codes[first + 3] = (kind, pair, tlast, tuser, code ^ (1 << 40))

        with open(code_path, "w") as handle:
            handle.write("// Generated by %s; do not edit\n" % COMMAND)
            handle.write("// %s: %s\n" % (self.name, self.summary()))
            for note in self.notes:
                handle.write("// %s\n" % note)
            if corrupt:
                handle.write("// Bad input: bit 40 of the fourth code is inverted, so the bench must fail\n")
            for kind, pair, tlast, tuser, code in codes:
                word = (kind << 132) | (pair << 131) | (tlast << 129) | (tuser << 128) | code
                handle.write("%034x\n" % word)
            handle.write("%034x\n" % (CODE_KIND_END << 132))


# ---- Image content ----------------------------------------------------------

CONTENTS = ["gradient", "noise", "text", "flat", "extreme", "random", "gradient2d", "fine_noise"]


class Image:
    """Pixel content that changes every 32 columns and every block row."""

    def __init__(self, seed, contents=CONTENTS):
        self.seed = seed
        self.contents = contents
        self.region_cache = {}

    def region(self, frame, block_row, region):
        key = (frame, block_row, region)
        if key not in self.region_cache:
            local = random.Random("%d:%d:%d:%d" % (self.seed, frame, block_row, region))
            kind = self.contents[(region * 5 + block_row * 3 + frame + self.seed) % len(self.contents)]
            palette = [[local.randrange(256) for _ in range(3)] for _ in range(2)]
            slopes = [local.choice([-6, -3, -1, 1, 2, 4, 7]) for _ in range(3)]
            offsets = [local.randrange(256) for _ in range(3)]
            self.region_cache[key] = (kind, palette, slopes, offsets, local.getrandbits(64))
        return self.region_cache[key]

    def pixel(self, frame, line, column):
        block_row = line // 2
        kind, palette, slopes, offsets, bits = self.region(frame, block_row, column // 32)
        local = random.Random((frame * 7919 + line) * 4099 + column + self.seed)

        if kind == "flat":
            return palette[0]
        if kind == "text":
            bit = (bits >> ((column * 3 + line * 11) % 64)) & 1
            return palette[bit]
        if kind == "random":
            return [local.randrange(256) for _ in range(3)]
        if kind == "extreme":
            return [local.choice([0, 255, 0, 255, 1, 254]) for _ in range(3)]

        rgb = []
        for colour in range(3):
            value = offsets[colour] + slopes[colour] * (column % 32)
            if kind == "gradient2d":
                value += slopes[2 - colour] * line * 3
            value = abs(value) % 510
            if value > 255:
                value = 510 - value
            if kind == "noise":
                value += local.randint(-12, 12)
            elif kind == "fine_noise":
                value += local.randint(-2, 2)
            rgb.append(fmc_model.clamp(value))
        return rgb

    def beat(self, frame, line, beat):
        left = self.pixel(frame, line, 2 * beat)
        right = self.pixel(frame, line, 2 * beat + 1)
        return fmc_model.pack_pixel(left) | (fmc_model.pack_pixel(right) << 24)


class BlockImage:
    """One block row made of given blocks, x[row][col][colour], left to right."""

    def __init__(self, blocks):
        self.blocks = blocks

    def beat(self, frame, line, beat):
        x = self.blocks[beat // 4]
        pair = beat % 4
        row = line % 2
        left = x[row][2 * pair]
        right = x[row][2 * pair + 1]
        return fmc_model.pack_pixel(left) | (fmc_model.pack_pixel(right) << 24)


# ---- Selector blocks --------------------------------------------------------

TRIALS = len(TRIAL_NAMES)


def ranking_cost(errors, winner, runner_up, tie):
    """Distance of a block's errors from the wanted winner and runner-up.

    Zero when the winner beats every trial, the runner-up beats every other
    trial, and the two errors are equal (tie) or the winner's is lower.
    Equal errors go to the lower trial number, as in the selection rule.
    """
    cost = 0
    for other in range(TRIALS):
        if other in (winner, runner_up):
            continue
        margin = 1 if other < runner_up else 0
        cost += max(0, errors[runner_up] - errors[other] + margin)
    if tie:
        cost += abs(errors[winner] - errors[runner_up])
    else:
        cost += max(0, errors[winner] - errors[runner_up] + 1)
    return cost


def start_block(rng):
    """Each channel flat, a ramp, faint noise, a step or random."""
    shape = rng.randrange(6)
    x = [[[0] * 3 for _ in range(8)] for _ in range(2)]
    for row in range(2):
        for colour in range(3):
            channel_shape = rng.randrange(5) if shape == 5 else shape
            base = rng.randrange(256)
            slope = rng.choice([-40, -20, -9, -5, -2, -1, 0, 1, 2, 5, 9, 20, 40])
            edge = rng.randrange(1, 8)
            jump = rng.choice([-100, 100])
            for col in range(8):
                if channel_shape == 0:
                    value = base
                elif channel_shape == 1:
                    value = base + slope * col
                elif channel_shape == 2:
                    value = base + rng.randint(-3, 3)
                elif channel_shape == 3:
                    value = base if col < edge else base + jump
                else:
                    value = rng.randrange(256)
                x[row][col][colour] = fmc_model.clamp(value)
    return x


def changed_block(x, rng):
    y = [[list(pixel) for pixel in line] for line in x]
    row, col, colour = rng.randrange(2), rng.randrange(8), rng.randrange(3)
    choice = rng.random()
    if choice < 0.5:
        step = rng.choice([1, 1, 2, 3, 4, 8, 16, 32, 64])
        y[row][col][colour] = fmc_model.clamp(y[row][col][colour] + rng.choice([-1, 1]) * step)
    elif choice < 0.7:
        y[row][col][colour] = rng.randrange(256)
    elif choice < 0.85:
        y[row][col] = list(y[rng.randrange(2)][rng.randrange(8)])
    else:
        offset = rng.choice([-1, 1]) * rng.choice([1, 2, 4])
        for column in range(8):
            y[row][column][colour] = fmc_model.clamp(y[row][column][colour] + offset)
    return y


def find_block(winner, runner_up, tie, rng, budget=40000, patience=1500):
    """Hill-climb from structured starting blocks to the wanted ranking."""
    spent = 0
    while spent < budget:
        x = start_block(rng)
        errors = fmc_model.encode_block(x)[1]
        cost = ranking_cost(errors, winner, runner_up, tie)
        spent += 1
        stuck = 0
        while cost > 0 and stuck < patience and spent < budget:
            y = changed_block(x, rng)
            y_errors = fmc_model.encode_block(y)[1]
            y_cost = ranking_cost(y_errors, winner, runner_up, tie)
            spent += 1
            stuck = 0 if y_cost < cost else stuck + 1
            if y_cost <= cost:
                x, errors, cost = y, y_errors, y_cost
        if cost == 0:
            return x, errors
    return None, None


def ranking(errors):
    order = sorted(range(TRIALS), key=lambda trial: (errors[trial], trial))
    return order[0], order[1]


def selector_blocks():
    """A block for every ordered pair of winner and runner-up, and for every
    pair of equal lowest errors. Returns (blocks, reached, missed)."""
    rng = random.Random(2026)
    targets = [(a, b, False) for a in range(TRIALS) for b in range(TRIALS) if a != b]
    targets += [(a, b, True) for a in range(TRIALS) for b in range(a + 1, TRIALS)]

    blocks = []
    reached = []
    missed = []
    for winner, runner_up, tie in targets:
        x, errors = find_block(winner, runner_up, tie, rng)
        if x is None:
            missed.append((winner, runner_up, tie))
            continue
        if ranking(errors) != (winner, runner_up) or (errors[winner] == errors[runner_up]) != tie:
            raise SystemExit("selector block for %d over %d does not rank as searched" % (winner, runner_up))
        blocks.append(x)
        reached.append((winner, runner_up, tie))
    return blocks, reached, missed


def pair_name(winner, runner_up, tie):
    return "%s%s%s" % (TRIAL_NAMES[winner], "=" if tie else ">", TRIAL_NAMES[runner_up])


# ---- Runs -------------------------------------------------------------------

def run_workload():
    run = Run("workload", 1)
    image = Image(1)
    run.reset(low=5)
    run.ready_always()
    run.gaps_none()
    run.write(1, 16)
    run.idle(20)

    # Three 1920x16 frames back to back; refresh stalls in frame 1 and across
    # the end of frame 2.
    per_frame = 960 * 16
    stall_points = {3 * 960: 3800, 2 * per_frame - 1900: 3800}
    run.marker(MARKER_MEASURE_START)
    for frame in range(3):
        for index in range(per_frame):
            absolute = frame * per_frame + index
            if absolute in stall_points:
                run.stall(stall_points[absolute])
            line = index // 960
            beat = index % 960
            run.pixel(image.beat(frame, line, beat), start=index == 0, tlast=beat == 959)
    run.marker(MARKER_MEASURE_END)

    run.drain(16)
    run.idle_window(2500)
    run.idle(8)
    return run


def run_small():
    run = Run("small", 2)
    image = Image(2)
    run.reset(low=4)
    run.ready_random(0.7)
    run.gaps_random(0.25, 3)

    for width, height in [(16, 2), (16, 2), (32, 4), (48, 2), (16, 6), (64, 2), (80, 4), (16, 2)]:
        run.geometry(width, height)
        run.frame(image, width, height)

    # Writes inside open frames apply to the next frame only.
    run.geometry(32, 4)
    run.pixel(image.beat(90, 0, 0), start=True)
    for index in range(1, 64):
        if index in (5, 16, 29, 63):
            run.geometry(16 + 16 * (index % 3), 2 + 2 * (index % 2))
        run.pixel(image.beat(90, index // 16, index % 16), tlast=index % 16 == 15)
    run.frame(image, run.model.shadow_width, run.model.shadow_height)

    # 16x2 frames back to back with the code stream always ready: the input
    # must never be held.
    run.drain()
    run.ready_always()
    run.gaps_none()
    run.geometry(16, 2)
    for _ in range(24):
        run.frame(image, 16, 2)

    # Back-to-back frames of different geometry, written between them.
    for width, height in [(32, 2), (16, 4), (112, 2), (16, 2), (48, 6)]:
        run.geometry(width, height)
        run.frame(image, width, height)

    run.ready_random(0.5)
    run.gaps_random(0.5, 5)
    for width, height in [(16, 2), (128, 4), (32, 8)]:
        run.geometry(width, height)
        run.frame(image, width, height)

    # s_axis_tlast is not read: blocks follow the beat count alone.
    run.frame(image, 32, 8, wrong_tlast=True)
    run.geometry(64, 4)
    run.frame(image, 64, 4, wrong_tlast=True)

    run.ready_always()
    run.drain()
    return run


def run_early_close():
    run = Run("early_close", 3)
    image = Image(3)
    run.reset(low=3)
    run.ready_random(0.6)
    run.gaps_none()

    # 1920x1080 frame cut after 241 codes: block row 0 complete, block 0 of row
    # 1 complete, two beats of block 1. The next frame must keep its flags.
    run.geometry(1920, 1080)
    run.frame(image, 1920, 1080, beats=3 * 960 + 4 + 2)
    run.geometry(1920, 2)
    run.frame(image, 1920, 2)
    run.geometry(16, 2)
    run.frame(image, 16, 2)
    run.drain()

    # Same cut with the code stream stalled, so that the drain sees the close
    # and the next frame's codes queued together.
    run.geometry(1920, 1080)
    run.stall(1500)
    run.frame(image, 1920, 1080, beats=3 * 960 + 4 + 2)
    run.geometry(48, 4)
    run.frame(image, 48, 4)
    run.frame(image, 48, 4)
    run.ready_random(0.6)

    # Zero-code frames: cut in line 0, cut in line 1 before any block, a start
    # beat right after a start beat.
    run.geometry(64, 4)
    run.frame(image, 64, 4, beats=17)
    run.frame(image, 64, 4, beats=32 + 2)
    run.frame(image, 64, 4, beats=1)
    run.frame(image, 64, 4, beats=1)
    run.frame(image, 64, 4)

    # Cut in line 1 after two blocks; cut exactly at a block row end; cut on
    # the last beat but one of a row; cut after the first beat of line 2.
    run.frame(image, 64, 6, beats=32 + 8)
    run.geometry(64, 6)
    run.frame(image, 64, 6, beats=64)
    run.frame(image, 64, 6, beats=64 + 31)
    run.frame(image, 64, 6, beats=128 + 1)
    run.frame(image, 64, 6)

    # Beats with no frame open are dropped.
    run.stray_beats(40)
    run.frame(image, 64, 6, beats=32 + 12)
    run.gaps_random(0.3, 4)
    run.stray_beats(5)
    run.frame(image, 64, 6)
    run.stray_beats(7)
    run.gaps_none()

    # The source changes mode inside a long frame: the writes wait for the
    # next start, and the old frame keeps 1920 until it is cut.
    run.geometry(1920, 1080)
    run.frame(image, 1920, 1080, beats=4 * 960)
    partial = run.model.beat_count
    run.geometry(1280, 720)
    for index in range(partial, partial + 2 * 960):
        run.pixel(image.beat(run.frames, index // 960, index % 960), tlast=index % 960 == 959)
    run.frame(image, 1280, 720, beats=4 * 640 + 100)
    run.geometry(16, 2)
    run.frame(image, 16, 2)

    run.ready_always()
    run.drain()
    return run


def run_descriptor():
    run = Run("descriptor", 4)
    image = Image(4)
    run.reset(low=3)
    run.ready_always()
    run.gaps_none()
    run.geometry(16, 2)
    for _ in range(3):
        run.frame(image, 16, 2)
    run.drain()

    # 16x2 frames during a refresh stall: the input must be held on the frame
    # limit, and every flag must come out right afterwards.
    run.stall(3800)
    for _ in range(14):
        run.frame(image, 16, 2)
    run.drain()

    # Early starts during a stall: zero-code frames, cut frames with codes,
    # complete frames, mixed.
    run.geometry(32, 4)
    run.frame(image, 32, 4)
    run.stall(3800)
    for index in range(30):
        shape = index % 5
        if shape == 0:
            run.frame(image, 32, 4, beats=1)
        elif shape == 1:
            run.frame(image, 32, 4, beats=16 + 4)
        elif shape == 2:
            run.frame(image, 32, 4, beats=3)
        elif shape == 3:
            run.frame(image, 32, 4)
        else:
            run.frame(image, 32, 4, beats=32 + 6)
    run.frame(image, 32, 4)
    run.drain()

    # The same with a random code stream and random gaps.
    run.ready_random(0.3)
    run.gaps_random(0.2, 2)
    for index in range(40):
        run.frame(image, 32, 4, beats=[1, 20, 32, 64][index % 4])
    run.frame(image, 32, 4)
    run.ready_always()
    run.drain()
    return run


def run_config():
    run = Run("config", 5)
    image = Image(5)
    run.reset(low=3)
    run.ready_random(0.8)
    run.gaps_random(0.2, 3)

    # Last write before the start wins; writes with their other bits set and
    # tuser[0] high open nothing.
    run.write(0, 32, start_bit=1)
    run.write(0, 48, start_bit=1)
    run.write(1, 6)
    run.write(1, 4, start_bit=1)
    run.frame(image, 48, 4)

    # Illegal values and indices have no effect.
    for index, value in [(0, 0), (0, 8), (0, 24), (0, 1936), (0, 1921), (0, 0xFFF0), (0, 2048),
                         (0, 0x0110 | 0x8000), (1, 0), (1, 1), (1, 3), (1, 2047), (1, 2048),
                         (1, 0xFFFE), (2, 0x55), (2, 0xFFFF), (3, 16), (3, 2), (0x80, 16),
                         (0xFF, 2), (0x10, 32), (0x81, 2)]:
        run.write(index, value)
    run.frame(image, 48, 4)

    # Writes inside an open frame: line 0, line 1 mid-block, on the last beat
    # but one. The frame keeps its geometry, the next frame takes the last.
    run.pixel(image.beat(0, 0, 0), start=True)
    for index in range(1, 96):
        if index == 3:
            run.geometry(16, 2)
        if index == 30:
            run.geometry(32, 6)
        if index == 94:
            run.write(1, 2)
        run.pixel(image.beat(0, index // 24, index % 24), tlast=index % 24 == 23)
    run.frame(image, 32, 2)

    # Write between a closed frame and the next start, then beats outside the
    # frame, then a write right before the start.
    run.write(0, 16)
    run.stray_beats(3)
    run.write(1, 4)
    run.frame(image, 16, 4)

    # Writes while codes of older frames are still queued: a stalled code
    # stream, new geometry in every gap.
    run.stall(600)
    for width, height in [(64, 2), (16, 4), (96, 2), (32, 2)]:
        run.geometry(width, height)
        run.frame(image, width, height)
    run.drain()

    # A write that waits: the code stream stops, staging fills at full width,
    # the input is held, and the write is presented while s_axis_tready is low.
    run.ready_always()
    run.gaps_none()
    run.geometry(1920, 16)
    run.pixel(image.beat(9, 0, 0), start=True)
    run.stall(8000)
    run.write_when_held(960 * 12, 0, 16)
    for index in range(1, 960 * 16):
        run.pixel(image.beat(9, index // 960, index % 960), tlast=index % 960 == 959)
    run.write(1, 2)
    run.frame(image, 16, 2)
    run.drain()
    return run


def run_reset():
    run = Run("reset", 6)
    image = Image(6)
    run.reset(low=3)
    run.ready_random(0.7)
    run.gaps_random(0.3, 3)

    # Mid-frame, with blocks in the lanes; the next beat is a write presented
    # through the reset.
    run.geometry(64, 8)
    run.frame(image, 64, 8, beats=32 * 3 + 13)
    run.reset(low=3)
    run.geometry(32, 4)
    run.frame(image, 32, 4)
    run.drain()

    # Mid-drain: codes in staging and in the output register are withdrawn.
    run.stall(400)
    run.geometry(48, 4)
    run.frame(image, 48, 4)
    run.frame(image, 48, 4)
    run.reset(low=3, delay=7)
    run.stall(0)
    run.geometry(16, 2)
    run.frame(image, 16, 2)
    run.drain()

    # During a register write: a width write transferred just before the
    # reset is lost, so the width is back to 1920; the height stays 1080
    # until written, so a 16-wide frame of four lines is cut by the next start.
    run.ready_always()
    run.gaps_none()
    run.geometry(16, 2)
    run.write(0, 32)
    run.reset(low=3, delay=0)
    run.write(1, 2)
    run.frame(image, 1920, 2)
    run.drain()
    run.write(0, 16)
    run.reset(low=3, delay=2)
    run.write(0, 16)
    run.frame(image, 16, 1080, beats=8 * 4)
    run.frame(image, 16, 1080, beats=8 * 2 + 5)
    run.geometry(16, 2)
    run.frame(image, 16, 2)
    run.drain()

    # No frame is open after a reset: beats without a start are dropped.
    run.ready_random(0.6)
    run.gaps_random(0.3, 2)
    run.geometry(32, 4)
    run.frame(image, 32, 4, beats=20)
    run.reset(low=3, delay=1)
    run.stray_beats(10)
    run.geometry(32, 2)
    run.frame(image, 32, 2)

    # From a random state: random traffic, reset after a random delay.
    for count in range(6):
        run.ready_random(0.4 + 0.1 * count)
        width = 16 * run.random.randint(1, 6)
        height = 2 * run.random.randint(1, 3)
        run.geometry(width, height)
        run.stall(run.random.randint(0, 60))
        for _ in range(run.random.randint(1, 3)):
            run.frame(image, width, height)
        run.frame(image, width, height, beats=run.random.randint(1, width * height // 2))
        run.reset(low=3 + count % 2, delay=run.random.randint(0, 25))
        run.pixel(image.beat(2, 0, 0), start=False)
    run.geometry(16, 2)
    run.frame(image, 16, 2)
    run.ready_always()
    run.drain()
    return run


def run_selector():
    run = Run("selector", 7)
    blocks, reached, missed = selector_blocks()
    run.notes.append("selector: %d of %d rankings reached" % (len(reached), len(reached) + len(missed)))
    run.notes.append("reached: " + " ".join(pair_name(*target) for target in reached))
    if missed:
        run.notes.append("missed: " + " ".join(pair_name(*target) for target in missed))
    run.reset(low=3)
    run.ready_always()
    run.gaps_none()

    # Every block twice in a row, so that each lane judges it
    twins = [x for x in blocks for _ in range(2)]
    width = 8 * len(twins)
    image = BlockImage(twins)
    run.geometry(width, 2)
    run.frame(image, width, 2)

    # The same with the lanes swapped, random gaps and a random code stream
    swapped = BlockImage([blocks[0]] + twins + [blocks[-1]])
    run.ready_random(0.6)
    run.gaps_random(0.3, 3)
    run.geometry(width + 16, 2)
    run.frame(swapped, width + 16, 2)
    run.ready_always()
    run.drain()
    return run


def cut_and_follow(run, image, width, height, beats, follower):
    """A frame cut after the given beats by the start of a complete frame.

    The follower's geometry is written right after the cut frame's first
    beat, so the beats around the cut stay back to back.
    """
    per_line = width // 2
    frame = run.frames + 1
    run.geometry(width, height)
    if beats == 1:
        run.geometry(*follower)
    for index in range(beats):
        if index == 1:
            run.geometry(*follower)
        beat = index % per_line
        run.pixel(image.beat(frame, index // per_line, beat), start=index == 0, tlast=beat == per_line - 1)
    run.frame(image, *follower)


def run_framing():
    run = Run("framing", 8)
    image = Image(8)
    run.reset(low=3)
    run.ready_always()
    run.gaps_none()

    # Complete tall frames up to the largest height, each followed by beats
    # with no frame open, which a frame that failed to close would take.
    for height in (32, 34, 2046):
        run.geometry(16, height)
        run.frame(image, 16, height)
        run.stray_beats(16)

    # Early closes with back-to-back beats while line-buffer reads are in
    # flight: the first beats of line 0, the last block of line 0 (north
    # prefetch), every beat of line 1 (south prefetch) and the first beats of
    # line 2. A complete frame follows each cut.
    for width in (16, 64):
        per_line = width // 2
        cuts = list(range(1, 5)) + list(range(per_line - 4, 2 * per_line)) + list(range(2 * per_line, 2 * per_line + 4))
        for beats in sorted(set(cuts)):
            cut_and_follow(run, image, width, 6, beats, (width, 6))

    # The same in the second SRAM of each bank, at every beat of line 1
    # modulo 8, with short frames following.
    for position in range(512, 520):
        cut_and_follow(run, image, 1920, 4, 960 + position, (64, 4))

    run.drain()
    return run


def run_random(seed):
    run = Run("random_s%d" % seed, 100 + seed)
    image = Image(100 + seed)
    run.reset(low=run.random.randint(3, 6))
    rng = run.random

    while len(run.stim) < 18000:
        choice = rng.random()
        if choice < 0.08:
            run.ready_random(rng.choice([0.2, 0.5, 0.8, 1.0]))
        elif choice < 0.12:
            run.gaps_random(rng.choice([0.0, 0.1, 0.4, 0.8]), rng.randint(1, 6))
        elif choice < 0.15:
            run.stall(rng.choice([10, 200, 1500, 3800]))
        elif choice < 0.30:
            width = rng.choice([16, 32, 48, 64, 96, 128, 256, 16])
            height = rng.choice([2, 2, 4, 6, 8])
            if rng.random() < 0.05:
                width, height = 1920, 2
            run.geometry(width, height)
        elif choice < 0.34:
            run.write(rng.choice([0, 1, 2, 3, 0x40]), rng.getrandbits(16))
        elif choice < 0.37:
            run.stray_beats(rng.randint(1, 12))
        elif choice < 0.39:
            run.idle(rng.randint(1, 40))
        elif choice < 0.41:
            run.reset(low=rng.randint(3, 5), delay=rng.randint(0, 30))
        elif choice < 0.65:
            w, h = run.model.shadow_width, run.model.shadow_height
            run.frame(image, w, h, beats=rng.randint(1, min(w * h // 2, 3000)))
        else:
            w, h = run.model.shadow_width, run.model.shadow_height
            if w * h // 2 > 4000:
                run.frame(image, w, h, beats=rng.randint(1, 4000))
            else:
                run.frame(image, w, h)

    run.ready_always()
    run.drain()
    return run


# ---- Main -------------------------------------------------------------------

def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else "tests/cases"
    runs = [run_workload(), run_small(), run_early_close(), run_descriptor(), run_config(),
            run_reset(), run_random(1), run_random(2), run_random(3), run_selector(), run_framing()]

    for run in runs:
        run.write_files(directory)
        print("%-12s %6d records  %s" % (run.name, len(run.stim), run.summary()))
        for note in run.notes:
            print("%-12s %s" % ("", note))

    bad = run_small()
    bad.name = "bad_code"
    bad.write_files(directory, corrupt=True)
    print("%-12s bench self-check input (one code bit inverted)" % bad.name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
