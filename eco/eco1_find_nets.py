#!/usr/bin/env python3
"""Find the nets of the weight clamp that the ECO 1 cells connect to, by simulation."""

import argparse
import gzip
import random
import re
import sys

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\((.*?)\)")


def read_functions(libs):
    functions = {}
    for path in libs:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as stream:
            text = stream.read()
        for cell_match in re.finditer(r"cell\s*\(\s*\"?(\w+)\"?\s*\)", text):
            cell = cell_match.group(1)
            end = text.find("\n  cell (", cell_match.end())
            body = text[cell_match.end():end if end > 0 else len(text)]
            pins, outputs = {}, {}
            parts = re.split(r"(?<![\w])pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            for pin, block in zip(parts[1::2], parts[2::2]):
                direction = re.search(r"direction\s*:\s*(\w+)", block)
                if direction:
                    pins[pin] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", block)
                if function:
                    outputs[pin] = function.group(1)
            functions[cell] = (pins, outputs)
    return functions


def python_expression(function):
    expression = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--vectors", type=int, default=4096)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    functions = read_functions(arguments.libs)
    text = open(arguments.netlist).read()
    driver = {}
    cells = {}
    for match in INSTANCE.finditer(text):
        master, name, body = match.groups()
        if master not in functions:
            continue
        pins = dict(CONNECTION.findall(body))
        cells[name.strip()] = (master, {pin: net.strip() for pin, net in pins.items()})
        for pin, net in pins.items():
            if functions[master][0].get(pin) == "output":
                driver[net.strip()] = (name.strip(), pin)

    # Cone of the clamped weight, back to register outputs
    def is_register(master):
        return master.startswith(("DFF", "SDF", "ICG"))

    targets = [name for name in cells if name.startswith("\\u_weight.weight_q[")]
    if len(targets) != 8:
        sys.exit(f"expected 8 weight_q registers, found {len(targets)}")
    order, leaves, seen = [], set(), set()

    def visit(net):
        if net in seen:
            return
        seen.add(net)
        if net not in driver:
            leaves.add(net)
            return
        name, _ = driver[net]
        master, pins = cells[name]
        if is_register(master):
            leaves.add(net)
            return
        for pin, input_net in pins.items():
            if functions[master][0].get(pin) == "input":
                visit(input_net)
        order.append(name)

    data_nets = {name: cells[name][1]["D"] for name in targets}
    for net in data_nets.values():
        visit(net)

    # Random values on the leaves; the products are the registers' true outputs
    mask = (1 << arguments.vectors) - 1
    rng = random.Random(1)
    value = {}
    products = {"log": [0] * 17, "pt": [0] * 17}
    others = []
    for net in sorted(leaves):
        if net in driver:
            name, pin = driver[net]
            found = re.match(r"\\u_weight\.product_(log|pt)_q\[(\d+)\]", name)
            if found and pin == "QN":
                # Small products often, so the clamp's three cases all occur
                bits = rng.getrandbits(arguments.vectors)
                products[found.group(1)][int(found.group(2))] = bits
                value[net] = ~bits & mask
                continue
        others.append(net)
        value[net] = rng.getrandbits(arguments.vectors)
    for name in order:
        master, pins = cells[name]
        local = {pin: value[net] for pin, net in pins.items() if functions[master][0].get(pin) == "input"}
        for pin, function in functions[master][1].items():
            if pin in pins:
                value[pins[pin]] = eval(python_expression(function), {}, {"v": local}) & mask

    # The clamp's terms, vector by vector
    over = negative = high = 0
    for index in range(arguments.vectors):
        def signed(bits):
            number = sum(((bits[b] >> index) & 1) << b for b in range(17))
            return number - (1 << 17) if number >> 16 else number
        scaled = (signed(products["log"]) + signed(products["pt"])) >> 4
        over |= int(scaled > 255) << index
        negative |= int(scaled < 0) << index
        high |= int(scaled > 255 or scaled < -256) << index
    wanted = {"over": over, "negative": negative, "high": high, "over_or_negative": over | negative}
    for net in others:
        for key in list(wanted):
            wanted[f"{key}_and_{net}"] = wanted[key] & value[net]
    for key in list(wanted):
        wanted[f"not_{key}"] = ~wanted[key] & mask
    counts = {key: bin(bits).count("1") for key, bits in wanted.items()}
    counts["leaves"] = len(leaves)

    with open(arguments.output, "w") as stream:
        stream.write(f"# cone of {len(order)} cells, other leaves at random: {' '.join(others)}\n")
        stream.write(f"# vectors {arguments.vectors}, over {counts['over']}, negative {counts['negative']}\n")
        for key, bits in wanted.items():
            for net in sorted(value):
                if value[net] == bits:
                    stream.write(f"{key} {net} {driver[net][0] if net in driver else 'leaf'}\n")
        # Reset as the clamp takes it
        for leaf in others:
            for key, bits in (("reset_enable", ~value[leaf] & mask), ("reset_active", value[leaf])):
                for net in sorted(value):
                    if net != leaf and value[net] == bits:
                        stream.write(f"{key} {net} {driver[net][0] if net in driver else 'leaf'}\n")
        # Nets that equal the overflow wherever the weight is not negative
        care = ~negative & mask
        for net in sorted(value):
            for key, bits in (("over_where_positive", over), ("not_over_where_positive", ~over & mask)):
                if (value[net] ^ bits) & care == 0:
                    stream.write(f"{key} {net} {driver[net][0] if net in driver else 'leaf'}\n")
    print(open(arguments.output).read())


if __name__ == "__main__":
    main()
