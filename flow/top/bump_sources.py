import csv
import re
import sys

# The grid stage lists its feed points under the bumps; sign-off takes the
# same points as the only sources of each supply net. A bump's pad joins
# every M9 strap of its net that lies wholly under it, so each point is
# repeated on each of those straps, at the strap's centre line as the
# grid's DEF draws it.
bumps, settings, grid, out = sys.argv[1:5]
with open(settings) as text:
    values = dict(re.findall(r"^set (mesh_pitch|bump_pad) (\S+)$", text.read(), re.M))
if sorted(values) != ["bump_pad", "mesh_pitch"]:
    sys.exit(f"bump_sources: {settings} gives only {sorted(values)}")
pitch = float(values["mesh_pitch"])
pad = float(values["bump_pad"])

# M9 straps of each supply net: centre x and width, in um
straps = {}
net = None
with open(grid) as text:
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text.read(), re.M).group(1))
with open(grid) as text:
    inside = False
    for line in text:
        if line.startswith("SPECIALNETS"):
            inside = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif inside:
            name = re.match(r"\s*- (\S+)", line)
            if name:
                net = name.group(1)
            wire = re.search(r"M9 (\d+) \+ SHAPE STRIPE \( (\d+) \d+ \) \( (\d+) \d+ \)", line)
            if wire and wire.group(2) == wire.group(3):
                straps.setdefault(net, set()).add((int(wire.group(2)) / units, int(wire.group(1)) / units))
if sorted(straps) != ["VDD", "VSS"]:
    sys.exit(f"bump_sources: expected M9 straps of VDD and VSS in {grid}, found {sorted(straps)}")

# The grid stage writes each point on the strap that it means to lie a
# quarter pitch from the bump's centre.
points = {}
with open(bumps) as table:
    for row in csv.DictReader(table):
        net, layer, x, y = row["net"], row["layer"], float(row["x"]), float(row["y"])
        centre = x + pitch / 4 if net == "VDD" else x - pitch / 4
        under = [strap for strap, width in straps[net] if abs(strap - centre) + width / 2 <= pad / 2]
        if not under:
            sys.exit(f"bump_sources: no {net} strap lies under the bump at {centre:.3f}, {y:.3f}")
        for strap in sorted(under):
            points.setdefault(net, []).append((layer, strap, y))
if sorted(points) != ["VDD", "VSS"]:
    sys.exit(f"bump_sources: expected points of VDD and VSS, found {sorted(points)}")

with open(out, "w") as toml:
    toml.write(f"# written by flow/top/bump_sources.py from {bumps} and {grid}: the feed points under the bumps\n")
    toml.write("[power]\n")
    for net in ("VDD", "VSS"):
        entries = ", ".join(f'["{layer}", {x:.3f}, {y:.3f}]' for layer, x, y in points[net])
        toml.write(f"sources.{net} = [{entries}]\n")
print(f"bump_sources: {len(points['VDD'])} VDD and {len(points['VSS'])} VSS points")
