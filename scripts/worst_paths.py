#!/usr/bin/env python3
"""Short excerpts of the worst setup and hold paths of each mode and corner from sign-off's timing
reports (build/signoff/NAME/timing/MODE/CORNER/setup.rpt and hold.rpt):
    python3 scripts/worst_paths.py TIMING_FOLDER > EXCERPT
For each report it prints the path with the least slack: start, end, the last stages before the
end and the slack. It stops on a missing report or a report without a slack line."""
import os
import re
import sys

SLACK = re.compile(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)")


def paths(text):
    block = []
    for line in text.splitlines():
        block.append(line)
        match = SLACK.match(line)
        if match:
            yield float(match.group(1)), block
            block = []


def excerpt(block):
    start = next((line for line in block if line.startswith("Startpoint:")), "Startpoint: ?")
    end = next((line for line in block if line.startswith("Endpoint:")), "Endpoint: ?")
    arrival_at = next((index for index, line in enumerate(block) if "data arrival time" in line), len(block))
    stages = [line for line in block[:arrival_at] if re.search(r"\s[\^v]\s\S+/\S+ \(", line)]
    arrival = block[arrival_at] if arrival_at < len(block) else ""

    slack = block[-1]
    return [start, end, "  ..."] + ["  " + line.strip() for line in stages[-4:]] + ["  " + arrival.strip(), "  " + slack.strip()]


def main():
    folder = sys.argv[1]
    modes = sorted(entry for entry in os.listdir(folder) if os.path.isdir(os.path.join(folder, entry)))
    if not modes:
        sys.exit(f"worst_paths: no mode folders in {folder}")
    print(f"# Worst setup and hold path of each mode and corner, from {folder}")
    print("# written by scripts/worst_paths.py; slack and times in ns")
    for mode in modes:
        for corner in sorted(os.listdir(os.path.join(folder, mode))):
            for kind in ("setup", "hold"):
                path = os.path.join(folder, mode, corner, f"{kind}.rpt")
                if not os.path.isfile(path):
                    sys.exit(f"worst_paths: {path} is missing")
                found = list(paths(open(path).read()))
                if not found:
                    sys.exit(f"worst_paths: no slack line in {path}")
                slack, block = min(found, key=lambda item: item[0])
                print(f"\n== {mode} {corner} {kind}: worst slack {slack:.4f} ns")
                print("\n".join(excerpt(block)))


if __name__ == "__main__":
    main()
