#!/usr/bin/env python3
"""Port arcs of the hand-off Liberty models against the flat block: the wrapper around a model, and
the table of each port's slack in the two."""

import argparse
import fnmatch
import pathlib
import re
import sys

from handoff_sdc import statements, words

DESIGN = "bagley_dml"
WRAPPER = f"{DESIGN}_wrapper"
# Statements of the hand-off SDC that name the block's inside, which a top around the model has not
INSIDE = re.compile(r"\[get_(pins|cells|nets)\b")
# Checks of an input's paths and of an output's, max then min
CHECKS = {"input": ("setup", "hold"), "output": ("output_max", "output_min")}
KINDS = ("setup", "hold", "output_max", "output_min")


def fail(message):
    sys.exit(f"handoff_arcs.py: {message}")


def declarations(path):
    """(direction, range or None, name) of each port of the block's module, in order."""
    found = []
    pattern = re.compile(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;")
    started = False
    with path.open() as netlist:
        for line in netlist:
            if line.startswith(f"module {DESIGN} "):
                started = True
                continue
            if not started:
                continue
            match = pattern.match(line)
            if match:
                direction, width, name = match.groups()
                found.append((direction, width.strip() if width else None, name))
            elif found and line.strip():
                break
    if not found:
        fail(f"{path}: no ports of module {DESIGN}")
    return found


def write_wrapper(netlist, sdc_files, out_dir):
    ports = declarations(netlist)
    lines = [f"module {WRAPPER} ({', '.join(name for direction, width, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n".join(f"    .{name}({name})" for direction, width, name in ports)
    lines += [f"  {DESIGN} block (\n{connections}\n  );", "endmodule", ""]
    (out_dir / "wrapper.v").write_text("\n".join(lines))

    # The hand-off SDC less the statements that name the block's inside: the crossings' bounds, which
    # no port path meets
    for sdc in sdc_files:
        kept = []
        dropped = 0
        for comment, statement in statements(sdc.read_text()):
            command = words(statement)[0]
            if command == "current_design":
                continue
            if INSIDE.search(statement):
                if command not in ("set_max_delay", "set_min_delay", "set_false_path", "set_multicycle_path"):
                    fail(f"{sdc}: a {command} names the block's inside: {statement[:200]}")
                dropped += 1
                continue
            kept.append(statement)
        name = sdc.name.removeprefix(f"{DESIGN}_")
        (out_dir / f"wrapper_{name}").write_text("\n".join(kept) + "\n")
        print(f"wrapper_{name}: {len(kept)} statements, {dropped} exceptions inside the block left out")


def parse_tcl_list(line):
    return [first or second for first, second in re.findall(r"\{([^}]*)\}|(\S+)", line)]


def read_arcs(path):
    """{(port, clock): (direction, {check: slack})} of one session; a check without a path is left out."""
    if not path.exists():
        fail(f"no file {path}")
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = parse_tcl_list(line)
        if len(words) != 7 or words[1] not in ("input", "output"):
            fail(f"{path}:{number}: line not understood: {line}")
        port, direction, clock = words[:3]
        checks = {}
        for check, value in zip(CHECKS[direction], (words[3], words[5])):
            if value != "-":
                try:
                    checks[check] = float(value)
                except ValueError:
                    fail(f"{path}:{number}: slack not understood: {line}")
        if not checks or (port, clock) in found:
            fail(f"{path}:{number}: line not understood: {line}")
        found[(port, clock)] = (direction, checks)
    if not found:
        fail(f"{path} is empty")
    return found


def read_gaps(path):
    """(scene, port pattern, check, clock, largest optimism in ns, reason) of each known gap."""
    gaps = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(None, 5)
        if len(words) != 6 or words[2] not in KINDS:
            fail(f"{path}:{number}: line not understood: {line}")
        try:
            limit = float(words[4]) / 1000
        except ValueError:
            fail(f"{path}:{number}: limit not understood: {line}")
        gaps.append((words[0], words[1], words[2], words[3], limit, words[5]))
    return gaps


def group_of(port):
    return re.sub(r"\[\d+\]$", "", port)


def judge(arcs_dir, scenes, gaps_file, tolerance, output):
    gaps = read_gaps(gaps_file)
    faults = []
    gaps_seen = set()
    lines = [
        "Port arcs of the hand-off Liberty models against the flat netlist on its SPEF, each model in a",
        "wrapper, both under the hand-off SDC of the model's mode and corner. A difference is the model's",
        "slack less the flat netlist's, in ps: positive where the model is optimistic. setup and hold",
        "are the checks of an input's paths to the clock's registers and outputs, output_max and",
        "output_min the clock-to-output paths from the clock's registers, against the output delays.",
        f"Tolerance {tolerance * 1000:.1f} ps of optimism, beyond it a fault unless listed as a known gap.",
        "",
    ]
    summary = [f"{'model':<20} {'check':<13} {'arcs':>5} {'optimism':>9} {'pessimism':>10}   optimism at"]
    details = [f"{'model':<20} {'ports':<10} {'check':<13} {'clock':<9} {'bits':>4} {'flat (ns)':>10} "
               f"{'model (ns)':>10} {'optimism':>10} {'pessimism':>10}"]
    for scene in scenes:
        flat = read_arcs(arcs_dir / f"{scene}_flat.txt")
        model = read_arcs(arcs_dir / f"{scene}_model.txt")
        rows = {}
        for key in sorted(set(flat) | set(model)):
            port, clock = key
            direction = (flat.get(key) or model.get(key))[0]
            flat_checks = flat.get(key, (direction, {}))[1]
            model_checks = model.get(key, (direction, {}))[1]
            for check in CHECKS[direction]:
                if (check in flat_checks) != (check in model_checks):
                    where = "flat netlist" if check in flat_checks else "model"
                    faults.append(f"{scene}: {port} {check} against {clock} is timed in the {where} only")
                    continue
                if check not in flat_checks:
                    continue
                difference = model_checks[check] - flat_checks[check]
                rows.setdefault((group_of(port), check, clock), []).append(
                    (difference, port, flat_checks[check], model_checks[check]))
                if difference > tolerance:
                    covering = [gap for gap in gaps if gap[0] == scene and fnmatch.fnmatchcase(port, gap[1])
                                and gap[2] == check and gap[3] == clock]
                    if covering and difference <= covering[0][4]:
                        gaps_seen.add(covering[0])
                    elif covering:
                        faults.append(f"{scene}: {port} {check} against {clock} is {difference * 1000:.1f} ps "
                                      f"optimistic, beyond the known gap's {covering[0][4] * 1000:.1f} ps")
                    else:
                        faults.append(f"{scene}: {port} {check} against {clock} is {difference * 1000:.1f} ps "
                                      "optimistic")
        if not rows:
            fail(f"{scene}: no arc is timed in both")
        for check in KINDS:
            found = [row for (group, own, clock), group_rows in rows.items() if own == check for row in group_rows]
            if not found:
                summary.append(f"{scene:<20} {check:<13} {0:5d} {'-':>9} {'-':>10}")
                continue
            worst = max(found)
            summary.append(f"{scene:<20} {check:<13} {len(found):5d} {worst[0] * 1000:+9.1f} "
                           f"{min(found)[0] * 1000:+10.1f}   {worst[1]}")
        for (group, check, clock), group_rows in sorted(rows.items(), key=lambda item: (KINDS.index(item[0][1]),
                                                                                          item[0][0], item[0][2])):
            worst = max(group_rows)
            details.append(f"{scene:<20} {group:<10} {check:<13} {clock:<9} {len(group_rows):4d} "
                           f"{min(row[2] for row in group_rows):10.4f} {min(row[3] for row in group_rows):10.4f} "
                           f"{worst[0] * 1000:+10.1f} {min(group_rows)[0] * 1000:+10.1f}")
    lines += ["Largest optimism and pessimism by model and check (ps)", ""] + summary
    lines += ["", "By port group (ps; the flat and model columns give the least slack over the bits)", ""] + details
    lines += ["", "Known gaps"]
    for gap in gaps:
        state = "seen" if gap in gaps_seen else "not seen"
        lines.append(f"  {gap[0]} {gap[1]} {gap[2]} {gap[3]}, up to {gap[4] * 1000:.1f} ps ({state}): {gap[5]}")
    lines += ["", "Faults"] + [f"  {fault}" for fault in faults] + ([] if faults else ["  none"])
    output.write_text("\n".join(lines) + "\n")
    print("\n".join(summary))
    for fault in faults:
        print(f"FAIL: {fault}")
    if faults:
        sys.exit(f"handoff_arcs.py: {len(faults)} faults, table in {output}")
    print(f"Model arcs: PASS, table in {output}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    wrapper = commands.add_parser("wrapper")
    wrapper.add_argument("--netlist", type=pathlib.Path, required=True)
    wrapper.add_argument("--sdc", type=pathlib.Path, nargs="+", required=True)
    wrapper.add_argument("--out", type=pathlib.Path, required=True)
    table = commands.add_parser("judge")
    table.add_argument("--arcs-dir", type=pathlib.Path, required=True)
    table.add_argument("--scenes", nargs="+", required=True)
    table.add_argument("--gaps", type=pathlib.Path, required=True)
    table.add_argument("--tolerance", type=float, required=True, help="ns")
    table.add_argument("--output", type=pathlib.Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "wrapper":
        arguments.out.mkdir(parents=True, exist_ok=True)
        write_wrapper(arguments.netlist, arguments.sdc, arguments.out)
    else:
        judge(arguments.arcs_dir, arguments.scenes, arguments.gaps, arguments.tolerance, arguments.output)


if __name__ == "__main__":
    main()
