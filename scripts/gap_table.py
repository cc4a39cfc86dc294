"""Setup gap of a level at a grade, by path class, from a sign-off run's timing at SS."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

# classes by level: (name, test on endpoint and startpoint), first match wins
LOOP_STATE = re.compile(r"^u_(rdq\d\.(valid|held|raw_|fresh|writes_ahead)|wrq\.(valid|head|youngest|wb|entry|count)"
                        r"|sb\.|age\.|arb\.)")
COMPARES = re.compile(r"^u_(wrq\.(rd\d_found|head_addr)|rdq\d\.raw_kept|sb\.(addr|prev_open|last|new\d_entry))")


def port(name):
    return "/" not in name and "$" not in name and "." not in name.split("[")[0]


def sched_class(end, start):
    if end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan ports in mission mode"
    if start.startswith("ret_") or end.startswith("rd0_rsp") or end.startswith("rd1_rsp") or end.startswith("u_rsp"):
        return "return path"
    if port(start) or port(end):
        return "port paths (requests in, issue out)"
    if COMPARES.match(end):
        return "queue and forwarding compares"
    return "arbiter and scoreboard loop"


def quad_class(end, start):
    if end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan ports in mission mode"
    if "sram" in end.lower() or re.search(r"/(addr|ce|we|wd|wmask|w_mask|wd_in|addr_in|ce_in|we_in)", end):
        return "SRAM inputs"
    if "sram" in start.lower() or re.search(r"/rd_out", start):
        return "SRAM outputs"
    if port(start) or port(end):
        return "port paths"
    return "bank logic"


def top_class(end, start):
    if end.startswith("scan_out") or start.startswith("scan_in"):
        return "scan ports in mission mode"
    if start.startswith("s_axil") or end.startswith("s_axil") or "axil" in end or "axil" in start:
        return "AXI4-Lite"
    if port(start) or port(end):
        return "port paths"
    if start.startswith("u_quad") and (end.startswith("u_sched/ret") or "merge" in end):
        return "return merge"
    if start.startswith("u_quad"):
        return "return merge"
    if "spine" in start or "spine" in end or end.startswith("u_quad") or start.startswith("u_sched/iss"):
        return "spine"
    return "other top logic"


CLASSES = {"ls_sched": sched_class, "ls_quad": quad_class, "ukiah_ls": top_class}


def slacks(run):
    """(kind, slack ns, endpoint, startpoint) of every max path, from the run's SS session."""
    tsv = pathlib.Path(run) / "timing" / "func" / "SS" / "sta.tsv"
    if not tsv.exists():
        raise SystemExit(f"gap_table: no {tsv}")
    rows = []
    for line in tsv.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] == "slack" and fields[1] == "max":
            if len(fields) < 7:
                raise SystemExit(f"gap_table: unparsed slack row in {tsv}: {line}")
            rows.append((fields[2], float(fields[4]), fields[5], fields[6]))
    if not rows:
        raise SystemExit(f"gap_table: no setup slack rows in {tsv}")
    return rows


def split(text):
    """Launch clock, cells, wires, input delay, capture clock, uncertainty, CRPR, setup or
    output delay and slack of one report (format full, times in ps as the kit's Liberty gives
    them)."""
    parts = {key: 0.0 for key in ("launch", "input", "cells", "wires", "capture", "uncertainty", "crpr",
                                  "setup", "output", "slack")}
    section = "arrival"
    previous = None
    for line in text.splitlines():
        stripped = line.strip()
        if "data arrival time" in stripped:
            section = "required"
            continue
        if "slack (" in stripped:
            parts["slack"] = float(stripped.split()[0])
            continue
        match = re.match(r"^(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(.*)$", stripped)
        if not match:
            continue
        delay = float(match.group(1))
        what = match.group(3)
        # an edge mark stands before pins and port delays alike
        edge = re.match(r"^[\^v]\s+(input external delay|output external delay)", what)
        if edge:
            what = edge.group(1)
        if section == "arrival":
            if what.startswith("clock network delay"):
                parts["launch"] += delay
            elif what.startswith("input external delay"):
                parts["input"] += delay
            elif what.startswith("clock "):
                continue
            elif what.startswith("time borrowed"):
                raise SystemExit(f"gap_table: a latch path: {line}")
            else:
                pin = re.match(r"^[\^v]\s+(\S+)", what)
                if not pin:
                    raise SystemExit(f"gap_table: unparsed path line: {line}")
                name = pin.group(1)
                instance = name.rsplit("/", 1)[0] if "/" in name else ""
                if previous is not None and instance and instance == previous:
                    parts["cells"] += delay
                else:
                    parts["wires"] += delay
                previous = instance
        else:
            if what.startswith("clock network delay"):
                parts["capture"] += delay
            elif what.startswith("clock uncertainty"):
                parts["uncertainty"] += delay
            elif what.startswith("clock reconvergence pessimism"):
                parts["crpr"] += delay
            elif what.startswith("library setup time"):
                parts["setup"] += delay
            elif what.startswith("output external delay"):
                parts["output"] += delay
    return parts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(CLASSES), help="ls_sched for both revisions of the scheduler")
    parser.add_argument("run", help="a sign-off run's folder")
    parser.add_argument("--title", default=None)
    parser.add_argument("--paths", action="store_true", help="also split the worst path of each class")
    parser.add_argument("--block-dir", default="build/pnr", help="partitions' views, for the top")
    args = parser.parse_args()

    rows = slacks(args.run)
    classify = CLASSES[args.level]
    table = {}
    for kind, slack, end, start in rows:
        name = classify(end, start)
        entry = table.setdefault(name, {"endpoints": 0, "failing": 0, "tns": 0.0, "worst": None})
        entry["endpoints"] += 1
        if slack < 0:
            entry["failing"] += 1
            entry["tns"] += slack
        if entry["worst"] is None or slack < entry["worst"][0]:
            entry["worst"] = (slack, end, start)
    wns = min(row[1] for row in rows)
    tns = sum(row[1] for row in rows if row[1] < 0)
    failing = sum(1 for row in rows if row[1] < 0)
    title = args.title or args.run
    print(f"{title}: WNS {1000 * wns:+.1f} ps, TNS {1000 * tns:+.1f} ps, {failing} of {len(rows)} endpoints fail")
    print(f"{'class':40s} {'failing':>8s} {'TNS ps':>9s} {'worst ps':>9s}  worst path")
    for name in sorted(table, key=lambda key: table[key]["worst"][0]):
        entry = table[name]
        slack, end, start = entry["worst"]
        print(f"{name:40s} {entry['failing']:8d} {1000 * entry['tns']:+9.1f} {1000 * slack:+9.1f}  {start} -> {end}")

    if args.paths:
        folder = pathlib.Path(args.run) / "gap"
        folder.mkdir(exist_ok=True)
        names = sorted(table, key=lambda key: table[key]["worst"][0])
        (folder / "endpoints.txt").write_text("\n".join(table[name]["worst"][1] for name in names) + "\n")
        env = dict(os.environ, LEVEL=args.level, PLATFORM_DIR=os.environ.get("PLATFORM_DIR", "/opt/orfs/flow/platforms/asap7"),
                   OUT_DIR=str(folder), BLOCK_DIR=args.block_dir, RUN=args.run,
                   ENDPOINTS=str(folder / "endpoints.txt"), REPORT=str(folder / "paths.rpt"))
        if "CLK_PERIOD" not in env:
            raise SystemExit("gap_table: CLK_PERIOD is not set")
        tool = os.environ.get("OPENROAD", "openroad")
        result = subprocess.run([tool, "-no_init", "-no_splash", "-threads", "4", "-exit",
                                 str(pathlib.Path(__file__).parent / "gap_paths.tcl")],
                                env=env, capture_output=True, text=True)
        (folder / "paths.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "gap_paths:" not in result.stdout:
            raise SystemExit(f"gap_table: path session failed, see {folder / 'paths.log'}")
        reports = (folder / "paths.rpt").read_text().split("ENDPOINT ")[1:]
        if len(reports) != len(names):
            raise SystemExit("gap_table: path report count differs from the classes")
        print()
        print(f"{'class':40s} {'launch':>7s} {'in':>6s} {'cells':>7s} {'wires':>7s} {'capture':>8s} {'unc':>6s} "
              f"{'crpr':>5s} {'setup':>6s} {'out':>6s} {'slack':>7s} {'sign-off':>8s}")
        for name, report in zip(names, reports):
            parts = split(report)
            if abs(parts["slack"] - 1000 * table[name]["worst"][0]) > 2.0:
                raise SystemExit(f"gap_table: {name}: slack {parts['slack']:.1f} ps here, "
                                 f"{1000 * table[name]['worst'][0]:.1f} ps in sign-off")
            print(f"{name:40s} {parts['launch']:7.1f} {parts['input']:6.1f} {parts['cells']:7.1f} {parts['wires']:7.1f} "
                  f"{parts['capture']:8.1f} {parts['uncertainty']:6.1f} {parts['crpr']:5.1f} {parts['setup']:6.1f} "
                  f"{parts['output']:6.1f} {parts['slack']:+7.1f} {1000 * table[name]['worst'][0]:+8.1f}")


if __name__ == "__main__":
    main()
