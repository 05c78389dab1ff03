#!/usr/bin/env python3
import argparse
import math
import subprocess
import sys
from pathlib import Path


def read_slacks(path):
    slacks = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            try:
                name, slack = fields
                slacks[name] = float(slack)
            except ValueError:
                sys.exit(f"{path}:{number}: unparsed line: {line.rstrip()}")
    if not slacks:
        sys.exit(f"{path}: no endpoint")
    return slacks


def percentile(values, share):
    ranked = sorted(values)
    return ranked[max(0, math.ceil(share * len(ranked)) - 1)]


parser = argparse.ArgumentParser()
parser.add_argument("--stage", action="append", default=[], metavar="NAME=FILE", required=True)
parser.add_argument("--final", required=True)
parser.add_argument("--count", type=int, default=1000)
parser.add_argument("--margin", action="append", default=[], metavar="NAME=PS", required=True)
parser.add_argument("--gate-margin", action="append", default=[], metavar="NAME=PS")
parser.add_argument("--pending")
parser.add_argument("--report", required=True)
arguments = parser.parse_args()


def read_margins(entries):
    margins = {}
    for entry in entries:
        name, _, value = entry.partition("=")
        try:
            margins[name] = float(value)
        except ValueError:
            sys.exit(f"margin {entry}: not a number of picoseconds")
    return margins


# Clock-gate enables are timed against the gate's own clock pin, which sits
# higher in the tree than the registers, so they carry a margin of their own.
margins = read_margins(arguments.margin)
gate_margins = read_margins(arguments.gate_margin)
pending_keys = set()
if arguments.pending:
    with open(arguments.pending) as handle:
        for line in handle:
            fields = line.split()
            if fields and not fields[0].startswith("#"):
                pending_keys.add(fields[0])

final = read_slacks(arguments.final)
worst = sorted(final, key=final.get)[:arguments.count]
stages = []
for entry in arguments.stage:
    name, _, path = entry.partition("=")
    if name not in margins:
        sys.exit(f"stage {name}: no margin given")
    stages.append((name, read_slacks(path)))

# LOSS PER STAGE
# A positive loss is slack that the stage showed and sign-off took away.

summary = []
for name, slacks in stages:
    losses = [slacks[endpoint] - final[endpoint] for endpoint in worst if endpoint in slacks]
    missing = len(worst) - len(losses)
    if not losses:
        sys.exit(f"stage {name}: none of the worst endpoints is timed")
    summary.append((name, len(losses), missing, max(losses), percentile(losses, 0.95),
                    sum(losses) / len(losses), min(losses)))

with open(arguments.report, "w") as report:
    report.write(f"Setup slack loss to sign-off, worst {len(worst)} endpoints at sign-off (ps)\n")
    report.write(f"sign-off slack {final[worst[0]]:.1f} to {final[worst[-1]]:.1f}\n\n")
    report.write(f"{'stage':<14}{'endpoints':>10}{'missing':>9}{'largest':>9}{'95%':>9}{'mean':>9}{'smallest':>10}\n")
    for name, count, missing, largest, high, mean, smallest in summary:
        report.write(f"{name:<14}{count:>10}{missing:>9}{largest:>9.1f}{high:>9.1f}{mean:>9.1f}{smallest:>10.1f}\n")
    report.write("\n")
    header = "".join(f"{name:>14}" for name, _ in stages)
    report.write(f"{'endpoint':<60}{'sign-off':>10}{header}\n")
    for endpoint in worst:
        columns = "".join(f"{slacks[endpoint] - final[endpoint]:>14.1f}" if endpoint in slacks else f"{'-':>14}"
                          for _, slacks in stages)
        report.write(f"{endpoint:<60}{final[endpoint]:>10.1f}{columns}\n")

for name, count, missing, largest, high, mean, smallest in summary:
    print(f"stage slack {name}: loss to sign-off largest {largest:.1f} ps, 95% {high:.1f} ps, "
          f"mean {mean:.1f} ps over {count} endpoints ({missing} not timed at the stage)")

# MARGINS
# An endpoint that the stage did not time is a miss as well, since its loss is unknown.

misses = []
excess = 0.0
untimed = 0
for name, slacks in stages:
    for endpoint in worst:
        margin = margins[name]
        if endpoint.endswith("/ENA"):
            margin = gate_margins.get(name, margin)
        if endpoint not in slacks:
            misses.append(f"{endpoint} not timed at stage {name}")
            untimed += 1
            continue
        loss = slacks[endpoint] - final[endpoint]
        if loss > margin:
            misses.append(f"{endpoint} loses {loss:.1f} ps from stage {name}, margin {margin:.0f} ps")
            excess = max(excess, loss - margin)

with open(arguments.report, "a") as report:
    report.write("\nmargins (ps): " + ", ".join(f"{name} {margin:.0f}" for name, margin in margins.items()))
    if gate_margins:
        report.write("; clock-gate enables: " + ", ".join(f"{name} {margin:.0f}" for name, margin in gate_margins.items()))
    report.write(f"\nendpoints over their stage margin: {len(misses)}\n")
    for miss in misses:
        report.write(f"  {miss}\n")

for miss in misses[:20]:
    print(f"  {miss}")
if not misses:
    print(f"stage margins: PASS, no endpoint of the {len(worst)} worst loses more than its stage margin")
elif "stage_margins" in pending_keys:
    # A listed miss passes only while it is no worse than the figures of its row.
    held = subprocess.run([sys.executable, str(Path(__file__).with_name("pending_figure.py")),
                           "--pending", arguments.pending, "--key", "stage_margins",
                           f"endpoints={len(misses)}", f"excess_ps={excess:.1f}", f"untimed={untimed}"])
    if held.returncode != 0:
        sys.exit(1)
else:
    print(f"stage margins: FAIL, {len(misses)} endpoints over their stage margin")
    sys.exit(1)
