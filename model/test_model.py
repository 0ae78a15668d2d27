# ============================================================================
# test_model.py
# Self-checks of the fixed-point model
# ============================================================================

import filecmp
import multiprocessing
import os
import random
import sys
import tempfile
from fractions import Fraction

MODEL_DIRECTORY = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(MODEL_DIRECTORY)
sys.path.insert(0, MODEL_DIRECTORY)

import bsr_float
import bsr_model
import gen_cases
import gen_weights

LONG = "--long" in sys.argv
EDGE = bsr_model.TILE_EDGE
FIRST = bsr_model.FIRST_COLUMN
LAST = bsr_model.LAST_COLUMN
CORE = range(bsr_model.FIRST_CORE, bsr_model.LAST_CORE + 1)
CORNER_OFFSETS = (0, 1, 32, 63)

# Error bounds in LSB of U10.2, before clamping. The U1.12 weights set the
# error, and a binary tile built from the sign of the error kernel reaches
# 7.8 LSB, so every tile is held to 8 LSB. The deterministic tiles are also
# held to their own maximum over all 4096 offsets plus a small margin, so
# that a wrong constant or rounding moves some of them past their bound.
BOUNDS = {
    "checker": 5.75,
    "lines":   3.5,
    "lines_h": 1.75,
    "ramp":    1.75,
    "random":  8.0,
    "mask":    8.0,
    "worst":   8.0,
}


# ----------------------------------------------------------------------------
# Test tiles
# ----------------------------------------------------------------------------

def mask_tile(seed):
    generator = random.Random(seed)
    return [[1023 * generator.randrange(2) for x in range(EDGE)]
            for y in range(EDGE)]


def inverted(tile):
    return [[1023 - pixel for pixel in line] for line in tile]


def transposed(tile):
    return [list(line) for line in zip(*tile)]


def random_tiles(count):
    return [gen_cases.random_tile(1000 + index) for index in range(count)]


def mask_tiles(count):
    return [mask_tile(2000 + index) for index in range(count)]


# ----------------------------------------------------------------------------
# Worst-case tile of the error kernel
# ----------------------------------------------------------------------------

def line_prefilter_matrix(pole, gain):
    matrix = []
    for source in range(EDGE):
        state = 0.0
        causal = []
        for index in range(EDGE):
            state = (1.0 if index == source else 0.0) + pole * state
            causal.append(state)
        state = 0.0
        response = [0.0] * EDGE
        for index in range(EDGE - 1, -1, -1):
            state = pole * state + gain * causal[index]
            response[index] = state
        matrix.append(response)
    return matrix


def line_kernel(matrix, taps, position):
    return [sum(taps[i] * matrix[source][position - 1 + i] for i in range(4))
            for source in range(EDGE)]


def worst_tile(offset, sign):
    fixed = line_prefilter_matrix(-bsr_model.POLE / 2 ** 14,
                                  bsr_model.GAIN / 2 ** 12)
    exact = line_prefilter_matrix(bsr_float.POLE, bsr_float.GAIN)
    taps = [weight / 4096 for weight in bsr_model.weights(offset)]
    fixed_kernel = line_kernel(fixed, taps, EDGE // 2)
    exact_kernel = line_kernel(exact, bsr_float.weights(offset), EDGE // 2)
    tile = []
    for y in range(EDGE):
        line = []
        for x in range(EDGE):
            error = (fixed_kernel[y] * fixed_kernel[x]
                     - exact_kernel[y] * exact_kernel[x])
            line.append(1023 if sign * error > 0 else 0)
        tile.append(line)
    return tile


# ----------------------------------------------------------------------------
# Test cases
# ----------------------------------------------------------------------------

def structured_cases():
    checker = gen_cases.checker_tile()
    lines = gen_cases.vertical_lines_tile()
    lines_h = gen_cases.horizontal_lines_tile()
    ramp = gen_cases.ramp_tile()
    return [
        ("checker", checker),
        ("checker", inverted(checker)),
        ("lines", lines),
        ("lines", transposed(lines)),
        ("lines_h", lines_h),
        ("lines_h", transposed(lines_h)),
        ("ramp", ramp),
        ("ramp", inverted(ramp)),
    ]


def bound_cases():
    count = 6 if LONG else 2
    cases = structured_cases()
    cases += [("random", tile) for tile in random_tiles(count)]
    cases += [("mask", tile) for tile in mask_tiles(count)]
    return cases


def ci_offset_plan():
    plan = {dy: [29] for dy in range(64)}
    plan[29] = list(range(64))
    for offset in CORNER_OFFSETS:
        plan[offset] = sorted(set(plan[offset]) | {offset})
    return plan


def full_offset_plan():
    return {dy: list(range(64)) for dy in range(64)}


def bound_plan():
    return full_offset_plan() if LONG else ci_offset_plan()


# ----------------------------------------------------------------------------
# Error measurement
# ----------------------------------------------------------------------------

def tile_error(tile, plan, pole=bsr_model.POLE):
    fixed = bsr_model.prefilter(tile, pole)
    exact = bsr_float.prefilter(tile)
    worst = 0.0
    for dy, dx_values in plan.items():
        fixed_vertical = bsr_model.vertical_pass(fixed, dy)
        exact_vertical = bsr_float.vertical_pass(exact, dy)
        for dx in dx_values:
            fixed_results = bsr_model.horizontal_pass(fixed_vertical, dx)
            exact_results = bsr_float.horizontal_pass(exact_vertical, dx)
            for fixed_line, exact_line in zip(fixed_results, exact_results):
                for value, reference in zip(fixed_line, exact_line):
                    worst = max(worst, abs(value - 4 * reference))
    return worst


def family_error(case, plan=None, pole=bsr_model.POLE):
    family, tile = case
    return family, tile_error(tile, plan or bound_plan(), pole)


def bound_violations(cases, plan, pole=bsr_model.POLE, stop_early=False):
    violations = []
    maxima = {}
    if LONG and not stop_early:
        with multiprocessing.Pool(2) as pool:
            errors = pool.map(family_error, cases)
    else:
        errors = (family_error(case, plan, pole) for case in cases)
    for family, error in errors:
        maxima[family] = max(maxima.get(family, 0.0), error)
        if error > BOUNDS[family]:
            violations.append(f"{family} {error:.3f} > {BOUNDS[family]}")
            if stop_early:
                break
    return violations, maxima


# ----------------------------------------------------------------------------
# Tests
# ----------------------------------------------------------------------------

RANGES = {}
RANGE_SCALES = {"y": 256, "b": 256, "k": 16, "u": 256, "f": 8, "s": 256,
                "d": 4, "v": 4, "r": 4}


def record_range(name, values):
    low, high = RANGES.get(name, (None, None))
    for value in values:
        low = value if low is None or value < low else low
        high = value if high is None or value > high else high
    RANGES[name] = (low, high)


def check_width(failures, name, values, bits):
    for value in values:
        if not bsr_model.fits(value, bits):
            failures.append(f"{name} {value} outside {bits} bits")
            return


def tile_ranges(tile, offsets, failures):
    coefficients = []
    for pixels in tile:
        causal = bsr_model.row_causal(pixels)
        anticausal = bsr_model.row_anticausal(causal)
        active = anticausal[FIRST:]
        record_range("y", causal)
        record_range("b", active)
        record_range("k", [bsr_model.rnd(value, 4) for value in active])
        check_width(failures, "y", causal, 20)
        check_width(failures, "b", active, 21)
        check_width(failures, "k", [bsr_model.rnd(v, 4) for v in active], 16)
        coefficients.append(bsr_model.row_coefficients(anticausal))

    plane = [[None] * EDGE for _ in range(EDGE)]
    for x in range(FIRST, LAST + 1):
        causal = bsr_model.column_causal([line[x] for line in coefficients])
        fields = [bsr_model.rnd(value, 5) for value in causal]
        anticausal = bsr_model.column_anticausal(fields)
        active = anticausal[FIRST:]
        unsaturated = [bsr_model.rnd(value, 6) for value in active]
        record_range("u", causal)
        record_range("f", fields)
        record_range("s", active)
        record_range("d", unsaturated)
        check_width(failures, "u", causal, 22)
        check_width(failures, "f", fields, 16)
        check_width(failures, "s", active, 24)
        check_width(failures, "d", unsaturated, 17)
        values = bsr_model.column_coefficients(anticausal)
        for y in range(FIRST, EDGE):
            plane[y][x] = values[y]

    for dx, dy in offsets:
        taps = bsr_model.weights(dy)
        vertical = [bsr_model.rnd(bsr_model.vertical_sum(plane, taps, y, x), 12)
                    for y in CORE for x in range(FIRST, LAST + 1)]
        record_range("v", vertical)
        check_width(failures, "v", vertical, 16)
        unclamped = bsr_model.interpolate(plane, dx, dy)
        record_range("r", [value for line in unclamped for value in line])


def test_ranges():
    failures = []
    count = 16 if LONG else 2
    tiles = [tile for _, tile in structured_cases()]
    tiles += random_tiles(count) + mask_tiles(count)
    tiles += [worst_tile(29, 1), worst_tile(29, -1)]
    offsets = [(dx, dy) for dx in CORNER_OFFSETS for dy in CORNER_OFFSETS]
    for tile in tiles:
        tile_ranges(tile, offsets, failures)
    return failures


def test_error_bound():
    violations, maxima = bound_violations(bound_cases(), bound_plan())
    worst = max(tile_error(worst_tile(29, sign), {29: [29]})
                for sign in (1, -1))
    maxima["worst"] = worst
    if worst > BOUNDS["worst"]:
        violations.append(f"worst {worst:.3f} > {BOUNDS['worst']}")
    test_error_bound.maxima = maxima
    return violations


def test_weights():
    failures = []
    for offset in range(64):
        values = bsr_model.weights(offset)
        if sum(values) != 4096:
            failures.append(f"offset {offset} sums to {sum(values)}")
        t = Fraction(offset, 64)
        exact = ((1 - t) ** 3 / 6,
                 (1 + 3 * t + 3 * t ** 2 - 3 * t ** 3) / 6,
                 t ** 3 / 6)
        rounded = [int(4096 * value + Fraction(1, 2)) for value in exact]
        expected = (rounded[0], 4096 - sum(rounded), rounded[1], rounded[2])
        if values != expected:
            failures.append(f"offset {offset}: {values} != {expected}")
        if not all(0 <= value < 1 << 13 for value in values):
            failures.append(f"offset {offset}: weight outside U1.12")
    return failures


def test_weights_module():
    path = os.path.join(ROOT, "rtl", "bsr_weights.sv")
    if not os.path.exists(path):
        return [f"{path} missing"]
    with open(path) as handle:
        text = handle.read()
    if text != gen_weights.module_text():
        return ["rtl/bsr_weights.sv differs from model/gen_weights.py output"]
    return []


def test_cases_reproducible():
    failures = []
    committed = os.path.join(ROOT, "tests", "cases")
    names = [name + ".hex" for name, _, _, _ in gen_cases.cases()]
    with tempfile.TemporaryDirectory() as first, \
            tempfile.TemporaryDirectory() as second:
        for directory in (first, second):
            for name, tile, dx, dy in gen_cases.cases():
                gen_cases.write_case(directory, name, tile, dx, dy)
        for name in names:
            if not filecmp.cmp(os.path.join(first, name),
                               os.path.join(second, name), shallow=False):
                failures.append(f"{name} differs between two runs")
            committed_file = os.path.join(committed, name)
            if not os.path.exists(committed_file):
                failures.append(f"tests/cases/{name} missing")
            elif not filecmp.cmp(os.path.join(first, name), committed_file,
                                 shallow=False):
                failures.append(f"tests/cases/{name} is not current")
            with open(os.path.join(first, name)) as handle:
                lines = handle.read().split("\n")[:-1]
            if len(lines) != 6402 or any(len(line) != 4 for line in lines):
                failures.append(f"{name} is not 6402 lines of 4 digits")
    return failures


def test_records():
    failures = []
    generator = random.Random(7)
    widths = {name: width for name, _, width in bsr_model.RECORD_FIELDS}
    for _ in range(1000):
        fields = {name: generator.randrange(1 << width)
                  for name, width in widths.items()}
        word = bsr_model.pack_record(fields)
        if not 0 <= word < 1 << 64 or bsr_model.unpack_record(word) != fields:
            failures.append(f"record round trip failed for {fields}")
            break

    # hand-packed record
    fields = {"result": 0xABC, "captured": 0x5D, "difference": 0x123,
              "class": 2, "column": 47, "row": 1, "partition": 3,
              "set": 0x2A, "count": 0x3FF}
    expected = 0xFFEAC1BE1235DABC
    if bsr_model.pack_record(fields) != expected:
        failures.append(f"record packs to {bsr_model.pack_record(fields):x}")
    try:
        bsr_model.pack_record(dict(fields, column=48 * 2))
        failures.append("record field overflow not rejected")
    except ValueError:
        pass

    # comparison order and thresholds
    results = [[4 * 512] * 48 for _ in range(48)]
    captured = [[128] * 48 for _ in range(48)]
    classes = [[0] * 48 for _ in range(48)]
    for row, column, pixel, area in ((0, 0, 0, 3), (47, 5, 255, 1),
                                     (20, 47, 127, 2), (10, 10, 127, 0)):
        captured[row][column] = pixel
        classes[row][column] = area
    thresholds = [8, 100, 11, 4095]
    records = bsr_model.compare(results, captured, classes, thresholds,
                                partition=1, set_number=9, record_count=1022)
    decoded = [bsr_model.unpack_record(word) for word in records]
    positions = [(record["row"], record["column"]) for record in decoded]
    if positions != [(47, 5), (10, 10), (20, 47)]:
        failures.append(f"record order {positions}")
    if [record["count"] for record in decoded] != [1022, 1023, 0]:
        failures.append("record count does not wrap at 1024")
    if [record["difference"] for record in decoded] != [2044, 12, 12]:
        failures.append("record differences wrong")
    if decoded and (decoded[0]["captured"] != 255 or decoded[0]["class"] != 1
                    or decoded[0]["partition"] != 1 or decoded[0]["set"] != 9
                    or decoded[0]["result"] != 2048):
        failures.append(f"first record fields wrong: {decoded[0]}")

    # partition result words
    plane = [[(row * 48 + column) % 4096 for column in range(48)]
             for row in range(48)]
    words = bsr_model.partition_results(plane, tile_count=21)
    if len(words) != 576:
        failures.append(f"{len(words)} result words")
    first = bsr_model.unpack_result(words[0])
    last = bsr_model.unpack_result(words[-1])
    if (first["row"], first["group"], first["first"], first["last"]) != \
            (47, 0, 1, 0) or first["tile"] != 5:
        failures.append(f"first result word wrong: {first}")
    if (last["row"], last["group"], last["first"], last["last"]) != \
            (0, 11, 0, 1) or last["results"] != plane[0][44:48]:
        failures.append(f"last result word wrong: {last}")
    return failures


def test_bound_negative():
    failures = []
    cases = structured_cases()
    violations, _ = bound_violations(cases, ci_offset_plan(), pole=4391,
                                     stop_early=True)
    if not violations:
        failures.append("bound check passes with pole constant 4391")
    return failures


TESTS = [
    ("ranges", test_ranges),
    ("error_bound", test_error_bound),
    ("weights", test_weights),
    ("weights_module", test_weights_module),
    ("cases_reproducible", test_cases_reproducible),
    ("records", test_records),
    ("bound_negative", test_bound_negative),
]


def main():
    passed = 0
    failed = 0
    for name, test in TESTS:
        try:
            failures = test()
        except Exception as error:
            failures = [f"{type(error).__name__}: {error}"]
        if failures:
            failed += 1
            print(f"FAIL {name}: {'; '.join(failures[:5])}")
        else:
            passed += 1
            print(f"PASS {name}")
        if name == "ranges" and LONG:
            for value, (low, high) in RANGES.items():
                scale = RANGE_SCALES[value]
                print(f"     range {value} {low / scale:.3f} to "
                      f"{high / scale:.3f}")
        if name == "error_bound" and LONG and hasattr(test, "maxima"):
            figures = ", ".join(f"{family} {error:.3f}"
                                for family, error in test.maxima.items())
            print(f"     maximum error in LSB: {figures}")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
