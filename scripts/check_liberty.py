#!/usr/bin/env python3
"""Hold the block's Liberty models to its interface: pins and port budgets."""

import argparse
import re
import sys

import interface
import liberty

MODE = "func"


def lef_pins(path):
    pins = {}
    name = None
    with open(path) as handle:
        for line in handle:
            found = re.match(r"\s*PIN (\S+)", line)
            if found:
                name = found.group(1)
                continue
            found = re.match(r"\s*DIRECTION (\w+)", line)
            if found and name:
                pins[name] = {"direction": found.group(1).lower()}
            found = re.match(r"\s*USE (\w+)", line)
            if found and name:
                pins[name]["use"] = found.group(1)
            if re.match(r"\s*END " + re.escape(name or "-") + r"\s*$", line):
                name = None
    return {name: pin["direction"] for name, pin in pins.items() if pin.get("use") not in ("POWER", "GROUND")}


def netlist_ports(path, top):
    """Ports of the top module, buses as bits."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"\bmodule\s+" + re.escape(top) + r"\b", text)
    if not start:
        raise ValueError(f"no module {top} in {path}")
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = {}
    for found in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);", body, re.M):
        direction, high, low, names = found.groups()
        for name in (item.strip() for item in names.split(",")):
            if high is None:
                ports[name] = direction
            else:
                first, last = sorted((int(high), int(low)))
                for bit in range(first, last + 1):
                    ports[f"{name}[{bit}]"] = direction
    return ports


def compare_pins(label, reference, other, problems):
    missing = sorted(set(reference) - set(other))
    extra = sorted(set(other) - set(reference))
    turned = sorted(name for name in set(reference) & set(other) if reference[name] != other[name])
    for kind, names in (("missing", missing), ("extra", extra), ("with another direction", turned)):
        if names:
            problems.append(f"{label}: {len(names)} pins {kind}, first {names[:4]}")


def arc_value(timing, templates, kinds, at):
    values = []
    for group in timing.groups:
        if group.kind in kinds:
            values.append(liberty.Table(group, templates).at(**at))
    if not values:
        raise ValueError(f"arc to {timing.attributes.get('related_pin')} has no {kinds} table")
    return max(values)


def net_load(pin, load):
    """The load on an output's net, which takes the pin's own capacitance (the
    block's wire to the pin) besides the outside load, as a timer counts it."""
    return load + float(pin.attributes.get("capacitance", 0))


def port_margin(kind, timing, templates, transition, load, limits, budget, clock, derates):
    """Margin of a port's setup or clock-to-output arc within its period, and the arc's value.
    Budgets count from the mean register arrival M behind the clock port's driver,
    whose own delay D the arcs leave out. D also stands for the driver of the data input."""
    mean, pin = clock["mean"], clock["pin"]
    slack = limits["period"] - limits["setup"] - budget
    if kind == "setup_rising":
        setup = arc_value(timing, templates, ("rise_constraint", "fall_constraint"),
                          {"related_pin_transition": transition, "constrained_pin_transition": transition})
        return slack - setup - mean * derates["late"] - pin * (1 - derates["early"]), setup
    delay = arc_value(timing, templates, ("cell_rise", "cell_fall"),
                      {"input_net_transition": transition, "total_output_net_capacitance": load})
    return slack - delay - pin * derates["late"] + mean * derates["early"], delay


def check_model(path, ports, clocks, asynchronous, transition, problems):
    library = liberty.read(path)
    cells = library.find("cell")
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    templates = liberty.templates(library)
    pins = liberty.cell_pins(cells[0])
    derates, clock_pins = interface.header_facts(path)
    load = interface.port_value(ports, "*", "load_ff", MODE)
    if load is None:
        raise ValueError("the configuration gives no port load")

    results = []
    no_arc = []
    skipped = []
    for name, pin in sorted(pins.items()):
        direction = pin.attributes.get("direction")
        if name in clock_pins:
            continue
        if name in asynchronous:
            skipped.append(name)
            continue
        arcs = [timing for timing in pin.find("timing")]
        checked = []
        for timing in arcs:
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("hold_rising",):
                continue
            if kind == "rising_edge" and "sdf_cond" in timing.attributes:
                continue
            if kind not in ("setup_rising", "rising_edge") or related not in clock_pins:
                raise ValueError(f"{name}: arc {kind} from {related} is not one this check reads")
            clock = clock_pins[related]
            limits = interface.clock_limits(clocks, clock["name"], MODE)
            budget = interface.budget_ps(ports, name, direction, MODE)
            if budget is None:
                problems.append(f"{name}: an arc from {related} but no {direction} budget in the configuration")
                continue
            margin, value = port_margin(kind, timing, templates, transition, net_load(pin, load), limits, budget,
                                        clock, derates)
            direction_label = "input" if kind == "setup_rising" else "output"
            checked.append((direction_label, name, clock["name"], value, budget, margin))
        if not checked and direction in ("input", "output"):
            no_arc.append(name)
        results += checked
    return library.name(), results, no_arc, skipped, derates, clock_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="sign-off configuration, which includes the locked limits")
    parser.add_argument("--lef", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="biskra_cpe")
    parser.add_argument("--transition", type=float, default=20.0,
                        help="transition (ps) at the clock and data pins where tables are read")
    parser.add_argument("models", nargs="+")
    args = parser.parse_args()

    problems = []
    clocks, ports = interface.load_config(args.config)
    asynchronous = interface.asynchronous_ports(args.config, MODE)
    lef = lef_pins(args.lef)
    netlist = netlist_ports(args.netlist, args.top)
    compare_pins("LEF against netlist", netlist, lef, problems)

    no_arcs = {}
    for path in args.models:
        library = liberty.read(path)
        pins = liberty.cell_pins(library.find("cell")[0])
        compare_pins(f"{path} against netlist", netlist,
                     {name: pin.attributes.get("direction") for name, pin in pins.items()}, problems)
        try:
            name, results, no_arc, skipped, derates, clock_pins = check_model(
                path, ports, clocks, asynchronous, args.transition, problems)
        except (ValueError, KeyError) as error:
            problems.append(f"{path}: {error}")
            continue
        no_arcs[path] = no_arc
        arrivals = ", ".join(f"{clock['name']} {clock['mean']:.1f} ps ({clock['pin']:.1f} ps at the pin)"
                             for clock in clock_pins.values())
        print(f"check_liberty: {name}: {len(results)} port arcs, derates {derates['early']}/{derates['late']}, "
              f"mean clock arrival {arrivals}")
        for direction in ("input", "output"):
            rows = [row for row in results if row[0] == direction]
            if not rows:
                problems.append(f"{name}: no {direction} arcs")
                continue
            worst = min(rows, key=lambda row: row[5])
            label = "setup" if direction == "input" else "clock to output"
            print(f"check_liberty: {name}: worst {direction} {worst[1]} ({worst[2]}): {label} {worst[3]:.1f} ps, "
                  f"budget {worst[4]:.0f} ps, margin {worst[5]:+.1f} ps")
        for row in results:
            if row[5] < 0:
                problems.append(f"{name}: {row[0]} {row[1]} misses its {row[2]} period by {-row[5]:.1f} ps "
                                f"({row[3]:.1f} ps with a budget of {row[4]:.0f} ps)")
        print(f"check_liberty: {name}: {len(no_arc)} ports without a timing arc, first {no_arc[:4]}")
        print(f"check_liberty: {name}: not held to a budget, as asynchronous resets: {' '.join(skipped)}")
    if len({tuple(value) for value in no_arcs.values()}) > 1:
        problems.append("the models differ in which ports have no timing arc")

    for problem in problems:
        print(f"check_liberty: FAIL {problem}")
    if problems:
        sys.exit(1)
    print(f"check_liberty: PASS {len(args.models)} models, {len(netlist)} pins equal in LEF, netlist and models")


if __name__ == "__main__":
    main()
