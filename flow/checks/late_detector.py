#!/usr/bin/env python3
# Late phase detector

import argparse
import re
import sys

DETECTOR = re.compile(r"\\u_hub\.u_loop\.phase_sample\S*\s+\((.*?)\);", re.DOTALL)
UNIT_OUTPUT = re.compile(r"\\u_hub\.u_unit1\.u_fine\.u_join\s+\((.*?)\);", re.DOTALL)


def main():
    parser = argparse.ArgumentParser(description="Copy a top netlist with the stagger's phase detector clocked "
                                                 "from the delay line's first unit, one slot late.")
    parser.add_argument("netlist")
    parser.add_argument("copy")
    args = parser.parse_args()

    text = open(args.netlist).read()
    detector = DETECTOR.search(text)
    unit = UNIT_OUTPUT.search(text)
    if not detector or not unit:
        print(f"late_detector: {args.netlist} has no phase detector or no first delay unit")
        sys.exit(2)
    late = re.search(r"\.Y\(([^)]*)\)", unit.group(1))
    clock = re.search(r"\.CLK\(([^)]*)\)", detector.group(1))
    if not late or not clock:
        print("late_detector: the detector's clock or the unit's output is not connected")
        sys.exit(2)

    # Move the detector's clock pin onto the unit's output net
    pins = detector.group(1).replace(clock.group(0), f".CLK({late.group(1)})")
    text = text[:detector.start(1)] + pins + text[detector.end(1):]
    with open(args.copy, "w") as out:
        out.write(text)
    print(f"late_detector: detector moved from {clock.group(1).strip()} to {late.group(1).strip()} in {args.copy}")


if __name__ == "__main__":
    main()
