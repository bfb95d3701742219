#!/usr/bin/env python3
# Top Liberty view against flat timing

import argparse
import re
import sys

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"\\]+')


def parse_groups(text):
    """Nested Liberty groups as (kind, arguments, attributes, children)."""
    tokens = TOKEN.findall(text.replace("\\\n", " "))
    position = 0

    def group(kind, arguments):
        nonlocal position
        attributes = {}
        children = []
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return (kind, arguments, attributes, children)
            name = token
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1].strip('"')
                attributes[name] = value
                position += 2
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
                continue
            values = []
            position += 1
            while tokens[position] != ")":
                if tokens[position] != ",":
                    values.append(tokens[position].strip('"'))
                position += 1
            position += 1
            if position < len(tokens) and tokens[position] == "{":
                position += 1
                children.append(group(name, values))
            else:
                attributes.setdefault(name, values)
                if position < len(tokens) and tokens[position] == ";":
                    position += 1
        return (kind, arguments, attributes, children)

    return group("file", [])


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


def interpolate(axis, value):
    """Index pair and weight along one axis, extrapolating past either end."""
    if len(axis) == 1:
        return 0, 0, 0.0
    upper = 1
    while upper < len(axis) - 1 and axis[upper] < value:
        upper += 1
    lower = upper - 1
    return lower, upper, (value - axis[lower]) / (axis[upper] - axis[lower])


def lookup(table, templates, operating):
    """Table value at the operating point, bilinear in the table's own axes."""
    kind, arguments, attributes, _ = table
    variables, indices = templates.get(arguments[0], ([], []))
    indices = list(indices)
    for number, key in enumerate(("index_1", "index_2")):
        if key in attributes:
            if number < len(indices):
                indices[number] = numbers(attributes[key])
            else:
                indices.append(numbers(attributes[key]))
    values = numbers(attributes["values"])
    if not indices:
        return values[0]
    points = [operating[variable] for variable in variables]
    if len(indices) == 1:
        lower, upper, weight = interpolate(indices[0], points[0])
        return values[lower] + weight * (values[upper] - values[lower])
    columns = len(indices[1])
    row_lower, row_upper, row_weight = interpolate(indices[0], points[0])
    column_lower, column_upper, column_weight = interpolate(indices[1], points[1])

    def at(row, column):
        return values[row * columns + column]

    first = at(row_lower, column_lower) + column_weight * (at(row_lower, column_upper) - at(row_lower, column_lower))
    second = at(row_upper, column_lower) + column_weight * (at(row_upper, column_upper) - at(row_upper, column_lower))
    return first + row_weight * (second - first)


def read_view(path, operating):
    """{(port, check, clock): ps} of the view at the operating point."""
    with open(path) as source:
        root = parse_groups(source.read())
    library = root[3][0]
    if library[2].get("time_unit") != "1ps":
        raise ValueError(f"{path}: time unit {library[2].get('time_unit')}, not 1ps")
    templates = {}
    for child in library[3]:
        if child[0] == "lu_table_template":
            attributes = child[2]
            variables = [attributes[key] for key in ("variable_1", "variable_2") if key in attributes]
            indices = [numbers(attributes[key]) for key in ("index_1", "index_2") if key in attributes]
            templates[child[1][0]] = (variables, indices)
    cells = [child for child in library[3] if child[0] == "cell"]
    if len(cells) != 1:
        raise ValueError(f"{path}: {len(cells)} cells, not one")
    pins = [child for child in cells[0][3] if child[0] == "pin"]
    for bus in cells[0][3]:
        if bus[0] == "bus":
            pins += [child for child in bus[3] if child[0] == "pin"]
    # Count each output's own capacitance into the load, as the view's tables do
    arcs = {}
    for pin in pins:
        pin_load = {"total_output_net_capacitance": float(pin[2].get("capacitance", 0.0))}
        for timing in pin[3]:
            if timing[0] != "timing":
                continue
            kind = timing[2].get("timing_type", "combinational")
            clock = timing[2].get("related_pin", "")
            point = dict(operating)
            point["total_output_net_capacitance"] += pin_load["total_output_net_capacitance"]
            tables = {table[0]: lookup(table, templates, point) for table in timing[3] if "values" in table[2]}
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                value = max(tables["rise_constraint"], tables["fall_constraint"])
            elif kind == "rising_edge" and "sdf_cond" in timing[2]:
                check = "clock_to_output_min"
                value = min(tables["cell_rise"], tables["cell_fall"])
            elif kind == "rising_edge":
                check = "clock_to_output_max"
                value = max(tables["cell_rise"], tables["cell_fall"])
            else:
                continue
            arcs[(pin[1][0], check, clock)] = value
    return arcs


def read_figures(path):
    figures = {}
    skipped = set()
    with open(path) as source:
        for line in source:
            if line.startswith("# skipped:"):
                skipped.update(line.split(":", 1)[1].split())
            if line.startswith("#") or not line.strip():
                continue
            port, check, clock, value = line.split("\t")
            figures[(port, check, clock)] = float(value)
    return figures, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--view", required=True, help="Liberty view of one corner")
    parser.add_argument("--figures", required=True, help="flat figures of the same corner")
    parser.add_argument("--corner", required=True)
    parser.add_argument("--load", type=float, required=True, help="output load of the flat run, fF")
    parser.add_argument("--derate", type=float, nargs=2, metavar=("EARLY", "LATE"), required=True,
                        help="delay derates of the constraints")
    parser.add_argument("--limit", type=float, required=True, help="largest allowed difference, ps")
    parser.add_argument("--table", help="file for every compared figure")
    arguments = parser.parse_args()

    label = f"liberty-flat {arguments.corner}"
    operating = {"related_pin_transition": 0.0, "constrained_pin_transition": 0.0,
                 "input_net_transition": 0.0, "total_output_net_capacitance": arguments.load}
    try:
        view = read_view(arguments.view, operating)
        figures, skipped = read_figures(arguments.figures)
    except (OSError, ValueError, KeyError, IndexError) as error:
        print(f"{label}: FAIL, cannot read the inputs: {error}")
        return 1

    # Derate the delay arcs as a reader of the view does
    # The view writes its delay arcs without the derates, which the reader applies, and its checks with them.
    early, late = arguments.derate
    for key in view:
        if key[1] == "clock_to_output_max":
            view[key] *= late
        elif key[1] == "clock_to_output_min":
            view[key] *= early
    view = {key: value for key, value in view.items() if key[0] not in skipped}
    print(f"{label}: {len(view)} arcs in {arguments.view}, {len(figures)} flat figures")

    # Pair the arcs with the flat figures
    compared = []
    only_view = sorted(key for key in view if key not in figures)
    only_flat = sorted(key for key in figures if key not in view)
    for key in sorted(set(view) & set(figures)):
        compared.append((key, view[key], figures[key], view[key] - figures[key]))
    if not compared:
        print(f"{label}: FAIL, no arc of the view has a flat figure")
        return 1
    for key in only_view[:5]:
        print(f"{label}: no flat figure for {' '.join(key)}")
    for key in only_flat[:5]:
        print(f"{label}: no arc in the view for {' '.join(key)}")

    # Report the largest difference of each check
    if arguments.table:
        with open(arguments.table, "w") as sink:
            sink.write("# port\tcheck\tclock\tview ps\tflat ps\tview - flat ps\n")
            for (port, check, clock), model, flat, difference in compared:
                sink.write(f"{port}\t{check}\t{clock}\t{model:.2f}\t{flat:.2f}\t{difference:.2f}\n")
    print(f"{'check':22} {'arcs':>5} {'largest':>9} {'mean':>8}  port")
    for check in ("setup", "hold", "clock_to_output_max", "clock_to_output_min"):
        rows = [row for row in compared if row[0][1] == check]
        if not rows:
            print(f"{check:22} {0:5d}")
            continue
        worst = max(rows, key=lambda row: abs(row[3]))
        mean = sum(row[3] for row in rows) / len(rows)
        print(f"{check:22} {len(rows):5d} {worst[3]:+9.2f} {mean:+8.2f}  {worst[0][0]} ({worst[1]:.2f} against {worst[2]:.2f})")
    worst = max(compared, key=lambda row: abs(row[3]))
    (port, check, clock), model, flat, difference = worst
    print(f"{label}: largest difference {difference:+.2f} ps, {check} of {port} against {clock}, "
          f"{len(compared)} arcs compared")

    # Judge
    faults = []
    if abs(difference) > arguments.limit:
        faults.append(f"{abs(difference):.2f} ps is over the limit of {arguments.limit:.2f} ps")
    if only_view or only_flat:
        faults.append(f"{len(only_view)} arcs without a flat figure and {len(only_flat)} flat figures without an arc")
    if faults:
        print(f"{label}: FAIL, " + "; ".join(faults))
        return 1
    print(f"{label}: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
