#!/usr/bin/env python3
"""Find the net of a routed netlist that computes a given function.

The netlist is simulated with random values on every register output, port
and macro output, 256 patterns at once, from the cell functions of the
Liberty file. A net whose values equal the target on every pattern, or its
complement, is printed with its polarity. The target is the AND of the Q
outputs of the registers that --and names (a pattern with one *).

    find_net.py --netlist 6_final.v --liberty slow.lib --and 'u_ahb.drop_count[*]'
"""
import argparse
import fnmatch
import re
import sys

import numpy as np

WORDS = 4


def liberty_functions(path):
    """Cell name to ({output pin: function}, [input pins], sequential)."""
    cells = {}
    text = open(path).read()
    for match in re.finditer(r"\bcell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text):
        name = match.group(1)
        depth, i = 1, match.end()
        while depth:
            depth += {"{": 1, "}": -1}.get(text[i], 0)
            i += 1
        body = text[match.end():i]
        sequential = bool(re.search(r"\b(ff|latch|statetable)\s*\(", body))
        outputs, inputs = {}, []
        for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", body):
            depth, j = 1, pin.end()
            while depth:
                depth += {"{": 1, "}": -1}.get(body[j], 0)
                j += 1
            pin_body = body[pin.end():j]
            direction = re.search(r"direction\s*:\s*\"?(\w+)", pin_body)
            function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", pin_body)
            if direction and direction.group(1) == "output":
                outputs[pin.group(1)] = function.group(1) if function else None
            elif direction and direction.group(1) == "input":
                inputs.append(pin.group(1))
        cells[name] = (outputs, inputs, sequential)
    return cells


def compile_function(text):
    """A Liberty function as a Python expression over pins in a dict v."""
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ").replace("^", " ^ ")
    expression = re.sub(r"\b1\b", "ALL", expression)
    expression = re.sub(r"\b0\b", "NONE", expression)
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", lambda m: m.group(1) if m.group(1) in ("ALL", "NONE") else f"v['{m.group(1)}']",
                        expression)
    # juxtaposition means AND in Liberty
    expression = re.sub(r"(\]|\))\s+(v\[|\(|~)", r"\1 & \2", expression)
    return compile(expression.strip(), text, "eval")


def read_netlist(path):
    text = open(path).read()
    module = re.search(r"\bmodule\s+\w+.*?;(.*)\bendmodule", text, re.S).group(1)
    instances = []
    assigns = []
    for statement in module.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout")):
            continue
        if statement.startswith("assign"):
            left, right = statement[len("assign"):].split("=")
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        cell, name, body = match.groups()
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body)}
        instances.append((cell, name.lstrip("\\").strip(), pins))
    return instances, assigns


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--and", dest="and_of", action="append", required=True,
                        help="registers whose Q outputs are ANDed (each a pattern with *, repeatable)")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    cells = liberty_functions(args.liberty)
    instances, assigns = read_netlist(args.netlist)
    rng = np.random.default_rng(args.seed)
    ALL = np.full(WORDS, np.uint64(0xFFFFFFFFFFFFFFFF))
    NONE = np.zeros(WORDS, dtype=np.uint64)
    values = {"1'b1": ALL, "1'b0": NONE, "1'h1": ALL, "1'h0": NONE}

    def random():
        return rng.integers(0, 2 ** 63, size=WORDS, dtype=np.uint64) * np.uint64(2) + rng.integers(0, 2, size=WORDS, dtype=np.uint64)

    # sources: sequential and unknown cells' outputs
    pending = []
    q_nets = {}
    for cell, name, pins in instances:
        if cell not in cells:
            for net in pins.values():
                values.setdefault(net, random())
            continue
        outputs, inputs, sequential = cells[cell]
        if sequential or any(function is None for function in outputs.values()):
            for pin in outputs:
                if pin in pins and pins[pin]:
                    values[pins[pin]] = random()
            if "Q" in pins:
                q_nets[name] = pins["Q"]
        else:
            pending.append((cell, name, pins))
    # the registers of the AND are 1 on 31 of 32 patterns, so that the AND is
    # 1 on about half of them
    members = sorted({name for name in q_nets for pattern in args.and_of
                      if fnmatch.fnmatchcase(name, pattern.replace("[", "[[]"))})
    if not members:
        sys.exit(f"find net: no register matches {' '.join(args.and_of)}")
    for name in members:
        biased = NONE.copy()
        for _ in range(5):
            biased |= random()
        values[q_nets[name]] = biased
    compiled = {}
    drivers = {}
    for cell, name, pins in pending:
        for pin, function in cells[cell][0].items():
            if pin in pins and pins[pin]:
                drivers[pins[pin]] = (cell, name, pins, pin)
    # evaluate in dependency order
    def value(net, stack=0):
        if net in values:
            return values[net]
        if net not in drivers:
            values[net] = random()
            return values[net]
        cell, name, pins, pin = drivers[net]
        key = (cell, pin)
        if key not in compiled:
            compiled[key] = compile_function(cells[cell][0][pin])
        inputs = {p: value(pins[p]) if pins.get(p) else random() for p in cells[cell][1]}
        values[net] = eval(compiled[key], {"ALL": ALL, "NONE": NONE}, {"v": inputs})
        return values[net]

    sys.setrecursionlimit(100000)
    for net in list(drivers):
        value(net)
    for left, right in assigns:
        if right in values:
            values[left] = values[right]

    target = ALL.copy()
    for name in members:
        target &= values[q_nets[name]]
    found = 0
    for net, word in values.items():
        if net.startswith("1'"):
            continue
        if np.array_equal(word, target):
            print(f"find net: {net} true")
            found += 1
        elif np.array_equal(word, ~target):
            print(f"find net: {net} inverted")
            found += 1
    print(f"find net: {found} nets equal the AND of {len(members)} registers ({' '.join(args.and_of)})")
    if not found:
        sys.exit(1)


if __name__ == "__main__":
    main()
