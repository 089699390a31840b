#!/usr/bin/env python3
# ============================================================================
# clear_arms.py : copies of the register file, each of which drops the event
# of the clearing cycle for one counter, and one whose clears never fire
# ============================================================================
# The register-file clear bench must fail on each copy: a counter whose
# clear takes 0 in place of that cycle's event loses an event, which the
# interface specification forbids, and a counter that a write does not clear
# keeps its count. Each copy is written to OUT/NAME/regfile.sv and its name
# printed. A change that does not match exactly as often as expected stops
# the script, so that a later edit of the register file cannot leave a copy
# equal to the original.

import argparse
import pathlib
import re
import sys

# Counter name, pattern of its clearing-cycle arm, and the arm without the
# event
ARMS = [
    ("received",      r"(clear_received\s*\?\s*)32'\(events_q\[0\]\)",  r"\g<1>32'd0"),
    ("converged",     r"(clear_converged\s*\?\s*)32'\(events_q\[1\]\)", r"\g<1>32'd0"),
    ("failed",        r"(clear_failed\s*\?\s*)32'\(events_q\[2\]\)",    r"\g<1>32'd0"),
    ("requested",     r"(clear_requested\s*\?\s*)32'\(events_q\[3\]\)", r"\g<1>32'd0"),
    ("stale",         r"(clear_stale\s*\?\s*)32'\(events_q\[4\]\)",     r"\g<1>32'd0"),
    ("iterations",    r"(iterations_q\s*<=\s*)done_q\s*\?\s*32'\(done_iterations_q\)\s*:\s*32'd0;", r"\g<1>32'd0;"),
    ("iteration_max", r"(iteration_max_q\s*<=\s*)mark_q\s*\?\s*mark_cycles_q\s*:\s*12'd0;",        r"\g<1>12'd0;"),
]

# The copy whose clears never fire: each counter's clear select tied low,
# which gives the counters of release 1.1
NO_CLEAR = ("no_clear", r"(assign\s+clear_[a-z_]+\s*=\s*)perform\s*&\s*write_q\s*&\s*\(address_q\s*==\s*ADDR_[A-Z_]+\);",
            r"\g<1>1'b0;", 7)


def main():
    parser = argparse.ArgumentParser(description="copies of the register file that each drop one counter's clearing-cycle event, and one without clears")
    parser.add_argument("regfile", help="the register file")
    parser.add_argument("out", help="folder for the copies")
    options = parser.parse_args()

    text = pathlib.Path(options.regfile).read_text()
    for name, pattern, replacement, expected in [arm + (1,) for arm in ARMS] + [NO_CLEAR]:
        copy, count = re.subn(pattern, replacement, text)
        if count != expected:
            sys.exit(f"clear_arms: the {name} change matches {count} times in {options.regfile}, not {expected}")
        folder = pathlib.Path(options.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "regfile.sv").write_text(copy)
        print(name)


if __name__ == "__main__":
    main()
