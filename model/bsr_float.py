# ============================================================================
# bsr_float.py
# Floating-point prefilter and resampler
# ============================================================================

import math

POLE = math.sqrt(3.0) - 2.0
GAIN = -6.0 * POLE

TILE_EDGE = 64
HALO = 8
CORE_EDGE = 48


# ----------------------------------------------------------------------------
# Prefilter
# ----------------------------------------------------------------------------

def causal(samples):
    state = 0.0
    output = []
    for sample in samples:
        state = sample + POLE * state
        output.append(state)
    return output


def anticausal(samples):
    state = 0.0
    output = [0.0] * len(samples)
    for index in range(len(samples) - 1, -1, -1):
        state = POLE * state + GAIN * samples[index]
        output[index] = state
    return output


def prefilter_line(samples):
    return anticausal(causal(samples))


def prefilter(tile):
    rows = [prefilter_line([float(pixel) for pixel in line]) for line in tile]
    columns = [prefilter_line([rows[y][x] for y in range(TILE_EDGE)])
               for x in range(TILE_EDGE)]
    return [[columns[x][y] for x in range(TILE_EDGE)] for y in range(TILE_EDGE)]


# ----------------------------------------------------------------------------
# Resampler
# ----------------------------------------------------------------------------

def weights(offset):
    t = offset / 64.0
    return ((1.0 - t) ** 3 / 6.0,
            (4.0 - 6.0 * t * t + 3.0 * t ** 3) / 6.0,
            (1.0 + 3.0 * t + 3.0 * t * t - 3.0 * t ** 3) / 6.0,
            t ** 3 / 6.0)


def vertical_pass(coefficients, dy):
    taps = weights(dy)
    vertical = {}
    for row in range(HALO, HALO + CORE_EDGE):
        for x in range(HALO - 1, HALO + CORE_EDGE + 2):
            vertical[row, x] = sum(taps[i] * coefficients[row - 1 + i][x]
                                   for i in range(4))
    return vertical


def horizontal_pass(vertical, dx):
    taps = weights(dx)
    results = []
    for row in range(HALO, HALO + CORE_EDGE):
        results.append([sum(taps[i] * vertical[row, column - 1 + i]
                            for i in range(4))
                        for column in range(HALO, HALO + CORE_EDGE)])
    return results


def resample(coefficients, dx, dy):
    return horizontal_pass(vertical_pass(coefficients, dy), dx)


def process_tile(tile, dx, dy):
    return resample(prefilter(tile), dx, dy)
