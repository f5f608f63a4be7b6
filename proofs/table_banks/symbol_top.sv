// Symbols from the top's input register through partition 0's symbol line to its table read, for the fold bound.
module symbol_top
  import ec_pkg::*;
(
  input logic                     clk_free,
  input logic                     clk_pair,
  input logic                     rst_n,
  input logic                     pair_rst_n,
  input logic                     scan_mode,
  input logic                     scan_en,
  input logic                     accept,
  input logic                     symbol_valid,
  input logic [3:0][SYMBOL_W-1:0] symbol_in,
  input logic [1:0]               symbol_delay,
  input logic [3:0]               illegal_clear,
  input logic                     hist_clear,
  input logic                     error_valid,
  input logic [ERROR_W-1:0]       error_own,
  input logic [ERROR_W-1:0]       error_v1,
  input logic [ERROR_W-1:0]       error_v2,
  input logic [ERROR_W-1:0]       error_v3,
  input logic                     echo_lms_enable,
  input logic                     next_lms_enable,
  input logic [MU_W-1:0]          mu_echo,
  input logic [MU_W-1:0]          mu_next,
  input logic [DEAD_ZONE_W-1:0]   dead_zone,
  input logic [LOOP_DELAY_W-1:0]  loop_delay,
  input logic                     coef_req,
  input logic                     coef_write,
  input logic [COEF_INDEX_W-1:0]  coef_index,
  input logic [COEF_DATA_W-1:0]   coef_wdata,
  input logic                     memtest_start,
  input logic                     memtest_inject,
  input logic [2:0]               memtest_inject_bank,
  input logic [TABLE_ADDR_W-1:0]  memtest_inject_code,
  input logic [4:0]               memtest_inject_bit
);

  // SYMBOL INPUT REGISTER AND PARTITION
  // The two clocks and the two resets are free, so the proof holds for any
  // gating of the partition's clock and any order of the resets.
  logic [3:0][SYMBOL_W-1:0] symbol;

  ec_symbol_dist symbol_dist (
    .clk           (clk_free),
    .rst_n,
    .accept,
    .symbol_valid,
    .symbol_in,
    .symbol_delay,
    .illegal_clear,
    .symbol_out    (symbol),
    .illegal_seen  ()
  );

  ec_pair pair (
    .clk        (clk_pair),
    .rst_n      (pair_rst_n),
    .scan_mode,
    .scan_en,
    .scan_in    (2'b00),
    .scan_out   (),
    .hist_clear,
    .symbol     (symbol[0]),
    .error_valid,
    .error_own,
    .error_v1,
    .error_v2,
    .error_v3,
    .echo_lms_enable,
    .next_lms_enable,
    .mu_echo,
    .mu_next,
    .dead_zone,
    .loop_delay,
    .coef_req,
    .coef_write,
    .coef_index,
    .coef_wdata,
    .coef_rdata (),
    .est_echo   (),
    .est_next1  (),
    .est_next2  (),
    .est_next3  (),
    .pair_ready (),
    .pair_alive (),
    .memtest_start,
    .memtest_inject,
    .memtest_inject_bank,
    .memtest_inject_code,
    .memtest_inject_bit,
    .memtest_busy (),
    .memtest_done (),
    .memtest_fail ()
  );

  // START IN RESET
  logic started;

  first_step steps (.started);

  always_comb begin
    if (!started) begin
      input_register_in_reset: assume (!rst_n);
      partition_in_reset: assume (!pair.reset_n);
    end
  end

  // INDUCTION STRENGTHENING
  // Every register between the input register and the window holds a
  // five-level symbol.
  function automatic logic five_level(input logic [SYMBOL_W-1:0] symbol);
    return $signed(symbol) >= -3'sd2 && $signed(symbol) <= 3'sd2;
  endfunction

  always_comb begin
    input_register_five_level: assert (five_level(symbol_dist.symbol_s0[0]));
    delay_1_five_level: assert (five_level(symbol_dist.delay1[0]));
    delay_2_five_level: assert (five_level(symbol_dist.delay2[0]));
    delay_3_five_level: assert (five_level(symbol_dist.delay3[0]));
    window_0_five_level: assert (five_level(pair.line_q[0]));
    window_1_five_level: assert (five_level(pair.line_q[1]));
    window_2_five_level: assert (five_level(pair.line_q[2]));
    window_3_five_level: assert (five_level(pair.line_q[3]));
  end

endmodule

// The proof script reads solver_steps.v over this shell.
(* blackbox *)
module first_step (
  output logic started
);
endmodule
