#!/usr/bin/env python3
"""Compare the top's sign-off slack by group with an earlier release's run."""

import argparse
import fnmatch
import re
import sys

# Port groups of the top's budgets, as the port constraints name them
PORT_GROUPS = ["wr*", "rd*", "fr*", "eg*", "s_axi_*", "axi_phase", "scan_*", "clk", "axi_clk", "rst_n", "axi_rst_n"]
CASES = [("func", "SS", "max"), ("func", "FF", "min"), ("shift", "SS", "max"), ("shift", "FF", "min")]


def port_group(name):
    for pattern in PORT_GROUPS:
        if fnmatch.fnmatch(name, pattern):
            return "ports " + pattern
    return None


def group_of(endpoint, startpoint):
    """Port group of a port path, else the endpoint's top-level instance."""
    if "/" not in endpoint:
        return port_group(endpoint) or "ports " + endpoint
    start = startpoint.split("/")[0]
    if "/" not in startpoint and port_group(start):
        return port_group(start)
    instance = endpoint.rsplit("/", 1)[0]
    match = re.match(r"^(u_[a-z_]+\d?|g_[a-z]+\[\d+\]|spare_\d+)", instance)
    return match.group(1) if match else instance.split(".")[0]


def read_run(folder, mode, corner, kind, changed):
    path = f"{folder}/timing/{mode}/{corner}/sta.tsv"
    groups = {}
    change = {}
    try:
        handle = open(path)
    except OSError:
        raise SystemExit(f"compare: {path} is missing")
    with handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1] != kind:
                continue
            if len(fields) < 7:
                raise SystemExit(f"compare: unparsed slack line in {path}: {line.strip()}")
            check, slack, endpoint, startpoint = fields[2], float(fields[4]) * 1000, fields[5], fields[6]
            target = change if any(re.search(pattern, endpoint) for pattern in changed) else groups
            key = (check, group_of(endpoint, startpoint) if target is groups else endpoint)
            if key not in target or slack < target[key][0]:
                target[key] = (slack, endpoint, startpoint)
    if not groups:
        raise SystemExit(f"compare: no slack lines in {path}")
    return groups, change


def summarize(folder, changed):
    """Worst slack of every group outside the change, and every endpoint of the change."""
    groups = {}
    change = {}
    for mode, corner, kind in CASES:
        outside, inside = read_run(folder, mode, corner, kind, changed)
        for key, value in outside.items():
            groups[(mode, corner) + key] = value[0]
        for key, value in inside.items():
            change[(mode, corner) + key] = (value[0], value[2])
    return groups, change


def read_summary(path):
    groups = {}
    try:
        handle = open(path)
    except OSError:
        raise SystemExit(f"compare: {path} is missing")
    with handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 5 or fields[0] != "group":
                raise SystemExit(f"compare: unparsed line in {path}: {line.strip()}")
            groups[tuple(fields[1:4]) + (fields[4].rsplit(" ", 1)[0],)] = float(fields[4].rsplit(" ", 1)[1])
    if not groups:
        raise SystemExit(f"compare: no groups in {path}")
    return groups


def write_summary(path, groups, change, note):
    with open(path, "w") as out:
        out.write(f"# {note}\n")
        out.write("# Written by scripts/compare_runs.py: worst slack in ps of every group outside the change\n")
        for key in sorted(groups):
            out.write("group\t" + "\t".join(key[:3]) + f"\t{key[3]} {groups[key]:.1f}\n")
        for key in sorted(change):
            out.write("# change\t" + "\t".join(key) + f"\t{change[key][0]:.1f}\t{change[key][1]}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="sign-off run folder to summarize")
    parser.add_argument("--changed", action="append", default=[], help="regular expression of an endpoint of the change")
    parser.add_argument("--summary", required=True, help="summary to write")
    parser.add_argument("--base", help="summary of the earlier release to compare with")
    parser.add_argument("--loss-limit", type=float, default=2.0)
    parser.add_argument("--note", help="first line of the summary")
    args = parser.parse_args()

    groups, change = summarize(args.run, args.changed)
    write_summary(args.summary, groups, change, args.note or f"groups of {args.run}")
    print(f"compare: {len(groups)} groups and {len(change)} endpoints of the change in {args.run}")
    for key, (slack, start) in sorted(change.items()):
        if key[2] in ("setup", "hold") and key[0] == "func":
            print(f"compare: change endpoint {key[3]} {key[0]} {key[1]} {key[2]} {slack:+.1f} ps from {start}")
    if args.base and args.changed and not change:
        print("compare: FAIL no endpoint of the change was found")
        sys.exit(1)
    if not args.base:
        return

    base = read_summary(args.base)
    misses = []
    changes = []
    for key in sorted(set(base) | set(groups)):
        if key not in base or key not in groups:
            misses.append(f"{' '.join(key)}: group in only one run")
            continue
        delta = groups[key] - base[key]
        changes.append((delta, key))
        if delta < -args.loss_limit:
            misses.append(f"{' '.join(key)}: {base[key]:.1f} -> {groups[key]:.1f} ps ({delta:+.1f})")
    delta, key = min(changes)
    print(f"compare: {len(changes)} groups against {args.base}, the largest loss {delta:+.1f} ps on {' '.join(key)}")
    for miss in misses:
        print(f"compare: FAIL {miss}")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
