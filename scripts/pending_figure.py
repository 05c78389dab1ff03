#!/usr/bin/env python3
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--pending", required=True)
parser.add_argument("--key", required=True)
parser.add_argument("--limit", type=float, help="a figure at or under the target needs no figure in the row")
parser.add_argument("figures", nargs="*", metavar="NAME=VALUE")
arguments = parser.parse_args()


def read_rows(path):
    rows = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split(None, 1)
            if fields and not fields[0].startswith("#"):
                rows[fields[0]] = fields[1] if len(fields) > 1 else ""
    return rows


def parse_figures(entries, where):
    figures = {}
    for entry in entries:
        name, equals, value = entry.partition("=")
        if not equals or not name:
            sys.exit(f"FAIL: {where}: '{entry}' is not NAME=VALUE")
        try:
            figures[name] = float(value)
        except ValueError:
            sys.exit(f"FAIL: {where}: '{entry}' is not a number")
    return figures


rows = read_rows(arguments.pending)

key = arguments.key
if key not in rows:
    sys.exit(f"FAIL ({key}): no row in {arguments.pending}")

# The row records its figures as [held: NAME=VALUE ...], each larger as worse.
clauses = re.findall(r"\[held:([^\]]*)\]", rows[key])
if len(clauses) != 1:
    sys.exit(f"FAIL ({key}): the row records {len(clauses)} [held: ...] clauses, not one")
held = parse_figures(clauses[0].split(), f"row {key}")
measured = parse_figures(arguments.figures, "measured")
if not measured:
    sys.exit(f"FAIL ({key}): no measured figure given")

worse = []
for name, value in measured.items():
    if arguments.limit is not None and value <= arguments.limit:
        continue
    if name not in held:
        sys.exit(f"FAIL ({key}): the row holds no figure {name} (it holds {', '.join(held) or 'none'})")
    if value > held[name]:
        worse.append(f"{name} {value:g} over the row's {held[name]:g}")
unmeasured = sorted(set(held) - set(measured))
if unmeasured:
    sys.exit(f"FAIL ({key}): figures of the row not measured: {', '.join(unmeasured)}")

summary = ", ".join(f"{name} {value:g} (row {held[name]:g})" for name, value in measured.items() if name in held)
if worse:
    print(f"FAIL ({key}): worse than its pending row: {'; '.join(worse)}")
    sys.exit(1)
print(f"PENDING ({key}): {summary}")
