#!/usr/bin/env python3
"""Verdict of a check's log, whose last line is the exit status of the run."""

import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log")
    parser.add_argument("--expect-fail", action="store_true",
                        help="the input was damaged: the check must have run and failed")
    arguments = parser.parse_args()

    try:
        with open(arguments.log) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        print(f"FAIL  no log: {error}")
        return 1
    status = None
    if lines and re.fullmatch(r"exit \d+", lines[-1]):
        status = int(lines.pop().split()[1])
    for line in lines:
        if re.match(r"(FIGURE |PASS|FAIL|pass |unknown: |chain \d|  lockup|caught |MISSED )", line):
            print(line)
    figures = [line for line in lines if line.startswith("FIGURE ")]
    verdicts = [line for line in lines if re.match(r"(PASS|FAIL)\b", line)]
    passed = status == 0 and bool(verdicts) and verdicts[-1].startswith("PASS") \
        and not any(line.startswith("FAIL") for line in verdicts)

    if arguments.expect_fail:
        # A damaged input counts as caught only when the check ran to its own verdict, so a
        # run that could not start is never taken for a catch.
        caught = status not in (None, 0) and bool(figures) and bool(verdicts) and verdicts[-1].startswith("FAIL")
        print(f"{'caught' if caught else 'MISSED'}  {arguments.log}")
        return 0 if caught else 1
    if not passed:
        print(f"FAIL  {arguments.log}: exit {status}, last verdict {verdicts[-1] if verdicts else 'none'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
