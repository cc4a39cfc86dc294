#!/usr/bin/env python3
"""Adds the signal nets of a routing check's violations to a metal change's reroute list.

A violation of a branch (a net that keeps its wires and gains pins) lists the branch's net
in the branch list instead, once more each time, so that its branch starts from the next
nearest old pin. Fails when the report has no violation, when a violation names no signal
net, or when nothing new is listed, since another round would not change the route.
"""
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def main():
    report, listing, branches = sys.argv[1:4]
    with open(report) as handle:
        text = handle.read()
    violations = re.findall(r"^violation type: [^\n]*\n\s*srcs: ([^\n]*)", text, re.MULTILINE)
    if len(violations) != len(re.findall(r"^violation type:", text, re.MULTILINE)):
        print(f"eco_neighbours: unread violation in {report}", file=sys.stderr)
        return 1
    if not violations:
        print(f"eco_neighbours: no violations in {report}", file=sys.stderr)
        return 1
    with open(listing) as handle:
        listed = handle.read().split()
    found = []
    moved = []
    for sources in violations:
        words = [word[4:] for word in sources.split() if word.startswith("net:")]
        nets = [re.sub(r"_eco_branch$", "", word) for word in words if word not in SUPPLIES]
        if not nets:
            print(f"eco_neighbours: a violation names no signal net: {sources}", file=sys.stderr)
            return 1
        branched = [re.sub(r"_eco_branch$", "", word) for word in words if word.endswith("_eco_branch")]
        if branched:
            moved.extend(branched)
        else:
            found.extend(nets)
    new = sorted(set(found) - set(listed))
    moved = sorted(set(moved))
    if not new and not moved:
        print("eco_neighbours: every net of the violations is rerouted already", file=sys.stderr)
        return 1
    with open(listing, "a") as handle:
        for net in new:
            handle.write(net + "\n")
    with open(branches, "a") as handle:
        for net in moved:
            handle.write(net + "\n")
    print(f"eco_neighbours: {len(violations)} violations, {len(new)} nets added: {' '.join(new)}"
          + (f"; branches moved to the next old pin: {' '.join(moved)}" if moved else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
