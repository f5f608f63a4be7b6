// Coefficient word on its own clock gate, loaded at every edge that the gate passes.
module ec_coef_word #(
  parameter int WIDTH = 20
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_en,
  input  logic             load,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic clk_word;

  ec_clock_gate u_gate (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .clk_gated (clk_word)
  );

  always_ff @(posedge clk_word or negedge reset_n) begin
    if (!reset_n) begin
      value <= '0;
    end else begin
      value <= data;
    end
  end

endmodule
