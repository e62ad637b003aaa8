"""Scan chains of a netlist, traced port to port, and the shift bench's view of them."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402

BUFFER = re.compile(r"^(BUF|HB\d|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


class ChainError(Exception):
    pass


class Tracer:
    def __init__(self, modules, scan_in, scan_out):
        self.modules = modules
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.views = {}
        self.memo = {}

    def view(self, name):
        if name in self.views:
            return self.views[name]
        module = self.modules[name]
        loads = {}
        for instance in module.instances:
            for pin, bits in instance.pins.items():
                for position, bit in enumerate(bits):
                    loads.setdefault(bit, []).append((instance, pin, position))
        assigned = {}
        for left, right in module.assigns:
            assigned.setdefault(right, []).append(left)
        ends = {bit for bit in module.port_bits("output") if bit.startswith(self.scan_out)}
        view = (module, loads, assigned, ends)
        self.views[name] = view
        return view

    @staticmethod
    def scan_flop(instance):
        if "SI" not in instance.pins:
            return None
        for pin, inverts in (("QN", 1), ("Q", 0)):
            if instance.pins.get(pin):
                return pin, inverts
        return None

    def port_bit(self, module_name, port, position):
        return self.modules[module_name].bits(port)[position]

    def successors(self, name, start):
        """Chain elements reachable from a net through buffers, inverters and assigns."""
        module, loads, assigned, ends = self.view(name)
        found = []
        stack = [(start, 0)]
        seen = {start}
        while stack:
            net, parity = stack.pop()
            if net in ends:
                found.append(("end", net, parity))
            following = []
            for instance, pin, position in loads.get(net, ()):
                master = instance.master
                if master in self.modules:
                    sub = self.modules[master]
                    if sub.directions.get(pin) != "input":
                        continue
                    result = self.trace(master, self.port_bit(master, pin, position))
                    if result:
                        found.append(("block", (instance, result), parity))
                elif pin == "SI" and self.scan_flop(instance):
                    found.append(("flop", instance, parity))
                elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                    output = instance.pins.get("Y") or []
                    if output:
                        following.append((output[0], parity ^ bool(INVERTER.match(master))))
            following.extend((left, parity) for left in assigned.get(net, ()))
            for net_next, parity_next in following:
                if net_next not in seen:
                    seen.add(net_next)
                    stack.append((net_next, parity_next))
        return found

    def trace(self, name, start):
        """(end port bit, flops, inversions, first flop, last flop) from an input bit, or None."""
        key = (name, start)
        if key in self.memo:
            if self.memo[key] == "busy":
                raise ChainError(f"{name}: loop through {start}")
            return self.memo[key]
        self.memo[key] = "busy"
        net, length, parity = start, 0, 0
        first = last = None
        visited = set()
        while True:
            found = self.successors(name, net)
            if not found:
                result = None if length == 0 else ("broken", net, length, parity, first, last)
                break
            if len(found) > 1:
                names = ", ".join(describe(kind, item) for kind, item, _ in found)
                raise ChainError(f"{name}: chain from {start} forks at {net} into {names}")
            kind, item, step_parity = found[0]
            parity ^= step_parity
            if kind == "end":
                result = (item, length, parity, first, last)
                break
            if kind == "flop":
                if item.name in visited:
                    raise ChainError(f"{name}: loop at {item.name}")
                visited.add(item.name)
                pin, inverts = self.scan_flop(item)
                length += 1
                parity ^= inverts
                first = first or f"{name}/{item.name}"
                last = f"{name}/{item.name}"
                net = item.pins[pin][0]
            else:
                instance, inner = item
                if inner[0] == "broken":
                    raise ChainError(f"{name}/{instance.name}: chain broken after {inner[5]}")
                end_bit, inner_length, inner_parity, inner_first, inner_last = inner
                port, position = split_bit(self.modules[instance.master], end_bit)
                length += inner_length
                parity ^= inner_parity
                first = first or f"{name}/{instance.name}/{inner_first}"
                last = f"{name}/{instance.name}/{inner_last}"
                bits = instance.pins.get(port) or []
                if position >= len(bits):
                    raise ChainError(f"{name}/{instance.name}: {end_bit} is not connected")
                net = bits[position]
        self.memo[key] = result
        return result

    def scan_flops(self, name):
        # A flop counts by its scan input alone, so that one whose output is open, such as a
        # spare taken out of its chain, is missing from the chains and fails the count.
        count = 0
        for instance in self.modules[name].instances:
            if instance.master in self.modules:
                count += self.scan_flops(instance.master)
            elif instance.pins.get("SI"):
                count += 1
        return count


def describe(kind, item):
    if kind == "end":
        return f"port {item}"
    if kind == "flop":
        return f"flop {item.name}"
    return f"block {item[0].name}"


def split_bit(module, bit):
    match = re.match(r"^(.*)\[(\d+)\]$", bit)
    if match and match.group(1) in module.ranges:
        port, index = match.group(1), int(match.group(2))
        return port, module.bits(port).index(f"{port}[{index}]")
    return bit, 0


def chains(modules, top, scan_in, scan_out):
    tracer = Tracer(modules, scan_in, scan_out)
    module = modules[top]
    # Chain k starts at bit k, so the list runs from the least significant bit.
    starts = [bit for bit in reversed(module.port_bits("input")) if bit.startswith(scan_in)]
    if not starts:
        raise ChainError(f"{top} has no input named {scan_in}*")
    result = []
    for index, start in enumerate(starts):
        traced = tracer.trace(top, start)
        if traced is None:
            raise ChainError(f"{top}: {start} reaches no scan flop")
        if traced[0] == "broken":
            _, net, length, _, _, last = traced
            raise ChainError(f"{top}: chain from {start} broken at net {net} after {length} flops (last {last})")
        end, length, parity, first, last = traced
        expected_end = start.replace(scan_in, scan_out, 1)
        if end != expected_end:
            raise ChainError(f"{top}: chain from {start} ends at {end}, not {expected_end}")
        result.append({"index": index, "in": start, "out": end, "length": length,
                       "inverts": parity, "first": first, "last": last})
    total = tracer.scan_flops(top)
    stitched = sum(chain["length"] for chain in result)
    if total != stitched:
        raise ChainError(f"{top}: {total} scan flops, {stitched} on chains")
    return result


def bench_include(modules, top, found, clocks, resets, scan_enable, scan_in, scan_out):
    module = modules[top]
    count = len(found)
    lines = [
        f"localparam string LEVEL = \"{top}\";",
        f"localparam int CHAINS = {count};",
        "localparam int LENGTH [CHAINS] = '{" + ", ".join(str(chain["length"]) for chain in found) + "};",
        "localparam bit INVERTS [CHAINS] = '{" + ", ".join(str(chain["inverts"]) for chain in found) + "};",
        f"localparam int LONGEST = {max(chain['length'] for chain in found)};",
        "",
        "logic [CHAINS-1:0] scan_in;",
        "wire [CHAINS-1:0] scan_out;",
        "",
        f"{top} dut (",
    ]
    connections = []
    for port in module.port_order:
        direction = module.directions.get(port)
        width = len(module.bits(port))
        if port == scan_in:
            value = "scan_in"
        elif port == scan_out:
            value = "scan_out"
        elif port == scan_enable:
            value = "scan_en"
        elif port in clocks:
            value = "clk"
        elif port in resets:
            value = f"{width}'b" + "1" * width
        elif direction == "input":
            value = f"{width}'b0"
        else:
            value = ""
        connections.append(f"  .{port} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, the level's own and its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", nargs="+", default=["clk"])
    parser.add_argument("--resets", nargs="*", default=["rst_n"])
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", type=int, help="the number of chains the level must have")
    parser.add_argument("--include", help="bench include to write")
    parser.add_argument("--list", help="chain list to write")
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top} in {' '.join(arguments.netlists)}")
        found = chains(modules, arguments.top, arguments.scan_in, arguments.scan_out)
        if arguments.chains is not None and len(found) != arguments.chains:
            raise ChainError(f"{arguments.top}: {len(found)} chains, expected {arguments.chains}")
    except (ChainError, netlist.NetlistError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    rows = ["chain\tin\tout\tlength\tinverts\tfirst\tlast"]
    rows += [f"{c['index']}\t{c['in']}\t{c['out']}\t{c['length']}\t{c['inverts']}\t{c['first']}\t{c['last']}"
             for c in found]
    if arguments.list:
        Path(arguments.list).write_text("\n".join(rows) + "\n")
    if arguments.include:
        Path(arguments.include).write_text(bench_include(
            modules, arguments.top, found, arguments.clocks, arguments.resets,
            arguments.scan_enable, arguments.scan_in, arguments.scan_out))
    lengths = ",".join(str(chain["length"]) for chain in found)
    inverting = ",".join(str(chain["inverts"]) for chain in found)
    print(f"{arguments.top}: {len(found)} chains, lengths {lengths}, inverting {inverting}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
