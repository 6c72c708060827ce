#!/usr/bin/env python3
# ============================================================================
# gen_group.py : one map group and its entries for the group bench
# ============================================================================
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

from dmi_model.flag import flag_difference
from dmi_model.interp import interpolate_cell

GROUP = 5

# Runs of flagged cells for the run map: (element, cell row, first cell, length). Each row of
# a run lies between two node rows, and the last run of element 3 ends at the row's last cell.
RUN_STEP = 1500
RUN_THRESHOLD = 1000
RUNS = [(0, 2, 1, 2), (0, 9, 5, 9), (1, 4, 0, 3), (1, 11, 6, 8),
        (2, 1, 9, 4), (2, 7, 0, 7), (3, 3, 3, 5), (3, 12, 9, 6)]


def node_map(rng):
    """A smooth map: delay rising with distance, gradients from its slope, some noise."""
    nodes = []
    for r in range(16):
        row = []
        for c in range(16):
            delay = 20000 + 900 * r + rng.randrange(-500, 500) * c // 4 + 300 * c
            grad_x = 300 * 4 + rng.randrange(-400, 400)
            grad_z = 900 * 4 + rng.randrange(-400, 400)
            row.append((delay, grad_x, grad_z))
        nodes.append(row)
    return nodes


def word(corner):
    delay, grad_x, grad_z = corner
    return (delay << 30) | ((grad_x & 0x7FFF) << 15) | (grad_z & 0x7FFF)


def runs_map(rng, element):
    """A map with even gradients and runs of 2 to 9 flagged cells along a row.

    A gz step of RUN_STEP between node rows R and R + 1 flags the cells of row R on both sides
    of each stepped node. Half steps at the two ends of a run keep every other difference below
    RUN_THRESHOLD, so no cell outside the run is flagged.
    """
    nodes = []
    for r in range(16):
        row = []
        for c in range(16):
            delay = 20000 + 900 * r + 300 * c + rng.randrange(-40, 40)
            row.append([delay, 1200 + rng.randrange(-50, 50), 3600 + rng.randrange(-50, 50)])
        nodes.append(row)
    for run_element, cell_row, first, length in RUNS:
        if run_element != element:
            continue
        for r in range(cell_row + 1, 16):
            for c in range(first, first + length + 1):
                end = c in (first, first + length)
                nodes[r][c][2] += RUN_STEP // 2 if end else RUN_STEP
    return [[tuple(corner) for corner in row] for row in nodes]


def write_group(out, prefix, maps, threshold, rng):
    expected = [0] * (4 * 14400)
    interpolated = [0] * (4 * 14400)
    recomputed = []
    for e in range(4):
        for r in range(15):
            for c in range(15):
                corners = ((maps[e][r][c], maps[e][r][c + 1]), (maps[e][r + 1][c], maps[e][r + 1][c + 1]))
                delays = interpolate_cell(corners)
                flagged = flag_difference(*corners[0], *corners[1]) > threshold
                for q in range(8):
                    for p in range(8):
                        row = 8 * r + q
                        col = 8 * c + p
                        delay = delays[q][p]
                        interpolated[e * 14400 + row * 120 + col] = delay
                        if flagged:
                            # Stand-in for the solver's value, distinct from the interpolation
                            delay = rng.randrange(262144)
                            recomputed.append((4 * GROUP + e, (delay << 14) | (row << 7) | col))
                        expected[e * 14400 + row * 120 + col] = delay
    rng.shuffle(recomputed)

    with open(os.path.join(out, prefix + "_map.hex"), "w") as handle:
        for e in range(4):
            for address in range(256):
                handle.write("%012x\n" % word(maps[e][address >> 4][address & 15]))
    with open(os.path.join(out, prefix + "_expected.hex"), "w") as handle:
        for delay in expected:
            handle.write("%05x\n" % delay)
    # Stress frames interpolate every cell, flagged or not
    with open(os.path.join(out, prefix + "_interpolated.hex"), "w") as handle:
        for delay in interpolated:
            handle.write("%05x\n" % delay)
    with open(os.path.join(out, prefix + "_recomputed.hex"), "w") as handle:
        for element, entry in recomputed:
            handle.write("%010x\n" % ((element << 32) | entry))
    return len(recomputed)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    rng = random.Random(args.seed)
    os.makedirs(args.out, exist_ok=True)

    maps = [node_map(rng) for _ in range(4)]

    # Threshold that flags about 2% of the cells
    differences = sorted(flag_difference(maps[e][r][c], maps[e][r][c + 1], maps[e][r + 1][c], maps[e][r + 1][c + 1])
                         for e in range(4) for r in range(15) for c in range(15))
    threshold = differences[int(len(differences) * 0.98)]

    recomputed = write_group(args.out, "group", maps, threshold, rng)

    # Runs of flagged cells, each checked to flag exactly its own cells
    runs = [runs_map(rng, e) for e in range(4)]
    flagged = set((e, r, c) for e in range(4) for r in range(15) for c in range(15)
                  if flag_difference(runs[e][r][c], runs[e][r][c + 1], runs[e][r + 1][c], runs[e][r + 1][c + 1])
                  > RUN_THRESHOLD)
    wanted = set((e, r, c) for e, r, first, length in RUNS for c in range(first, first + length))
    if flagged != wanted:
        sys.exit("gen_group.py: runs map flags %d cells, %d intended" % (len(flagged), len(wanted)))
    runs_recomputed = write_group(args.out, "runs", runs, RUN_THRESHOLD, rng)

    with open(os.path.join(args.out, "group_sizes.svh"), "w") as handle:
        handle.write("localparam int RECOMPUTED_COUNT = %d;\n" % recomputed)
        handle.write("localparam int GROUP_THRESHOLD = %d;\n" % threshold)
        handle.write("localparam int GROUP_INDEX = %d;\n" % GROUP)
        handle.write("localparam int RUNS_RECOMPUTED_COUNT = %d;\n" % runs_recomputed)
        handle.write("localparam int RUNS_THRESHOLD = %d;\n" % RUN_THRESHOLD)


if __name__ == "__main__":
    main()
