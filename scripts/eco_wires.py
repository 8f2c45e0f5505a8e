#!/usr/bin/env python3
"""Routed wires before and after the top's ECO stage, net by net.

The ECO stage only swaps a register for another flavour of the same footprint, so every
net must keep its wires. The script compares the NETS section of two DEF files (the routed
database before the stage, and the final one) and fails on any net whose wires or
connections differ, on a net that only one file has, and on a file it cannot parse.

    python3 scripts/eco_wires.py --before A.def --after B.def --report R.rpt
"""

import argparse
import re
import sys

NETS_HEADER = re.compile(r"^NETS (\d+) ;")


def read_nets(path):
    """The NETS section of a DEF file: a dict from net name to its statement's text."""
    nets = {}
    declared = None
    in_nets = False
    name = None
    text = []
    with open(path, encoding="ascii", errors="replace") as handle:
        for line in handle:
            if not in_nets:
                header = NETS_HEADER.match(line)
                if header:
                    declared = int(header.group(1))
                    in_nets = True
                continue
            if line.startswith("END NETS"):
                in_nets = False
                break
            stripped = line.strip()
            if stripped.startswith("- "):
                if name is not None:
                    raise ValueError(f"{path}: net {name} has no closing ';'")
                name = stripped.split()[1]
                text = [stripped]
            elif name is not None:
                text.append(stripped)
            elif stripped:
                raise ValueError(f"{path}: line outside a net statement: {stripped[:60]}")
            if name is not None and stripped.endswith(";"):
                nets[name] = " ".join(text)
                name = None
    if declared is None:
        raise ValueError(f"{path}: no NETS section")
    if in_nets:
        raise ValueError(f"{path}: NETS section has no END NETS")
    if len(nets) != declared:
        raise ValueError(f"{path}: NETS declares {declared} nets, {len(nets)} read")
    return nets


def compare(before, after):
    """Lines of the report and the number of faults."""
    lines = []
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    changed = sorted(n for n in set(before) & set(after) if before[n] != after[n])
    routed = sum(1 for text in before.values() if "ROUTED" in text)
    lines.append(f"nets before {len(before)}, after {len(after)}, routed before {routed}")
    lines.append(f"nets only before: {len(only_before)}")
    lines.append(f"nets only after: {len(only_after)}")
    lines.append(f"nets with other wires or connections: {len(changed)}")
    for name in (only_before + only_after + changed)[:20]:
        lines.append(f"  {name}")
    faults = len(only_before) + len(only_after) + len(changed)
    if routed == 0:
        lines.append("no net of the first file is routed")
        faults += 1
    return lines, faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    try:
        before = read_nets(args.before)
        after = read_nets(args.after)
    except (OSError, ValueError) as error:
        print(f"eco_wires: FAIL: {error}")
        return 1
    lines, faults = compare(before, after)
    verdict = "PASS: every net keeps its wires" if faults == 0 else f"FAIL: {faults} faults"
    lines = [f"ECO wires: {args.before} against {args.after}"] + lines + [verdict]
    with open(args.report, "w", encoding="ascii") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if faults == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
