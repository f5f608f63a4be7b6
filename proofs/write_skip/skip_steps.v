// Free constants and registers on the solver's step, for the write skip proof.
module skip_steps (
  input  wire         clk,
  input  wire [8:0]   quiet,
  output wire [11:0]  address_digits,
  output wire [159:0] echo_coef,
  output wire [335:0] next_coef,
  output wire [31:0]  echo_word,
  output wire [29:0]  next_low_word,
  output wire [29:0]  next_high_word,
  output reg          started,
  output reg          step_clock,
  output reg  [8:0]   quiet_before,
  output reg          stopped_in_count
);

  (* gclk *) reg step;

  // FREE CONSTANTS
  (* anyconst *) reg [11:0] digits;
  (* anyconst *) reg [159:0] echo_coef_value;
  (* anyconst *) reg [335:0] next_coef_value;
  (* anyconst *) reg [31:0] echo_value;
  (* anyconst *) reg [29:0] next_low_value;
  (* anyconst *) reg [29:0] next_high_value;

  assign address_digits = digits;
  assign echo_coef = echo_coef_value;
  assign next_coef = next_coef_value;
  assign echo_word = echo_value;
  assign next_low_word = next_low_value;
  assign next_high_word = next_high_value;

  // STEP REGISTERS
  reg       clk_before;
  reg [2:0] clock_held;

  initial begin
    started = 1'b0;
    step_clock = 1'b0;
    quiet_before = 9'd0;
    clock_held = 3'd0;
    stopped_in_count = 1'b0;
  end

  always @(posedge step) begin
    started <= 1'b1;
    step_clock <= !step_clock;
    quiet_before <= quiet;
    clk_before <= clk;
    if (clk != clk_before) begin
      clock_held <= 3'd0;
    end else if (clock_held != 3'd7) begin
      clock_held <= clock_held + 3'd1;
    end
    if (clk == clk_before && clock_held >= 3'd3 && quiet != 9'd0 && quiet < 9'd320) begin
      stopped_in_count <= 1'b1;
    end
  end

endmodule
