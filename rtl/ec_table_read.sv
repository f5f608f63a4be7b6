// Table read: fold, ready and sign pipeline, sign and ready zeroing, and the taps 4-7 chains.
module ec_table_read
  import ec_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset_n,
  input  logic                           hist_clear,
  input  logic [3:0][SYMBOL_W-1:0]       window,           // y_0 .. y_3
  input  logic                           first_pass,
  output logic [TABLE_ADDR_W-1:0]        read_addr,
  input  logic [TABLE_DATA_W-1:0]        read_echo,
  input  logic [3*NEXT_PS_W-1:0]         read_next_low,
  input  logic [3*NEXT_PS_W-1:0]         read_next_high,
  output logic [ECHO_PS_W-1:0]           echo_low,         // P03 of this read
  output logic [ECHO_PS_W-1:0]           echo_high,        // P47 of the read four cycles earlier
  output logic [2:0][NEXT_PS_W-1:0]      next_low,
  output logic [2:0][NEXT_PS_W-1:0]      next_high
);

  localparam int CHAIN = 4;

  // FOLD
  // A window whose first nonzero symbol from y_3 down is positive lies above
  // the all-zero window, so it is read negated from the mirrored address.
  logic                    fold_negative;
  logic [3:0][2:0]         digit;

  always_comb begin
    logic decided;
    fold_negative = 1'b0;
    decided = 1'b0;
    for (int k = 3; k >= 0; k--) begin
      if (!decided && window[k] != '0) begin
        fold_negative = !window[k][SYMBOL_W-1];
        decided = 1'b1;
      end
    end
    for (int k = 0; k < 4; k++) begin
      digit[k] = (fold_negative ? -window[k] : window[k]) + 3'd2;
    end
    read_addr = TABLE_ADDR_W'(10'(digit[0]) + 10'(digit[1]) * 10'd5
                            + 10'(digit[2]) * 10'd25 + 10'(digit[3]) * 10'd125);
  end

  // READY AND SIGN
  logic ready_s2_q;
  logic ready_s3_q;
  logic negative_s2_q;
  logic negative_s3_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      ready_s2_q <= 1'b0;
      ready_s3_q <= 1'b0;
      negative_s2_q <= 1'b0;
      negative_s3_q <= 1'b0;
    end else begin
      ready_s2_q <= first_pass && !hist_clear;
      ready_s3_q <= ready_s2_q && !hist_clear;
      negative_s2_q <= fold_negative;
      negative_s3_q <= negative_s2_q;
    end
  end

  // SIGN AND ZERO
  function automatic logic [ECHO_PS_W-1:0] echo_term(
    input logic [ECHO_PS_W-1:0] word,
    input logic                 ready,
    input logic                 negative
  );
    if (!ready) begin
      return '0;
    end else if (negative) begin
      return -word;
    end else begin
      return word;
    end
  endfunction

  function automatic logic [NEXT_PS_W-1:0] next_term(
    input logic [NEXT_PS_W-1:0] word,
    input logic                 ready,
    input logic                 negative
  );
    if (!ready) begin
      return '0;
    end else if (negative) begin
      return -word;
    end else begin
      return word;
    end
  endfunction

  logic [ECHO_PS_W-1:0]      echo_high_now;
  logic [2:0][NEXT_PS_W-1:0] next_high_now;

  always_comb begin
    echo_low = echo_term(read_echo[ECHO_PS_W-1:0], ready_s3_q, negative_s3_q);
    echo_high_now = echo_term(read_echo[2*ECHO_PS_W-1 -: ECHO_PS_W], ready_s3_q, negative_s3_q);
    for (int v = 0; v < 3; v++) begin
      next_low[v] = next_term(read_next_low[NEXT_PS_W*v +: NEXT_PS_W], ready_s3_q, negative_s3_q);
      next_high_now[v] = next_term(read_next_high[NEXT_PS_W*v +: NEXT_PS_W], ready_s3_q, negative_s3_q);
    end
  end

  // TAPS 4-7 CHAINS
  logic [CHAIN-1:0][ECHO_PS_W-1:0]      echo_chain_q;
  logic [CHAIN-1:0][2:0][NEXT_PS_W-1:0] next_chain_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      echo_chain_q <= '0;
      next_chain_q <= '0;
    end else if (hist_clear) begin
      echo_chain_q <= '0;
      next_chain_q <= '0;
    end else begin
      echo_chain_q <= {echo_chain_q[CHAIN-2:0], echo_high_now};
      next_chain_q <= {next_chain_q[CHAIN-2:0], next_high_now};
    end
  end

  assign echo_high = echo_chain_q[CHAIN-1];
  assign next_high = next_chain_q[CHAIN-1];

endmodule
