"""Scan chain list of a level for its integrator: ports, length, inversion and clock of every chain."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist  # noqa: E402
from scan_shift import BUFFER, INVERTER, ChainError, chains, split_bit  # noqa: E402

GATE_PINS = {"ICG": "CLK"}


def resolve(modules, top, text):
    """The instances along a traced flop name (top/instance/module/instance/...), top first."""
    parts = text.split("/")
    if parts[0] != top:
        raise ChainError(f"{text}: does not start at {top}")
    path = []
    module = modules[top]
    for position in range(1, len(parts), 2):
        name = parts[position]
        found = [instance for instance in module.instances if instance.name == name]
        if len(found) != 1:
            raise ChainError(f"{text}: no single instance {name} in {module.name}")
        path.append((module, found[0]))
        if position + 1 < len(parts):
            module = modules[parts[position + 1]]
    return path


def instance_path(text):
    """A traced flop name as its instance path, without module names or Verilog escapes."""
    return "/".join(part.strip().lstrip("\\") for part in text.split("/")[1::2])


def clock_source(modules, path):
    """The top port whose clock reaches a flop, back through buffers, inverters and clock gates."""
    drivers = {}
    level = len(path) - 1
    module, flop = path[level]
    bits = flop.pins.get("CLK") or []
    if not bits:
        raise ChainError(f"{flop.name} has no clock pin")
    net = bits[0]
    for _ in range(10000):
        if module.name not in drivers:
            found = {}
            for instance in module.instances:
                for pin in ("Y", "GCLK"):
                    for bit in instance.pins.get(pin) or []:
                        found[bit] = instance
            drivers[module.name] = (found, {left: right for left, right in module.assigns})
        found, assigned = drivers[module.name]
        if net in assigned:
            net = assigned[net]
        elif net in found:
            cell = found[net]
            if cell.master.startswith("ICG"):
                net = cell.pins["CLK"][0]
            elif BUFFER.match(cell.master) or INVERTER.match(cell.master):
                net = cell.pins["A"][0]
            else:
                raise ChainError(f"{flop.name}: clock driven by {cell.master} {cell.name}")
        elif net in module.port_bits("input"):
            if level == 0:
                return net
            port, position = split_bit(module, net)
            level -= 1
            module, block = path[level]
            net = block.pins[port][position]
        else:
            raise ChainError(f"{flop.name}: clock net {net} of {module.name} has no driver")
    raise ChainError(f"{flop.name}: clock not traced")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlists", nargs="+", help="netlist files, the level's own and its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True, help="the number of chains the level must have")
    parser.add_argument("--clocks", nargs="+", required=True, help="the level's clock ports")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    try:
        modules = netlist.read(arguments.netlists)
        if arguments.top not in modules:
            raise ChainError(f"no module {arguments.top}")
        found = chains(modules, arguments.top, "scan_in", "scan_out")
        if len(found) != arguments.chains:
            raise ChainError(f"{len(found)} chains, expected {arguments.chains}")
        rows = []
        for chain in found:
            # A chain never mixes clocks, so its first and last flops must name the same one.
            ends = {clock_source(modules, resolve(modules, arguments.top, chain[end])) for end in ("first", "last")}
            if len(ends) != 1 or not ends <= set(arguments.clocks):
                raise ChainError(f"chain {chain['index']}: clocked by {', '.join(sorted(ends))}")
            rows.append((chain, ends.pop()))
    except (ChainError, netlist.NetlistError, KeyError) as error:
        print(f"scan chains: {error}", file=sys.stderr)
        return 1

    with open(arguments.output, "w") as out:
        out.write("chain\tscan_in\tscan_out\tlength\toutput\tclock\tfirst_flop\tlast_flop\n")
        for chain, clock in rows:
            output = "inverted" if chain["inverts"] else "true"
            first, last = (instance_path(chain[end]) for end in ("first", "last"))
            out.write(f"{chain['index']}\t{chain['in']}\t{chain['out']}\t{chain['length']}\t{output}\t{clock}\t"
                      f"{first}\t{last}\n")
    clocks = {clock: sum(1 for _, name in rows if name == clock) for clock in arguments.clocks}
    print(f"{arguments.top}: {len(rows)} chains, " + ", ".join(f"{count} on {clock}" for clock, count in clocks.items())
          + f", {sum(1 for chain, _ in rows if chain['inverts'])} inverted, "
          f"lengths {min(chain['length'] for chain, _ in rows)} to {max(chain['length'] for chain, _ in rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
