// Release 3.0's ec_table_refresh: git show 63a6020:rtl/ec_table_refresh.sv, unchanged below this line.
// Table refresh: address walk, word computation, write registers and first-pass flag.
module ec_table_refresh
  import ec_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic [7:0][ECHO_COEF_W-1:0]        echo_coef,    // taps 0..7
  input  logic [23:0][NEXT_COEF_W-1:0]       next_coef,    // victim v tap k at 8(v-1)+k
  input  logic                               coef_load,    // a table coefficient loads at this edge
  output logic                               write_valid,
  output logic                               write_skip,
  output logic [TABLE_ADDR_W-1:0]            write_addr,
  output logic [TABLE_DATA_W-1:0]            write_echo,
  output logic [3*NEXT_PS_W-1:0]             write_next_low,
  output logic [3*NEXT_PS_W-1:0]             write_next_high,
  output logic                               first_pass
);

  localparam int LAST_ADDR = TABLE_WORDS - 1;
  localparam logic signed [ECHO_PS_W+3:0] ECHO_MAX = (ECHO_PS_W+4)'((1 << (ECHO_PS_W - 1)) - 1);
  localparam logic signed [NEXT_PS_W+3:0] NEXT_MAX = (NEXT_PS_W+4)'((1 << (NEXT_PS_W - 1)) - 1);

  // ADDRESS COUNTER
  // The base-5 digits of the address run beside it and give the window.
  logic [TABLE_ADDR_W-1:0] addr_q;
  logic [3:0][2:0]         digit_q;
  logic [3:0][2:0]         digit_next;
  logic                    last_addr;

  assign last_addr = (addr_q == TABLE_ADDR_W'(LAST_ADDR));

  always_comb begin
    logic carry;
    carry = 1'b1;
    for (int k = 0; k < 4; k++) begin
      digit_next[k] = digit_q[k];
      if (carry) begin
        digit_next[k] = (digit_q[k] == 3'd4) ? 3'd0 : digit_q[k] + 3'd1;
      end
      carry = carry && (digit_q[k] == 3'd4);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      addr_q <= '0;
      digit_q <= '0;
    end else if (last_addr) begin
      addr_q <= '0;
      digit_q <= '0;
    end else begin
      addr_q <= addr_q + 1'b1;
      digit_q <= digit_next;
    end
  end

  // WINDOW DECODE
  // Digit d stands for the symbol d-2.
  logic [3:0] symbol_negative;
  logic [3:0] symbol_one;
  logic [3:0] symbol_two;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      symbol_negative[k] = (digit_q[k] < 3'd2);
      symbol_one[k] = (digit_q[k] == 3'd1) || (digit_q[k] == 3'd3);
      symbol_two[k] = (digit_q[k] == 3'd0) || (digit_q[k] == 3'd4);
    end
  end

  // ECHO WORDS
  // Negative terms are added inverted, with the missing ones collected in a
  // small count, to avoid a negation per term.
  function automatic logic [ECHO_PS_W-1:0] echo_word(
    input logic [3:0][ECHO_PS_W-1:0] coef,
    input logic [3:0]                negative,
    input logic [3:0]                one,
    input logic [3:0]                two
  );
    logic signed [ECHO_PS_W+3:0] sum;
    logic signed [ECHO_PS_W+1:0] term;
    logic [2:0]                  count;
    sum = '0;
    count = '0;
    for (int k = 0; k < 4; k++) begin
      term = '0;
      if (one[k]) begin
        term = (ECHO_PS_W+2)'(signed'(coef[k]));
      end
      if (two[k]) begin
        term = (ECHO_PS_W+2)'(signed'({coef[k], 1'b0}));
      end
      if (negative[k]) begin
        term = ~term;
        count = count + 3'd1;
      end
      sum = sum + (ECHO_PS_W+4)'(term);
    end
    sum = sum + (ECHO_PS_W+4)'(count);
    if (sum > ECHO_MAX) begin
      return ECHO_PS_W'(ECHO_MAX);
    end else if (sum < -ECHO_MAX) begin
      return ECHO_PS_W'(-ECHO_MAX);
    end else begin
      return sum[ECHO_PS_W-1:0];
    end
  endfunction

  // NEXT WORDS
  function automatic logic [NEXT_PS_W-1:0] next_word(
    input logic [3:0][NEXT_PS_W-1:0] coef,
    input logic [3:0]                negative,
    input logic [3:0]                one,
    input logic [3:0]                two
  );
    logic signed [NEXT_PS_W+3:0] sum;
    logic signed [NEXT_PS_W+1:0] term;
    logic [2:0]                  count;
    sum = '0;
    count = '0;
    for (int k = 0; k < 4; k++) begin
      term = '0;
      if (one[k]) begin
        term = (NEXT_PS_W+2)'(signed'(coef[k]));
      end
      if (two[k]) begin
        term = (NEXT_PS_W+2)'(signed'({coef[k], 1'b0}));
      end
      if (negative[k]) begin
        term = ~term;
        count = count + 3'd1;
      end
      sum = sum + (NEXT_PS_W+4)'(term);
    end
    sum = sum + (NEXT_PS_W+4)'(count);
    if (sum > NEXT_MAX) begin
      return NEXT_PS_W'(NEXT_MAX);
    end else if (sum < -NEXT_MAX) begin
      return NEXT_PS_W'(-NEXT_MAX);
    end else begin
      return sum[NEXT_PS_W-1:0];
    end
  endfunction

  // WORD COMPUTATION
  logic [3:0][ECHO_PS_W-1:0] echo_low_coef;
  logic [3:0][ECHO_PS_W-1:0] echo_high_coef;
  logic [TABLE_DATA_W-1:0]   echo_word_d;
  logic [3*NEXT_PS_W-1:0]    next_low_d;
  logic [3*NEXT_PS_W-1:0]    next_high_d;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      echo_low_coef[k] = echo_coef[k][ECHO_COEF_W-1 -: ECHO_PS_W];
      echo_high_coef[k] = echo_coef[4+k][ECHO_COEF_W-1 -: ECHO_PS_W];
    end
    echo_word_d = {echo_word(echo_high_coef, symbol_negative, symbol_one, symbol_two),
                   echo_word(echo_low_coef, symbol_negative, symbol_one, symbol_two)};
  end

  always_comb begin
    logic [3:0][NEXT_PS_W-1:0] low_coef;
    logic [3:0][NEXT_PS_W-1:0] high_coef;
    for (int v = 0; v < 3; v++) begin
      for (int k = 0; k < 4; k++) begin
        low_coef[k] = next_coef[8*v+k][NEXT_COEF_W-1 -: NEXT_PS_W];
        high_coef[k] = next_coef[8*v+4+k][NEXT_COEF_W-1 -: NEXT_PS_W];
      end
      next_low_d[NEXT_PS_W*v +: NEXT_PS_W] = next_word(low_coef, symbol_negative, symbol_one, symbol_two);
      next_high_d[NEXT_PS_W*v +: NEXT_PS_W] = next_word(high_coef, symbol_negative, symbol_one, symbol_two);
    end
  end

  // WRITE REGISTERS
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_valid <= 1'b0;
      write_addr <= '0;
      write_echo <= '0;
      write_next_low <= '0;
      write_next_high <= '0;
    end else begin
      write_valid <= 1'b1;
      write_addr <= addr_q;
      write_echo <= echo_word_d;
      write_next_low <= next_low_d;
      write_next_high <= next_high_d;
    end
  end

  // QUIET TABLE
  // Once no table coefficient has loaded for QUIET_EDGES edges, every word of
  // a pass equals the word written one pass (313 edges) before, so the macros
  // skip the write. The margin over 313 covers the two edges from the
  // coefficients to the write.
  localparam int QUIET_EDGES = 320;

  logic [8:0] quiet_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      quiet_q <= '0;
    end else if (coef_load) begin
      quiet_q <= '0;
    end else if (quiet_q != 9'(QUIET_EDGES)) begin
      quiet_q <= quiet_q + 9'd1;
    end
  end

  assign write_skip = (quiet_q == 9'(QUIET_EDGES));

  // FIRST PASS
  // Set at the edge that writes the last address.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_pass <= 1'b0;
    end else if (write_valid && write_addr == TABLE_ADDR_W'(LAST_ADDR)) begin
      first_pass <= 1'b1;
    end
  end

endmodule
