// Bound on the code that the fold gives the three table wrappers.
module table_read_bound
  import ec_pkg::*;
(
  input logic [TABLE_ADDR_W-1:0] read_addr
);

  always_comb begin
    read_addr_in_table: assert (read_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1));
  end

endmodule

bind ec_table_read table_read_bound read_bound (.*);
