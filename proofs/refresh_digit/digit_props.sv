// Bounds on the refresh address and its base-5 digits in every state reached from reset.
module refresh_digit_props
  import ec_pkg::*;
#(
  parameter int LAST_ADDR = TABLE_WORDS - 1
) (
  input logic [TABLE_ADDR_W-1:0] addr_q,
  input logic [3:0][2:0]         digit_q
);

  logic [9:0] digit_value;

  always_comb begin
    digit_value = 10'(digit_q[0]) + 10'd5 * 10'(digit_q[1]) + 10'd25 * 10'(digit_q[2])
                + 10'd125 * 10'(digit_q[3]);

    // CLAIM
    digit_3_below_3: assert (digit_q[3] <= 3'd2);

    // INDUCTION STRENGTHENING
    // The invariant run proves these too. Without them the claim is not
    // inductive, because digits 2444 (address 374) look legal on their own.
    address_in_table: assert (addr_q <= TABLE_ADDR_W'(LAST_ADDR));
    digits_track_address: assert (digit_value == 10'(addr_q));
    digit_0_in_range: assert (digit_q[0] <= 3'd4);
    digit_1_in_range: assert (digit_q[1] <= 3'd4);
    digit_2_in_range: assert (digit_q[2] <= 3'd4);
    digit_3_in_range: assert (digit_q[3] <= 3'd4);
  end

endmodule

bind ec_table_refresh refresh_digit_props #(.LAST_ADDR(LAST_ADDR)) digit_props (.*);
