#!/usr/bin/env python3
# ============================================================================
# clear_arms.py : copies of the patched register file, each of which drops
# the event of the clearing cycle for one counter
# ============================================================================
# The register-file clear bench must fail on each copy: a counter whose
# clear takes 0 in place of that cycle's event loses an event, which the
# interface specification forbids. Each copy is written to OUT/NAME/regfile.sv
# and its name printed. A change that does not match exactly once stops the
# script, so that a later edit of the register file cannot leave a copy equal
# to the original.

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


def main():
    parser = argparse.ArgumentParser(description="copies of the patched register file that each drop one counter's clearing-cycle event")
    parser.add_argument("regfile", help="the patched register file")
    parser.add_argument("out", help="folder for the copies")
    options = parser.parse_args()

    text = pathlib.Path(options.regfile).read_text()
    for name, pattern, replacement in ARMS:
        copy, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"clear_arms: the {name} arm matches {count} times in {options.regfile}, not once")
        folder = pathlib.Path(options.out) / name
        folder.mkdir(parents=True, exist_ok=True)
        (folder / "regfile.sv").write_text(copy)
        print(name)


if __name__ == "__main__":
    main()
