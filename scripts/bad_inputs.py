"""Faulty copies of a netlist, on which the project's checks must fail."""

import argparse
import re
import sys
from pathlib import Path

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


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("output")
    fault = parser.add_mutually_exclusive_group(required=True)
    fault.add_argument("--cut-chain", type=int, metavar="N", help="tie the scan input of the Nth scan flop low")
    fault.add_argument("--stuck-capture", type=int, metavar="N", help="tie the scan enable of the Nth scan flop low")
    fault.add_argument("--lost-reset", metavar="NAME", help="feed the flop named NAME its own output")
    fault.add_argument("--all-slvt", action="store_true", help="make every cell SLVT")
    arguments = parser.parse_args()

    text = Path(arguments.netlist).read_text()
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
