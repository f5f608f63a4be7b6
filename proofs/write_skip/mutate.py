#!/usr/bin/env python3
import argparse
import pathlib
import sys

QUIET = "localparam int QUIET_EDGES = 320;"
ECHO_LOAD = "    assign echo_load[k] = load;"
NEXT_LOAD = "      assign next_load[8*v+k] = load;"


# CHANGES
# Each copy names its source unit and a list of (text, replacement, count). The
# text must occur exactly count times, so an edit of the RTL stops the script
# instead of leaving a copy equal to the original.
COPIES = {
    # The skip starts after 300 quiet edges, before a whole pass is written.
    "quiet_300": ("ec_table_refresh.sv", [(QUIET, "localparam int QUIET_EDGES = 300;", 1)]),
    # The least count that is safe, and the one below it.
    "quiet_314": ("ec_table_refresh.sv", [(QUIET, "localparam int QUIET_EDGES = 314;", 1)]),
    "quiet_313": ("ec_table_refresh.sv", [(QUIET, "localparam int QUIET_EDGES = 313;", 1)]),
    # The load flags leave out the configuration write strobes, as if they only
    # reported LMS activity, so a configuration write does not clear the count.
    "load_without_write": ("ec_table_coeffs.sv", [
        (ECHO_LOAD, "    assign echo_load[k] = moving || (echo_enable && echo_coef[k] == ECHO_MIN);", 1),
        (NEXT_LOAD, "      assign next_load[8*v+k] = moving || (next_enable && next_coef[8*v+k] == NEXT_MIN);", 1),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of one partition unit.")
    parser.add_argument("rtl", type=pathlib.Path, help="folder of the RTL")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("output", type=pathlib.Path, help="folder of the copy")
    args = parser.parse_args()

    unit, changes = COPIES[args.copy]
    text = (args.rtl / unit).read_text()
    for old, new, count in changes:
        found = text.count(old)
        if found != count:
            sys.exit(f"mutate: {args.copy}: '{old.strip()}' found {found} times, {count} expected")
        text = text.replace(old, new)

    args.output.mkdir(parents=True, exist_ok=True)
    (args.output / unit).write_text(text)
    print(f"mutate: {args.copy} written to {args.output / unit}")


if __name__ == "__main__":
    main()
