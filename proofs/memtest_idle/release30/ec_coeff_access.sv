// Release 3.0's ec_coeff_access: git show 63a6020:rtl/ec_coeff_access.sv, unchanged below this line.
// Coefficient read and write for the configuration path.
module ec_coeff_access
  import ec_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  coef_req,
  input  logic                                  coef_write,
  input  logic [COEF_INDEX_W-1:0]               coef_index,
  input  logic [COEF_DATA_W-1:0]                coef_wdata,
  input  logic [ECHO_TAPS-1:0][ECHO_COEF_W-1:0] echo_coef,
  input  logic [23:0][NEXT_COEF_W-1:0]          next_coef,
  output logic [ECHO_TAPS-1:0]                  echo_write,
  output logic [23:0]                           next_write,
  output logic [COEF_DATA_W-1:0]                write_data,
  output logic [COEF_DATA_W-1:0]                coef_rdata
);

  // REQUEST
  logic                    read_q;
  logic                    write_q;
  logic [COEF_INDEX_W-1:0] index_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      read_q <= 1'b0;
      write_q <= 1'b0;
      index_q <= '0;
      write_data <= '0;
    end else begin
      read_q <= coef_req && !coef_write;
      write_q <= coef_req && coef_write;
      if (coef_req) begin
        index_q <= coef_index;
        write_data <= coef_wdata;
      end
    end
  end

  // INDEX DECODE
  logic [ECHO_TAPS-1:0] echo_select;
  logic [23:0]          next_select;

  always_comb begin
    for (int k = 0; k < ECHO_TAPS; k++) begin
      echo_select[k] = (index_q == COEF_INDEX_W'(k));
    end
    for (int k = 0; k < 24; k++) begin
      next_select[k] = (index_q == COEF_INDEX_W'(NEXT_INDEX_BASE + k));
    end
  end

  assign echo_write = write_q ? echo_select : '0;
  assign next_write = write_q ? next_select : '0;

  // READ DATA
  // An index without a coefficient reads 0.
  logic [COEF_DATA_W-1:0] read_value;

  always_comb begin
    read_value = '0;
    for (int k = 0; k < ECHO_TAPS; k++) begin
      read_value = read_value | (echo_select[k] ? echo_coef[k] : '0);
    end
    for (int k = 0; k < 24; k++) begin
      read_value = read_value | (next_select[k] ? COEF_DATA_W'(signed'(next_coef[k])) : '0);
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coef_rdata <= '0;
    end else if (read_q) begin
      coef_rdata <= read_value;
    end
  end

endmodule
