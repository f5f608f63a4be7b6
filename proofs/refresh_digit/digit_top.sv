// Refresh unit alone with its digit bounds bound in, from reset.
module refresh_digit_top
  import ec_pkg::*;
(
  input logic                         clk,
  input logic                         reset_n,
  input logic [7:0][ECHO_COEF_W-1:0]  echo_coef,
  input logic [23:0][NEXT_COEF_W-1:0] next_coef,
  input logic                         coef_load,
  input logic                         hold
);

  // The memory test reaches the unit only through hold, which is free here,
  // so a test may start at any edge and hold the unit for any length.
  ec_table_refresh refresh (
    .clk,
    .reset_n,
    .echo_coef,
    .next_coef,
    .coef_load,
    .hold,
    .write_valid(),
    .write_skip(),
    .write_addr(),
    .write_echo(),
    .write_next_low(),
    .write_next_high(),
    .first_pass()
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

endmodule
