#!/usr/bin/env python3
"""Scan chains of a stitched netlist, traced through its cells and judged against a shift simulation."""

import argparse
import fnmatch
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(R|L|SL)$")
PLAIN_FLOP = re.compile(r"^(DFF|DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
BUFFER = re.compile(r"^(BUFx\w+|HB\dx\w+)_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INVx\w+|CKINVDCx\w+)_ASAP7_75t_(R|L|SL)$")
SEARCH_DEPTH = 16


class TraceError(Exception):
    pass


def port_index(bit):
    match = re.search(r"\[(\d+)\]$", bit)
    return int(match.group(1)) if match else 0


def package_counts(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.search(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", line)
            if match:
                values[match.group(1)] = int(match.group(2))
    return values


def expected_blocks(counts):
    """Interface numbering: quadrants first, then the scheduler, then the top's own chains."""
    owner = {}
    chain = 0
    for quad in range(counts["QUADS"]):
        for index in range(counts["QUAD_CHAINS"]):
            owner[chain] = (f"u_quad{quad}", index)
            chain += 1
    for index in range(counts["SCHED_CHAINS"]):
        owner[chain] = ("u_sched", index)
        chain += 1
    for index in range(counts["TOP_CHAINS"]):
        owner[chain] = (None, None)
        chain += 1
    return owner


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.results = {}

    def trace(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]
        for cell, _ in module.instances.values():
            if cell in self.modules and self.modules[cell].instances and "scan_in" in self.modules[cell].direction:
                self.trace(cell)
        wiring = netlist.Connectivity(module, self.modules)
        chains = {}
        seen = set()
        for start in module.bits("scan_in"):
            chains[start] = self.follow(module, wiring, start, seen)
        scan_flops = {n for n, (cell, _) in module.instances.items() if SCAN_FLOP.match(cell)}
        plain_flops = sorted(n for n, (cell, _) in module.instances.items() if PLAIN_FLOP.match(cell))
        result = {"chains": chains, "off_chain": sorted(scan_flops - seen), "plain_flops": plain_flops,
                  "scan_flops": len(scan_flops)}
        self.results[name] = result
        return result

    def endpoints(self, module, wiring, net, parity):
        found = []
        frontier = [(net, parity)]
        visited = set()
        for _ in range(SEARCH_DEPTH):
            following = []
            for current, current_parity in frontier:
                if current is None or current in visited:
                    continue
                visited.add(current)
                for bit in wiring.ports.get(current, []):
                    if module.direction.get(bit.split("[")[0]) == "output" and bit.startswith("scan_out"):
                        found.append(("port", bit, None, current_parity))
                for inst, pin in wiring.loads.get(current, []):
                    cell = module.instances[inst][0]
                    if SCAN_FLOP.match(cell) and pin == "SI":
                        found.append(("flop", inst, None, current_parity))
                    elif BUFFER.match(cell) and pin == "A":
                        following.append((wiring.net_of(inst, "Y"), current_parity))
                    elif INVERTER.match(cell) and pin == "A":
                        following.append((wiring.net_of(inst, "Y"), current_parity ^ 1))
                    elif cell in self.results and pin.startswith("scan_in"):
                        found.append(("block", inst, pin, current_parity))
            if found or not following:
                return found
            frontier = following
        return found

    def follow(self, module, wiring, start, seen):
        net = wiring.find(start)
        parity = 0
        length = 0
        flops = []
        blocks = []
        while True:
            found = self.endpoints(module, wiring, net, parity)
            if not found:
                raise TraceError(f"{module.name} {start}: the chain ends after {length} flops"
                                 + (f" at {flops[-1]}" if flops else "") + " without reaching a scan output")
            if len(found) > 1:
                names = ", ".join(f"{kind} {name}{' ' + pin if pin else ''}" for kind, name, pin, _ in found[:4])
                raise TraceError(f"{module.name} {start}: the chain forks after {length} flops into {names}")
            kind, name, pin, parity = found[0]
            if kind == "port":
                return {"out": name, "length": length, "parity": parity, "first": flops[0] if flops else None,
                        "last": flops[-1] if flops else None, "flops": len(flops), "blocks": blocks}
            if kind == "flop":
                if name in seen:
                    raise TraceError(f"{module.name} {start}: flop {name} is reached a second time")
                seen.add(name)
                flops.append(name)
                length += 1
                parity ^= 1
                net = wiring.net_of(name, "QN")
                continue
            cell = module.instances[name][0]
            inner = self.results[cell]["chains"].get(pin)
            if inner is None:
                raise TraceError(f"{module.name} {start}: {name} has no traced chain at {pin}")
            blocks.append({"instance": name, "in": pin, "out": inner["out"], "length": inner["length"]})
            length += inner["length"]
            parity ^= inner["parity"]
            out_pin = inner["out"].split("[")[0]
            bits = module.instances[name][1][out_pin]
            names = self.modules[cell].bits(out_pin)
            net = wiring.find(bits[names.index(inner["out"])])


def read_chain_list(path):
    listed = {}
    with open(path) as handle:
        for line in handle:
            fields = line.replace("\\", "").split()
            if len(fields) >= 5:
                listed[fields[0]] = {"out": fields[1], "length": int(fields[2]), "first": fields[3], "last": fields[4]}
            if len(fields) == 7 and fields[5] == "parity":
                listed[fields[0]]["parity"] = int(fields[6])
            elif len(fields) not in (0, 5):
                raise TraceError(f"{path}: unreadable line '{line.strip()}'")
    return listed


def command_trace(arguments):
    problems = []
    for path in arguments.netlist + [arguments.cells, arguments.package]:
        if not os.path.isfile(path):
            problems.append(f"missing input {path}")
    if problems:
        return finish(arguments.out, problems, [])

    modules = netlist.parse([arguments.cells], ports_only=True)
    modules.update(netlist.parse(arguments.netlist))
    if arguments.top not in modules or not modules[arguments.top].instances:
        return finish(arguments.out, [f"no netlist of {arguments.top} in {' '.join(arguments.netlist)}"], [])
    tracer = Tracer(modules)
    try:
        result = tracer.trace(arguments.top)
    except TraceError as error:
        return finish(arguments.out, [str(error)], [])
    lines = []
    chains = result["chains"]

    # every chain ends on its own output, within the length limit
    for start, chain in chains.items():
        if port_index(chain["out"]) != port_index(start):
            problems.append(f"{start} arrives at {chain['out']}")
        if chain["flops"] > arguments.max_length:
            problems.append(f"{start} holds {chain['flops']} flops of its own, over {arguments.max_length}")

    # full scan
    # Spare flops stay off the chains until a fix takes them.
    for name, traced in tracer.results.items():
        spares = [flop for flop in traced["off_chain"] if fnmatch.fnmatchcase(flop, arguments.spares)]
        off_chain = [flop for flop in traced["off_chain"] if flop not in spares]
        if spares:
            lines.append(f"{name}: {len(spares)} spare flops off the chains")
        if off_chain:
            problems.append(f"{name}: {len(off_chain)} scan flops on no chain, e.g. {off_chain[0]}")
        if traced["plain_flops"]:
            problems.append(f"{name}: {len(traced['plain_flops'])} flops without scan, e.g. {traced['plain_flops'][0]}")

    # partition chains by the interface numbering
    blocks_used = any(chain["blocks"] for chain in chains.values())
    if blocks_used:
        owner = expected_blocks(package_counts(arguments.package))
        for start, chain in chains.items():
            instance, index = owner.get(port_index(start), (None, None))
            passed = [(block["instance"], port_index(block["in"]), port_index(block["out"])) for block in chain["blocks"]]
            wanted = [(instance, index, index)] if instance else []
            if passed != wanted:
                problems.append(f"{start} passes {passed or 'no partition'}, the interface numbering gives {wanted or 'none'}")

    # the layout's chain list
    if arguments.chains and not os.path.isfile(arguments.chains):
        problems.append(f"chain list {arguments.chains} is missing")
    elif arguments.chains:
        try:
            listed = read_chain_list(arguments.chains)
        except TraceError as error:
            return finish(arguments.out, problems + [str(error)], lines)
        own = {start: chain for start, chain in chains.items() if not chain["blocks"]}
        if set(listed) != set(own):
            problems.append(f"{arguments.chains} lists {sorted(listed)}, the netlist has own chains {sorted(own)}")
        for start, entry in listed.items():
            chain = own.get(start)
            if chain is None:
                continue
            for key in ("out", "length", "first", "last", "parity"):
                if key in entry and entry[key] != chain[key]:
                    problems.append(f"{start}: {key} {chain[key]} in the netlist, {entry[key]} in {arguments.chains}")
        lines.append(f"chain list {arguments.chains}: {len(listed)} chains compared")
    else:
        lines.append("no chain list from the layout: lengths come from the netlist alone")

    for name, traced in sorted(tracer.results.items()):
        lines.append(f"{name}: {traced['scan_flops']} scan flops, {len(traced['chains'])} chains")
    for start, chain in sorted(chains.items(), key=lambda item: port_index(item[0])):
        through = " ".join(f"{b['instance']}.{b['in']}" for b in chain["blocks"])
        lines.append(f"{start} -> {chain['out']} length {chain['length']} parity {chain['parity']}"
                     + (f" through {through}" if through else ""))

    longest = max((chain["length"] for chain in chains.values()), default=0)
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "chains.json"), "w") as handle:
        json.dump({"top": arguments.top, "width": len(chains), "flush": longest + 16, "chains": chains}, handle, indent=1)
    for name, value in (("width", len(chains)), ("flush", longest + 16)):
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(f"{value}\n")
    return finish(arguments.out, problems, lines, "trace")


def command_compare(arguments):
    problems = []
    lines = []
    with open(os.path.join(arguments.out, "chains.json")) as handle:
        traced = json.load(handle)
    width = traced["width"]
    inputs = []
    outputs = []
    ended = None
    if os.path.isfile(arguments.log):
        with open(arguments.log) as handle:
            for line in handle:
                fields = line.split()
                if len(fields) == 4 and fields[0] == "S":
                    inputs.append(fields[2])
                    outputs.append(fields[3])
                elif line.startswith("SHIFT END"):
                    ended = int(fields[2])
    else:
        problems.append(f"missing simulation log {arguments.log}")
    cycles = 4 * traced["flush"]
    if ended != cycles or len(inputs) != cycles:
        problems.append(f"the shift run gave {len(inputs)} cycles and end mark {ended}, expected {cycles}")
    if any(len(text) != width for text in inputs + outputs):
        problems.append(f"scan bus widths in the log differ from {width}")
    if problems:
        return finish(arguments.out, problems, lines, "compare")

    for start, chain in sorted(traced["chains"].items(), key=lambda item: port_index(item[0])):
        column = width - 1 - port_index(start)
        stream_in = [text[column] for text in inputs]
        stream_out = [text[column] for text in outputs]
        length = chain["length"]
        parity = chain["parity"]
        known = next((t for t, bit in enumerate(stream_out) if bit in "01"), None)
        walk = traced["flush"] + port_index(start) % 16
        arrival = next((t for t in range(walk + 1, cycles) if stream_out[t] != stream_out[t - 1]), None)
        observed = None if arrival is None else arrival - walk
        wrong = [t for t in range(length, cycles) if stream_out[t] not in "01"
                 or int(stream_out[t]) != int(stream_in[t - length]) ^ parity]
        verdict = "ok" if not wrong and known == length else "FAIL"
        lines.append(f"{start} length {length} parity {parity}: first known output at {known}, walking one after "
                     f"{observed} cycles, {len(wrong)} wrong of {cycles - length} compared: {verdict}")
        if verdict != "ok":
            detail = f"first wrong cycle {wrong[0]}" if wrong else f"output known from cycle {known}"
            problems.append(f"{start}: shift does not match length {length} and parity {parity} ({detail})")
    return finish(arguments.out, problems, lines, "compare")


def finish(out, problems, lines, step="trace"):
    os.makedirs(out, exist_ok=True)
    verdict = "FAIL" if problems else "PASS"
    text = "\n".join(lines + [f"problem: {problem}" for problem in problems] + [f"scan {step} {verdict}"]) + "\n"
    with open(os.path.join(out, f"{step}.txt"), "w") as handle:
        handle.write(text)
    sys.stdout.write("\n".join([f"problem: {p}" for p in problems[:20]] + [f"scan {step} {verdict}"]) + "\n")
    return 1 if problems else 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    trace = commands.add_parser("trace")
    trace.add_argument("--top", required=True)
    trace.add_argument("--netlist", nargs="+", required=True)
    trace.add_argument("--cells", required=True)
    trace.add_argument("--package", required=True)
    trace.add_argument("--chains")
    trace.add_argument("--max-length", type=int, default=400)
    trace.add_argument("--spares", default="spare_*")
    trace.add_argument("--out", required=True)
    compare = commands.add_parser("compare")
    compare.add_argument("--out", required=True)
    compare.add_argument("--log", required=True)
    arguments = parser.parse_args()
    return command_trace(arguments) if arguments.command == "trace" else command_compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
