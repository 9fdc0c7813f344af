"""Count the markers of a KLayout report database, rule by rule, and fail on any.

Reads the XML of a .lyrdb file, checks that every rule named by --rules is among its categories (a rule
missing from the report fails, as it may not have run), and prints a line for each rule with its count
and the places of its first markers. Exits 1 if a rule is missing, an item names an unknown rule, or any
marker is found; 0 with no marker at all.
"""

import argparse
import sys
import xml.etree.ElementTree as ET


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("report")
    parser.add_argument("--rules", required=True, help="rules that the report must hold, comma-separated")
    parser.add_argument("--label", required=True, help="what was checked, for the lines printed")
    parser.add_argument("--show", type=int, default=5, help="places printed for each rule")
    args = parser.parse_args()

    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"FAIL {args.label}: the report {args.report} can't be read: {error}")
        return 1
    section = root.find("categories")
    if section is None:
        print(f"FAIL {args.label}: the report {args.report} has no categories")
        return 1
    categories = [c.findtext("name") for c in section.findall("category")]
    wanted = args.rules.split(",")
    missing = [rule for rule in wanted if rule not in categories]
    if missing:
        print(f"FAIL {args.label}: rules missing from the report: {', '.join(missing)}")
        return 1
    places = {rule: [] for rule in categories}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in places:
            print(f"FAIL {args.label}: a marker of the unknown rule {rule!r}")
            return 1
        places[rule].append(" ".join(v.text or "" for v in item.iter("value")))
    failed = False
    for rule in categories:
        count = len(places[rule])
        failed = failed or count > 0
        print(f"{'FAIL' if count else 'PASS'} {args.label}: {rule}: {count} markers")
        for place in places[rule][:args.show]:
            print(f"  {rule} at {place}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
