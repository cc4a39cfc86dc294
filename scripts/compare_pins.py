#!/usr/bin/env python3
import argparse
import decimal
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


def summary(level, source, base, final, found, extra):
    return (f"{level} ({source}): {len(base)} pins in base, {len(final)} in final, {found['moved']} moved, "
            f"{found['changed']} changed, {found['removed']} removed, {found['added']} added, {extra}")


def compare_lef(base_path, final_path):
    base, final = read_lef(base_path), read_lef(final_path)
    if not base:
        raise InputError(f"{base_path}: no MACRO")
    counts, lines = [], []
    for name in sorted(base.keys() - final.keys()):
        lines.append(f"{name}: macro missing from {final_path}")
    for name in sorted(final.keys() - base.keys()):
        lines.append(f"{name}: macro missing from {base_path}")
    for name in sorted(base.keys() & final.keys()):
        found, differences = pin_differences(name, base[name]["pins"], final[name]["pins"])
        outline = attribute_differences(name, "macro", base[name]["attributes"], final[name]["attributes"])
        counts.append(summary(name, "LEF", base[name]["pins"], final[name]["pins"], found,
                              "outline kept" if not outline else "outline changed"))
        lines += outline + differences
    return counts, lines, set(base)


def compare_def(base_path, final_path, blocks):
    base_design, base_header, base_pins, base_components = read_def(base_path)
    final_design, final_header, final_pins, final_components = read_def(final_path)
    level = base_design
    lines = []
    if final_design != base_design:
        lines.append(f"{level}: design named {final_design} in {final_path}")
    lines += attribute_differences(level, "design", base_header, final_header)
    found, differences = pin_differences(level, base_pins, final_pins)
    base_blocks = {name: entry for name, entry in base_components.items() if entry[0] in blocks}
    final_blocks = {name: entry for name, entry in final_components.items() if entry[0] in blocks}
    placed = attribute_differences(level, "block", base_blocks, final_blocks)
    kept = sum(final_blocks.get(name) == entry for name, entry in base_blocks.items())
    die = "die area kept" if base_header.get("DIEAREA") == final_header.get("DIEAREA") else "die area changed"
    extra = f"{die}, {kept} of {len(base_blocks)} blocks kept"
    return [summary(level, "DEF", base_pins, final_pins, found, extra)], lines + placed + differences


def main():
    parser = argparse.ArgumentParser(description="Compare every pin, outline and die area of two revisions.")
    parser.add_argument("--lef", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"))
    parser.add_argument("--def", dest="defs", nargs=2, action="append", default=[], metavar=("BASE", "FINAL"))
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    # every pair, then one verdict
    counts, lines = [], []
    try:
        if not args.lef and not args.defs:
            raise InputError("no LEF or DEF pair given")
        blocks = set()
        for base, final in args.lef:
            level_counts, level_lines, macros = compare_lef(base, final)
            counts += level_counts
            lines += level_lines
            blocks |= macros
        for base, final in args.defs:
            level_counts, level_lines = compare_def(base, final, blocks)
            counts += level_counts
            lines += level_lines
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
