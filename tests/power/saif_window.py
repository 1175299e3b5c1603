#!/usr/bin/env python3
"""Activity between two times of one run, from two SAIF files of that run that start at those times."""

import argparse
import re
import sys

NUMBERS = re.compile(r"\((T0|T1|TX|TC|IG) (\d+)\)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("early", help="activity from the window's start")
    parser.add_argument("late", help="activity from the window's end")
    parser.add_argument("output")
    args = parser.parse_args()

    early = open(args.early).read().splitlines()
    late = open(args.late).read().splitlines()
    if len(early) != len(late):
        sys.exit("the two files do not list the same nets")

    # Both files list the same nets in the same order, so lines pair up.
    out = []
    for first, second in zip(early, late):
        if first.startswith("(DURATION"):
            duration = int(first.split()[1].rstrip(")")) - int(second.split()[1].rstrip(")"))
            if duration <= 0:
                sys.exit("the window is empty")
            out.append(f"(DURATION {duration})")
            continue
        counts = dict(NUMBERS.findall(second))
        if not counts:
            out.append(first)
            continue
        if first.split(" (")[0] != second.split(" (")[0]:
            sys.exit(f"nets differ: {first.split()[0]} and {second.split()[0]}")
        out.append(NUMBERS.sub(lambda m: f"({m.group(1)} {int(m.group(2)) - int(counts[m.group(1)])})", first))
    open(args.output, "w").write("\n".join(out) + "\n")


if __name__ == "__main__":
    main()
