#!/usr/bin/env python3
"""Cell area of a placed and routed level by class, in um2 and points of its core."""
import argparse
import gzip
import os
import re
import sys

LIBRARY_LEFS = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                "asap7sc7p5t_28_SL_1x_220121a.lef"]
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG|ASYNC|SDFL|SDFH)")
FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
DELAY = re.compile(r"^HB\d")

CLASSES = [
    ("registers", "registers"),
    ("logic", "synthesized logic"),
    ("resizing", "resizing against the synthesized size"),
    ("setup", "setup repair buffers and logic"),
    ("ports", "port buffers"),
    ("slew", "slew and load repair buffers"),
    ("scan", "scan-enable tree buffers"),
    ("clock", "clock tree"),
    ("hold", "hold cells"),
    ("spares", "spares"),
    ("taps", "taps"),
]
DESIGN_REPAIR = ("ports", "slew", "scan")

NEW_CLASSES = [
    (re.compile(r"^spare_"), "spares"),
    (re.compile(r"^(clkbuf|clkinv|clock_latency|sram_clock)"), "clock"),
    (re.compile(r"^(hold|sram_delay)"), "hold"),
    (re.compile(r"^(rebuffer|remap|clone)"), "setup"),
    (re.compile(r"^(input|output)\d+$"), "ports"),
    (re.compile(r"^(load_slew|wire|split|max_cap|max_length)"), "slew"),
    (re.compile(r"^scan_"), "scan"),
]


class InputError(Exception):
    pass


def read_sizes(lef_dir):
    sizes = {}
    for name in LIBRARY_LEFS:
        path = os.path.join(lef_dir, name)
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[macro] = float(words[1]) * float(words[3].rstrip(";"))
                elif macro and len(words) == 2 and words[0] == "END" and words[1] == macro:
                    macro = None
    if not sizes:
        raise InputError(f"no cell sizes in {lef_dir}")
    return sizes


def read_def(path):
    """Instances (name -> master) and the core's area from the rows."""
    opener = gzip.open if path.endswith(".gz") else open
    instances = {}
    units = None
    sites = {}
    rows_area = 0.0
    in_components = False
    pending = ""
    with opener(path, "rt") as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "ROW":
                # ROW name site x y orient DO nx BY ny STEP sx sy ;
                if len(words) < 10 or words[6] != "DO" or words[8] != "BY":
                    raise InputError(f"{path}: unread row line: {line.strip()}")
                sites[words[2]] = sites.get(words[2], 0) + int(words[7]) * int(words[9])
            elif words[0] == "COMPONENTS":
                in_components = True
            elif words[0] == "END" and len(words) > 1 and words[1] == "COMPONENTS":
                in_components = False
            elif in_components:
                pending += " " + line.strip()
                if pending.rstrip().endswith(";"):
                    fields = pending.split()
                    pending = ""
                    if len(fields) < 3 or fields[0] != "-":
                        raise InputError(f"{path}: unread component: {' '.join(fields)}")
                    instances[fields[1].replace("\\", "")] = fields[2]
    if units is None or not sites or not instances:
        raise InputError(f"{path}: no units, rows or components")
    return instances, sites


def classify(instances, reference, sizes):
    areas = {key: 0.0 for key, _ in CLASSES}
    counts = {key: 0 for key, _ in CLASSES}
    growth_up = growth_down = 0.0
    fill = 0.0
    for name, master in instances.items():
        if master not in sizes:
            raise InputError(f"no size for {master} ({name})")
        area = sizes[master]
        if FILL.match(master):
            fill += area
            continue
        if TAP.match(master):
            key = "taps"
        elif name in reference:
            base = sizes[reference[name]]
            key = "registers" if SEQUENTIAL.match(reference[name]) else "logic"
            areas[key] += base
            counts[key] += 1
            if master != reference[name]:
                counts["resizing"] += 1
                areas["resizing"] += area - base
                if area > base:
                    growth_up += area - base
                else:
                    growth_down += area - base
            continue
        else:
            key = None
            for pattern, cls in NEW_CLASSES:
                if pattern.match(name):
                    key = cls
                    break
            if key == "setup" and DELAY.match(master):
                key = "hold"
            if key is None:
                raise InputError(f"instance {name} ({master}) fits no class")
        areas[key] += area
        counts[key] += 1
    removed = [name for name in reference if name not in instances and not TAP.match(reference[name])]
    removed_area = sum(sizes[reference[name]] for name in removed)
    return areas, counts, growth_up, growth_down, fill, len(removed), removed_area


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--reference", required=True, help="DEF after the scan swap")
    parser.add_argument("--placed", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--label", required=True)
    args = parser.parse_args()
    try:
        sizes = read_sizes(args.lef_dir)
        reference, _ = read_def(args.reference)
        reference = {name: master for name, master in reference.items() if not TAP.match(master)}
        results = {}
        for stage, path in (("placed", args.placed), ("routed", args.routed)):
            instances, sites = read_def(path)
            core = sum(count * sizes_of_site(site) for site, count in sites.items())
            results[stage] = (classify(instances, reference, sizes), core)
    except (InputError, OSError, ValueError, KeyError) as error:
        print(f"area_table: {error}", file=sys.stderr)
        return 1

    print(f"area {args.label} core_um2 {results['routed'][1]:.2f}")
    for key, title in CLASSES:
        cells = []
        for stage in ("placed", "routed"):
            (areas, counts, *_), core = results[stage]
            cells.append(f"{counts[key]} {areas[key]:.2f} {100 * areas[key] / core:.3f}")
        print(f"area {args.label} {key} " + " ".join(cells))
    for stage in ("placed", "routed"):
        (areas, counts, up, down, fill, removed, removed_area), core = results[stage]
        repair = sum(areas[key] for key in DESIGN_REPAIR)
        total = sum(areas.values())
        print(f"area {args.label} {stage} design_repair {repair:.2f} {100 * repair / core:.3f}"
              f" resized_up {up:.2f} resized_down {down:.2f} removed {removed} {removed_area:.2f}"
              f" fill {fill:.2f}")
        print(f"area {args.label} {stage} total {total:.2f} core {core:.2f} utilization_pct {100 * total / core:.2f}")
    return 0


SITE_AREAS = {"asap7sc7p5t": 0.054 * 0.27}


def sizes_of_site(site):
    if site not in SITE_AREAS:
        raise InputError(f"unknown site {site}")
    return SITE_AREAS[site]


if __name__ == "__main__":
    sys.exit(main())
