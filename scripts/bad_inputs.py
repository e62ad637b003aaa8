"""Faulty copies of a netlist, layout or configuration, on which the project's checks must fail."""

import argparse
import re
import sys
from pathlib import Path

FEED_POINT = re.compile(r'\["(\w+)",\s*(-?[\d.]+),\s*(-?[\d.]+)\]')
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def instances(text, master_pattern):
    return [match for match in INSTANCE.finditer(text) if re.match(master_pattern, match.group(1))]


def reconnect(text, match, pin, net):
    body = match.group(3)
    changed, count = re.subn(rf"\.{pin}\s*\([^)]*\)", f".{pin}({net})", body, count=1)
    if not count:
        raise ValueError(f"{match.group(2)} has no pin {pin}")
    return text[:match.start(3)] + changed + text[match.end(3):]


def pin_net(match, pin):
    found = re.search(rf"\.{pin}\s*\(\s*([^)]*?)\s*\)", match.group(3))
    if not found:
        raise ValueError(f"{match.group(2)} has no pin {pin}")
    return found.group(1)


def delay_chain(text, match, stages):
    """Feed the flop's D through a chain of inverters, an even number so the logic holds."""
    source = pin_net(match, "D")
    nets = [f"selftest_delay_{index}" for index in range(stages)]
    cells = [f" INVx1_ASAP7_75t_R selftest_delay_{index}_inv (.A({net_in}), .Y({net_out}));\n"
             for index, (net_in, net_out) in enumerate(zip([source] + nets[:-1], nets))]
    header_end = text.index(";", text.rfind("module ", 0, match.start())) + 2
    text = reconnect(text, match, "D", nets[-1])
    end = text.index("endmodule", match.start())
    text = text[:end] + "".join(cells) + text[end:]
    return text[:header_end] + "".join(f" wire {net};\n" for net in nets) + text[header_end:]


def move_feed_point(text, net, shift):
    start = text.find(f"sources.{net} = [")
    if start < 0:
        raise ValueError(f"no sources.{net} list")
    point = FEED_POINT.search(text, start)
    if not point:
        raise ValueError(f"sources.{net} is empty")
    moved = f'["{point.group(1)}", {float(point.group(2)) + shift:.2f}, {point.group(3)}]'
    note = f"the {net} feed point at ({point.group(2)}, {point.group(3)}) moved by {shift:g} um"
    return text[:point.start()] + moved + text[point.end():], note


def move_cell(text, pattern, shift):
    """Move the first placed component whose name matches the shell pattern."""
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.MULTILINE)
    if not units:
        raise ValueError("no UNITS line")
    components = text.find("\nCOMPONENTS ")
    if components < 0:
        raise ValueError("no COMPONENTS section")
    name = re.escape(pattern).replace(r"\*", r"\S*")
    place = re.compile(rf"^\s*-\s+({name})\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+-?\d+\s*\)", re.MULTILINE)
    found = place.search(text, components)
    if not found:
        raise ValueError(f"no placed component named like {pattern}")
    x = int(found.group(2)) + round(shift * int(units.group(1)))
    note = f"{found.group(1)} moved by {shift:g} um along x"
    return text[:found.start(2)] + str(x) + text[found.end(2):], note


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("source", help="netlist, a DEF for --move-cell, or the sign-off configuration for --move-feed-point")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="N", help="tie the scan input of the Nth scan flop low")
    fault.add_argument("--stuck-capture", type=int, metavar="N", help="tie the scan enable of the Nth scan flop low")
    fault.add_argument("--lost-reset", metavar="NAME", help="feed the flop named NAME its own output")
    fault.add_argument("--all-slvt", action="store_true", help="make every cell SLVT")
    fault.add_argument("--delay-chain", metavar="NAME", help="put an inverter chain in front of the D pin of the flop NAME")
    fault.add_argument("--move-feed-point", metavar="NET", help="move the first feed point of NET along x")
    fault.add_argument("--move-cell", metavar="PATTERN", help="move the first component of a DEF named like PATTERN along x")
    parser.add_argument("--stages", type=int, default=64, help="inverters in the delay chain, an even number")
    parser.add_argument("--shift", type=float, default=1.0, help="how far the feed point or cell moves, um")
    arguments = parser.parse_args()

    text = Path(arguments.source).read_text()
    try:
        if arguments.cut_chain is not None or arguments.stuck_capture is not None:
            flops = instances(text, r"SDF")
            index = arguments.cut_chain if arguments.cut_chain is not None else arguments.stuck_capture
            if index >= len(flops):
                raise ValueError(f"only {len(flops)} scan flops")
            pin = "SI" if arguments.cut_chain is not None else "SE"
            text = reconnect(text, flops[index], pin, "1'b0")
            note = f"{pin} of {flops[index].group(2)} tied low"
        elif arguments.lost_reset:
            found = [m for m in instances(text, r"(SDF|DFF)") if arguments.lost_reset in m.group(2)]
            if len(found) != 1:
                raise ValueError(f"{len(found)} flops named like {arguments.lost_reset}")
            match = found[0]
            output = "QN" if ".QN" in match.group(3) else "Q"
            text = reconnect(text, match, "D", pin_net(match, output))
            note = f"{match.group(2)} holds its own output"
        elif arguments.delay_chain:
            found = [m for m in instances(text, r"(SDF|DFF)") if arguments.delay_chain in m.group(2)]
            if len(found) != 1:
                raise ValueError(f"{len(found)} flops named like {arguments.delay_chain}")
            if arguments.stages < 2 or arguments.stages % 2:
                raise ValueError(f"{arguments.stages} stages: the chain needs an even number")
            text = delay_chain(text, found[0], arguments.stages)
            note = f"D of {found[0].group(2)} behind {arguments.stages} inverters"
        elif arguments.move_feed_point:
            text, note = move_feed_point(text, arguments.move_feed_point, arguments.shift)
        elif arguments.move_cell:
            text, note = move_cell(text, arguments.move_cell, arguments.shift)
        else:
            text, count = re.subn(r"_ASAP7_75t_(R|L)\b", "_ASAP7_75t_SL", text)
            note = f"{count} cells made SLVT"
    except ValueError as error:
        print(f"bad inputs: {error}", file=sys.stderr)
        return 1
    Path(arguments.output).write_text(text)
    print(f"{arguments.output}: {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
