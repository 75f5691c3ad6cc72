#!/usr/bin/env python3
"""Merge the engine's arc table into the model writer's Liberty.

usage: merge_timing_views.py MODEL ARCS SPEF OUTPUT

MODEL is the Liberty of write_timing_model, ARCS the table that
flow/engine_timing_model.tcl writes beside it and SPEF the engine's
parasitics. The clock-to-output delays become tables of clock slew and load,
and the setup and hold arcs tables of clock slew and data slew. Every arc of
the model must have its rows in the table and every row its arc, or nothing
is written.
"""

import os
import re
import sys

DELAY_TEMPLATE = "delay_clock_slew_load"
CHECK_TEMPLATE = "check_clock_slew_data_slew"

# Liberty group of each table row, by kind and edge
GROUPS = {
    ("delay", "rise"): "cell_rise",
    ("delay", "fall"): "cell_fall",
    ("setup", "rise"): "rise_constraint",
    ("setup", "fall"): "fall_constraint",
    ("hold", "rise"): "rise_constraint",
    ("hold", "fall"): "fall_constraint",
}
KINDS = {
    "rising_edge": ("delay",),
    "setup_rising": ("setup",),
    "hold_rising": ("hold",),
}


def fail(message):
    sys.exit(f"merge_timing_views: {message}")


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: '{text}' is not a number")
    if value != value or abs(value) > 1e6:
        fail(f"{where}: value {text} out of range")
    return value


def read_arcs(path):
    axes = {}
    rows = {}
    ended = False
    with open(path) as file:
        for count, line in enumerate(file, 1):
            line = line.rstrip("\n")
            where = f"{path}:{count}"
            if line.startswith("#"):
                ended = ended or line == "# end"
                continue
            fields = line.split("\t")
            if fields[0] in ("clock_slews", "data_slews"):
                axes[fields[0]] = [number(field, where) for field in fields[1:]]
                continue
            if fields[0] not in ("delay", "setup", "hold") or len(fields) < 5 \
                    or fields[2] not in ("rise", "fall"):
                fail(f"{where}: unparsed line '{line[:60]}'")
            kind, pin, edge, clock_slew = fields[:4]
            values = [number(field, where) for field in fields[4:]]
            rows.setdefault((kind, pin, edge), {})[number(clock_slew, where)] = values
    if not ended:
        fail(f"{path} ends before its '# end' line")
    for axis in ("clock_slews", "data_slews"):
        if len(axes.get(axis, [])) < 2:
            fail(f"{path} gives no {axis} axis")
    for key, table in rows.items():
        if sorted(table) != sorted(axes["clock_slews"]):
            fail(f"{key[0]} {key[1]} {key[2]}: rows for clock slews {sorted(table)}")
        width = 1 if key[0] == "delay" else len(axes["data_slews"])
        for values in table.values():
            if len(values) != width:
                fail(f"{key[0]} {key[1]} {key[2]}: {len(values)} values, not {width}")
    return axes, rows


def port_resistance(path):
    """Resistance from each output port's driver to the port, in ohms."""
    found = {}
    net = None
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*D_NET"):
                net = {"ports": [], "driver": None, "wires": {}}
                section = None
            elif net is None:
                continue
            elif line.startswith(("*CONN", "*CAP", "*RES")):
                section = line.strip()[1:]
            elif line.startswith("*END"):
                if net["driver"] is not None:
                    distance = {net["driver"]: 0.0}
                    waiting = [net["driver"]]
                    while waiting:
                        node = waiting.pop()
                        for other, ohms in net["wires"].get(node, []):
                            if other not in distance:
                                distance[other] = distance[node] + ohms
                                waiting.append(other)
                    for port in net["ports"]:
                        if port in distance:
                            found[port] = distance[port]
                net = None
            elif section == "CONN":
                fields = line.split()
                if len(fields) >= 3 and fields[0] == "*P" and fields[2] == "O":
                    net["ports"].append(fields[1])
                elif len(fields) >= 3 and fields[0] == "*I" and fields[2] == "O":
                    net["driver"] = fields[1]
            elif section == "RES":
                fields = line.split()
                if len(fields) == 4:
                    ohms = float(fields[3])
                    net["wires"].setdefault(fields[1], []).append((fields[2], ohms))
                    net["wires"].setdefault(fields[2], []).append((fields[1], ohms))
    return found


def axis(values):
    return ", ".join(f"{value:.4f}" for value in values)


def table_group(name, template, indent, first, second, values):
    lines = [f"{indent}{name}({template}) {{",
             f'{indent}  index_1("{axis(first)}");',
             f'{indent}  index_2("{axis(second)}");',
             f"{indent}  values( \\"]
    lines.append(", \\\n".join(f'{indent}    "{axis(row)}"' for row in values) + " \\")
    lines.append(f"{indent}  );")
    lines.append(f"{indent}}}")
    return lines


def model_table(lines, where):
    """Index and values of a one-dimensional table group of the model."""
    text = " ".join(lines)
    index = re.search(r'index_1\("([^"]*)"\)', text)
    values = re.search(r'values\("([^"]*)"\)', text)
    if not index or not values:
        fail(f"{where}: no one-dimensional table in the model")
    loads = [number(field, where) for field in index.group(1).split(",")]
    delays = [number(field, where) for field in values.group(1).split(",")]
    if len(loads) != len(delays):
        fail(f"{where}: {len(loads)} loads and {len(delays)} values")
    return loads, delays


def merge(model, axes, rows, ohms):
    templates = [
        f"  lu_table_template({DELAY_TEMPLATE}) {{",
        "    variable_1 : input_net_transition;",
        "    variable_2 : total_output_net_capacitance;",
        "  }",
        f"  lu_table_template({CHECK_TEMPLATE}) {{",
        "    variable_1 : related_pin_transition;",
        "    variable_2 : constrained_pin_transition;",
        "  }",
    ]
    merged = []
    used = set()
    pin = None
    timing_type = None
    group = None
    templates_written = False
    for line in model.split("\n"):
        if group is not None:
            group["lines"].append(line)
            group["depth"] += line.count("{") - line.count("}")
            if group["depth"] > 0:
                continue
            kind, key, indent, name = group["kind"], group["key"], group["indent"], group["name"]
            slews = axes["clock_slews"]
            if kind == "delay":
                # The engine's wire from the output driver to the pin stands
                # between the driver and the top's load. Flat, the top's
                # loads see its resistance, and the driver sees the load
                # through it; the writer's table has the driver's load
                # lumped at its output and no wire. The load's share of the
                # driver's delay is cut by the driver's resistance over the
                # two in series, and the wire's delay into the load added.
                if key[1] not in ohms:
                    fail(f"no wire from a driver to {key[1]} in the SPEF")
                loads, delays = model_table(group["lines"], f"{name} of {key[1]}")
                drive = (delays[1] - delays[0]) / (loads[1] - loads[0])
                wire = ohms[key[1]] * 1e-3
                share = drive / (drive + wire) if drive + wire > 0 else 1.0
                unloaded = delays[0] - drive * loads[0]
                values = [[unloaded + share * (delay - unloaded) + wire * load + rows[key][slew][0]
                           for load, delay in zip(loads, delays)] for slew in slews]
                merged.extend(table_group(name, DELAY_TEMPLATE, indent, slews, loads, values))
            else:
                values = [rows[key][slew] for slew in slews]
                merged.extend(table_group(name, CHECK_TEMPLATE, indent, slews, axes["data_slews"], values))
            group = None
            continue
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
        match = re.match(r"\s*timing_type : (\w+);", line)
        if match:
            timing_type = match.group(1)
        if not templates_written and re.match(r"\s*cell\s*\(", line):
            merged.extend(templates)
            templates_written = True
        match = re.match(r"(\s*)(cell_rise|cell_fall|rise_constraint|fall_constraint)\(", line)
        if match and timing_type in KINDS:
            indent, name = match.groups()
            edge = "rise" if name.startswith("rise") or name.endswith("rise") else "fall"
            kind = next(kind for kind in KINDS[timing_type] if GROUPS[(kind, edge)] == name)
            key = (kind, pin, edge)
            if key not in rows:
                fail(f"the model's {timing_type} {name} of {pin} has no rows in the arc table")
            used.add(key)
            group = {"kind": kind, "key": key, "indent": indent, "name": name, "lines": [line],
                     "depth": line.count("{") - line.count("}")}
            continue
        merged.append(line)
    if not templates_written:
        fail("the model has no cell group")
    unused = sorted(set(rows) - used)
    if unused:
        fail(f"{len(unused)} rows of the arc table have no arc in the model, first {unused[0]}")
    return "\n".join(merged)


def main():
    if len(sys.argv) != 5:
        fail("usage: merge_timing_views.py MODEL ARCS SPEF OUTPUT")
    model_path, arcs_path, spef_path, output_path = sys.argv[1:]
    axes, rows = read_arcs(arcs_path)
    ohms = port_resistance(spef_path)
    with open(model_path) as file:
        model = file.read()
    if "library (" not in model:
        fail(f"{model_path} is not a Liberty library")
    text = merge(model, axes, rows, ohms)
    header = (f"/* Generated by flow/merge_timing_views.py from {os.path.basename(model_path)}, "
              f"{os.path.basename(arcs_path)}\n   and {os.path.basename(spef_path)}, "
              "which flow/engine_timing_model.tcl writes. Do not edit. */\n")
    with open(output_path, "w") as file:
        file.write(header + text)


if __name__ == "__main__":
    main()
