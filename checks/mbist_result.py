#!/usr/bin/env python3
"""Memory BIST result of the testbench's mbist run on netlists, macro by macro."""

import argparse
import re
import sys

MACROS = 31
CYCLE_LIMIT = 40000


def macro_name(number):
    if number < 28:
        bank, index = divmod(number, 7)
        kind = ["data SRAM 0", "data SRAM 1", "tag SRAM way 0", "tag SRAM way 1", "tag SRAM way 2",
                "tag SRAM way 3", "byte enable SRAM"][index]
        return f"u_bank{bank} {kind}"
    return ["barrier log", "staging SRAM even", "staging SRAM odd"][number - 28]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    arguments = parser.parse_args()

    try:
        with open(arguments.log, errors="replace") as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  no log: {error}")
        return 1

    # The first report of each macro is the clean run; later runs of the test print other lines.
    results = {}
    for line in lines:
        match = re.fullmatch(r"mbist: macro (\d+) (pass|FAIL|not done)", line.strip())
        if match and int(match[1]) not in results:
            results[int(match[1])] = match[2]
    cycles = [int(match[1]) for line in lines for match in [re.fullmatch(r"FIGURE mbist_cycles (\d+)", line.strip())] if match]
    bench = [line.strip() for line in lines if re.match(r"\s*BENCH (PASS|FAIL)", line)]
    errors = [line.strip() for line in lines if "%Error" in line or "Assertion failed" in line]

    problems = []
    for number in range(MACROS):
        state = results.get(number)
        if state == "pass":
            print(f"pass  macro {number:2d} {macro_name(number)}")
        else:
            print(f"FAIL  macro {number:2d} {macro_name(number)}: {state or 'no result'}")
            problems.append(f"macro {number} {state or 'no result'}")
    if cycles:
        print(f"FIGURE mbist_cycles {cycles[0]}")
        if cycles[0] > CYCLE_LIMIT:
            problems.append(f"{cycles[0]} cycles, limit {CYCLE_LIMIT}")
    else:
        problems.append("no mbist_cycles figure")
    if not bench or bench[-1] != "BENCH PASS" or any(line.startswith("BENCH FAIL") for line in bench):
        problems.append(f"bench verdict {bench[-1] if bench else 'missing'}")
    problems.extend(errors[:3])

    if problems:
        print("FAIL  " + "; ".join(problems))
        return 1
    print(f"PASS  {MACROS} macros passed March C- in {cycles[0]} core cycles (limit {CYCLE_LIMIT})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
