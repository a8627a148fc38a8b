#!/usr/bin/env python3
"""Copy a sign-off run's main figures into runs/signoff.csv."""
import argparse
import csv
import json
import sys

parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of a whole sign-off run")
parser.add_argument("--override", nargs="*", default=[],
                    help="report.json of --only runs on the same layout, whose figures replace the whole run's")
parser.add_argument("--record", default="runs/signoff.csv")
args = parser.parse_args()


def load(path):
    with open(path) as file:
        return json.load(file)


report = load(args.report)
level = report["name"]
figures = dict(report["figures"])
if report.get("not_run"):
    sys.exit(f"FAIL {args.report} left checks out ({', '.join(report['not_run'])}); record a whole run")

# A later run of some checks on the same layout replaces the figures it holds.
for path in args.override:
    partial = load(path)
    if partial["name"] != level:
        sys.exit(f"FAIL {path} is a run of {partial['name']}, not {level}")
    for name, value in partial["figures"].items():
        if name in figures and figures[name] != value:
            print(f"record_figures: {name} {figures[name]:.6g} replaced by {value:.6g} from {path}")
        figures[name] = value

with open(args.record, newline="") as file:
    rows = list(csv.DictReader(file))

# Only the figures that the record already holds for the level are updated.
names = [row["figure"] for row in rows if row["name"] == level]
if not names:
    sys.exit(f"FAIL {args.record} holds no figure of {level}")
missing = [name for name in names if name not in figures]
if missing:
    sys.exit(f"FAIL {args.report} has no figure {', '.join(missing)}")

for row in rows:
    if row["name"] == level:
        row["value"] = f"{figures[row['figure']]:.6g}"

with open(args.record, "w", newline="") as file:
    writer = csv.DictWriter(file, fieldnames=["name", "figure", "value"], lineterminator="\n")
    writer.writeheader()
    writer.writerows(rows)
print(f"record_figures: {len(names)} figures of {level} from {args.report}")
