#!/usr/bin/env python3
# Scan chain trace

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from design import CheckError, fail_unreadable, kit_lefs, read_design, read_lefs

FLOP = re.compile(r"^(SDF|DFF)")
SCAN_FLOP = re.compile(r"^SDF")
LATCH = re.compile(r"^(DLL|DHL)")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")


class Chain:
    def __init__(self, index):
        self.index = index
        self.length = 0
        self.inverts = 0
        self.flops = []
        self.stages = []
        self.latches = 0
        self.fault = None


class Tracer:
    def __init__(self, design, scan_in, scan_out, segments, hub_prefix):
        self.design = design
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.segments = segments
        self.hub_prefix = hub_prefix
        self.has_hub = any(name.startswith(hub_prefix) for name in design.insts)
        self.clock_groups = {}

    def master_name(self, inst):
        return self.design.insts[inst]

    def output_net(self, inst, pin):
        return self.design.pin_net.get((inst, pin))

    def chain_loads(self, net):
        """Chain stages that NET reaches through buffers and inverters, with their inversion."""
        found = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverts = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for inst, pin in self.design.loads(net):
                if inst is None:
                    if pin.startswith(self.scan_out + "["):
                        found.append(("port", None, pin, inverts))
                    continue
                master = self.master_name(inst)
                block = self.design.master(inst).is_block
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", inst, pin, inverts))
                elif LATCH.match(master) and pin == "D":
                    found.append(("latch", inst, pin, inverts))
                elif block and pin.startswith(self.scan_in + "["):
                    found.append(("segment", inst, pin, inverts))
                elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A":
                    out = self.output_net(inst, "Y")
                    if out is not None:
                        pending.append((out, inverts ^ bool(INVERTER.match(master))))
        return found

    def clock_group(self, inst, pin):
        """The shift group whose hub multiplexer drives a clock pin."""
        if not self.has_hub:
            return self.design.name
        net = self.design.pin_net.get((inst, pin))
        path = []
        group = None
        for _ in range(64):
            if net is None:
                group = "unclocked"
                break
            if net in self.clock_groups:
                group = self.clock_groups[net]
                break
            path.append(net)
            driver = self.design.driver(net)
            if driver is None or driver[0] is None:
                group = "unclocked"
                break
            source = driver[0]
            if source.startswith(self.hub_prefix):
                group = source[len(self.hub_prefix):].split(".")[0]
                break
            master = self.master_name(source)
            if BUFFER.match(master) or INVERTER.match(master):
                net = self.design.pin_net.get((source, "A"))
            elif CLOCK_GATE.match(master):
                net = self.design.pin_net.get((source, "CLK"))
            else:
                group = "unknown"
                break
        else:
            group = "unknown"
        for step in path:
            self.clock_groups[step] = group
        return group

    def stage_group(self, kind, inst):
        if kind == "segment":
            return self.clock_group(inst, "clk")
        return self.clock_group(inst, "CLK")

    def trace(self, index):
        chain = Chain(index)
        start = f"{self.scan_in}[{index}]"
        end = f"{self.scan_out}[{index}]"
        net = self.design.pin_net.get((None, start))
        if net is None:
            chain.fault = f"no port {start}"
            return chain
        visited = set()
        for _ in range(1_000_000):
            loads = self.chain_loads(net)
            if not loads:
                chain.fault = f"breaks after {chain.length} flops, at net {net}"
                return chain
            if len(loads) > 1:
                names = ", ".join(f"{inst or ''}/{pin}" for _, inst, pin, _ in loads[:3])
                chain.fault = f"forks after {chain.length} flops into {names}"
                return chain
            kind, inst, pin, inverts = loads[0]
            chain.inverts ^= inverts
            if kind == "port":
                if pin != end:
                    chain.fault = f"ends on {pin}"
                return chain
            key = (inst, pin) if kind == "segment" else inst
            if key in visited:
                chain.fault = f"loops at {inst}"
                return chain
            visited.add(key)
            if kind == "latch":
                chain.latches += 1
                chain.stages.append(("latch", inst, pin, self.stage_group(kind, inst)))
                net = self.output_net(inst, "Q")
            elif kind == "flop":
                chain.length += 1
                chain.inverts ^= 1
                chain.flops.append(inst)
                chain.stages.append(("flop", inst, pin, self.stage_group(kind, inst)))
                net = self.output_net(inst, "QN")
            else:
                segment = int(pin[len(self.scan_in) + 1:-1])
                master = self.master_name(inst)
                if master not in self.segments:
                    chain.fault = f"enters {inst}, whose netlist ({master}) was not given"
                    return chain
                inner = self.segments[master].get(segment)
                if inner is None or inner.fault:
                    chain.fault = f"enters {inst} segment {segment}, which is broken"
                    return chain
                chain.length += inner.length
                chain.inverts ^= inner.inverts
                chain.stages.append(("segment", inst, pin, self.stage_group(kind, inst)))
                net = self.output_net(inst, f"{self.scan_out}[{segment}]")
            if net is None:
                chain.fault = f"{inst} drives nothing after {chain.length} flops"
                return chain
        chain.fault = "does not end"
        return chain

    def port_count(self):
        indices = [int(name[len(self.scan_in) + 1:-1]) for name in self.design.ports
                   if name.startswith(self.scan_in + "[")]
        if not indices:
            raise CheckError(f"{self.design.name}: no {self.scan_in} ports")
        return max(indices) + 1


def trace_all(design, scan_in, scan_out, segments, hub_prefix):
    tracer = Tracer(design, scan_in, scan_out, segments, hub_prefix)
    count = tracer.port_count()
    return tracer, [tracer.trace(index) for index in range(count)]


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a stitched netlist or DEF.")
    parser.add_argument("netlist", help="the level's stitched netlist (.v) or DEF")
    parser.add_argument("--partition", help="the partition's netlist, for a top that instantiates it")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block or other extra cells")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--hub-prefix", default="u_hub.u_clock_", help="instance prefix of the group multiplexers")
    parser.add_argument("--slots", default="part0,top_a,part1,part2,top_b,part3", help="groups in slot order")
    parser.add_argument("--apart", action="append", default=[], help="flops meant to stay out of the chains (glob)")
    parser.add_argument("--spread", type=float, default=5.0, help="chain length target, percent from the mean")
    parser.add_argument("--share", type=float, default=25.0, help="scan flops of one group, percent at most")
    parser.add_argument("--describe", help="write each chain's length and inversion here, for the shift bench")
    parser.add_argument("--port-registers", help="write the first and last flop of each chain here, as TOML strings")
    args = parser.parse_args()

    print(f"scan_chains: {args.netlist}")
    try:
        masters = read_lefs(kit_lefs() + args.lef)
        design = read_design(args.netlist, masters)
        segments = {}
        partition_flops = {}
        if args.partition:
            partition = read_design(args.partition, masters)
            _, inner = trace_all(partition, args.scan_in, args.scan_out, {}, args.hub_prefix)
            segments[partition.name] = {chain.index: chain for chain in inner}
            partition_flops[partition.name] = sum(1 for master in partition.insts.values() if SCAN_FLOP.match(master))
            lengths = ", ".join(str(chain.length) for chain in inner)
            broken = sum(1 for chain in inner if chain.fault)
            print(f"  partition {partition.name}: {partition_flops[partition.name]} scan flops, "
                  f"segments of {lengths}, {broken} broken")
        tracer, chains = trace_all(design, args.scan_in, args.scan_out, segments, args.hub_prefix)
    except CheckError as error:
        fail_unreadable("scan_chains", error)

    misses = 0

    def verdict(name, ok, text):
        nonlocal misses
        print(f"  {'ok  ' if ok else 'miss'}  {name:<15} {text}")
        misses += not ok

    # Chains, one line each
    for chain in chains:
        text = f"{chain.length} flops, {'inverts' if chain.inverts else 'keeps polarity'}, {chain.latches} lockup latches"
        if tracer.has_hub:
            path = []
            for kind, _, _, group in chain.stages:
                if kind != "latch" and (not path or path[-1] != group):
                    path.append(group)
            text += f", groups {' > '.join(path)}"
        if chain.fault:
            text += f", fault: {chain.fault}"
        print(f"  chain {chain.index:2d}  {text}")

    # Flops in no chain
    chained = {inst for chain in chains for inst in chain.flops}
    loose, apart = [], []
    for inst, master in sorted(design.insts.items()):
        if not FLOP.match(master) and not LATCH.match(master):
            continue
        if inst in chained:
            continue
        if LATCH.match(master) and any(stage[1] == inst for chain in chains for stage in chain.stages):
            continue
        if any(fnmatch.fnmatchcase(inst, pattern) for pattern in args.apart):
            apart.append(f"{inst} ({master})")
        else:
            loose.append(f"{inst} ({master})")

    faults = [chain for chain in chains if chain.fault]
    scan_flops = sum(1 for master in design.insts.values() if SCAN_FLOP.match(master))
    verdict("chains", not faults,
            f"{len(chains) - len(faults)} of {len(chains)} chains run from {args.scan_in} to {args.scan_out}, "
            f"{len(chained)} of {scan_flops} scan flops of this level in them")

    lengths = [chain.length for chain in chains]
    mean = sum(lengths) / len(lengths)
    spread = max(abs(length - mean) for length in lengths) / mean * 100 if mean else 100.0
    verdict("chain_balance", mean > 0 and spread <= args.spread,
            f"{min(lengths)} to {max(lengths)} flops, mean {mean:.1f}, {spread:.2f}% from it at most "
            f"(target {args.spread:g}%)")

    # Shift groups: this level's scan flops by clock, and each partition instance whole
    groups = {}
    for inst, master in design.insts.items():
        if SCAN_FLOP.match(master):
            group = tracer.clock_group(inst, "CLK")
            groups[group] = groups.get(group, 0) + 1
        elif master in partition_flops:
            group = tracer.clock_group(inst, "clk")
            groups[group] = groups.get(group, 0) + partition_flops[master]
    total = sum(groups.values())
    shares = {group: 100.0 * count / total for group, count in groups.items()} if total else {}
    text = ", ".join(f"{group} {groups[group]} ({shares[group]:.1f}%)" for group in sorted(groups))
    odd = [group for group in groups if group in ("unclocked", "unknown")]
    if tracer.has_hub:
        verdict("group_share", not odd and shares and max(shares.values()) <= args.share,
                f"{text} of {total} scan flops (target {args.share:g}% at most)")
    else:
        verdict("group_share", total > 0, f"{text}, one group; its share is judged at the top")

    # Crossings between groups in slot order
    if tracer.has_hub:
        slots = {group: slot for slot, group in enumerate(args.slots.split(","))}
        crossing_faults = []
        crossings = 0
        for chain in chains:
            launch = None
            latch = None
            for kind, inst, _, group in chain.stages:
                if kind == "latch":
                    latch = (inst, group)
                    continue
                if launch is not None and group != launch:
                    crossings += 1
                    if group not in slots or launch not in slots:
                        crossing_faults.append(f"chain {chain.index}: {launch} to {group}, a group with no slot")
                    elif slots[group] > slots[launch] and latch is None:
                        crossing_faults.append(f"chain {chain.index}: {launch} to {group} at {inst} has no lockup latch")
                    elif slots[group] > slots[launch] and latch[1] != launch:
                        crossing_faults.append(f"chain {chain.index}: lockup {latch[0]} is on {latch[1]}, not {launch}")
                    elif slots[group] < slots[launch] and latch is not None:
                        crossing_faults.append(f"chain {chain.index}: lockup {latch[0]} where {group} captures earlier")
                elif latch is not None:
                    crossing_faults.append(f"chain {chain.index}: lockup {latch[0]} inside group {group}")
                launch = group
                latch = None
        verdict("lockups", not crossing_faults,
                f"{crossings} crossings between groups, {sum(chain.latches for chain in chains)} lockup latches, "
                f"faults: {crossing_faults[:4]}")

    verdict("unchained", not loose, f"{len(loose)} flops in no chain {loose[:6]}")
    if apart:
        print(f"  apart {len(apart)} flops kept out of the chains by design: {', '.join(apart[:12])}"
              + (" ..." if len(apart) > 12 else ""))

    # Lengths and inversions for the shift bench
    if args.describe:
        with open(args.describe, "w") as out:
            for chain in chains:
                out.write(f"{chain.index} {chain.length} {chain.inverts}\n")

    # Flops next to the scan ports, for the sign-off configuration's offsets
    if args.port_registers:
        with open(args.port_registers, "w") as out:
            for chain in chains:
                if chain.fault or not chain.flops:
                    misses += 1
                    print(f"  miss  port_registers  chain {chain.index} has no first and last flop of its own")
                    continue
                for inst in (chain.flops[0], chain.flops[-1]):
                    out.write(f'  "{inst}",\n')

    print(f"scan_chains: {misses} missed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
