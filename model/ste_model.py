import numpy as np

PIXEL_BITS = 12
PIXEL_RANGE = 1 << PIXEL_BITS
BLOCK_WIDTH = 16
BLOCK_HEIGHT = 4
STRIPS = 8
PASS_WIDTH = STRIPS * BLOCK_WIDTH
ROWS_PER_BEAT = BLOCK_HEIGHT

HEADER_BITS = 44
FIELD_BITS = 10
K_BITS = 4
MAX_K = 11
RAW_K = 15
RAW_ROW_BITS = BLOCK_WIDTH * PIXEL_BITS
RAW_LENGTH = HEADER_BITS + BLOCK_HEIGHT * RAW_ROW_BITS
ESCAPE_ZEROS = 16
PREDICTION_START = 2048

BEAT_BYTES = 32
BEAT_BITS = 8 * BEAT_BYTES
PASS_ENTRY_BYTES = 64
DEFAULT_FRAME_BASE = 0x00_1000_0000

COEFFICIENT_GROUPS = 6
OUTPUT_MAX = 65535


class FormatError(Exception):
    pass


# prediction

def med(a, b, c):
    if c >= max(a, b):
        return min(a, b)
    if c <= min(a, b):
        return max(a, b)
    return a + b - c


def context(pixels, row, column):
    if row == 0 and column == 0:
        return None
    if row == 0:
        a = pixels[row][column - 1]
        return a, a, a
    if column == 0:
        b = pixels[row - 1][column]
        return b, b, b
    return pixels[row][column - 1], pixels[row - 1][column], pixels[row - 1][column - 1]


def predict(pixels, row, column):
    neighbours = context(pixels, row, column)
    if neighbours is None:
        return PREDICTION_START
    return med(*neighbours)


def strip_predictions(strip):
    strip = strip.astype(np.int64)
    a = np.zeros_like(strip)
    b = np.zeros_like(strip)
    c = np.zeros_like(strip)
    a[:, 1:] = strip[:, :-1]
    b[1:, :] = strip[:-1, :]
    c[1:, 1:] = strip[:-1, :-1]

    # frame row 0 first, then strip column 0, so that (0, 0) is left alone
    b[0, 1:] = a[0, 1:]
    c[0, 1:] = a[0, 1:]
    a[1:, 0] = b[1:, 0]
    c[1:, 0] = b[1:, 0]

    high = np.maximum(a, b)
    low = np.minimum(a, b)
    prediction = np.where(c >= high, low, np.where(c <= low, high, a + b - c))
    prediction[0, 0] = PREDICTION_START
    return prediction


# residual mapping

def map_residual(pixel, prediction):
    d = (pixel - prediction) % PIXEL_RANGE
    if d >= PIXEL_RANGE // 2:
        d -= PIXEL_RANGE
    return 2 * d if d >= 0 else -2 * d - 1


def unmap_residual(mapped, prediction):
    d = mapped // 2 if mapped % 2 == 0 else -(mapped + 1) // 2
    return (prediction + d) % PIXEL_RANGE


def map_residuals(pixels, predictions):
    d = (pixels.astype(np.int64) - predictions) % PIXEL_RANGE
    d = np.where(d >= PIXEL_RANGE // 2, d - PIXEL_RANGE, d)
    return np.where(d >= 0, 2 * d, -2 * d - 1)


# rice codes

def code_lengths(mapped, k):
    quotient = mapped >> k
    return np.where(quotient < ESCAPE_ZEROS, quotient + 1 + k, ESCAPE_ZEROS + PIXEL_BITS)


def choose_k(mapped):
    sizes = [int(code_lengths(mapped, k).sum()) for k in range(MAX_K + 1)]
    best = min(range(MAX_K + 1), key=lambda k: sizes[k])
    return best, sizes[best]


class BitWriter:
    def __init__(self):
        self.bits = []

    def __len__(self):
        return len(self.bits)

    def put(self, value, width):
        self.bits.extend((value >> i) & 1 for i in range(width))

    def put_code(self, mapped, k, pixel):
        quotient = mapped >> k
        if quotient < ESCAPE_ZEROS:
            self.put(0, quotient)
            self.put(1, 1)
            self.put(mapped, k)
        else:
            self.put(0, ESCAPE_ZEROS)
            self.put(pixel, PIXEL_BITS)

    def pad_to_beat(self):
        self.put(0, -len(self.bits) % BEAT_BITS)

    def to_bytes(self):
        return np.packbits(np.array(self.bits, dtype=np.uint8), bitorder="little").tobytes()


class BitReader:
    def __init__(self, data):
        self.bits = np.unpackbits(np.frombuffer(data, dtype=np.uint8), bitorder="little").tobytes()
        self.position = 0

    def seek(self, position):
        self.position = position

    def get(self, width):
        end = self.position + width
        if end > len(self.bits):
            raise FormatError(f"read past the strip end at bit {self.position}")
        value = 0
        for i in range(width):
            value |= self.bits[self.position + i] << i
        self.position = end
        return value

    def get_code(self, k, prediction):
        zeros = 0
        while zeros < ESCAPE_ZEROS and self.get(1) == 0:
            zeros += 1
        if zeros == ESCAPE_ZEROS:
            return self.get(PIXEL_BITS)
        mapped = (zeros << k) | self.get(k)
        return unmap_residual(mapped, prediction)


# block and strip encoder

class BlockInfo:
    def __init__(self, length, k, escapes):
        self.length = length
        self.k = k
        self.escapes = escapes

    @property
    def raw(self):
        return self.k > MAX_K


def encode_block(writer, pixels, mapped):
    k, coded_bits = choose_k(mapped)
    start = len(writer)

    if HEADER_BITS + coded_bits > RAW_LENGTH:
        offsets = [HEADER_BITS + RAW_ROW_BITS * row for row in range(1, BLOCK_HEIGHT)]
        writer.put(RAW_LENGTH, FIELD_BITS)
        for offset in offsets:
            writer.put(offset, FIELD_BITS)
        writer.put(RAW_K, K_BITS)
        for row in range(BLOCK_HEIGHT):
            for column in range(BLOCK_WIDTH):
                writer.put(int(pixels[row, column]), PIXEL_BITS)
        return BlockInfo(RAW_LENGTH, RAW_K, 0)

    row_bits = code_lengths(mapped, k).sum(axis=1)
    offsets = [HEADER_BITS + int(row_bits[:row].sum()) for row in range(1, BLOCK_HEIGHT)]
    length = HEADER_BITS + coded_bits
    writer.put(length, FIELD_BITS)
    for offset in offsets:
        writer.put(offset, FIELD_BITS)
    writer.put(k, K_BITS)
    for row in range(BLOCK_HEIGHT):
        for column in range(BLOCK_WIDTH):
            writer.put_code(int(mapped[row, column]), k, int(pixels[row, column]))

    if len(writer) - start != length:
        raise AssertionError("block length mismatch")
    escapes = int(((mapped >> k) >= ESCAPE_ZEROS).sum())
    return BlockInfo(length, k, escapes)


def encode_strip(strip):
    mapped = map_residuals(strip, strip_predictions(strip))
    writer = BitWriter()
    blocks = []
    for top in range(0, strip.shape[0], BLOCK_HEIGHT):
        rows = slice(top, top + BLOCK_HEIGHT)
        blocks.append(encode_block(writer, strip[rows], mapped[rows]))
    writer.pad_to_beat()
    return writer.to_bytes(), blocks


# block and strip decoder

def decode_block(reader, start, pixels, block_row, strict=True):
    reader.seek(start)
    length = reader.get(FIELD_BITS)
    offsets = [HEADER_BITS] + [reader.get(FIELD_BITS) for _ in range(BLOCK_HEIGHT - 1)]
    k = reader.get(K_BITS)
    if not HEADER_BITS < length <= RAW_LENGTH:
        raise FormatError(f"block length {length} at bit {start}")
    if strict and (offsets != sorted(offsets) or offsets[-1] > length):
        raise FormatError(f"row offsets {offsets[1:]} in a block of {length} bits at bit {start}")
    ends = offsets[1:] + [length]

    for row in range(BLOCK_HEIGHT):
        frame_row = BLOCK_HEIGHT * block_row + row
        reader.seek(start + offsets[row])
        for column in range(BLOCK_WIDTH):
            if k > MAX_K:
                pixels[frame_row][column] = reader.get(PIXEL_BITS)
            else:
                prediction = predict(pixels, frame_row, column)
                pixels[frame_row][column] = reader.get_code(k, prediction)
        if strict and reader.position != start + ends[row]:
            raise FormatError(f"row {frame_row} ends at bit {reader.position - start}, expected {ends[row]}")

    if strict and k > MAX_K and length != RAW_LENGTH:
        raise FormatError(f"raw block of length {length} at bit {start}")
    return length


def decode_strip(data, block_rows, strict=True):
    reader = BitReader(data)
    pixels = [[0] * BLOCK_WIDTH for _ in range(BLOCK_HEIGHT * block_rows)]
    start = 0
    for block_row in range(block_rows):
        start += decode_block(reader, start, pixels, block_row, strict)
    if strict and any(reader.bits[start:]):
        raise FormatError("nonzero padding after the last block")
    return np.array(pixels, dtype=np.int64)


# memory image

class Layout:
    def __init__(self, passes, block_rows):
        self.passes = passes
        self.block_rows = block_rows
        self.starts = np.zeros((passes, STRIPS), dtype=np.int64)
        self.lengths = np.zeros((passes, STRIPS), dtype=np.int64)
        self.blocks = [[None] * STRIPS for _ in range(passes)]


def frame_strips(frame):
    height, width = frame.shape
    passes = width // PASS_WIDTH
    for p in range(passes):
        for s in range(STRIPS):
            left = PASS_WIDTH * p + BLOCK_WIDTH * s
            yield p, s, frame[:, left:left + BLOCK_WIDTH]


def check_frame_size(frame):
    height, width = frame.shape
    if width % PASS_WIDTH or not 1 <= width // PASS_WIDTH <= 128:
        raise ValueError(f"width {width}")
    if height % BLOCK_HEIGHT or not 4 <= height // BLOCK_HEIGHT <= 1024:
        raise ValueError(f"height {height}")
    if frame.min() < 0 or frame.max() >= PIXEL_RANGE:
        raise ValueError("pixel out of range")
    return width // PASS_WIDTH, height // BLOCK_HEIGHT


# order lists (pass, strip) pairs as they lie in memory, and gaps[i] beats of
# random filler go before the i-th of them
def build_memory(frame, order=None, gaps=None, gap_seed=0):
    passes, block_rows = check_frame_size(frame)
    layout = Layout(passes, block_rows)
    streams = {}
    for p, s, strip in frame_strips(frame):
        streams[p, s], layout.blocks[p][s] = encode_strip(strip)

    if order is None:
        order = [(p, s) for p in range(passes) for s in range(STRIPS)]
    if gaps is None:
        gaps = [0] * len(order)
    filler = np.random.default_rng(gap_seed)

    image = bytearray(PASS_ENTRY_BYTES * passes)
    for (p, s), gap in zip(order, gaps):
        image += filler.integers(0, 256, BEAT_BYTES * gap, dtype=np.uint8).tobytes()
        layout.starts[p, s] = len(image)
        layout.lengths[p, s] = len(streams[p, s]) // BEAT_BYTES
        image += streams[p, s]

    for p in range(passes):
        entry = PASS_ENTRY_BYTES * p
        for s in range(STRIPS):
            image[entry + 4 * s:entry + 4 * s + 4] = int(layout.starts[p, s]).to_bytes(4, "little")
            image[entry + 32 + 4 * s:entry + 36 + 4 * s] = int(layout.lengths[p, s]).to_bytes(4, "little")
    return bytes(image), layout


def read_pass_table(image, passes):
    table = []
    for p in range(passes):
        entry = PASS_ENTRY_BYTES * p
        words = [int.from_bytes(image[entry + 4 * i:entry + 4 * i + 4], "little") for i in range(16)]
        table.append((words[:STRIPS], words[STRIPS:]))
    return table


def decode_frame(image, passes, block_rows, strict=True):
    frame = np.zeros((BLOCK_HEIGHT * block_rows, PASS_WIDTH * passes), dtype=np.int64)
    for p, (starts, lengths) in enumerate(read_pass_table(image, passes)):
        for s in range(STRIPS):
            start, length = starts[s], lengths[s]
            if start % BEAT_BYTES or length < 1 or start + BEAT_BYTES * length > len(image):
                raise FormatError(f"pass {p} strip {s}: start {start:#x} length {length}")
            data = image[start:start + BEAT_BYTES * length]
            left = PASS_WIDTH * p + BLOCK_WIDTH * s
            frame[:, left:left + BLOCK_WIDTH] = decode_strip(data, block_rows, strict)
    return frame


def memory_lines(image):
    image = image + bytes(-len(image) % BEAT_BYTES)
    return [int.from_bytes(image[i:i + BEAT_BYTES], "little") for i in range(0, len(image), BEAT_BYTES)]


# filter

def group_of(dy, dx):
    pair = tuple(sorted((abs(dy), abs(dx))))
    return {(0, 0): 0, (0, 1): 1, (1, 1): 2, (0, 2): 3, (1, 2): 4, (2, 2): 5}[pair]


def round_shift_clamp(total, shift):
    if shift > 0:
        total = total + (1 << (shift - 1))
    return np.clip(total >> shift, 0, OUTPUT_MAX)


def filter_frame(frame, coefficients, shift):
    height, width = frame.shape
    padded = np.pad(frame.astype(np.int64), 2, mode="edge")
    sums = np.zeros((COEFFICIENT_GROUPS, height, width), dtype=np.int64)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            sums[group_of(dy, dx)] += padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
    total = sum(coefficients[g] * sums[g] for g in range(COEFFICIENT_GROUPS))
    return round_shift_clamp(total, shift)


def raw_filter_sum(frame, coefficients):
    height, width = frame.shape
    padded = np.pad(frame.astype(np.int64), 2, mode="edge")
    total = np.zeros((height, width), dtype=np.int64)
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            total += coefficients[group_of(dy, dx)] * padded[2 + dy:2 + dy + height, 2 + dx:2 + dx + width]
    return total


# output stream

def beat_count(passes, block_rows):
    return BLOCK_WIDTH * block_rows * passes + 2 * block_rows


def output_beats(filtered):
    height, width = filtered.shape
    passes = width // PASS_WIDTH
    block_rows = height // BLOCK_HEIGHT
    for p in range(passes):
        last_pass = p == passes - 1
        steps = BLOCK_WIDTH + 2 if last_pass else BLOCK_WIDTH
        for m in range(block_rows):
            for j in range(steps):
                keep = 0
                data = 0
                for t in range(STRIPS):
                    column = PASS_WIDTH * p + BLOCK_WIDTH * t + j - 2
                    if column < 0 or (j >= BLOCK_WIDTH and t != STRIPS - 1):
                        continue
                    for r in range(ROWS_PER_BEAT):
                        keep |= 1 << (ROWS_PER_BEAT * t + r)
                        data |= int(filtered[BLOCK_HEIGHT * m + r, column]) << (64 * t + 16 * r)
                last = last_pass and m == block_rows - 1 and j == steps - 1
                yield int(last), keep, data


# register words

def coefficient_words(coefficients, shift):
    c = [value & 0xFF for value in coefficients]
    coef_a = c[0] | c[1] << 8 | c[2] << 16 | c[3] << 24
    coef_b = c[4] | c[5] << 8 | (shift & 0xF) << 16
    return coef_a, coef_b
