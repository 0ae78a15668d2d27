# ============================================================================
# bsr_model.py
# Bit-exact fixed-point model of the engine
# ============================================================================

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

POLE = 4390
GAIN = 6585

TILE_EDGE = 64
HALO = 8
CORE_EDGE = 48

FIRST_COLUMN = 7
LAST_COLUMN = 58
FIRST_CORE = HALO
LAST_CORE = HALO + CORE_EDGE - 1

GROUPS = CORE_EDGE // 4
RESULT_MAX = 4095


# ----------------------------------------------------------------------------
# Arithmetic primitives
# ----------------------------------------------------------------------------

def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def fits(value, bits):
    return -(1 << (bits - 1)) <= value < (1 << (bits - 1))


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def clamp(value, low, high):
    return min(max(value, low), high)


# ----------------------------------------------------------------------------
# Row pass
# ----------------------------------------------------------------------------

def row_causal(pixels, pole=POLE):
    state = 0
    causal = []
    for pixel in pixels:
        state = (pixel << 8) + rnd(-pole * state, 14)
        causal.append(state)
    return causal


def row_anticausal(causal, pole=POLE, gain=GAIN):
    state = 0
    anticausal = [None] * TILE_EDGE
    for x in range(TILE_EDGE - 1, FIRST_COLUMN - 1, -1):
        state = rnd(-pole * state, 14) + rnd(gain * causal[x], 12)
        anticausal[x] = state
    return anticausal


def row_coefficients(anticausal):
    coefficients = [None] * TILE_EDGE
    for x in range(FIRST_COLUMN, TILE_EDGE):
        coefficients[x] = saturate(rnd(anticausal[x], 4), 16)
    return coefficients


def row_pass(tile, pole=POLE, gain=GAIN):
    rows = []
    for pixels in tile:
        causal = row_causal(pixels, pole)
        anticausal = row_anticausal(causal, pole, gain)
        rows.append(row_coefficients(anticausal))
    return rows


# ----------------------------------------------------------------------------
# Column pass
# ----------------------------------------------------------------------------

def column_causal(coefficients, pole=POLE):
    state = 0
    causal = []
    for coefficient in coefficients:
        state = (coefficient << 4) + rnd(-pole * state, 14)
        causal.append(state)
    return causal


def column_fields(causal):
    return [saturate(rnd(value, 5), 16) for value in causal]


def column_anticausal(fields, pole=POLE, gain=GAIN):
    state = 0
    anticausal = [None] * TILE_EDGE
    for y in range(TILE_EDGE - 1, FIRST_COLUMN - 1, -1):
        state = rnd(-pole * state, 14) + rnd(gain * fields[y], 7)
        anticausal[y] = state
    return anticausal


def column_coefficients(anticausal):
    coefficients = [None] * TILE_EDGE
    for y in range(FIRST_COLUMN, TILE_EDGE):
        coefficients[y] = saturate(rnd(anticausal[y], 6), 17)
    return coefficients


def column_pass(rows, pole=POLE, gain=GAIN):
    coefficients = [[None] * TILE_EDGE for _ in range(TILE_EDGE)]
    for x in range(FIRST_COLUMN, LAST_COLUMN + 1):
        column = [rows[y][x] for y in range(TILE_EDGE)]
        causal = column_causal(column, pole)
        fields = column_fields(causal)
        anticausal = column_anticausal(fields, pole, gain)
        values = column_coefficients(anticausal)
        for y in range(FIRST_COLUMN, TILE_EDGE):
            coefficients[y][x] = values[y]
    return coefficients


def prefilter(tile, pole=POLE, gain=GAIN):
    return column_pass(row_pass(tile, pole, gain), pole, gain)


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------

def weights(offset):
    n = offset
    scale = 1572864
    half = 786432
    cube_left = (64 - n) ** 3
    cube_next = -3 * n ** 3 + 192 * n ** 2 + 12288 * n + 262144
    cube_right = n ** 3
    weight_m1 = (4096 * cube_left + half) // scale
    weight_p1 = (4096 * cube_next + half) // scale
    weight_p2 = (4096 * cube_right + half) // scale
    weight_0 = 4096 - weight_m1 - weight_p1 - weight_p2
    return (weight_m1, weight_0, weight_p1, weight_p2)


def vertical_sum(coefficients, taps, row, x):
    return sum(taps[i] * coefficients[row - 1 + i][x] for i in range(4))


def vertical_pass(coefficients, dy):
    taps = weights(dy)
    vertical = [[None] * TILE_EDGE for _ in range(TILE_EDGE)]
    for row in range(FIRST_CORE, LAST_CORE + 1):
        for x in range(FIRST_COLUMN, LAST_COLUMN + 1):
            total = vertical_sum(coefficients, taps, row, x)
            vertical[row][x] = saturate(rnd(total, 12), 16)
    return vertical


def horizontal_sum(vertical, taps, row, column):
    return sum(taps[i] * vertical[row][column - 1 + i] for i in range(4))


def horizontal_pass(vertical, dx):
    taps = weights(dx)
    unclamped = []
    for row in range(FIRST_CORE, LAST_CORE + 1):
        line = []
        for column in range(FIRST_CORE, LAST_CORE + 1):
            line.append(rnd(horizontal_sum(vertical, taps, row, column), 12))
        unclamped.append(line)
    return unclamped


def interpolate(coefficients, dx, dy):
    return horizontal_pass(vertical_pass(coefficients, dy), dx)


def resample(coefficients, dx, dy):
    unclamped = interpolate(coefficients, dx, dy)
    return [[clamp(value, 0, RESULT_MAX) for value in line] for line in unclamped]


def process_tile(tile, dx, dy, pole=POLE, gain=GAIN):
    return resample(prefilter(tile, pole, gain), dx, dy)


# ----------------------------------------------------------------------------
# Result order
# ----------------------------------------------------------------------------

def result_order():
    for group in range(GROUPS):
        for row in range(CORE_EDGE - 1, -1, -1):
            yield group, row


RESULT_FIELDS = (
    ("row",   48, 6),
    ("group", 54, 4),
    ("last",  58, 1),
    ("first", 59, 1),
    ("tile",  60, 4),
)


def pack_result(results, group, row, tile_count):
    word = 0
    for i in range(4):
        word |= (results[row][4 * group + i] & 0xFFF) << (12 * i)
    fields = {
        "row":   row,
        "group": group,
        "last":  int(group == GROUPS - 1 and row == 0),
        "first": int(group == 0 and row == CORE_EDGE - 1),
        "tile":  tile_count % 16,
    }
    for name, position, width in RESULT_FIELDS:
        word |= (fields[name] & ((1 << width) - 1)) << position
    return word


def unpack_result(word):
    fields = {"results": [(word >> (12 * i)) & 0xFFF for i in range(4)]}
    for name, position, width in RESULT_FIELDS:
        fields[name] = (word >> position) & ((1 << width) - 1)
    return fields


def partition_results(results, tile_count):
    return [pack_result(results, group, row, tile_count)
            for group, row in result_order()]


# ----------------------------------------------------------------------------
# Comparison and defect records
# ----------------------------------------------------------------------------

RECORD_FIELDS = (
    ("result",     0,  12),
    ("captured",   12, 8),
    ("difference", 20, 12),
    ("class",      32, 2),
    ("column",     34, 6),
    ("row",        40, 6),
    ("partition",  46, 2),
    ("set",        48, 6),
    ("count",      54, 10),
)


def pack_record(fields):
    word = 0
    for name, position, width in RECORD_FIELDS:
        value = fields[name]
        if not 0 <= value < (1 << width):
            raise ValueError(f"record field {name} out of range: {value}")
        word |= value << position
    return word


def unpack_record(word):
    fields = {}
    for name, position, width in RECORD_FIELDS:
        fields[name] = (word >> position) & ((1 << width) - 1)
    return fields


def scale_captured(captured):
    return (captured << 2) | (captured >> 6)


def difference(result, captured):
    return abs(result - (scale_captured(captured) << 2))


def compare(results, captured, classes, thresholds, partition, set_number,
            record_count=0):
    records = []
    for group, row in result_order():
        for column in range(4 * group, 4 * group + 4):
            result = results[row][column]
            pixel = captured[row][column]
            area = classes[row][column]
            delta = difference(result, pixel)
            if delta <= thresholds[area]:
                continue
            records.append(pack_record({
                "result":     result,
                "captured":   pixel,
                "difference": delta,
                "class":      area,
                "column":     column,
                "row":        row,
                "partition":  partition,
                "set":        set_number,
                "count":      record_count % 1024,
            }))
            record_count += 1
    return records


def engine_tile(tile, dx, dy, captured, classes, thresholds, partition,
                set_number, record_count=0):
    results = process_tile(tile, dx, dy)
    return compare(results, captured, classes, thresholds, partition,
                   set_number, record_count)
