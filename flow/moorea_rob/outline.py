#!/usr/bin/env python3
"""L-shaped outline of moorea_rob, derived from the partition abstract's size."""
import argparse
import math
import re
import sys

# Partition spacing in um
EDGE_GAP = 6.0        # outer partition edge to die edge: past the 2 um halo and the core margin, 11 rows for port buffers
BANK_CHANNEL = 6.0    # between the two partitions of one arm
NOTCH_CHANNEL = 10.0  # partition edge to the notch edge, for dispatch, free-list and top-interface wires
END_CHANNEL = 8.0     # far end of the bottom arm, for the flush_ output stage
CORNER_GAP = 2.0      # u_bank0 to the corner quadrant

# Placement grid of the ASAP7 rows
SITE_X = 0.054
ROW_Y = 0.27
CORE_MARGIN = 1.08

# Partitions sit on a multiple of the site width and the M5 pitch (0.048), so that
# their pins stay on the top's tracks in R0. In R180 the width decides, and the
# left arm's partitions move right by a few sites more (r180_shift).
BANK_X = 0.432
M5_PITCH = 0.048

# SRAM column in the corner
SRAM_GAP = 6.0

# Bumps: each rail on a 50 um grid, VSS offset by half a pitch both ways
BUMP_PITCH = 50.0
BUMP_FIRST = {"VDD": 25.0, "VSS": 50.0}


def snap(value, grid):
    return round(round(value / grid) * grid, 3)


def bank_size(lef):
    text = open(lef).read()
    macro = re.search(r"MACRO\s+rob_bank\b(.*?)END\s+rob_bank", text, re.S)
    if not macro:
        sys.exit(f"outline: no MACRO rob_bank in {lef}")
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", macro.group(1))
    return float(size.group(1)), float(size.group(2))


def r180_shift(width):
    """Offset, a whole number of sites under BANK_X, that puts a turned partition's pins on
    the M5 tracks. A pin at x (on a track, 0.012 past a multiple of 0.048) lands at
    x0 + width - x, which is on a track where x0 + width - 0.024 is a multiple of 0.048."""
    for sites in range(round(BANK_X / SITE_X)):
        shift = sites * SITE_X
        if abs(math.remainder(shift + width - 0.024, M5_PITCH)) < 1e-6:
            return round(shift, 3)
    sys.exit(f"outline: no site offset puts the pins of a {width} um wide partition in R180 on the M5 tracks")


def outline(width, height):
    # Left arm across x: outer gap, two partitions, channel, notch channel
    arm_x = snap(EDGE_GAP + 2 * width + BANK_CHANNEL + NOTCH_CHANNEL, SITE_X)
    # Bottom arm across y: outer gap, partition, notch channel
    arm_y = snap(EDGE_GAP + height + NOTCH_CHANNEL, ROW_Y)
    # Bottom arm past the corner: corner gap, two partitions, channel, flush stage
    notch_x = snap(CORNER_GAP + 2 * width + BANK_CHANNEL + END_CHANNEL, SITE_X)
    die_x = round(arm_x + notch_x, 3)
    # The notch is a quarter of the box: notch_x * notch_y = die_x * (arm_y + notch_y) / 4
    notch_y = snap(die_x * arm_y / (4 * notch_x - die_x), ROW_Y)
    die_y = round(arm_y + notch_y, 3)

    bottom_y = snap(EDGE_GAP, ROW_Y)
    left_y = snap(die_y - EDGE_GAP - height, ROW_Y)
    banks = {
        "u_bank0": (snap(arm_x + CORNER_GAP, BANK_X), bottom_y, "R0"),
        "u_bank1": (snap(arm_x + CORNER_GAP + width + BANK_CHANNEL, BANK_X), bottom_y, "R0"),
        "u_bank2": (round(snap(EDGE_GAP, BANK_X) + r180_shift(width), 3), left_y, "R180"),
        "u_bank3": (round(snap(EDGE_GAP + width + BANK_CHANNEL, BANK_X) + r180_shift(width), 3), left_y, "R180"),
    }
    return {
        "arm_x": arm_x, "arm_y": arm_y, "die_x": die_x, "die_y": die_y,
        "notch_x": notch_x, "notch_y": notch_y, "bank_w": width, "bank_h": height, "banks": banks,
    }


def polygon(geometry, margin):
    m = margin
    ax, ay, dx, dy = geometry["arm_x"], geometry["arm_y"], geometry["die_x"], geometry["die_y"]
    points = [(m, m), (dx - m, m), (dx - m, ay - m), (ax - m, ay - m), (ax - m, dy - m), (m, dy - m)]
    return " ".join(f"{x:.3f} {y:.3f}" for x, y in points)


def bumps(geometry):
    """Bump centres inside the L, on the crossings of each rail's M8 and M9 straps."""
    sites = {}
    for net, first in BUMP_FIRST.items():
        points = []
        y = first
        while y < geometry["die_y"]:
            x = first
            while x < geometry["die_x"]:
                inside = x < geometry["arm_x"] or y < geometry["arm_y"]
                if inside:
                    points.append((x, y))
                x += BUMP_PITCH
            y += BUMP_PITCH
        sites[net] = points
    return sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("what", choices=["die", "core", "tcl", "summary", "bumps"])
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()
    geometry = outline(*bank_size(args.lef))

    if args.what == "die":
        print(polygon(geometry, 0.0))
    elif args.what == "core":
        print(polygon(geometry, CORE_MARGIN))
    elif args.what == "tcl":
        for key in ("arm_x", "arm_y", "die_x", "die_y", "bank_w", "bank_h"):
            print(f"set outline_{key} {geometry[key]}")
        for name, (x, y, orient) in geometry["banks"].items():
            print(f"set outline_bank({name}) {{{x} {y} {orient}}}")
        print(f"set outline_edge_gap {EDGE_GAP}")
        print(f"set outline_notch_channel {NOTCH_CHANNEL}")
        print(f"set outline_bank_channel {BANK_CHANNEL}")
        print(f"set outline_end_channel {END_CHANNEL}")
        print(f"set outline_sram_gap {SRAM_GAP}")
    elif args.what == "bumps":
        for net, points in bumps(geometry).items():
            listed = ", ".join(f'["M9", {x:.1f}, {y:.1f}]' for x, y in points)
            print(f"sources.{net} = [{listed}]")
    else:
        box = geometry["die_x"] * geometry["die_y"]
        notch = geometry["notch_x"] * geometry["notch_y"]
        print(f"die {geometry['die_x']} x {geometry['die_y']} um, notch {geometry['notch_x']} x "
              f"{geometry['notch_y']} um, {100 * notch / box:.2f}% of the box")


if __name__ == "__main__":
    main()
