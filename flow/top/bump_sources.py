import csv
import sys

# The grid stage lists its feed points under the bumps; sign-off takes the
# same points as the only sources of each supply net.
bumps, out = sys.argv[1], sys.argv[2]
points = {}
with open(bumps) as table:
    for row in csv.DictReader(table):
        points.setdefault(row["net"], []).append((row["layer"], float(row["x"]), float(row["y"])))
if sorted(points) != ["VDD", "VSS"]:
    sys.exit(f"bump_sources: expected points of VDD and VSS, found {sorted(points)}")

with open(out, "w") as toml:
    toml.write(f"# written by flow/top/bump_sources.py from {bumps}: the feed points under the bumps\n")
    toml.write("[power]\n")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        toml.write(f"sources.{net} = [{entries}]\n")
print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
