import argparse
import os

import numpy as np

import ste_model as model

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
TARGET_BITS_PER_PIXEL = 7.0


class Case:
    def __init__(self, name, frame, coefficients, shift, note, frame_base=model.DEFAULT_FRAME_BASE,
                 order=None, gaps=None):
        self.name = name
        self.frame = frame
        self.coefficients = coefficients
        self.shift = shift
        self.note = note
        self.frame_base = frame_base
        self.order = order
        self.gaps = gaps

    @property
    def passes(self):
        return self.frame.shape[1] // model.PASS_WIDTH

    @property
    def block_rows(self):
        return self.frame.shape[0] // model.BLOCK_HEIGHT


# frame content

def ramp(height, width, start, row_step, column_step):
    rows = np.arange(height)[:, None]
    columns = np.arange(width)[None, :]
    return start + row_step * rows + column_step * columns


def to_pixels(values):
    return np.clip(np.rint(values), 0, model.PIXEL_RANGE - 1).astype(np.int64)


# size of every strip in whole beats, without writing the bits
def stored_bits(frame):
    total = 0
    for _, _, strip in model.frame_strips(frame):
        mapped = model.map_residuals(strip, model.strip_predictions(strip))
        blocks = mapped.reshape(-1, model.BLOCK_HEIGHT * model.BLOCK_WIDTH)
        sizes = np.stack([model.code_lengths(blocks, k).sum(axis=1) for k in range(model.MAX_K + 1)])
        lengths = np.minimum(model.HEADER_BITS + sizes.min(axis=0), model.RAW_LENGTH)
        total += -(-int(lengths.sum()) // model.BEAT_BITS) * model.BEAT_BITS
    return total


# largest noise level whose stored size stays within the target rate
def tune_noise(make_frame, low=0.0, high=400.0, steps=24):
    best = make_frame(low)
    for _ in range(steps):
        middle = (low + high) / 2
        frame = make_frame(middle)
        if stored_bits(frame) <= TARGET_BITS_PER_PIXEL * frame.size:
            low, best = middle, frame
        else:
            high = middle
    return best


# cases

def workload():
    height, width = 256, 512
    rng = np.random.default_rng(1001)
    noise = rng.standard_normal((height, width))
    base = ramp(height, width, 900, 4.0, 3.0)
    frame = tune_noise(lambda sigma: to_pixels(base + sigma * noise))
    return Case("workload", frame, [72, 24, 16, -4, 4, 2], 6,
                "noise at the full input rate, gain 4 with a negative ring at distance 2")


def smallest():
    height, width = 16, 128
    rng = np.random.default_rng(1002)
    base = ramp(height, width, 1500, 37.0, 11.0)
    frame = to_pixels(base + 6.0 * rng.standard_normal((height, width)))
    return Case("smallest", frame, [3, 1, 1, 0, 0, -1], 0, "smallest frame, shift 0 so no rounding")


def one_pass():
    height, width = 64, 128
    rng = np.random.default_rng(1003)
    base = ramp(height, width, 300, 41.0, 7.0)
    sigma = np.repeat(3.0 * 1.6 ** np.arange(model.STRIPS), model.BLOCK_WIDTH)
    frame = to_pixels(base + sigma[None, :] * rng.standard_normal((height, width)))

    order = [(0, int(s)) for s in rng.permutation(model.STRIPS)]
    gaps = [int(g) for g in rng.integers(0, 6, model.STRIPS)]
    gaps[0] = max(gaps[0], 1)
    return Case("one_pass", frame, [127, 64, 32, 16, 8, 4], 11,
                "strips of different lengths in shuffled order with filler between them", order=order, gaps=gaps)


def back_to_back(name, seed, frame_base, coefficients, shift, note):
    height, width = 16, 128
    rng = np.random.default_rng(seed)
    base = ramp(height, width, int(rng.integers(500, 3000)), float(rng.integers(-40, 40)),
                float(rng.integers(-9, 9)))
    frame = to_pixels(base + 10.0 * rng.standard_normal((height, width)))
    return Case(name, frame, coefficients, shift, note, frame_base=frame_base)


def tall_h20():
    height, width = 20, 384
    rng = np.random.default_rng(1006)
    strip = np.arange(width) // model.BLOCK_WIDTH
    column = np.arange(width) % model.BLOCK_WIDTH
    levels = np.where(strip % 2 == 0, 500, 3300) + 45 * strip
    base = levels[None, :] + 25.0 * column[None, :] + 31.0 * np.arange(height)[:, None]
    frame = to_pixels(base + 8.0 * rng.standard_normal((height, width)))
    return Case("tall_h20", frame, [40, 20, 10, -6, 3, 1], 5,
                "three passes of five block rows, a step at every strip edge")


def edges():
    height, width = 32, 256
    rng = np.random.default_rng(1007)
    levels = [0, 4095, 1200, 3000, 200, 2600, 3900, 700]
    frame = np.zeros((height, width), dtype=np.int64)
    for top in range(0, height, model.BLOCK_HEIGHT):
        for left in range(0, width, model.BLOCK_WIDTH):
            index = left // model.BLOCK_WIDTH + 3 * (top // model.BLOCK_HEIGHT)
            # noise from none to 511 across the blocks spreads the Rice parameter over 0 to 10
            sigma = 2.0 ** (index % 10) - 1
            noise = sigma * rng.standard_normal((model.BLOCK_HEIGHT, model.BLOCK_WIDTH))
            frame[top:top + model.BLOCK_HEIGHT, left:left + model.BLOCK_WIDTH] = to_pixels(
                levels[index % len(levels)] + noise)

            # isolated spikes give residuals too large for the block's k, so escapes are coded
            spikes = rng.integers(0, model.BLOCK_HEIGHT * model.BLOCK_WIDTH, 3)
            for spike in spikes:
                row, column = divmod(int(spike), model.BLOCK_WIDTH)
                frame[top + row, left + column] = rng.integers(0, model.PIXEL_RANGE)

    # a checkerboard codes every block in exactly 768 bits, the longest coded block (L = 812 and K < 12)
    left = model.PASS_WIDTH + 5 * model.BLOCK_WIDTH
    rows, columns = np.indices((height, model.BLOCK_WIDTH))
    frame[:, left:left + model.BLOCK_WIDTH] = 1300 + 600 * ((rows + columns) % 2)

    noisy = [(12, 48), (20, 160), (28, 240)]
    for top, left in noisy:
        frame[top:top + model.BLOCK_HEIGHT, left:left + model.BLOCK_WIDTH] = rng.integers(
            0, model.PIXEL_RANGE, (model.BLOCK_HEIGHT, model.BLOCK_WIDTH))
    return Case("edges", frame, [127, -128, 127, -128, 127, -128], 4,
                "steps at every strip and block edge, spikes, raw blocks, every k from 0 to 10, "
                "coded blocks of 812 bits (pass 1 strip 5), "
                "outputs clamped at both ends")


def raw_strip():
    height, width = 64, 512
    passes = width // model.PASS_WIDTH
    rng = np.random.default_rng(1008)
    noise = rng.standard_normal((height, width))
    raw = rng.integers(0, model.PIXEL_RANGE, (height, width))
    base = ramp(height, width, 1200, 13.0, 3.0)

    raw_columns = np.zeros(width, dtype=bool)
    for p in range(passes):
        strip = (3 * p + 1) % model.STRIPS
        left = model.PASS_WIDTH * p + model.BLOCK_WIDTH * strip
        raw_columns[left:left + model.BLOCK_WIDTH] = True

    def make_frame(sigma):
        return np.where(raw_columns[None, :], raw, to_pixels(base + sigma * noise))

    return Case("raw_strip", tune_noise(make_frame), [60, 30, 12, 4, -2, 1], 7,
                "strips 1, 4, 7 and 2 of passes 0 to 3 raw, noise elsewhere")


def all_cases():
    return [
        workload(),
        smallest(),
        one_pass(),
        back_to_back("back_to_back_a", 1004, model.DEFAULT_FRAME_BASE, [16, 0, 0, 0, 0, 0], 4,
                     "first of two frames in one memory, identity filter"),
        back_to_back("back_to_back_b", 1005, model.DEFAULT_FRAME_BASE + 0x1_0000, [-20, 30, 9, 2, -1, 0], 5,
                     "second frame at its own base, with its own coefficients"),
        tall_h20(),
        edges(),
        raw_strip(),
    ]


# rendering

class Rendered:
    def __init__(self, case):
        self.case = case
        self.image, self.layout = model.build_memory(case.frame, case.order, case.gaps)
        self.raw_sum = model.raw_filter_sum(case.frame, case.coefficients)
        self.filtered = model.filter_frame(case.frame, case.coefficients, case.shift)
        self.beats = list(model.output_beats(self.filtered))
        self.lines = model.memory_lines(self.image)

    def blocks(self):
        return [block for per_pass in self.layout.blocks for per_strip in per_pass for block in per_strip]

    def block_bits(self):
        return sum(block.length for block in self.blocks())

    def stored_bits(self):
        return int(self.layout.lengths.sum()) * model.BEAT_BITS

    def raw_strips(self):
        return sum(all(block.raw for block in strip) for per_pass in self.layout.blocks for strip in per_pass)

    def clamped(self):
        rounded = self.raw_sum + ((1 << (self.case.shift - 1)) if self.case.shift else 0)
        shifted = rounded >> self.case.shift
        return int((shifted < 0).sum()), int((shifted > model.OUTPUT_MAX).sum())

    def params(self):
        case = self.case
        coef_a, coef_b = model.coefficient_words(case.coefficients, case.shift)
        flags = 1 if self.raw_strips() else 0
        return [case.passes - 1, case.block_rows - 1, case.frame_base & 0xFFFF_FFE0, (case.frame_base >> 32) & 0xFF,
                coef_a, coef_b, len(self.beats), len(self.lines), flags]

    def files(self):
        return {
            "mem.hex": "".join(f"{line:064x}\n" for line in self.lines),
            "expect.hex": "".join(f"{last:01x}{keep:08x}{data:0128x}\n" for last, keep, data in self.beats),
            "params.hex": "".join(f"{word:08x}\n" for word in self.params()),
        }


def simple_table(header, rows):
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(cell.ljust(width) for cell, width in zip(cells, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule]


def readme(rendered):
    rows = []
    for item in rendered:
        case = item.case
        pixels = case.frame.size
        blocks = item.blocks()
        low, high = item.clamped()
        rows.append([
            case.name,
            f"{case.frame.shape[1]} x {case.frame.shape[0]}",
            f"{case.frame_base:#012x}",
            f"{item.block_bits() / pixels:.3f}",
            f"{item.stored_bits() / pixels:.3f}",
            str(sum(block.raw for block in blocks)),
            str(sum(block.escapes for block in blocks)),
            f"{low} / {high}",
            str(len(item.beats)),
            str(len(item.lines)),
        ])
    header = ["case", "W x H", "FRAME_BASE", "block bits/px", "stored bits/px", "raw blocks", "escapes",
              "clamped low / high", "beats", "mem lines"]
    table = simple_table(header, rows)

    filter_header = ["case", "c0", "c1", "c2", "c3", "c4", "c5", "shift", "content"]
    filter_rows = [[item.case.name] + [str(c) for c in item.case.coefficients] + [str(item.case.shift), item.case.note]
                   for item in rendered]
    filter_table = simple_table(filter_header, filter_rows)

    text = f"""Test cases
==========

Every file in these folders is generated by model/gen_cases.py from the reference model
(model/ste_model.py) and must not be edited by hand. Run ``python3 model/gen_cases.py`` to write them
again and ``python3 model/test_model.py`` to check them against the model.

Each case folder holds three files, read with ``$readmemh``.

============  ==============================================================================
file          contents
============  ==============================================================================
mem.hex       one 256-bit beat a line (64 hex digits), line n at FRAME_BASE + 32n, pass table first
expect.hex    one output beat a line, 137 hex digits: pix_last (1), pix_keep (8), pix_data (128)
params.hex    32-bit words: P-1, M-1, FRAME_BASE_LO, FRAME_BASE_HI, COEF_A, COEF_B, beats, mem lines, flags
============  ==============================================================================

Bit 0 of the flags word is set when a strip is stored wholly as raw blocks. Pixels that pix_keep does
not keep are written as 0 in expect.hex and are not part of the comparison.

Block bits count the L field of every block of every strip (headers included). Stored bits count the
whole beats of every strip, padding included, and leave out the pass table. Clamped outputs are the
filter results below 0 and above 65535 before the clamp.

{chr(10).join(table)}

The filter settings and the content of each case:

{chr(10).join(filter_table)}

The encoder never selects k = 11, because k = 10 codes any block that fits in no more bits, and it
writes raw blocks with K = 15 only. Those header values are therefore not covered by these cases.

The error runs (SLVERR on a read beat) use the ``workload`` memory. The ``one_pass`` strips lie in the
memory order {", ".join(str(s) for _, s in rendered[2].case.order)}, with beats of random filler between them, so
a fetch that does not follow the starts and lengths of the pass table reads filler.
"""
    return text


def write_cases(out, rendered):
    for item in rendered:
        folder = os.path.join(out, item.case.name)
        os.makedirs(folder, exist_ok=True)
        for name, text in item.files().items():
            with open(os.path.join(folder, name), "w") as handle:
                handle.write(text)
    with open(os.path.join(out, "README.rst"), "w") as handle:
        handle.write(readme(rendered))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(REPOSITORY, "tests", "cases"))
    arguments = parser.parse_args()

    rendered = [Rendered(case) for case in all_cases()]
    write_cases(arguments.out, rendered)

    for item in rendered:
        case = item.case
        print(f"{case.name:16s} {case.frame.shape[1]:4d} x {case.frame.shape[0]:<4d} "
              f"block {item.block_bits() / case.frame.size:.3f} stored {item.stored_bits() / case.frame.size:.3f} "
              f"bits/px, {len(item.beats)} beats, {len(item.lines)} mem lines")

    work = rendered[0]
    passes, block_rows = work.case.passes, work.case.block_rows
    print(f"workload: {work.stored_bits() / work.case.frame.size:.4f} bits/px stored, "
          f"predicted beats 16*M*P + 2*M = {model.beat_count(passes, block_rows)}, "
          f"kept pixels W*H = {work.case.frame.size}")


if __name__ == "__main__":
    main()
