#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys

import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x")
STATE_CELL = re.compile(r"^(DFF|DHL|DLL|SDF)")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^INV")
CHAINS = 8

# bits checked after the longest chain has filled, so that a chain's length and polarity are unambiguous
OVERLAP = 512


class ChainError(Exception):
    pass


class Level:
    def __init__(self, module, modules):
        self.module = module
        self.modules = modules
        self.parent = {}
        for left, right in module.assigns:
            self.join(left, right)

        self.loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    self.loads.setdefault(self.find(bit), []).append((instance, pin, position))

        self.outputs = {}
        if module.directions.get("scan_out") == "output":
            for bit in module.bits("scan_out"):
                self.outputs.setdefault(self.find(bit), []).append(bit)

        self.scan_flops = [i for i in module.instances if SCAN_FLOP.match(i.cell)]
        self.other_state = [i for i in module.instances if STATE_CELL.match(i.cell) and not SCAN_FLOP.match(i.cell)]
        self.children = [i for i in module.instances if i.cell in modules]
        self.chains = {}

    def find(self, bit):
        root = bit
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while bit != root:
            self.parent[bit], bit = root, self.parent.get(bit, bit)
        return root

    def join(self, left, right):
        left = self.find(left)
        right = self.find(right)
        if left != right:
            self.parent[left] = right

    def pin_net(self, instance, pin, position=0):
        bits = instance.pins.get(pin) or []
        return self.find(bits[position]) if position < len(bits) else None

    def port_net(self, instance, port_bit):
        # net on one bit of a child's bus port, such as scan_out[3]
        port = port_bit.split("[")[0]
        names = self.modules[instance.cell].bits(port)
        return self.pin_net(instance, port, names.index(port_bit)) if port_bit in names else None

    def next_stops(self, net):
        # follow buffers and inverters to the next scan input, tile scan pin or output port
        stops = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, inverted = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.outputs.get(net, []):
                stops.append(("port", bit, inverted))
            for instance, pin, position in self.loads.get(net, []):
                if instance.cell in self.modules:
                    child_bit = self.modules[instance.cell].bits(pin)[position]
                    if re.fullmatch(r"scan_in\[\d+\]", child_bit):
                        stops.append(("child", (instance, child_bit), inverted))
                elif SCAN_FLOP.match(instance.cell) and pin == "SI":
                    stops.append(("flop", instance, inverted))
                elif pin == "A" and (BUFFER.match(instance.cell) or INVERTER.match(instance.cell)):
                    output = self.pin_net(instance, "Y")
                    if output is not None:
                        pending.append((output, inverted ^ bool(INVERTER.match(instance.cell))))
        return stops

    def trace(self, start, child_levels):
        if start in self.chains:
            return self.chains[start]
        net = self.find(start)
        length = 0
        inverted = 0
        flops = []
        children = []
        visited = set()
        while True:
            stops = self.next_stops(net)
            where = f"{self.module.name} chain from {start}, after {length} flops"
            if not stops:
                raise ChainError(f"{where}: the chain ends without reaching a scan output")
            if len(stops) > 1:
                names = ", ".join(stop_name(stop) for stop in stops[:4])
                raise ChainError(f"{where}: the chain forks to {names}")
            kind, target, polarity = stops[0]
            inverted ^= polarity
            if kind == "port":
                chain = {"start": start, "end": target, "length": length, "inverted": inverted,
                         "flops": flops, "children": children}
                self.chains[start] = chain
                return chain
            key = id(target[0]) if kind == "child" else id(target)
            if key in visited:
                raise ChainError(f"{where}: the chain loops back to {stop_name(stops[0])}")
            visited.add(key)
            if kind == "flop":
                flops.append(target)
                length += 1
                inverted ^= 1
                net = self.pin_net(target, "QN")
                if net is None:
                    raise ChainError(f"{where}: {target.name} has no QN net")
            else:
                instance, child_bit = target
                child = child_levels[instance.cell].trace(child_bit, child_levels)
                children.append((instance, child))
                length += child["length"]
                inverted ^= child["inverted"]
                net = self.port_net(instance, child["end"])
                if net is None:
                    raise ChainError(f"{where}: {instance.name} pin {child['end']} is not connected")


def stop_name(stop):
    kind, target, _ = stop
    if kind == "port":
        return f"port {target}"
    if kind == "flop":
        return f"{target.name} ({target.cell})"
    return f"{target[0].name}/{target[1]}"


def structure(levels, top):
    if top not in levels:
        raise ChainError(f"module {top} is not in the netlists")
    level = levels[top]
    chains = [level.trace(f"scan_in[{k}]", levels) for k in range(CHAINS)]

    problems = []
    on_chains = [flop for chain in chains for flop in chain["flops"]]
    if len(set(map(id, on_chains))) != len(on_chains):
        problems.append("a scan flop is on two chains")
    missing = len(level.scan_flops) - len(set(map(id, on_chains)))
    if missing:
        problems.append(f"{missing} of {len(level.scan_flops)} scan flops are on no chain")
    if level.other_state:
        cells = ", ".join(f"{i.name} ({i.cell})" for i in level.other_state[:4])
        problems.append(f"{len(level.other_state)} flops or latches without scan, such as {cells}")
    for chain in chains:
        if chain["end"] != chain["start"].replace("scan_in", "scan_out"):
            problems.append(f"the chain from {chain['start']} ends at {chain['end']}")
        visits = [instance.name for instance, _ in chain["children"]]
        for child in level.children:
            if visits.count(child.name) != 1:
                problems.append(f"the chain from {chain['start']} passes {child.name} {visits.count(child.name)} times")
    return chains, problems


def simulate(simulator, folder, cycles):
    os.makedirs(folder, exist_ok=True)
    command = [os.path.abspath(simulator), f"+cycles={cycles}", "+verilator+rand+reset+2"]
    try:
        result = subprocess.run(command, cwd=folder, capture_output=True, text=True, timeout=900)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise ChainError(f"simulator did not run: {error}")
    with open(os.path.join(folder, "simulation.log"), "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode != 0 or f"SCAN SIMULATED {cycles} cycles" not in result.stdout:
        tail = "\n".join((result.stdout + result.stderr).splitlines()[-10:])
        raise ChainError(f"simulator failed with exit code {result.returncode}:\n{tail}")

    # one line per cycle: scan_in and scan_out of the tile, then of the top
    columns = [[] for _ in range(4)]
    with open(os.path.join(folder, "shift.txt")) as trace:
        for number, line in enumerate(trace, 1):
            fields = line.split()
            if len(fields) != 4 or not all(re.fullmatch(r"[0-9a-f]{2}", field) for field in fields):
                raise ChainError(f"shift.txt line {number} is not read: {line.strip()!r}")
            for column, field in zip(columns, fields):
                column.append(int(field, 16))
    if len(columns[0]) != cycles:
        raise ChainError(f"shift.txt has {len(columns[0])} cycles, not {cycles}")
    return columns


def shifted(inputs, outputs, k):
    # smallest delay d and polarity with scan_out(t) = scan_in(t - d) for every t from d on
    cycles = len(inputs)
    into = sum(((value >> k) & 1) << t for t, value in enumerate(inputs))
    out = sum(((value >> k) & 1) << t for t, value in enumerate(outputs))
    for delay in range(cycles - OVERLAP + 1):
        mask = (1 << (cycles - delay)) - 1
        difference = ((out >> delay) ^ into) & mask
        if difference == 0:
            return delay, 0
        if difference == mask:
            return delay, 1
    return None, None


def polarity(inverted):
    if inverted is None:
        return "-"
    return "inverted" if inverted else "true"


def report(top, levels, chains, problems, inputs, outputs):
    level = levels[top]
    flops = sum(len(levels[i.cell].scan_flops) for i in level.children) + len(level.scan_flops)
    print(f"{top}: {CHAINS} chains, {flops} scan flops")
    routes = {tuple(instance.name.lstrip("\\") for instance, _ in chain["children"]) for chain in chains}
    if len(routes) == 1 and chains[0]["children"]:
        route = routes.pop()
        print(f"every chain passes its own flops, then {route[0]} to {route[-1]} ({len(route)} instances)")
    print(f"{'chain':>5} {'own flops':>9} {'netlist length':>14} {'polarity':>9} {'shift length':>12} {'polarity':>9}  result")
    failed = False
    for k, chain in enumerate(chains):
        delay, inverted = shifted(inputs, outputs, k)
        expected = (chain["length"], chain["inverted"])
        verdict = "pass" if (delay, inverted) == expected else "FAIL"
        failed |= verdict != "pass"
        print(f"{k:>5} {len(chain['flops']):>9} {chain['length']:>14} {polarity(chain['inverted']):>9} "
              f"{'none' if delay is None else delay:>12} {polarity(inverted):>9}  {verdict}")
        if verdict != "pass":
            wrong = sum(((outputs[t] >> k) ^ (inputs[t - chain["length"]] >> k) ^ chain["inverted"]) & 1
                        for t in range(chain["length"], len(inputs)))
            print(f"{'':>5} scan_out[{k}] differs from the expected shift in {wrong} of "
                  f"{len(inputs) - chain['length']} cycles")
    for problem in problems:
        print(f"problem: {problem}")
    failed |= bool(problems)
    print(f"SCAN {'FAIL' if failed else 'PASS'} {top}")
    return failed


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain of the tile and the top")
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--simulator", required=True)
    parser.add_argument("--folder", required=True)
    arguments = parser.parse_args()

    try:
        for path in arguments.netlist:
            if not os.path.isfile(path):
                raise ChainError(f"no netlist {path}")
        modules = netlist.read(arguments.netlist)
        levels = {name: Level(module, modules) for name, module in modules.items() if module.instances}
        tile = structure(levels, "sdm_tile")
        top = structure(levels, "sinopia_sdm")
        cycles = max(chain["length"] for chain in tile[0] + top[0]) + OVERLAP
        columns = simulate(arguments.simulator, arguments.folder, cycles)
    except (ChainError, netlist.NetlistError, OSError) as error:
        print(f"SCAN FAIL: {error}")
        return 1

    print(f"shifted {cycles} cycles with scan_en high")
    failed = report("sdm_tile", levels, *tile, columns[0], columns[1])
    failed |= report("sinopia_sdm", levels, *top, columns[2], columns[3])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
