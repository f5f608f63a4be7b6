// Registers the ADC samples at the west edge and applies each pair's sample delay.
module ec_sample_align
  import ec_pkg::*;
(
  input  logic                      clk_free,
  input  logic                      clk_gated,
  input  logic                      rst_n,
  input  logic                      accept,
  input  logic [3:0][SAMPLE_W-1:0]  sample_in,
  input  logic [3:0]                sample_delay,
  output logic [3:0][SAMPLE_W-1:0]  sample_out,
  output logic [3:0]                sample_valid
);

  logic [3:0][SAMPLE_W-1:0] west_sample;
  logic                     west_valid;
  logic [3:0][SAMPLE_W-1:0] late_sample;
  logic                     late_valid;

  // WEST INPUT REGISTERS
  // The data loads in every cycle and only the valid bit follows accept.
  always_ff @(posedge clk_free or negedge rst_n) begin
    if (!rst_n) begin
      west_sample <= '0;
      west_valid <= 1'b0;
    end else begin
      west_sample <= sample_in;
      west_valid <= accept;
    end
  end

  // SAMPLE DELAY
  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      late_sample <= '0;
      late_valid <= 1'b0;
    end else begin
      late_sample <= west_sample;
      late_valid <= west_valid;
    end
  end

  // DELAY SELECT
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (sample_delay[pair]) begin
        sample_out[pair] = late_sample[pair];
        sample_valid[pair] = late_valid;
      end else begin
        sample_out[pair] = west_sample[pair];
        sample_valid[pair] = west_valid;
      end
    end
  end

endmodule
