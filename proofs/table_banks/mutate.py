#!/usr/bin/env python3
import argparse
import pathlib
import sys

HIGH_WRITE = "  assign high_write = macro_write && write_addr[8];\n"
FOLD_SIGN = "        fold_negative = !window[k][SYMBOL_W-1];\n"
SYMBOL_TAKE = "        if (take[pair] && !illegal[pair]) begin\n"
BANK_RESET = "      read_bank_q <= 1'b0;\n"
BANK_LOAD = "      read_bank_q <= high_read;\n"
CAPTURE_RESET = "  always_ff @(posedge clk or negedge reset_n) begin\n    if (!reset_n) begin\n      capture_q <= '0;\n"


# CHANGES
# Each copy names its source unit and a list of (text, replacement, count). The
# text must occur exactly count times, so an edit of the RTL stops the script
# instead of leaving a copy equal to the original.
COPIES = {
    # The 64-word bank's write enable decodes code bit 7 instead of bit 8.
    "bank_bit_7": ("ec_table_ram.sv", [
        (HIGH_WRITE, "  assign high_write = macro_write && write_addr[7];\n", 1),
    ]),
    # The bank bit leaves the reset, so it follows every read, in reset or not.
    "bank_bit_unreset": ("ec_table_ram.sv", [
        (BANK_RESET, "", 1),
        (BANK_LOAD, "", 1),
        (CAPTURE_RESET, "  always_ff @(posedge clk) begin\n    read_bank_q <= high_read;\n  end\n\n" + CAPTURE_RESET, 1),
    ]),
    # The fold mirrors the windows whose first nonzero symbol is negative.
    "fold_positive": ("ec_table_read.sv", [
        (FOLD_SIGN, "        fold_negative = window[k][SYMBOL_W-1];\n", 1),
    ]),
    # The symbol input register takes illegal codes as they come.
    "illegal_kept": ("ec_symbol_dist.sv", [
        (SYMBOL_TAKE, "        if (take[pair]) begin\n", 1),
    ]),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of one RTL unit.")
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
