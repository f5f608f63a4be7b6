// Echo taps 0-7 and NEXT taps with their LMS, each word on its own clock gate.
module ec_table_coeffs
  import ec_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_en,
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
  output logic [23:0][NEXT_COEF_W-1:0]  next_coef,       // victim v tap k at 8(v-1)+k
  output logic                          table_load        // a word loads at this edge
);

  localparam logic signed [ECHO_COEF_W:0] ECHO_MAX = (ECHO_COEF_W+1)'((1 << (ECHO_COEF_W - 1)) - 1);
  localparam logic signed [NEXT_COEF_W:0] NEXT_MAX = (NEXT_COEF_W+1)'((1 << (NEXT_COEF_W - 1)) - 1);
  localparam logic [ECHO_COEF_W-1:0] ECHO_MIN = {1'b1, {(ECHO_COEF_W-1){1'b0}}};
  localparam logic [NEXT_COEF_W-1:0] NEXT_MIN = {1'b1, {(NEXT_COEF_W-1){1'b0}}};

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

  // OPERAND ISOLATION
  // A lane's flag is taken only at an E2 valid edge with LMS on, and a word with a zero
  // step gets down = 0, so its adder's inputs hold still while its gate is closed.
  logic       echo_active;
  logic [2:0] next_active;

  assign echo_active = echo_enable && error_nonzero[0];
  assign next_active = {3{next_enable}} & error_nonzero[3:1];

  logic [7:0]  echo_load;
  logic [23:0] next_load;

  assign table_load = |{echo_load, next_load};

  // ECHO TAPS 0-7
  // The gate also opens on a word at -2^19 with a zero step, because the update
  // saturates it to -(2^19 - 1) then.
  for (genvar k = 0; k < 8; k++) begin : g_echo
    logic                   moving;
    logic                   load;
    logic [ECHO_COEF_W-1:0] data;

    assign moving = echo_active && (history[k][1:0] != 2'b00);
    assign load = echo_write[k] || moving || (echo_enable && echo_coef[k] == ECHO_MIN);
    assign data = echo_write[k] ? write_data :
                  echo_update(echo_coef[k],
                              step_of(history[k][1:0], echo_active, echo_one, echo_two),
                              moving && (error_negative[0] ^ history[k][SYMBOL_W-1]));

    assign echo_load[k] = load;

    ec_coef_word #(
      .WIDTH (ECHO_COEF_W)
    ) u_word (
      .clk     (clk),
      .reset_n (reset_n),
      .scan_en (scan_en),
      .load    (load),
      .data    (data),
      .value   (echo_coef[k])
    );
  end

  // NEXT TAPS
  for (genvar v = 0; v < 3; v++) begin : g_next
    for (genvar k = 0; k < 8; k++) begin : g_tap
      logic                   moving;
      logic                   load;
      logic [NEXT_COEF_W-1:0] data;

      assign moving = next_active[v] && (history[k][1:0] != 2'b00);
      assign load = next_write[8*v+k] || moving || (next_enable && next_coef[8*v+k] == NEXT_MIN);
      assign data = next_write[8*v+k] ? write_data[NEXT_COEF_W-1:0] :
                    next_update(next_coef[8*v+k],
                                step_of(history[k][1:0], next_active[v], next_one, next_two),
                                moving && (error_negative[v+1] ^ history[k][SYMBOL_W-1]));

      assign next_load[8*v+k] = load;

      ec_coef_word #(
        .WIDTH (NEXT_COEF_W)
      ) u_word (
        .clk     (clk),
        .reset_n (reset_n),
        .scan_en (scan_en),
        .load    (load),
        .data    (data),
        .value   (next_coef[8*v+k])
      );
    end
  end

endmodule
