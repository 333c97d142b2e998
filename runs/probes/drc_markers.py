"""Markers of a detailed router report by layer and type, and the nets that carry them."""
import collections
import re
import sys

by_kind = collections.Counter()
by_net = collections.Counter()
kind = None
total = 0
for line in open(sys.argv[1]):
    line = line.strip()
    if line.startswith("violation type:"):
        kind = line.split(":", 1)[1].strip()
    elif line.startswith("srcs:"):
        sources = line.split()[1:]
    elif line.startswith("bbox"):
        layer = line.rsplit(" ", 1)[1]
        by_kind[(layer, kind)] += 1
        total += 1
        for source in set(sources):
            by_net[source] += 1

print(f"{total} markers")
for (layer, kind), count in sorted(by_kind.items(), key=lambda item: -item[1]):
    print(f"{count:8d}  {layer:6s} {kind}")
top = int(sys.argv[2]) if len(sys.argv) > 2 else 10
print(f"{len(by_net)} sources; most frequent:")
for source, count in by_net.most_common(top):
    print(f"{count:8d}  {source}")
