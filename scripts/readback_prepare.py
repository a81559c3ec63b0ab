# Hand-off read-back inputs

import fnmatch
import hashlib
import os
import re
import sys
import tomllib

views, out, level = sys.argv[1], sys.argv[2], sys.argv[3]
partitions = ("pb_group", "pb_reorder") if level == "pb_top" else ()
corners = ("slow", "typical", "fast")
modes = ("func", "shift")
spec_files = (f"signoff/{level}.limits.toml", f"constraints/{level}.ports.toml")
os.makedirs(out, exist_ok=True)
failures = []


def fail(text):
    print(f"readback: {text}")
    failures.append(text)


def stop():
    if failures:
        raise SystemExit(f"readback: {len(failures)} faults in the views or the specification's budgets")


# Find every view that the read-back takes
needed = {level: [f"{level}.lef", f"{level}.gds", f"{level}.v"]
          + [f"{level}_{corner}.lib" for corner in corners]
          + [f"{level}_{corner}.spef" for corner in corners]
          + [f"{level}.{mode}.sdc" for mode in modes]}
for partition in partitions:
    needed[partition] = [f"{partition}_{corner}.lib" for corner in corners]
for owner, names in needed.items():
    for name in names + ["manifest.toml"]:
        if not os.path.isfile(f"{views}/{owner}/{name}"):
            fail(f"{owner}/{name} is missing from {views}")
stop()

# Hold each view against its manifest
for owner, names in needed.items():
    with open(f"{views}/{owner}/manifest.toml", "rb") as file:
        manifest = tomllib.load(file)
    listed = {entry["name"]: entry["sha256"] for entry in manifest.get("file", [])}
    for name in names:
        if name not in listed:
            fail(f"{owner}/{name} is not in its manifest")
            continue
        digest = hashlib.sha256()
        with open(f"{views}/{owner}/{name}", "rb") as file:
            for block in iter(lambda: file.read(1 << 24), b""):
                digest.update(block)
        if digest.hexdigest() != listed[name]:
            fail(f"{owner}/{name} differs from the SHA-256 in its manifest")
    print(f"readback: {owner}: {len(names)} views match manifest.toml, sign-off run "
          f"{manifest.get('signoff_verdict', 'none')}, commit {manifest.get('commit', 'none')[:10]}")
stop()

# Read the LEF pins
# The writer puts one statement on a line. A line of any other form
# stops the read-back, so that nothing in the abstract goes unread.
lef_forms = [
    r"#.*", r"VERSION \S+ ;", r'BUSBITCHARS "\S+" ;', r'DIVIDERCHAR "\S+" ;', r"UNITS",
    r"DATABASE MICRONS \d+ ;", r"END UNITS", r"MACRO \S+", r"FOREIGN \S+ \S+ \S+ ;", r"CLASS \w+ ;",
    r"ORIGIN \S+ \S+ ;", r"SIZE \S+ BY \S+ ;", r"SYMMETRY [XYR90 ]+ ;", r"PIN \S+",
    r"DIRECTION \w+ ;", r"USE \w+ ;", r"SHAPE \w+ ;", r"PORT", r"LAYER \S+ ;",
    r"RECT +\S+ \S+ \S+ \S+ ;", r"OBS", r"END( \S+)?", r"END LIBRARY"]
lef_pins = {}
pin = None
with open(f"{views}/{level}/{level}.lef") as file:
    for number, line in enumerate(file, 1):
        text = line.strip()
        if not text:
            continue
        if not any(re.fullmatch(form, text) for form in lef_forms):
            fail(f"{level}.lef line {number} cannot be parsed: {text}")
            continue
        words = text.split()
        if words[0] == "PIN":
            pin = words[1]
            lef_pins[pin] = {"direction": None, "use": None}
        elif words[0] == "OBS":
            pin = None
        elif pin and words[0] == "DIRECTION":
            lef_pins[pin]["direction"] = words[1].lower()
        elif pin and words[0] == "USE":
            lef_pins[pin]["use"] = words[1].lower()
        elif pin and text == f"END {pin}":
            pin = None
stop()
signal_pins = {name: pin["direction"] for name, pin in lef_pins.items() if pin["use"] == "signal"}
print(f"readback: {level}.lef: {len(lef_pins)} pins, {len(signal_pins)} of them signals")

# Hold each corner's Liberty pins against the LEF
for corner in corners:
    with open(f"{views}/{level}/{level}_{corner}.lib") as file:
        text = file.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")]+)"?\s*\)', text, re.M)
    if cells != [level]:
        fail(f"{level}_{corner}.lib holds the cells {cells}, not {level} alone")
    names = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{', text, re.M)
    pairs = re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;', text, re.M)
    if len(pairs) != len(names):
        fail(f"{level}_{corner}.lib: {len(names) - len(pairs)} pins without a direction on their first line")
    liberty_pins = {name: direction for name, direction in pairs if direction != "inout"}
    for name in sorted(set(signal_pins) ^ set(liberty_pins)):
        side = "the LEF" if name in signal_pins else f"{level}_{corner}.lib"
        fail(f"pin {name} stands only in {side}")
    for name in sorted(set(signal_pins) & set(liberty_pins)):
        if signal_pins[name] != liberty_pins[name]:
            fail(f"pin {name} is {signal_pins[name]} in the LEF and {liberty_pins[name]} in {level}_{corner}.lib")
    print(f"readback: {level}_{corner}.lib: {len(liberty_pins)} signal pins")
stop()

# Read the budgets of the specification
# The first entry that names a port, its mode and its direction binds.
entries = []
for path in spec_files:
    with open(path, "rb") as file:
        entries += tomllib.load(file).get("timing", {}).get("port", [])
with open(spec_files[0], "rb") as file:
    clocks = tomllib.load(file)["timing"]["clock"]


def budget(port, direction, mode):
    key = f"{direction}_ns"
    for entry in entries:
        if fnmatch.fnmatchcase(port, entry["name"]) and mode in entry.get("modes", modes) and key in entry:
            return entry["name"], entry[key]
    return None, None


# Read the port delays of each mode's constraints
# The written constraints name each port and each reference pin in
# braces, one port a line.
delay_form = re.compile(r"set_(input|output)_delay (-?[\d.]+) -clock \[get_clocks \{(\S+)\}\] (-min|-max)? ?-add_delay"
                        r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]")
port_rows = []
for mode in modes:
    delays, held = {}, set()
    with open(f"{views}/{level}/{level}.{mode}.sdc") as file:
        for number, line in enumerate(file, 1):
            if line.startswith("create_clock"):
                held.update(re.findall(r"get_ports \{(\S+)\}", line))
            elif line.startswith(("set_input_delay", "set_output_delay")):
                match = delay_form.fullmatch(line.strip())
                if not match:
                    fail(f"{level}.{mode}.sdc line {number} cannot be parsed: {line.strip()}")
                    continue
                direction, value, clock, side, reference, port = match.groups()
                for bound in ([side[1:]] if side else ["min", "max"]):
                    delays[(port, direction, bound)] = (float(value), clock, reference)
            elif line.startswith("set_case_analysis"):
                held.update(re.findall(r"get_ports \{(\S+)\}", line))
    timed = 0
    for port, direction in sorted(signal_pins.items()):
        group, bounds = budget(port, direction, mode)
        if group is None or port in held:
            continue
        row = {"port": port, "direction": direction, "mode": mode, "group": group}
        for bound, spec_ns in zip(("min", "max"), bounds):
            if (port, direction, bound) not in delays:
                fail(f"{level}.{mode}.sdc has no -{bound} {direction} delay on {port}")
                continue
            value, clock, reference = delays[(port, direction, bound)]
            if abs(value - 1000 * spec_ns) > 0.05:
                fail(f"{level}.{mode}.sdc gives {port} a -{bound} {direction} delay of {value} ps, "
                     f"the specification {1000 * spec_ns:.1f} ps")
            if reference is None:
                fail(f"{level}.{mode}.sdc places {port}'s -{bound} delay at the clock port, not at a register")
            row[bound] = 1000 * spec_ns
            row["clock"], row["reference"] = clock, reference
        if "clock" in row:
            port_rows.append(row)
            timed += 1
    print(f"readback: {level}.{mode}.sdc: {timed} ports with a budget, {len(held)} clock ports or held by case analysis")
stop()

# Write the ports, clocks and wrapper
with open(f"{out}/ports.tsv", "w") as file:
    for row in port_rows:
        print(row["port"], row["direction"], row["mode"], row["group"], f"{row['min']:.3f}", f"{row['max']:.3f}",
              row["clock"], row["reference"], sep="\t", file=file)
with open(f"{out}/clocks.tsv", "w") as file:
    for clock in clocks:
        for mode in clock["modes"]:
            hold, setup = clock["uncertainty_ns"]
            print(mode, clock["name"], f"{1000 * clock['period_ns']:.3f}", f"{1000 * setup:.3f}", f"{1000 * hold:.3f}",
                  sep="\t", file=file)

buses = {}
for name, direction in signal_pins.items():
    match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
    base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
    buses.setdefault(base, [direction, set()])[1].add(bit)
declarations, connections = [], []
for base, (direction, bits) in sorted(buses.items()):
    if bits == {None}:
        declarations.append(f"  {direction} {base}")
    elif None not in bits and bits == set(range(max(bits) + 1)):
        declarations.append(f"  {direction} [{max(bits)}:0] {base}")
    else:
        fail(f"bus {base} of the LEF has gaps or mixes bits and a scalar")
    connections.append(f"    .{base}({base})")
stop()
with open(f"{out}/wrapper.v", "w") as file:
    file.write(f"module {level}_context (\n" + ",\n".join(declarations) + "\n);\n\n")
    file.write(f"  {level} u_slice (\n" + ",\n".join(connections) + "\n  );\n\nendmodule\n")
print(f"readback: wrote ports.tsv ({len(port_rows)} port budgets), clocks.tsv and wrapper.v in {out}")
