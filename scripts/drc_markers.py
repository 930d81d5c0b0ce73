"""Detailed-route markers of a report from detailed_route -output_drc, counted by layer and binned by x in 20 um steps."""
import collections
import re
import sys

text = open(sys.argv[1]).read()
places = re.findall(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\) on Layer (\S+)", text)
if not places:
    sys.exit(f"drc_markers: no marker places in {sys.argv[1]}")
bins = collections.Counter()
layers = collections.Counter()
for x1, _, x2, _, layer in places:
    bins[int((float(x1) + float(x2)) / 2 // 20) * 20] += 1
    layers[layer] += 1
print("markers", len(places), dict(layers))
for start in sorted(bins):
    print(f"{start:4d}-{start + 20:<4d} {bins[start]:6d} " + "#" * (bins[start] * 60 // max(bins.values())))
