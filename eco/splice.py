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


def main():
    connected, routed, nets_list, taps_report, output = sys.argv[1:6]
    head, entries, order, tail = read_nets(connected)
    _, routed_entries, _, _ = read_nets(routed)

    branches = {}
    with open(taps_report) as handle:
        for line in handle:
            fields = line.split()
            branches[fields[1]] = fields[0]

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
                entries[name] = [text[:-1].rstrip() + "\n      NEW " + routing(routed_entries[branch], branch) + " ;"]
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
