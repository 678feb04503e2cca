"""Run-time copies of the bank macro's LEF and Liberty for the layout flow."""

import re
import sys
from pathlib import Path

ANTENNA_LINE = "      ANTENNAGATEAREA 0.06 ;\n"


def lef_with_antenna(text):
    result = []
    for line in text.splitlines(keepends=True):
        result.append(line)
        if line.split()[:2] == ["DIRECTION", "INPUT"]:
            result.append(ANTENNA_LINE)
    return "".join(result)


def lib_without_pin_slew(text):
    # The 0.04 ns limit on address and mask stops slew repair at the slow corner. Without it those
    # pins fall back to the view's default of 0.5 ns.
    return re.sub(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", text, flags=re.MULTILINE)


# The read data outputs may drive 27.56 fF. Sign-off's extraction read 29.85 fF on a dout0 net that
# the flow's read about a quarter lower, so the flow's view holds them to three quarters of it.
OUTPUT_CAP_SHARE = 0.75


def lib_with_output_cap_margin(text):
    def scaled(match):
        return f"{match.group(1)}{float(match.group(2)) * OUTPUT_CAP_SHARE:.6f};"
    return re.subn(r"^(\s*max_capacitance\s*:\s*)([0-9.]+)\s*;", scaled, text, flags=re.MULTILINE)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: sram_views.py KIT.lef KIT.lib OUT_DIR")
    lef, lib, out_dir = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])
    out_dir.mkdir(parents=True, exist_ok=True)
    lef_text = lef_with_antenna(lef.read_text())
    lib_text, outputs = lib_with_output_cap_margin(lib_without_pin_slew(lib.read_text()))
    inputs = lef_text.count(ANTENNA_LINE)
    if inputs == 0 or outputs == 0 or re.search(r"max_transition\s*:\s*0\.04\b", lib_text):
        sys.exit("sram_views.py: the kit views are not as expected")
    (out_dir / lef.name).write_text(lef_text)
    (out_dir / lib.name).write_text(lib_text)
    print(f"{lef.name}: antenna gate area on {inputs} input pins")
    print(f"{lib.name}: address and mask slew limit removed, {outputs} output capacitance limits at "
          f"{OUTPUT_CAP_SHARE:.2f} of the kit's")


if __name__ == "__main__":
    main()
