#!/usr/bin/env python3
"""Adds the signal nets of a routing check's violations to a metal change's reroute list.

Fails when the report has no violation, when a violation names no signal net, or when every
net that it names is listed already, since another round would not change the route.
"""
import re
import sys

SUPPLIES = {"VDD", "VSS"}


def main():
    report, listing = sys.argv[1:3]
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
    for sources in violations:
        nets = [re.sub(r"_eco_branch$", "", word[4:]) for word in sources.split() if word.startswith("net:")]
        nets = [net for net in nets if net not in SUPPLIES]
        if not nets:
            print(f"eco_neighbours: a violation names no signal net: {sources}", file=sys.stderr)
            return 1
        found.extend(nets)
    new = sorted(set(found) - set(listed))
    if not new:
        print("eco_neighbours: every net of the violations is rerouted already", file=sys.stderr)
        return 1
    with open(listing, "a") as handle:
        for net in new:
            handle.write(net + "\n")
    print(f"eco_neighbours: {len(violations)} violations, {len(new)} nets added: {' '.join(new)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
