#!/usr/bin/env python3
"""Setup, hold and limit figures of every scene before and after an ECO; fails on any miss after it."""
import re
import sys


def read(path):
    text = open(path).read()
    figures = {}
    for scene, body in re.findall(r"(\S+) \{([^{}]*)\}", text):
        values = dict(zip(body.split()[0::2], (float(value) for value in body.split()[1::2])))
        figures[scene] = values
    if "limits" not in figures or len(figures) < 2:
        sys.exit(f"compare_figures.py: {path} holds no scene figures")
    return figures


before = read(sys.argv[1])
after = read(sys.argv[2])
misses = []
print(f"{'scene':13s} {'setup WNS (ps)':>21s} {'setup TNS (ps)':>25s} {'hold WNS (ps)':>21s}")
for scene in sorted(set(before) | set(after)):
    if scene == "limits":
        continue
    if scene not in before or scene not in after:
        misses.append(f"{scene} is missing on one side")
        continue
    row = f"{scene:13s}"
    for figure, width in (("setup", 21), ("tns", 25), ("hold", 21)):
        was, now = before[scene][figure], after[scene][figure]
        row += f" {f'{was:.1f} -> {now:.1f}':>{width}s}"
        if figure != "tns" and now < 0:
            misses.append(f"{scene} {figure} {now:.1f} ps")
    print(row)
for limit in ("slew", "capacitance", "fanout"):
    was, now = before["limits"][limit], after["limits"][limit]
    print(f"max {limit} violators: {was:.0f} -> {now:.0f}")
    if now > 0:
        misses.append(f"max {limit} {now:.0f}")
if misses:
    print(f"FAIL: {len(misses)} misses after the ECO: {', '.join(misses)}")
    sys.exit(1)
print("PASS: every scene meets setup and hold after the ECO, and no limit is violated")
