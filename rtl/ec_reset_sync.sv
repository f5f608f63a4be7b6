// Reset synchronizer with asynchronous assertion and scan bypass.
module ec_reset_sync #(
  parameter bit RETIME = 0
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  // SYNCHRONIZER
  logic meta_n;
  logic sync_n;
  logic release_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_n <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta_n <= 1'b1;
      sync_n <= meta_n;
    end
  end

  // RETIMING
  // The retiming flops have no reset of their own, so that the assertion
  // also reaches the logic at a clock edge.
  generate
    if (RETIME) begin : g_retime
      logic retime_first_n;
      logic retime_second_n;

      always_ff @(posedge clk) begin
        retime_first_n <= sync_n;
        retime_second_n <= retime_first_n;
      end

      assign release_n = retime_second_n;
    end else begin : g_direct
      assign release_n = sync_n;
    end
  endgenerate

  // SCAN BYPASS
  assign rst_sync_n = scan_mode ? rst_n : release_n;

endmodule
