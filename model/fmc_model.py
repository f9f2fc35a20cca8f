# ============================================================================
# fmc_model.py  Reference model of the Tamarisk-FMC encoder
# ============================================================================

import sys

DEFAULT_DPCM_STEPS = 2

FRAME_WIDTH_RESET = 1920
FRAME_HEIGHT_RESET = 1080


def clamp(value):
    return min(max(value, 0), 255)


def limit(value, low, high):
    return min(max(value, low), high)


def twos(value, width):
    return value & ((1 << width) - 1)


# ---- DPCM trial -------------------------------------------------------------

def dpcm_channel(samples, step):
    start = samples[0] // 4
    recon = 4 * start + 2
    codes = []
    error = abs(samples[0] - recon)

    for sample in samples[1:]:
        residual = sample - recon
        if residual >= step:
            code = 3
        elif residual >= 0:
            code = 2
        elif residual >= -step:
            code = 1
        else:
            code = 0
        level = (2 * code - 3) * step // 2
        recon = clamp(recon + level)
        codes.append(code)
        error += abs(sample - recon)

    field = start
    for code in codes:
        field = (field << 2) | code
    return field, error


def dpcm_trial(x, step_index):
    step = 2 << step_index
    code = step_index << 123
    error = 0

    for channel in range(6):
        row = channel // 3
        colour = channel % 3
        samples = [x[row][col][colour] for col in range(8)]
        field, channel_error = dpcm_channel(samples, step)
        code |= field << (103 - 20 * channel)
        error += channel_error

    return code, error


# ---- Haar trial -------------------------------------------------------------

# name, bits, shift, signed
HAAR_FIELDS = [
    ("T", 8, 4, False),
    ("F", 7, 5, True),
    ("E0", 5, 6, True),
    ("E1", 5, 6, True),
    ("H0", 2, 7, True),
    ("H1", 2, 7, True),
    ("H2", 2, 7, True),
    ("H3", 2, 7, True),
    ("V0", 2, 7, True),
    ("V1", 2, 7, True),
    ("V2", 2, 7, True),
    ("V3", 2, 7, True),
]


def haar_quantize(coef, bits, shift, signed):
    code = (coef + (1 << (shift - 1))) >> shift
    if signed:
        code = limit(code, -(1 << (bits - 1)), (1 << (bits - 1)) - 1)
    else:
        code = limit(code, 0, (1 << bits) - 1)
    return code


def haar_colour(x, colour):
    sums = []
    coefs = {}
    for pair in range(4):
        a = x[0][2 * pair][colour]
        b = x[0][2 * pair + 1][colour]
        c = x[1][2 * pair][colour]
        d = x[1][2 * pair + 1][colour]
        sums.append(a + b + c + d)
        coefs["H%d" % pair] = (a + c) - (b + d)
        coefs["V%d" % pair] = (a + b) - (c + d)

    a0 = sums[0] + sums[1]
    a1 = sums[2] + sums[3]
    coefs["E0"] = sums[0] - sums[1]
    coefs["E1"] = sums[2] - sums[3]
    coefs["T"] = a0 + a1
    coefs["F"] = a0 - a1

    field = 0
    recon = {}
    for name, bits, shift, signed in HAAR_FIELDS:
        code = haar_quantize(coefs[name], bits, shift, signed)
        recon[name] = code << shift if code >= 0 else -((-code) << shift)
        field = (field << bits) | twos(code, bits)

    a0r = (recon["T"] + recon["F"]) // 2
    a1r = (recon["T"] - recon["F"]) // 2
    sums_r = [
        (a0r + recon["E0"]) // 2,
        (a0r - recon["E0"]) // 2,
        (a1r + recon["E1"]) // 2,
        (a1r - recon["E1"]) // 2,
    ]

    error = 0
    for pair in range(4):
        s = sums_r[pair]
        h = recon["H%d" % pair]
        v = recon["V%d" % pair]
        rebuilt = {
            (0, 2 * pair): clamp((s + h + v) // 4),
            (0, 2 * pair + 1): clamp((s - h + v) // 4),
            (1, 2 * pair): clamp((s + h - v) // 4),
            (1, 2 * pair + 1): clamp((s - h - v) // 4),
        }
        for (row, col), value in rebuilt.items():
            error += abs(x[row][col][colour] - value)

    return field, error


def haar_trial(x):
    code = 1 << 126
    error = 0
    for colour in range(3):
        field, colour_error = haar_colour(x, colour)
        code |= field << (85 - 41 * colour)
        error += colour_error
    return code, error


# ---- Palette trial ----------------------------------------------------------

def palette_trial(x):
    pixels = [tuple(x[row][col]) for row in range(2) for col in range(8)]
    keys = [p[0] + 2 * p[1] + p[2] for p in pixels]
    colour0 = pixels[keys.index(min(keys))]
    colour1 = pixels[keys.index(max(keys))]

    index_bits = 0
    error = 0
    for pixel in pixels:
        distance0 = sum(abs(pixel[k] - colour0[k]) for k in range(3))
        distance1 = sum(abs(pixel[k] - colour1[k]) for k in range(3))
        bit = 1 if distance1 < distance0 else 0
        index_bits = (index_bits << 1) | bit
        error += min(distance0, distance1)

    def rgb(pixel):
        return (pixel[0] << 16) | (pixel[1] << 8) | pixel[2]

    code = (2 << 126) | (rgb(colour0) << 102) | (rgb(colour1) << 78) | (index_bits << 62)
    return code, error


# ---- Block encoder ----------------------------------------------------------

def encode_block(x, dpcm_steps=DEFAULT_DPCM_STEPS):
    """Encode one 8x2 block, x[row][col][colour], as stepping A0.

    Returns (code, errors, winner) with errors and winner in trial numbers.
    """
    codes = []
    errors = []

    code, error = palette_trial(x)
    codes.append(code)
    errors.append(error)

    code, error = haar_trial(x)
    codes.append(code)
    errors.append(error)

    for step_index in range(dpcm_steps):
        code, error = dpcm_trial(x, step_index)
        codes.append(code)
        errors.append(error)

    winner = errors.index(min(errors))
    return codes[winner], errors, winner


def unpack_pixel(value):
    return [(value >> 16) & 0xFF, (value >> 8) & 0xFF, value & 0xFF]


def pack_pixel(rgb):
    return (rgb[0] << 16) | (rgb[1] << 8) | rgb[2]


def block_from_beats(line0_beats, line1_beats):
    """Assemble x[row][col][colour] from the four beats of each line."""
    x = [[None] * 8 for _ in range(2)]
    for row, beats in enumerate((line0_beats, line1_beats)):
        for pair, data in enumerate(beats):
            x[row][2 * pair] = unpack_pixel(data & 0xFFFFFF)
            x[row][2 * pair + 1] = unpack_pixel((data >> 24) & 0xFFFFFF)
    return x


# ---- Stream model -----------------------------------------------------------

class Code:
    __slots__ = ("code", "tuser", "tlast", "winner", "column", "frame")

    def __init__(self, code, tuser, tlast, winner, column, frame):
        self.code = code
        self.tuser = tuser
        self.tlast = tlast
        self.winner = winner
        self.column = column
        self.frame = frame


class StreamModel:
    """Pixel stream to code stream, following the interface document."""

    def __init__(self, dpcm_steps=DEFAULT_DPCM_STEPS):
        self.dpcm_steps = dpcm_steps
        self.frames = 0
        self.reset()

    def reset(self):
        self.shadow_width = FRAME_WIDTH_RESET
        self.shadow_height = FRAME_HEIGHT_RESET
        self.frame_open = False
        self.width = 0
        self.height = 0
        self.beat_count = 0
        self.frame_codes = 0
        self.line0 = []
        self.line1 = []

    def write(self, index, value):
        value &= 0xFFFF
        if index == 0 and value % 16 == 0 and 16 <= value <= 1920:
            self.shadow_width = value
        elif index == 1 and value % 2 == 0 and 2 <= value <= 2046:
            self.shadow_height = value

    def pixel(self, start, data):
        """Take one pixel beat. Returns a dict of what the beat did."""
        result = {"code": None, "closed_early": None, "closed": None, "opened": False}

        if start:
            if self.frame_open:
                result["closed_early"] = self.frame_codes
            self.frame_open = True
            self.width = self.shadow_width
            self.height = self.shadow_height
            self.beat_count = 0
            self.frame_codes = 0
            self.frames += 1
            result["opened"] = True

        if not self.frame_open:
            return result

        beats_per_line = self.width // 2
        line = self.beat_count // beats_per_line
        beat = self.beat_count % beats_per_line
        if beat == 0:
            if line % 2 == 0:
                self.line0 = []
            self.line1 = []
        if line % 2 == 0:
            self.line0.append(data)
        else:
            self.line1.append(data)
            if beat % 4 == 3:
                column = beat // 4
                x = block_from_beats(self.line0[beat - 3:beat + 1], self.line1[beat - 3:beat + 1])
                code, _, winner = encode_block(x, self.dpcm_steps)
                last_column = column == self.width // 8 - 1
                result["code"] = Code(code, self.frame_codes == 0, last_column, winner,
                                      column, self.frames)
                self.frame_codes += 1

        self.beat_count += 1
        if self.beat_count == beats_per_line * self.height:
            self.frame_open = False
            result["closed"] = self.frame_codes
        return result


def code_stream(beats, dpcm_steps=DEFAULT_DPCM_STEPS):
    """Code stream of a list of beats.

    Each beat is ("pixel", tuser0, data48), ("write", index, value) or
    ("reset",). Returns a list of (code, tuser, tlast).
    """
    model = StreamModel(dpcm_steps)
    codes = []
    for beat in beats:
        if beat[0] == "pixel":
            code = model.pixel(beat[1], beat[2])["code"]
            if code is not None:
                codes.append((code.code, int(code.tuser), int(code.tlast)))
        elif beat[0] == "write":
            model.write(beat[1], beat[2])
        elif beat[0] == "reset":
            model.reset()
        else:
            raise ValueError("unknown beat kind %r" % (beat[0],))
    return codes


# ---- Self-test --------------------------------------------------------------

def parse_example_block(text):
    pixels = [int(word, 16) for word in text.split()]
    if len(pixels) != 16:
        raise ValueError("a block needs 16 pixels, got %d" % len(pixels))
    return [[unpack_pixel(pixels[row * 8 + col]) for col in range(8)] for row in range(2)]


def self_test(path):
    failures = 0
    checked = 0
    with open(path) as handle:
        lines = handle.readlines()

    for number, line in enumerate(lines, 1):
        text = line.split("#", 1)[0].strip()
        if not text:
            continue
        fields = text.split("|")
        if len(fields) != 5:
            print("%s:%d: unparsed line" % (path, number))
            return 1
        name, expect_winner, expect_errors, expect_code, block = [f.strip() for f in fields]
        x = parse_example_block(block)
        # The examples are worked for four steps, the first four rows of the
        # step table.
        code, errors, winner = encode_block(x, 4)
        checked += 1

        problems = []
        if winner != int(expect_winner):
            problems.append("winner %d, expected %s" % (winner, expect_winner))
        if expect_errors != "-":
            for item in expect_errors.split():
                trial, value = item.split("=")
                if errors[int(trial)] != int(value):
                    problems.append("trial %s error %d, expected %s" % (trial, errors[int(trial)], value))
        if expect_code != "-" and code != int(expect_code, 16):
            problems.append("code %032x, expected %s" % (code, expect_code))

        if problems:
            failures += 1
            print("FAIL %s: %s" % (name, "; ".join(problems)))
        else:
            print("ok   %s" % name)

    if checked == 0:
        print("no examples in %s" % path)
        return 1
    print("%d examples, %d failed" % (checked, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(self_test(sys.argv[1] if len(sys.argv) > 1 else "tests/cases/model_examples.txt"))
