#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class CheckError(Exception):
    pass


def read_result(path, keys, repeated=()):
    """Key and value lines that a session wrote, each key known and, unless repeated, given once."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    values = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        parts = line.split(None, 1)
        if len(parts) != 2:
            raise CheckError(f"{path}:{number}: unparsed line: {line!r}")
        key, value = parts
        if any(re.fullmatch(pattern, key) for pattern in repeated):
            values.setdefault(key, []).append(value)
        elif any(re.fullmatch(pattern, key) for pattern in keys):
            if key in values:
                raise CheckError(f"{path}:{number}: {key} given twice")
            values[key] = value
        else:
            raise CheckError(f"{path}:{number}: unknown key {key}")
    if values.get("complete") != "1":
        raise CheckError(f"{path} is incomplete")
    return values


def number(values, key, path):
    if key not in values:
        raise CheckError(f"{path}: no {key}")
    try:
        return float(values[key])
    except ValueError:
        raise CheckError(f"{path}: {key} is not a number: {values[key]!r}")


def scan_log(path):
    """Faults that a session only warns about: parasitics that name nothing, cells without a view."""
    path = Path(path)
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    faults = []
    for line in path.read_text(errors="replace").splitlines():
        if re.search(r"\.spef line \d+", line):
            faults.append(line.strip())
        match = re.search(r"module (\S+) not found", line)
        if match and not PHYSICAL.match(match.group(1)):
            faults.append(line.strip())
    if faults:
        raise CheckError(f"{path}: {len(faults)} warnings on parasitics or links, first: {faults[0]}")


def verdict(name, failures, estimates, final):
    for failure in failures:
        print(f"- FAIL: {failure}")
    for estimate in estimates:
        print(f"- estimate: {estimate}")
    if failures or (estimates and final):
        print(f"{name}: FAIL")
        return 1
    print(f"{name}: {'PASS (estimate)' if estimates else 'PASS'}")
    return 0


def check_timing(args):
    failures = []
    estimates = set()
    seen = set()
    keys = [r"parasitics", r"corner", r"mode", r"clocks", r"unannotated_drivers", r"unloaded_inputs", r"open_outputs",
            r"(setup|hold)_(wns_ps|tns_ps|violations)", r"complete"]
    print("| mode | corner | parasitics | clocks | setup WNS (ps) | setup TNS (ps) | setup failing | hold WNS (ps) "
          "| hold TNS (ps) | hold failing |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for result, log in zip(args.results, args.logs):
        try:
            scan_log(log)
            values = read_result(result, keys)
            row = []
            for check in ("setup", "hold"):
                wns = number(values, f"{check}_wns_ps", result)
                row += [f"{wns:.1f}", f"{number(values, f'{check}_tns_ps', result):.1f}",
                        f"{int(number(values, f'{check}_violations', result))}"]
                if wns < 0:
                    failures.append(f"{check} misses by {-wns:.1f} ps in {values['mode']} at {values['corner']}")
        except CheckError as error:
            failures.append(str(error))
            continue
        seen.add((values["mode"], values["corner"]))
        if values["parasitics"] != "extracted":
            estimates.add(f"parasitics are {values['parasitics']}, not extracted")
        else:
            # input ports and outputs that drive nothing have nothing to annotate
            missing = (number(values, "unannotated_drivers", result) - number(values, "unloaded_inputs", result)
                       - number(values, "open_outputs", result))
            if missing != 0:
                failures.append(f"{result}: {values['unannotated_drivers']} drivers without parasitics, "
                                f"{values['unloaded_inputs']} of them input ports that drive nothing, "
                                f"{values['open_outputs']} outputs that drive nothing")
        if values["clocks"] != "propagated":
            estimates.add("clocks are ideal, because no level has a clock tree yet")
        print(f"| {values['mode']} | {values['corner']} | {values['parasitics']} | {values['clocks']} | "
              + " | ".join(row) + " |")
    for mode in args.modes:
        for corner in args.corners:
            if (mode, corner) not in seen:
                failures.append(f"no result for {mode} at {corner}")
    print()
    return verdict("flat_timing", failures, sorted(estimates), args.final)


def check_clock(args):
    failures = []
    estimates = set()
    limits = dict(item.split("=") for item in args.insertion)
    keys = [r"parasitics", r"corner", r"clock_tree", r"untreed_sinks", r"widest_clock_net", r"unclocked_sinks",
            r"\w+_(sinks|insertion_ps|earliest_ps|skew_ps)", r"\w+_level_\w+", r"complete"]
    rows = []
    for result, log in zip(args.results, args.logs):
        try:
            scan_log(log)
            values = read_result(result, keys)
            if values["clock_tree"] != "1":
                failures.append(f"no clock tree at {values['corner']}: {values['untreed_sinks']} register and "
                                f"macro clock pins hang on nets without a tree (widest {values['widest_clock_net']})")
                continue
            if number(values, "unclocked_sinks", result) > 0:
                failures.append(f"{result}: {values['unclocked_sinks']} clock pins reached by no rising clock edge")
            if values["parasitics"] != "extracted":
                estimates.add(f"parasitics are {values['parasitics']}, not extracted")
            for clock, limit in limits.items():
                insertion = number(values, f"{clock}_insertion_ps", result)
                skew = number(values, f"{clock}_skew_ps", result)
                rows.append((clock, values["corner"], int(number(values, f"{clock}_sinks", result)),
                             number(values, f"{clock}_earliest_ps", result), insertion, float(limit), skew))
                if insertion > float(limit):
                    failures.append(f"{clock} insertion delay {insertion:.1f} ps at {values['corner']}, limit {limit}")
                if skew > args.skew:
                    failures.append(f"{clock} skew {skew:.1f} ps at {values['corner']}, limit {args.skew:.0f}")
                for key in sorted(values):
                    if key.startswith(f"{clock}_level_"):
                        print(f"- {clock} at {values['corner']}, {key[len(clock) + 7:]}: "
                              "sinks, min, mean and max (ps) " + values[key])
        except CheckError as error:
            failures.append(str(error))
    if rows:
        print("| clock | corner | sinks | earliest (ps) | insertion (ps) | limit (ps) | skew (ps) |")
        print("|---|---|---|---|---|---|---|")
        for clock, corner, sinks, earliest, insertion, limit, skew in rows:
            print(f"| {clock} | {corner} | {sinks} | {earliest:.1f} | {insertion:.1f} | {limit:.0f} | {skew:.1f} |")
        print(f"\nSkew limit {args.skew:.0f} ps over every level's register and macro clock pins.")
    print()
    return verdict("clock_tree", failures, sorted(estimates), args.final)


def check_utilization(args):
    failures = []
    targets = dict(item.split("=") for item in args.targets)
    required = ["level", "core_area_um2", "cell_area_um2", "tap_area_um2", "macro_area_um2", "utilization_pct"]
    print("| level | core (um2) | cells (um2) | taps (um2) | macros (um2) | utilization | target |")
    print("|---|---|---|---|---|---|---|")
    channels = []
    for log in args.logs:
        path = Path(log)
        if not path.is_file():
            failures.append(f"{log} is missing")
            continue
        values = {}
        for line in path.read_text().splitlines():
            parts = line.split()
            if parts and parts[0] in required + ["complete"]:
                if parts[0] in values:
                    failures.append(f"{log}: {parts[0]} given twice")
                values[parts[0]] = parts[1] if len(parts) == 2 else None
            elif parts and parts[0] == "channel_um":
                if len(parts) != 4:
                    failures.append(f"{log}: unparsed line: {line!r}")
                    continue
                channels.append((parts[1], parts[2], float(parts[3])))
        missing = [key for key in required + ["complete"] if not values.get(key)]
        if missing:
            failures.append(f"{log}: no {', '.join(missing)}")
            continue
        level = values["level"]
        utilization = float(values["utilization_pct"])
        target = targets.get(level)
        if target is None:
            target_text = "none"
        else:
            target_text = f"{float(target):.0f}% +- {args.tolerance:.0f}"
            if abs(utilization - float(target)) > args.tolerance:
                failures.append(f"{level} utilization {utilization:.2f}% against {target_text}")
        print(f"| {level} | {float(values['core_area_um2']):.1f} | {float(values['cell_area_um2']):.1f} | "
              f"{float(values['tap_area_um2']):.1f} | {float(values['macro_area_um2']):.1f} | {utilization:.2f}% | "
              f"{target_text} |")
    if args.channels:
        if len(channels) < args.channels:
            failures.append(f"{len(channels)} plain channels found, expected {args.channels}")
        print("\n| west | east | channel (um) | limit (um) |")
        print("|---|---|---|---|")
        for west, east, width in channels:
            print(f"| {west} | {east} | {width:.3f} | {args.channel_limit:.0f} |")
            if width > args.channel_limit:
                failures.append(f"channel between {west} and {east} is {width:.3f} um")
    print()
    return verdict("utilization", failures, [], args.final)


def plain(name):
    return name.replace("\\", "")


def check_ir(args):
    failures = []
    estimates = set()
    keys = [r"activity", r"activity_pins", r"cell_power_mw", r"corner", r"net", r"supply_v", r"complete"]
    repeated = [r"case", r"load", r"load_drop"]
    levels = {}
    for result in args.results:
        try:
            values = read_result(result, keys, repeated)
        except CheckError as error:
            failures.append(str(error))
            continue
        level = Path(result).stem.rsplit("_", 1)[0]
        if values["activity"] == "default":
            estimates.add("standard-cell power from default activities, not the workload")
        else:
            if "activity_pins" not in values:
                failures.append(f"{result}: no activity annotation")
                continue
            annotated, unannotated = (int(count) for count in values["activity_pins"].split())
            share = 100.0 * annotated / max(annotated + unannotated, 1)
            print(f"- {level} {values['net']}: activity of {annotated} pins from {values['activity']}, "
                  f"{unannotated} pins without ({share:.1f}% annotated)")
            if share < args.annotated_pct:
                failures.append(f"{result}: only {share:.1f}% of pins have the workload's activity, "
                                f"at least {args.annotated_pct:.0f}% needed")
        supply = number(values, "supply_v", result)
        cases = []
        for case in values.get("case", []):
            match = re.fullmatch(r"(\S+) total_mw (\S+) drop_mv (\S+) at (.+)", case)
            if not match:
                failures.append(f"{result}: unparsed case: {case!r}")
                continue
            cases.append((float(match.group(3)), match.group(1), float(match.group(2)), match.group(4)))
        if not cases:
            failures.append(f"{result}: no case was run")
            continue
        loads = {}
        masters = {}
        for load in values.get("load", []):
            label, name, master, mw = load.split()
            loads.setdefault(label, []).append((name, float(mw)))
            masters[name] = master
        drops = {}
        for load in values.get("load_drop", []):
            label, name, mv = load.split()
            drops.setdefault(label, {})[name] = float(mv)
        worst = max(cases)
        levels[(level, values["net"])] = dict(worst=worst, supply=supply, cell=number(values, "cell_power_mw", result),
                                             cases=len(cases), loads=loads.get(worst[1], []),
                                             masters=masters, drops=drops, all_cases=cases)

    limit = args.level_pct
    print("| level | net | cases | cell power (mW) | worst case | power (mW) | drop (mV) | least of the cases (mV) "
          "| drop | limit |")
    print("|---|---|---|---|---|---|---|---|---|---|")
    for (level, net), data in sorted(levels.items()):
        drop, label, total, where = data["worst"]
        pct = 0.1 * drop / data["supply"]
        print(f"| {level} | {net} | {data['cases']} | {data['cell']:.2f} | {plain(label)} | {total:.2f} | {drop:.2f} | "
              f"{min(data['all_cases'])[0]:.2f} | {pct:.2f}% | {limit:.1f}% |")
        if pct > limit:
            failures.append(f"{level} {net} drops {pct:.2f}% at {where}, limit {limit:.1f}%")

    # drops of the levels add
    for net in args.nets:
        top = levels.get((args.top, net))
        if top is None:
            failures.append(f"no result for {args.top} {net}")
            continue
        for level in args.partitions:
            if (level, net) not in levels:
                failures.append(f"no result for {level} {net}")
        print(f"\n{net}, drop at each partition's pins at the top, in the top's case that is worst for it, and the "
              "partition's own worst drop:\n")
        print("| partition | top case | at its pins (mV) | inside (mV) | total | limit |")
        print("|---|---|---|---|---|---|")
        worst = {}
        for drop, label, total, where in top["all_cases"]:
            for name, mv in top["drops"].get(label, {}).items():
                if name not in worst or mv > worst[name][0]:
                    worst[name] = (mv, label)
        if not worst:
            failures.append(f"{args.top} {net}: no drop at any partition's pins")
        for name, (mv, label) in sorted(worst.items()):
            master = top["masters"].get(name)
            if master not in args.partitions or (master, net) not in levels:
                failures.append(f"partition {name} ({master}) has no result among {args.partitions}")
                continue
            inside = levels[(master, net)]["worst"][0]
            pct = 0.1 * (mv + inside) / top["supply"]
            print(f"| {plain(name)} | {plain(label)} | {mv:.2f} | {inside:.2f} | {pct:.2f}% | {args.total_pct:.1f}% |")
            if pct > args.total_pct:
                failures.append(f"{net} at {name}: {pct:.2f}% in all, limit {args.total_pct:.1f}%")

    # SRAM power as used
    for (level, net), data in sorted(levels.items()):
        if net != args.nets[0] or not data["loads"]:
            continue
        print(f"\nPower of each load in the worst case of {level} ({plain(data['worst'][1])}):\n")
        print("| instance | power (mW) |")
        print("|---|---|")
        for name, mw in data["loads"]:
            print(f"| {plain(name)} | {mw:.3f} |")
    print()
    return verdict("ir_drop", failures, sorted(estimates), args.final)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--final", action="store_true", help="an estimate fails")
    commands = parser.add_subparsers(dest="command", required=True)

    timing = commands.add_parser("timing")
    timing.add_argument("--modes", nargs="+", required=True)
    timing.add_argument("--corners", nargs="+", required=True)
    timing.add_argument("--results", nargs="+", required=True)
    timing.add_argument("--logs", nargs="+", required=True)

    clock = commands.add_parser("clock")
    clock.add_argument("--insertion", nargs="+", required=True, help="CLOCK=PS")
    clock.add_argument("--skew", type=float, required=True)
    clock.add_argument("--results", nargs="+", required=True)
    clock.add_argument("--logs", nargs="+", required=True)

    utilization = commands.add_parser("utilization")
    utilization.add_argument("--targets", nargs="+", required=True, help="LEVEL=PCT")
    utilization.add_argument("--tolerance", type=float, required=True)
    utilization.add_argument("--channels", type=int, default=0)
    utilization.add_argument("--channel-limit", type=float, default=0.0)
    utilization.add_argument("--logs", nargs="+", required=True)

    ir = commands.add_parser("ir")
    ir.add_argument("--top", required=True)
    ir.add_argument("--partitions", nargs="+", required=True)
    ir.add_argument("--nets", nargs="+", required=True)
    ir.add_argument("--level-pct", type=float, required=True)
    ir.add_argument("--total-pct", type=float, required=True)
    ir.add_argument("--annotated-pct", type=float, required=True)
    ir.add_argument("--results", nargs="+", required=True)

    args = parser.parse_args()
    if args.command in ("timing", "clock") and len(args.results) != len(args.logs):
        parser.error("each result needs its log")
    try:
        return {"timing": check_timing, "clock": check_clock, "utilization": check_utilization,
                "ir": check_ir}[args.command](args)
    except CheckError as error:
        print(f"- FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
