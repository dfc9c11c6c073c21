import json
import sys
from pathlib import Path

# Worst path of each class: slack, logic depth (cells between the launching
# register and the endpoint) and the share of the data path's delay that
# lies in wires rather than cells.
folder = Path(sys.argv[1])
classes = sys.argv[2].split()
print(f"{'class':14} {'endpoints':>9} {'failing':>7} {'slack':>7} {'depth':>5} {'wire':>5}  worst path")
for name in classes:
    counts = (folder / f"{name}.count").read_text().split()
    if len(counts) != 2:
        sys.exit(f"miss: {name}.count is not two numbers")
    ends, failing = int(counts[0]), int(counts[1])
    checks = json.loads((folder / f"{name}.json").read_text())["checks"]
    if ends == 0:
        print(f"{name:14} {0:>9} {0:>7} {'-':>7} {'-':>5} {'-':>5}  no paths")
        continue
    if not checks:
        sys.exit(f"miss: {name} has {ends} endpoints but no path in its report")
    # one path for each path group, the worst first among them
    path = min(checks, key=lambda check: check["slack"])
    points = path["source_path"]
    wire = cell = 0.0
    depth = 0
    for before, point in zip(points, points[1:]):
        step = point["arrival"] - before["arrival"]
        if point.get("instance") and point["instance"] == before.get("instance"):
            cell += step
            depth += 1
        else:
            wire += step
    total = wire + cell
    share = wire / total if total > 0 else 0.0
    slack = path["slack"] * 1e9
    print(f"{name:14} {ends:>9} {failing:>7} {slack:>7.3f} {depth:>5} {share:>5.0%}  "
          f"{path['startpoint']} -> {path['endpoint']}")
