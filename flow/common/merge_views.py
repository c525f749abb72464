#!/usr/bin/env python3
# Slew-indexed timing view

import re
import sys
from pathlib import Path

CHECK = re.compile(r"(\s*)(rise|fall)_constraint\(scalar\) \{$")
VALUES = re.compile(r'\s*values\("([-+\d.eE]+)"\);$')
TEMPLATE = "input_slew_check"


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: merge_views.py OUTPUT SLEW=VIEW SLEW=VIEW ...")
    target = Path(sys.argv[1])
    views = []
    for item in sys.argv[2:]:
        slew, path = item.split("=", 1)
        views.append((float(slew), Path(path).read_text().splitlines()))
    views.sort(key=lambda view: view[0])
    slews = [slew for slew, _ in views]
    if len(set(slews)) != len(slews):
        sys.exit("merge_views: each slew must be given once")
    first = views[0][1]

    # Every view must be the same but for the values of its checks
    for slew, lines in views[1:]:
        if len(lines) != len(first):
            sys.exit(f"merge_views: the view at {slew} ps has {len(lines)} lines, the first {len(first)}")
        for index, (line, other) in enumerate(zip(first, lines)):
            if line == other:
                continue
            if VALUES.match(line) and index and CHECK.match(first[index - 1]):
                continue
            sys.exit(f"merge_views: line {index + 1} differs at {slew} ps outside a check: {other.strip()}")

    # Replace each scalar check by a table over the constrained pin's slew
    merged = []
    checks = 0
    index = 0
    while index < len(first):
        line = first[index]
        found = CHECK.match(line)
        if found:
            indent, edge = found.groups()
            row = []
            for _, lines in views:
                value = VALUES.match(lines[index + 1])
                if not value:
                    sys.exit(f"merge_views: no value after line {index + 1}")
                row.append(value.group(1))
            merged.append(f"{indent}{edge}_constraint({TEMPLATE}) {{")
            merged.append(f'{indent}  values("{", ".join(row)}");')
            checks += 1
            index += 2
            continue
        merged.append(line)
        if line.strip().startswith("nom_voltage"):
            merged.append(f"  lu_table_template({TEMPLATE}) {{")
            merged.append("    variable_1 : constrained_pin_transition;")
            merged.append(f'    index_1("{", ".join(f"{slew:.5f}" for slew in slews)}");')
            merged.append("  }")
        index += 1
    if not checks:
        sys.exit("merge_views: no scalar check found")
    if not any(TEMPLATE in line for line in merged[:200]):
        sys.exit("merge_views: no nom_voltage line to put the template after")
    target.write_text("\n".join(merged) + "\n")
    print(f"merge_views: {checks} checks over {len(slews)} slews written to {target}")


if __name__ == "__main__":
    main()
