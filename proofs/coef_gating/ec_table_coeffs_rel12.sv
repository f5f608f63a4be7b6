// Release 1.2's ec_table_coeffs (rtl/ec_table_coeffs.sv at c36f975), renamed to ec_table_coeffs_rel12 as the reference of the gating proof.
module ec_table_coeffs_rel12
  import ec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic [7:0][SYMBOL_W-1:0]      history,          // h_0 .. h_7
  input  logic                          echo_enable,
  input  logic                          next_enable,
  input  logic [3:0]                    error_nonzero,    // own, victims 1 .. 3
  input  logic [3:0]                    error_negative,
  input  logic [MU_W-1:0]               mu_echo,
  input  logic [MU_W-1:0]               mu_next,
  input  logic [7:0]                    echo_write,
  input  logic [23:0]                   next_write,
  input  logic [ECHO_COEF_W-1:0]        write_data,
  output logic [7:0][ECHO_COEF_W-1:0]   echo_coef,
  output logic [23:0][NEXT_COEF_W-1:0]  next_coef        // victim v tap k at 8(v-1)+k
);

  localparam logic signed [ECHO_COEF_W:0] ECHO_MAX = (ECHO_COEF_W+1)'((1 << (ECHO_COEF_W - 1)) - 1);
  localparam logic signed [NEXT_COEF_W:0] NEXT_MAX = (NEXT_COEF_W+1)'((1 << (NEXT_COEF_W - 1)) - 1);

  // STEP SIZES
  logic [9:0] echo_one;
  logic [9:0] echo_two;
  logic [9:0] next_one;
  logic [9:0] next_two;

  assign echo_one = 10'd1 << mu_echo;
  assign echo_two = 10'd2 << mu_echo;
  assign next_one = 10'd1 << mu_next;
  assign next_two = 10'd2 << mu_next;

  // LMS
  // A negative step is added inverted with a carry in, so one adder serves both
  // directions.
  function automatic logic [9:0] step_of(
    input logic [1:0]          magnitude,
    input logic                nonzero,
    input logic [9:0]          step_one,
    input logic [9:0]          step_two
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
    if (sum > ECHO_MAX) begin
      return ECHO_COEF_W'(ECHO_MAX);
    end else if (sum < -ECHO_MAX) begin
      return ECHO_COEF_W'(-ECHO_MAX);
    end else begin
      return sum[ECHO_COEF_W-1:0];
    end
  endfunction

  function automatic logic [NEXT_COEF_W-1:0] next_update(
    input logic [NEXT_COEF_W-1:0] value,
    input logic [9:0]             step,
    input logic                   down
  );
    logic [NEXT_COEF_W:0]        addend;
    logic signed [NEXT_COEF_W:0] sum;
    addend = {{(NEXT_COEF_W-9){down}}, step ^ {10{down}}};
    sum = signed'({value[NEXT_COEF_W-1], value}) + signed'(addend) + (NEXT_COEF_W+1)'(down);
    if (sum > NEXT_MAX) begin
      return NEXT_COEF_W'(NEXT_MAX);
    end else if (sum < -NEXT_MAX) begin
      return NEXT_COEF_W'(-NEXT_MAX);
    end else begin
      return sum[NEXT_COEF_W-1:0];
    end
  endfunction

  // ECHO TAPS 0-7
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      echo_coef <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (echo_write[k]) begin
          echo_coef[k] <= write_data;
        end else if (echo_enable) begin
          echo_coef[k] <= echo_update(echo_coef[k],
                                      step_of(history[k][1:0], error_nonzero[0], echo_one, echo_two),
                                      error_negative[0] ^ history[k][SYMBOL_W-1]);
        end
      end
    end
  end

  // NEXT TAPS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      next_coef <= '0;
    end else begin
      for (int v = 0; v < 3; v++) begin
        for (int k = 0; k < 8; k++) begin
          if (next_write[8*v+k]) begin
            next_coef[8*v+k] <= write_data[NEXT_COEF_W-1:0];
          end else if (next_enable) begin
            next_coef[8*v+k] <= next_update(next_coef[8*v+k],
                                            step_of(history[k][1:0], error_nonzero[v+1], next_one, next_two),
                                            error_negative[v+1] ^ history[k][SYMBOL_W-1]);
          end
        end
      end
    end
  end

endmodule
