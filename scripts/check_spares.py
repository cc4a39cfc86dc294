#!/usr/bin/env python3
import argparse
import csv
import fnmatch
import os
import re
import sys

# orientation names of the database against those of DEF
ORIENTS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FW", "MX": "FS", "MXR90": "FE"}
ROTATED = ("W", "E", "FW", "FE")
PLACEMENTS = ("PLACED", "FIXED", "COVER")
NOT_LOGIC = ("TAPCELL", "FILLER", "DECAP")
STANDARD_CELL = re.compile(r"_ASAP7_75t_[A-Z]+$")
TIE = re.compile(r"^TIE(LO|HI)")
GROUP = re.compile(r"^spare_g(\d+)_")
RECORD_HEADER = ["group", "instance", "master", "x", "y", "orient"]
EDIT_WORDS = {"net": 2, "connect": 3, "disconnect": 2, "reroute": 2}
PIN_QUERIES = ("loads", "scan_next")
LIBRARY_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]


class InputError(Exception):
    pass


class Master:
    def __init__(self):
        self.size = None
        self.pins = {}

    def inputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "INPUT" and use not in ("POWER", "GROUND")]

    def outputs(self):
        return [pin for pin, (direction, use) in self.pins.items() if direction == "OUTPUT" and use not in ("POWER", "GROUND")]

    def clocks(self):
        return [pin for pin in self.inputs() if self.pins[pin][1] == "CLOCK"]


def read_plan(common_path, level_path):
    with open(common_path) as stream:
        common = stream.read()
    with open(level_path) as stream:
        level = stream.read()
    match = re.search(r"^set spare_group \{([^}]*)\}", common, re.M)
    if match is None:
        raise InputError(f"{common_path}: no spare_group")
    words = match.group(1).split()
    if not words or len(words) % 2 or not all(word.isdigit() for word in words[1::2]):
        raise InputError(f"{common_path}: unparsed spare_group '{' '.join(words)}'")
    mix = {}
    for master, count in zip(words[0::2], words[1::2]):
        if master in mix:
            raise InputError(f"{common_path}: spare_group names {master} twice")
        mix[master] = int(count)
    settings = {}
    for name, text, path, form in (("spare_pattern", common, common_path, r"(\S+)"),
                                   ("spare_groups", level, level_path, r"(\d+)"),
                                   ("spare_distance", level, level_path, r"(\d+(?:\.\d+)?)")):
        match = re.search(rf"^set {name} {form}\s*$", text, re.M)
        if match is None:
            raise InputError(f"{path}: no {name}")
        settings[name] = match.group(1)
    return mix, settings["spare_pattern"], int(settings["spare_groups"]), float(settings["spare_distance"])


def read_tie_low(common_path):
    with open(common_path) as stream:
        match = re.search(r"^set spare_tie_low (\S+)\s*$", stream.read(), re.M)
    if match is None:
        raise InputError(f"{common_path}: no spare_tie_low")
    return match.group(1)


def read_edits(path, pattern):
    # The pins that a query selects on the left of an edit are loads and scan inputs of the
    # existing logic, which the editor never takes from a spare.
    named = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if EDIT_WORDS.get(words[0]) != len(words):
                raise InputError(f"{path}:{number}: unparsed edit '{line.strip()}'")
            if words[0] not in ("connect", "disconnect"):
                continue
            query = re.match(r"(\w+):", words[1])
            if query is not None and query.group(1) in PIN_QUERIES:
                continue
            instance, slash, pin = words[1].rpartition("/")
            if not slash or not instance or not pin or query is not None:
                raise InputError(f"{path}:{number}: unparsed pin '{words[1]}'")
            if fnmatch.fnmatchcase(instance, pattern):
                named.setdefault(instance, number)
    if not named:
        raise InputError(f"{path}: no spare is connected")
    return named


def read_lef(path, masters):
    master = pin = None
    found = 0
    with open(path, errors="replace") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "MACRO":
                master = masters.setdefault(words[1], Master())
                name = words[1]
                found += 1
            elif master is None:
                continue
            elif keyword == "PIN":
                pin = words[1]
                master.pins[pin] = ["", ""]
            elif keyword == "END" and pin is not None and words[1:] == [pin]:
                pin = None
            elif keyword == "END" and pin is None and words[1:] == [name]:
                if master.size is None:
                    raise InputError(f"{path}:{number}: macro {name} has no SIZE")
                master = None
            elif keyword == "SIZE" and pin is None:
                if len(words) != 5 or words[2] != "BY":
                    raise InputError(f"{path}:{number}: unparsed SIZE")
                master.size = (float(words[1]), float(words[3].rstrip(";")))
            elif keyword in ("DIRECTION", "USE") and pin is not None:
                master.pins[pin][keyword == "USE"] = words[1].rstrip(";")
    if master is not None:
        raise InputError(f"{path}: file ends inside macro {name}")
    if not found:
        raise InputError(f"{path}: no MACRO")


def unescape(name):
    return name.replace("\\", "")


def statements(stream, section, path):
    # one entry may run over several lines up to its semicolon
    tokens = []
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:2] != [section]:
                raise InputError(f"{path}: {section} ends with '{line.strip()}'")
            return
        tokens.extend(words)
        if tokens[-1] == ";":
            if tokens[0] != "-" or len(tokens) < 3:
                raise InputError(f"{path}: unparsed {section} entry '{' '.join(tokens[:6])}'")
            yield tokens
            tokens = []
    raise InputError(f"{path}: file ends inside {section}")


def clauses(tokens, where):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise InputError(f"{where}: unparsed '{token}' before the first '+'")
    return groups


def read_nets(stream, path, design):
    # Connections come before the first '+'. The wiring after it is skipped up to the
    # semicolon, so that the routed nets are read in one pass.
    count = 0
    net = None
    skipping = False
    inside = None
    previous = None
    for line in stream:
        if skipping:
            if ";" not in line:
                continue
            words = line.split()
            words = words[words.index(";") + 1:] if ";" in words else None
            if words is None:
                raise InputError(f"{path}: unparsed end of net {net} '{line.strip()}'")
            skipping = False
            net = None
        else:
            words = line.split()
        for word in words:
            if skipping:
                if word == ";":
                    skipping = False
                    net = None
                elif previous == "USE":
                    design["use"][net] = word
                previous = word
                continue
            if inside is not None:
                if word == ")":
                    if len(inside) < 2:
                        raise InputError(f"{path}: net {net}: unparsed connection '( {' '.join(inside)} )'")
                    if inside[0] == "PIN":
                        design["terms"].setdefault(net, []).append((None, inside[1]))
                    else:
                        if inside[0] == "MUSTJOIN" or inside[0] == "*":
                            raise InputError(f"{path}: net {net}: unparsed connection '( {' '.join(inside)} )'")
                        if (inside[0], inside[1]) in design["net_of"]:
                            raise InputError(f"{path}: {unescape(inside[0])} {inside[1]} is on two nets")
                        design["terms"].setdefault(net, []).append((inside[0], inside[1]))
                        design["net_of"][inside[0], inside[1]] = net
                    inside = None
                else:
                    inside.append(word)
            elif net is None:
                if word == "END":
                    design["nets_found"] = count
                    return
                if word != "-":
                    raise InputError(f"{path}: unparsed NETS entry starting '{word}'")
                net = ""
            elif net == "":
                net = word
                count += 1
                design["terms"].setdefault(net, [])
            elif word == "(":
                inside = []
            elif word == "+":
                skipping = True
            elif word == ";":
                net = None
            else:
                raise InputError(f"{path}: net {net}: unparsed '{word}'")
    raise InputError(f"{path}: file ends inside NETS")


def read_def(path):
    design = {"units": None, "components": {}, "pins": {}, "terms": {}, "net_of": {}, "use": {}, "nets_found": None}
    declared = {}
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "UNITS":
                if words[1:3] != ["DISTANCE", "MICRONS"] or not words[3].isdigit():
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                design["units"] = int(words[3])
            elif keyword in ("COMPONENTS", "PINS", "NETS") and len(words) == 3:
                if not words[1].isdigit():
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                declared[keyword] = int(words[1])
                if keyword == "NETS":
                    read_nets(stream, path, design)
                    continue
                found = 0
                for tokens in statements(stream, keyword, path):
                    found += 1
                    where = f"{path}: {keyword} entry {tokens[1]}"
                    if keyword == "PINS":
                        direction = [clause[1] for clause in clauses(tokens[2:-1], where) if clause[0] == "DIRECTION"]
                        design["pins"][tokens[1]] = direction[0] if direction else ""
                        continue
                    placement = None
                    for clause in clauses(tokens[3:-1], where):
                        if clause[0] in PLACEMENTS:
                            if len(clause) != 6 or clause[1] != "(" or clause[4] != ")":
                                raise InputError(f"{where}: unparsed placement '{' '.join(clause)}'")
                            placement = (clause[0], int(clause[2]), int(clause[3]), clause[5])
                    design["components"][tokens[1]] = (tokens[2], placement)
                if found != declared[keyword]:
                    raise InputError(f"{path}: {keyword} declares {declared[keyword]} entries and holds {found}")
    missing = [name for name in ("COMPONENTS", "PINS", "NETS") if name not in declared]
    if design["units"] is None or missing:
        raise InputError(f"{path}: no {', '.join(missing or ['UNITS'])}")
    if design["nets_found"] != declared["NETS"]:
        raise InputError(f"{path}: NETS declares {declared['NETS']} entries and holds {design['nets_found']}")
    return design


def read_record(path, pattern):
    record = {}
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != RECORD_HEADER:
            raise InputError(f"{path}: header is not '{','.join(RECORD_HEADER)}'")
        for number, row in enumerate(rows, 2):
            if len(row) != 6 or not row[0].isdigit() or not re.fullmatch(r"-?\d+", row[3]) \
                    or not re.fullmatch(r"-?\d+", row[4]) or row[5] not in ORIENTS:
                raise InputError(f"{path}:{number}: unparsed row '{','.join(row)}'")
            group, name, master, x, y, orient = row
            match = GROUP.match(name)
            if not fnmatch.fnmatchcase(name, pattern) or match is None or int(match.group(1)) != int(group):
                raise InputError(f"{path}:{number}: instance {name} is no spare of group {group}")
            if name in record:
                raise InputError(f"{path}:{number}: instance {name} recorded twice")
            record[name] = (master, int(x), int(y), ORIENTS[orient])
    if not record:
        raise InputError(f"{path}: no spare recorded")
    return record


def box(design, masters, name):
    master, placement = design["components"][name]
    width, height = (round(value * design["units"]) for value in masters[master].size)
    if placement[3] in ROTATED:
        width, height = height, width
    return placement[1], placement[2], placement[1] + width, placement[2] + height


def microns(value, units):
    return f"{value / units:.2f}"


def check_count(spares, mix, groups, design):
    faults = []
    found = {}
    by_master = dict.fromkeys(mix, 0)
    for name in spares:
        master = design["components"][name][0]
        match = GROUP.match(unescape(name))
        if match is None:
            faults.append(f"{unescape(name)} names no group")
            continue
        found.setdefault(int(match.group(1)), {}).setdefault(master, []).append(name)
        by_master[master] = by_master.get(master, 0) + 1
    for master, count in by_master.items():
        planned = groups * mix.get(master, 0)
        if count != planned:
            faults.append(f"{master} {count} of {planned}")
    complete = []
    for group in sorted(set(range(groups)) | set(found)):
        cells = found.get(group, {})
        if group >= groups:
            faults.append(f"group {group:02d} beyond the plan's {groups}")
            continue
        if not cells:
            faults.append(f"group {group:02d} missing")
            continue
        short = [f"{master} {len(cells.get(master, []))} of {count}" for master, count in mix.items()
                 if len(cells.get(master, [])) != count]
        extra = [f"{master} {len(names)} of 0" for master, names in cells.items() if master not in mix]
        unplaced = [unescape(name) for names in cells.values() for name in names if design["components"][name][1] is None]
        if short or extra:
            faults.append(f"group {group:02d} holds {', '.join(short + extra)}")
        if unplaced:
            faults.append(f"group {group:02d} has unplaced {', '.join(unplaced)}")
        if not (short or extra or unplaced):
            complete.append(group)
    summary = (f"{len(spares)} spares of {groups * sum(mix.values())} planned ({groups} groups of "
               f"{sum(mix.values())}), {len(complete)} groups complete")
    return summary, faults, {group: [name for names in found[group].values() for name in names] for group in complete}


def driver(design, masters, net):
    drivers = []
    for instance, pin in design["terms"].get(net, []):
        if instance is None:
            if design["pins"].get(pin) == "INPUT":
                drivers.append((None, pin))
            continue
        component = design["components"].get(instance)
        if component is None:
            raise InputError(f"net {net} reaches {unescape(instance)}, which is no component")
        master = masters.get(component[0])
        if master is not None and master.pins.get(pin, ("",))[0] == "OUTPUT":
            drivers.append((instance, pin))
    return drivers


def check_tied(spares, design, masters, spare_set):
    faults = []
    tied = 0
    flops = 0
    for name in spares:
        master = masters[design["components"][name][0]]
        flops += len(master.clocks())
        for pin in master.inputs():
            net = design["net_of"].get((name, pin))
            if net is None:
                faults.append(f"{unescape(name)} {pin} open")
                continue
            drivers = driver(design, masters, net)
            names = ", ".join(unescape(instance) if instance else f"port {term}" for instance, term in drivers) or "nothing"
            if len(drivers) != 1 or drivers[0][0] not in spare_set or not TIE.match(design["components"][drivers[0][0]][0]):
                faults.append(f"{unescape(name)} {pin} on net {unescape(net)} driven by {names}")
            else:
                tied += 1
    return f"{tied} inputs on a tie cell of the spares, flop clocks among them ({flops})", faults


def check_open(spares, design, masters, spare_set):
    faults = []
    outputs = 0
    for name in spares:
        master_name = design["components"][name][0]
        group = GROUP.match(unescape(name))
        for pin in masters[master_name].outputs():
            outputs += 1
            net = design["net_of"].get((name, pin))
            if net is None:
                continue
            others = [(instance, term) for instance, term in design["terms"][net] if (instance, term) != (name, pin)]
            if not TIE.match(master_name):
                if others:
                    faults.append(f"{unescape(name)} {pin} drives net {unescape(net)} with {len(others)} other pins")
                continue
            for instance, term in others:
                if instance is None:
                    faults.append(f"{unescape(name)} {pin} drives port {term}")
                    continue
                other_group = GROUP.match(unescape(instance))
                if instance not in spare_set or other_group is None or group is None \
                        or other_group.group(1) != group.group(1) \
                        or term not in masters[design["components"][instance][0]].inputs():
                    faults.append(f"{unescape(name)} {pin} drives {unescape(instance)} {term}")
    return f"{outputs} outputs, ties load their own group's spare inputs only", faults


def check_used(spares, design, masters, named, tie_low):
    # A spare is found connected when an input has left its group's low tie net, or an
    # output reaches any pin but the inputs of its own group on that net. The high tie
    # drives nothing until it is used.
    faults = []
    groups = {}
    for name in spares:
        match = GROUP.match(unescape(name))
        if match is not None:
            groups.setdefault(int(match.group(1)), []).append(name)
    tie_nets = {}
    for group, names in sorted(groups.items()):
        nets = [design["net_of"].get((name, pin)) for name in names if design["components"][name][0] == tie_low
                for pin in masters[tie_low].outputs()]
        if len(nets) != 1 or nets[0] is None:
            faults.append(f"group {group:02d} has no single net on a {tie_low}")
        else:
            tie_nets[group] = nets[0]

    connected = set()
    for group, names in groups.items():
        tie_net = tie_nets.get(group)
        members = set(names)
        for name in names:
            master = masters[design["components"][name][0]]
            if tie_net is not None and any(design["net_of"].get((name, pin)) != tie_net for pin in master.inputs()):
                connected.add(unescape(name))
            for pin in master.outputs():
                net = design["net_of"].get((name, pin))
                if net is None:
                    continue
                for instance, term in design["terms"][net]:
                    if (instance, term) == (name, pin):
                        continue
                    if net == tie_net and instance in members and term in masters[design["components"][instance][0]].inputs():
                        continue
                    connected.add(unescape(name))

    present = {unescape(name) for name in spares}
    for name in sorted(named):
        if name not in present:
            faults.append(f"{name} named in the edits, no spare of the layout")
        elif name not in connected:
            faults.append(f"{name} named in the edits, not connected")
    for name in sorted(connected - set(named)):
        faults.append(f"{name} connected, not named in the edits")
    by_group = {}
    for name in named:
        match = GROUP.match(name)
        key = f"group {match.group(1)}" if match else "no group"
        by_group[key] = by_group.get(key, 0) + 1
    shares = ", ".join(f"{key} {count}" for key, count in sorted(by_group.items()))
    return f"{len(named)} spares named in the edits ({shares}), {len(connected)} found connected", faults


def check_kept(spares, design, record):
    faults = []
    kept = 0
    units = design["units"]
    for name, (master, x, y, orient) in record.items():
        component = design["components"].get(name)
        if component is None:
            faults.append(f"{name} removed")
            continue
        changed = []
        if component[0] != master:
            changed.append(f"{name} resized from {master} to {component[0]}")
        placement = component[1]
        if placement is None:
            changed.append(f"{name} unplaced")
        else:
            status, new_x, new_y, new_orient = placement
            if (new_x, new_y, new_orient) != (x, y, orient):
                changed.append(f"{name} moved from {microns(x, units)} {microns(y, units)} {orient} "
                               f"to {microns(new_x, units)} {microns(new_y, units)} {new_orient}")
            if status != "FIXED":
                changed.append(f"{name} is {status}, not FIXED")
        faults += changed
        kept += not changed
    for name in spares:
        if unescape(name) not in record:
            faults.append(f"{unescape(name)} added")
    return f"{kept} of {len(record)} recorded spares kept", faults


def check_distance(design, masters, complete, spare_set, bound):
    units = design["units"]
    centres = []
    for group, names in sorted(complete.items()):
        boxes = [box(design, masters, name) for name in names]
        centres.append((group, (min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                        (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2))
    if not centres:
        return "no complete group", ["no complete group to measure from"]
    worst = (-1, None, None)
    cells = 0
    beyond = 0
    for name, (master_name, placement) in design["components"].items():
        if name in spare_set or master_name.startswith(NOT_LOGIC):
            continue
        if master_name not in masters:
            if STANDARD_CELL.search(master_name):
                raise InputError(f"no LEF for {master_name} of {unescape(name)}")
            continue
        if placement is None:
            raise InputError(f"{unescape(name)} is unplaced")
        x0, y0, x1, y1 = box(design, masters, name)
        x, y = (x0 + x1) / 2, (y0 + y1) / 2
        distance, group = min((abs(x - centre_x) + abs(y - centre_y), group) for group, centre_x, centre_y in centres)
        if distance > worst[0]:
            worst = (distance, name, group)
        cells += 1
        beyond += distance > bound * units
    if not cells:
        return "no logic cell", ["no logic cell to measure"]
    distance, name, group = worst
    text = (f"largest {distance / units:.1f} um of {bound:g} um, {unescape(name)} to group {group:02d}, "
            f"{beyond} of {cells} logic cells beyond, {len(centres)} groups")
    faults = [f"{unescape(name)} {distance / units:.1f} um from group {group:02d}"] if distance > bound * units else []
    return text, faults


def main():
    parser = argparse.ArgumentParser(description="Check the spare cell groups of one routed level against the plan.")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--record", required=True)
    parser.add_argument("--settings", default="flow/settings")
    parser.add_argument("--lef", nargs="+")
    parser.add_argument("--edits", help="metal change whose spares count as used")
    args = parser.parse_args()
    lefs = args.lef or [os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef", name)
                        for name in LIBRARY_LEFS]

    lines = []
    verdict = "PASS"
    try:
        mix, pattern, groups, bound = read_plan(os.path.join(args.settings, "common.tcl"),
                                                os.path.join(args.settings, f"{args.level}.tcl"))
        masters = {}
        for path in lefs:
            read_lef(path, masters)
        unknown = [master for master in mix if master not in masters]
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown)}")
        design = read_def(args.def_path)
        record = read_record(args.record, pattern)
        spares = [name for name in design["components"] if fnmatch.fnmatchcase(unescape(name), pattern)]
        if not spares:
            raise InputError(f"{args.def_path}: no component matches {pattern}")
        spare_set = set(spares)
        unknown = sorted({design["components"][name][0] for name in spares} - set(masters))
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown)}")

        summary, faults, complete = check_count(spares, mix, groups, design)
        results = [("count", summary, faults)]
        unused = spares

        # the spares of a metal change are used, and the rest of each group is held as before
        if args.edits:
            named = read_edits(args.edits, pattern)
            tie_low = read_tie_low(os.path.join(args.settings, "common.tcl"))
            if tie_low not in masters:
                raise InputError(f"no LEF for {tie_low}")
            results.append(("used",) + check_used(spares, design, masters, named, tie_low))
            unused = [name for name in spares if unescape(name) not in named]
            complete = {group: [name for name in names if unescape(name) not in named] for group, names in complete.items()}
            complete = {group: names for group, names in complete.items() if names}

        for item, check in (("tied", check_tied), ("open", check_open)):
            summary, faults = check(unused, design, masters, spare_set)
            if args.edits:
                summary += f", {len(unused)} unused spares"
            results.append((item, summary, faults))
        results.append(("kept",) + check_kept(spares, design, record))
        results.append(("distance",) + check_distance(design, masters, complete, spare_set, bound))
        for item, summary, faults in results:
            lines.append(f"{item}: {summary} {'FAIL' if faults else 'PASS'}")
            lines += [f"  {item}: {fault}" for fault in faults]
            if faults:
                verdict = "FAIL"
    except (InputError, OSError, UnicodeError, ValueError, KeyError) as error:
        lines.append(f"error: {error}")
        verdict = "FAIL"

    title = f"{args.level}: {args.def_path} against {args.record}"
    if args.edits:
        title += f" with the spares of {args.edits}"
    print("\n".join([title] + lines + [verdict]))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
