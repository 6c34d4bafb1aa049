#!/usr/bin/env python3
import argparse
import re
import sys

from netlist import OUTPUT_PIN, NetlistError, cell_kind, read_verilog

LIMIT = 7
CHANNELS = 4
PARTIAL = re.compile(r"u_correlator\.g_engine\[\d+\]\.u_engine\.partial\b")
PSUM = "psum_data"
LAG_MEMORY = ("fakeregfile_128x64", "wdata_in")


class Graph:
    def __init__(self, module, ends):
        self.module = module
        self.ends = ends
        self.kinds = []
        self.outputs = {}
        self.sinks = {}
        self.memo = {}
        self.active = set()
        self.starts = set()

        for index, (cell, name, pins) in enumerate(module.instances):
            try:
                kind = cell_kind(cell)
            except NetlistError as error:
                raise NetlistError(f"{module.name}: {error} at {name}")
            self.kinds.append(kind)
            for pin, nets in pins.items():
                if kind != "block" and OUTPUT_PIN.match(pin):
                    self.outputs.setdefault(index, []).extend((pin, net) for net in nets if net)
                    continue
                for position, net in enumerate(nets):
                    if net:
                        self.sinks.setdefault(net, []).append((index, pin, len(nets) - 1 - position))

        for target, source in module.assigns:
            if target and source:
                self.sinks.setdefault(source, []).append((None, target, 0))

    def name(self, node):
        return self.module.instances[node[0]][1]

    def register_outputs(self, node):
        index, suffix = node
        return [net for pin, net in self.outputs.get(index, ()) if pin in (f"Q{suffix}", f"QN{suffix}")]

    def cone(self, nets):
        registers = set()
        ends = set()
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            if net in self.ends:
                ends.add(self.ends[net])
            for index, pin, bit in self.sinks.get(net, ()):
                if index is None:
                    stack.append(pin)
                    continue
                kind = self.kinds[index]
                if kind == "logic":
                    stack.extend(net for _, net in self.outputs.get(index, ()))
                elif kind == "register":
                    data = re.fullmatch(r"D(\d*)", pin)
                    if data:
                        registers.add((index, data.group(1)))
                elif kind == "block":
                    cell, name, _ = self.module.instances[index]
                    if (cell, pin) == LAG_MEMORY:
                        ends.add((name, bit))
        return registers, ends

    def reach(self, nets):
        registers, ends = self.cone(nets)
        result = {end: (0, 0) for end in ends}

        # a path back into a partial-sum register is accumulation, not a way out of the lane
        for following in registers - self.starts:
            for end, (low, high) in self.stages(following).items():
                old_low, old_high = result.get(end, (low + 1, high + 1))
                result[end] = (min(old_low, low + 1), max(old_high, high + 1))
        return result

    def stages(self, node):
        if node in self.memo:
            return self.memo[node]
        if node in self.active:
            raise NetlistError(f"{self.module.name}: register loop through {self.name(node)}")
        self.active.add(node)
        result = self.reach(self.register_outputs(node))
        self.active.discard(node)
        self.memo[node] = result
        return result


def load(path, top):
    modules = read_verilog(path)
    if top not in modules:
        raise NetlistError(f"{path}: no module {top}")
    return modules[top]


def extend(table, key, low, high):
    old_low, old_high = table.get(key, (low, high))
    table[key] = (min(old_low, low), max(old_high, high))


def partition_stages(path):
    module = load(path, "acs_channel")
    width = len(module.bits(PSUM))
    ends = {f"{PSUM}[{bit}]": bit for bit in range(width)}
    if module.ports.get(PSUM) != "output" or set(module.bits(PSUM)) != set(ends):
        raise NetlistError(f"{path}: no output port {PSUM}[{width - 1}:0]")
    graph = Graph(module, ends)

    starts = [(index, "") for index, (cell, name, _) in enumerate(module.instances)
              if PARTIAL.search(name) and graph.kinds[index] == "register"]
    graph.starts = set(starts)
    if not starts:
        raise NetlistError(f"{path}: no partial-sum registers")

    per_bit = {}
    missing = []
    for node in starts:
        reached = graph.stages(node)
        if not reached:
            missing.append(f"{graph.name(node)} to {PSUM}")
        for bit, (low, high) in reached.items():
            extend(per_bit, bit, low, high)
    missing += [f"{PSUM}[{bit}] from any partial-sum register" for bit in range(width) if bit not in per_bit]
    return len(starts), per_bit, missing


def top_stages(path):
    module = load(path, "breezeway_acs")
    graph = Graph(module, {})
    channels = {name: pins for cell, name, pins in module.instances if cell == "acs_channel"}

    per_bit = {}
    missing = []
    for channel in range(CHANNELS):
        name = f"u_channel{channel}"
        nets = channels.get(name, {}).get(PSUM)
        if not nets:
            missing.append(f"{name}.{PSUM}")
            continue
        for position, net in enumerate(nets):
            bit = len(nets) - 1 - position
            reached = graph.reach([net]) if net else {}
            if not reached:
                missing.append(f"{name}.{PSUM}[{bit}] to the lag-memory write data")
            for low, high in reached.values():
                extend(per_bit, (channel, bit), low, high)
    return per_bit, missing


def span(values):
    return min(low for low, _ in values), max(high for _, high in values)


def main():
    parser = argparse.ArgumentParser(description="partial-sum latency in register stages")
    parser.add_argument("partition", nargs="?", default="build/flow/acs_channel/synth.v")
    parser.add_argument("top", nargs="?", default="build/flow/breezeway_acs/synth.v")
    arguments = parser.parse_args()
    sys.setrecursionlimit(20000)

    try:
        start_count, partition, missing = partition_stages(arguments.partition)
        top, top_missing = top_stages(arguments.top)
    except NetlistError as error:
        print(f"check_latency: error: {error}")
        return 2
    missing += top_missing

    low, high = span(partition.values()) if partition else (0, 0)
    print(f"acs_channel: {start_count} partial-sum register bits reach {PSUM} through {low} to {high} registers")
    for channel in range(CHANNELS):
        values = [stages for (index, _), stages in top.items() if index == channel]
        if values:
            low, high = span(values)
            print(f"breezeway_acs: u_channel{channel}.{PSUM} reaches the lag-memory write data through {low} to {high} registers")

    # the lag memory registers its write data, which is the last stage
    totals = [(partition[bit][0] + low + 1, partition[bit][1] + high + 1)
              for (channel, bit), (low, high) in top.items() if bit in partition]
    for name in missing[:20]:
        print(f"missing path: {name}")
    if len(missing) > 20:
        print(f"missing path: {len(missing) - 20} more")
    if not totals:
        print("latency: no complete path")
        return 1

    low, high = span(totals)
    verdict = "pass" if high <= LIMIT and not missing else "fail"
    print(f"latency: {low} to {high} core cycles including the lag-memory write, limit {LIMIT}: {verdict}")
    return 0 if verdict == "pass" else 1


if __name__ == "__main__":
    sys.exit(main())
