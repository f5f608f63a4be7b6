// Release 1.2's ec_tail (rtl/ec_tail.sv at c36f975), renamed to ec_tail_rel12 as the reference of the gating proof.
module ec_tail_rel12
  import ec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  hist_clear,
  input  logic [TAIL_TAPS-1:0][SYMBOL_W-1:0]    symbols,          // y_8 ..
  input  logic [TAIL_TAPS-1:0][SYMBOL_W-1:0]    history,          // h_8 ..
  input  logic                                  lms_enable,
  input  logic                                  error_nonzero,
  input  logic                                  error_negative,
  input  logic [MU_W-1:0]                       mu,
  input  logic [TAIL_TAPS-1:0]                  write_strobe,
  input  logic [ECHO_COEF_W-1:0]                write_data,
  output logic [TAIL_TAPS-1:0][ECHO_COEF_W-1:0] coef,
  output logic [TAIL_SUM_W-1:0]                 tail_sum
);

  localparam int GROUP = 8;
  localparam int GROUPS = (TAIL_TAPS + GROUP - 1) / GROUP;
  localparam int TERM_W = ECHO_PS_W + 2;
  localparam int GROUP_W = TERM_W + 3;
  localparam logic signed [ECHO_COEF_W:0] COEF_MAX = (ECHO_COEF_W+1)'((1 << (ECHO_COEF_W - 1)) - 1);

  // LMS
  function automatic logic [9:0] step_of(
    input logic [1:0] magnitude,
    input logic       nonzero,
    input logic [9:0] step_one,
    input logic [9:0] step_two
  );
    logic [9:0] step;
    step = '0;
    if (nonzero && magnitude[0]) begin
      step = step_one;
    end
    if (nonzero && magnitude[1] && !magnitude[0]) begin
      step = step_two;
    end
    return step;
  endfunction

  function automatic logic [ECHO_COEF_W-1:0] echo_update(
    input logic [ECHO_COEF_W-1:0] value,
    input logic [9:0]             step,
    input logic                   down
  );
    logic [ECHO_COEF_W:0]        addend;
    logic signed [ECHO_COEF_W:0] sum;
    addend = {{(ECHO_COEF_W-9){down}}, step ^ {10{down}}};
    sum = signed'({value[ECHO_COEF_W-1], value}) + signed'(addend) + (ECHO_COEF_W+1)'(down);
    if (sum > COEF_MAX) begin
      return ECHO_COEF_W'(COEF_MAX);
    end else if (sum < -COEF_MAX) begin
      return ECHO_COEF_W'(-COEF_MAX);
    end else begin
      return sum[ECHO_COEF_W-1:0];
    end
  endfunction

  // COEFFICIENTS
  logic [9:0] step_one;
  logic [9:0] step_two;

  assign step_one = 10'd1 << mu;
  assign step_two = 10'd2 << mu;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef <= '0;
    end else begin
      for (int k = 0; k < TAIL_TAPS; k++) begin
        if (write_strobe[k]) begin
          coef[k] <= write_data;
        end else if (lms_enable) begin
          coef[k] <= echo_update(coef[k],
                                 step_of(history[k][1:0], error_nonzero, step_one, step_two),
                                 error_negative ^ history[k][SYMBOL_W-1]);
        end
      end
    end
  end

  // PRODUCTS AND GROUP SUMS
  // Negative products enter inverted and the group adds the count of them.
  logic [GROUPS-1:0][GROUP_W-1:0] group_sum;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      logic signed [GROUP_W-1:0] sum;
      logic signed [TERM_W-1:0]  term;
      logic [3:0]                negatives;
      sum = '0;
      negatives = '0;
      for (int i = 0; i < GROUP; i++) begin
        if (g * GROUP + i < TAIL_TAPS) begin
          term = '0;
          if (symbols[g*GROUP+i][0]) begin
            term = TERM_W'(signed'(coef[g*GROUP+i][ECHO_COEF_W-1 -: ECHO_PS_W]));
          end
          if (symbols[g*GROUP+i][1] && !symbols[g*GROUP+i][0]) begin
            term = TERM_W'(signed'({coef[g*GROUP+i][ECHO_COEF_W-1 -: ECHO_PS_W], 1'b0}));
          end
          if (symbols[g*GROUP+i][SYMBOL_W-1]) begin
            term = ~term;
            negatives = negatives + 4'd1;
          end
          sum = sum + GROUP_W'(term);
        end
      end
      group_sum[g] = sum + GROUP_W'(negatives);
    end
  end

  // TREE PIPELINE
  logic [GROUPS-1:0][GROUP_W-1:0] group_q;
  logic [TAIL_SUM_W-1:0]          total;

  always_comb begin
    total = '0;
    for (int g = 0; g < GROUPS; g++) begin
      total = total + TAIL_SUM_W'(signed'(group_q[g]));
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      group_q <= '0;
      tail_sum <= '0;
    end else if (hist_clear) begin
      group_q <= '0;
      tail_sum <= '0;
    end else begin
      group_q <= group_sum;
      tail_sum <= total;
    end
  end

endmodule
