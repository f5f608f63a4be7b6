#!/usr/bin/env python3
import argparse
import pathlib
import sys

# COEFFICIENT ACCESS
INDEX_RESET = "      index_q <= '0;\n"
INDEX_LOAD = "      if (coef_req) begin\n        index_q <= coef_index;\n"
INDEX_DECODE = "  // INDEX DECODE\n"

# TABLE READ
CHAIN_DECLARATION = "  logic [CHAIN-1:0][2:0][NEXT_PS_W-1:0] next_chain_q;\n"
CHAIN_CLEAR = "      next_chain_q <= '0;\n"
CHAIN_SHIFT = "      next_chain_q <= {next_chain_q[CHAIN-2:0], next_high_now};\n"
CHAIN_OUTPUT = "  assign echo_high = echo_chain_q[CHAIN-1];\n"


# CHANGES
# Each change is a list of (text, replacement, count). The text must occur
# exactly count times, so an edit of the RTL stops the script instead of
# leaving a copy equal to the original.
def index_process(enable):
    # The register leaves the reset process for one of its own, so that it
    # loads at every edge with a request, in reset or not.
    process = ("  always_ff @(posedge clk) begin\n"
               f"    if ({enable}) begin\n"
               "      index_q <= coef_index;\n"
               "    end\n"
               "  end\n\n")
    return [(INDEX_RESET, "", 1),
            (INDEX_LOAD, "      if (coef_req) begin\n", 1),
            (INDEX_DECODE, process + INDEX_DECODE, 1)]


def stage1_victim1(reset):
    # Word 0 of chain stage 1 moves to a register of its own, which the rest
    # of the chain reads in its place. Synthesis splits the chain into such
    # words, and sign-off's mutant 23 drops the reset of this one.
    if reset is None:
        head = "  always_ff @(posedge clk) begin\n    if (hist_clear) begin\n"
    else:
        head = ("  always_ff @(posedge clk or negedge reset_n) begin\n"
                f"    if (!reset_n) begin\n      next_stage1_q <= NEXT_PS_W'({reset});\n"
                "    end else if (hist_clear) begin\n")
    process = (head +
               "      next_stage1_q <= '0;\n"
               "    end else begin\n"
               "      next_stage1_q <= next_chain_q[0][0];\n"
               "    end\n"
               "  end\n\n"
               "  always_comb begin\n"
               "    next_chain_q = next_chain_reset_q;\n"
               "    next_chain_q[1][0] = next_stage1_q;\n"
               "  end\n\n")
    declaration = (CHAIN_DECLARATION +
                   "  logic [CHAIN-1:0][2:0][NEXT_PS_W-1:0] next_chain_reset_q;\n"
                   "  logic [NEXT_PS_W-1:0]                 next_stage1_q;\n")
    return [(CHAIN_DECLARATION, declaration, 1),
            (CHAIN_CLEAR, CHAIN_CLEAR.replace("next_chain_q", "next_chain_reset_q"), 2),
            (CHAIN_SHIFT, "      next_chain_reset_q <= {next_chain_q[CHAIN-2:0], next_high_now};\n", 1),
            (CHAIN_OUTPUT, process + CHAIN_OUTPUT, 1)]


# MEMORY TEST CONTROLLER
START_PROCESS = ("  always_ff @(posedge clk or negedge reset_n) begin\n"
                 "    if (!reset_n) begin\n"
                 "      start_q <= 1'b0;\n"
                 "    end else begin\n"
                 "      start_q <= start;\n"
                 "    end\n"
                 "  end\n")


def start_process(reset):
    # The start register without its reset, as sign-off builds the mutant,
    # or with another reset value.
    if reset is None:
        return [(START_PROCESS, "  always_ff @(posedge clk) begin\n    start_q <= start;\n  end\n", 1)]
    return [(START_PROCESS, START_PROCESS.replace("start_q <= 1'b0;", f"start_q <= 1'b{reset};"), 1)]


# copy: (unit, changes)
COPIES = {
    # Survivor 28 with the cell's reset dropped, as sign-off builds it.
    "index_no_reset": ("ec_coeff_access", index_process("coef_req")),
    # Survivor 28 with the reset line deleted from the RTL. Synthesis then
    # gives a flop that holds while the reset is asserted.
    "index_held_in_reset": ("ec_coeff_access", [(INDEX_RESET, "", 1)]),
    # Observable: a read request keeps the index of the request before it.
    "index_write_only": ("ec_coeff_access", index_process("coef_req && coef_write")),
    # Survivor 23, word 0 of chain stage 1 without reset, as sign-off builds it.
    "stage1_no_reset": ("ec_table_read", stage1_victim1(None)),
    # Observable: the same word reset to 8.
    "stage1_reset_8": ("ec_table_read", stage1_victim1(8)),
    # The memory test's start register without reset.
    "start_no_reset": ("ec_table_test", start_process(None)),
    # Observable: the start register reset to 1.
    "start_reset_1": ("ec_table_test", start_process(1)),
}


def main():
    parser = argparse.ArgumentParser(description="Write a changed copy of a unit.")
    parser.add_argument("source", type=pathlib.Path, help="the unit's RTL")
    parser.add_argument("copy", choices=sorted(COPIES))
    parser.add_argument("output", type=pathlib.Path)
    parser.add_argument("--module", help="module name of the copy")
    args = parser.parse_args()

    unit, changes = COPIES[args.copy]
    text = args.source.read_text()
    changes = list(changes)
    if args.module:
        changes.append((f"module {unit}\n", f"module {args.module}\n", 1))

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
