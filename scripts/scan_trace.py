#!/usr/bin/env python3

import argparse
import re
import sys

# CELL CLASSES

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")

PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
HEAD = re.compile(r"^(\S+)\s+(\\\S+|\S+)\s*\(")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.replace(" ", "")


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    if "module" not in text or "endmodule" not in text:
        raise ValueError("no module found")

    instances = []
    aliases = []
    for statement in text.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        word = statement.split(None, 1)[0]
        if word in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0", "supply1"):
            continue
        if word.startswith("endmodule"):
            continue
        if word == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            aliases.append((net_name(left), net_name(right)))
            continue
        head = HEAD.match(statement)
        if not head:
            raise ValueError("cannot read statement: " + statement[:120])
        pins = {pin: net_name(net) for pin, net in PIN.findall(statement)}
        instances.append((head.group(1), net_name(head.group(2)), pins))
    return instances, aliases


def build_graph(instances, aliases):
    # Sinks of every net that a scan path can take: SI pins, buffer and
    # inverter inputs, and assigns.
    sinks = {}
    for cell, name, pins in instances:
        if SCAN_FLOP.match(cell) and "SI" in pins:
            sinks.setdefault(pins["SI"], []).append(("flop", name, None, 0))
        elif (BUFFER.match(cell) or INVERTER.match(cell)) and "A" in pins and "Y" in pins:
            inverts = 1 if INVERTER.match(cell) else 0
            sinks.setdefault(pins["A"], []).append(("cell", name, pins["Y"], inverts))
    for left, right in aliases:
        sinks.setdefault(right, []).append(("cell", "assign " + left, left, 0))
    return sinks


def endpoints(net, sinks, port_pattern):
    # Scan inputs and scan_out ports reached from a net through buffers,
    # inverters and assigns, with the inversions on the way.
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverts = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        port = port_pattern.match(current)
        if port:
            found.append(("port", int(port.group(1)), inverts))
        for kind, name, output, invert in sinks.get(current, []):
            if kind == "flop":
                found.append(("flop", name, inverts))
            else:
                stack.append((output, inverts + invert))
    return found


def trace(instances, aliases, chain_count):
    sinks = build_graph(instances, aliases)
    flops = {name: pins for cell, name, pins in instances if SCAN_FLOP.match(cell)}
    out_port = re.compile(r"^scan_out\[(\d+)\]$")
    results = []
    on_chain = set()

    for chain in range(chain_count):
        net = "scan_in[%d]" % chain
        length = 0
        inverters = 0
        error = None
        members = []
        while True:
            found = endpoints(net, sinks, out_port)
            if not found:
                where = "scan_in[%d]" % chain if length == 0 else "flop %s" % members[-1]
                error = "chain is cut after %s (position %d)" % (where, length)
                break
            if len(found) > 1:
                names = ", ".join(str(item[1]) for item in found[:4])
                error = "net %s fans out to %d scan loads (%s)" % (net, len(found), names)
                break
            kind, target, inverts = found[0]
            inverters += inverts
            if kind == "port":
                if target != chain:
                    error = "chain ends on scan_out[%d] after %d flops" % (target, length)
                break
            if target in on_chain:
                error = "flop %s is reached twice (position %d)" % (target, length)
                break
            pins = flops[target]
            output = pins.get("QN", pins.get("Q"))
            if output is None:
                error = "flop %s has no output connected" % target
                break
            if "QN" in pins:
                inverters += 1
            on_chain.add(target)
            members.append(target)
            length += 1
            net = output
        results.append((chain, length, inverters % 2, error))

    off_chain = sorted(set(flops) - on_chain)
    return results, off_chain, len(flops)


def write_models(instances, path):
    # Cells that Liberty gives Yosys no function for.
    cells = {}
    for cell, name, pins in instances:
        cells.setdefault(cell, set(pins))
    with open(path, "w") as handle:
        for cell in sorted(cells):
            if CLOCK_GATE.match(cell):
                handle.write(
                    "module %s (input CLK, input ENA, input SE, output GCLK);\n"
                    "  reg enable_latch;\n"
                    "  always @*\n"
                    "    if (!CLK)\n"
                    "      enable_latch = ENA | SE;\n"
                    "  assign GCLK = CLK & enable_latch;\n"
                    "endmodule\n" % cell
                )
            elif PHYSICAL_ONLY.match(cell) and not cells[cell]:
                handle.write("module %s;\nendmodule\n" % cell)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--models", required=True)
    arguments = parser.parse_args()

    try:
        instances, aliases = read_netlist(arguments.netlist)
    except (OSError, ValueError) as error:
        print("FAIL netlist %s cannot be read: %s" % (arguments.netlist, error))
        return 2
    write_models(instances, arguments.models)

    results, off_chain, flop_count = trace(instances, aliases, arguments.chains)
    status = 0
    longest = 0
    with open(arguments.plusargs, "w") as handle:
        for chain, length, parity, error in results:
            if error:
                print("FAIL chain %d: %s" % (chain, error))
                status = 1
                handle.write("+length%d=-1\n" % chain)
                continue
            print("chain %d: %d flops, output %s" % (chain, length, "inverted" if parity else "true"))
            handle.write("+length%d=%d\n+parity%d=%d\n" % (chain, length, chain, parity))
            longest = max(longest, length)
        if status:
            longest = max(longest, flop_count // max(1, arguments.chains - 1))
        handle.write("+longest=%d\n" % longest)

    print("%d scan flops, %d on chains" % (flop_count, flop_count - len(off_chain)))
    if off_chain:
        print("FAIL %d scan flops are on no chain, first: %s" % (len(off_chain), ", ".join(off_chain[:5])))
        status = 1
    if flop_count == 0:
        print("FAIL netlist has no scan flops")
        status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
