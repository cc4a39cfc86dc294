#!/usr/bin/env python3
import argparse
import collections
import re
import sys


def read_slacks(path):
    slacks = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if len(fields) == 3:
                level, name, slack = fields
                instance = level
            elif len(fields) == 4:
                level, name, instance, slack = fields
            else:
                sys.exit(f"{path}:{number}: unreadable line")
            slacks[(level, instance, name)] = float(slack)
    if not slacks:
        sys.exit(f"{path}: no endpoints")
    return slacks


def read_arrivals(path):
    means = {}
    pins = collections.defaultdict(list)
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.split()
            if fields and fields[0] == "mean" and len(fields) == 5:
                means[fields[2]] = float(fields[3])
            elif fields and fields[0] == "pin" and len(fields) == 5:
                arrival = None if fields[4] == "none" else float(fields[4])
                pins[(fields[1], fields[2])].append((arrival, fields[3]))
            else:
                sys.exit(f"{path}:{number}: unreadable line")
    if not means or not pins:
        sys.exit(f"{path}: no partition pins")
    return means, pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", required=True)
    parser.add_argument("--blocks", nargs="+", required=True)
    parser.add_argument("--arrivals", required=True)
    parser.add_argument("--near-ps", type=float, default=30.0)
    args = parser.parse_args()

    flat = read_slacks(args.flat)
    block = {}
    for path in args.blocks:
        for (level, _, name), slack in read_slacks(path).items():
            block[(level, name)] = slack

    print("Hold at the fast corner, block against flat")
    print()
    print("| instance | endpoints | near the margin | flat worse by at most (ps) | worst flat (ps) |")
    print("|---|---|---|---|---|")
    groups = collections.defaultdict(list)
    for (level, instance, name), slack in flat.items():
        if (level, name) in block:
            groups[instance].append((block[(level, name)], slack))
    if not groups:
        sys.exit("no endpoint is in both views")
    for instance in sorted(groups):
        pairs = groups[instance]
        near = [block_slack - flat_slack for block_slack, flat_slack in pairs if block_slack < args.near_ps]
        worst = min(flat_slack for _, flat_slack in pairs)
        gap = f"{max(near):.1f}" if near else "none near"
        print(f"| {instance} | {len(pairs)} | {len(near)} | {gap} | {worst:.1f} |")
    print()
    print(f"Endpoints near the margin have a block slack under {args.near_ps:.0f} ps.")
    print()

    means, pins = read_arrivals(args.arrivals)
    print("Earliest arrival at each partition input group, from the mean clock arrival at the partition's registers")
    print()
    print("| level | input group | instances | pins | earliest (ps) | at |")
    print("|---|---|---|---|---|---|")
    by_group = collections.defaultdict(list)
    for (level, instance), entries in pins.items():
        for arrival, net in entries:
            port = net.split("/", 1)[1] if "/" in net else net
            base = re.sub(r"\[\d+\]$", "", port)
            base = "other nets" if re.fullmatch(r"net\d+", base) else base
            by_group[(level, base)].append((arrival, instance, port))
    for level, base in sorted(by_group):
        entries = by_group[(level, base)]
        instances = len({entry[1] for entry in entries})
        timed = [entry for entry in entries if entry[0] is not None]
        if not timed:
            print(f"| {level} | {base} | {instances} | {len(entries)} | no arrival | constant in this mode |")
            continue
        arrival, instance, port = min(timed)
        print(f"| {level} | {base} | {instances} | {len(entries)} | {arrival:.1f} | {instance}/{port} |")
    return 0


if __name__ == "__main__":
    sys.exit(main())
