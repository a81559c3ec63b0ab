# Hand-off read-back report

import csv
import os
import re
import sys
import tomllib

out, level, signoff_dir, flat_dir, report_path, table_path = sys.argv[1:7]
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
contexts = {"func": ("clk", "axi") if level == "pb_top" else ("clk",), "shift": ("clk",)}
optimism_limit = 2.0
failures = []
notes = []


def fail(text):
    print(f"readback: {text}")
    failures.append(text)


# Read the budgets
ports = {}
groups = {}
with open(f"{out}/ports.tsv") as file:
    for port, direction, mode, group, low, high, clock, reference in csv.reader(file, delimiter="\t"):
        ports[(mode, port)] = (direction, group, clock)
        groups.setdefault((mode, group, direction), {"budget": float(high), "ports": set()})["ports"].add(port)

# Parse the endpoint reports
# Every line must be a header, a rule or an endpoint, so that no slack
# is lost to a line that the parser does not know.
row_form = re.compile(r"(\S+) \((\S+)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)")
other_forms = [r"", r"(max_delay/setup|min_delay/hold) group \S+", r"Required\s+Actual", r"Endpoint\s+Delay\s+Delay\s+Slack",
               r"-+", r"No paths found\."]
view = {}
for mode, names in contexts.items():
    for context in names:
        for corner in corners:
            for check in ("setup", "hold"):
                path = f"{out}/{mode}_{context}_{corner}.{check}.rpt"
                if not os.path.isfile(path):
                    fail(f"{os.path.basename(path)} is missing")
                    continue
                with open(path) as file:
                    for number, line in enumerate(file, 1):
                        text = line.rstrip("\n")
                        match = row_form.fullmatch(text.strip())
                        if not match:
                            if not any(re.fullmatch(form, text.strip()) for form in other_forms):
                                fail(f"{os.path.basename(path)} line {number} cannot be parsed: {text}")
                            continue
                        endpoint, kind, required, actual, slack = match.groups()[:5]
                        port = endpoint.removeprefix("u_slice/")
                        if (mode, port) not in ports:
                            fail(f"{os.path.basename(path)} line {number} ends at {endpoint}, which has no budget")
                            continue
                        view[(mode, corner, check, port)] = float(slack)

# Read the sign-off figures
# Each endpoint row of sign-off's timing facts names the start of its
# worst path. A group's input figure is the worst of the endpoints whose
# worst path starts at one of its ports, and its output figure the worst
# of its ports.
signoff = {}
for mode in contexts:
    for corner, process in corners.items():
        path = f"{signoff_dir}/timing/{mode}/{process}/sta.tsv"
        if not os.path.isfile(path):
            fail(f"sign-off timing facts {path} are missing")
            continue
        with open(path) as file:
            for fields in csv.reader(file, delimiter="\t", quoting=csv.QUOTE_NONE):
                if fields[0] != "slack":
                    continue
                if len(fields) != 7:
                    fail(f"{path}: a slack row of {len(fields)} fields")
                    continue
                _, side, kind, _, slack, end, start = fields
                check = {"setup": "setup", "hold": "hold", "output setup": "setup", "output hold": "hold"}.get(kind)
                port = end if kind.startswith("output") else start
                if check and (mode, port) in ports:
                    key = (mode, corner, check, ports[(mode, port)][1], ports[(mode, port)][0])
                    signoff[key] = min(signoff.get(key, float("inf")), 1000 * float(slack))

# Read the flat figures
# The top's views stand for the slice as flat timing sees it, at the
# corners and in the mode that flat timing covers. Each port's row gives
# the worst path that starts or ends there.
# Flat timing counts each budget from the mean over every register of
# the slice, the views from the mean over the top's own registers. Each
# flat figure is moved to the views' arrival before the two are compared.
flat = {}
if level == "pb_top":
    for corner in ("slow", "fast"):
        path = f"{flat_dir}/ports_{corner}.tsv"
        arrivals_path = f"{flat_dir}/reference_{corner}.tsv"
        if not os.path.isfile(path) or not os.path.isfile(arrivals_path):
            fail(f"flat timing facts {path} or {arrivals_path} are missing")
            continue
        with open(arrivals_path) as file:
            flat_arrival = {clock: (float(early), float(late)) for clock, pin, early, late in csv.reader(file, delimiter="\t")}
        with open(f"{out}/reference_func_{corner}.tsv") as file:
            view_arrival = {clock: (float(early), float(late)) for pin, clock, early, late in csv.reader(file, delimiter="\t")}
        with open(path) as file:
            for port, check, slack in csv.reader(file, delimiter="\t"):
                if ("func", port) in ports:
                    direction, group, clock = ports[("func", port)]
                    early = view_arrival[clock][0] - flat_arrival[clock][0]
                    late = view_arrival[clock][1] - flat_arrival[clock][1]
                    shift = {("input", "hold"): early, ("input", "setup"): -late,
                             ("output", "setup"): early, ("output", "hold"): -late}[(direction, check)]
                    key = ("func", corner, check, group, direction)
                    flat[key] = min(flat.get(key, float("inf")), float(slack) + shift)


# Read each partition's own port timing
# Sign-off records the worst path of each endpoint only, so a port group
# whose paths are never the worst at their ends has no sign-off figure,
# and another's figure can miss a path that is not its end's worst. The
# read-back times the partition's netlist on its hand-off wires, which are
# sign-off's extraction, port by port, and the reference of a group is the
# worse of that and the sign-off figure.
if level != "pb_top":
    for mode in contexts:
        for corner in corners:
            path = f"{out}/level_ports_{mode}_{corner}.tsv"
            if not os.path.isfile(path):
                fail(f"the level's own port timing {path} is missing")
                continue
            with open(path) as file:
                for port, check, slack in csv.reader(file, delimiter="\t"):
                    if (mode, port) not in ports:
                        fail(f"{path} times {port}, which has no budget")
                        continue
                    direction, group, clock = ports[(mode, port)]
                    key = (mode, corner, check, group, direction)
                    flat[key] = min(flat.get(key, float("inf")), float(slack))


def reference(key):
    if level == "pb_top":
        return flat.get(key, signoff.get(key))
    known = [figures[key] for figures in (flat, signoff) if key in figures]
    return min(known) if known else None


# Read the pins that sign-off knows to carry no path
with open(f"signoff/{level}.toml", "rb") as file:
    allowed = {name for entry in tomllib.load(file).get("allow", [])
               if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]}


def exempt_pin(port):
    return port in allowed or re.sub(r"\[\d+\]$", "", port) in allowed

# Judge each group at each corner
lines = [f"Read-back of the {level} hand-off views against the specification's port budgets, in ps", "",
         f"Views: {os.path.realpath(out)} (wrapper timing of {level}_CORNER.lib)",
         f"Sign-off: {os.path.realpath(signoff_dir)}",
         f"Flat timing: {os.path.realpath(flat_dir) if level == 'pb_top' else 'the level netlist on its hand-off wires, port by port'}", "",
         f"{'Mode':6} {'Group':10} {'Dir':7} {'Budget':>7} {'Corner':8} {'Timed':>9} "
         f"{'Setup view':>11} {'flat':>7} {'sign-off':>9} {'Hold view':>10} {'flat':>7} {'sign-off':>9}"]
table = []
untimed_seen = set()
for (mode, group, direction), entry in sorted(groups.items()):
    for corner in corners:
        worst = {}
        for check in ("setup", "hold"):
            slacks = {port: view[(mode, corner, check, port)] for port in entry["ports"]
                      if (mode, corner, check, port) in view}
            untimed = sorted(entry["ports"] - set(slacks))
            for port in untimed:
                if not exempt_pin(port) and (mode, port, check) not in untimed_seen:
                    fail(f"{port} has no {check} arc in {level}_{corner}.lib ({mode} mode, budget {entry['budget']:.0f} ps)")
                untimed_seen.add((mode, port, check))
            worst[check] = min(slacks.values()) if slacks else None
            if worst[check] is None:
                fail(f"{group} {direction}s have no {check} arc at all in {level}_{corner}.lib")
            elif worst[check] < 0 and (level == "pb_top" or (reference((mode, corner, check, group, direction)) or 0) < 0):
                fail(f"{group} {direction}s miss {check} by {-worst[check]:.1f} ps at the {corner} corner, {mode} mode")
            elif worst[check] < 0:
                # A partition's view knows no clock path that its arcs share
                # with the register that a budget counts from, so it can read
                # below a budget that its sign-off meets.
                notes.append(f"pessimistic below budget: {group} {direction}s read {worst[check]:.1f} ps of {check} slack in the view at the "
                             f"{corner} corner, {mode} mode, against {reference((mode, corner, check, group, direction)):.1f} ps")
            if (mode, corner, check, group, direction) not in signoff:
                if level == "pb_top" or (mode, corner, check, group, direction) not in flat:
                    fail(f"sign-off gives no {check} figure for {group} {direction}s ({mode}, {corners[corner]})")
                else:
                    notes.append(f"sign-off gives no {check} figure for {group} {direction}s ({mode}, {corners[corner]}), "
                                 f"so the level's own timing stands")
            bound = reference((mode, corner, check, group, direction))
            if worst[check] is not None and bound is not None and worst[check] - bound > optimism_limit:
                fail(f"{group} {direction}s read {worst[check] - bound:.1f} ps more {check} slack in the view than "
                     f"the reference at the {corner} corner, {mode} mode")
        timed = len([port for port in entry["ports"] if (mode, corner, "setup", port) in view])

        def figure(value):
            return "-" if value is None else f"{value:.1f}"
        setup_signoff = signoff.get((mode, corner, "setup", group, direction))
        hold_signoff = signoff.get((mode, corner, "hold", group, direction))
        setup_flat = flat.get((mode, corner, "setup", group, direction))
        hold_flat = flat.get((mode, corner, "hold", group, direction))
        lines.append(f"{mode:6} {group:10} {direction:7} {entry['budget']:7.0f} {corner:8} "
                     f"{timed:>4}/{len(entry['ports']):<4} {figure(worst['setup']):>11} {figure(setup_flat):>7} "
                     f"{figure(setup_signoff):>9} {figure(worst['hold']):>10} {figure(hold_flat):>7} {figure(hold_signoff):>9}")
        table.append((mode, group, direction, entry["budget"], corner, worst, (setup_flat, setup_signoff),
                      (hold_flat, hold_signoff), timed, len(entry["ports"])))

exempt = sorted({port for mode, port, check in untimed_seen if exempt_pin(port)})
lines += ["", f"Pins without arcs that sign-off lists as unread or constant: {', '.join(exempt) or 'none'}", ""]
lines += [f"Note: {note}" for note in notes] + [""]
lines.append("Verdict: " + ("FAIL\n  " + "\n  ".join(failures) if failures else "pass"))
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")

# Write the table of the documents
# The functional groups are shown at the slow corner for setup and the
# fast corner for hold, and the scan ports in the shift mode. Each level's
# rows are written alone, and the documents join the three.
rows = []
for mode, group, direction, budget, corner, worst, setup_reference, hold_reference, timed, total in table:
    if (mode == "func" and group != "scan_*") or (mode == "shift" and group == "scan_*"):
        key = (mode, group, direction)
        row = next((row for row in rows if row["key"] == key), None)
        if row is None:
            row = {"key": key, "budget": budget, "timed": f"{timed} of {total}"}
            rows.append(row)
        if corner == "slow":
            row["setup"] = (worst["setup"], *setup_reference)
        if corner == "fast":
            row["hold"] = (worst["hold"], *hold_reference)


def cell(value):
    return "none" if value is None else f"{value:.1f}"


with open(table_path, "w") as file:
    for row in rows:
        mode, group, direction = row["key"]
        print(level, f"``{group}`` {direction}s", mode, f"{row['budget']:.0f}", row["timed"],
              *[cell(value) for value in row["setup"] + row["hold"]], sep="\t", file=file)

print(f"readback: report in {report_path}")
if failures:
    raise SystemExit(f"readback: {len(failures)} faults")
print(f"readback: every budgeted port of the {level} views meets its budget and reads no more than "
      f"{optimism_limit:.0f} ps over its reference")
