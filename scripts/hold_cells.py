#!/usr/bin/env python3
import argparse
import collections
import csv
import gzip
import re
import sys

CLASSES = (
    ("sram", "SRAM inputs"),
    ("scan", "scan shift paths"),
    ("input", "input ports"),
    ("write_queue", "write-queue slots"),
    ("partition", "partition pins"),
    ("output", "output ports"),
    ("other", "other registers"),
)
CLASS_ORDER = [key for key, _ in CLASSES]
CLASS_LABEL = dict(CLASSES)
KINDS = (("hold", re.compile(r"(hold|sram_delay)\d+$")), ("rebuffer", re.compile(r"rebuffer\d+$")))
GROUP_HEADER = re.compile(r'^\s*(cell|pin|bus|ff|latch|statetable)\s*\(\s*"?([^")]*?)"?\s*[,)]')
DIRECTION = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?\s*;')
FUNCTION = re.compile(r'^\s*function\s*:')


class InputError(Exception):
    pass


class Cell:
    def __init__(self):
        self.directions = {}
        self.functions = set()
        self.sequential = False

    def is_logic(self):
        outputs = {pin for pin, direction in self.directions.items() if direction == "output"}
        return not self.sequential and outputs <= self.functions


def read_liberty(path, cells):
    opener = gzip.open if path.endswith(".gz") else open
    stack = []
    cell = None
    with opener(path, "rt", errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            opens = line.count("{")
            closes = line.count("}")
            if opens:
                match = GROUP_HEADER.match(line)
                kind, name = (match.group(1), match.group(2).strip()) if match else ("", "")
                if kind == "cell" and not stack[1:]:
                    cell = cells.setdefault(name, Cell())
                elif kind in ("ff", "latch", "statetable") and cell is not None:
                    cell.sequential = True
                stack.extend([(kind, name)] * opens)
            elif cell is not None and "clock_gating_integrated_cell" in line:
                cell.sequential = True
            elif cell is not None and FUNCTION.match(line):
                kind, name = stack[-1] if stack else ("", "")
                if kind == "pin":
                    cell.functions.add(name)
            elif cell is not None and "direction" in line:
                match = DIRECTION.match(line)
                if match is None:
                    raise InputError(f"{path}:{number}: unparsed direction")
                kind, name = stack[-1] if stack else ("", "")
                if kind in ("pin", "bus"):
                    cell.directions[name] = match.group(1)
            for _ in range(closes):
                if not stack:
                    raise InputError(f"{path}:{number}: unbalanced braces")
                kind, _name = stack.pop()
                if kind == "cell" and len(stack) == 1:
                    cell = None
    if stack:
        raise InputError(f"{path}: file ends inside a group")


def pin_direction(cell, pin):
    direction = cell.directions.get(pin)
    if direction is None and pin.endswith("]"):
        direction = cell.directions.get(pin[: pin.rfind("[")])
    return direction


def statements(stream, section, count, path):
    tokens = []
    found = 0
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != [section]:
                raise InputError(f"{path}: {section} ends with '{line.strip()}'")
            if found != count:
                raise InputError(f"{path}: {section} declares {count} entries and holds {found}")
            return
        if words[0] == "-" and tokens:
            raise InputError(f"{path}: unterminated {section} entry {tokens[1]}")
        tokens.extend(words)
        if tokens[-1] == ";":
            if tokens[0] != "-":
                raise InputError(f"{path}: unparsed {section} entry '{' '.join(tokens[:6])}'")
            found += 1
            yield tokens
            tokens = []
    raise InputError(f"{path}: file ends inside {section}")


def net_statements(stream, count, path):
    # routing is skipped, since only the connections are read
    connections = None
    routing = False
    found = 0
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END":
            if words[1:2] != ["NETS"] or connections is not None:
                raise InputError(f"{path}: NETS ends with '{line.strip()}'")
            if found != count:
                raise InputError(f"{path}: NETS declares {count} entries and holds {found}")
            return
        if connections is None:
            if words[0] != "-" or len(words) < 2:
                raise InputError(f"{path}: unparsed NETS entry '{line.strip()}'")
            name = words[1]
            connections = []
            routing = False
            words = words[2:]
        if not routing:
            for word in words:
                if word in ("+", ";"):
                    routing = True
                    break
                connections.append(word)
        if words and words[-1] == ";":
            found += 1
            yield name, connections
            connections = None
    raise InputError(f"{path}: file ends inside NETS")


def read_def(path):
    design = None
    components = {}
    pins = {}
    nets = {}
    sections = set()
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN":
                design = words[1]
            elif words[0] in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                section = words[0]
                if not words[1].isdigit():
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                count = int(words[1])
                if section == "COMPONENTS":
                    for tokens in statements(stream, section, count, path):
                        components[tokens[1]] = tokens[2]
                elif section == "PINS":
                    for tokens in statements(stream, section, count, path):
                        pins[tokens[1]] = next((tokens[index + 1] for index, token in enumerate(tokens[:-1])
                                                if token == "DIRECTION"), None)
                else:
                    for name, connections in net_statements(stream, count, path):
                        nets[name] = connections
                sections.add(section)
            elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                sections.add("END DESIGN")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS", "END DESIGN") if name not in sections]
    if design is None or missing:
        raise InputError(f"{path}: missing {', '.join(missing or ['DESIGN'])}")
    return design, components, pins, nets


class Design:
    def __init__(self, path, cells, srams, partitions):
        self.name, self.components, self.pins, nets = read_def(path)
        self.cells = cells
        self.srams = set(srams)
        self.partitions = set(partitions)
        self.drivers = {}
        self.loads = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        for net, words in nets.items():
            self.connect(path, net, words)

    def master_cell(self, instance):
        master = self.components.get(instance)
        if master is None:
            raise InputError(f"{self.name}: net names unknown instance {instance}")
        cell = self.cells.get(master)
        if cell is None:
            raise InputError(f"{self.name}: no Liberty cell for master {master} of {instance}")
        return master, cell

    def is_buffer(self, instance):
        _master, cell = self.master_cell(instance)
        directions = list(cell.directions.values())
        return not cell.sequential and directions.count("input") == 1 and directions.count("output") == 1

    def connect(self, path, net, words):
        if len(words) % 4 or any(words[i] != "(" or words[i + 3] != ")" for i in range(0, len(words), 4)):
            raise InputError(f"{path}: unparsed connections of net {net}")
        for index in range(0, len(words), 4):
            instance, pin = words[index + 1], words[index + 2]
            if instance == "PIN":
                if pin not in self.pins:
                    raise InputError(f"{path}: net {net} names unknown pin {pin}")
                direction = self.pins[pin]
                if direction is None:
                    raise InputError(f"{path}: pin {pin} has no direction")
            else:
                master, cell = self.master_cell(instance)
                direction = pin_direction(cell, pin.replace("\\", ""))
                if direction is None:
                    raise InputError(f"{path}: no direction for pin {pin} of {master}")
            direction = direction.lower()
            if direction == "output" and instance != "PIN" or direction == "input" and instance == "PIN":
                if net in self.drivers:
                    raise InputError(f"{path}: net {net} has two drivers")
                self.drivers[net] = (instance, pin)
                if instance != "PIN":
                    self.outputs[instance].append(net)
            elif direction in ("input", "output"):
                self.loads[net].append((instance, pin))
                if instance != "PIN":
                    self.inputs[instance].append(net)
            else:
                raise InputError(f"{path}: net {net} reaches {direction} pin {instance} {pin}")

    def endpoint(self, instance, pin):
        # register names are kept for the hierarchy listing, and logic gives None
        if instance == "PIN":
            return "output", None
        master, cell = self.master_cell(instance)
        plain_pin = pin.replace("\\", "")
        if master in self.srams:
            return "sram", None
        if master in self.partitions:
            return ("scan" if plain_pin.startswith("scan_in") else "partition"), None
        if cell.sequential:
            if plain_pin == "SI":
                return "scan", None
            if "u_wrq" in instance:
                return "write_queue", None
            return "other", instance
        return None


def hierarchy(instance):
    plain = instance.replace("\\", "")
    return plain.rsplit(".", 1)[0] if "." in plain else None


def start_class(design, root):
    # a chain starts at an input port when the port feeds its first cell directly or through
    # buffers, such as the port buffer
    instance = root
    for _ in range(len(design.components)):
        nets = design.inputs[instance]
        if len(nets) != 1 or nets[0] not in design.drivers:
            return None
        instance, _pin = design.drivers[nets[0]]
        if instance == "PIN":
            return "input"
        if not design.is_buffer(instance):
            return None
    return None


def classify(design, pattern):
    # chains of cells of one kind
    members = {name for name in design.components if pattern.match(name)}
    children = collections.defaultdict(list)
    roots = []
    for name in sorted(members):
        parents = {design.drivers.get(net, (None, None))[0] for net in design.inputs[name]}
        parents &= members
        if len(parents) > 1:
            raise InputError(f"{design.name}: {name} is fed by several cells of its kind")
        if parents:
            children[parents.pop()].append(name)
        else:
            roots.append(name)

    # endpoints below each chain, through buffers and logic
    chains = []
    for root in roots:
        cells = [root]
        for cell in cells:
            cells.extend(children[cell])
        classes = set()
        registers = []
        through_logic = False
        pending = [root]
        seen = {root}
        while pending:
            instance = pending.pop()
            for net in design.outputs[instance]:
                for load, pin in design.loads[net]:
                    found = design.endpoint(load, pin)
                    if found is not None:
                        classes.add(found[0])
                        if found[1] is not None:
                            registers.append(found[1])
                    elif load not in seen:
                        master, cell = design.master_cell(load)
                        if not cell.is_logic():
                            raise InputError(f"{design.name}: chain from {root} reaches {master} {load}, "
                                             "which is neither logic nor a listed SRAM or partition")
                        seen.add(load)
                        pending.append(load)
                        if load not in cells and not design.is_buffer(load):
                            through_logic = True
        start = start_class(design, root)
        if start:
            classes.add(start)
        if not classes - {"input"}:
            raise InputError(f"{design.name}: no endpoint found for chain from {root}")
        chain_class = min(classes, key=CLASS_ORDER.index)
        chains.append({"root": root, "cells": cells, "class": chain_class, "classes": classes,
                       "registers": registers, "through_logic": through_logic})

    counted = sum(len(chain["cells"]) for chain in chains)
    if counted != len(members):
        missing = sorted(members - {cell for chain in chains for cell in chain["cells"]})
        raise InputError(f"{design.name}: {len(missing)} cells in no chain, first {missing[0]}")
    return chains


def summarize(level, chains):
    cells = collections.Counter()
    counts = collections.Counter()
    prefixes = collections.Counter()
    for chain in chains:
        cells[chain["class"]] += len(chain["cells"])
        counts[chain["class"]] += 1
        if chain["class"] == "other":
            prefixes[hierarchy(sorted(chain["registers"])[0]) or level] += len(chain["cells"])
    mixed = [chain for chain in chains if len(chain["classes"]) > 1]
    combinations = collections.Counter()
    combination_cells = collections.Counter()
    for chain in mixed:
        key = tuple(sorted(chain["classes"], key=CLASS_ORDER.index))
        combinations[key] += 1
        combination_cells[key] += len(chain["cells"])
    logic = [chain for chain in chains if chain["through_logic"]]
    return {"cells": cells, "chains": counts, "prefixes": prefixes,
            "combinations": [(key, count, combination_cells[key]) for key, count in combinations.most_common()],
            "mixed_chains": len(mixed), "mixed_cells": sum(len(chain["cells"]) for chain in mixed),
            "logic_chains": len(logic), "logic_cells": sum(len(chain["cells"]) for chain in logic)}


def report(level, results):
    hold, rebuffer = results["hold"], results["rebuffer"]
    lines = [level, f"  {'class':20} {'hold cells':>10} {'chains':>7} {'rebuffer cells':>15} {'chains':>7}"]
    for key in CLASS_ORDER:
        lines.append(f"  {CLASS_LABEL[key]:20} {hold['cells'][key]:>10} {hold['chains'][key]:>7} "
                     f"{rebuffer['cells'][key]:>15} {rebuffer['chains'][key]:>7}")
    lines.append(f"  {'total':20} {sum(hold['cells'].values()):>10} {sum(hold['chains'].values()):>7} "
                 f"{sum(rebuffer['cells'].values()):>15} {sum(rebuffer['chains'].values()):>7}")
    for kind in ("hold", "rebuffer"):
        summary = results[kind]
        lines.append(f"  {kind} chains with endpoints of several classes: {summary['mixed_chains']} "
                     f"({summary['mixed_cells']} cells)")
        if kind == "hold":
            for key, count, cell_count in summary["combinations"]:
                names = " and ".join(CLASS_LABEL[name] for name in key)
                lines.append(f"    {names}: {count} ({cell_count} cells)")
        lines.append(f"  {kind} chains that reach their endpoints through other logic: {summary['logic_chains']} "
                     f"({summary['logic_cells']} cells)")
    if hold["prefixes"]:
        lines.append("  other registers' hold cells by hierarchy:")
        for prefix, count in hold["prefixes"].most_common(5):
            lines.append(f"    {count:>6}  {prefix}")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description="Count repair cells of routed layouts by the endpoints they feed.")
    parser.add_argument("--def", dest="defs", nargs="+", required=True, help="routed layouts")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty files of every master")
    parser.add_argument("--srams", nargs="*", default=[], help="SRAM macro masters")
    parser.add_argument("--partitions", nargs="*", default=[], help="partition block masters")
    parser.add_argument("--csv", help="write the table here")
    args = parser.parse_args()

    try:
        cells = {}
        for path in args.liberty:
            read_liberty(path, cells)
        rows = []
        for path in args.defs:
            design = Design(path, cells, args.srams, args.partitions)
            results = {}
            for kind, pattern in KINDS:
                results[kind] = summarize(design.name, classify(design, pattern))
            if not results["hold"]["cells"]:
                raise InputError(f"{path}: no hold cells")
            print(report(design.name, results))
            for key in CLASS_ORDER + ["total"]:
                row = [design.name, key]
                for kind in ("hold", "rebuffer"):
                    summary = results[kind]
                    if key == "total":
                        row += [sum(summary["cells"].values()), sum(summary["chains"].values())]
                    else:
                        row += [summary["cells"][key], summary["chains"][key]]
                rows.append(row)
    except (InputError, OSError, UnicodeError) as error:
        print(f"hold_cells: {error}", file=sys.stderr)
        return 1

    if args.csv:
        with open(args.csv, "w", newline="") as stream:
            writer = csv.writer(stream)
            writer.writerow(["level", "class", "hold_cells", "hold_chains", "rebuffer_cells", "rebuffer_chains"])
            writer.writerows(rows)
    return 0


if __name__ == "__main__":
    sys.exit(main())
