#!/usr/bin/env python3
"""Write the interface constraints of biskra_cpe for the chip top, one mode a file."""

import argparse
import collections
import fnmatch
import pathlib
import re
import sys

import interface
import liberty


def fail(message):
    sys.exit(f"interface_sdc: {message}")


def sdc_commands(folder, mode):
    """create_clock and set_case_analysis lines of the mode file and the files it sources, in order."""
    folder = pathlib.Path(folder)
    clocks, cases = [], []
    seen = set()

    def read(name):
        if name in seen:
            return
        seen.add(name)
        for line in (folder / name).read_text().splitlines():
            text = line.strip()
            found = re.match(r"source \[file join \$here (\S+)\]", text)
            if found:
                read(found.group(1))
            found = re.match(r"create_clock -name (\S+) -period \S+ \[get_ports (\w+)\]", text)
            if found:
                clocks.append((found.group(1), found.group(2)))
            found = re.match(r"set_case_analysis ([01]) \[get_ports (\w+)\]", text)
            if found:
                cases.append((found.group(2), found.group(1)))

    read(f"{mode}.sdc")
    if not clocks:
        fail(f"no create_clock reached from {mode}.sdc")
    return clocks, cases


def port_clocks(model):
    """Each data port of the model with the clock pin of its setup or clock-to-output arcs."""
    library = liberty.read(model)
    pins = liberty.cell_pins(library.find("cell")[0])
    related = {}
    directions = {}
    for name, pin in pins.items():
        directions[name] = pin.attributes.get("direction")
        for timing in pin.find("timing"):
            kind = timing.attributes.get("timing_type")
            if kind in ("setup_rising", "rising_edge"):
                related.setdefault(name, set()).add(timing.attributes["related_pin"])
    return related, directions


def collapse(names, everything):
    """Port names, with a bus written as name[*] where every bit of it is listed."""
    buses = collections.defaultdict(list)
    singles = []
    for name in names:
        found = re.match(r"(\w+)\[(\d+)\]$", name)
        if found:
            buses[found.group(1)].append(int(found.group(2)))
        else:
            singles.append(name)
    out = list(singles)
    for bus, bits in buses.items():
        width = sum(1 for name in everything if name.startswith(bus + "["))
        if len(bits) == width:
            out.append(f"{bus}[*]")
        else:
            out += [f"{bus}[{bit}]" for bit in sorted(bits)]
    return sorted(out, key=lambda name: (re.sub(r"\[.*", "", name), int(re.sub(r"\D", "", name) or -1)))


def number(value):
    return f"{value:g}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--model", required=True, help="timing model, for the clock of every port")
    parser.add_argument("--constraints", required=True, help="folder of the block's SDC files")
    parser.add_argument("--mode", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    clock_limits, port_limits = interface.load_config(args.config)
    sdc_clocks, cases = sdc_commands(args.constraints, args.mode)
    related, directions = port_clocks(args.model)
    asynchronous = interface.asynchronous_ports(args.config, "func")
    for name in sorted(related):
        if name in asynchronous:
            del related[name]
        elif len(related[name]) > 1:
            fail(f"{name} is timed against {sorted(related[name])}")
        else:
            related[name] = related[name].pop()
    clock_of_port = {port: name for name, port in sdc_clocks}
    driver = interface.port_value(port_limits, "*", "driver", args.mode)
    load = interface.port_value(port_limits, "*", "load_ff", args.mode)
    if driver is None or load is None:
        fail("the configuration gives no port driver or load")

    lines = [
        f"# Interface constraints of biskra_cpe in {args.mode} mode, written by scripts/interface_sdc.py (make views)",
        "# from the sign-off configuration and its locked limits, the SDC's clocks and case analysis, and the",
        "# slow timing model for the clock of each port. Times are in ps and loads in fF.",
        "# Port delays count from the mean clock arrival at the block's registers, which the header of",
        "# each timing model gives for its corner. Derates and the block's own exceptions are left out.",
        "",
        "# Clocks",
    ]
    uncertainty = {}
    for name, port in sdc_clocks:
        limits = interface.clock_limits(clock_limits, name, args.mode)
        uncertainty[name] = limits
        lines.append(f"create_clock -name {name} -period {number(limits['period'])} [get_ports {port}]")
    for name, _ in sdc_clocks:
        lines.append(f"set_clock_uncertainty -setup {number(uncertainty[name]['setup'])} [get_clocks {name}]")
        lines.append(f"set_clock_uncertainty -hold {number(uncertainty[name]['hold'])} [get_clocks {name}]")

    lines += ["", "# Mode"]
    for port, value in cases:
        lines.append(f"set_case_analysis {value} [get_ports {port}]")

    lines += ["", "# Drivers and loads",
              f"set_driving_cell -lib_cell {driver} [all_inputs]",
              f"set_load {number(load)} [all_outputs]"]

    # one group for each clock, direction and budget
    groups = collections.defaultdict(list)
    unbudgeted = []
    for port in sorted(directions):
        direction = directions[port]
        if port in clock_of_port or direction not in ("input", "output"):
            continue
        if port in asynchronous or port in dict(cases):
            unbudgeted.append(port)
            continue
        if port not in related:
            if interface.budget_ps(port_limits, port, direction, args.mode) is None:
                unbudgeted.append(port)
                continue
            # A port without an arc (unread or constant) takes the clock of
            # the timed ports that share its entry in the configuration.
            pattern = interface.budget_entry(port_limits, port, direction, args.mode)[0]
            siblings = {related[other] for other in related
                        if fnmatch.fnmatchcase(other, pattern) or fnmatch.fnmatchcase(other.split("[")[0], pattern)}
            clock_pin = siblings.pop() if len(siblings) == 1 else None
        else:
            clock_pin = related[port]
        budget = interface.budget_ps(port_limits, port, direction, args.mode)
        least = interface.budget_ps(port_limits, port, direction, args.mode, "min")
        if budget is None:
            fail(f"{port} is timed against {clock_pin} but has no {direction} budget in {args.mode}")
        if clock_pin is None or clock_pin not in clock_of_port:
            fail(f"{port} has a budget but no clock")
        groups[(clock_of_port[clock_pin], direction, budget, least)].append(port)

    for (clock, direction, budget, least), ports in sorted(groups.items()):
        command = "set_input_delay" if direction == "input" else "set_output_delay"
        names = " ".join(collapse(ports, directions))
        lines += ["", f"# {direction}s on {clock}, {number(budget)} ps",
                  f"{command} -clock {clock} -max {number(budget)} [get_ports {{{names}}}]",
                  f"{command} -clock {clock} -min {number(least)} [get_ports {{{names}}}]"]

    if unbudgeted:
        lines += ["", "# Without a budget (asynchronous resets, or held by case analysis): " + " ".join(unbudgeted)]
    pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"interface_sdc: {args.mode}: {len(sdc_clocks)} clocks, {len(groups)} port groups, "
          f"{len(unbudgeted)} ports without a budget")


if __name__ == "__main__":
    main()
