#!/usr/bin/env python3
"""Cut the worst path out of an OpenSTA path report of the sign-off command

usage: worst_path.py REPORT TITLE OUT

REPORT is a setup.rpt or hold.rpt under the sign-off run's timing folder.
The report lists paths one after another, each from its "Startpoint:" line
to its "slack" line. The path with the smallest slack is written to OUT
under the line TITLE, which names the run. A report without a path, or a
path without a slack line, stops the script with an error.
"""

import re
import sys


def paths(lines):
    """Yield (slack, block) for each path of the report"""
    block = None
    for line in lines:
        if line.startswith("Startpoint:"):
            if block is not None:
                raise SystemExit(f"worst_path: a path without a slack line before: {line.rstrip()}")
            block = []
        if block is None:
            continue
        block.append(line.rstrip("\n"))
        match = re.match(r"^\s+(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)\s*$", line)
        if match:
            yield float(match.group(1)), block
            block = None
    if block is not None:
        raise SystemExit("worst_path: the last path has no slack line")


def main():
    if len(sys.argv) != 4:
        raise SystemExit(__doc__)
    report, title, out = sys.argv[1:]
    with open(report) as source:
        found = list(paths(source))
    if not found:
        raise SystemExit(f"worst_path: no path in {report}")
    slack, block = min(found, key=lambda item: item[0])
    with open(out, "w") as target:
        target.write(title + "\n\n" + "\n".join(block) + "\n")
    print(f"worst_path: {out}, slack {slack:.4f} ns, worst of {len(found)} paths in {report}")


if __name__ == "__main__":
    main()
