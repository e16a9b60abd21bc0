#!/usr/bin/env python3
"""Writes a level's rows of runs/signoff.csv from the figures line of a sign-off run's output."""
import csv
import sys

if len(sys.argv) != 3:
    sys.exit("usage: scripts/record_figures.py LEVEL build/signoff-logs/LEVEL.out")
level, output_path = sys.argv[1], sys.argv[2]
lines = [line for line in open(output_path) if line.startswith("figures: ")]
if not lines:
    sys.exit("%s has no figures line" % output_path)
figures = {}
for item in lines[-1].split()[1:]:
    name, value = item.split("=")
    figures[name] = float(value)

with open("runs/signoff.csv") as table:
    rows = list(csv.reader(table))
header, body = rows[0], [row for row in rows[1:] if row[0] != level]
body += [[level, name, "%g" % value] for name, value in figures.items()]
body.sort(key=lambda row: (row[0], row[1]))
with open("runs/signoff.csv", "w", newline="") as table:
    writer = csv.writer(table, lineterminator="\n")
    writer.writerow(header)
    writer.writerows(body)
print("%s: %d figures recorded" % (level, len(figures)))
