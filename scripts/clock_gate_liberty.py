#!/usr/bin/env python3
import argparse
import re
import sys


# A condition that holds with the scan enable high and the functional enable low marks the
# arc of the open gate. Held true by case analysis, it makes the timer drop the gate's
# unconditional arc, which alone carries the rising edge.
def opens_with_scan(line):
    condition = re.match(r'\s*when\s*:\s*"([^"]*)"', line)
    if not condition:
        return False
    expression = condition.group(1).replace("!", " not ").replace("*", " and ").replace("+", " or ")
    return bool(eval(expression, {"__builtins__": {}}, {"CLK": 1, "ENA": 0, "SE": 1}))


def main():
    parser = argparse.ArgumentParser(
        description="Copies a Liberty file with the conditions taken off the timing arcs of clock-gate outputs."
    )
    parser.add_argument("source")
    parser.add_argument("target")
    args = parser.parse_args()

    with open(args.source) as stream:
        lines = stream.read().split("\n")

    # kinds of the groups open at each line
    kept = []
    stack = []
    gate_cell = False
    gate_pin = False
    removed = 0
    cells = 0
    for line in lines:
        opened = re.match(r"\s*(\w+)\s*\(([^)]*)\)\s*\{", line)
        if opened:
            kind = opened.group(1)
            stack.append(kind)
            if kind == "cell":
                gate_cell = False
            if kind == "pin":
                gate_pin = False
        elif gate_cell and gate_pin and stack[-2:] == ["pin", "timing"] and opens_with_scan(line):
            removed += 1
            continue
        elif re.match(r"\s*clock_gating_integrated_cell\s*:", line) and stack[-1:] == ["cell"]:
            gate_cell = True
            cells += 1
        elif re.match(r"\s*clock_gate_out_pin\s*:\s*true", line) and stack[-1:] == ["pin"]:
            gate_pin = True
        kept.append(line)
        opens = line.count("{") - (1 if opened else 0)
        stack.extend(["group"] * max(0, opens))
        for _ in range(line.count("}")):
            if stack:
                stack.pop()

    if not cells or not removed:
        print(f"{args.source}: {cells} clock-gate cells, {removed} conditions taken off", file=sys.stderr)
        return 1
    with open(args.target, "w") as stream:
        stream.write("\n".join(kept))
    print(f"{args.target}: {removed} conditions taken off the outputs of {cells} clock-gate cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
