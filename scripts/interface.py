"""Clocks, port budgets, drivers and loads of the sign-off configuration."""

import fnmatch
import pathlib
import re
import tomllib


def load_config(path):
    """The configuration with its included files, included entries first."""
    path = pathlib.Path(path)
    root = path.parent.parent
    with open(path, "rb") as handle:
        own = tomllib.load(handle)
    includes = own.get("include", [])
    if isinstance(includes, str):
        includes = [includes]
    parts = []
    for name in includes:
        with open(root / name, "rb") as handle:
            parts.append(tomllib.load(handle))
    parts.append(own)
    clocks, ports = [], []
    for part in parts:
        clocks += part.get("timing", {}).get("clock", [])
        ports += part.get("timing", {}).get("port", [])
    return clocks, ports


def asynchronous_ports(path, mode):
    """Ports that the configuration lists as the source of a reset crossing in the mode."""
    with open(path, "rb") as handle:
        own = tomllib.load(handle)
    names = set()
    for entry in own.get("crossing", []):
        if entry.get("scheme") == "reset" and in_mode(entry, mode):
            names.update(entry.get("from", []))
    return names


def in_mode(entry, mode):
    return "modes" not in entry or mode in entry["modes"]


def clock_limits(clocks, name, mode):
    """Period and uncertainty {hold, setup} of a clock in ps; the first entry that matches binds each key."""
    found = {}
    for entry in clocks:
        if in_mode(entry, mode) and fnmatch.fnmatchcase(name, entry["name"]):
            for key in ("period_ns", "uncertainty_ns"):
                if key in entry and key not in found:
                    found[key] = entry[key]
    if "period_ns" not in found or "uncertainty_ns" not in found:
        raise KeyError(f"no period or uncertainty for clock {name} in mode {mode}")
    hold, setup = found["uncertainty_ns"]
    return {"period": found["period_ns"] * 1000, "hold": hold * 1000, "setup": setup * 1000}


def port_entry(ports, port, key, mode):
    """The name and value of the entry that names the port (or its bus) and
    sets the key, or None. A named entry wins over "*", and named entries that
    match and disagree are an error, so that the order of the files never
    decides a budget."""
    base = port.split("[")[0]
    values = []
    for entry in ports:
        if key in entry and in_mode(entry, mode):
            if fnmatch.fnmatchcase(port, entry["name"]) or fnmatch.fnmatchcase(base, entry["name"]):
                values.append((entry["name"], entry[key]))
    named = [value for value in values if value[0] != "*"]
    chosen = named or values
    if not chosen:
        return None
    if len({repr(value[1]) for value in chosen}) > 1:
        raise ValueError(f"{port}: entries {[value[0] for value in chosen]} give different {key}")
    return chosen[0]


def port_value(ports, port, key, mode):
    entry = port_entry(ports, port, key, mode)
    return None if entry is None else entry[1]


def budget_ps(ports, port, direction, mode, side="max"):
    """The largest (or least) external delay in ps that the configuration gives the port."""
    value = port_value(ports, port, "input_ns" if direction == "input" else "output_ns", mode)
    if value is None:
        return None
    return value[1 if side == "max" else 0] * 1000


def budget_entry(ports, port, direction, mode):
    return port_entry(ports, port, "input_ns" if direction == "input" else "output_ns", mode)


def header_facts(path):
    """Derates and clocks that flow/views.tcl states in a model's header comment:
    for each clock, its port, period, driver, the arrival at the port's loads
    through the driver and the mean arrival at the registers."""
    with open(path) as handle:
        text = handle.read(20000)
    match = re.match(r"\s*/\*(.*?)\*/", text, re.S)
    if not match:
        raise ValueError(f"{path}: no header comment")
    header = match.group(1)
    derates = {}
    for line in header.splitlines():
        found = re.match(r"\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$", line)
        if found:
            derates[found.group(1)] = float(found.group(2))
    clocks = {}
    pattern = r"clock (\S+) port (\S+) period ([0-9.]+) driver (\S+) pin_arrival ([-0-9.]+) mean_arrival ([-0-9.]+)"
    for found in re.finditer(pattern, header):
        clocks[found.group(2)] = {"name": found.group(1), "sdc_period": float(found.group(3)),
                                  "driver": found.group(4), "pin": float(found.group(5)),
                                  "mean": float(found.group(6))}
    if set(derates) != {"early", "late"} or not clocks:
        raise ValueError(f"{path}: header lacks the global derates or the clock arrivals")
    return derates, clocks
