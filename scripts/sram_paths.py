#!/usr/bin/env python3
# ============================================================================
# sram_paths.py : SRAM path slacks from a sign-off run
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

MACRO_PIN = re.compile(r"^(?P<macro>.+)/(?P<pin>A_[A-Z]+)(\[\d+\])?$")
ENABLES = ("A_MEN", "A_WEN", "A_REN")
# The bit masks are tied, so they have no timed path
INPUTS = ("A_ADDR", "A_DIN")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_slacks(path):
    # slack <max|min> <check> <index> <slack> <endpoint> <startpoint>
    if not path.is_file():
        fail(f"{path} is missing")
    rows = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) != 7:
            fail(f"{path}:{number} has {len(fields)} fields, not 7")
        try:
            value = float(fields[4])
        except ValueError:
            fail(f"{path}:{number} has no slack value: {fields[4]}")
        rows.append((fields[1], fields[2], value, fields[5], fields[6]))
    if not rows:
        fail(f"{path} holds no slack rows")
    return rows


def worst(table, key, value):
    if key not in table or value < table[key]:
        table[key] = value


def collect(rows, side):
    read = {}
    pins = {}
    for path_side, check, value, endpoint, startpoint in rows:
        if path_side != side:
            continue
        start = MACRO_PIN.match(startpoint)
        if start and start["pin"] == "A_DOUT":
            worst(read, start["macro"], value)
        end = MACRO_PIN.match(endpoint)
        if end and check in ("setup", "hold"):
            worst(pins, (end["macro"], end["pin"]), value)
    return read, pins


def main():
    parser = argparse.ArgumentParser(description="SRAM read, enable and input slacks of a sign-off run")
    parser.add_argument("signoff_dir", type=Path, help="build/signoff/<configuration>")
    parser.add_argument("--macros", type=int, default=7, help="SRAMs that the design holds")
    arguments = parser.parse_args()

    timing = arguments.signoff_dir / "timing" / "func"
    slow = read_slacks(timing / "slow_1p08V_125C" / "sta.tsv")
    fast = read_slacks(timing / "fast_1p32V_m40C" / "sta.tsv")
    read_setup, pin_setup = collect(slow, "max")
    read_hold, pin_hold = collect(fast, "min")

    macros = sorted(read_setup)
    if len(macros) != arguments.macros:
        fail(f"{len(macros)} SRAMs with timed read paths, not {arguments.macros}")
    missing = [f"{macro}/{pin}" for macro in macros for pin in ENABLES + INPUTS
               if (macro, pin) not in pin_setup or (macro, pin) not in pin_hold]
    missing += [macro for macro in macros if macro not in read_hold]
    if missing:
        fail("no timed path at " + ", ".join(missing))

    # Slow-corner setup and fast-corner hold, in ns
    header = ("SRAM", "read", "A_MEN", "A_WEN", "A_REN", "inputs", "read", "enables", "inputs")
    print(f"{'':36} {'setup, slow corner':^47} {'hold, fast corner':^26}")
    print("{:36} {:>8} {:>8} {:>8} {:>8} {:>8}  {:>8} {:>8} {:>8}".format(*header))
    for macro in macros:
        inputs_setup = min(pin_setup[(macro, pin)] for pin in INPUTS)
        enables_hold = min(pin_hold[(macro, pin)] for pin in ENABLES)
        inputs_hold = min(pin_hold[(macro, pin)] for pin in INPUTS)
        values = [read_setup[macro]] + [pin_setup[(macro, pin)] for pin in ENABLES] + [inputs_setup]
        values += [read_hold[macro], enables_hold, inputs_hold]
        print(f"{macro:36} " + " ".join(f"{value:8.3f}" for value in values[:5]) + "  "
              + " ".join(f"{value:8.3f}" for value in values[5:]))
    print(f"{len(macros)} SRAMs, worst read setup {min(read_setup.values()):.3f} ns, "
          f"worst enable setup {min(pin_setup[(m, p)] for m in macros for p in ENABLES):.3f} ns")


if __name__ == "__main__":
    main()
