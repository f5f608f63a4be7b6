// Low-power idle controller that drains the pipeline and stops the gated clocks.
module ec_clock_ctrl
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    lpi_quiet,
  input  logic                    lpi_wake,
  input  logic [LOOP_DELAY_W-1:0] loop_delay,
  output logic                    accept,
  output logic                    gate_enable,
  output logic                    hist_clear,
  output logic [1:0]              lpi_state
);

  // STATES
  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] QUIET = 2'd2;

  localparam int COUNT_W = LOOP_DELAY_W + 1;

  logic [1:0]       state;
  logic [COUNT_W-1:0] count;                 // drain cycles left after this one
  logic             count_zero;

  // DECODE
  assign count_zero = (count == '0);
  assign accept = lpi_wake | ((state == RUN) & ~lpi_quiet);
  assign gate_enable = ~state[1];
  assign hist_clear = (state == DRAIN) & count_zero;
  assign lpi_state = state;

  // STATE REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= RUN;
      count <= '0;
    end else if (lpi_wake) begin
      state <= RUN;
    end else if (state == RUN) begin
      if (lpi_quiet) begin
        state <= DRAIN;
        count <= COUNT_W'(loop_delay) + COUNT_W'(4);
      end
    end else if (state == DRAIN) begin
      if (count_zero) begin
        state <= QUIET;
      end else begin
        count <= count - 1'b1;
      end
    end
  end

endmodule
