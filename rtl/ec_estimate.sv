// Echo and NEXT estimates: sums, rounding, saturation and output registers.
module ec_estimate
  import ec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          hist_clear,
  input  logic [ECHO_PS_W-1:0]          echo_low,
  input  logic [ECHO_PS_W-1:0]          echo_high,
  input  logic [TAIL_SUM_W-1:0]         tail_sum,
  input  logic [2:0][NEXT_PS_W-1:0]     next_low,
  input  logic [2:0][NEXT_PS_W-1:0]     next_high,
  output logic [ECHO_EST_W-1:0]         est_echo,
  output logic [2:0][NEXT_EST_W-1:0]    est_next
);

  localparam int SHIFT_ECHO = 4;
  localparam int SHIFT_NEXT = 2;
  localparam int SCALED_W = TAIL_SUM_W - SHIFT_ECHO;
  localparam logic signed [SCALED_W-1:0] ECHO_MAX = SCALED_W'((1 << (ECHO_EST_W - 1)) - 1);

  // ECHO
  logic signed [TAIL_SUM_W-1:0] echo_sum;
  logic signed [SCALED_W-1:0]   echo_scaled;
  logic [ECHO_EST_W-1:0]        echo_next;

  always_comb begin
    echo_sum = TAIL_SUM_W'(signed'(echo_low)) + TAIL_SUM_W'(signed'(echo_high)) + signed'(tail_sum)
             + TAIL_SUM_W'(1 << (SHIFT_ECHO - 1));
    echo_scaled = SCALED_W'(echo_sum >>> SHIFT_ECHO);
    if (echo_scaled > ECHO_MAX) begin
      echo_next = ECHO_EST_W'(ECHO_MAX);
    end else if (echo_scaled < -ECHO_MAX) begin
      echo_next = ECHO_EST_W'(-ECHO_MAX);
    end else begin
      echo_next = echo_scaled[ECHO_EST_W-1:0];
    end
  end

  // NEXT
  // The sum of two saturated words and the rounding constant is at most 1024,
  // so the shifted sum needs no saturation.
  logic [2:0][NEXT_EST_W-1:0] next_next;

  always_comb begin
    for (int v = 0; v < 3; v++) begin
      logic signed [NEXT_PS_W+1:0] sum;
      sum = (NEXT_PS_W+2)'(signed'(next_low[v])) + (NEXT_PS_W+2)'(signed'(next_high[v]))
          + (NEXT_PS_W+2)'(1 << (SHIFT_NEXT - 1));
      next_next[v] = NEXT_EST_W'(sum >>> SHIFT_NEXT);
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      est_echo <= '0;
      est_next <= '0;
    end else if (hist_clear) begin
      est_echo <= '0;
      est_next <= '0;
    end else begin
      est_echo <= echo_next;
      est_next <= next_next;
    end
  end

endmodule
