# Hand-off read-back report

import csv
import os
import re
import sys
import tomllib

out, signoff_dir, report_path, table_path = sys.argv[1:5]
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
contexts = {"func": ("clk", "axi"), "shift": ("clk",)}
failures = []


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

# Read the pins that sign-off knows to carry no path
with open("signoff/pb_top.toml", "rb") as file:
    allowed = {name for entry in tomllib.load(file).get("allow", [])
               if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]}


def exempt_pin(port):
    return port in allowed or re.sub(r"\[\d+\]$", "", port) in allowed

# Judge each group at each corner
lines = ["Read-back of the pb_top hand-off views against the specification's port budgets, in ps", "",
         f"Views: {os.path.realpath(out)} (wrapper timing of pb_top_CORNER.lib)",
         f"Sign-off: {os.path.realpath(signoff_dir)}", "",
         f"{'Mode':6} {'Group':10} {'Dir':7} {'Budget':>7} {'Corner':8} {'Timed':>9} "
         f"{'Setup view':>11} {'sign-off':>9} {'Hold view':>10} {'sign-off':>9}"]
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
                    fail(f"{port} has no {check} arc in pb_top_{corner}.lib ({mode} mode, budget {entry['budget']:.0f} ps)")
                untimed_seen.add((mode, port, check))
            worst[check] = min(slacks.values()) if slacks else None
            if worst[check] is None:
                fail(f"{group} {direction}s have no {check} arc at all in pb_top_{corner}.lib")
            elif worst[check] < 0:
                fail(f"{group} {direction}s miss {check} by {-worst[check]:.1f} ps at the {corner} corner, {mode} mode")
            if (mode, corner, check, group, direction) not in signoff:
                fail(f"sign-off gives no {check} figure for {group} {direction}s ({mode}, {corners[corner]})")
        timed = len([port for port in entry["ports"] if (mode, corner, "setup", port) in view])

        def figure(value):
            return "-" if value is None else f"{value:.1f}"
        setup_signoff = signoff.get((mode, corner, "setup", group, direction))
        hold_signoff = signoff.get((mode, corner, "hold", group, direction))
        lines.append(f"{mode:6} {group:10} {direction:7} {entry['budget']:7.0f} {corner:8} "
                     f"{timed:>4}/{len(entry['ports']):<4} {figure(worst['setup']):>11} {figure(setup_signoff):>9} "
                     f"{figure(worst['hold']):>10} {figure(hold_signoff):>9}")
        table.append((mode, group, direction, entry["budget"], corner, worst, setup_signoff, hold_signoff,
                      timed, len(entry["ports"])))

exempt = sorted({port for mode, port, check in untimed_seen if exempt_pin(port)})
lines += ["", f"Pins without arcs that sign-off lists as unread or constant: {', '.join(exempt) or 'none'}", ""]
lines.append("Verdict: " + ("FAIL\n  " + "\n  ".join(failures) if failures else "pass"))
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")

# Write the table of the documents
# The functional groups are shown at the slow corner for setup and the
# fast corner for hold, and the scan ports in the shift mode.
rows = []
for mode, group, direction, budget, corner, worst, setup_signoff, hold_signoff, timed, total in table:
    if (mode == "func" and group != "scan_*") or (mode == "shift" and group == "scan_*"):
        key = (mode, group, direction)
        row = next((row for row in rows if row["key"] == key), None)
        if row is None:
            row = {"key": key, "budget": budget, "timed": f"{timed} of {total}"}
            rows.append(row)
        if corner == "slow":
            row["setup"] = (worst["setup"], setup_signoff)
        if corner == "fast":
            row["hold"] = (worst["hold"], hold_signoff)


def cell(value):
    return "none" if value is None else f"{value:.1f}"


header = ("Ports", "Mode", "Budget", "Timed pins", "Setup, view", "Setup, sign-off", "Hold, view", "Hold, sign-off")
body = []
for row in rows:
    mode, group, direction = row["key"]
    body.append((f"``{group}`` {direction}s", mode, f"{row['budget']:.0f}", row["timed"],
                 cell(row["setup"][0]), cell(row["setup"][1]), cell(row["hold"][0]), cell(row["hold"][1])))
widths = [max(len(item[index]) for item in [header] + body) for index in range(len(header))]
rule = "  ".join("=" * width for width in widths)
with open(table_path, "w") as file:
    file.write(".. This table is generated by scripts/readback_report.py through make handoff-readback\n"
               ".. and copied here by make handoff-readback-table.\n\n")
    file.write(rule + "\n" + "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip() + "\n" + rule + "\n")
    for item in body:
        file.write("  ".join(text.ljust(width) for text, width in zip(item, widths)).rstrip() + "\n")
    file.write(rule + "\n")

print(f"readback: report in {report_path}")
if failures:
    raise SystemExit(f"readback: {len(failures)} faults")
print("readback: every budgeted port of the views meets its budget")
