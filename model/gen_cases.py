# ============================================================================
# gen_cases.py
# Writes the testbench tile cases
# ============================================================================

import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import bsr_model

EDGE = bsr_model.TILE_EDGE
WHITE = 1023
RANDOM_SEED = 20261225
DEFAULT_DIRECTORY = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                 "..", "tests", "cases")


# ----------------------------------------------------------------------------
# Tiles
# ----------------------------------------------------------------------------

def checker_tile():
    return [[WHITE * ((x + y) % 2) for x in range(EDGE)] for y in range(EDGE)]


def vertical_lines_tile():
    return [[WHITE * (1 - x % 2) for x in range(EDGE)] for y in range(EDGE)]


def horizontal_lines_tile():
    return [[WHITE * (1 - (y // 2) % 2) for x in range(EDGE)]
            for y in range(EDGE)]


def random_tile(seed=RANDOM_SEED):
    generator = random.Random(seed)
    return [[generator.randrange(WHITE + 1) for x in range(EDGE)]
            for y in range(EDGE)]


def ramp_tile():
    span = 2 * (EDGE - 1)
    return [[((x + y) * WHITE + span // 2) // span for x in range(EDGE)]
            for y in range(EDGE)]


def cases():
    shared = random_tile()
    return [
        ("checker",     checker_tile(),          0,  0),
        ("checker_off", checker_tile(),          63, 32),
        ("lines",       vertical_lines_tile(),   0,  0),
        ("lines_h",     horizontal_lines_tile(), 1,  63),
        ("random_00",   shared,                  0,  0),
        ("random_01",   shared,                  1,  1),
        ("random_32",   shared,                  32, 32),
        ("random_63",   shared,                  63, 63),
        ("ramp",        ramp_tile(),             17, 45),
    ]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def case_words(tile, dx, dy):
    results = bsr_model.process_tile(tile, dx, dy)
    words = [dx, dy]
    words += [pixel for line in tile for pixel in line]
    words += [value for line in results for value in line]
    return words


def write_case(directory, name, tile, dx, dy):
    path = os.path.join(directory, name + ".hex")
    with open(path, "w") as handle:
        for word in case_words(tile, dx, dy):
            handle.write(f"{word:04x}\n")
    return path


def main():
    directory = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_DIRECTORY
    os.makedirs(directory, exist_ok=True)
    for name, tile, dx, dy in cases():
        write_case(directory, name, tile, dx, dy)


if __name__ == "__main__":
    main()
