#!/usr/bin/env python3
"""Verdict of the four-state runs of tests/xprop_tb.sv."""

import re
import sys


def judge(label, path):
    try:
        log = open(path, errors="replace").read()
    except OSError:
        print("check-xprop: %s: no log %s" % (label, path))
        return False
    for line in re.findall(r"^XPROP .*$", log, re.M):
        if " is " not in line:
            print("check-xprop: %s: %s" % (label, line[len("XPROP "):]))
    if re.search(r"^XPROP PASS$", log, re.M):
        return True
    failure = re.search(r"XPROP FAIL: (.*)$", log, re.M)
    if failure:
        print("check-xprop: %s: %s" % (label, failure.group(1)))
    else:
        print("check-xprop: %s: the run ended without a verdict, see %s" % (label, path))
        for line in log.splitlines()[-5:]:
            print("    %s" % line)
    return False


def main():
    results = []
    for argument in sys.argv[1:]:
        label, path = argument.split("=", 1)
        passed = judge(label, path)
        print("check-xprop: %s %s" % (label, "passed" if passed else "failed"))
        results.append(passed)
    verdict = bool(results) and all(results)
    print("check-xprop: %s" % ("PASS" if verdict else "FAIL"))
    return 0 if verdict else 1


if __name__ == "__main__":
    sys.exit(main())
