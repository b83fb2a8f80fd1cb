#!/usr/bin/env python3
# Hold buffer area

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, fail_unreadable, kit_lefs, read_design, read_lefs
from levels import copies, read_levels, split_cells
from scan_chains import BUFFER as CHAIN_BUFFER, INVERTER, LATCH, SCAN_FLOP, Tracer

# Repair names every buffer that it inserts for hold hold<N>, whatever cell it
# later becomes; no other step of the flow uses that name.
HOLD_NAME = re.compile(r"^hold\d+$")
BUFFER = re.compile(r"^(BUF|HB|CKBUF|INV|CKINV)")


# Endpoint classes of a top's hold buffers, and the modes whose paths end there
CLASSES = (
    ("crossing", "chain crossings between groups", "shift"),
    ("chain", "chain inside one group", "shift"),
    ("port", "scan ports", "shift"),
    ("boundary", "partition boundary", "func, capture"),
    ("functional", "functional inside the top", "func, capture"),
)


class HoldClasses:
    """Sorts a level's hold buffers by the pins at the two ends of the path that each one sits on."""

    def __init__(self, level, partitions, scan_in="scan_in", scan_out="scan_out", hub_prefix="u_hub.u_clock_"):
        self.level = level
        self.partitions = partitions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.tracer = Tracer(level, scan_in, scan_out, {}, hub_prefix)

    def passes(self, inst):
        master = self.level.insts[inst]
        return bool(CHAIN_BUFFER.match(master) or INVERTER.match(master))

    def sinks(self, net):
        """Pins and ports that NET reaches through buffers and inverters."""
        found = []
        pending = [net]
        seen = set()
        while pending:
            net = pending.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for inst, pin in self.level.loads(net):
                if inst is not None and self.passes(inst) and pin == "A":
                    pending.append(self.level.pin_net.get((inst, "Y")))
                else:
                    found.append((inst, pin))
        return found

    def source(self, net):
        """The pin or port that drives NET from behind buffers and inverters."""
        for _ in range(256):
            driver = self.level.driver(net) if net is not None else None
            if driver is None:
                return None
            inst, pin = driver
            if inst is None or not self.passes(inst):
                return driver
            net = self.level.pin_net.get((inst, "A"))
        return None

    def is_block(self, inst):
        return inst is not None and self.level.insts[inst] in self.partitions

    def stage_group(self, inst, pin, forward):
        """The shift group of a chain stage; a lockup latch takes the group of the stage beyond it."""
        master = self.level.insts[inst]
        if self.is_block(inst):
            return self.tracer.clock_group(inst, "clk")
        if LATCH.match(master):
            if forward:
                beyond = [sink for sink in self.sinks(self.level.pin_net.get((inst, "Q"))) if sink[0] is not None]
                return self.stage_group(*beyond[0], True) if beyond else "unknown"
            before = self.source(self.level.pin_net.get((inst, "D")))
            return self.stage_group(*before, False) if before and before[0] is not None else "unknown"
        return self.tracer.clock_group(inst, "CLK")

    def is_chain_sink(self, inst, pin):
        if inst is None:
            return False
        master = self.level.insts[inst]
        return ((SCAN_FLOP.match(master) and pin == "SI") or (LATCH.match(master) and pin == "D")
                or (self.is_block(inst) and pin.startswith(self.scan_in + "[")))

    def classify(self, inst):
        source = self.source(self.level.pin_net.get((inst, "A")))
        sinks = self.sinks(self.level.pin_net.get((inst, "Y")))
        if source is None or not sinks:
            return None
        if (source[0] is None and source[1].startswith(self.scan_in + "[")) or any(
                sink_inst is None and sink_pin.startswith(self.scan_out + "[") for sink_inst, sink_pin in sinks):
            return "port"
        chain = [sink for sink in sinks if self.is_chain_sink(*sink)]
        if chain and source[0] is not None:
            launch = self.stage_group(*source, False)
            captures = {self.stage_group(*sink, True) for sink in chain}
            if ({launch} | captures) & {"unknown", "unclocked"}:
                return None
            return "crossing" if captures != {launch} else "chain"
        if self.is_block(source[0]) or any(self.is_block(sink_inst) for sink_inst, _ in sinks):
            return "boundary"
        return "functional"


def main():
    parser = argparse.ArgumentParser(description="Area of the hold buffers at each level and over the whole design.")
    parser.add_argument("levels", nargs="+", help="final netlist (.v) or DEF of each level")
    parser.add_argument("--synth", action="append", default=[],
                        help="synthesized netlist of a level, for the buffers added after synthesis")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened partition")
    parser.add_argument("--target", type=float, default=7.0, help="percent of cell area, less than")
    args = parser.parse_args()

    print("hold_area: cells named hold<N> (the hold repair's buffers) over the standard-cell area; "
          "fill, decap, taps and macros are left out")
    try:
        masters = read_lefs(kit_lefs() + args.lef)
        partitions = {name for name, master in read_lefs(args.lef).items() if master.is_block}
        levels = read_levels(args.levels, masters)
        synthesized = {}
        for path in args.synth:
            level = read_design(path, masters)
            synthesized[level.name] = (path, set(level.insts))
        counts = copies(levels)
    except CheckError as error:
        fail_unreadable("hold_area", error)

    misses = 0

    def verdict(name, hold, area, text, judged=True):
        nonlocal misses
        share = 100.0 * hold / area if area else 100.0
        ok = area > 0 and share < args.target
        if not judged:
            print(f"  level {name:<15} {hold:.1f} of {area:.1f} um2, {share:.2f}%{text}")
            return
        misses += not ok
        print(f"  {'ok  ' if ok else 'miss'}  {name:<15} {hold:.1f} of {area:.1f} um2, {share:.2f}% "
              f"(target under {args.target:g}%){text}")

    total_hold = total_area = 0.0
    top_classes = []
    for level, path in zip(levels, args.levels):
        try:
            cells, _, _, _ = split_cells(level)
        except CheckError as error:
            fail_unreadable("hold_area", error)
        area = sum(level.master(inst).area for inst in cells)
        hold = [inst for inst in cells if HOLD_NAME.match(inst)]
        hold_area = sum(level.master(inst).area for inst in hold)
        kinds = {}
        for inst in hold:
            kind = re.sub(r"_ASAP7_75t_\w+$", "", level.insts[inst])
            kinds[kind] = kinds.get(kind, 0) + 1
        common = ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items(), key=lambda item: -item[1])[:6])
        print(f"  {level.name} ({path}): {len(cells)} cells, {len(hold)} hold buffers ({common})")

        # Buffers and delay cells that synthesis did not make, for comparison
        if level.name in synthesized:
            synth_path, synth_insts = synthesized[level.name]
            named = [inst for inst in hold if inst in synth_insts]
            if named:
                misses += 1
                print(f"  miss  {level.name:<15} {len(named)} hold<N> names are in the synthesized netlist "
                      f"too, so the rule does not tell them apart: {named[:4]}")
            added = [inst for inst in cells if inst not in synth_insts and BUFFER.match(level.insts[inst])]
            added_area = sum(level.master(inst).area for inst in added)
            print(f"  note  {level.name:<15} buffers, inverters and delay cells not in {synth_path}: "
                  f"{len(added)}, {added_area:.1f} um2 ({100.0 * added_area / area if area else 0:.2f}%), "
                  f"hold buffers among them {sum(1 for inst in added if HOLD_NAME.match(inst))}")
        # The target holds for the design as a whole, all levels together, so
        # a level's own share is shown and judged only when it is the whole
        verdict(level.name, hold_area, area, "", judged=len(levels) == 1)
        total_hold += counts[level.name] * hold_area
        total_area += counts[level.name] * area

        # Sort the hold buffers by endpoint at a level that holds the shift groups' hub
        if any(inst.startswith("u_hub.") for inst in level.insts):
            sorter = HoldClasses(level, partitions)
            sorted_buffers = {key: [] for key, _, _ in CLASSES}
            loose = []
            for inst in hold:
                key = sorter.classify(inst)
                (sorted_buffers[key] if key else loose).append(inst)
            top_classes.append((level, area, sorted_buffers, loose))

    parts = ", ".join(f"{level.name} x{counts[level.name]}" for level in levels)
    verdict("all levels", total_hold, total_area, f", {parts}")
    if len(levels) == 1:
        print("  note: one level given, so the whole is that level alone")

    # Each class's share of its level's cell area and of the whole design's
    for level, area, sorted_buffers, loose in top_classes:
        print(f"  {level.name} hold buffers by endpoint:")
        print(f"    {'class':<32} {'mode':<14} {'buffers':>8} {'um2':>9} {'of level':>9} {'of design':>10}")
        for key, label, mode in CLASSES:
            insts = sorted_buffers[key]
            class_area = sum(level.master(inst).area for inst in insts)
            print(f"    {label:<32} {mode:<14} {len(insts):>8} {class_area:>9.1f} "
                  f"{100.0 * class_area / area if area else 0:>8.2f}% "
                  f"{100.0 * counts[level.name] * class_area / total_area if total_area else 0:>9.2f}%")
        for mode in ("shift", "func, capture"):
            insts = [inst for key, _, class_mode in CLASSES if class_mode == mode for inst in sorted_buffers[key]]
            mode_area = sum(level.master(inst).area for inst in insts)
            print(f"    {'all ' + mode:<47} {len(insts):>8} {mode_area:>9.1f} "
                  f"{100.0 * mode_area / area if area else 0:>8.2f}% "
                  f"{100.0 * counts[level.name] * mode_area / total_area if total_area else 0:>9.2f}%")
        if loose:
            misses += 1
            print(f"  miss  hold_classes    {len(loose)} hold buffers of {level.name} have no driver, reach "
                  f"no pin or sit on a chain of no shift group: {loose[:4]}")

    print(f"hold_area: {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
