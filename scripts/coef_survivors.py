#!/usr/bin/env python3
"""Write the coefficient units as each surviving mutant of sign-off's mutation test changes them.

Release 2.0's mutation test, on a testbench that could not gain a test then, left survivors in the
coefficient units' enable and saturation logic. Each is written here as a copy
of rtl/ec_table_coeffs.sv or rtl/ec_tail.sv changed in the one word that the mutant names, with what
the project expects of it: that the unit test of most negative words fails on it (min), that the
rail test fails on it (rails), or that the proof against release 1.2's units proves it equal (proved).

    coef_survivors.py --write DIR [--bad]

writes DIR/NAME/ with the changed copy and the unchanged rest of the units, and DIR/list.tsv with a
row a mutant: name, expectation, the mutant as sign-off names it. --bad writes the bad cases of the
check instead: the unchanged RTL expected to fail the unit test, and a mutant that changes a word
expected to be proved equal.
"""
import argparse
import shutil
import sys
from pathlib import Path

UNITS = ["ec_pkg.sv", "ec_clock_gate.sv", "ec_coef_word.sv", "ec_table_coeffs.sv", "ec_tail.sv"]
MODELS = ["tests/models/clock_gates.v"]


def replace_once(text, old, new, where):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"coef_survivors: {where}: '{old}' found {count} times, not once")
    return text.replace(old, new)


def in_word(text, line_old, cond, mutated_expr, where):
    """Replace the expression line_old of a generate loop by (cond) ? mutated : original."""
    return replace_once(text, line_old, f"(({cond}) ? ({mutated_expr}) : ({line_old}))", where)


def function_in_word(text, function, change_old, change_new, call, cond, where):
    """Copy a function as NAME_mutant with one change, and call the copy in the word that cond selects."""
    head = text.find(f" {function}(")
    if head < 0:
        raise SystemExit(f"coef_survivors: {where}: no function {function}")
    start = text.rfind("  function automatic", 0, head)
    end = text.index("endfunction", head) + len("endfunction")
    copy = text[start:end].replace(f" {function}(", f" {function}_mutant(", 1)
    copy = replace_once(copy, change_old, change_new, where)
    text = text[:end] + "\n\n" + copy + text[end:]
    # The call runs to its closing parenthesis, over several lines if need be.
    first = text.find(call)
    if first < 0 or text.count(call) != 1:
        raise SystemExit(f"coef_survivors: {where}: call '{call}' not found once")
    depth = 0
    for index in range(first + len(function), len(text)):
        depth += {"(": 1, ")": -1}.get(text[index], 0)
        if depth == 0:
            break
    whole = text[first:index + 1]
    mutant_call = whole.replace(f"{function}(", f"{function}_mutant(", 1)
    return text[:first] + f"(({cond}) ? {mutant_call} : {whole})" + text[index + 1:]


TABLE_COEFFS = "ec_table_coeffs.sv"
TAIL = "ec_tail.sv"
NEXT_MIN_TERM = "next_coef[8*v+k] == NEXT_MIN"
TAIL_MIN_TERM = "coef[k] == COEF_MIN"
NEXT_MOVING = "next_active[v] && (history[k][1:0] != 2'b00)"
TAIL_MOVING = "history[k][1:0] != 2'b00"
NEXT_STEP_CALL = "step_of(history[k][1:0], next_active[v], next_one, next_two)"
TAIL_UPDATE_CALL = "echo_update(coef[k],"


def mutants():
    """name, file, change (a function of the text), expectation, sign-off's description."""
    return [
        ("pair_all_5", TABLE_COEFFS,
         lambda t: function_in_word(t, "step_of", "if (nonzero && magnitude[1] && !magnitude[0])",
                                    "if (!magnitude[0])", NEXT_STEP_CALL, "v == 0 && k == 1", "pair_all_5"),
         "min", "ec_table_coeffs.sv:53: 'nonzero && magnitude[1]' stuck at 1, in u_table_coeffs.g_next[0].g_tap[1]"),
        ("pair_all_14", TAIL,
         lambda t: function_in_word(t, "echo_update", "if (sum > COEF_MAX) begin",
                                    "if (sum > (COEF_MAX ^ 64)) begin", TAIL_UPDATE_CALL, "k == 12", "pair_all_14"),
         "rails", "ec_tail.sv:55: bit 6 of COEF_MAX inverted in 'sum > COEF_MAX', in u_tail.g_tap[12]"),
        ("pair_all_16", TAIL,
         lambda t: function_in_word(t, "echo_update", "end else if (sum < -COEF_MAX) begin",
                                    "end else if (signed'({sum[ECHO_COEF_W:14], 1'b0, sum[12:0]}) < -COEF_MAX) begin",
                                    TAIL_UPDATE_CALL, "k == 5", "pair_all_16"),
         "rails", "ec_tail.sv:57: bit 13 of the sum stuck at 0 in 'sum < -COEF_MAX', in u_tail.g_tap[5]"),
        ("pair_control_103", TABLE_COEFFS,
         lambda t: in_word(t, NEXT_MIN_TERM, "v == 0 && k == 4", "1'b0", "pair_control_103"),
         "min", "ec_table_coeffs.sv:146: 'next_coef[8*v+k] == NEXT_MIN' stuck at 0, in g_next[0].g_tap[4]"),
        ("pair_control_106", TAIL,
         lambda t: in_word(t, f"lms_enable && {TAIL_MIN_TERM}", "k == 3", f"!(lms_enable && {TAIL_MIN_TERM})",
                           "pair_control_106"),
         "min", "ec_tail.sv:84: 'lms_enable && coef[k] == COEF_MIN' inverted, in u_tail.g_tap[3]"),
        ("pair_control_107", TAIL,
         lambda t: in_word(t, TAIL_MIN_TERM, "k == 29", "1'b1", "pair_control_107"),
         "proved", "ec_tail.sv:84: 'coef[k] == COEF_MIN' stuck at 1, in u_tail.g_tap[29]"),
        ("top_all_1", TABLE_COEFFS,
         lambda t: in_word(t, f"next_enable && {NEXT_MIN_TERM}", "v == 1 && k == 4", "1'b1", "top_all_1"),
         "min", "ec_table_coeffs.sv:146: 'next_enable && next_coef[8*v+k] == NEXT_MIN' stuck at 1, in g_next[1].g_tap[4]"),
        ("top_all_22", TAIL,
         lambda t: in_word(t, TAIL_MOVING, "k == 12", "1'b1", "top_all_22"),
         "proved", "ec_tail.sv:83: a history bit stuck at 1 in 'history[k][1:0] != 2'b00', in u_tail.g_tap[12]"),
        ("top_all_24", TAIL,
         lambda t: in_word(t, TAIL_MIN_TERM, "k == 5", "coef[k] == (COEF_MIN ^ 20'h20)", "top_all_24"),
         "min", "ec_tail.sv:84: bit 5 of COEF_MIN inverted in 'coef[k] == COEF_MIN', in u_tail.g_tap[5]"),
        ("top_control_91", TABLE_COEFFS,
         lambda t: in_word(t, NEXT_MOVING, "v == 0 && k == 2", "1'b1", "top_control_91"),
         "min", "ec_table_coeffs.sv:145: moving stuck at 1, in g_next[0].g_tap[2]"),
        ("top_control_95", TAIL,
         lambda t: replace_once(t, "assign load = write_strobe[k] || moving",
                                "assign load = write_strobe[k] || ((k == 10) ? 1'b1 : moving)", "top_control_95"),
         "min", "ec_tail.sv:84: moving stuck at 1 in 'write_strobe[k] || moving', in u_tail.g_tap[10]"),
        ("top_control_97", TABLE_COEFFS,
         lambda t: in_word(t, NEXT_MIN_TERM, "v == 1 && k == 5", "1'b0", "top_control_97"),
         "min", "ec_table_coeffs.sv:146: 'next_coef[8*v+k] == NEXT_MIN' stuck at 0, in g_next[1].g_tap[5]"),
        ("top_control_105", TAIL,
         lambda t: in_word(t, f"lms_enable && {TAIL_MIN_TERM}", "k == 32", "1'b1", "top_control_105"),
         "min", "ec_tail.sv:84: 'lms_enable && coef[k] == COEF_MIN' stuck at 1, in u_tail.g_tap[32]"),
        ("top_control_109", TABLE_COEFFS,
         lambda t: replace_once(t, "assign load = next_write[8*v+k] || moving",
                                "assign load = ((v == 0 && k == 3) ? 1'b1 : next_write[8*v+k]) || moving",
                                "top_control_109"),
         "min", "ec_table_coeffs.sv:146: next_write[3] stuck at 1 in 'next_write[8*v+k] || moving', in g_next[0].g_tap[3]"),
    ]


def bad_cases():
    return [
        ("bad_unchanged", TABLE_COEFFS, lambda t: t, "min", "the RTL unchanged: the unit test passes on it"),
        ("bad_not_equal", TABLE_COEFFS,
         lambda t: in_word(t, NEXT_MOVING, "v == 0 && k == 2", "1'b1", "bad_not_equal"),
         "proved", "top_control_91's change, which moves a word from the most negative value"),
    ]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--write", required=True, type=Path)
    parser.add_argument("--bad", action="store_true")
    args = parser.parse_args()
    root = Path(__file__).resolve().parent.parent
    if args.write.exists():
        shutil.rmtree(args.write)
    args.write.mkdir(parents=True)
    rows = []
    for name, unit, change, expectation, text in (bad_cases() if args.bad else mutants()):
        folder = args.write / name
        folder.mkdir()
        for source in UNITS:
            shutil.copy(root / "rtl" / source, folder / source)
        for model in MODELS:
            shutil.copy(root / model, folder / Path(model).name)
        original = (root / "rtl" / unit).read_text()
        changed = change(original)
        if not args.bad and changed == original:
            raise SystemExit(f"coef_survivors: {name} leaves {unit} unchanged")
        (folder / unit).write_text(changed)
        rows.append(f"{name}\t{expectation}\t{text}")
    (args.write / "list.tsv").write_text("\n".join(rows) + "\n")
    print(f"coef_survivors: {len(rows)} copies in {args.write}")


if __name__ == "__main__":
    sys.exit(main())
