#!/usr/bin/env python3
import argparse
import pathlib
import sys

HIGH_WRITE = "  assign high_write = port_a_write && port_a_addr[8];\n"
FOLD_SIGN = "        fold_negative = !window[k][SYMBOL_W-1];\n"
SYMBOL_TAKE = "        if (take[pair] && !illegal[pair]) begin\n"
BANK_ALONE = "  always_ff @(posedge clk) begin\n    read_bank_q <= high_read;\n  end\n\n"
CAPTURE_RESET = "      capture_q <= '0;\n"
CAPTURE_LOAD = "      capture_q <= read_bank_q ?"
LAST_CODE = "localparam logic [TABLE_ADDR_W-1:0] LAST_CODE = TABLE_ADDR_W'(TEST_WORDS - 1);"


# CHANGES
# Each copy names its source unit and a list of (text, replacement, count). The
# text must occur exactly count times, so an edit of the RTL stops the script
# instead of leaving a copy equal to the original.
COPIES = {
    # The 64-word bank's write enable decodes code bit 7 instead of bit 8.
    "bank_bit_7": ("ec_table_ram.sv", [
        (HIGH_WRITE, "  assign high_write = port_a_write && port_a_addr[7];\n", 1),
    ]),
    # The bank bit is reset with the capture register, so a read launched in
    # reset is taken from the 256-word bank.
    "bank_bit_reset": ("ec_table_ram.sv", [
        (BANK_ALONE, "", 1),
        (CAPTURE_RESET, "      read_bank_q <= 1'b0;\n" + CAPTURE_RESET, 1),
        (CAPTURE_LOAD, "      read_bank_q <= high_read;\n" + CAPTURE_LOAD, 1),
    ]),
    # The memory test runs its ascending elements up to code 320, one past
    # the 64-word bank, where code 320 lands on the word of code 256.
    "test_last_320": ("ec_table_test.sv", [
        (LAST_CODE, "localparam logic [TABLE_ADDR_W-1:0] LAST_CODE = TABLE_ADDR_W'(TEST_WORDS);", 1),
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
