#!/usr/bin/env python3
"""Scan chains of a gate-level netlist, traced from scan_in[i] to scan_out[i]."""
import argparse
import re
import sys

CHAINS = 16
CHAIN_DOMAINS = ["lane0", "lane1", "lane2", "lane3", "trace"] + ["core"] * 11
# Cells that pass a scan or clock signal straight through, by name prefix
BUFFERS = ("BUF", "HB", "CKBUF")
INVERTERS = ("INV", "CKINV")


def read_directions(paths):
    """Pin directions of every cell and macro model, from their Verilog."""
    directions = {}
    declaration = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)")
    for path in paths:
        with open(path) as source:
            text = source.read()
        for module, body in re.findall(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, re.S):
            directions[module] = {name: direction for direction, name in declaration.findall(body)}
    return directions


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def read_netlist(path, top):
    """Instances of the top module as {name: (cell, {pin: net})}, and its ports."""
    with open(path) as source:
        text = source.read()
    start = re.search(r"\bmodule\s+%s\b" % re.escape(top), text)
    if not start:
        raise SystemExit("scan_shift_trace: no module %s in %s" % (top, path))
    body = text[start.end():text.index("endmodule", start.end())]
    ports = {}
    instances = {}
    assigns = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split()[0]
        if keyword in ("input", "output", "inout"):
            found = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            width = found.group(2)
            for name in found.group(5).split(","):
                name = net_name(name)
                if width:
                    high, low = int(found.group(3)), int(found.group(4))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports["%s[%d]" % (name, bit)] = keyword
                else:
                    ports[name] = keyword
            continue
        if keyword in ("wire", "reg", "(*"):
            continue
        if keyword == "assign":
            found = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = re.match(r"(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", statement, re.S)
        if not found:
            continue
        cell, name, connections = found.group(1), net_name(found.group(2)), found.group(3)
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)", connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name] = (cell, pins)
    return ports, instances, assigns


class Netlist:
    def __init__(self, ports, instances, assigns, directions):
        self.ports = ports
        self.instances = instances
        self.drivers = {}
        self.loads = {}
        missing = set()
        for name, (cell, pins) in instances.items():
            if cell not in directions:
                missing.add(cell)
                continue
            for pin, net in pins.items():
                direction = directions[cell].get(pin)
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
                else:
                    missing.add("%s/%s" % (cell, pin))
        for target, source in assigns:
            self.loads.setdefault(source, []).append(("assign", target))
        self.missing = missing

    def cell(self, name):
        return self.instances[name][0]

    def pin(self, name, pin):
        return self.instances[name][1].get(pin)

    def successors(self, net):
        """Scan inputs and output ports that a net reaches through buffers and inverters."""
        found = []
        queue = [(net, 0)]
        seen = {net}
        while queue:
            current, parity = queue.pop()
            if current.startswith("scan_out["):
                found.append(("port", current, parity))
            for name, pin in self.loads.get(current, []):
                if name == "assign":
                    follow, step = pin, 0
                else:
                    cell = self.cell(name)
                    if pin == "SI" and cell.startswith("SDF"):
                        found.append(("flop", name, parity))
                        continue
                    if cell.startswith(BUFFERS):
                        step = 0
                    elif cell.startswith(INVERTERS):
                        step = 1
                    else:
                        continue
                    follow = self.pin(name, "Y")
                if follow and follow not in seen:
                    seen.add(follow)
                    queue.append((follow, parity ^ step))
        return found

    def source(self, net):
        """The cell output behind a net, through buffers and inverters."""
        for _ in range(64):
            driver = self.drivers.get(net)
            if driver is None:
                return None, net
            name, pin = driver
            cell = self.cell(name)
            if cell.startswith(BUFFERS + INVERTERS):
                net = self.pin(name, "A")
                continue
            return name, net
        return None, net

    def clock_domain(self, name):
        """Clock domain of a register, from the named root nets of its clock."""
        net = self.pin(name, "CLK")
        for _ in range(64):
            if net is None:
                return None
            found = re.match(r"u_lane\[([0-3])\]\.lane_clock$", net)
            if found:
                return "lane" + found.group(1)
            if net == "trace_clock":
                return "trace"
            if net == "core_clk":
                return "core"
            driver = self.drivers.get(net)
            if driver is None:
                return None
            driver_name, _pin = driver
            cell = self.cell(driver_name)
            if cell.startswith("ICG"):
                net = self.pin(driver_name, "CLK")
            elif cell.startswith(BUFFERS + INVERTERS):
                net = self.pin(driver_name, "A")
            else:
                return None
        return None

    def first_stage(self, name):
        """A synchroniser first stage takes its D input from another clock domain."""
        source, _net = self.source(self.pin(name, "D") or "")
        if source is None:
            return False
        if not self.cell(source).startswith(("SDF", "DFF")):
            return False
        return self.clock_domain(source) != self.clock_domain(name)


def trace(netlist):
    chains = []
    errors = []
    for index in range(CHAINS):
        net = "scan_in[%d]" % index
        flops = []
        parity = 0
        end = None
        visited = set()
        while True:
            found = netlist.successors(net)
            where = flops[-1] if flops else "scan_in[%d]" % index
            if len(found) != 1:
                listed = ", ".join(item[1] for item in found[:4]) or "nothing"
                errors.append("chain %d: after %d flops, %s reaches %s" % (index, len(flops), where, listed))
                break
            kind, target, step = found[0]
            parity ^= step
            if kind == "port":
                end = target
                break
            if target in visited:
                errors.append("chain %d: loops back to %s" % (index, target))
                break
            visited.add(target)
            flops.append(target)
            net = netlist.pin(target, "QN")
            parity ^= 1
            if net is None:
                errors.append("chain %d: %s has no QN net" % (index, target))
                break
        chain = {"index": index, "flops": flops, "invert": parity, "end": end, "length": len(flops)}
        if end is not None and end != "scan_out[%d]" % index:
            errors.append("chain %d: scan_in[%d] reaches %s" % (index, index, end))
        if end is not None:
            domains = {}
            for flop in flops:
                domain = netlist.clock_domain(flop)
                domains[domain] = domains.get(domain, 0) + 1
            wanted = CHAIN_DOMAINS[index]
            if set(domains) != {wanted}:
                others = ", ".join("%d in %s" % (count, domain) for domain, count in sorted(domains.items(), key=str)
                                   if domain != wanted)
                errors.append("chain %d: flops outside the %s domain (%s)" % (index, wanted, others))
            if flops and netlist.first_stage(flops[-1]):
                errors.append("chain %d: ends on synchroniser first stage %s" % (index, flops[-1]))
            chain["last"] = flops[-1] if flops else ""
        chains.append(chain)
    return chains, errors


def break_netlist(path, output, kind, chains, netlist):
    """Copy of the netlist with one scan connection cut, swapped, or a chain ending on a first stage."""
    with open(path) as source:
        text = source.read()

    def verilog_name(name):
        return name if re.match(r"^\w+$", name) else "\\" + name + " "

    def edit(name, pin, net):
        nonlocal text
        start = re.search(r"\s" + re.escape(verilog_name(name).strip()) + r"\s+\(", text).start()
        end = text.index(";", start)
        value = "" if not net else (net if re.match(r"^\w+(\[\d+\])?$", net) else verilog_name(net))
        statement = re.sub(r"\.%s\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)" % pin, lambda match: ".%s(%s)" % (pin, value),
                           text[start:end], count=1)
        text = text[:start] + statement + text[end:]

    core = chains[5]["flops"]
    if kind == "cut":
        victim = core[len(core) // 2]
        edit(victim, "SI", "")
        note = "SI of %s (chain 5, flop %d) left open" % (victim, len(core) // 2)
    elif kind == "swap":
        first = core[len(core) // 2]
        second = chains[6]["flops"][len(chains[6]["flops"]) // 2]
        first_net = netlist.pin(first, "SI")
        second_net = netlist.pin(second, "SI")
        edit(first, "SI", second_net)
        edit(second, "SI", first_net)
        note = "SI of %s (chain 5) and %s (chain 6) swapped" % (first, second)
    else:
        flops = chains[0]["flops"]
        position = next((number for number, flop in enumerate(flops) if netlist.first_stage(flop)), None)
        if position is None or position + 1 >= len(flops):
            raise SystemExit("scan_shift_trace: chain 0 has no synchroniser first stage to end on")
        stage = flops[position]
        buffer = None
        for name, (cell, pins) in netlist.instances.items():
            if pins.get("Y") == "scan_out[0]":
                buffer = name
        if buffer is None:
            raise SystemExit("scan_shift_trace: no buffer drives scan_out[0]")
        edit(buffer, "A", netlist.pin(stage, "QN"))
        edit(flops[position + 1], "SI", "")
        note = "chain 0 cut after %s (flop %d), which now drives scan_out[0]" % (stage, position)
    with open(output, "w") as target:
        target.write(text)
    return note


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--top", default="barbtail_dpa")
    parser.add_argument("--plusargs", help="file for the testbench's chain lengths and inversions")
    parser.add_argument("--chains", help="file for the traced chains, one flop a line")
    parser.add_argument("--break", dest="break_kind", choices=["cut", "swap", "sync-end"])
    parser.add_argument("--broken", help="netlist copy to write with --break")
    arguments = parser.parse_args()

    directions = read_directions(arguments.models)
    ports, instances, assigns = read_netlist(arguments.netlist, arguments.top)
    netlist = Netlist(ports, instances, assigns, directions)
    if netlist.missing:
        print("SCAN_TRACE FAIL: no model for %s" % ", ".join(sorted(netlist.missing)[:8]))
        return 1
    chains, errors = trace(netlist)

    if arguments.break_kind:
        if errors:
            print("SCAN_TRACE FAIL: the netlist to break does not trace cleanly")
            return 1
        print("scan_trace: bad copy, %s" % break_netlist(arguments.netlist, arguments.broken,
                                                          arguments.break_kind, chains, netlist))
        return 0

    for chain in chains:
        if chain["end"]:
            print("scan_trace: chain %2d %-5s %5d flops, %s, ends on %s" % (
                chain["index"], CHAIN_DOMAINS[chain["index"]], chain["length"],
                "inverting" if chain["invert"] else "not inverting", chain.get("last", "")))
    if arguments.plusargs:
        with open(arguments.plusargs, "w") as target:
            for chain in chains:
                length = chain["length"] if chain["end"] == "scan_out[%d]" % chain["index"] else -1
                target.write("+length%d=%d +invert%d=%d\n" % (chain["index"], length, chain["index"], chain["invert"]))
    if arguments.chains:
        with open(arguments.chains, "w") as target:
            target.write("# chain position flop, traced by scripts/scan_shift_trace.py\n")
            for chain in chains:
                for position, flop in enumerate(chain["flops"]):
                    target.write("%d %d %s\n" % (chain["index"], position, flop))
    for error in errors:
        print("SCAN_TRACE FAIL: " + error)
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
