// Release 1.2's coefficient units against the gated ones, every register compared in every cycle from reset.
module coef_miter
  import ec_pkg::*;
(
  input logic                                  clk,
  input logic                                  reset_n,
  input logic                                  hist_clear,
  input logic [ECHO_TAPS-1:0][SYMBOL_W-1:0]    symbols,
  input logic [ECHO_TAPS-1:0][SYMBOL_W-1:0]    history,
  input logic                                  echo_enable,
  input logic                                  next_enable,
  input logic [3:0]                            error_nonzero,
  input logic [3:0]                            error_negative,
  input logic [MU_W-1:0]                       mu_echo,
  input logic [MU_W-1:0]                       mu_next,
  input logic [ECHO_TAPS-1:0]                  echo_write,
  input logic [23:0]                           next_write,
  input logic [ECHO_COEF_W-1:0]                write_data
);

  // FUNCTIONAL MODE
  // A gate held open by the scan enable loads words that release 1.2 holds, so the
  // enable is tied low as in every functional mode.
  logic scan_en;

  assign scan_en = 1'b0;

  // RELEASE 1.2
  logic [7:0][ECHO_COEF_W-1:0]           original_echo, gated_echo;
  logic [23:0][NEXT_COEF_W-1:0]          original_next, gated_next;
  logic [TAIL_TAPS-1:0][ECHO_COEF_W-1:0] original_tail, gated_tail;
  logic [TAIL_SUM_W-1:0]                 original_sum, gated_sum;

  ec_table_coeffs_rel12 original_table (
    .clk,
    .reset_n,
    .history        (history[7:0]),
    .echo_enable,
    .next_enable,
    .error_nonzero,
    .error_negative,
    .mu_echo,
    .mu_next,
    .echo_write     (echo_write[7:0]),
    .next_write,
    .write_data,
    .echo_coef      (original_echo),
    .next_coef      (original_next)
  );

  ec_tail_rel12 original_tail_unit (
    .clk,
    .reset_n,
    .hist_clear,
    .symbols        (symbols[ECHO_TAPS-1:8]),
    .history        (history[ECHO_TAPS-1:8]),
    .lms_enable     (echo_enable),
    .error_nonzero  (error_nonzero[0]),
    .error_negative (error_negative[0]),
    .mu             (mu_echo),
    .write_strobe   (echo_write[ECHO_TAPS-1:8]),
    .write_data,
    .coef           (original_tail),
    .tail_sum       (original_sum)
  );

  // RELEASE 2.0
  ec_table_coeffs gated_table (
    .clk,
    .reset_n,
    .scan_en,
    .history        (history[7:0]),
    .echo_enable,
    .next_enable,
    .error_nonzero,
    .error_negative,
    .mu_echo,
    .mu_next,
    .echo_write     (echo_write[7:0]),
    .next_write,
    .write_data,
    .echo_coef      (gated_echo),
    .next_coef      (gated_next)
  );

  ec_tail gated_tail_unit (
    .clk,
    .reset_n,
    .scan_en,
    .hist_clear,
    .symbols        (symbols[ECHO_TAPS-1:8]),
    .history        (history[ECHO_TAPS-1:8]),
    .lms_enable     (echo_enable),
    .error_nonzero  (error_nonzero[0]),
    .error_negative (error_negative[0]),
    .mu             (mu_echo),
    .write_strobe   (echo_write[ECHO_TAPS-1:8]),
    .write_data,
    .coef           (gated_tail),
    .tail_sum       (gated_sum)
  );

  // REGISTERS
  // The coefficient and sum outputs are the units' registers. The tail's group sums
  // are compared through the unit hierarchy.
  always_comb begin
    echo_equal: assert (gated_echo == original_echo);
    next_equal: assert (gated_next == original_next);
    tail_equal: assert (gated_tail == original_tail);
    tail_sum_equal: assert (gated_sum == original_sum);
    group_equal: assert (gated_tail_unit.group_q == original_tail_unit.group_q);
  end

endmodule
