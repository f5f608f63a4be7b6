// Release 2.1's table wrapper: git show 7d79984:rtl/ec_table_ram.sv with the module renamed ec_table_ram_rel21.
// One table macro with its read capture register and same-address write bypass.
module ec_table_ram_rel21
  import ec_pkg::*;
#(
  parameter int WIDTH = TABLE_DATA_W        // bits in use, the rest are written 0
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    write_valid,
  input  logic                    write_skip,         // the word at write_addr already holds write_data
  input  logic [TABLE_ADDR_W-1:0] write_addr,
  input  logic [WIDTH-1:0]        write_data,
  input  logic [TABLE_ADDR_W-1:0] read_addr,
  output logic [WIDTH-1:0]        read_data
);

  // MACRO
  logic [TABLE_DATA_W-1:0] macro_din;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_DATA_W-1:0] macro_dout;                 // bits above WIDTH are written 0
  logic [TABLE_DATA_W-1:0] macro_unused;               // port A does not read
  /* verilator lint_on UNUSEDSIGNAL */

  logic macro_write;

  assign macro_din = TABLE_DATA_W'(write_data);
  assign macro_write = write_valid && !write_skip;

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_write),
    .A_WEN       (macro_write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_unused),
    .A_BM        ({TABLE_DATA_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({TABLE_ADDR_W{1'b0}}),
    .A_BIST_DIN  ({TABLE_DATA_W{1'b0}}),
    .A_BIST_BM   ({TABLE_DATA_W{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (1'b1),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_addr),
    .B_DIN       ({TABLE_DATA_W{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        ({TABLE_DATA_W{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({TABLE_ADDR_W{1'b0}}),
    .B_BIST_DIN  ({TABLE_DATA_W{1'b0}}),
    .B_BIST_BM   ({TABLE_DATA_W{1'b0}})
  );

  // READ CAPTURE
  // Clock to B_DOUT takes most of the period, so the capture register sits
  // at the pins with nothing in front of it.
  logic [WIDTH-1:0] capture_q;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= macro_dout[WIDTH-1:0];
    end
  end

  // BYPASS
  // The macro returns the old word when a read and a write meet on one
  // address at one edge, so the written word is kept for two cycles and
  // replaces the capture register's output.
  logic             bypass_hit;
  logic             hit_s2_q;
  logic             hit_s3_q;
  logic [WIDTH-1:0] bypass_s2_q;
  logic [WIDTH-1:0] bypass_s3_q;

  assign bypass_hit = write_valid && (write_addr == read_addr);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hit_s2_q <= 1'b0;
      hit_s3_q <= 1'b0;
      bypass_s2_q <= '0;
      bypass_s3_q <= '0;
    end else begin
      hit_s2_q <= bypass_hit;
      hit_s3_q <= hit_s2_q;
      bypass_s2_q <= write_data;
      bypass_s3_q <= bypass_s2_q;
    end
  end

  assign read_data = hit_s3_q ? bypass_s3_q : capture_q;

endmodule
