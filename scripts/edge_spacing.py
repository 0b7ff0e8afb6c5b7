"""Reads the report of the edge spacing deck and judges it.

Usage: edge_spacing.py REPORT.lyrdb RULE [RULE ...]

Each named rule must stand in the report as a category, also with no marker. A rule with
markers fails, with the count of places (the markers' centres in um, one for all markers
that share a centre, as the two edge pairs of a corner do), the smallest gap and the first
five places, sorted by x and then y. A missing or unreadable report, or a missing rule,
fails too. Exit 0 only when every rule is present and has no marker.
"""
import sys

import klayout.db  # binds the edge pairs that the report holds
import klayout.rdb as rdb


def main():
    if len(sys.argv) < 3:
        print("FAIL edge spacing: usage: edge_spacing.py REPORT RULE [RULE ...]")
        return 1
    path, rules = sys.argv[1], sys.argv[2:]
    database = rdb.ReportDatabase("")
    try:
        database.load(path)
    except Exception as error:  # the report is missing or unreadable
        print(f"FAIL edge spacing: cannot read {path}: {error}")
        return 1

    categories = {}
    for category in database.each_category():
        categories[category.name()] = category

    failed = False
    for rule in rules:
        category = categories.get(rule)
        if category is None:
            print(f"FAIL edge spacing {rule}: the report holds no result for it")
            failed = True
            continue
        places = []
        gaps = []
        for item in database.each_item_per_category(category.rdb_id()):
            for value in item.each_value():
                if not value.is_edge_pair():
                    print(f"FAIL edge spacing {rule}: a marker is not an edge pair: {value}")
                    failed = True
                    continue
                pair = value.edge_pair()
                box = pair.bbox()
                places.append((round(box.center().x, 3), round(box.center().y, 3)))
                gaps.append(pair.distance())
        if not places:
            print(f"PASS edge spacing {rule}: no gap under 18 nm")
            continue
        failed = True
        places = sorted(set(places))
        first = "; ".join(f"({x:.3f}, {y:.3f})" for x, y in places[:5])
        print(f"FAIL edge spacing {rule}: {len(places)} places with a gap under 18 nm, "
              f"smallest {min(gaps) * 1000:.0f} nm, first at {first} um")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
