#!/usr/bin/env python3
"""Compare the block's timing models with flat timing of the same database."""

import argparse
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
import check_liberty  # noqa: E402
import interface  # noqa: E402
import liberty  # noqa: E402

KINDS = {
    "setup": ("setup_rising", False, ("rise_constraint", "fall_constraint"), max),
    "hold": ("hold_rising", False, ("rise_constraint", "fall_constraint"), max),
    "clock_to_output_late": ("rising_edge", False, ("cell_rise", "cell_fall"), max),
    "clock_to_output_early": ("rising_edge", True, ("cell_rise", "cell_fall"), min),
}


def read_flat(path):
    arcs, clocks, trees, slacks = {}, {}, {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "arc":
            arcs[(words[1], words[2])] = float(words[3])
        elif words[0] == "clock":
            fields = dict(zip(words[2::2], words[3::2]))
            clocks[words[1]] = {key: float(fields[key]) for key in ("pin_arrival", "mean_arrival")}
        elif words[0] == "tree":
            fields = dict(zip(words[2::2], words[3::2]))
            trees[words[1]] = {key: float(value) for key, value in fields.items()}
        elif words[0] == "slack":
            slacks[(words[1], words[2])] = None if words[3] == "none" else float(words[3])
        elif words[0] in ("corner", "transition"):
            continue
        else:
            raise ValueError(f"{path}: unread line {line!r}")
    return arcs, clocks, trees, slacks


def model_arc(pins, templates, port, kind, transition, load):
    timing_type, early, tables, pick = KINDS[kind]
    values = []
    for timing in pins[port].find("timing"):
        if timing.attributes.get("timing_type") != timing_type:
            continue
        if ("sdf_cond" in timing.attributes) != early:
            continue
        for group in timing.groups:
            if group.kind in tables:
                values.append(liberty.Table(group, templates).at(
                    related_pin_transition=transition, constrained_pin_transition=transition,
                    input_net_transition=transition, total_output_net_capacitance=load))
    if not values:
        raise ValueError(f"{port}: the model has no {kind} arc")
    return pick(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True)
    parser.add_argument("--corner", action="append", nargs=4, required=True,
                        metavar=("NAME", "MODEL", "FLAT", "SIGNOFF"),
                        help="corner name, its model, and the flat reports of flat_arcs.tcl in model and sign-off conditions")
    parser.add_argument("--tolerance-pct", type=float, default=1.0)
    parser.add_argument("--tolerance-ps", type=float, default=0.5)
    args = parser.parse_args()

    clock_limits, port_limits = interface.load_config(args.config)
    load = interface.port_value(port_limits, "*", "load_ff", check_liberty.MODE)
    misses = []
    rows = []
    for name, model, flat, signoff in args.corner:
        library = liberty.read(model)
        templates = liberty.templates(library)
        pins = liberty.cell_pins(library.find("cell")[0])
        derates, clock_pins = interface.header_facts(model)
        arcs, clocks, trees, _ = read_flat(flat)
        _, _, _, slacks = read_flat(signoff)
        transition = 20.0

        for clock in clock_pins.values():
            measured = clocks[clock["name"]]
            for key, label in (("mean", "mean_arrival"), ("pin", "pin_arrival")):
                rows.append((name, clock["name"], f"header {label}", clock[key], measured[label]))
            port = [pin for pin, other in clock_pins.items() if other is clock][0]
            for kind, pick in (("min_clock_tree_path", min), ("max_clock_tree_path", max)):
                values = [liberty.Table(group, templates).at(input_net_transition=transition)
                          for timing in pins[port].find("timing") if timing.attributes.get("timing_type") == kind
                          for group in timing.groups if group.kind in ("cell_rise",)]
                rows.append((name, clock["name"], kind, pick(values), trees[clock["name"]][kind]))

        for (port, kind), flat_value in sorted(arcs.items()):
            value = model_arc(pins, templates, port, kind, transition, check_liberty.net_load(pins[port], load))
            rows.append((name, port, kind, value, flat_value))

        for (port, side), slack in sorted(slacks.items()):
            if side != "max" or slack is None:
                continue
            pin = pins[port]
            direction = pin.attributes["direction"]
            timing = [t for t in pin.find("timing")
                      if t.attributes.get("timing_type") in ("setup_rising", "rising_edge")
                      and "sdf_cond" not in t.attributes][0]
            clock = clock_pins[timing.attributes["related_pin"]]
            limits = interface.clock_limits(clock_limits, clock["name"], check_liberty.MODE)
            budget = interface.budget_ps(port_limits, port, direction, check_liberty.MODE)
            margin, _ = check_liberty.port_margin(timing.attributes["timing_type"], timing, templates, transition,
                                                  check_liberty.net_load(pin, load), limits, budget, clock, derates)
            rows.append((name, port, "check margin against slack", margin, slack))

    print(f"{'corner':6} {'port':16} {'figure':28} {'model':>9} {'flat':>9} {'diff':>7}")
    for corner, port, kind, model_value, flat_value in rows:
        diff = model_value - flat_value
        if kind == "check margin against slack":
            bad = False
        else:
            bad = abs(diff) > max(args.tolerance_ps, abs(flat_value) * args.tolerance_pct / 100)
        print(f"{corner:6} {port:16} {kind:28} {model_value:9.1f} {flat_value:9.1f} {diff:+7.1f}{'  MISS' if bad else ''}")
        if bad:
            misses.append(f"{corner} {port} {kind}")
    for miss in misses:
        print(f"compare_arcs: FAIL {miss}")
    judged = [row for row in rows if row[2] != "check margin against slack"]
    print(f"compare_arcs: {len(judged) - len(misses)} passed, {len(misses)} failed")
    sys.exit(1 if misses else 0)


if __name__ == "__main__":
    main()
