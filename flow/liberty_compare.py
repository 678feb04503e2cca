#!/usr/bin/env python3
"""Compare two Liberty models of one block arc by arc: pins, capacitances and every table."""

import argparse
import re
import sys


class LibertyError(Exception):
    pass


TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    return TOKEN.findall(text)


def parse_group(items, position):
    """Attributes and subgroups of the group whose body starts at position."""
    body = []
    while position < len(items):
        item = items[position]
        if item == "}":
            return body, position + 1
        name = item
        position += 1
        if position >= len(items):
            raise LibertyError(f"cut short after {name}")
        if items[position] == ":":
            value = items[position + 1].strip('"')
            position += 2
            if position < len(items) and items[position] == ";":
                position += 1
            body.append(("attribute", name, value))
        elif items[position] == "(":
            end = items.index(")", position)
            arguments = [item.strip('"') for item in items[position + 1:end] if item != ","]
            position = end + 1
            if position < len(items) and items[position] == "{":
                group, position = parse_group(items, position + 1)
                body.append(("group", name, arguments, group))
            else:
                if position < len(items) and items[position] == ";":
                    position += 1
                body.append(("complex", name, arguments))
        else:
            raise LibertyError(f"unexpected '{items[position]}' after {name}")
    raise LibertyError("a group is not closed")


def numbers(arguments):
    values = []
    for argument in arguments:
        for field in argument.split(","):
            if field.strip():
                values.append(float(field))
    return values


class Table(list):
    """A table's values with the points they stand at, rows on index_1 and columns on index_2"""

    def __init__(self, index_1, index_2, values):
        super().__init__(values)
        self.index_1 = index_1 or [0.0]
        self.index_2 = index_2 or [0.0]
        if len(values) != len(self.index_1) * len(self.index_2) and len(values) > 1:
            raise LibertyError(f"{len(values)} values on {len(self.index_1)} by {len(self.index_2)} points")

    def at(self, x, y):
        """Bilinear value at (x, y), carried on past the last points"""
        def bracket(points, value):
            if len(points) == 1:
                return 0, 0, 0.0
            upper = 1
            while upper < len(points) - 1 and points[upper] < value:
                upper += 1
            lower = upper - 1
            return lower, upper, (value - points[lower]) / (points[upper] - points[lower])
        if len(self) == 1:
            return self[0]
        width = len(self.index_2)
        row_low, row_high, row_part = bracket(self.index_1, x)
        column_low, column_high, column_part = bracket(self.index_2, y)
        def value(row, column):
            return self[row * width + column]
        low = value(row_low, column_low) + column_part * (value(row_low, column_high) - value(row_low, column_low))
        high = value(row_high, column_low) + column_part * (value(row_high, column_high) - value(row_high, column_low))
        return low + row_part * (high - low)


def difference_of(before, after):
    """Largest difference of two figures, the first read at the second's points where they differ"""
    if isinstance(before, Table) and isinstance(after, Table) and (
            before.index_1 != after.index_1 or before.index_2 != after.index_2):
        return max(abs(before.at(x, y) - after[row * len(after.index_2) + column])
                   for row, x in enumerate(after.index_1) for column, y in enumerate(after.index_2)), True
    if len(before) != len(after):
        return None, False
    return max(abs(a - b) for a, b in zip(before, after)), False


def figures(path):
    """{key: [numbers]} for every pin attribute and table of the model's cell"""
    with open(path) as handle:
        items = tokens(handle.read())
    if len(items) < 3 or items[0] != "library":
        raise LibertyError(f"{path}: not a Liberty library")
    library, _ = parse_group(items, items.index("{") + 1)
    cells = [entry for entry in library if entry[0] == "group" and entry[1] == "cell"]
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, one expected")
    templates = {}
    for entry in library:
        if entry[0] == "group" and entry[1] == "lu_table_template":
            indexes = {part[1]: numbers(part[2]) for part in entry[3] if part[0] == "complex"}
            templates[entry[2][0]] = (indexes.get("index_1", []), indexes.get("index_2", []))
    result = {}
    occurrences = {}
    # A bus holds its bits' pin groups, which carry their own figures
    pin_groups = []
    for entry in cells[0][3]:
        if entry[0] == "group" and entry[1] in ("pin", "bus"):
            pin_groups.append(entry)
            if entry[1] == "bus":
                pin_groups.extend(part for part in entry[3] if part[0] == "group" and part[1] == "pin")
    for entry in pin_groups:
        pin = entry[2][0]
        for item in entry[3]:
            if item[0] == "attribute" and item[1] in ("capacitance", "max_capacitance", "max_transition"):
                result[(pin, item[1])] = [float(item[2])]
            if item[0] == "group" and item[1] == "timing":
                attributes = {part[1]: part[2] for part in item[3] if part[0] == "attribute"}
                arc = (pin, attributes.get("related_pin", ""), attributes.get("timing_type", "combinational"),
                       attributes.get("timing_sense", ""), attributes.get("sdf_cond", ""))
                occurrences[arc] = occurrences.get(arc, 0) + 1
                arc += (occurrences[arc],)
                for table in item[3]:
                    if table[0] != "group":
                        continue
                    # The writer draws each table's load points from the pin, so two models can hold
                    # one arc on different points: the table keeps its own points for the compare
                    name = table[2][0] if table[2] else ""
                    index_1, index_2 = templates.get(name, ([], []))
                    own = {part[1]: numbers(part[2]) for part in table[3] if part[0] == "complex"}
                    index_1 = own.get("index_1", index_1)
                    index_2 = own.get("index_2", index_2)
                    for part in table[3]:
                        if part[0] == "complex" and part[1] not in ("index_1", "index_2"):
                            key = arc + (table[1], part[1])
                            if key in result:
                                raise LibertyError(f"{path}: {key} twice")
                            result[key] = Table(index_1, index_2, numbers(part[2]))
    if not result:
        raise LibertyError(f"{path}: no pin figures")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference that passes, ns or pF")
    parser.add_argument("--expected", default="", help="pins, as a regular expression, whose figures may move")
    parser.add_argument("--list", action="store_true", help="print every figure that moves beyond the tolerance")
    arguments = parser.parse_args()
    expected = re.compile(arguments.expected) if arguments.expected else None
    try:
        before = figures(arguments.before)
        after = figures(arguments.after)
    except (OSError, LibertyError, ValueError) as error:
        print(f"Error: {error}")
        return 2
    status = 0
    only = sorted(set(before) ^ set(after))
    for key in only[:10]:
        print(f"Violation: only in {'the first' if key in before else 'the second'}: {key}")
    if only:
        status = 1
    worst = {}
    for key in sorted(set(before) & set(after)):
        difference, moved_points = difference_of(before[key], after[key])
        if difference is None:
            print(f"Violation: {key}: {len(before[key])} values against {len(after[key])}")
            status = 1
            continue
        kind = key[-1] if len(key) == 2 else f"{key[-2]} {key[-1]}"
        pins = key[:1] if len(key) == 2 else key[:2]
        if expected and any(expected.fullmatch(pin) for pin in pins if pin):
            if difference > arguments.tolerance:
                print(f"Expected: {' '.join(str(part) for part in key)} moved {difference:.6f}")
            continue
        if moved_points:
            print(f"Points: {' '.join(str(part) for part in key)} stands on other points, compared at the second's")
        if arguments.list and difference > arguments.tolerance:
            print(f"Moved: {' '.join(str(part) for part in key)} moved {difference:.6f}")
        if kind not in worst or difference > worst[kind][0]:
            worst[kind] = (difference, key)
    print(f"Compare: {len(before)} and {len(after)} figures, {len(set(before) & set(after))} in both")
    for kind, (difference, key) in sorted(worst.items()):
        print(f"Compare: {kind}: largest difference {difference:.6f} at {' '.join(str(part) for part in key[:4])}")
        if difference > arguments.tolerance:
            print(f"Violation: {kind} differs by {difference:.6f}, over {arguments.tolerance}")
            status = 1
    print("PASS" if status == 0 else "FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
