"""Flow against sign-off timing"""

import json
import re
import sys
from pathlib import Path

# Groups of sign-off's slack report that are not setup or hold
# Pulse width and minimum period have no counterpart in the flow's report.
OTHER_GROUPS = {"pulse_width", "min_period"}
CORNERS = {"SS": "slow", "FF": "fast"}
CORNER_NAMES = {flow: signoff for signoff, flow in CORNERS.items()}
LIMIT_PS = 3.0
HEADER = ["mode", "corner", "group", "side", "slack_ps", "start", "end", "reference", "spread_ps", "credit_ps"]


def fail(message):
    print(f"correlation: {message}")
    sys.exit(1)


def read_flow(path):
    figures = {}
    lines = path.read_text().splitlines()
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path}:{number}: cannot parse '{line}'")
        mode, corner, group, side, slack, start, end, reference, spread, credit = fields
        try:
            slack_ps = float(slack)
        except ValueError:
            fail(f"{path}:{number}: cannot parse the slack '{slack}'")
        reading = None
        if group.startswith("output_"):
            try:
                reading = float(spread) - float(credit)
            except ValueError:
                fail(f"{path}:{number}: cannot parse the spread '{spread}' or the credit '{credit}'")
        figures[(mode, corner, group)] = (side, slack_ps, reading)
    return figures


def read_signoff(path):
    try:
        report = json.loads(path.read_text())
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"{path}: no slack report ({error})")
    figures = {}
    for item in items:
        name = item.get("name", "")
        parts = name.split("/")
        if len(parts) != 3:
            fail(f"{path}: cannot parse the item name '{name}'")
        group, mode, corner = parts
        if group in OTHER_GROUPS or corner not in CORNERS:
            continue
        match = re.match(r"(-?[0-9.]+(?:e-?[0-9]+)?) ns \(at least [-0-9.]+\), (.*)", item.get("text", ""))
        if not match:
            fail(f"{path}: cannot parse the figure of {name}: '{item.get('text', '')}'")
        figures[(mode, CORNERS[corner], group)] = (float(match.group(1)) * 1000.0, match.group(2))
    if not figures:
        fail(f"{path}: no setup or hold figure")
    return figures


def main():
    if len(sys.argv) < 3:
        fail("usage: timing_correlation.py TABLE LEVEL:FLOW_GROUPS:SIGNOFF_REPORT ...")
    table_path = Path(sys.argv[1])
    rows = []
    missing = []
    for argument in sys.argv[2:]:
        level, flow_path, signoff_path = argument.split(":")
        print(f"correlation: {level}, flow {flow_path}, sign-off {signoff_path}")
        for path in (Path(flow_path), Path(signoff_path)):
            if not path.is_file():
                fail(f"{path} is missing")
        flow = read_flow(Path(flow_path))
        signoff = read_signoff(Path(signoff_path))
        for key in sorted(signoff):
            if key not in flow:
                missing.append(f"{level} {' '.join(key)} has no figure in the flow's report")
                continue
            side, flow_ps, reading = flow[key]
            signoff_ps, path = signoff[key]
            rows.append((level, *key, side, flow_ps, signoff_ps, reading))
        for key in sorted(set(flow) - set(signoff)):
            print(f"correlation: {level} {' '.join(key)} is not printed by sign-off, left out")
    if missing:
        for line in missing:
            print(f"correlation: {line}")
        fail(f"{len(missing)} figures are missing")

    # Write the table
    # An output group's remainder is what its gap leaves once the spread at
    # the reference register is added and the credit taken off.
    header = ("Level", "Mode", "Corner", "Group", "Check", "Flow (ps)", "Sign-off (ps)", "Apart (ps)", "Within 3 ps",
              "Spread less credit (ps)", "Remainder (ps)")
    body = []
    apart = 0
    for level, mode, corner, group, side, flow_ps, signoff_ps, reading in rows:
        difference = flow_ps - signoff_ps
        within = abs(difference) <= LIMIT_PS
        apart += not within
        explained = ("", "") if reading is None else (f"{reading:+.1f}", f"{difference + reading:+.1f}")
        body.append((level, mode, CORNER_NAMES[corner], group.replace("_", " "), "setup" if side == "max" else "hold",
                     f"{flow_ps:.1f}", f"{signoff_ps:.1f}", f"{difference:+.1f}", "yes" if within else "no", *explained))
    widths = [max(len(row[column]) for row in [header, *body]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in body]
    lines.append(rule)
    table_path.parent.mkdir(parents=True, exist_ok=True)
    table_path.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"correlation: {len(body)} figures, {len(body) - apart} within {LIMIT_PS:.0f} ps, {apart} apart, see {table_path}")


main()
