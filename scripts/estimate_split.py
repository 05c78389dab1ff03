#!/usr/bin/env python3
import argparse
import collections
import re
import sys

TRACE = "[DEBUG EST-est_rc] "
NET_LINE = re.compile(r"net (\S+)$")
WIRE_LINE = re.compile(r"\S+ -> \S+ [\d.]+u layer=\d+ r=\S+ c=\S+$")
VIA_LINE = re.compile(r"\S+ -> \S+ via \d+-\d+ r=\S+$")
STUB_LINE = re.compile(r"(\S+) -> (\S+) \(\S+ \S+\) ([\d.]+)u layer=\d+ r=\S+ via_res=\S+ c=(\S+)$")
STUB_ECHO = re.compile(r"pin \S+ -> to grid \d+u layer=\d+ r=\S+ via_res=\S+ c=\S+$")
SIZE_BANDS = [0.0, 0.5, 1.0, 2.0, 4.0, 8.0, 16.0, float("inf")]
X_BAND = 20.0


def plain(name):
    return name.replace("\\", "")


def spef_pin(name):
    cut = name.rfind("/")
    return name if cut < 0 else name[:cut] + ":" + name[cut + 1:]


def read_trace(path):
    stubs = collections.defaultdict(list)
    lines = 0
    with open(path) as trace:
        for line in trace:
            line = line.rstrip("\n")
            if not line.startswith(TRACE):
                sys.exit(f"estimate split: unparsed line in {path}: {line[:120]}")
            body = line[len(TRACE):]
            lines += 1
            stub = STUB_LINE.match(body)
            if stub:
                grid_node, pin, length, capacitance = stub.groups()
                net = plain(grid_node.rsplit(":", 1)[0])
                stubs[net].append((plain(grid_node), plain(spef_pin(pin)), float(length), float(capacitance)))
            elif not (NET_LINE.match(body) or WIRE_LINE.match(body) or VIA_LINE.match(body) or STUB_ECHO.match(body)):
                sys.exit(f"estimate split: unparsed line in {path}: {line[:120]}")
    if not stubs:
        sys.exit(f"estimate split: no pin stub in {path}")
    return stubs, lines


def read_nets(path):
    nets = {}
    with open(path) as table:
        for line in table:
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"estimate split: unparsed line in {path}: {line.strip()}")
            nets[plain(fields[0])] = (float(fields[1]), float(fields[2]), float(fields[3]))
    if not nets:
        sys.exit(f"estimate split: no net in {path}")
    return nets


def band_table(report, title, rows):
    report.write(f"{title}\n\n")
    report.write(f"{'':16} {'nets':>7} {'estimate':>10} {'stubs':>9} {'routes':>10} {'extracted':>10} {'ratio':>7} {'routes':>7}\n")
    for label, (count, estimate, stubs, extraction) in rows:
        if not count or extraction <= 0.0:
            continue
        routes = estimate - stubs
        report.write(f"{label:16} {count:7d} {estimate:10.1f} {stubs:9.1f} {routes:10.1f} {extraction:10.1f} "
                     f"{estimate / extraction:7.3f} {routes / extraction:7.3f}\n")
    report.write("\n")


# The estimator leaves the pin's half of each stub out of the SPEF that it
# writes. The base copy puts it back, so that it times as the estimate does.
# The routes copy takes the grid's half out as well.
def write_spef(source, target, stubs, mode, scale):
    with open(source) as spef, open(target, "w") as out:
        block = None
        for line in spef:
            if line.startswith("*D_NET"):
                block = [line]
                continue
            if block is None:
                out.write(line)
                continue
            block.append(line)
            if line.startswith("*END"):
                write_net(out, block, stubs, mode, scale)
                block = None
        if block is not None:
            sys.exit(f"estimate split: {source} ends inside a net")


def write_net(out, block, stubs, mode, scale):
    net = block[0].split()[1]
    cap_at = block.index("*CAP\n")
    res_at = block.index("*RES\n")
    capacitances = []
    for line in block[cap_at + 1:res_at]:
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"estimate split: unparsed capacitance of {net}: {line.strip()}")
        capacitances.append([fields[1], float(fields[2])])
    index = {plain(node): position for position, (node, _) in enumerate(capacitances)}
    pin_names = {}
    for line in block[res_at + 1:-1]:
        for node in line.split()[1:3]:
            pin_names[plain(node)] = node
    for grid_node, pin, _, capacitance in stubs.get(plain(net), []):
        if mode == "base":
            if pin not in pin_names:
                sys.exit(f"estimate split: pin {pin} of {net} has no resistor")
            capacitances.append([pin_names[pin], capacitance / 2.0])
        elif grid_node in index:
            entry = capacitances[index[grid_node]]
            entry[1] = max(0.0, entry[1] - capacitance / 2.0)
    total = sum(value for _, value in capacitances) * scale
    out.write(f"*D_NET {net} {total:g}\n")
    out.writelines(block[1:cap_at + 1])
    for position, (node, value) in enumerate(capacitances, 1):
        out.write(f"{position} {node} {value * scale:g}\n")
    out.writelines(block[res_at:])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--scale", action="append", default=[])
    parser.add_argument("--report", required=True)
    args = parser.parse_args()
    stubs, trace_lines = read_trace(f"{args.dir}/estimate_trace.txt")
    nets = read_nets(f"{args.dir}/estimate_nets.txt")
    missing = [net for net in nets if net not in stubs]
    if missing:
        sys.exit(f"estimate split: {len(missing)} routed nets have no stub in the trace, {missing[0]} first")

    by_size = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    by_x = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    total = [0, 0.0, 0.0, 0.0]
    for net, (estimate, extraction, x) in nets.items():
        stub = sum(entry[3] for entry in stubs[net])
        size = next(low for low, high in zip(SIZE_BANDS, SIZE_BANDS[1:]) if extraction < high)
        for row in (by_size[size], by_x[int(x // X_BAND) * X_BAND], total):
            row[0] += 1
            row[1] += estimate
            row[2] += stub
            row[3] += extraction
    pins = sum(len(entries) for entries in stubs.values())
    length = sum(entry[2] for entries in stubs.values() for entry in entries)

    with open(args.report, "w") as report:
        report.write("Wire capacitance of the routed signal nets (fF): global-route estimate, its pin stubs,\n")
        report.write("the estimate without them (routes), and OpenRCX extraction\n\n")
        report.write(f"{trace_lines} trace lines, {len(nets)} nets, {pins} pin stubs of {length / pins:.3f} um mean length\n\n")
        band_table(report, "By extracted wire capacitance (fF)",
                   [(f"{low:g} to {high:g}" if high < float("inf") else f"{low:g} and over", by_size[low])
                    for low, high in zip(SIZE_BANDS, SIZE_BANDS[1:])] + [("all", total)])
        band_table(report, "By the x position of the pins' box centre (um)",
                   [(f"{low:g} to {low + X_BAND:g}", by_x[low]) for low in sorted(by_x)])
    count, estimate, stub, extraction = total
    print(f"estimate split: stubs {stub:.1f} of {estimate:.1f} fF, estimate/extracted {estimate / extraction:.3f}, "
          f"routes/extracted {(estimate - stub) / extraction:.3f}, {count} nets")

    source = f"{args.dir}/estimate.spef"
    write_spef(source, f"{args.dir}/estimate_base.spef", stubs, "base", 1.0)
    write_spef(source, f"{args.dir}/estimate_routes.spef", stubs, "routes", 1.0)
    for scale in args.scale:
        write_spef(source, f"{args.dir}/estimate_scale_{scale}.spef", stubs, "base", float(scale))


if __name__ == "__main__":
    main()
