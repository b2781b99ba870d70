#!/usr/bin/env python3
# Macro clock-pin toggle rates against the enables' duty

import argparse
import re
import sys

BANKS = [(chain, bank) for chain in "ab" for bank in range(4)]
ENTRY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def main():
    parser = argparse.ArgumentParser(description="From the sign-off's workload activity, give each macro's clock-pin "
                                     "toggle rate as a share of the core clock's edges against its enable's duty, "
                                     "and require the two to agree.")
    parser.add_argument("--activity", required=True, help="the sign-off power check's activity file")
    parser.add_argument("--tolerance", type=float, default=0.5,
                        help="largest difference between the clocked share and the enable's duty, in points")
    arguments = parser.parse_args()

    activity = {}
    with open(arguments.activity) as file:
        for line in file:
            match = ENTRY.match(line.strip())
            if match:
                activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if "core_clk" not in activity:
        sys.exit(f"macro-toggle: FAIL, {arguments.activity} has no activity of core_clk")
    clock_rate = activity["core_clk"][0]

    failed = 0
    for chain, bank in BANKS:
        prefix = f"u_accumulator_{chain}.g_bank[{bank}].u_sram"
        names = {"clk": f"{prefix}.u_macro.clk", "ce_in": f"{prefix}.u_macro.ce_in",
                 "enable": f"{prefix}.u_clock_gate.u_icg.ENA"}
        missing = [name for name in names.values() if name not in activity]
        if missing:
            print(f"macro-toggle: FAIL, {missing[0]} has no activity: the bank has no gate of its own")
            failed += 1
            continue
        clocked = 100.0 * activity[names["clk"]][0] / clock_rate
        duty = 100.0 * activity[names["enable"]][1]
        ce_duty = 100.0 * activity[names["ce_in"]][1]
        verdict = "ok" if abs(clocked - duty) <= arguments.tolerance and abs(ce_duty - duty) <= arguments.tolerance \
            else "FAIL"
        print(f"macro-toggle: {chain}{bank} clock pin {activity[names['clk']][0]:.4g} edges/s, clocked in "
              f"{clocked:.2f}% of core clock cycles; gate enable high {duty:.2f}%, ce_in high {ce_duty:.2f}%: {verdict}")
        failed += verdict != "ok"
    if failed:
        sys.exit(f"macro-toggle: FAIL, {failed} of {len(BANKS)} banks")
    print(f"macro-toggle: PASS, every macro clocked within {arguments.tolerance} points of its enable's duty")


if __name__ == "__main__":
    main()
