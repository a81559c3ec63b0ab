# Hand-off read-back report

import csv
import os
import re
import sys
import tomllib

out, level, signoff_dir, flat_dir, report_path, table_path = sys.argv[1:7]
corners = {"slow": "SS", "typical": "TT", "fast": "FF"}
contexts = {"func": ("clk", "axi") if level == "pb_top" else ("clk",), "shift": ("clk",)}
limit = 2.0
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
# the slice, the views from the mean over the top's own registers, and
# its port table takes no reconvergence credit, as a view can take none.
# Each flat figure is moved to the views' register and to the side that
# sign-off reads before the two are compared. The flat timer counts an
# output from the early arrival for setup and the late one for hold, and
# the views from the late one and the early one.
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
                    view_early, view_late = view_arrival[clock]
                    flat_early, flat_late = flat_arrival[clock]
                    shift = {("input", "hold"): view_early - flat_early, ("input", "setup"): flat_late - view_late,
                             ("output", "setup"): view_late - flat_early,
                             ("output", "hold"): flat_late - view_early}[(direction, check)]
                    key = ("func", corner, check, group, direction)
                    flat[key] = min(flat.get(key, float("inf")), float(slack) + shift)


# Read the level's own port timing
# Sign-off records the worst path of each endpoint only, so a port group
# whose paths are never the worst at their ends has no sign-off figure,
# and another's figure can miss a path that is not its end's worst. The
# read-back times the level's netlist on its hand-off wires, which are
# sign-off's extraction, port by port, and the reference of a group is the
# worse of that and the sign-off figure. At the top, flat timing of the
# slice is a second reference.
level_ports = {}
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
                level_ports[key] = min(level_ports.get(key, float("inf")), float(slack))



# Read the pins that sign-off knows to carry no path
with open(f"signoff/{level}.toml", "rb") as file:
    allowed = {name for entry in tomllib.load(file).get("allow", [])
               if entry["what"] in ("unread_input", "constant_output") for name in entry["names"]}


def exempt_pin(port):
    return port in allowed or re.sub(r"\[\d+\]$", "", port) in allowed

# Judge each group at each corner
# A view must read each reference within the limit either way: the
# level's own port timing, its sign-off and, at the top, flat timing. One
# that reads more slack would let a chip pass what the level misses, and
# one that reads less would make a chip mend what the level meets.
def figure(value):
    return "-" if value is None else f"{value:.1f}"


def compare(key, value, bound, name):
    mode, corner, check, group, direction = key
    if value is None or bound is None or abs(value - bound) <= limit:
        return
    side = "more" if value > bound else "less"
    fail(f"{group} {direction}s read {abs(value - bound):.1f} ps {side} {check} slack in the view than "
         f"{name} at the {corner} corner, {mode} mode")


lines = [f"Read-back of the {level} hand-off views against the specification's port budgets, in ps", "",
         f"Views: {os.path.realpath(out)} (wrapper timing of {level}_CORNER.lib)",
         f"Level: the {level} netlist on its hand-off wires, port by port, without reconvergence credit",
         f"Sign-off: {os.path.realpath(signoff_dir)}",
         f"Flat timing: {os.path.realpath(flat_dir) if level == 'pb_top' else 'none'}", "",
         f"{'Mode':6} {'Group':10} {'Dir':7} {'Budget':>7} {'Corner':8} {'Timed':>9} "
         f"{'Setup view':>11} {'level':>7} {'sign-off':>9} {'flat':>7} "
         f"{'Hold view':>10} {'level':>7} {'sign-off':>9} {'flat':>7}"]
table = []
untimed_seen = set()
for (mode, group, direction), entry in sorted(groups.items()):
    for corner in corners:
        worst = {}
        figures = {}
        for check in ("setup", "hold"):
            key = (mode, corner, check, group, direction)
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
            elif worst[check] < 0:
                fail(f"{group} {direction}s miss {check} by {-worst[check]:.1f} ps at the {corner} corner, {mode} mode")
            if key not in signoff:
                if key not in level_ports:
                    fail(f"sign-off gives no {check} figure for {group} {direction}s ({mode}, {corners[corner]})")
                else:
                    notes.append(f"sign-off gives no {check} figure for {group} {direction}s ({mode}, {corners[corner]}), "
                                 f"so the level's own timing stands")
            compare(key, worst[check], level_ports.get(key), "the level's timing")
            compare(key, worst[check], signoff.get(key), "sign-off")
            compare(key, worst[check], flat.get(key), "flat timing")
            figures[check] = (worst[check], level_ports.get(key), signoff.get(key), flat.get(key))
        timed = len([port for port in entry["ports"] if (mode, corner, "setup", port) in view])
        lines.append(f"{mode:6} {group:10} {direction:7} {entry['budget']:7.0f} {corner:8} "
                     f"{timed:>4}/{len(entry['ports']):<4} " +
                     " ".join(f"{figure(value):>{width}}" for value, width in zip(figures["setup"], (11, 7, 9, 7))) + " " +
                     " ".join(f"{figure(value):>{width}}" for value, width in zip(figures["hold"], (10, 7, 9, 7))))
        table.append((mode, group, direction, entry["budget"], corner, figures, timed, len(entry["ports"])))

exempt = sorted({port for mode, port, check in untimed_seen if exempt_pin(port)})
lines += ["", f"Pins without arcs that sign-off lists as unread or constant: {', '.join(exempt) or 'none'}", ""]
lines += [f"Note: {note}" for note in notes] + [""]
lines.append("Verdict: " + ("FAIL\n  " + "\n  ".join(failures) if failures else "pass"))
with open(report_path, "w") as file:
    file.write("\n".join(lines) + "\n")

# Write the table of the documents
# The functional groups are shown in the functional mode and the scan
# ports in the shift mode, at the slow and the fast corner. Each level's
# rows are written alone, and the documents join the three.
def cell(value):
    return "none" if value is None else f"{value:.1f}"


with open(table_path, "w") as file:
    for mode, group, direction, budget, corner, figures, timed, total in table:
        if corner == "typical" or (mode == "func") == (group == "scan_*"):
            continue
        print(level, f"``{group}`` {direction}s", mode, f"{budget:.0f}", corners[corner], f"{timed} of {total}",
              *[cell(value) for value in figures["setup"] + figures["hold"]], sep="\t", file=file)

print(f"readback: report in {report_path}")
if failures:
    raise SystemExit(f"readback: {len(failures)} faults")
print(f"readback: every budgeted port of the {level} views meets its budget and reads its references "
      f"within {limit:.0f} ps either way")
