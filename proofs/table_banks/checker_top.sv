// The two table wrappers behind one front end that drops codes above 312, for the equivalence checker.
module table_banks_banked
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    write_valid,
  input  logic                    write_skip,
  input  logic [TABLE_ADDR_W-1:0] write_addr,
  input  logic [TABLE_DATA_W-1:0] write_data,
  input  logic [TABLE_ADDR_W-1:0] read_addr,
  output logic [TABLE_DATA_W-1:0] read_data
);

  // The checker takes no assumption, so the bound is logic in front of both
  // wrappers: a write of a code above 312 is dropped and such a read reads 0.
  // The memory test's select is held on the functional side.
  ec_table_ram #(
    .WIDTH (TABLE_DATA_W)
  ) table_ram (
    .clk,
    .reset_n,
    .write_valid  (write_valid && write_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1)),
    .write_skip,
    .write_addr,
    .write_data,
    .read_addr    ((read_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1)) ? read_addr : '0),
    .read_data,
    .march        (1'b0),
    .test_write   (1'b0),
    .test_read    (1'b0),
    .test_addr    ('0),
    .test_data    (2'b00),
    .capture_data ()
  );

endmodule

module table_banks_single
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    write_valid,
  input  logic                    write_skip,
  input  logic [TABLE_ADDR_W-1:0] write_addr,
  input  logic [TABLE_DATA_W-1:0] write_data,
  input  logic [TABLE_ADDR_W-1:0] read_addr,
  output logic [TABLE_DATA_W-1:0] read_data
);

  ec_table_ram_rel21 #(
    .WIDTH (TABLE_DATA_W)
  ) table_ram (
    .clk,
    .reset_n,
    .write_valid (write_valid && write_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1)),
    .write_skip,
    .write_addr,
    .write_data,
    .read_addr   ((read_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1)) ? read_addr : '0),
    .read_data
  );

endmodule
