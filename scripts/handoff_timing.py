#!/usr/bin/env python3
import argparse
import csv
import os
import re
import sys

KEYS = {
    "revision": str,
    "level": str,
    "mode": str,
    "corner": str,
    "unannotated_drivers": int,
    "unloaded_inputs": int,
    "open_outputs": int,
    "unconstrained_endpoints": int,
    "bounded_by_max_delay": int,
    "inputs_without_delay": int,
    "other_gaps": int,
    "spare_clocks": int,
    "setup_ps": float,
    "setup_violations": int,
    "hold_ps": float,
    "hold_violations": int,
    "complete": int,
}
GAPS_SHOWN = 5
# Physical-only cells have no timing view, so the netlist reader makes them black boxes.
PHYSICAL_ONLY = re.compile(r"module (DECAP|FILLER|TAPCELL)\w* not found\. Creating black box")


def read_result(path, faults):
    values = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] not in KEYS:
                faults.append(f"{path}:{number}: unreadable line")
                continue
            try:
                values[fields[0]] = KEYS[fields[0]](fields[1])
            except ValueError:
                faults.append(f"{path}:{number}: {fields[0]} is not a number")
    missing = [key for key in KEYS if key not in values]
    if missing:
        faults.append(f"{path}: no {', '.join(missing)}, so the session did not finish")
        return None
    return values


def read_log(path, name, faults):
    reading = False
    read = False
    gaps = []
    with open(path, errors="replace") as stream:
        for line in stream:
            line = line.rstrip()
            if line.startswith("handoff_timing: reading "):
                reading = True
                continue
            if line.startswith("handoff_timing: read "):
                reading = False
                read = True
                continue
            if line.startswith("handoff_timing: error") or re.match(r"(Error|\[ERROR)", line):
                faults.append(f"{name}: {line}")
            elif line.startswith("handoff_timing: gap: "):
                gaps.append(f"{name}: {line[len('handoff_timing: gap: '):].strip()}")
            elif re.match(r"(Warning|\[WARNING)", line):
                if reading:
                    faults.append(f"{name}: while reading the SDC: {line}")
                elif "not found" in line and not PHYSICAL_ONLY.search(line):
                    faults.append(f"{name}: {line}")
    if not read:
        faults.append(f"{name}: the SDC was not read to its end")
    faults.extend(gaps[:GAPS_SHOWN])
    if len(gaps) > GAPS_SHOWN:
        faults.append(f"{name}: and {len(gaps) - GAPS_SHOWN} more such lines in {path}")


def read_figures(path):
    figures = {}
    with open(path, newline="") as stream:
        for row in csv.DictReader(stream):
            if row["figure"] in ("setup_slack_ns", "hold_slack_ns"):
                figures[(row["name"], row["figure"])] = float(row["value"]) * 1000
    return figures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True, help="one file a session, its log beside it (.log)")
    parser.add_argument("--figures", required=True, help="the sign-off command's recorded figures (CSV)")
    parser.add_argument(
        "--grade",
        nargs="+",
        action="append",
        required=True,
        metavar="ARG",
        help="MHZ MODE,MODE REVISION/LEVEL=CONFIGURATION ..., where the configuration - names no run of the grade",
    )
    parser.add_argument("--tolerance-ps", type=float, required=True)
    args = parser.parse_args()

    # speed grades: modes and sign-off runs
    grades = {}
    for entry in args.grade:
        if len(entry) < 3 or not re.fullmatch(r"\d+", entry[0]):
            parser.error(f"--grade {' '.join(entry)}: not MHZ MODE,MODE REVISION/LEVEL=CONFIGURATION ...")
        configurations = {}
        for pair in entry[2:]:
            key, _, configuration = pair.partition("=")
            if not configuration:
                parser.error(f"--grade {entry[0]}: {pair} is not REVISION/LEVEL=CONFIGURATION")
            configurations[key] = configuration
        grades[entry[0]] = (entry[1].split(","), configurations)

    faults = []
    sessions = []
    for path in args.results:
        name = os.path.splitext(os.path.basename(path))[0]
        log = os.path.splitext(path)[0] + ".log"
        for needed in (log, path):
            if not os.path.isfile(needed):
                faults.append(f"{name}: missing {needed}")
        if os.path.isfile(log):
            read_log(log, name, faults)
        if not os.path.isfile(path) or not os.path.isfile(log):
            continue
        values = read_result(path, faults)
        if values is None:
            continue
        sessions.append(values)
        if values["unannotated_drivers"] > values["unloaded_inputs"] + values["open_outputs"]:
            faults.append(
                f"{name}: {values['unannotated_drivers']} drivers without parasitics, "
                f"{values['unloaded_inputs']} of them unloaded inputs, {values['open_outputs']} outputs that drive nothing"
            )
        for key, text in (
            ("unconstrained_endpoints", "unconstrained endpoints"),
            ("inputs_without_delay", "inputs without an input delay or a bound"),
            ("other_gaps", "other lines from check_setup"),
        ):
            if values[key]:
                faults.append(f"{name}: {values[key]} {text}")

    figures = read_figures(args.figures)

    print("Hand-off SDCs read alone with the hand-off views, worst slack in ps")
    print()
    print("| revision | level | mode | grade | setup SS | hold SS | setup FF | hold FF |")
    print("|---|---|---|---|---|---|---|---|")
    table = {}
    for values in sessions:
        table.setdefault((values["revision"], values["level"], values["mode"]), {})[values["corner"]] = values
    for (revision, level, mode), corners in sorted(table.items()):
        served = [f"{grade} MHz" for grade, (modes, _) in grades.items() if mode in modes]
        if not served:
            faults.append(f"{revision}/{level}: mode {mode} belongs to no grade")
        cells = []
        for corner in ("SS", "FF"):
            for check in ("setup", "hold"):
                cells.append(f"{corners[corner][check + '_ps']:+.1f}" if corner in corners else "not run")
        print(f"| {revision} | {level} | {mode} | {', '.join(served) or 'none'} | {' | '.join(cells)} |")
    print()

    print(f"Worst of the modes and corners against the sign-off run of each level and grade ({args.figures}), "
          f"within {args.tolerance_ps:g} ps")
    print()
    print("| revision | level | grade | sign-off run | setup | sign-off | hold | sign-off | result |")
    print("|---|---|---|---|---|---|---|---|---|")
    # A level has a row of a grade where that grade's mission mode, its first, was timed.
    uncompared = []
    rows = set()
    for values in sessions:
        for grade, (modes, _) in grades.items():
            if values["mode"] == modes[0]:
                rows.add((values["revision"], values["level"], grade))
    rows = sorted(rows, key=lambda row: (row[0], row[1], int(row[2])))
    for revision, level, grade in rows:
        modes, configurations = grades[grade]
        name = f"{revision}/{level} at {grade} MHz"
        configuration = configurations.get(f"{revision}/{level}")
        if configuration is None:
            faults.append(f"{name}: no sign-off run named")
            continue
        grade_sessions = [
            values for values in sessions if (values["revision"], values["level"]) == (revision, level) and values["mode"] in modes
        ]
        row = [revision, level, f"{grade} MHz", configuration if configuration != "-" else "none of the grade"]
        result = "pass" if configuration != "-" else "not compared"
        for check in ("setup", "hold"):
            ours = min(values[check + "_ps"] for values in grade_sessions)
            row.append(f"{ours:+.1f}")
            if configuration == "-":
                row.append("-")
                continue
            theirs = figures.get((configuration, f"{check}_slack_ns"))
            if theirs is None:
                row.append("none")
                faults.append(f"{name}: {args.figures} has no {check}_slack_ns for {configuration}")
                result = "fail"
                continue
            row.append(f"{theirs:+.1f}")
            if abs(ours - theirs) > args.tolerance_ps:
                faults.append(
                    f"{name}: {check} {ours:+.1f} ps, {ours - theirs:+.1f} ps from sign-off's {theirs:+.1f} ps"
                )
                result = "fail"
        if configuration == "-":
            uncompared.append(name)
        print("| " + " | ".join(row + [result]) + " |")
    print()

    for name in uncompared:
        print(f"- not compared: {name}, which no sign-off configuration of the grade times")

    for fault in faults:
        print(f"- FAIL: {fault}")
    if faults or not sessions:
        print("handoff timing: FAIL")
        return 1
    print("handoff timing: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
