#!/usr/bin/env python3
"""Splice the ECO's new wiring into the connected DEF."""

import re
import sys


def read_nets(path):
    """Return the lines before NETS, the NETS entries by name, and the rest."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    start = next(i for i, line in enumerate(lines) if re.match(r"^NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for line in lines[start + 1:end]:
        if line.lstrip().startswith("- "):
            name = line.split()[1]
            current = [line]
            entries[name] = current
            order.append(name)
        elif current is not None:
            current.append(line)
        else:
            raise SystemExit(f"splice: line outside a net in {path}: {line}")
    return lines[:start + 1], entries, order, lines[end:]


def routing(entry, name):
    """Return the routing statements of an entry, without '+ ROUTED' and ';'."""
    text = "\n".join(entry)
    match = re.search(r"\+ ROUTED (.*);\s*$", text, re.S)
    if not match:
        raise SystemExit(f"splice: net {name} has no routing in the routed DEF")
    return match.group(1).rstrip()


def strip_routing(entry):
    """Return an entry's text without its old wires and its ';'."""
    text = "\n".join(entry).rstrip()
    if "+ ROUTED" in text:
        return text[:text.index("+ ROUTED")].rstrip()
    return text[:-1].rstrip() if text.endswith(";") else text


SEGMENT = re.compile(r"^(\s*)(\+ ROUTED|NEW) (\S+) \( (-?\d+) (-?\d+)(?: -?\d+)? \) \( (\S+) (\S+)(?: -?\d+)? \)\s*$")


def segments(lines):
    """Yield (index, layer, x1, y1, x2, y2) of the straight wires of a net's routing."""
    for index, line in enumerate(lines):
        match = SEGMENT.match(line)
        if not match:
            continue
        layer = match.group(3)
        x1, y1 = int(match.group(4)), int(match.group(5))
        x2 = x1 if match.group(6) == "*" else int(match.group(6))
        y2 = y1 if match.group(7) == "*" else int(match.group(7))
        yield index, layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)


def drop_covered_tap(entry, branch_text, tap):
    """Drop the tapped segment where the branch runs along all of it.

    The router may lay the branch along its pin, the whole tapped segment,
    and the net then holds the segment twice, a loop that the extractor
    cannot reduce. The branch's pieces keep the segment's end points, so
    the segment itself can go.
    """
    layer, box = tap
    lines = entry.split("\n")
    inside = lambda x1, y1, x2, y2: box[0] <= x1 and x2 <= box[2] and box[1] <= y1 and y2 <= box[3]
    pieces = [seg for seg in segments(branch_text.split("\n")) if seg[1] == layer and inside(*seg[2:])]
    for index, seg_layer, x1, y1, x2, y2 in segments(lines):
        if seg_layer != layer or not inside(x1, y1, x2, y2) or (x1, y1) == (x2, y2):
            continue
        horizontal = y1 == y2
        span = [(p[2], p[4]) if horizontal else (p[3], p[5]) for p in pieces if (p[3] == p[5] == y1 if horizontal else p[2] == p[4] == x1)]
        start, end = (x1, x2) if horizontal else (y1, y2)
        # The pieces must chain from end point to end point, so that every
        # joint is a point of the wire
        reach = start
        for low, high in sorted(span):
            if low == reach:
                reach = high
        if reach != end:
            return entry, False
        line = lines[index]
        if "+ ROUTED" in line:
            # Keep the routing's opening keyword on the next statement
            following = next(i for i in range(index + 1, len(lines)) if lines[i].lstrip().startswith("NEW "))
            lines[following] = lines[following].replace("NEW ", "+ ROUTED ", 1)
        del lines[index]
        return "\n".join(lines), True
    return entry, False


def main():
    connected, routed, nets_list, taps_report, output = sys.argv[1:6]
    head, entries, order, tail = read_nets(connected)
    _, routed_entries, _, _ = read_nets(routed)

    branches = {}
    taps = {}
    with open(taps_report) as handle:
        for line in handle:
            fields = line.split()
            branches[fields[1]] = fields[0]
            taps[fields[1]] = (fields[2], [int(value) for value in fields[3:7]])

    spliced = {"new": 0, "cut": 0, "tap": 0}
    with open(nets_list) as handle:
        for line in handle:
            kind, name = line.rstrip("\n").split("\t")[:2]
            if kind in ("new", "cut"):
                if name not in routed_entries or "+ ROUTED" not in "\n".join(routed_entries[name]):
                    # A tie net left with its tie cell alone has nothing to wire
                    if len(re.findall(r"\( \S+ \S+ \)", entries[name][0])) < 2:
                        continue
                    raise SystemExit(f"splice: net {name} was not routed")
                text = strip_routing(entries[name])
                entries[name] = [text + "\n      + ROUTED " + routing(routed_entries[name], name) + " ;"]
            elif kind == "tap":
                branch = branches[name]
                text = "\n".join(entries[name]).rstrip()
                if not text.endswith(";") or "+ ROUTED" not in text:
                    raise SystemExit(f"splice: tapped net {name} has no wires to extend")
                branch_text = routing(routed_entries[branch], branch)
                text, dropped = drop_covered_tap(text[:-1].rstrip(), "NEW " + branch_text, taps[name])
                entries[name] = [text + "\n      NEW " + branch_text + " ;"]
                if dropped:
                    print(f"splice: {name} drops its tapped segment, along which its branch runs")
            else:
                raise SystemExit(f"splice: unknown kind {kind}")
            spliced[kind] += 1

    with open(output, "w") as handle:
        handle.write("\n".join(head) + "\n")
        for name in order:
            handle.write("\n".join(entries[name]) + "\n")
        handle.write("\n".join(tail))
    print(f"splice: {spliced['new']} new nets, {spliced['cut']} rewired nets and {spliced['tap']} branches written to {output}")


if __name__ == "__main__":
    main()
