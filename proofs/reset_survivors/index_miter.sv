// Coefficient access against a copy with the index register changed, every output compared at every step.
module index_miter
  import ec_pkg::*;
(
  input logic                                  clk,
  input logic                                  reset_n,
  input logic                                  coef_req,
  input logic                                  coef_write,
  input logic [COEF_INDEX_W-1:0]               coef_index,
  input logic [COEF_DATA_W-1:0]                coef_wdata,
  input logic [ECHO_TAPS-1:0][ECHO_COEF_W-1:0] echo_coef,
  input logic [23:0][NEXT_COEF_W-1:0]          next_coef,
  input logic [2*COEF_DATA_W-1:0]              record
);

  logic [ECHO_TAPS-1:0]   original_echo_write, mutant_echo_write;
  logic [23:0]            original_next_write, mutant_next_write;
  logic [COEF_DATA_W-1:0] original_write_data, mutant_write_data;
  logic [COEF_DATA_W-1:0] original_rdata, mutant_rdata;

  ec_coeff_access original (
    .clk,
    .reset_n,
    .coef_req,
    .coef_write,
    .coef_index,
    .coef_wdata,
    .echo_coef,
    .next_coef,
    .echo_write (original_echo_write),
    .next_write (original_next_write),
    .write_data (original_write_data),
    .record,
    .coef_rdata (original_rdata)
  );

  ec_coeff_access_mutant mutant (
    .clk,
    .reset_n,
    .coef_req,
    .coef_write,
    .coef_index,
    .coef_wdata,
    .echo_coef,
    .next_coef,
    .echo_write (mutant_echo_write),
    .next_write (mutant_next_write),
    .write_data (mutant_write_data),
    .record,
    .coef_rdata (mutant_rdata)
  );

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!reset_n);
    end
  end

  // OUTPUTS
  always_comb begin
    echo_write_equal: assert (mutant_echo_write == original_echo_write);
    next_write_equal: assert (mutant_next_write == original_next_write);
    write_data_equal: assert (mutant_write_data == original_write_data);
    coef_rdata_equal: assert (mutant_rdata == original_rdata);
  end

endmodule
