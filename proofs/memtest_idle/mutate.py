#!/usr/bin/env python3
import argparse
import pathlib
import sys

PORT_B_READ = "  assign port_b_read = !march || test_read;\n"
PORT_B_ADDR = "  assign port_b_addr = march ? test_addr : read_addr;\n"
RECORD_RESET = """    if (!reset_n) begin
      record_valid_q <= 1'b0;
"""


# CHANGES
# Each copy names its source unit and a list of (text, replacement, count). The
# text must occur exactly count times, so an edit of the RTL stops the script
# instead of leaving a copy equal to the original.
COPIES = {
    # Port B of both banks stays on the test side, so the refresh's reads
    # never reach the banks while the test is idle.
    "port_b_test": ("ec_table_ram.sv", [
        (PORT_B_READ, "  assign port_b_read = test_read;\n", 1),
        (PORT_B_ADDR, "  assign port_b_addr = test_addr;\n", 1),
    ]),
    # The first-fail record powers up valid, so index 121 reads 16 before any
    # test has run.
    "record_valid_set": ("ec_table_test.sv", [
        (RECORD_RESET, RECORD_RESET.replace("record_valid_q <= 1'b0;", "record_valid_q <= 1'b1;"), 1),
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
