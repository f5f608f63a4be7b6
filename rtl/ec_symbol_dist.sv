// Takes the four transmit symbols, replaces illegal codes and delays them towards the partitions.
module ec_symbol_dist
  import ec_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      accept,
  input  logic                      symbol_valid,
  input  logic [3:0][SYMBOL_W-1:0]  symbol_in,
  input  logic [1:0]                symbol_delay,
  input  logic [3:0]                illegal_clear,
  output logic [3:0][SYMBOL_W-1:0]  symbol_out,
  output logic [3:0]                illegal_seen
);

  logic [3:0]               take;
  logic [3:0]               illegal;
  logic [3:0][SYMBOL_W-1:0] symbol_s0;
  logic [3:0][SYMBOL_W-1:0] delay1;
  logic [3:0][SYMBOL_W-1:0] delay2;
  logic [3:0][SYMBOL_W-1:0] delay3;

  // CODE CHECK
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      take[pair] = accept & symbol_valid;
      illegal[pair] = (symbol_in[pair] == 3'b011) | (symbol_in[pair] == 3'b100) | (symbol_in[pair] == 3'b101);
    end
  end

  // S0 AND DELAY LINE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      symbol_s0 <= '0;
      delay1 <= '0;
      delay2 <= '0;
      delay3 <= '0;
    end else begin
      for (int pair = 0; pair < 4; pair++) begin
        if (take[pair] && !illegal[pair]) begin
          symbol_s0[pair] <= symbol_in[pair];
        end else begin
          symbol_s0[pair] <= '0;
        end
      end
      delay1 <= symbol_s0;
      delay2 <= delay1;
      delay3 <= delay2;
    end
  end

  // ILLEGAL CODE FLAGS
  // A new illegal code wins over a clear in the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      illegal_seen <= '0;
    end else begin
      illegal_seen <= (illegal_seen & ~illegal_clear) | (take & illegal);
    end
  end

  // DELAY SELECT
  always_comb begin
    case (symbol_delay)
      2'd0: symbol_out = symbol_s0;
      2'd1: symbol_out = delay1;
      2'd2: symbol_out = delay2;
      default: symbol_out = delay3;
    endcase
  end

endmodule
