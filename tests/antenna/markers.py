#!/usr/bin/env python3
"""Antenna markers of a strict antenna run"""
import re
import sys
import xml.etree.ElementTree as ElementTree

EXPECTED = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
            + [f"Ant.{rule}_{layer}" for rule in "be" for layer in
               ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
            + [f"Ant.{rule}_{via}" for rule in "df" for via in
               ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")])
SHOWN = 40


def center(text):
    points = [(float(x), float(y)) for x, y in re.findall(r"(-?[0-9.]+),(-?[0-9.]+)", text)]
    if not points:
        return None
    xs = [x for x, _ in points]
    ys = [y for _, y in points]
    return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2


def main(path, top):
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        print(f"antenna: cannot read {path}: {error}")
        return 1

    # Check that the deck ran to its end on the right cell
    cell = root.findtext("top-cell")
    if cell != top:
        print(f"antenna: the report is of top cell {cell}, not {top}")
        return 1
    names = [category.findtext("name") for category in root.iter("category")]
    missing = [name for name in EXPECTED if name not in names]
    if missing:
        print(f"antenna: the report lacks the rules {', '.join(missing)}")
        return 1

    # Count the markers by rule
    counts = {}
    shown = 0
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in EXPECTED:
            print(f"antenna: marker of unknown rule '{rule}'")
            return 1
        counts[rule] = counts.get(rule, 0) + 1
        if shown < SHOWN:
            shown += 1
            values = [value.text or "" for value in item.iter("value")]
            shapes = [center(value) for value in values if value.startswith(("polygon", "box"))]
            others = [value for value in values if not value.startswith(("polygon", "box"))]
            where = " ".join(f"({shape[0]:.2f}, {shape[1]:.2f})" for shape in shapes if shape)
            print(f"antenna: {rule} at {where} {' '.join(others)}".rstrip())

    for rule in EXPECTED:
        if rule in counts:
            print(f"antenna: {rule}: {counts[rule]} markers")
    total = sum(counts.values())
    if total:
        print(f"antenna: FAIL, {total} markers in {len(counts)} rules")
        return 1
    print(f"antenna: pass, no marker in {len(EXPECTED)} rules")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        print("usage: markers.py REPORT.lyrdb TOP")
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2]))
