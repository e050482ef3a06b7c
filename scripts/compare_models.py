"""Port figures of later vru timing models against the released ones, per mode and corner.

    python3 scripts/compare_models.py RELEASED_LIB_DIR NEW_LIB_DIR PORTS.sdc OUT_DIR CASE...

CASE is mode_corner (func_slow); each case has a late model vru_CASE.lib and an early one
vru_CASE_early.lib. Writes OUT_DIR/models.txt and the side-by-side tables OUT_DIR/models_CASE.txt.
"""

import bisect
import os
import re
import sys

# A port figure may move by at most the accuracy to which the models are held against the routed
# block (scripts/check_timing_model.tcl), so that v1.0's figures still describe the block.
TIME_TOLERANCE_PS = 2.0
# The capacitance that adds 2 ps to the specification's driving cell, BUFx4_ASAP7_75t_L at SS
# (1.6 ps/fF at its smallest loads).
CAPACITANCE_TOLERANCE_FF = 1.2
# changes below the models' printed resolution are not counted
RESOLUTION = 0.005

UNITS = {"time_unit": '"1ps"', "capacitive_load_unit": "1,fF"}
CLOCKED = {"setup_rising", "setup_falling", "hold_rising", "hold_falling", "rising_edge", "falling_edge",
           "recovery_rising", "recovery_falling", "removal_rising", "removal_falling"}
CLOCK_EDGE = {"rising": "rise", "falling": "fall"}
LOAD_INDEX = "total_output_net_capacitance"
NUMBER = r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?"


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, name):
        self.kind = kind
        self.name = name
        self.attributes = {}
        self.groups = []


GROUP = re.compile(r'^(\w+)\s*\(\s*"?([^")]*?)"?\s*\)\s*\{$')
SIMPLE = re.compile(r"^(\w+)\s*:\s*(.*?)\s*;?$")
COMPLEX = re.compile(r"^(\w+)\s*\((.*)\)\s*;$")


def read_liberty(path):
    """The library's group tree; every line must be understood."""
    with open(path) as library:
        text = library.read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S).replace("\\\n", " ")
    root = Group("root", "")
    stack = [root]
    for number, raw in enumerate(text.split("\n"), 1):
        line = raw.strip()
        if not line:
            continue
        where = f"{os.path.basename(path)}:{number}"
        match = GROUP.match(line)
        if match:
            group = Group(match.group(1), match.group(2).strip())
            stack[-1].groups.append(group)
            stack.append(group)
            continue
        if line == "}":
            if len(stack) == 1:
                raise LibertyError(f"{where}: a brace closes nothing")
            stack.pop()
            continue
        match = COMPLEX.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
            continue
        match = SIMPLE.match(line)
        if match:
            stack[-1].attributes[match.group(1)] = match.group(2).strip()
            continue
        raise LibertyError(f"{where}: cannot read '{line}'")
    if len(stack) != 1:
        raise LibertyError(f"{os.path.basename(path)} ends inside {stack[-1].kind} {stack[-1].name}")
    return root


def numbers(text):
    return [float(value) for value in re.findall(NUMBER, text)]


def value_at(index, values, load):
    """A table's value at a load, linear between its points and beyond its ends."""
    if len(index) != len(values) or len(index) < 2:
        raise LibertyError("a load table needs two points or more")
    spot = min(max(bisect.bisect_left(index, load), 1), len(index) - 1)
    low, high = index[spot - 1], index[spot]
    return values[spot - 1] + (values[spot] - values[spot - 1]) * (load - low) / (high - low)


def pins_of(group):
    for child in group.groups:
        if child.kind == "pin":
            yield child
        elif child.kind == "bus":
            yield from pins_of(child)


def figures(path, port_load):
    """Port figures of the model's one cell: {(port, figure): (value, kind)}. Clock-to-output tables are
    read at the port load plus the pin's own capacitance, as scripts/handoff_model.py sets them."""
    root = read_liberty(path)
    libraries = [group for group in root.groups if group.kind == "library"]
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} libraries in {os.path.basename(path)}")
    library = libraries[0]
    for name, unit in UNITS.items():
        if library.attributes.get(name, "").replace(" ", "") != unit:
            raise LibertyError(f"{name} is {library.attributes.get(name)}, expected {unit}")
    templates = {group.name: group.attributes for group in library.groups if group.kind == "lu_table_template"}
    cells = [group for group in library.groups if group.kind == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{len(cells)} cells in {os.path.basename(path)}")

    result = {}
    for pin in pins_of(cells[0]):
        attributes = pin.attributes
        if "direction" not in attributes or "capacitance" not in attributes:
            raise LibertyError(f"pin {pin.name} has no direction or capacitance")
        result[(pin.name, "direction")] = (attributes["direction"], "text")
        capacitance = float(attributes["capacitance"])
        result[(pin.name, "capacitance")] = (capacitance, "capacitance")
        load = port_load + capacitance
        for arc in pin.groups:
            if arc.kind != "timing":
                continue
            kind = arc.attributes.get("timing_type", "combinational")
            related = arc.attributes.get("related_pin", "").strip('"')
            sense = arc.attributes.get("timing_sense")
            match = re.match(r"^(\w+)_(rising|falling)$", kind)
            if kind in ("rising_edge", "falling_edge"):
                arc_label = f"{{}} {related} {CLOCK_EDGE[kind.split('_')[0]]}"
            elif match and kind in CLOCKED:
                arc_label = f"{match.group(1)} {related} {CLOCK_EDGE[match.group(2)]}"
            else:
                arc_label = f"{kind.replace('_', ' ')} {related}".strip() + (f" {sense}" if sense else "")
            for table in arc.groups:
                variables = templates.get(table.name, {})
                values = numbers(table.attributes.get("values", ""))
                index = numbers(table.attributes.get("index_1", variables.get("index_1", "")))
                edge = table.kind.replace("cell_", "").replace("_constraint", "").replace("_transition", "")
                if "{}" in arc_label:
                    label = arc_label.format("transition" if "transition" in table.kind else "clock-to-output")
                    label += f", output {edge}"
                elif "constraint" in table.kind:
                    label = f"{arc_label}, data {edge}"
                else:
                    label = f"{arc_label}, {table.kind.replace('_', ' ')}"
                key = (pin.name, label)
                if key in result:
                    raise LibertyError(f"pin {pin.name} has {label} twice")
                if table.name == "scalar" and len(values) == 1:
                    result[key] = (values[0], "time")
                elif variables.get("variable_1") == LOAD_INDEX and "index_2" not in variables:
                    result[key] = (value_at(index, values, load), "time")
                else:
                    raise LibertyError(f"pin {pin.name} {label}: table {table.name} is neither "
                                       f"a scalar nor indexed by the output load alone")
    if not result:
        raise LibertyError(f"no pin in {os.path.basename(path)}")
    return result


def natural(key):
    """Ports in bit order (frag_data[2] before frag_data[10]), then figures by name."""
    port, figure = key
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", port)], figure


def port_load_of(sdc_path):
    with open(sdc_path) as sdc:
        for line in sdc:
            match = re.match(rf"^\s*set_load\s+({NUMBER})\s+\[all_outputs\]", line)
            if match:
                return float(match.group(1))
    raise LibertyError(f"no set_load on all outputs in {sdc_path}")


def main(released_dir, new_dir, sdc_path, out_dir, cases):
    os.makedirs(out_dir, exist_ok=True)
    summary = [f"# timing models of {new_dir} against {released_dir}; written by scripts/compare_models.py",
               f"# port figures at the port load of {os.path.basename(sdc_path)}; tolerance "
               f"{TIME_TOLERANCE_PS} ps and {CAPACITANCE_TOLERANCE_FF} fF"]
    try:
        port_load = port_load_of(sdc_path)
    except (OSError, LibertyError) as error:
        print(f"COMPARE FAIL models: cannot read {sdc_path}: {error}")
        return 2
    summary.append(f"# output load {port_load} fF")
    failures = 0
    unread = 0
    beyond_all = []
    for case in cases:
        rows = []
        counts = {"figures": 0, "changed": 0, "beyond": 0, "one_side": 0}
        largest = {"time": (0.0, "none"), "capacitance": (0.0, "none")}
        readable = True
        for model in ("late", "early"):
            name = f"vru_{case}.lib" if model == "late" else f"vru_{case}_early.lib"
            try:
                old = figures(os.path.join(released_dir, name), port_load)
                now = figures(os.path.join(new_dir, name), port_load)
            except (OSError, LibertyError, ValueError) as error:
                line = f"COMPARE FAIL models {case} {model}: cannot read {name}: {error}"
                print(line)
                summary.append(line)
                readable = False
                continue
            for key in sorted(set(old) | set(now), key=natural):
                port, figure = key
                counts["figures"] += 1
                if key not in old or key not in now:
                    counts["one_side"] += 1
                    side = "released" if key in old else "new"
                    value = (old.get(key) or now.get(key))[0]
                    rows.append((port, model, figure, value if side == "released" else "-",
                                 value if side == "new" else "-", "-", f"ONLY {side.upper()}"))
                    beyond_all.append(f"{case} {model} {port} {figure}: only in the {side} model")
                    continue
                (old_value, kind), (new_value, _) = old[key], now[key]
                if kind == "text":
                    if old_value != new_value:
                        counts["one_side"] += 1
                        rows.append((port, model, figure, old_value, new_value, "-", "CHANGED"))
                        beyond_all.append(f"{case} {model} {port} {figure}: {old_value} -> {new_value}")
                    continue
                change = new_value - old_value
                tolerance = TIME_TOLERANCE_PS if kind == "time" else CAPACITANCE_TOLERANCE_FF
                state = "same"
                if abs(change) >= RESOLUTION:
                    counts["changed"] += 1
                    state = "changed"
                if abs(change) > tolerance:
                    counts["beyond"] += 1
                    state = "BEYOND"
                    beyond_all.append(f"{case} {model} {port} {figure}: {old_value:.2f} -> {new_value:.2f} "
                                      f"({change:+.2f} {'ps' if kind == 'time' else 'fF'})")
                if abs(change) > abs(largest[kind][0]):
                    largest[kind] = (change, f"{port} {figure} ({model})" if kind == "time" else port)
                rows.append((port, model, figure, f"{old_value:.3f}", f"{new_value:.3f}", f"{change:+.3f}", state))
        with open(os.path.join(out_dir, f"models_{case}.txt"), "w") as table:
            table.write(f"# {case}: port figures of the released and the new models (ps, fF; clock-to-output "
                        f"at {port_load} fF); written by scripts/compare_models.py\n")
            table.write(f"{'port':<24} {'model':<5} {'figure':<48} {'released':>10} {'new':>10} {'change':>9}  state\n")
            for row in rows:
                table.write(f"{row[0]:<24} {row[1]:<5} {row[2]:<48} {row[3]:>10} {row[4]:>10} {row[5]:>9}  {row[6]}\n")
        passed = readable and counts["figures"] > 0 and not counts["beyond"] and not counts["one_side"]
        if not readable:
            unread += 1
        line = (f"COMPARE {'PASS' if passed else 'FAIL'} models {case}: {counts['figures']} port figures, "
                f"{counts['changed']} changed, {counts['beyond']} beyond the tolerance, {counts['one_side']} in one "
                f"model only or of another direction (limit 0), largest changes {largest['time'][0]:+.2f} ps "
                f"({largest['time'][1]}) and {largest['capacitance'][0]:+.3f} fF ({largest['capacitance'][1]})")
        print(line)
        summary.append(line)
        failures += 0 if passed else 1

    summary.append("")
    summary.append("figures beyond the tolerance or in one model only")
    summary.extend(f"  {line}" for line in beyond_all or ["none"])
    with open(os.path.join(out_dir, "models.txt"), "w") as listing:
        listing.write("\n".join(summary) + "\n")
    if unread:
        return 2
    return 1 if failures else 0


if __name__ == "__main__":
    if len(sys.argv) < 6:
        print(__doc__)
        sys.exit(2)
    sys.exit(main(sys.argv[1], sys.argv[2], sys.argv[3], sys.argv[4], sys.argv[5:]))
