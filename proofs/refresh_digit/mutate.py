#!/usr/bin/env python3
import argparse
import pathlib
import sys

MUX = "digit_next[k] = (digit_q[k] == 3'd4) ? 3'd0 : digit_q[k] + 3'd1;"
LAST = "localparam int LAST_ADDR = TABLE_WORDS - 1;"
DECLARATION = "logic [3:0][2:0]         digit_q;"
RESET = "      digit_q <= '0;"
UPDATE = "      digit_q <= digit_next;"
HOLD = """    end else if (hold || last_addr) begin
      addr_q <= '0;
      digit_q <= '0;
"""


# CHANGES
# Each change is a list of (text, replacement, count). The text must occur
# exactly count times, so an edit of the RTL stops the script instead of
# leaving a copy equal to the original.
def constant(digit):
    # Bit 1 of the value loaded when the digit wraps is inverted, so 4 is followed by 2.
    changed = MUX.replace("? 3'd0 :", f"? ((k == {digit}) ? 3'd2 : 3'd0) :")
    return [(MUX, changed, 1)]


def stuck(digit, bit):
    # The flop keeps its value and every reader sees the bit at 0.
    mask = (1 << (3 * digit + bit)) ^ 0xfff
    declaration = (DECLARATION + "\n  logic [3:0][2:0]         digit_reg;\n"
                   f"  assign digit_q = digit_reg & 12'h{mask:03x};")
    return [(DECLARATION, declaration, 1),
            (RESET, RESET.replace("digit_q", "digit_reg"), 2),
            (UPDATE, UPDATE.replace("digit_q", "digit_reg"), 1)]


def last_address(value):
    return [(LAST, f"localparam int LAST_ADDR = {value};", 1)]


def hold_keeps_digits():
    # The memory test's hold clears the address and leaves the digits running.
    changed = ("    end else if (hold && !last_addr) begin\n      addr_q <= '0;\n"
               "    end else if (last_addr) begin\n      addr_q <= '0;\n      digit_q <= '0;\n")
    return [(HOLD, changed, 1)]


COPIES = {
    "constant_digit3": constant(3),
    "stuck_digit3": stuck(3, 2),
    "constant_digit2": constant(2),
    "stuck_digit2": stuck(2, 2),
    "last_437": last_address(437),
    "hold_keeps_digits": hold_keeps_digits(),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of the refresh unit.")
    parser.add_argument("source", type=pathlib.Path, help="rtl/ec_table_refresh.sv")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", help="module name of the copy")
    args = parser.parse_args()

    text = args.source.read_text()
    changes = list(COPIES[args.copy])
    if args.module:
        changes.append(("module ec_table_refresh\n", f"module {args.module}\n", 1))

    for old, new, count in changes:
        found = text.count(old)
        if found != count:
            sys.exit(f"mutate: {args.copy}: '{old.strip()}' found {found} times, {count} expected")
        text = text.replace(old, new)

    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(text)
    print(f"mutate: {args.copy} written to {args.output}")


if __name__ == "__main__":
    main()
