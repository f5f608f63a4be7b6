// Bound on the code that the memory test gives the three table wrappers.
module table_test_bound
  import ec_pkg::*;
(
  input logic [TABLE_ADDR_W-1:0] test_addr
);

  always_comb begin
    test_addr_in_banks: assert (test_addr <= TABLE_ADDR_W'(TEST_WORDS - 1));
  end

endmodule

bind ec_table_test table_test_bound test_bound (.*);
