"""How near each marker of a router report lies to the router's worker grid (7 gcells a side)."""
import re
import sys

report, step_x, step_y = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
tile = int(sys.argv[4]) if len(sys.argv) > 4 else 7
near_um = float(sys.argv[5]) if len(sys.argv) > 5 else 0.05
span_x, span_y = step_x * tile, step_y * tile
box = re.compile(r"bbox = \(\s*([\d.]+),\s*([\d.]+)\s*\) - \(\s*([\d.]+),\s*([\d.]+)\s*\)")


def gap(low, high, span):
    """Distance from the interval [low, high] to the nearest grid line, 0 if it crosses one."""
    if int(low // span) != int(high // span):
        return 0.0
    return min(low % span, span - high % span)


total = near = 0
for line in open(report):
    found = box.search(line)
    if not found:
        continue
    x1, y1, x2, y2 = (float(value) for value in found.groups())
    total += 1
    if min(gap(x1, x2, span_x), gap(y1, y2, span_y)) <= near_um:
        near += 1
width = 2 * near_um
chance = 1 - (1 - width / span_x) * (1 - width / span_y)
print(f"{total} markers, {near} within {near_um} um of a worker boundary "
      f"({100.0 * near / max(total, 1):.1f}%; {100.0 * chance:.1f}% for markers placed at random)")
