"""Prints the WNS (and TNS where endpoints miss) of each setup and hold item of a sign-off run,
read from the report.json that 'signoff run' writes. It only reformats the command's own items.

usage: python3 scripts/slack_table.py build/signoff/LEVEL/report.json
"""
import json
import re
import sys


def main(path):
    with open(path) as source:
        report = json.load(source)
    items = report["checks"]["slack"]["items"]
    rows = 0
    print(f"slack per mode and corner, {report['name']}, verdict {report['verdict']}")
    for item in items:
        match = re.fullmatch(r"(setup|hold)/(\w+)/(\w+)", item["name"])
        if not match:
            continue
        figure = re.match(r"(-?[\d.e+-]+) ns", item["text"])
        if not figure:
            sys.exit(f"unparsed slack item: {item['name']}: {item['text']}")
        wns = 1e3 * float(figure.group(1))
        tns = re.search(r"by ([\d.e+-]+) ns in all", item["text"])
        extra = f"  TNS -{float(tns.group(1)):.3f} ns" if tns else ""
        print(f"{item['name']:<22} {wns:8.1f} ps{extra}  {item['status']}")
        rows += 1
    if not rows:
        sys.exit("no setup or hold items in the report")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
