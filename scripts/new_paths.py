#!/usr/bin/env python3
"""Table of the paths through the write error flag, setup at SS beside hold at FF."""

import argparse
import sys


def read_result(path):
    keys = {}
    paths = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if fields[0] == "path" and len(fields) == 4:
                if (fields[1], fields[2]) in paths:
                    raise ValueError(f"{path}:{number}: {fields[1]} -> {fields[2]} is listed twice")
                paths[(fields[1], fields[2])] = float(fields[3])
            elif len(fields) == 2:
                keys[fields[0]] = fields[1]
            else:
                raise ValueError(f"{path}:{number}: unreadable line '{line.strip()}'")
    if keys.get("complete") != "1":
        raise ValueError(f"{path}: the session did not finish")
    if not paths:
        raise ValueError(f"{path}: no paths")
    return keys, paths


def short(name):
    return name.replace("\\", "")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", nargs="+", required=True)
    arguments = parser.parse_args()

    problems = []
    table = {}
    for path in arguments.results:
        try:
            keys, paths = read_result(path)
        except (OSError, ValueError) as error:
            problems.append(str(error))
            continue
        column = (keys.get("check"), keys.get("corner"))
        if column not in (("setup", "SS"), ("hold", "FF")):
            problems.append(f"{path}: {column[0]} at {column[1]} is not a column of the table")
            continue
        for pair, slack in paths.items():
            table.setdefault(keys["mode"], {}).setdefault(pair, {})[column[0]] = slack
            if slack < 0:
                problems.append(f"{keys['mode']} {column[0]} {short(pair[0])} -> {short(pair[1])}: {slack:+.1f} ps")

    for mode in sorted(table):
        rows = table[mode]
        print(f"Mode {mode}: {len(rows)} start and end pairs, worst slack of each in ps.\n")
        print("| from | to | setup SS | hold FF |")
        print("|---|---|---|---|")
        for (start, end), slacks in sorted(rows.items(), key=lambda item: min(item[1].values())):
            cells = [f"{slacks[check]:+.1f}" if check in slacks else "none" for check in ("setup", "hold")]
            print(f"| {short(start)} | {short(end)} | {cells[0]} | {cells[1]} |")
        print()

    for problem in problems:
        print(f"FAIL {problem}")
    print("FAIL" if problems else "PASS")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
