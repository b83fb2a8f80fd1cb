#!/usr/bin/env python3
# Supply pins of an abstract, cut at the top's straps

import argparse
import csv
import re
import sys


def fail(text):
    print(f"split_supply_pins: {text}")
    sys.exit(2)


def parse_pair(text, option):
    name, _, value = text.partition("=")
    if not name or not value:
        fail(f"{option} wants NET=VALUE, not {text}")
    return name, value


def parse_place(text):
    origin, _, orientation = text.partition(":")
    if orientation not in ("", "R0", "MY"):
        fail(f"--place wants X or X:MY, not {text}")
    try:
        return float(origin), orientation == "MY"
    except ValueError:
        fail(f"--place wants X or X:MY, not {text}")


def crossings(centre, pitch, width, places):
    """Positions of the top's straps of one net in the macro's own frame, one list per placement."""
    result = []
    for origin, mirrored in places:
        positions = []
        position = origin + (centre - origin) % pitch
        while position < origin + width:
            positions.append(origin + width - position if mirrored else position - origin)
            position += pitch
        result.append(sorted(positions))
    return result


def cut_phase(placements, pitch):
    """Cut position, modulo the pitch, in the middle of the widest gap between crossings."""
    ordered = sorted({round(x % pitch, 4) % pitch for placement in placements for x in placement})
    widest = None
    for index, phase in enumerate(ordered):
        following = ordered[(index + 1) % len(ordered)]
        gap = (following - phase) % pitch if len(ordered) > 1 else pitch
        if widest is None or gap > widest[0]:
            widest = (gap, phase)
    return (widest[1] + widest[0] / 2) % pitch


def pieces(low, high, pitch, phase, placements):
    """Cut [low, high] at phase + k pitch, and join end pieces that hold no crossing of every placement."""
    bounds = [low]
    position = low + (phase - low) % pitch
    while position < high:
        if position > low:
            bounds.append(position)
        position += pitch
    bounds.append(high)
    spans = list(zip(bounds[:-1], bounds[1:]))

    def complete(span):
        return all(any(span[0] <= x < span[1] for x in placement) for placement in placements)

    while len(spans) > 1 and not complete(spans[0]):
        spans[:2] = [(spans[0][0], spans[1][1])]
    while len(spans) > 1 and not complete(spans[-1]):
        spans[-2:] = [(spans[-2][0], spans[-1][1])]
    return spans


def via_currents(path, layer):
    """Current through each via that lands on the layer, from a sign-off current map."""
    points = []
    try:
        with open(path) as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if not header or len(header) != 7:
                fail(f"{path} is not a current map of seven columns")
            for row in rows:
                if len(row) != 7:
                    fail(f"{path}: unparsed line {','.join(row)}")
                if (row[0] == layer) == (row[3] == layer):
                    continue
                x, y = (row[1], row[2]) if row[0] == layer else (row[4], row[5])
                points.append((float(x), float(y), abs(float(row[6]))))
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    except ValueError as error:
        fail(f"{path}: {error}")
    if not points:
        fail(f"{path} has no via on {layer}")
    return points


def split_pin(name, header, shapes, args, width):
    """Pins that replace one supply pin: one or more for each piece of each strap."""
    centre = args.straps.get(name)
    if centre is None:
        fail(f"supply pin {name} has {args.layer} straps, but no --strap {name}=X is given")
    placements = crossings(centre, args.pitch, width, args.place)
    phase = cut_phase(placements, args.pitch)
    print(f"split_supply_pins: {name} cut at {phase:.3f} um + k x {args.pitch} um, for {len(args.place)} placements")

    # Cut every strap
    cut = []
    for low, bottom, high, top in shapes:
        if high - low <= top - bottom:
            fail(f"{name} has a {args.layer} shape that is not a horizontal strap at y {bottom} to {top}")
        cut += [(left, bottom, right, top) for left, right in pieces(low, high, args.pitch, phase, placements)]

    # Share the pins out by the block's own current, or one to each piece
    counts = [1] * len(cut)
    if name in args.current:
        currents = [0.0] * len(cut)
        lost = 0.0
        points = via_currents(args.current[name], args.layer)
        for x, y, current in points:
            for index, (left, bottom, right, top) in enumerate(cut):
                if left <= x < right and bottom - 0.01 <= y <= top + 0.01:
                    currents[index] += current
                    break
            else:
                lost += current
        total = sum(currents) + lost
        if lost > 0.01 * total:
            fail(f"{lost * 1e3:.2f} of {total * 1e3:.2f} mA of {name} in {args.current[name]} lies on no strap")
        quantum = sum(currents) / args.pins
        counts = [max(1, round(current / quantum)) for current in currents]
        print(f"split_supply_pins: {name} draws {total * 1e3:.2f} mA over {len(points)} vias, "
              f"{quantum * 1e6:.1f} uA a pin, at most {max(counts)} pins on one piece")

    # Write the pieces as pins
    lines = []
    number = 0
    for (left, bottom, right, top), count in zip(cut, counts):
        for part in range(count):
            low = left + (right - left) * part / count
            high = left + (right - left) * (part + 1) / count
            pin = name if number == 0 else f"{name}_{number}"
            lines += [f"  PIN {pin}"] + header
            lines += ["    PORT", f"      LAYER {args.layer} ;", f"        RECT  {low:.3f} {bottom:.3f} {high:.3f} {top:.3f} ;", "    END"]
            lines.append(f"  END {pin}")
            number += 1
    print(f"split_supply_pins: {name} written as {number} pins on {len(cut)} pieces of {len(shapes)} straps")
    return lines


def main():
    parser = argparse.ArgumentParser(description="Cut each horizontal supply strap of a macro's LEF at the top's vertical straps, "
                                     "and make every piece a pin of its own, so that the IR solver feeds each piece with its own share "
                                     "of the block's current.")
    parser.add_argument("lef")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--layer", default="M6", help="layer of the macro's supply straps")
    parser.add_argument("--pitch", type=float, required=True, help="pitch of the top's straps of one net, um")
    parser.add_argument("--strap", action="append", required=True, metavar="NET=X",
                        help="centre of one of the top's straps of NET, um from the top's origin")
    parser.add_argument("--place", action="append", type=parse_place, required=True, metavar="X[:MY]",
                        help="the macro's left edge in the top, and MY where it is mirrored about its vertical axis")
    parser.add_argument("--current", action="append", default=[], metavar="NET=CSV",
                        help="the block's own sign-off current map of NET, to give each piece pins in proportion to its current")
    parser.add_argument("--pins", type=int, default=4000, help="pins of each net that --current shares out")
    args = parser.parse_args()
    args.straps = {}
    for text in args.strap:
        net, value = parse_pair(text, "--strap")
        try:
            args.straps[net] = float(value)
        except ValueError:
            fail(f"--strap wants NET=X, not {text}")
    args.current = dict(parse_pair(text, "--current") for text in args.current)

    try:
        with open(args.lef) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {args.lef}: {error.strerror}")

    # Read the macro's width
    sizes = [re.match(r"\s*SIZE\s+([-0-9.]+)\s+BY", line) for line in lines]
    sizes = [float(match.group(1)) for match in sizes if match]
    if len(sizes) != 1:
        fail(f"{args.lef} must hold exactly one macro, and holds {len(sizes)}")
    width = sizes[0]

    # Take each supply pin apart, and copy all other lines
    output = []
    index = 0
    done = set()
    while index < len(lines):
        match = re.match(r"\s*PIN\s+(\S+)\s*$", lines[index])
        if not match:
            output.append(lines[index])
            index += 1
            continue
        name = match.group(1)
        end = index + 1
        while end < len(lines) and lines[end].strip() != f"END {name}":
            end += 1
        if end == len(lines):
            fail(f"pin {name} has no END")
        body = lines[index + 1:end]
        if not any(re.match(r"\s*USE\s+(POWER|GROUND)\s*;", line) for line in body):
            output += lines[index:end + 1]
            index = end + 1
            continue
        header = [line for line in body if re.match(r"\s*(DIRECTION|USE|SHAPE)\b", line)]
        shapes = []
        layer = None
        for line in body:
            stripped = line.strip()
            if re.match(r"(DIRECTION|USE|SHAPE|PORT|END)\b", stripped) or not stripped:
                continue
            layer_match = re.match(r"LAYER\s+(\S+)\s*;", stripped)
            rect = re.match(r"RECT\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s*;", stripped)
            if layer_match:
                layer = layer_match.group(1)
            elif rect and layer == args.layer:
                shapes.append(tuple(float(value) for value in rect.groups()))
            elif rect:
                fail(f"supply pin {name} has a shape on {layer}, and only {args.layer} straps can be cut")
            else:
                fail(f"unparsed line in supply pin {name}: {stripped}")
        if not shapes:
            fail(f"supply pin {name} has no {args.layer} strap")
        output += split_pin(name, header, shapes, args, width)
        done.add(name)
        index = end + 1

    # Check that every named net was found
    for net in args.straps:
        if net not in done:
            fail(f"{args.lef} has no supply pin {net}")
    for net in args.current:
        if net not in done:
            fail(f"--current names {net}, which is no supply pin")

    with open(args.output, "w") as handle:
        handle.write("\n".join(output) + "\n")
    print(f"split_supply_pins: wrote {args.output}")


if __name__ == "__main__":
    main()
