#!/usr/bin/env python3
import argparse
import hashlib
import mmap
import os
import re
import struct
import sys

DESIGN = "Ukiah-LS"
LEVELS = {
    "ls_quad": "quadrant partition",
    "ls_sched": "scheduler partition",
    "ukiah_ls": "top",
}
# the kit's corners, as each Liberty states them
CORNERS = {
    "SS": ("slow", 0.63, 100.0),
    "TT": ("typical", 0.70, 25.0),
    "FF": ("fast", 0.77, 0.0),
}
MODES = {
    "func": "functional mode",
    "shift": "scan shift mode",
}
REVISIONS = {
    "base": "Base revision, without write-to-read forwarding.",
    "final": "Final revision, with write-to-read forwarding in the scheduler. The quadrant's files are "
    "the base revision's, because its one layout serves both tops.",
}
GDS_CONTENTS = {
    "ls_quad": "with the kit's cells, the SRAM macros as empty cells",
    "ls_sched": "with the kit's cells",
    "ukiah_ls": "with the kit's cells and both partitions, the SRAM macros as empty cells",
}
MANIFEST = "manifest.txt"
COLUMNS = ("file", "view", "corner/mode", "bytes", "sha256", "description")


class ViewError(Exception):
    pass


def read_text(path):
    with open(path, errors="replace") as stream:
        return stream.read()


def last_line(path):
    with open(path, "rb") as stream:
        stream.seek(max(0, os.path.getsize(path) - 4096))
        lines = stream.read().decode(errors="replace").split("\n")
    lines = [line.strip() for line in lines if line.strip()]
    return lines[-1] if lines else ""


def check_gds(path, level, _):
    with open(path, "rb") as stream, mmap.mmap(stream.fileno(), 0, access=mmap.ACCESS_READ) as data:
        # HEADER (length 6, type 0x00, two-byte integer) and then BGNLIB (type 0x01, 0x02)
        if data[:4] != b"\x00\x06\x00\x02":
            raise ViewError("does not start with a GDSII HEADER record")
        if data[8:10] != b"\x01\x02":
            raise ViewError("has no BGNLIB record after its header")
        if data[-4:] != b"\x00\x04\x04\x00":
            raise ViewError("has no ENDLIB record at its end, so it is cut short")

        # STRNAME (type 0x06, ASCII) padded to an even length
        name = level.encode()
        name += b"\x00" * (len(name) % 2)
        if data.find(struct.pack(">HH", 4 + len(name), 0x0606) + name) < 0:
            raise ViewError(f"holds no structure named {level}")
    return f"Layout of the {LEVELS[level]} {GDS_CONTENTS[level]}"


def check_lef(path, level, _):
    text = read_text(path)
    start = re.search(rf"^MACRO {re.escape(level)}\s*$", text, re.M)
    if not start:
        raise ViewError(f"has no MACRO {level}")
    if not re.search(rf"^END {re.escape(level)}\s*$", text, re.M):
        raise ViewError(f"has no END {level}")
    if not text.rstrip().endswith("END LIBRARY"):
        raise ViewError("does not end with END LIBRARY")

    macro = text[start.start() :]
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", macro, re.M)
    if not size:
        raise ViewError(f"has no SIZE in MACRO {level}")
    pins = len(re.findall(r"^\s*PIN\s+\S+", macro, re.M))
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", macro, re.M | re.S)
    metals = []
    if obstruction:
        metals = sorted({int(number) for number in re.findall(r"LAYER\s+M(\d+)\s*;", obstruction.group(1))})
    blocked = f", M{metals[0]} to M{metals[-1]} blocked over the outline" if metals else ", no routing layer blocked"
    return f"Abstract of the {LEVELS[level]}, {size.group(1)} x {size.group(2)} um with {pins} pins{blocked}"


def check_liberty(path, level, corner):
    text = read_text(path)
    expected = f"{level}_{corner}"
    library = re.search(r'^\s*library\s*\(\s*"?([^")\s]+)"?\s*\)\s*\{', text, re.M)
    if not library:
        raise ViewError("has no library group")
    if library.group(1) != expected:
        raise ViewError(f"is library ({library.group(1)}), expected ({expected})")
    if not re.search(rf'^\s*cell\s*\(\s*"?{re.escape(level)}"?\s*\)\s*\{{', text, re.M):
        raise ViewError(f"has no cell ({level})")
    if not text.rstrip().endswith("}"):
        raise ViewError("does not end with a closing brace, so it is cut short")

    name, voltage, temperature = CORNERS[corner]
    stated = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*([-0-9.]+)\s*;", text, re.M)
        if not match:
            raise ViewError(f"has no {key}")
        stated[key] = float(match.group(1))
    if abs(stated["nom_voltage"] - voltage) > 1e-6 or abs(stated["nom_temperature"] - temperature) > 1e-6:
        raise ViewError(
            f"is characterised at {stated['nom_voltage']:g} V and {stated['nom_temperature']:g} C, "
            f"but the {corner} corner is {voltage:g} V and {temperature:g} C"
        )
    return f"Timing model of the {LEVELS[level]} at the kit's {name} corner ({voltage:.2f} V, {temperature:g} C)"


def check_spef(path, level, corner):
    with open(path, "rb") as stream:
        header = stream.read(4096).decode(errors="replace")
    if not header.startswith("*SPEF"):
        raise ViewError("does not start with *SPEF")
    if not re.search(rf'^\*DESIGN\s+"{re.escape(level)}"\s*$', header, re.M):
        raise ViewError(f'has no *DESIGN "{level}" in its header')
    if last_line(path) != "*END":
        raise ViewError("does not end with *END, so it is cut short")
    return (
        f"Parasitics of the routed {LEVELS[level]} for the {CORNERS[corner][0]} corner, "
        "extracted with the kit's one rule set, which serves every corner"
    )


def check_netlist(path, level, _):
    text = read_text(path)
    if not re.search(rf"^\s*module\s+{re.escape(level)}(?![\w$])", text, re.M):
        raise ViewError(f"has no module {level}")
    if last_line(path) != "endmodule":
        raise ViewError("does not end with endmodule, so it is cut short")

    # partitions appear in the top as instances of their own modules
    blocks = []
    for other in LEVELS:
        count = len(re.findall(rf"^\s*{re.escape(other)}\s+\S+\s*\(", text, re.M))
        if other != level and count:
            blocks.append(f"{count} {other}")
    description = f"Netlist of the routed {LEVELS[level]} with its tap, fill and decap cells"
    if blocks:
        description += f", with {' and '.join(blocks)} as instances whose netlists are their own files"
    return description


GENERATOR = "scripts/handoff_sdc.tcl"


def check_sdc(path, level, mode):
    text = read_text(path)
    source = f"constraints/{level}/{mode}.sdc"
    first = text.split("\n", 1)[0].strip()
    if first != f"# generated by {GENERATOR} from {source}":
        raise ViewError(f"does not start with the line that names {GENERATOR} and {source}")
    commands = [line.split("#", 1)[0].strip() for line in text.split("\n")]
    commands = [command for command in commands if command]

    # A hand-off SDC must read without the files and procedures of this machine.
    for command in commands:
        word = command.split()[0]
        if word == "source" or "arrival" in word:
            raise ViewError(f"calls {word}, so it does not read alone")
    if not any(command.startswith("create_clock ") for command in commands):
        raise ViewError("has no create_clock")

    clocks = []
    for command in commands:
        kind = re.match(r"(create_clock|create_generated_clock)\s", command)
        if not kind:
            continue
        name = re.search(r"-name\s+(\S+)", command)
        period = re.search(r"-period\s+([0-9.]+)", command)
        clock = name.group(1) if name else "unnamed"
        if kind.group(1) == "create_generated_clock":
            clocks.append(f"{clock} (generated)")
        else:
            clocks.append(f"{clock} (period {float(period.group(1)):g} ps)" if period else clock)

    delays = [command for command in commands if re.match(r"set_(input|output)_delay\s", command)]
    references = set()
    for command in delays:
        reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", command)
        if not reference:
            raise ViewError(f"has a port delay without a reference pin: {command[:80]}")
        references.add(reference.group(1))
    if not delays:
        raise ViewError("has no port delay")
    cases = [
        f"{match.group(2)} at {match.group(1)}"
        for command in commands
        for match in [re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports \{([^}]+)\}\]", command)]
        if match
    ]

    clock_word = "clock" if len(clocks) == 1 else "clocks"
    description = (
        f"Constraints of the {LEVELS[level]} in {MODES[mode]}, written from {source} on this layout: "
        f"{clock_word} {' and '.join(clocks)}, {len(delays)} port delays from the clock arrival at "
        f"{' and '.join(sorted(references))}"
    )
    if cases:
        description += f", {' and '.join(cases)}"
    return description


VIEWS = (
    ("GDS", check_gds),
    ("LEF", check_lef),
    ("Liberty", check_liberty),
    ("SPEF", check_spef),
    ("netlist", check_netlist),
    ("SDC", check_sdc),
)


def expected_views():
    for level in LEVELS:
        yield f"{level}/{level}.gds", "GDS", "-", level
        yield f"{level}/{level}.lef", "LEF", "-", level
        for corner in CORNERS:
            yield f"{level}/{level}_{corner}.lib", "Liberty", corner, level
        for corner in CORNERS:
            yield f"{level}/{level}_{corner}.spef", "SPEF", corner, level
        yield f"{level}/{level}.v", "netlist", "-", level
        for mode in MODES:
            yield f"{level}/{level}_{mode}.sdc", "SDC", mode, level


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=f"Checks the hand-off views of {DESIGN} and writes their manifest.")
    parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    parser.add_argument("folder", help="the revision's folder, with one subfolder a level")
    arguments = parser.parse_args()

    checks = dict(VIEWS)
    expected = list(expected_views())
    rows = []
    errors = []
    for relative, view, corner, level in expected:
        path = os.path.join(arguments.folder, relative)
        try:
            if not os.path.isfile(path):
                raise ViewError("missing")
            if os.path.getsize(path) == 0:
                raise ViewError("empty")
            description = checks[view](path, level, corner)
        except ViewError as error:
            errors.append(f"{relative}: {error}")
            continue
        except (OSError, ValueError) as error:
            errors.append(f"{relative}: can't be read ({error})")
            continue
        rows.append([relative, view, corner, str(os.path.getsize(path)), path, description])

    # every file in the folder is listed, or the folder is not handed off
    listed = {relative for relative, *_ in expected} | {MANIFEST}
    for root, folders, files in os.walk(arguments.folder):
        folders.sort()
        for name in sorted(files):
            relative = os.path.relpath(os.path.join(root, name), arguments.folder)
            if relative not in listed:
                errors.append(f"{relative}: unexpected file")

    manifest = os.path.join(arguments.folder, MANIFEST)
    if errors:
        for error in errors:
            print(f"handoff: {error}", file=sys.stderr)
        faults = "1 fault" if len(errors) == 1 else f"{len(errors)} faults"
        print(f"handoff: {faults} in {arguments.folder}, no manifest written", file=sys.stderr)
        if os.path.exists(manifest):
            os.remove(manifest)
        return 1

    for row in rows:
        row[4] = sha256(row[4])
    table = [list(COLUMNS)] + rows
    widths = [max(len(row[column]) for row in table) for column in range(len(COLUMNS) - 1)]
    lines = [
        f"{DESIGN} hand-off views",
        "",
        REVISIONS[arguments.revision],
        "Paths are relative to this file's folder, and sizes are in bytes.",
        "",
    ]
    for row in table:
        cells = [cell.ljust(width) for cell, width in zip(row, widths)]
        cells[3] = row[3].rjust(widths[3])
        lines.append("  ".join(cells + [row[-1]]))
    with open(manifest + ".new", "w") as stream:
        stream.write("\n".join(lines) + "\n")
    os.replace(manifest + ".new", manifest)

    total = sum(int(row[3]) for row in rows)
    print(f"handoff: {arguments.revision}, {len(rows)} views, {total / 1e6:.1f} MB, manifest {manifest}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
