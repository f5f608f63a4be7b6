// Error register with dead zone and sign, loop delay and LMS symbol history.
module ec_lms_error
  import ec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  hist_clear,
  input  logic                                  error_valid,
  input  logic [3:0][ERROR_W-1:0]               error,            // own, victims 1 .. 3
  input  logic [DEAD_ZONE_W-1:0]                dead_zone,
  input  logic [LOOP_DELAY_W-1:0]               loop_delay,
  input  logic [31:0][SYMBOL_W-1:0]             symbols,          // y_0 .. y_31
  output logic                                  valid,
  output logic [3:0]                            error_nonzero,
  output logic [3:0]                            error_negative,
  output logic [ECHO_TAPS-1:0][SYMBOL_W-1:0]    history           // h_0 ..
);

  // E2
  logic [3:0] outside;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (error[i][ERROR_W-1]) begin
        outside[i] = signed'({1'b1, error[i]}) < -signed'({2'b00, dead_zone});
      end else begin
        outside[i] = error[i] > {1'b0, dead_zone};
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      valid <= 1'b0;
      error_nonzero <= '0;
      error_negative <= '0;
    end else begin
      valid <= error_valid && !hist_clear;
      error_nonzero <= outside;
      for (int i = 0; i < 4; i++) begin
        error_negative[i] <= error[i][ERROR_W-1];
      end
    end
  end

  // LOOP DELAY
  // The symbol line already holds y_0 delayed by up to 31 cycles and is
  // cleared with the history, so the delay is a tap select on it.
  logic [SYMBOL_W-1:0] delayed;

  assign delayed = symbols[loop_delay];

  // HISTORY
  // The history shifts the selected tap, so a new loop delay reaches tap k
  // only k cycles after it is set.
  logic [ECHO_TAPS-1:1][SYMBOL_W-1:0] history_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      history_q <= '0;
    end else if (hist_clear) begin
      history_q <= '0;
    end else begin
      history_q <= {history_q[ECHO_TAPS-2:1], delayed};
    end
  end

  assign history = {history_q, delayed};

endmodule
