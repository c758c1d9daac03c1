import os
import sys

import numpy as np

import gen_cases
import ste_model as model

CASES_FOLDER = os.path.join(gen_cases.REPOSITORY, "tests", "cases")


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def first_difference(frame, decoded):
    rows, columns = np.nonzero(frame != decoded)
    return f"row {rows[0]} column {columns[0]}: {decoded[rows[0], columns[0]]} for {frame[rows[0], columns[0]]}"


def roundtrip_error(image, case):
    try:
        decoded = model.decode_frame(image, case.passes, case.block_rows)
    except model.FormatError as error:
        return f"format error: {error}"
    if not np.array_equal(decoded, case.frame):
        return f"pixel mismatch at {first_difference(case.frame, decoded)}"
    return None


# known answers worked by hand from the format

def test_med():
    expect(model.med(10, 20, 25) == 10, "c above both")
    expect(model.med(10, 20, 5) == 20, "c below both")
    expect(model.med(10, 20, 15) == 15, "c between")
    expect(model.med(20, 10, 20) == 10, "c equal to the maximum")


def test_edge_context():
    pixels = [[5, 6, 7], [8, 9, 10]]
    expect(model.predict(pixels, 0, 0) == 2048, "first pixel")
    expect(model.context(pixels, 0, 2) == (6, 6, 6), "frame row 0 takes left")
    expect(model.context(pixels, 1, 0) == (5, 5, 5), "strip column 0 takes above")
    expect(model.context(pixels, 1, 2) == (9, 7, 6), "interior")


def test_residual_mapping():
    expect(model.map_residual(0, 4095) == 2, "wrap upward")
    expect(model.map_residual(4095, 0) == 1, "wrap downward")
    expect(model.map_residual(2048, 0) == 4095, "most negative residual")
    expect(model.map_residual(100, 90) == 20, "small positive")
    expect(model.map_residual(90, 100) == 19, "small negative")
    for prediction in (0, 1, 2047, 2048, 4095):
        mapped = [model.map_residual(x, prediction) for x in range(model.PIXEL_RANGE)]
        expect(sorted(mapped) == list(range(model.PIXEL_RANGE)), f"mapping not a bijection at {prediction}")
        expect(all(model.unmap_residual(e, prediction) == x for x, e in enumerate(mapped)), "unmap")


def test_rice_bits():
    writer = model.BitWriter()
    writer.put_code(5, 1, 0)
    expect(writer.bits == [0, 0, 1, 1], f"e 5 k 1 gives {writer.bits}")
    writer = model.BitWriter()
    writer.put_code(5, 2, 0)
    expect(writer.bits == [0, 1, 1, 0], f"e 5 k 2 gives {writer.bits}")
    writer = model.BitWriter()
    writer.put_code(100, 2, 0xABC)
    expected = [0] * 16 + [(0xABC >> i) & 1 for i in range(12)]
    expect(writer.bits == expected, "escape is 16 zeros and the pixel")
    expect(int(model.code_lengths(np.array([63, 64]), 2).max()) == 28, "escape length")
    expect(int(model.code_lengths(np.array([63]), 2)[0]) == 18, "longest plain code for k 2")


def header_fields(data):
    reader = model.BitReader(data)
    return [reader.get(10) for _ in range(4)] + [reader.get(4)]


def test_flat_block_header():
    data, blocks = model.encode_strip(np.full((4, 16), 2048))
    expect(header_fields(data) == [108, 60, 76, 92, 0], f"flat block header {header_fields(data)}")
    expect(len(data) == model.BEAT_BYTES, "one beat")


def test_raw_block_header():
    rng = np.random.default_rng(7)
    data, blocks = model.encode_strip(rng.integers(0, 4096, (4, 16)))
    expect(header_fields(data) == [812, 236, 428, 620, 15], f"raw block header {header_fields(data)}")
    expect(blocks[0].raw, "noise block stored raw")
    expect(len(data) == 4 * model.BEAT_BYTES, "812 bits take four beats")


def test_longest_coded_block():
    writer = model.BitWriter()
    block = model.encode_block(writer, np.zeros((4, 16), dtype=np.int64), np.full((4, 16), 1500))
    expect(header_fields(writer.to_bytes()) == [812, 236, 428, 620, 9], "768 coded bits stay coded")
    expect(not block.raw, "768 coded bits stored raw")

    writer = model.BitWriter()
    block = model.encode_block(writer, np.zeros((4, 16), dtype=np.int64), np.full((4, 16), 1024))
    expect(block.k == 9, f"a tie between k 9, 10 and 11 gave k {block.k}")

    writer = model.BitWriter()
    block = model.encode_block(writer, np.zeros((4, 16), dtype=np.int64), np.full((4, 16), 2100))
    expect(block.raw and len(writer) == 812, "a block over 768 coded bits is stored raw")


# filter against a direct 25-tap loop

TAP_GROUP = [
    [5, 4, 3, 4, 5],
    [4, 2, 1, 2, 4],
    [3, 1, 0, 1, 3],
    [4, 2, 1, 2, 4],
    [5, 4, 3, 4, 5],
]


def direct_filter(frame, coefficients, shift, row, column):
    height, width = frame.shape
    total = 0
    for dy in range(-2, 3):
        for dx in range(-2, 3):
            source_row = min(max(row + dy, 0), height - 1)
            source_column = min(max(column + dx, 0), width - 1)
            total += coefficients[TAP_GROUP[dy + 2][dx + 2]] * int(frame[source_row, source_column])
    if shift:
        total += 1 << (shift - 1)
    return min(max(total // (1 << shift), 0), 65535)


def filter_positions(frame, rng):
    height, width = frame.shape
    positions = [(0, 0), (0, width - 1), (height - 1, 0), (height - 1, width - 1), (1, 1), (height - 2, width - 2)]
    positions += [(3, 15), (4, 16), (height // 2, 127), (height // 2, 128 % width)]
    positions += [(int(rng.integers(height)), int(rng.integers(width))) for _ in range(20)]
    return positions


# corruption must be caught

def test_corrupted_stream_detected(workload):
    case = workload.case
    start = int(workload.layout.starts[0, 3])
    for bit in (100, 1000, 5000):
        image = bytearray(workload.image)
        image[start + bit // 8] ^= 1 << (bit % 8)
        error = roundtrip_error(bytes(image), case)
        expect(error is not None, f"flipped stream bit {bit} of pass 0 strip 3 went unnoticed")
        print(f"  flipped bit {bit} of pass 0 strip 3: {error}")


def test_short_length_detected(workload):
    image = bytearray(workload.image)
    image[32 + 4 * 5:32 + 4 * 6] = (1).to_bytes(4, "little")
    error = roundtrip_error(bytes(image), workload.case)
    expect(error is not None and "past the strip end" in error, f"length 1 for pass 0 strip 5 gives {error}")
    print(f"  length 1 for pass 0 strip 5: {error}")


# per case

def test_roundtrip(item):
    error = roundtrip_error(item.image, item.case)
    expect(error is None, error)


def test_pass_table(item):
    case = item.case
    for p, (starts, lengths) in enumerate(model.read_pass_table(item.image, case.passes)):
        for s in range(model.STRIPS):
            expect(starts[s] % 32 == 0 and starts[s] >= 64 * case.passes, f"start of pass {p} strip {s}")
            expect(lengths[s] >= 1, f"length of pass {p} strip {s}")
            bits = sum(block.length for block in item.layout.blocks[p][s])
            expect(lengths[s] == -(-bits // 256), f"pass {p} strip {s}: {lengths[s]} beats for {bits} bits")
    spans = sorted((int(a), int(a + 32 * b)) for a, b in zip(item.layout.starts.flat, item.layout.lengths.flat))
    expect(all(end <= next_start for (_, end), (next_start, _) in zip(spans, spans[1:])), "strips overlap")


def test_beats(item):
    case = item.case
    height, width = case.frame.shape
    expect(len(item.beats) == 16 * case.block_rows * case.passes + 2 * case.block_rows, "beat count formula")
    kept = sum(bin(keep).count("1") for _, keep, _ in item.beats)
    expect(kept == width * height, f"{kept} kept pixels for {width * height}")
    lasts = [index for index, (last, _, _) in enumerate(item.beats) if last]
    expect(lasts == [len(item.beats) - 1], f"pix_last on beats {lasts}")

    seen = np.zeros((height, width), dtype=np.int64)
    rebuilt = np.zeros((height, width), dtype=np.int64)
    index = 0
    for p in range(case.passes):
        steps = 18 if p == case.passes - 1 else 16
        for m in range(case.block_rows):
            for j in range(steps):
                _, keep, data = item.beats[index]
                index += 1
                for lane in range(32):
                    tile, row = divmod(lane, 4)
                    value = (data >> (16 * lane)) & 0xFFFF
                    if keep >> lane & 1:
                        column = 128 * p + 16 * tile + j - 2
                        seen[4 * m + row, column] += 1
                        rebuilt[4 * m + row, column] = value
                    else:
                        expect(value == 0, "pixel not kept is not 0")
    expect(np.all(seen == 1), "a pixel kept other than once")
    expect(np.array_equal(rebuilt, item.filtered), "beats do not carry the filtered frame")

    partial = sum(keep != 0xFFFF_FFFF for _, keep, _ in item.beats)
    expect(partial == 4 * case.block_rows, f"{partial} partly kept beats, only the frame edge columns may be")


def test_filter(item, rng):
    case = item.case
    for row, column in filter_positions(case.frame, rng):
        direct = direct_filter(case.frame, case.coefficients, case.shift, row, column)
        expect(item.filtered[row, column] == direct,
               f"({row}, {column}): {item.filtered[row, column]} against {direct}")


def test_files_on_disk(item):
    folder = os.path.join(CASES_FOLDER, item.case.name)
    for name, text in item.files().items():
        path = os.path.join(folder, name)
        expect(os.path.exists(path), f"{path} missing, run model/gen_cases.py")
        with open(path) as handle:
            expect(handle.read() == text, f"{path} differs from the model")
        expect(not text.startswith("//"), f"{path} starts with a comment")

    params = item.params()
    expect(params[6] == len(item.beats) and params[7] == len(item.lines), "params beats and lines")
    expect(params[2] | params[3] << 32 == item.case.frame_base, "params frame base")


def test_rates(items):
    for item in items:
        if item.case.name in ("workload", "raw_strip"):
            rate = item.stored_bits() / item.case.frame.size
            expect(6.9 <= rate <= 7.0, f"{item.case.name} stores {rate:.4f} bits a pixel")
            expect(item.block_bits() / item.case.frame.size <= 7.0, f"{item.case.name} block bits")


def test_case_coverage(items):
    by_name = {item.case.name: item for item in items}
    edges = by_name["edges"]
    ks = {block.k for block in edges.blocks()}
    expect(set(range(11)) <= ks, f"edges covers k {sorted(ks)}")
    expect(all(count > 0 for count in edges.clamped()), "edges clamps at both ends")
    expect(sum(block.escapes for block in edges.blocks()) > 0, "edges has escapes")
    expect(any(block.length == 812 and not block.raw for block in edges.blocks()), "edges has no coded 812-bit block")
    expect(by_name["workload"].clamped() == (0, 0), "workload clamps")

    raw = by_name["raw_strip"]
    expect(raw.raw_strips() == raw.case.passes and raw.params()[8] == 1, "one raw strip a pass")
    order = [int(a) for a in by_name["one_pass"].layout.starts[0]]
    expect(order != sorted(order), "one_pass strips in memory order")
    expect(by_name["back_to_back_a"].case.frame_base != by_name["back_to_back_b"].case.frame_base, "bases")
    a_end = by_name["back_to_back_a"].case.frame_base + 32 * len(by_name["back_to_back_a"].lines)
    expect(a_end <= by_name["back_to_back_b"].case.frame_base, "back to back images overlap")
    tall = by_name["tall_h20"].case
    expect(tall.block_rows % 4 == 1 and tall.passes == 3, "tall_h20 shape")


def main():
    results = []

    def run(name, function, *arguments):
        try:
            function(*arguments)
            results.append(True)
            print(f"ok    {name}")
        except AssertionError as error:
            results.append(False)
            print(f"FAIL  {name}: {error}")

    for function in (test_med, test_edge_context, test_residual_mapping, test_rice_bits,
                     test_flat_block_header, test_raw_block_header, test_longest_coded_block):
        run(function.__name__, function)

    items = [gen_cases.Rendered(case) for case in gen_cases.all_cases()]
    rng = np.random.default_rng(5)
    for item in items:
        name = item.case.name
        run(f"roundtrip {name}", test_roundtrip, item)
        run(f"pass table {name}", test_pass_table, item)
        run(f"beats {name}", test_beats, item)
        run(f"filter {name}", test_filter, item, rng)
        run(f"files {name}", test_files_on_disk, item)

    run("rates", test_rates, items)
    run("case coverage", test_case_coverage, items)
    run("corrupted stream detected", test_corrupted_stream_detected, items[0])
    run("short length detected", test_short_length_detected, items[0])

    failed = results.count(False)
    print(f"{results.count(True)} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
