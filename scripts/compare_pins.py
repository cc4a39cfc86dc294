#!/usr/bin/env python3
import argparse
import decimal
import os
import sys

PLACEMENTS = ("PLACED", "FIXED", "COVER")
SHAPES = ("LAYER", "POLYGON", "VIA")


class InputError(Exception):
    pass


def number(text, where):
    # numbers are kept as text without trailing zeros, so that 0.50 and 0.5 compare equal
    try:
        return format(decimal.Decimal(text).normalize(), "f")
    except decimal.InvalidOperation:
        raise InputError(f"{where}: '{text}' is not a number") from None


def lef_statements(path):
    # block lines (PIN name, PORT, END) carry no semicolon, and other statements may run
    # over several lines up to theirs
    with open(path, errors="replace") as stream:
        words = []
        start = 0
        for line_number, line in enumerate(stream, 1):
            line_words = line.split("#", 1)[0].split()
            if not line_words:
                continue
            if line_words[-1].endswith(";") and line_words[-1] != ";":
                line_words[-1:] = [line_words[-1][:-1], ";"]
            if not words:
                start = line_number
                if line_words[0] in ("END", "PIN", "MACRO", "PORT", "OBS", "UNITS"):
                    yield start, line_words
                    continue
            words.extend(line_words)
            if words[-1] == ";":
                yield start, words
                words = []
        if words:
            raise InputError(f"{path}:{start}: file ends inside '{' '.join(words[:4])}'")


def read_lef(path):
    macros = {}
    macro = pin = port = layer = None
    depth = []
    for line, words in lef_statements(path):
        where = f"{path}:{line}"
        keyword = words[0]
        if keyword == "END":
            if not depth:
                if words[1:] == ["LIBRARY"]:
                    return macros
                raise InputError(f"{where}: unexpected END")
            kind, name = depth.pop()
            if words[1:] != ([name] if name else []):
                raise InputError(f"{where}: '{' '.join(words)}' closes {kind} {name}")
            if kind == "PORT":
                pin["ports"].append((tuple(sorted(port)),))
                port = layer = None
            elif kind == "PIN":
                pin["ports"].sort()
                pin = None
            elif kind == "MACRO":
                macro = None
            continue
        if keyword == "UNITS" and not depth:
            depth.append(("UNITS", "UNITS"))
        elif keyword == "MACRO" and not depth:
            if words[1] in macros:
                raise InputError(f"{where}: macro {words[1]} given twice")
            macro = {"attributes": {}, "pins": {}}
            macros[words[1]] = macro
            depth.append(("MACRO", words[1]))
        elif keyword == "PIN" and depth and depth[-1][0] == "MACRO":
            if words[1] in macro["pins"]:
                raise InputError(f"{where}: pin {words[1]} given twice")
            pin = {"attributes": {}, "ports": []}
            macro["pins"][words[1]] = pin
            depth.append(("PIN", words[1]))
        elif keyword == "PORT" and depth and depth[-1][0] == "PIN":
            port = []
            depth.append(("PORT", ""))
        elif keyword == "OBS" and depth and depth[-1][0] == "MACRO":
            depth.append(("OBS", ""))
        elif depth and depth[-1][0] == "PORT":
            if keyword == "LAYER":
                layer = " ".join(words[1:-1])
            elif keyword in ("RECT", "POLYGON", "VIA"):
                if layer is None and keyword != "VIA":
                    raise InputError(f"{where}: {keyword} before any LAYER")
                values = words[1:-1]
                mask = ()
                if values[:1] == ["MASK"]:
                    mask, values = tuple(values[:2]), values[2:]
                if keyword == "VIA":
                    via, values = values[-1], values[:-1]
                    mask += (via,)
                if keyword == "RECT" and len(values) != 4 or keyword == "POLYGON" and (len(values) < 6 or len(values) % 2):
                    raise InputError(f"{where}: unparsed {keyword}")
                port.append((layer or "", keyword) + mask + tuple(number(value, where) for value in values))
            elif keyword != "CLASS":
                raise InputError(f"{where}: unparsed port statement {keyword}")
        elif depth and depth[-1][0] == "PIN":
            pin["attributes"][keyword] = pin["attributes"].get(keyword, ()) + tuple(words[1:-1])
        elif depth and depth[-1][0] == "MACRO":
            values = tuple(words[1:-1])
            if keyword in ("SIZE", "ORIGIN"):
                values = tuple(number(value, where) if value != "BY" else value for value in values)
            macro["attributes"][keyword] = values
        elif depth and depth[-1][0] in ("OBS", "UNITS"):
            pass
        elif not depth and keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            pass
        else:
            raise InputError(f"{where}: unparsed statement '{' '.join(words[:4])}'")
    raise InputError(f"{path}: no END LIBRARY")


def def_statements(stream, section, count, path):
    tokens = []
    found = 0
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "END" and not tokens:
            if words[1:2] != [section]:
                raise InputError(f"{path}: {section} ends with '{line.strip()}'")
            if found != count:
                raise InputError(f"{path}: {section} declares {count} entries and holds {found}")
            return
        if words[0] == "-" and tokens:
            raise InputError(f"{path}: unterminated {section} entry {tokens[1]}")
        tokens.extend(words)
        if tokens[-1] == ";":
            if tokens[0] != "-" or len(tokens) < 3:
                raise InputError(f"{path}: unparsed {section} entry '{' '.join(tokens[:6])}'")
            found += 1
            yield tokens
            tokens = []
    raise InputError(f"{path}: file ends inside {section}")


def clauses(tokens):
    groups = []
    for token in tokens:
        if token == "+":
            groups.append([])
        elif groups:
            groups[-1].append(token)
        else:
            raise InputError(f"unparsed '{token}' before the first '+'")
    return [group for group in groups if group]


def location(clause, where):
    # the status (PLACED, FIXED, COVER) is left out, so only the point and orientation count
    if len(clause) != 6 or clause[1] != "(" or clause[4] != ")":
        raise InputError(f"{where}: unparsed placement '{' '.join(clause)}'")
    return ("at", clause[2], clause[3], clause[5])


def read_def_pin(tokens, where):
    attributes = {}
    ports = []
    port = None
    for clause in clauses(tokens[2:-1]):
        keyword = clause[0]
        if keyword == "PORT":
            port = {"shapes": [], "placement": ()}
            ports.append(port)
        elif keyword in SHAPES or keyword in PLACEMENTS:
            if port is None:
                port = {"shapes": [], "placement": ()}
                ports.append(port)
            if keyword in SHAPES:
                port["shapes"].append(tuple(clause))
            else:
                port["placement"] = location(clause, where)
        else:
            attributes[keyword] = attributes.get(keyword, ()) + tuple(clause[1:])
    if not ports:
        raise InputError(f"{where}: no shape")
    return {"attributes": attributes,
            "ports": sorted((tuple(sorted(port["shapes"])),) + port["placement"] for port in ports)}


def read_def(path):
    design = None
    header = {}
    pins = {}
    components = {}
    sections = set()
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if not words:
                continue
            keyword = words[0]
            if keyword == "DESIGN":
                design = words[1]
            elif keyword in ("UNITS", "DIEAREA"):
                if words[-1] != ";":
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                header[keyword] = tuple(words[1:-1])
            elif keyword in ("PINS", "COMPONENTS") and len(words) == 3:
                if not words[1].isdigit():
                    raise InputError(f"{path}: unparsed '{line.strip()}'")
                for tokens in def_statements(stream, keyword, int(words[1]), path):
                    where = f"{path}: {keyword} entry {tokens[1]}"
                    if keyword == "PINS":
                        if tokens[1] in pins:
                            raise InputError(f"{where}: listed twice")
                        pins[tokens[1]] = read_def_pin(tokens, where)
                    else:
                        placements = [clause for clause in clauses(tokens[3:-1]) if clause[0] in PLACEMENTS]
                        components[tokens[1]] = (tokens[2],) + (location(placements[0], where) if placements else ())
                sections.add(keyword)
            elif keyword == "END" and words[1:2] == ["DESIGN"]:
                sections.add("END DESIGN")
    missing = [name for name in ("UNITS", "DIEAREA") if name not in header]
    missing += [name for name in ("COMPONENTS", "PINS", "END DESIGN") if name not in sections]
    if design is None or missing:
        raise InputError(f"{path}: missing {', '.join(missing or ['DESIGN'])}")
    return design, header, pins, components


def text(values):
    return " ".join(str(value) for value in values)


def shape_items(ports):
    return [" ".join([text(shape)] + ([text(port[1:])] if port[1:] else [])) for port in ports for shape in port[0]]


def listed(items):
    shown = items[:3] + ([f"{len(items) - 3} more"] if len(items) > 3 else [])
    return ", ".join(shown) or "nothing"


def pin_differences(level, base, final):
    found = {"moved": 0, "changed": 0, "removed": 0, "added": 0}
    lines = []
    for name in sorted(base.keys() - final.keys()):
        found["removed"] += 1
        lines.append(f"{level}: pin {name} removed")
    for name in sorted(final.keys() - base.keys()):
        found["added"] += 1
        lines.append(f"{level}: pin {name} added")
    for name in sorted(base.keys() & final.keys()):
        old, new = base[name], final[name]
        if old["ports"] != new["ports"]:
            found["moved"] += 1
            old_items, new_items = shape_items(old["ports"]), shape_items(new["ports"])
            gone = [item for item in old_items if item not in new_items]
            came = [item for item in new_items if item not in old_items]
            lines.append(f"{level}: pin {name} moved from {listed(gone)} to {listed(came)}")
        for key in sorted(old["attributes"].keys() | new["attributes"].keys()):
            if old["attributes"].get(key) != new["attributes"].get(key):
                found["changed"] += 1
                lines.append(f"{level}: pin {name} {key} {text(old['attributes'].get(key, ('none',)))} "
                             f"changed to {text(new['attributes'].get(key, ('none',)))}")
    return found, lines


def attribute_differences(level, what, base, final):
    lines = []
    for key in sorted(base.keys() | final.keys()):
        if base.get(key) != final.get(key):
            lines.append(f"{level}: {what} {key} {text(base.get(key, ('none',)))} "
                         f"changed to {text(final.get(key, ('none',)))}")
    return lines


def summary(level, source, base, final, found, extra, sides):
    return (f"{level} ({source}): {len(base)} pins in {sides[0]}, {len(final)} in {sides[1]}, {found['moved']} moved, "
            f"{found['changed']} changed, {found['removed']} removed, {found['added']} added, {extra}")


def compare_lef(base, final, base_source, final_source, sides, level=None):
    counts, lines = [], []
    for name in sorted(base.keys() - final.keys()):
        lines.append(f"{level or name}: macro {name} missing from {final_source}")
    for name in sorted(final.keys() - base.keys()):
        lines.append(f"{level or name}: macro {name} missing from {base_source}")
    for name in sorted(base.keys() & final.keys()):
        label = level or name
        found, differences = pin_differences(label, base[name]["pins"], final[name]["pins"])
        outline = attribute_differences(label, "macro", base[name]["attributes"], final[name]["attributes"])
        counts.append(summary(label, "LEF", base[name]["pins"], final[name]["pins"], found,
                              "outline kept" if not outline else "outline changed", sides))
        lines += outline + differences
    return counts, lines


def compare_def(base, final, final_source, blocks, sides, level=None):
    base_design, base_header, base_pins, base_components = base
    final_design, final_header, final_pins, final_components = final
    level = level or base_design
    lines = []
    if final_design != base_design:
        lines.append(f"{level}: design named {final_design} in {final_source}")
    lines += attribute_differences(level, "design", base_header, final_header)
    found, differences = pin_differences(level, base_pins, final_pins)
    base_blocks = {name: entry for name, entry in base_components.items() if entry[0] in blocks}
    final_blocks = {name: entry for name, entry in final_components.items() if entry[0] in blocks}
    placed = attribute_differences(level, "block", base_blocks, final_blocks)
    kept = sum(final_blocks.get(name) == entry for name, entry in base_blocks.items())
    die = "die area kept" if base_header.get("DIEAREA") == final_header.get("DIEAREA") else "die area changed"
    extra = f"{die}, {kept} of {len(base_blocks)} blocks kept"
    return [summary(level, "DEF", base_pins, final_pins, found, extra, sides)], lines + placed + differences


def read_view(kind, path):
    if kind == "def":
        return read_def(path)
    macros = read_lef(path)
    if not macros:
        raise InputError(f"{path}: no MACRO")
    return macros


# listing of the pins, one fact a line
# A level is one macro of a LEF or the design of a DEF, under a name of its own, so that two
# revisions of one block can stand in one listing. Words never hold spaces, so a line splits
# back into exactly the values that were read from the views.
def listing_records(level, kind, view, blocks):
    if kind == "lef":
        if len(view) != 1:
            raise InputError(f"level {level}: {len(view)} macros in one LEF, a listing level takes one")
        [(name, macro)] = view.items()
        pins = macro["pins"]
        records = [(level, "macro", key) + values for key, values in sorted(macro["attributes"].items())]
    else:
        name, header, pins, components = view
        records = [(level, "design", key) + values for key, values in sorted(header.items())]
        records += [(level, "block", instance) + entry for instance, entry in sorted(components.items())
                    if entry[0] in blocks]
    records.insert(0, (level, kind, name, "pins", str(len(pins))))

    for pin_name, pin in sorted(pins.items()):
        pin_records = [(level, "pin", pin_name, key) + values for key, values in sorted(pin["attributes"].items())]
        for index, port in enumerate(pin["ports"]):
            port_name = (level, "pin", pin_name, "port", str(index))
            pin_records += [port_name + ("shape",) + shape for shape in port[0]]
            if port[1:]:
                pin_records.append(port_name + port[1:])
            if not port[0] and not port[1:]:
                pin_records.append(port_name)
        records += pin_records or [(level, "pin", pin_name)]
    return records


def write_listing(path, title, views):
    blocks = {name for kind, level, view in views if kind == "lef" for name in view}
    lines = [f"# {title}"]
    for kind, level, view in views:
        lines.append("")
        for record in listing_records(level, kind, view, blocks):
            for word in record:
                if not word or word != "".join(word.split()):
                    raise InputError(f"level {level}: '{word}' in '{' '.join(record[:4])}' is not one word")
            lines.append(" ".join(record))
    with open(path + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(path + ".new", path)


def read_listing(path):
    levels = {}
    with open(path) as stream:
        for line_number, line in enumerate(stream, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{line_number}"
            if len(words) < 3:
                raise InputError(f"{where}: unparsed line '{line.strip()}'")
            level, record = words[0], words[1:]
            if record[:1] in (["lef"], ["def"]):
                if level in levels:
                    raise InputError(f"{where}: level {level} given twice")
                if len(record) != 4 or record[2] != "pins" or not record[3].isdigit():
                    raise InputError(f"{where}: unparsed level line")
                levels[level] = {"kind": record[0], "name": record[1], "count": int(record[3]),
                                 "attributes": {}, "blocks": {}, "pins": {}}
                continue
            if level not in levels:
                raise InputError(f"{where}: level {level} before its level line")
            entry = levels[level]
            if record[0] == ("macro" if entry["kind"] == "lef" else "design") and len(record) > 1:
                table, key, values = entry["attributes"], record[1], tuple(record[2:])
            elif record[0] == "block" and entry["kind"] == "def" and len(record) > 2:
                table, key, values = entry["blocks"], record[1], tuple(record[2:])
            elif record[0] == "pin" and len(record) > 1:
                pin = entry["pins"].setdefault(record[1], {"attributes": {}, "ports": {}})
                if record[2:3] != ["port"]:
                    if len(record) > 2:
                        table, key, values = pin["attributes"], record[2], tuple(record[3:])
                    else:
                        continue
                elif len(record) > 3 and record[3].isdigit():
                    port = pin["ports"].setdefault(int(record[3]), {"shapes": [], "placement": ()})
                    if record[4:5] == ["shape"] and len(record) > 5:
                        port["shapes"].append(tuple(record[5:]))
                    elif record[4:5] == ["at"] and len(record) == 8 and not port["placement"]:
                        port["placement"] = tuple(record[4:])
                    elif len(record) != 4:
                        raise InputError(f"{where}: unparsed port line")
                    continue
                else:
                    raise InputError(f"{where}: unparsed port line")
            else:
                raise InputError(f"{where}: unparsed line '{' '.join(words[:4])}'")
            if key in table:
                raise InputError(f"{where}: {key} given twice")
            table[key] = values

    views = {}
    for level, entry in levels.items():
        if len(entry["pins"]) != entry["count"]:
            raise InputError(f"{path}: level {level} declares {entry['count']} pins and holds {len(entry['pins'])}")
        pins = {}
        for name, pin in entry["pins"].items():
            ports = [(tuple(sorted(port["shapes"])),) + port["placement"] for port in pin["ports"].values()]
            pins[name] = {"attributes": pin["attributes"], "ports": sorted(ports)}
        if entry["kind"] == "lef":
            views[level] = ("lef", {entry["name"]: {"attributes": entry["attributes"], "pins": pins}})
        else:
            views[level] = ("def", (entry["name"], entry["attributes"], pins, entry["blocks"]))
    if not views:
        raise InputError(f"{path}: no level")
    return views


def compare_listing(path, pairs):
    listing = read_listing(path)
    sides = ("listing", "views")
    counts, lines = [], []
    given = [level for kind, level, view_path in pairs]
    for level in sorted({level for level in given if given.count(level) > 1}):
        lines.append(f"{level}: level given twice")
    for level in sorted(listing.keys() - set(given)):
        lines.append(f"{level}: level of the listing not compared")

    # partitions first, since the top's blocks are their macros
    blocks = {name for kind, view in listing.values() if kind == "lef" for name in view}
    views = {}
    for kind, level, view_path in pairs:
        views[level] = read_view(kind, view_path)
        if kind == "lef":
            blocks |= set(views[level])
    for kind, level, view_path in pairs:
        if level not in listing or listing[level][0] != kind:
            lines.append(f"{level}: no {kind.upper()} level of that name in {path}")
        elif kind == "lef":
            level_counts, level_lines = compare_lef(listing[level][1], views[level], path, view_path, sides, level)
            counts += level_counts
            lines += level_lines
        else:
            level_counts, level_lines = compare_def(listing[level][1], views[level], view_path, blocks, sides, level)
            counts += level_counts
            lines += level_lines
    return counts, lines


def compare_pairs(pairs):
    sides = ("base", "final")
    counts, lines = [], []
    blocks = set()
    for kind, base_path, final_path in pairs:
        base, final = read_view(kind, base_path), read_view(kind, final_path)
        if kind == "lef":
            level_counts, level_lines = compare_lef(base, final, base_path, final_path, sides)
            blocks |= set(base)
        else:
            level_counts, level_lines = compare_def(base, final, final_path, blocks, sides)
        counts += level_counts
        lines += level_lines
    return counts, lines


def main():
    parser = argparse.ArgumentParser(
        description="Compare every pin, outline and die area of two revisions, or of a listing and views.",
        epilog="With --listing or --write-listing, the first of each pair names a level of the listing.")
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"))
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"))
    parser.add_argument("--listing", metavar="FILE", help="listing that stands in for the base views")
    parser.add_argument("--write-listing", metavar="FILE", help="write the views as a listing, and compare nothing")
    parser.add_argument("--title", help="first line of the listing written")
    parser.add_argument("--report")
    args = parser.parse_args()
    pairs = [("lef", first, second) for first, second in args.lef] + [("def", first, second) for first, second in args.defs]

    # writing a listing
    if args.write_listing:
        try:
            if not pairs or not args.title:
                raise InputError("a listing needs a title and at least one LEF or DEF view")
            levels = [level for kind, level, path in pairs]
            if len(set(levels)) != len(levels):
                raise InputError("a level is named twice")
            write_listing(args.write_listing, args.title, [(kind, level, read_view(kind, path)) for kind, level, path in pairs])
        except (InputError, OSError, UnicodeError) as error:
            sys.stderr.write(f"error: {error}\n")
            return 1
        sys.stdout.write(f"{args.write_listing}: {', '.join(levels)}\n")
        return 0
    if not args.report:
        parser.error("a comparison needs --report")

    # every pair, then one verdict
    counts, lines = [], []
    try:
        if not pairs:
            raise InputError("no LEF or DEF pair given")
        if args.listing:
            counts, lines = compare_listing(args.listing, pairs)
        else:
            counts, lines = compare_pairs(pairs)
        verdict = "FAIL" if lines else "PASS"
    except (InputError, OSError, UnicodeError) as error:
        lines.append(f"error: {error}")
        verdict = "FAIL"

    report = "\n".join(counts + lines + [verdict]) + "\n"
    with open(args.report, "w") as stream:
        stream.write(report)
    sys.stdout.write(report)
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
