// Table read and estimates against a copy with the NEXT chain changed, behind the partition's reset synchronizer.
module chain_miter
  import ec_pkg::*;
#(
  parameter bit SCAN_FREE = 0
) (
  input logic                     clk,
  input logic                     rst_n,
  input logic                     scan_mode,
  input logic                     hist_clear,
  input logic [3:0][SYMBOL_W-1:0] window,
  input logic                     first_pass,
  input logic [TABLE_DATA_W-1:0]  read_echo,
  input logic [3*NEXT_PS_W-1:0]   read_next_low,
  input logic [3*NEXT_PS_W-1:0]   read_next_high,
  input logic [TAIL_SUM_W-1:0]    tail_sum
);

  // RESET
  // Both copies share one synchronizer, as its retiming flops have no reset
  // and would otherwise start apart. The functional modes hold scan_mode low.
  logic scan_select;
  logic reset_n;

  assign scan_select = SCAN_FREE ? scan_mode : 1'b0;

  ec_reset_sync #(
    .RETIME (1)
  ) reset_sync (
    .clk,
    .rst_n,
    .scan_mode  (scan_select),
    .rst_sync_n (reset_n)
  );

  // ORIGINAL
  logic [TABLE_ADDR_W-1:0]    original_addr;
  logic [ECHO_PS_W-1:0]       original_echo_low, original_echo_high;
  logic [2:0][NEXT_PS_W-1:0]  original_next_low, original_next_high;
  logic [ECHO_EST_W-1:0]      original_est_echo;
  logic [2:0][NEXT_EST_W-1:0] original_est_next;

  ec_table_read original_read (
    .clk,
    .reset_n,
    .hist_clear,
    .window,
    .first_pass,
    .read_addr      (original_addr),
    .read_echo,
    .read_next_low,
    .read_next_high,
    .echo_low       (original_echo_low),
    .echo_high      (original_echo_high),
    .next_low       (original_next_low),
    .next_high      (original_next_high)
  );

  ec_estimate original_estimate (
    .clk,
    .reset_n,
    .hist_clear,
    .echo_low  (original_echo_low),
    .echo_high (original_echo_high),
    .tail_sum,
    .next_low  (original_next_low),
    .next_high (original_next_high),
    .est_echo  (original_est_echo),
    .est_next  (original_est_next)
  );

  // MUTANT
  logic [TABLE_ADDR_W-1:0]    mutant_addr;
  logic [ECHO_PS_W-1:0]       mutant_echo_low, mutant_echo_high;
  logic [2:0][NEXT_PS_W-1:0]  mutant_next_low, mutant_next_high;
  logic [ECHO_EST_W-1:0]      mutant_est_echo;
  logic [2:0][NEXT_EST_W-1:0] mutant_est_next;

  ec_table_read_mutant mutant_read (
    .clk,
    .reset_n,
    .hist_clear,
    .window,
    .first_pass,
    .read_addr      (mutant_addr),
    .read_echo,
    .read_next_low,
    .read_next_high,
    .echo_low       (mutant_echo_low),
    .echo_high      (mutant_echo_high),
    .next_low       (mutant_next_low),
    .next_high      (mutant_next_high)
  );

  ec_estimate mutant_estimate (
    .clk,
    .reset_n,
    .hist_clear,
    .echo_low  (mutant_echo_low),
    .echo_high (mutant_echo_high),
    .tail_sum,
    .next_low  (mutant_next_low),
    .next_high (mutant_next_high),
    .est_echo  (mutant_est_echo),
    .est_next  (mutant_est_next)
  );

  // RESET AT THE START
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!rst_n && !reset_n);
    end
  end

  // OUTPUTS
  always_comb begin
    read_addr_equal: assert (mutant_addr == original_addr);
    est_echo_equal: assert (mutant_est_echo == original_est_echo);
    est_next1_equal: assert (mutant_est_next[0] == original_est_next[0]);
    est_next2_equal: assert (mutant_est_next[1] == original_est_next[1]);
    est_next3_equal: assert (mutant_est_next[2] == original_est_next[2]);
  end

endmodule
