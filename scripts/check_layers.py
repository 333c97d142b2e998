#!/usr/bin/env python3
"""Checks that the removed layers (V7, M8, V8, M9, V9, Pad) are absent from a GDS and from the flow's technology LEF."""

import argparse
import os
import re
import sys

REMOVED = ("V7", "M8", "V8", "M9", "V9", "Pad")

# GDS layer numbers as the PDK's KLayout layer properties file names them
# (KLayout/asap7.lyp in the platform); every datatype on them counts.
GDS_LAYERS = {"V7": 75, "M8": 80, "V8": 85, "M9": 90, "V9": 95}
GDS_M7 = 70


def check_gds(path):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if not tops:
        return [f"{path} has no top cell"], "no top cell"

    # every cell reachable from a top cell
    reachable = set()
    for top in tops:
        reachable.add(top.cell_index())
        reachable.update(top.called_cells())
    cells = [layout.cell(index) for index in reachable]

    found = {name: 0 for name in GDS_LAYERS}
    on_m7 = 0
    for index in layout.layer_indexes():
        number = layout.get_info(index).layer
        count = sum(cell.shapes(index).size() for cell in cells)
        for name, gds_number in GDS_LAYERS.items():
            if number == gds_number:
                found[name] += count
        if number == GDS_M7:
            on_m7 += count

    errors = [f"{count} shapes on {name} ({GDS_LAYERS[name]}/*)" for name, count in found.items() if count]

    # The supply straps are on M7, so a GDS without M7 is not a routed block
    # or does not use the PDK's numbering, and proves nothing.
    if on_m7 == 0:
        errors.append("no shape on M7 (70/*)")
    figure = f"{sum(found.values())} shapes on {'/'.join(GDS_LAYERS)}, {on_m7} on M7"
    return errors, figure


def lef_layers(path):
    """Top-level LAYER blocks of a LEF, in order, as (name, normalized body)."""
    layers = []
    block = None
    body = []
    with open(path) as lef:
        for line in lef:
            text = line.split("#", 1)[0].strip()
            if block is None:
                match = re.match(r"(LAYER|VIA|VIARULE|SITE|MACRO|UNITS|PROPERTYDEFINITIONS|SPACING|NONDEFAULTRULE)\b\s*(\S*)", text)
                if match and not text.endswith(";"):
                    block = (match.group(1), match.group(2) or match.group(1))
                    body = []
                continue
            if re.fullmatch(rf"END\s+{re.escape(block[1])}", text):
                if block[0] == "LAYER":
                    layers.append((block[1], " ".join(" ".join(body).split())))
                block = None
                continue
            body.append(text)
    return layers


def check_lef(path, kit_path):
    errors = []
    with open(path) as lef:
        text = "".join(line.split("#", 1)[0] for line in lef)
    used = sorted(set(re.findall(rf"\bLAYER\s+({'|'.join(REMOVED)})\b", text)))
    if used:
        errors.append(f"{path} names {' '.join(used)}")

    layers = lef_layers(path)
    kit = lef_layers(kit_path)
    if not layers or not kit:
        return errors + ["no LAYER blocks read"], "no layers"
    expected = [layer for layer in kit if layer[0] not in REMOVED]
    names = [name for name, _ in layers]
    expected_names = [name for name, _ in expected]
    if names != expected_names:
        extra = [name for name in names if name not in expected_names]
        missing = [name for name in expected_names if name not in names]
        errors.append(f"layer list differs from the kit's less the removed ones: extra {extra}, missing {missing}")
    else:
        changed = [name for (name, body), (_, kit_body) in zip(layers, expected) if body != kit_body]
        if changed:
            errors.append(f"layers changed from the kit's: {' '.join(changed)}")
    return errors, f"{len(layers)} layers in the technology LEF against {len(expected)} expected"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", help="GDS of the block")
    parser.add_argument("--lef", help="technology LEF that the flow wrote")
    args = parser.parse_args()
    if not args.gds and not args.lef:
        print("FAIL check_layers: give --gds, --lef or both")
        return 1

    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7")
    kit_lef = os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")

    errors = []
    figures = []
    for path, check in ((args.gds, check_gds), (args.lef, lambda p: check_lef(p, kit_lef))):
        if not path:
            continue
        if not os.path.isfile(path):
            errors.append(f"{path} not found")
            continue
        if check is not check_gds and not os.path.isfile(kit_lef):
            errors.append(f"kit technology LEF {kit_lef} not found")
            continue
        try:
            found, figure = check(path)
        except Exception as error:
            found, figure = [f"{path}: {error}"], "not read"
        errors += found
        figures.append(figure)

    for error in errors:
        print(f"  {error}")
    verdict = "FAIL" if errors else "PASS"
    print(f"{verdict} check_layers: {'; '.join(figures) or 'nothing read'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
