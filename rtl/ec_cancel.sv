// Subtracts the echo and NEXT estimates from the scaled samples and saturates the result.
module ec_cancel
  import ec_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [3:0][SAMPLE_W-1:0]    sample,
  input  logic [3:0]                  sample_valid,
  input  logic [3:0][ECHO_EST_W-1:0]  est_echo,
  input  logic [3:0][NEXT_EST_W-1:0]  est_next1,
  input  logic [3:0][NEXT_EST_W-1:0]  est_next2,
  input  logic [3:0][NEXT_EST_W-1:0]  est_next3,
  output logic [3:0][OUT_W-1:0]       dec_sample,
  output logic                        dec_sample_valid
);

  localparam int SUM_W = 15;

  logic [3:0][SUM_W-1:0] cancelled;
  logic [3:0][OUT_W-1:0] clamped;
  logic [3:0][OUT_W-1:0] centre_sample;
  logic                  centre_valid;

  // SUBTRACT
  // NEXT into pair q comes from partition q - v, which is q + 4 - v modulo 4.
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      cancelled[pair] = {{(SUM_W - SAMPLE_W - 2){sample[pair][SAMPLE_W-1]}}, sample[pair], 2'b00}
                      - {{(SUM_W - ECHO_EST_W){est_echo[pair][ECHO_EST_W-1]}}, est_echo[pair]}
                      - {{(SUM_W - NEXT_EST_W){est_next1[(pair + 3) % 4][NEXT_EST_W-1]}}, est_next1[(pair + 3) % 4]}
                      - {{(SUM_W - NEXT_EST_W){est_next2[(pair + 2) % 4][NEXT_EST_W-1]}}, est_next2[(pair + 2) % 4]}
                      - {{(SUM_W - NEXT_EST_W){est_next3[(pair + 1) % 4][NEXT_EST_W-1]}}, est_next3[(pair + 1) % 4]};
    end
  end

  // SATURATE
  always_comb begin
    for (int pair = 0; pair < 4; pair++) begin
      if (cancelled[pair][SUM_W-1:OUT_W-1] == '0 || cancelled[pair][SUM_W-1:OUT_W-1] == '1) begin
        clamped[pair] = cancelled[pair][OUT_W-1:0];
      end else begin
        clamped[pair] = {cancelled[pair][SUM_W-1], {(OUT_W - 1){~cancelled[pair][SUM_W-1]}}};
      end
    end
  end

  // S5 CENTRE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_sample <= '0;
      centre_valid <= 1'b0;
    end else begin
      centre_sample <= clamped;
      centre_valid <= &sample_valid;
    end
  end

  // S6 EAST OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_sample <= '0;
      dec_sample_valid <= 1'b0;
    end else begin
      dec_sample <= centre_sample;
      dec_sample_valid <= centre_valid;
    end
  end

endmodule
