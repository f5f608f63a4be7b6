// Refresh unit against a changed copy of itself, every output compared in every cycle from reset.
module refresh_digit_miter
  import ec_pkg::*;
(
  input logic                         clk,
  input logic                         reset_n,
  input logic [7:0][ECHO_COEF_W-1:0]  echo_coef,
  input logic [23:0][NEXT_COEF_W-1:0] next_coef,
  input logic                         coef_load,
  input logic                         hold             // memory test, free
);

  logic                    original_valid, mutant_valid;
  logic [TABLE_ADDR_W-1:0] original_addr, mutant_addr;
  logic [TABLE_DATA_W-1:0] original_echo, mutant_echo;
  logic [3*NEXT_PS_W-1:0]  original_next_low, mutant_next_low;
  logic [3*NEXT_PS_W-1:0]  original_next_high, mutant_next_high;
  logic                    original_first_pass, mutant_first_pass;
  logic                    original_skip, mutant_skip;

  ec_table_refresh original (
    .clk,
    .reset_n,
    .echo_coef,
    .next_coef,
    .coef_load,
    .hold,
    .write_valid(original_valid),
    .write_skip(original_skip),
    .write_addr(original_addr),
    .write_echo(original_echo),
    .write_next_low(original_next_low),
    .write_next_high(original_next_high),
    .first_pass(original_first_pass)
  );

  ec_table_refresh_mutant mutant (
    .clk,
    .reset_n,
    .echo_coef,
    .next_coef,
    .coef_load,
    .hold,
    .write_valid(mutant_valid),
    .write_skip(mutant_skip),
    .write_addr(mutant_addr),
    .write_echo(mutant_echo),
    .write_next_low(mutant_next_low),
    .write_next_high(mutant_next_high),
    .first_pass(mutant_first_pass)
  );

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!reset_n);
    end
  end

  // OUTPUTS
  always_comb begin
    write_valid_equal: assert (mutant_valid == original_valid);
    write_skip_equal: assert (mutant_skip == original_skip);
    write_addr_equal: assert (mutant_addr == original_addr);
    write_echo_equal: assert (mutant_echo == original_echo);
    write_next_low_equal: assert (mutant_next_low == original_next_low);
    write_next_high_equal: assert (mutant_next_high == original_next_high);
    first_pass_equal: assert (mutant_first_pass == original_first_pass);
  end

endmodule
