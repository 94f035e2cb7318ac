import argparse
import json
import random
import re
import sys
from pathlib import Path

import liberty
import netlist

BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
LATCH_OR_FLOP = re.compile(r"^(DFF|DHL|DLL|ASYNC|SDF)")
PATTERN_MARGIN = 64


class Level:
    def __init__(self, module, directions, polarity, blocks):
        self.module = module
        self.nets = netlist.Connectivity(module, directions)
        self.blocks = blocks
        self.errors = []
        self.segments = {}  # (instance, entry pin): segment
        self.flops = []
        self.clock_gates = []
        for index, (name, master, pins) in enumerate(module.instances):
            ports = directions.get(master, {})
            if "SI" in ports and "SE" in ports:
                outputs = [pin for pin in polarity.get(master, {}) if pins.get(pin)]
                if len(outputs) != 1:
                    self.errors.append(f"{name} ({master}) has {len(outputs)} connected outputs with a scan function")
                    continue
                self.segments[(index, "SI")] = {
                    "exit": outputs[0], "length": 1, "parity": polarity[master][outputs[0]],
                    "clock": self.nets.pins[index].get("CLK"), "flops": [name],
                }
                self.flops.append(index)
            elif master in blocks:
                for chain in blocks[master]["chains"]:
                    port = chain["port"]
                    self.segments[(index, f"scan_in[{port}]")] = {
                        "exit": f"scan_out[{port}]", "length": chain["length"], "parity": chain["parity"],
                        "clock": self.nets.pins[index].get(chain["domain"]),
                        "flops": [f"{name}/{flop}" for flop in chain["flops"]],
                    }
            elif CLOCK_GATE.match(master):
                self.clock_gates.append(index)
            elif LATCH_OR_FLOP.match(master):
                self.errors.append(f"{name} ({master}) is a register without scan")
        self.roots = {}

    def error(self, message):
        self.errors.append(message)

    def name(self, index):
        return self.module.instances[index][0]

    def master(self, index):
        return self.module.instances[index][1]

    # The port behind a net, through buffers, inverters and clock gates.
    def root(self, net, through_gates=True):
        key = (net, through_gates)
        if key in self.roots:
            return self.roots[key]
        seen = set()
        result = None
        while net is not None and net not in seen:
            seen.add(net)
            ports = [bit for bit in self.nets.port_of.get(net, []) if self.module.ports.get(bit.split("[")[0]) == "input"]
            if ports:
                result = ports[0]
                break
            drivers = self.nets.drivers.get(net, [])
            if len(drivers) != 1:
                break
            index, pin = drivers[0]
            master = self.master(index)
            if through_gates and CLOCK_GATE.match(master) and pin == "GCLK":
                net = self.nets.pins[index].get("CLK")
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "Y":
                net = self.nets.pins[index].get("A")
            else:
                break
        self.roots[key] = result
        return result

    # Scan inputs and outputs that a net reaches through buffers and inverters.
    def fanout(self, net):
        entries = []
        outputs = []
        pending = [(net, 0)]
        seen = set()
        while pending:
            net, parity = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for bit in self.nets.port_of.get(net, []):
                if self.module.ports.get(bit.split("[")[0]) == "output":
                    outputs.append((bit, parity))
            for index, pin in self.nets.loads.get(net, []):
                master = self.master(index)
                if (index, pin) in self.segments:
                    entries.append(((index, pin), parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    following = self.nets.pins[index].get("Y")
                    if following is not None:
                        pending.append((following, parity ^ int(bool(INVERTER.match(master)))))
        return entries, outputs

    def chain(self, port, used):
        scan_in = f"scan_in[{port}]"
        scan_out = f"scan_out[{port}]"
        net = self.nets.find(scan_in)
        parity = 0
        length = 0
        own = 0
        flops = []
        domains = set()
        while True:
            entries, outputs = self.fanout(net)
            stitched = [bit for bit, _ in outputs if bit.startswith("scan_out")]
            if len(entries) > 1:
                names = ", ".join(f"{self.name(index)}/{pin}" for (index, pin), _ in entries[:4])
                self.error(f"chain {port}: the net after {len(flops)} flops feeds {len(entries)} scan inputs ({names})")
                return None
            if entries and stitched:
                self.error(f"chain {port}: {stitched[0]} taps the chain after {len(flops)} flops")
                return None
            if not entries:
                if stitched == [scan_out]:
                    parity ^= [value for bit, value in outputs if bit == scan_out][0]
                    break
                if stitched:
                    self.error(f"chain {port}: {scan_in} reaches {', '.join(stitched)} after {len(flops)} flops")
                    return None
                last = flops[-1] if flops else scan_in
                self.error(f"chain {port}: broken after {len(flops)} flops, {last} feeds no scan input or {scan_out}")
                return None
            (index, pin), wire_parity = entries[0]
            if (index, pin) in used:
                self.error(f"chain {port}: {self.name(index)}/{pin} is reached twice")
                return None
            used.add((index, pin))
            segment = self.segments[(index, pin)]
            parity ^= wire_parity ^ segment["parity"]
            length += segment["length"]
            own += int(pin == "SI")
            flops.extend(segment["flops"])
            domains.add(self.root(segment["clock"]) if segment["clock"] else None)
            net = self.nets.pins[index].get(segment["exit"])
            if net is None:
                self.error(f"chain {port}: {self.name(index)}/{segment['exit']} is open")
                return None
        if not flops:
            self.error(f"chain {port}: {scan_in} reaches {scan_out} through no flop")
            return None
        if len(domains) != 1 or None in domains:
            shown = ", ".join(sorted(str(domain) for domain in domains))
            self.error(f"chain {port}: clocked by {shown}, not by one clock port")
        return {
            "port": port, "domain": sorted(str(domain) for domain in domains)[0], "length": length,
            "parity": parity, "first": flops[0], "last": flops[-1], "own": own, "flops": flops,
        }

    def trace(self):
        ports = sorted(int(bit[8:-1]) for bit in self.module.port_bits("input") if bit.startswith("scan_in["))
        outputs = sorted(int(bit[9:-1]) for bit in self.module.port_bits("output") if bit.startswith("scan_out["))
        if not ports:
            self.error("the netlist has no scan_in port")
        if ports != outputs:
            self.error("scan_in and scan_out differ in width")
        used = set()
        chains = {}
        for port in ports:
            chain = self.chain(port, used)
            if chain is not None:
                chains[port] = chain

        loose = [self.name(index) for index in self.flops if (index, "SI") not in used]
        if loose:
            self.error(f"{len(loose)} scan flops are on no chain, among them {', '.join(loose[:3])}")
        blocks = sorted({self.name(index) for index, pin in self.segments if (index, pin) not in used and pin != "SI"})
        if blocks:
            self.error(f"chains of {', '.join(blocks)} are not stitched at this level")

        # Scan enables
        for index in self.flops + self.clock_gates:
            source = self.root(self.nets.pins[index].get("SE"), through_gates=False)
            if source != "scan_en":
                self.error(f"{self.name(index)}/SE is driven from {source or 'logic'}, not scan_en")
        for index, master in ((index, self.master(index)) for index in range(len(self.module.instances))):
            if master in self.blocks:
                source = self.root(self.nets.pins[index].get("scan_en"), through_gates=False)
                if source != "scan_en":
                    self.error(f"{self.name(index)}/scan_en is driven from {source or 'logic'}, not scan_en")

        for index in self.flops:
            if self.root(self.nets.pins[index].get("CLK")) is None:
                self.error(f"{self.name(index)} has no clock from a port")
        return ports, chains


def read_report(path):
    chains = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        port, domain, length, first, last = line.split()
        chains[int(port)] = {"domain": domain, "length": int(length),
                             "first": first.replace("\\", ""), "last": last.replace("\\", "")}
    return chains


def compare_report(level, ports, chains, report):
    for port in sorted(report):
        if port not in ports:
            level.error(f"the chain report lists chain {port}, which the netlist lacks")
    for port, traced in sorted(chains.items()):
        if not traced["own"]:
            continue
        if port not in report:
            level.error(f"chain {port} is missing from the chain report")
            continue
        listed = report[port]
        for field in ("domain", "length", "first", "last"):
            if str(listed[field]) != str(traced[field]):
                level.error(f"chain {port}: the report gives {field} {listed[field]}, the netlist {traced[field]}")


# A hardened block stands in the flush as one shift register for each of its
# chains, with the length and inversion that its own run traced and flushed.
def write_stubs(path, blocks):
    lines = ["// Written by tests/scan/trace.py from the traced chains of each block"]
    for name, block in blocks.items():
        ports = block["ports"]
        ranges = block["ranges"]
        lines.append(f"module {name} ({', '.join(ports)});")
        for port, direction in ports.items():
            bounds = f" [{ranges[port][0]}:{ranges[port][1]}]" if port in ranges else ""
            lines.append(f"  {direction}{bounds} {port};")
        for chain in block["chains"]:
            port, length = chain["port"], chain["length"]
            shifted = f"{{chain{port}[{length - 2}:0], scan_in[{port}]}}" if length > 1 else f"scan_in[{port}]"
            inversion = "~" if chain["parity"] else ""
            lines += [
                "",
                f"  reg [{length - 1}:0] chain{port};",
                f"  always @(posedge {chain['domain']})",
                f"    if (scan_en)",
                f"      chain{port} <= {shifted};",
                f"  assign scan_out[{port}] = {inversion}chain{port}[{length - 1}];",
            ]
        lines += ["endmodule", ""]
    Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="views of the scan flops")
    parser.add_argument("--block", action="append", default=[], help="NAME=chains.json of a hardened block")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    out = Path(options.out)
    out.mkdir(parents=True, exist_ok=True)
    blocks = {}
    for item in options.block:
        name, path = item.split("=", 1)
        blocks[name] = json.loads(Path(path).read_text())

    modules = netlist.parse_modules(netlist.read_text(options.netlist))
    if options.top not in modules:
        sys.exit(f"Error: {options.netlist} holds no module {options.top}")
    directions = netlist.read_directions(options.models)
    for name, block in blocks.items():
        directions[name] = block["ports"]
    module = modules[options.top]
    level = Level(module, directions, liberty.scan_polarity(options.liberty), blocks)
    if level.nets.unknown:
        level.error(f"no model for {', '.join(sorted(level.nets.unknown))}")
    ports, chains = level.trace()
    report = read_report(options.report)
    compare_report(level, ports, chains, report)

    # Expected flush results
    # A chain that does not trace is still flushed, against the report's length
    # and one inversion a flop, so that the flush can say what comes out.
    expected = {}
    for port in ports:
        if port in chains:
            expected[port] = {"length": chains[port]["length"], "parity": chains[port]["parity"], "traced": True}
        elif port in report:
            expected[port] = {"length": report[port]["length"], "parity": report[port]["length"] % 2, "traced": False}
        else:
            expected[port] = {"length": 1, "parity": 1, "traced": False}
    longest = max(entry["length"] for entry in expected.values()) if expected else 1
    pattern = longest + PATTERN_MARGIN
    cycles = longest + pattern
    width = len(module.bits("scan_in"))
    generator = random.Random(0x5CA7)
    stimulus = {port: [generator.getrandbits(1) for _ in range(cycles)] for port in ports}
    unused = [0] * cycles
    columns = [stimulus.get(port, unused) for port in range(width - 1, -1, -1)]
    with open(out / "stimulus.mem", "w") as handle:
        handle.write("// Written by tests/scan/trace.py\n")
        for cycle in range(cycles):
            handle.write("".join(str(column[cycle]) for column in columns) + "\n")

    clocks = sorted({level.root(segment["clock"]) for segment in level.segments.values()} - {None})
    connections = [f".{clock}(clock)" for clock in clocks]
    connections += [".scan_en(1'b1)", ".scan_in(scan_in)", ".scan_out(scan_out)"]
    for name, direction in module.ports.items():
        if direction == "input" and name not in clocks and name not in ("scan_en", "scan_in"):
            connections.append(f".{name}('0)")
    with open(out / "dut.svh", "w") as handle:
        handle.write("// Written by tests/scan/trace.py\n")
        handle.write(f"{options.top} dut (\n  " + ",\n  ".join(connections) + "\n);\n")

    if blocks:
        write_stubs(out / "blocks.v", blocks)

    summary = {
        "level": options.top, "width": width, "cycles": cycles, "clocks": clocks,
        "ports": dict(module.ports), "ranges": dict(module.ranges), "expected": expected, "stimulus": stimulus,
        "chains": [chains[port] for port in sorted(chains)], "errors": level.errors,
        "flops": len(level.flops),
    }
    (out / "chains.json").write_text(json.dumps(summary))
    print(f"Trace {options.top}: {len(chains)} of {len(ports)} chains traced, "
          f"{sum(chain['length'] for chain in chains.values())} flops on chains, {len(level.flops)} scan flops, "
          f"{len(level.clock_gates)} clock gates")
    for message in level.errors[:40]:
        print(f"Error: {message}")
    if len(level.errors) > 40:
        print(f"Error: {len(level.errors) - 40} more")
    sys.exit(1 if level.errors else 0)


if __name__ == "__main__":
    main()
