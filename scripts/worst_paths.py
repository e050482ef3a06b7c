"""Worst setup and hold path of each mode from a signoff run's timing reports.

    python3 scripts/worst_paths.py SIGNOFF_OUT OUTPUT.txt [RUN_NAME]
"""

import re
import sys

MODES = ("func", "shift", "capture", "bist")
CORNERS = ("SS", "TT", "FF")


def paths(report):
    text = open(report).read()
    found = []
    for part in re.split(r"(?=^Startpoint:)", text, flags=re.M):
        slack = re.search(r"^\s+(-?[0-9.]+)\s+slack", part, re.M)
        if part.startswith("Startpoint") and slack:
            found.append((float(slack.group(1)), part.strip()))
    return found


def main(out_dir, output, run=None):
    sections = [f"Worst paths of {run or out_dir}, written by scripts/worst_paths.py from signoff's timing reports\n"]
    for mode in MODES:
        for kind in ("setup", "hold"):
            worst = None
            for corner in CORNERS:
                for slack, text in paths(f"{out_dir}/timing/{mode}/{corner}/{kind}.rpt"):
                    if worst is None or slack < worst[0]:
                        worst = (slack, corner, text)
            if worst is None:
                sys.exit(f"worst_paths: no {kind} path for {mode}")
            sections.append(f"==== {mode} {kind}: worst {worst[0] * 1000:.1f} ps at {worst[1]} ====\n{worst[2]}\n")
    with open(output, "w") as out:
        out.write("\n".join(sections))


if __name__ == "__main__":
    main(*sys.argv[1:4])
