#!/usr/bin/env python3
"""Writes the top-level netlist and constraints in which a timing model of ifp is timed."""

import argparse
import re
import sys

PORT_DECLARATION = re.compile(r"^\s*(input|output|inout)\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([A-Za-z_]\w*)\s*;")
CLOCK = re.compile(r"\[get_clocks \{([^}]+)\}\]")
PORT = re.compile(r"\[get_ports \{([^}]+)\}\]")
PIN = re.compile(r"\[get_pins \{([^}]+)\}\]")
REFERENCE = re.compile(r" -reference_pin \[get_pins \{[^}]+\}\]")
EXCEPTIONS = ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path")
KEPT_AS_READ = ("set_driving_cell", "set_load", "set_timing_derate", "set_max_transition")


def fail(message):
    sys.exit(f"model_context: {message}")


def read_ports(netlist):
    ports = []
    inside = False
    for line in open(netlist):
        if line.startswith("module ifp"):
            inside = True
        elif inside and line.startswith("endmodule"):
            break
        elif inside:
            found = PORT_DECLARATION.match(line)
            if found:
                ports.append((found.group(1), found.group(2) or "", found.group(3)))
    if not ports:
        fail(f"no ports of module ifp in {netlist}")
    return ports


def write_netlist(ports, path):
    lines = ["module ifp_top (" + ", ".join(name for _, _, name in ports) + ");"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    lines.append("  ifp u_block (")
    lines.append(",\n".join(f"    .{name}({name})" for _, _, name in ports))
    lines += ["  );", "endmodule", ""]
    with open(path, "w") as out:
        out.write("\n".join(lines))


def commands(sdc):
    text = open(sdc).read().replace("\\\n", " ")
    for line in text.splitlines():
        line = " ".join(line.split())
        if line and not line.startswith("#"):
            yield line


def read_references(path):
    """Clock arrival at the register that each clock's budgets count from: 'clock late early'."""
    references = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            fail(f"{path}: unparsed line: {line.strip()}")
        references[fields[0]] = (float(fields[1]), float(fields[2]))
    return references


def read_launches(path):
    """Clocks that launch the paths to each output: 'port clock ...'."""
    launches = {}
    for line in open(path):
        fields = line.split()
        if fields:
            launches[fields[0]] = set(fields[1:])
    return launches


def shifted(command, references, clock):
    """Moves a port delay from the block's reference register to the clock pin.

    The block's budgets count from the clock arrival at a register near the
    mean, which the model hides. The timer takes the reference pin's late
    arrival for setup and its early one for hold, on inputs and outputs alike.
    """
    if clock not in references:
        fail(f"no reference arrival for {clock}")
    late, early = references[clock]
    offset = late if " -max" in command else early
    if command.startswith("set_output_delay"):
        offset = -offset
    words = REFERENCE.sub("", command).split()
    words[1] = f"{float(words[1]) + offset:.6f}"
    return " ".join(words)


class Context:
    def __init__(self, references, launches):
        self.references = references
        self.launches = launches
        self.root = {}          # clock: port it enters by
        self.divide = {}        # clock: division from that port's clock
        self.at_pin = {}        # pin inside the block: clock defined there
        self.output_clock = {}  # output: clock of its output delay
        self.kept = []

    def create_clock(self, command):
        ports = PORT.findall(command)
        if len(ports) != 1:
            fail(f"clock without one port: {command}")
        name = re.search(r"-name (\S+)", command).group(1)
        self.root[name] = ports[0]
        self.divide[name] = 1
        self.kept.append(command)

    def create_generated_clock(self, command):
        """Moves a clock made inside the block onto the port of its source clock."""
        for option in ("-multiply_by", "-edges", "-edge_shift", "-invert", "-duty_cycle"):
            if option in command:
                fail(f"generated clock with {option} is not handled: {command}")
        name = re.search(r"-name (\S+)", command).group(1)
        source = re.search(r"-source (\[get_(ports|pins) \{([^}]+)\}\])", command)
        divide = re.search(r"-divide_by (\d+)", command)
        divide = int(divide.group(1)) if divide else 1
        targets = PIN.findall(command.split(source.group(1), 1)[1])
        if source.group(2) == "ports":
            master = [clock for clock, port in self.root.items() if port == source.group(3) and self.divide[clock] == 1]
        else:
            master = [self.at_pin[source.group(3)]] if source.group(3) in self.at_pin else []
        if len(master) != 1 or len(targets) != 1:
            fail(f"source or pin of a generated clock not found: {command}")
        port = self.root[master[0]]
        self.root[name] = port
        self.divide[name] = self.divide[master[0]] * divide
        self.at_pin[targets[0]] = name
        base = [clock for clock, entry in self.root.items() if entry == port and self.divide[clock] == 1][0]
        self.kept.append(f"create_generated_clock -name {name} -source [get_ports {{{port}}}] "
                         f"-master_clock [get_clocks {{{base}}}] -divide_by {self.divide[name]} "
                         f"-add [get_ports {{{port}}}]")

    def clock_setting(self, command):
        clocks = CLOCK.findall(command) or [command.split()[-1]]
        if clocks[0] not in self.root:
            fail(f"setting of an unknown clock: {command}")
        self.kept.append(command)

    def port_delay(self, command):
        clocks = CLOCK.findall(command)
        if len(clocks) != 1 or clocks[0] not in self.root:
            fail(f"port delay without a known clock: {command}")
        if PIN.search(REFERENCE.sub("", command)):
            fail(f"port delay names a pin inside the block: {command}")
        if REFERENCE.search(command):
            command = shifted(command, self.references, clocks[0])
        if command.startswith("set_output_delay"):
            for port in PORT.findall(command):
                self.output_clock[port] = clocks[0]
        self.kept.append(command)

    def exception(self, command):
        if PIN.search(command) or "[get_cells" in command:
            fail(f"exception names an object inside the block: {command}")
        for clock in CLOCK.findall(command):
            if clock not in self.root:
                fail(f"exception names an unknown clock: {command}")
        self.kept.append(command)

    def same_port_launches(self):
        """Outputs on a moved clock take launches only from the clocks that reach them in the block.

        At the top every clock of a port launches through the model's arcs
        from that port, so a divided clock's outputs would also be timed from
        the undivided clock, which the flat block shows never reaches them.
        """
        lines = []
        for port, clock in sorted(self.output_clock.items()):
            if port not in self.launches:
                fail(f"no launching clocks recorded for {port}")
            sharing = sorted(other for other, entry in self.root.items()
                             if entry == self.root[clock] and other not in self.launches[port])
            if sharing:
                names = " ".join(f"[get_clocks {{{other}}}]" for other in sharing)
                lines.append(f"set_false_path -from [list {names}] -to [get_ports {{{port}}}]")
        return lines


def context(sdc, references, launches):
    state = Context(references, launches)
    for command in commands(sdc):
        name = command.split()[0]
        if name == "create_clock":
            state.create_clock(command)
        elif name == "create_generated_clock":
            state.create_generated_clock(command)
        elif name in ("set_clock_uncertainty", "set_propagated_clock"):
            state.clock_setting(command)
        elif name in ("set_input_delay", "set_output_delay"):
            state.port_delay(command)
        elif name in EXCEPTIONS:
            state.exception(command)
        elif name in KEPT_AS_READ:
            state.kept.append(command)
        elif name == "set_case_analysis":
            # Constants on pins inside the block are in the model already
            if not PIN.search(command):
                state.kept.append(command)
        elif name in ("set_min_pulse_width", "set_disable_timing", "current_design"):
            # Pulse widths and disabled arcs concern the block's own cells
            continue
        else:
            fail(f"command not handled: {command}")
    return state.kept + state.same_port_launches()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of ifp, for its ports")
    parser.add_argument("--folder", required=True,
                        help="folder of the flat session's flat.sdc, references.txt and launches.txt; "
                             "top.v and top.sdc are written there")
    args = parser.parse_args()

    write_netlist(read_ports(args.netlist), f"{args.folder}/top.v")
    kept = context(f"{args.folder}/flat.sdc", read_references(f"{args.folder}/references.txt"),
                   read_launches(f"{args.folder}/launches.txt"))
    with open(f"{args.folder}/top.sdc", "w") as out:
        out.write("# Constraints of the top-level run around the timing model, written by flow/model_context.py\n")
        out.write("\n".join(kept) + "\n")


if __name__ == "__main__":
    main()
