// Table read alone, with a window of five-level symbols and every other input free.
module fold_top
  import ec_pkg::*;
(
  input logic                     clk,
  input logic                     reset_n,
  input logic                     hist_clear,
  input logic [3:0][SYMBOL_W-1:0] window,
  input logic                     first_pass,
  input logic [TABLE_DATA_W-1:0]  read_echo,
  input logic [3*NEXT_PS_W-1:0]   read_next_low,
  input logic [3*NEXT_PS_W-1:0]   read_next_high
);

  ec_table_read table_read (
    .clk,
    .reset_n,
    .hist_clear,
    .window,
    .first_pass,
    .read_addr      (),
    .read_echo,
    .read_next_low,
    .read_next_high,
    .echo_low       (),
    .echo_high      (),
    .next_low       (),
    .next_high      ()
  );

  // FIVE-LEVEL SYMBOLS
  // Codes 3, -4 and -3 never reach the line, because the top's symbol input
  // register replaces them by 0. The symbol path case proves it.
  always_comb begin
    symbol_0_five_level: assume ($signed(window[0]) >= -3'sd2 && $signed(window[0]) <= 3'sd2);
    symbol_1_five_level: assume ($signed(window[1]) >= -3'sd2 && $signed(window[1]) <= 3'sd2);
    symbol_2_five_level: assume ($signed(window[2]) >= -3'sd2 && $signed(window[2]) <= 3'sd2);
    symbol_3_five_level: assume ($signed(window[3]) >= -3'sd2 && $signed(window[3]) <= 3'sd2);
  end

endmodule
