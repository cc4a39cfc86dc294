#!/usr/bin/env python3
import argparse
import functools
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
# SDC files by mode and speed grade, each written once for every corner. The 800 MHz mission mode
# file keeps the plain mode name.
SDCS = {
    "func": ("func", None),
    "func_900": ("func", "900 MHz"),
    "shift": ("shift", None),
}
CORE_CLOCK = "clk"
REVISIONS = {
    "base": "Base revision, without write-to-read forwarding.",
    "final": "Final revision, with write-to-read forwarding in the scheduler. The quadrant's files are "
    "the base revision's, because its one layout serves both tops.",
    "eco1": "Base revision with the write error change, which is the base top with the change made in the metal and "
    "via layers only. The top ships on the base partitions, unchanged, whose views here come from the same layouts "
    "as the base revision's.",
    "final-eco1": "Final revision with the write error change, which is the final top with the change made in the "
    "metal and via layers only. The top ships on the final revision's partitions (the base quadrant and the final "
    "scheduler), unchanged, whose views here come from the same layouts as the final revision's.",
}
# lists beside the top's views, by revision
LISTS = {
    "base": ("chains",),
    "final": ("chains",),
    "eco1": ("chains", "masks"),
    "final-eco1": ("chains", "masks"),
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


def check_sdc(path, level, corner_sdc, periods):
    corner, sdc = corner_sdc.split("/")
    mode, grade = SDCS[sdc]
    text = read_text(path)
    source = f"constraints/{level}/{mode}.sdc"
    head = text.split("\n", 2)
    if head[0].strip() != f"# generated by {GENERATOR} from {source}":
        raise ViewError(f"does not start with the line that names {GENERATOR} and {source}")

    # The reference registers are chosen for one corner, so a file of another reads other figures.
    written_for = re.fullmatch(r"# for the (\S+) corner", head[1].strip()) if len(head) > 1 else None
    if not written_for:
        raise ViewError("does not name its corner on its second line")
    if written_for.group(1) != corner:
        raise ViewError(f"is written for the {written_for.group(1)} corner, not {corner}")
    commands = [line.split("#", 1)[0].strip() for line in text.split("\n")]
    commands = [command for command in commands if command]

    # A hand-off SDC must read without the files and procedures of this machine.
    for command in commands:
        word = command.split()[0]
        if word == "source" or "arrival" in word:
            raise ViewError(f"calls {word}, so it does not read alone")
    if not any(command.startswith("create_clock ") for command in commands):
        raise ViewError("has no create_clock")

    # the core clock's period against the file's grade
    if sdc in periods:
        core = []
        for command in commands:
            if re.match(rf"create_clock\s.*-name\s+{CORE_CLOCK}(\s|$)", command):
                core += [float(value) for value in re.findall(r"-period\s+([0-9.]+)", command)]
        if len(core) != 1:
            raise ViewError(f"gives {len(core)} periods for {CORE_CLOCK}, not 1")
        if abs(core[0] - periods[sdc]) > 1e-6:
            raise ViewError(f"{CORE_CLOCK} has the period {core[0]:g} ps, not {periods[sdc]:g} ps")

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
    written = f"{MODES[mode]}, written from {source}"
    if grade:
        written = f"{MODES[mode]} at the {grade} grade, written from {source} with CLK_PERIOD={periods[sdc]:g}"
    description = (
        f"Constraints of the {LEVELS[level]} in {written} on this layout at the {CORNERS[corner][0]} corner: "
        f"{clock_word} {' and '.join(clocks)}, {len(delays)} port delays from the clock arrival at "
        f"{' and '.join(sorted(references))}"
    )
    if cases:
        description += f", {' and '.join(cases)}"
    return description


def check_chains(path, level, _):
    chains = {}
    for number, line in enumerate(read_text(path).split("\n"), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) not in (5, 7):
            raise ViewError(f"line {number} has {len(fields)} fields, not 5 or 7")
        chain = re.fullmatch(r"scan_in\[(\d+)\]", fields[0])
        if not chain:
            raise ViewError(f"line {number} starts with {fields[0]}, not scan_in[N]")
        if fields[1] != f"scan_out[{chain.group(1)}]":
            raise ViewError(f"line {number} pairs {fields[0]} with {fields[1]}")
        if not re.fullmatch(r"[1-9]\d*", fields[2]):
            raise ViewError(f"line {number} gives the length {fields[2]}, not a count of flops")
        if len(fields) == 7 and (fields[5] != "parity" or fields[6] not in ("0", "1")):
            raise ViewError(f"line {number} ends with {fields[5]} {fields[6]}, not parity 0 or 1")
        if fields[0] in chains:
            raise ViewError(f"line {number} lists {fields[0]} again")
        chains[fields[0]] = int(fields[2])
    if not chains:
        raise ViewError("lists no chain")

    numbers = sorted(int(name[len("scan_in[") : -1]) for name in chains)
    lengths = sorted(chains.values())
    listed = (
        f"{len(chains)} chains from scan_in[{numbers[0]}] to scan_in[{numbers[-1]}] "
        f"of {lengths[0]} to {lengths[-1]} flops"
    )
    if len(chains) == 1:
        listed = f"1 chain on scan_in[{numbers[0]}] of {lengths[0]} flops"
    return (
        f"Scan chains of the {LEVELS[level]}, one a line with its scan input and output, length, first and last "
        f"flop and, where given, its inversion parity: {listed}"
    )


MASKS_HEADER = "layer,gds,shapes_differing,area_um2"


def check_masks(path, level, _):
    lines = [line.strip() for line in read_text(path).split("\n") if line.strip()]
    if not lines or lines[0] != MASKS_HEADER:
        raise ViewError(f"does not start with the line {MASKS_HEADER}")
    layers = {}
    changed = []
    for line in lines[1:]:
        fields = line.split(",")
        if len(fields) != 4:
            raise ViewError(f"has {len(fields)} fields in the line {line}")
        name, number, shapes, area = fields
        if not re.fullmatch(r"\d+/\d+", number):
            raise ViewError(f"layer {name} gives the GDS layer {number}, not LAYER/DATATYPE")
        if number in layers:
            raise ViewError(f"lists the GDS layer {number} again")
        if not re.fullmatch(r"\d+", shapes):
            raise ViewError(f"layer {name} gives the shape count {shapes}")
        if not re.fullmatch(r"\d+\.\d+", area):
            raise ViewError(f"layer {name} gives the area {area}, not a number of square micrometres")
        if int(shapes) == 0 and float(area) != 0:
            raise ViewError(f"layer {name} has no differing shape but an area of {area}")
        layers[number] = name
        if int(shapes):
            changed.append(name)
    if not layers:
        raise ViewError("lists no layer")

    differing = f"none of {len(layers)} layers differs"
    if changed:
        differing = f"{len(changed)} of {len(layers)} layers differ ({', '.join(changed)})"
    return (
        f"Masks of the {LEVELS[level]} against the unchanged top's GDS of the same revision, layer by layer with the "
        f"count and area of differing shapes: {differing}"
    )


VIEWS = (
    ("GDS", check_gds),
    ("LEF", check_lef),
    ("Liberty", check_liberty),
    ("SPEF", check_spef),
    ("netlist", check_netlist),
    ("SDC", check_sdc),
    ("chains", check_chains),
    ("masks", check_masks),
)
LIST_FILES = {
    "chains": "scan_chains.txt",
    "masks": "masks.csv",
}
LIST_LEVEL = "ukiah_ls"


def expected_views(revision):
    for level in LEVELS:
        yield f"{level}/{level}.gds", "GDS", "-", level
        yield f"{level}/{level}.lef", "LEF", "-", level
        for corner in CORNERS:
            yield f"{level}/{level}_{corner}.lib", "Liberty", corner, level
        for corner in CORNERS:
            yield f"{level}/{level}_{corner}.spef", "SPEF", corner, level
        yield f"{level}/{level}.v", "netlist", "-", level
        for sdc in SDCS:
            for corner in CORNERS:
                yield f"{level}/{level}_{sdc}_{corner}.sdc", "SDC", f"{corner}/{sdc}", level
    for view in LISTS[revision]:
        yield f"{LIST_LEVEL}/{LIST_LEVEL}_{LIST_FILES[view]}", view, "-", LIST_LEVEL


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=f"Checks the hand-off views of {DESIGN} and writes their manifest.")
    parser.add_argument("--revision", required=True, choices=sorted(REVISIONS))
    parser.add_argument(
        "--clock-period", nargs="+", required=True, metavar="SDC=PS", help="the core clock period of each mission mode SDC"
    )
    parser.add_argument("folder", help="the revision's folder, with one subfolder a level")
    arguments = parser.parse_args()

    periods = {}
    for entry in arguments.clock_period:
        sdc, _, period = entry.partition("=")
        if sdc not in SDCS or not re.fullmatch(r"[0-9]+(\.[0-9]+)?", period):
            parser.error(f"--clock-period {entry}: not SDC=PS with one of {', '.join(SDCS)}")
        periods[sdc] = float(period)
    unset = [sdc for sdc, (mode, _) in SDCS.items() if mode == "func" and sdc not in periods]
    if unset:
        parser.error(f"no --clock-period for {', '.join(unset)}")

    checks = dict(VIEWS)
    checks["SDC"] = functools.partial(check_sdc, periods=periods)
    expected = list(expected_views(arguments.revision))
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
