"""Reader of flat gate-level Verilog netlists."""

import re

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\s*\[\s*\d+\s*\])?|//[^\n]*|/\*.*?\*/|\S", re.S)


def tokens(text):
    for match in TOKEN.finditer(text):
        word = match.group(0)
        if word.startswith("//") or word.startswith("/*"):
            continue
        if word.startswith("\\"):
            word = word[1:]
        yield re.sub(r"\s+", "", word)


def read_netlist(path):
    """Return the instances as (cell, name, {pin: net})."""
    with open(path) as handle:
        words = list(tokens(handle.read()))
    instances = []
    position = 0
    while position < len(words):
        word = words[position]
        if word in ("input", "output", "inout", "wire", "module", "assign"):
            position = words.index(";", position) + 1
            continue
        if word in ("endmodule", ";"):
            position += 1
            continue

        # cell name ( .PIN ( net ) , ... ) ;
        cell, name = word, words[position + 1]
        if words[position + 2] != "(":
            raise ValueError(f"{path}: unexpected text near {cell} {name}")
        pins = {}
        position += 3
        while words[position] != ")":
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise ValueError(f"{path}: unexpected pin syntax in {name}")
            pin = words[position + 1]
            depth = 0
            net = []
            position += 2
            while True:
                word = words[position]
                if word == "(":
                    depth += 1
                    if depth > 1:
                        net.append(word)
                elif word == ")":
                    depth -= 1
                    if depth == 0:
                        break
                    net.append(word)
                else:
                    net.append(word)
                position += 1
            pins[pin] = "".join(net)
            position += 1
        position += 1
        if words[position] != ";":
            raise ValueError(f"{path}: no semicolon after {name}")
        position += 1
        instances.append((cell, name, pins))
    return instances
