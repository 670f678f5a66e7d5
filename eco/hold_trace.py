#!/usr/bin/env python3
"""Write the traced copy of the ECO script (see eco/hold_trace.tcl).

usage: hold_trace.py ECO_SCRIPT OUT_SCRIPT

The copy sources eco/hold_trace.tcl, runs hold_trace_before just before the
first hold repair and hold_trace_after with the repair's margin just after
it, and then ends, so it writes no database. It reads the flow's scripts
from the ECO script's own folder. It stops if the script does not hold
exactly one first hold repair, or no margin in repair_hold, since the trace
would then show another step.
"""

import pathlib
import re
import sys

FIRST_REPAIR = "set_case_analysis 0 $test_controls\nrepair_hold\nreport_slack repaired\n"


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    script = pathlib.Path(sys.argv[1]).resolve()
    text = script.read_text()
    found = text.count(FIRST_REPAIR)
    if found != 1:
        sys.exit(f"hold_trace: {found} first hold repairs in {script}, where one must stand")
    margin = re.search(r"repair_timing -hold -hold_margin (\S+)", text)
    if margin is None:
        sys.exit(f"hold_trace: no hold margin in {script}")
    here = script.parent
    text = text.replace("[file dirname [info script]]", "{%s}" % here)
    traced = ("source {%s}\n" % (here / "hold_trace.tcl")
              + "set_case_analysis 0 $test_controls\n"
              + "hold_trace_before\n"
              + "repair_hold\n"
              + "report_slack repaired\n"
              + "hold_trace_after %s\n" % margin.group(1)
              + "exit\n")
    text = text.replace(FIRST_REPAIR, traced)
    out = pathlib.Path(sys.argv[2])
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("# Written by eco/hold_trace.py from %s; do not edit.\n" % script.name + text)


if __name__ == "__main__":
    main()
