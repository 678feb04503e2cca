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
    result = {}
    occurrences = {}
    for entry in cells[0][3]:
        if entry[0] != "group" or entry[1] not in ("pin", "bus"):
            continue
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
                    for part in table[3]:
                        if part[0] == "complex":
                            key = arc + (table[1], part[1])
                            if key in result:
                                raise LibertyError(f"{path}: {key} twice")
                            result[key] = numbers(part[2])
    if not result:
        raise LibertyError(f"{path}: no pin figures")
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--tolerance", type=float, default=0.001, help="largest difference that passes, ns or pF")
    arguments = parser.parse_args()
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
        if len(before[key]) != len(after[key]):
            print(f"Violation: {key}: {len(before[key])} values against {len(after[key])}")
            status = 1
            continue
        difference = max(abs(a - b) for a, b in zip(before[key], after[key]))
        kind = key[-1] if len(key) == 2 else f"{key[-2]} {key[-1]}"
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
