#!/usr/bin/env python3
"""Writes a hand-off Liberty model with the arcs of the paths that the constraints bound without clock
latency taken from the model written with ideal clocks."""

import argparse
import pathlib
import re
import sys

from handoff_sdc import objects, signature, source_statements

# Timing groups that a bound replaces: a max delay the setup and recovery checks, a min delay the hold
# and removal checks
CHECKS = {
    "set_max_delay": ("setup_rising", "setup_falling", "recovery_rising", "recovery_falling"),
    "set_min_delay": ("hold_rising", "hold_falling", "removal_rising", "removal_falling"),
}


def fail(message):
    sys.exit(f"liberty_bounds.py: {message}")


def bounds(constraints):
    """{(port, clock): command} of every set_max_delay and set_min_delay with -ignore_clock_latency
    from a port."""
    found = {}
    for reason, statement, name in source_statements(constraints):
        command, flags, value, options = signature(statement)
        if command not in CHECKS or "-ignore_clock_latency" not in flags:
            continue
        sources = objects(options.get("-from", ""))
        if not sources or any(kind != "ports" for kind, port in sources):
            continue
        targets = objects(options.get("-to", ""))
        if not targets or any(kind != "clocks" for kind, clock in targets) or "-through" in options:
            fail(f"{name}: a bound from a port that does not end at clocks: {statement}")
        for kind, port in sources:
            for kind, clock in targets:
                found[(port, clock)] = command
    return found


def group_end(text, start):
    """Index after the brace that closes the group whose opening brace is the first at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    fail("a group is not closed")


def pin_group(text, port):
    match = re.search(r'^\s*pin\("' + re.escape(port) + r'"\)\s*\{', text, re.MULTILINE)
    if not match:
        return None
    return match.start(), group_end(text, match.start())


def timing_groups(text, start, end):
    """{(related pin, timing type): (start, end)} of the timing groups of a pin."""
    found = {}
    for match in re.finditer(r"^\s*timing\(\)\s*\{", text[start:end], re.MULTILINE):
        first = start + match.start()
        last = group_end(text, first)
        body = text[first:last]
        related = re.search(r'related_pin\s*:\s*"([^"]+)"', body)
        kind = re.search(r"timing_type\s*:\s*(\w+)", body)
        if related and kind:
            found[(related.group(1), kind.group(1))] = (first, last)
    return found


def templates(text):
    """{name: body} of the library's table templates."""
    found = {}
    for match in re.finditer(r"^\s*lu_table_template\((\w+)\)\s*\{", text, re.MULTILINE):
        end = group_end(text, match.start())
        found[match.group(1)] = text[text.index("{", match.start()) + 1:end - 1].strip()
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", type=pathlib.Path, required=True, help="written with propagated clocks")
    parser.add_argument("--ideal", type=pathlib.Path, required=True, help="the same, written with ideal clocks")
    parser.add_argument("--constraints", type=pathlib.Path, required=True, help="the mode's SDC")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()

    text = arguments.model.read_text()
    ideal = arguments.ideal.read_text()
    own_templates = templates(text)
    ideal_templates = templates(ideal)
    added_templates = []
    replaced = []
    for (port, clock), command in sorted(bounds(arguments.constraints).items()):
        own_pin = pin_group(text, port)
        ideal_pin = pin_group(ideal, port)
        if own_pin is None or ideal_pin is None:
            fail(f"pin {port} is missing from {arguments.model if own_pin is None else arguments.ideal}")
        own_groups = timing_groups(text, *own_pin)
        ideal_groups = timing_groups(ideal, *ideal_pin)
        # Replaced from the end of the pin backwards, so that the earlier positions still hold
        pieces = []
        for check in CHECKS[command]:
            key = (clock, check)
            if (key in own_groups) != (key in ideal_groups):
                fail(f"{port}: the {check} arc to {clock} is in one of the two models only")
            if key not in own_groups:
                continue
            start, end = ideal_groups[key]
            piece = ideal[start:end]
            for name in sorted(set(re.findall(r"_constraint\((\w+)\)", piece))):
                if name == "scalar":
                    continue
                body = ideal_templates.get(name)
                if body is None:
                    fail(f"{arguments.ideal}: no template {name}")
                same = [own for own, own_body in own_templates.items() if own_body == body]
                if same:
                    target = same[0]
                else:
                    target = f"ideal_{name}"
                    if target not in own_templates:
                        own_templates[target] = body
                        added_templates.append(target)
                piece = piece.replace(f"({name})", f"({target})")
            pieces.append((own_groups[key], piece))
            replaced.append(f"{port} {check} {clock}")
        for (start, end), piece in sorted(pieces, reverse=True):
            text = text[:start] + piece + text[end:]
    if not replaced:
        fail(f"{arguments.constraints} bounds no port without clock latency")

    # New templates go after the library's last one
    if added_templates:
        last = list(re.finditer(r"^\s*lu_table_template\(\w+\)\s*\{", text, re.MULTILINE))[-1]
        end = group_end(text, last.start())
        definitions = "".join(f"\n  lu_table_template({name}) {{\n    {own_templates[name]}\n  }}"
                              for name in added_templates)
        text = text[:end] + definitions + text[end:]

    note = ["/* Written with ideal clocks and put in by flow/liberty_bounds.py, because the constraints bound",
            "   their paths with set_max_delay or set_min_delay -ignore_clock_latency:"]
    note += [f"     {arc}" for arc in replaced]
    note[-1] += " */"
    first_line = text.index("\n") + 1
    arguments.output.write_text(text[:first_line] + "\n".join(note) + "\n" + text[first_line:])
    print(f"{arguments.output.name}: {len(replaced)} arcs from the ideal-clock model: {', '.join(replaced)}")


if __name__ == "__main__":
    main()
