// Release 3.0's ec_table_ram: git show 63a6020:rtl/ec_table_ram.sv, unchanged below this line.
// One table: a bank of 256 words (codes 0 to 255) and a bank of 64 words
// (codes 256 to 312 at bank addresses 0 to 56), with the read capture
// register and the same-address write bypass.
module ec_table_ram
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

  // BANKS
  // Code bit 8 selects the bank. Each port has one driven enable a bank:
  // REN on port B and WEN on port A, with MEN tied high, which the macro
  // takes as no operation while both enables are low. No code above 312
  // reaches the wrapper, so the 64-word bank decodes bits 5..0 alone.
  localparam int LOW_ADDR_W = 8;
  localparam int HIGH_ADDR_W = 6;

  logic [TABLE_DATA_W-1:0] macro_din;
  logic [TABLE_DATA_W-1:0] low_dout;
  logic [TABLE_DATA_W-1:0] high_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [TABLE_DATA_W-1:0] low_unused;                 // port A does not read
  logic [TABLE_DATA_W-1:0] high_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  logic macro_write;
  logic low_write;
  logic high_write;
  logic low_read;
  logic high_read;

  assign macro_din = TABLE_DATA_W'(write_data);
  assign macro_write = write_valid && !write_skip;
  assign low_write = macro_write && !write_addr[8];
  assign high_write = macro_write && write_addr[8];
  assign low_read = !read_addr[8];
  assign high_read = read_addr[8];

  RM_IHPSG13_2P_256x32_c2_bm_bist u_bank_low (
    .A_CLK       (clk),
    .A_MEN       (1'b1),
    .A_WEN       (low_write),
    .A_REN       (1'b0),
    .A_ADDR      (write_addr[LOW_ADDR_W-1:0]),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (low_unused),
    .A_BM        ({TABLE_DATA_W{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR ({LOW_ADDR_W{1'b0}}),
    .A_BIST_DIN  ({TABLE_DATA_W{1'b0}}),
    .A_BIST_BM   ({TABLE_DATA_W{1'b0}}),
    .B_CLK       (clk),
    .B_MEN       (1'b1),
    .B_WEN       (1'b0),
    .B_REN       (low_read),
    .B_ADDR      (read_addr[LOW_ADDR_W-1:0]),
    .B_DIN       ({TABLE_DATA_W{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (low_dout),
    .B_BM        ({TABLE_DATA_W{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR ({LOW_ADDR_W{1'b0}}),
    .B_BIST_DIN  ({TABLE_DATA_W{1'b0}}),
    .B_BIST_BM   ({TABLE_DATA_W{1'b0}})
  );

  RM_IHPSG13_2P_64x32_c2 u_bank_high (
    .A_CLK  (clk),
    .A_MEN  (1'b1),
    .A_WEN  (high_write),
    .A_REN  (1'b0),
    .A_ADDR (write_addr[HIGH_ADDR_W-1:0]),
    .A_DIN  (macro_din),
    .A_DLY  (1'b1),
    .A_DOUT (high_unused),
    .B_CLK  (clk),
    .B_MEN  (1'b1),
    .B_WEN  (1'b0),
    .B_REN  (high_read),
    .B_ADDR (read_addr[HIGH_ADDR_W-1:0]),
    .B_DIN  ({TABLE_DATA_W{1'b0}}),
    .B_DLY  (1'b1),
    .B_DOUT (high_dout)
  );

  // READ CAPTURE
  // The bank bit is registered at the edge that launches the read and
  // selects that bank's B_DOUT in front of the capture register. The idle
  // bank's B_DOUT is never selected. The bank bit has no reset, as the
  // macros' read registers have none: a read launched in reset then returns
  // the word that a single macro would return.
  logic             read_bank_q;
  logic [WIDTH-1:0] capture_q;

  always_ff @(posedge clk) begin
    read_bank_q <= high_read;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      capture_q <= '0;
    end else begin
      capture_q <= read_bank_q ? high_dout[WIDTH-1:0] : low_dout[WIDTH-1:0];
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
