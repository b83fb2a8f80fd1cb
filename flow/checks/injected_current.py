#!/usr/bin/env python3
# Current fed into a partition's pins, by region of its map

import argparse
import csv
import re
import sys

MAP_HEADER = ["region", "column", "row", "x_min_um", "y_min_um", "x_max_um", "y_max_um",
              "instances", "power_mw", "current_ma", "share_pct"]
ORIENTATIONS = {"N": (False, False), "FN": (True, False), "FS": (False, True), "S": (True, True)}


def fail(text):
    print(f"injected_current: {text}")
    sys.exit(2)


def read_map(path):
    try:
        with open(path) as handle:
            rows = list(csv.reader(handle))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not rows or rows[0] != MAP_HEADER:
        fail(f"{path} is not a current map")
    regions = []
    for row in rows[1:]:
        try:
            regions.append({"name": int(row[0]), "box": tuple(float(value) for value in row[3:7]),
                            "current": float(row[9])})
        except (ValueError, IndexError):
            fail(f"{path}: unparsed line {','.join(row)}")
    if not regions:
        fail(f"{path} has no region")
    return regions


def read_placement(path, instance):
    """Origin and orientation of one instance in a DEF's COMPONENTS section."""
    pattern = re.compile(r"^\s*-\s+(\S+)\s+\S+\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    units = None
    try:
        with open(path) as handle:
            for line in handle:
                if units is None:
                    match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
                    if match:
                        units = int(match.group(1))
                match = pattern.match(line)
                if match and match.group(1) == instance:
                    if units is None:
                        fail(f"{path} gives no units before {instance}")
                    orientation = match.group(4)
                    if orientation not in ORIENTATIONS:
                        fail(f"{instance} in {path} has the orientation {orientation}, which the partition never takes")
                    return int(match.group(2)) / units, int(match.group(3)) / units, orientation
                if line.startswith("END COMPONENTS"):
                    break
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    fail(f"{path} places no instance {instance}")


def via_currents(path, lower, upper, bounds):
    """Current of each via between the two layers inside the bounds, from a current file."""
    points = []
    x_low, y_low, x_high, y_high = bounds
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7:
                fail(f"{path} is not a current file of seven columns")
            for row in rows:
                if len(row) != 7:
                    fail(f"{path}: unparsed line {','.join(row)}")
                if {row[0], row[3]} != {lower, upper}:
                    continue
                x, y, current = float(row[1]), float(row[2]), abs(float(row[6]))
                if x_low <= x <= x_high and y_low <= y <= y_high:
                    points.append((x, y, current))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: {error}")
    return points


def main():
    parser = argparse.ArgumentParser(description="Sum the current of the vias over a partition by region of its "
                                     "current map, and compare each region's share with the map's.")
    parser.add_argument("--map", required=True, help="the partition's current_map.csv")
    parser.add_argument("--current", required=True, help="NET.current.csv of an IR analysis")
    parser.add_argument("--vias", default="M6:M7", metavar="LOWER:UPPER",
                        help="layers of the vias whose current is summed: M6:M7 at the top, where the current "
                        "passes from the partition's pins into the top's straps, M5:M6 in the partition itself")
    parser.add_argument("--def", dest="def_file", help="the top's DEF, which places --instance")
    parser.add_argument("--instance", help="the partition instance in the top")
    args = parser.parse_args()

    lower, _, upper = args.vias.partition(":")
    if not lower or not upper:
        fail(f"--vias wants LOWER:UPPER, not {args.vias}")
    regions = read_map(args.map)
    width = max(region["box"][2] for region in regions)
    height = max(region["box"][3] for region in regions)

    # Place the partition, in the top or on its own
    if args.instance or args.def_file:
        if not (args.instance and args.def_file):
            fail("--instance and --def go together")
        x0, y0, orientation = read_placement(args.def_file, args.instance)
        label = f"{args.instance} ({orientation} at {x0:.3f}, {y0:.3f} um)"
    else:
        x0, y0, orientation = 0.0, 0.0, "N"
        label = "the partition on its own"
    mirror_x, mirror_y = ORIENTATIONS[orientation]
    print(f"injected_current: {lower} to {upper} vias of {args.current} over {label}")

    # Sum the vias of each region, in the partition's own frame
    points = via_currents(args.current, lower, upper, (x0, y0, x0 + width, y0 + height))
    if not points:
        fail(f"{args.current} has no {lower} to {upper} via over {label}")
    sums = {region["name"]: 0.0 for region in regions}
    for x, y, current in points:
        local_x = x0 + width - x if mirror_x else x - x0
        local_y = y0 + height - y if mirror_y else y - y0
        for region in regions:
            x_min, y_min, x_max, y_max = region["box"]
            if x_min <= local_x <= x_max and y_min <= local_y <= y_max:
                sums[region["name"]] += current
                break

    # Compare the shares
    fed = sum(sums.values())
    drawn = sum(region["current"] for region in regions)
    print(f"injected_current: {len(points)} vias carry {fed * 1e3:.2f} mA; the map draws {drawn:.2f} mA")
    print(f"{'region':>6} {'map mA':>8} {'map %':>7} {'vias mA':>8} {'vias %':>7} {'diff':>7}")
    largest = 0.0
    for region in regions:
        map_share = 100.0 * region["current"] / drawn
        via_share = 100.0 * sums[region["name"]] / fed
        largest = max(largest, abs(via_share - map_share))
        print(f"{region['name']:>6} {region['current']:>8.2f} {map_share:>7.2f} {sums[region['name']] * 1e3:>8.2f} "
              f"{via_share:>7.2f} {via_share - map_share:>+7.2f}")
    print(f"injected_current: largest difference {largest:.2f} points of the current")


if __name__ == "__main__":
    main()
