# Output paths of the views, table

import glob
import os
import sys

PROCESS = {"slow": "SS", "typical": "TT", "fast": "FF"}
DELAY = {"setup": "max", "hold": "min"}


def fail(message):
    print(f"paths: {message}")
    sys.exit(1)


def read_sessions(folder):
    figures = {}
    files = sorted(glob.glob(os.path.join(folder, "*", "*.tsv")))
    files = [path for path in files if os.path.basename(os.path.dirname(path)) != "readback"]
    if not files:
        fail(f"no timed paths in {folder}")
    for path in files:
        with open(path) as file:
            for number, line in enumerate(file, 1):
                fields = line.rstrip("\n").split("\t")
                if len(fields) != 13:
                    fail(f"{path}:{number} cannot be parsed")
                step, timer, level, mode, corner, port, check = fields[:7]
                slack, credit, without = (float(value) for value in fields[7:10])
                reference, early, late = fields[10:]
                key = (level, mode, corner, port, check)
                figures.setdefault(key, {})[f"{step} {timer}"] = {
                    "slack": slack, "credit": credit, "without": without,
                    "reference": reference,
                    "early": None if early == "-" else float(early),
                    "late": None if late == "-" else float(late),
                    "spread": None if early == "-" else float(late) - float(early)}
    return figures


# Move a figure to sign-off's register
# The read-back times each partition port against the register of the
# hand-off constraints and moves the slack by the difference in clock
# arrival to sign-off's register, early for setup and late for hold.
def moved(figure, reference, check):
    if check == "setup":
        return figure["slack"] + reference["early"] - figure["early"]
    return figure["slack"] - (reference["late"] - figure["late"])


def signoff_slack(signoff, level, mode, corner, port, check):
    path = os.path.join(signoff, level, "timing", mode, PROCESS[corner], "sta.tsv")
    if not os.path.exists(path):
        fail(f"sign-off timing facts {path} are missing")
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == DELAY[check] and fields[3] == "1" and fields[5] == port:
                return float(fields[4]) * 1000
    fail(f"{path} gives no {check} slack for {port}")


def main():
    folder, signoff, output = sys.argv[1:4]
    figures = read_sessions(folder)
    header = ["Level", "Port", "Mode", "Check", "View", "Router", "Credit", "Without", "Port timing", "Credit",
              "Sign-off's timer", "Credit", "Sign-off", "Flat", "Credit", "Spread"]
    rows = []
    for key in sorted(figures):
        level, mode, corner, port, check = key
        sessions = figures[key]
        for needed in ("view router", "level router", "port router", "level sta"):
            if needed not in sessions:
                fail(f"{level} {port} {check} at the {corner} corner has no {needed} figure")
        level_sta = sessions["level sta"]
        flat = sessions.get("flat router")
        port_timing = moved(sessions["port router"], sessions["level router"], check)
        row = [level, f"``{port}``", mode, f"{check}, {PROCESS[corner]}",
               f"{sessions['view router']['slack']:.1f}",
               f"{sessions['level router']['slack']:.1f}",
               f"{sessions['level router']['credit']:.1f}",
               f"{sessions['level router']['without']:.1f}",
               f"{port_timing:.1f}",
               f"{sessions['port router']['credit']:.1f}",
               f"{level_sta['slack']:.1f}",
               f"{level_sta['credit']:.1f}",
               f"{signoff_slack(signoff, *key):.1f}",
               "" if flat is None else f"{flat['slack']:.1f}",
               "" if flat is None else f"{flat['credit']:.1f}",
               f"{level_sta['spread']:.1f}"]
        rows.append(row)
        print("paths: " + " ".join(row))
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines.append(rule)
    with open(output, "w") as file:
        file.write("\n".join(lines) + "\n")
    print(f"paths: {len(rows)} paths in {output}")


if __name__ == "__main__":
    main()
