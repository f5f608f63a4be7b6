// Registers the decoder errors at the east edge and again at the centre, then fans them out in rotation.
module ec_error_dist
  import ec_pkg::*;
(
  input  logic                     clk_free,
  input  logic                     clk_gated,
  input  logic                     rst_n,
  input  logic [3:0][ERROR_W-1:0]  error_in,
  input  logic                     error_valid_in,
  output logic                     error_valid,
  output logic [3:0][ERROR_W-1:0]  error_own,
  output logic [3:0][ERROR_W-1:0]  error_v1,
  output logic [3:0][ERROR_W-1:0]  error_v2,
  output logic [3:0][ERROR_W-1:0]  error_v3
);

  logic [3:0][ERROR_W-1:0] east_error;
  logic                    east_valid;
  logic [3:0][ERROR_W-1:0] centre_error;

  // E0 EAST INPUT REGISTERS
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      east_error <= '0;
      east_valid <= 1'b0;
    end else begin
      east_error <= error_in;
      east_valid <= error_valid_in;
    end
  end

  // E1 CENTRE REGISTERS
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      centre_error <= '0;
      error_valid <= 1'b0;
    end else begin
      centre_error <= east_error;
      error_valid <= east_valid;
    end
  end

  // ROTATION
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      error_own[pair] = centre_error[pair];
      error_v1[pair] = centre_error[(pair + 1) % 4];
      error_v2[pair] = centre_error[(pair + 2) % 4];
      error_v3[pair] = centre_error[(pair + 3) % 4];
    end
  end

endmodule
