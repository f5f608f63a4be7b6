#!/usr/bin/env python3
import argparse
import pathlib
import sys

RESET = "      index_q <= '0;\n"
LOAD = "      if (coef_req) begin\n        index_q <= coef_index;\n"
DECODE = "  // INDEX DECODE\n"


# CHANGES
# Each change is a list of (text, replacement, count). The text must occur
# exactly count times, so an edit of the RTL stops the script instead of
# leaving a copy equal to the original.
def own_process(enable):
    # The register leaves the reset process for one of its own, so that it
    # loads at every edge with a request, in reset or not. This is the flop
    # that sign-off's mutant leaves when it drops the reset of the cell.
    process = ("  always_ff @(posedge clk) begin\n"
               f"    if ({enable}) begin\n"
               "      index_q <= coef_index;\n"
               "    end\n"
               "  end\n\n")
    return [(RESET, "", 1),
            (LOAD, "      if (coef_req) begin\n", 1),
            (DECODE, process + DECODE, 1)]


COPIES = {
    # Survivor 28, as sign-off builds it.
    "index_no_reset": own_process("coef_req"),
    # Survivor 28 with the reset line deleted from the RTL. Synthesis then
    # gives a flop that holds while the reset is asserted.
    "index_held_in_reset": [(RESET, "", 1)],
    # Observable: a read request keeps the index of the request before it.
    "index_write_only": own_process("coef_req && coef_write"),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of the coefficient access unit.")
    parser.add_argument("source", type=pathlib.Path, help="rtl/ec_coeff_access.sv")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", help="module name of the copy")
    args = parser.parse_args()

    text = args.source.read_text()
    changes = list(COPIES[args.copy])
    if args.module:
        changes.append(("module ec_coeff_access\n", f"module {args.module}\n", 1))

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
