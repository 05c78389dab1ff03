#!/usr/bin/env python3
import argparse
import math
import sys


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
parser.add_argument("--report", required=True)
arguments = parser.parse_args()

final = read_slacks(arguments.final)
worst = sorted(final, key=final.get)[:arguments.count]
stages = []
for entry in arguments.stage:
    name, _, path = entry.partition("=")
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
