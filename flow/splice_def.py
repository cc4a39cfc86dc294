#!/usr/bin/env python3
"""Splice the nets routed in a scratch session into the edited DEF of a metal-only change."""

import argparse
import re
import sys

NET_START = re.compile(r"^\s*- (\S+)", re.M)


def section(text, name):
    start = re.search(rf"^{name} \d+ ;\n", text, re.M)
    end = text.index(f"\nEND {name}", start.end())
    return start, end


def statements(body):
    """Net statements of a NETS section, by name, each with its text."""
    found = {}
    order = []
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        match = NET_START.match(chunk)
        if match is None:
            continue
        name = match.group(1)
        found[name] = chunk
        order.append(name)
    return found, order


def routing(statement):
    match = re.search(r"\n\s*\+ ROUTED ", statement)
    if match is None:
        return None
    return statement[match.start():].rstrip().rstrip(";").rstrip()


def vias(text):
    start, end = section(text, "VIAS")
    body = text[start.end():end]
    found = {}
    for chunk in re.split(r"(?m)^(?=\s*- )", body):
        match = NET_START.match(chunk)
        if match:
            found[match.group(1)] = chunk
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("edited")
    parser.add_argument("routed")
    parser.add_argument("nets")
    parser.add_argument("out")
    arguments = parser.parse_args()

    edited = open(arguments.edited).read()
    routed = open(arguments.routed).read()
    plan = [line.split() for line in open(arguments.nets) if line.strip()]

    start, end = section(edited, "NETS")
    nets, order = statements(edited[start.end():end])
    routed_start, routed_end = section(routed, "NETS")
    routed_nets, _ = statements(routed[routed_start.end():routed_end])

    spliced = 0
    for words in plan:
        kind, name = words[0], words[1]
        escaped = name.replace("[", "\\[").replace("]", "\\]")
        key = name if name in nets else escaped
        if key not in nets:
            sys.exit(f"net {name} is not in {arguments.edited}")
        if kind == "route":
            if key not in routed_nets:
                sys.exit(f"net {name} is not in {arguments.routed}")
            if routing(nets[key]) is not None:
                sys.exit(f"net {name} still has wires in {arguments.edited}")
            nets[key] = routed_nets[key]
        elif kind == "branch":
            branch = routed_nets.get(f"{key}_eco_branch")
            if branch is None or routing(branch) is None:
                sys.exit(f"branch of net {name} has no wires in {arguments.routed}")
            old = routing(nets[key])
            if old is None:
                sys.exit(f"net {name} has no wires to branch from in {arguments.edited}")
            added = re.sub(r"^\n(\s*)\+ ROUTED ", r"\n\1NEW ", routing(branch))
            body = nets[key].rstrip()
            if not body.endswith(";"):
                sys.exit(f"net {name} does not end its statement")
            nets[key] = body[:-1].rstrip() + added + " ;\n"
        else:
            sys.exit(f"unknown line in {arguments.nets}: {' '.join(words)}")
        spliced += 1

    text = edited[:start.end()] + "".join(nets[name] for name in order) + edited[end:]

    # via definitions that the scratch route added
    edited_vias = vias(text)
    added_vias = [chunk for name, chunk in vias(routed).items() if name not in edited_vias]
    if added_vias:
        via_start, via_end = section(text, "VIAS")
        count = len(edited_vias) + len(added_vias)
        body = text[via_start.end():via_end].rstrip("\n") + "\n" + "".join(added_vias)
        text = text[:via_start.start()] + f"VIAS {count} ;\n" + body.rstrip("\n") + text[via_end:]

    with open(arguments.out, "w") as handle:
        handle.write(text)
    print(f"splice nets {spliced} vias_added {len(added_vias)}")


if __name__ == "__main__":
    main()
