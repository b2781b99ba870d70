#!/usr/bin/env python3
"""Give a block's timing view the operating conditions of its corner."""

import argparse
import re
import sys


def conditions(path):
    """Read nom_process, nom_temperature and nom_voltage of a Liberty file."""
    found = {}
    with open(path) as text:
        for line in text:
            match = re.match(r"\s*(nom_process|nom_temperature|nom_voltage)\s*:\s*([-\d.]+)\s*;", line)
            if match:
                found.setdefault(match.group(1), match.group(2))
            if len(found) == 3:
                return found
    raise SystemExit(f"liberty-conditions: FAIL, {path} lacks {sorted({'nom_process', 'nom_temperature', 'nom_voltage'} - set(found))}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--view", required=True, help="timing view, rewritten in place")
    parser.add_argument("--reference", required=True, help="a cell library of the same corner")
    args = parser.parse_args()

    wanted = conditions(args.reference)
    name = "PVT_{}V_{}C".format(wanted["nom_voltage"].replace(".", "P"), wanted["nom_temperature"].split(".")[0])
    text = open(args.view).read()

    # Replace the nominal values and the supply voltage
    count = 0
    for key, value in wanted.items():
        text, found = re.subn(rf"(\n\s*{key}\s*:\s*)[-\d.]+(\s*;)", rf"\g<1>{value}\g<2>", text, count=1)
        count += found
    text, found = re.subn(r'(voltage_map\("VDD",\s*)[-\d.]+(\);)', rf"\g<1>{wanted['nom_voltage']}\g<2>", text, count=1)
    count += found
    if count != 4:
        print(f"liberty-conditions: FAIL, {args.view} has {count} of the 4 lines to replace")
        return 1

    # Name the conditions, so that a timer can match the view to its corner
    group = (f"  operating_conditions ({name}) {{\n    process : {wanted['nom_process']};\n"
             f"    temperature : {wanted['nom_temperature']};\n    voltage : {wanted['nom_voltage']};\n  }}\n"
             f"  default_operating_conditions : {name};\n")
    text, found = re.subn(r'(\n\s*voltage_map\("VSS"[^\n]*\n)', lambda match: match.group(1) + group, text, count=1)
    if not found or "operating_conditions" in text.replace(group, ""):
        print(f"liberty-conditions: FAIL, no single place for the operating conditions in {args.view}")
        return 1
    open(args.view, "w").write(text)
    print(f"liberty-conditions: {args.view} at {name} from {args.reference}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
