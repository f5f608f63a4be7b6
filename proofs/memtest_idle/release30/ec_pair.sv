// Release 3.0's ec_pair: git show 63a6020:rtl/ec_pair.sv, unchanged below this line.
// Echo and NEXT canceller partition of one transmit pair.
module ec_pair
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]              scan_in,            // used once the chains are stitched
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]              scan_out,
  input  logic                    hist_clear,
  input  logic [SYMBOL_W-1:0]     symbol,
  input  logic                    error_valid,
  input  logic [ERROR_W-1:0]      error_own,
  input  logic [ERROR_W-1:0]      error_v1,
  input  logic [ERROR_W-1:0]      error_v2,
  input  logic [ERROR_W-1:0]      error_v3,
  input  logic                    echo_lms_enable,
  input  logic                    next_lms_enable,
  input  logic [MU_W-1:0]         mu_echo,
  input  logic [MU_W-1:0]         mu_next,
  input  logic [DEAD_ZONE_W-1:0]  dead_zone,
  input  logic [LOOP_DELAY_W-1:0] loop_delay,
  input  logic                    coef_req,
  input  logic                    coef_write,
  input  logic [COEF_INDEX_W-1:0] coef_index,
  input  logic [COEF_DATA_W-1:0]  coef_wdata,
  output logic [COEF_DATA_W-1:0]  coef_rdata,
  output logic [ECHO_EST_W-1:0]   est_echo,
  output logic [NEXT_EST_W-1:0]   est_next1,
  output logic [NEXT_EST_W-1:0]   est_next2,
  output logic [NEXT_EST_W-1:0]   est_next3,
  output logic                    pair_ready,
  output logic                    pair_alive
);

  localparam int DELAY_TAPS = 1 << LOOP_DELAY_W;
  localparam int LINE = (ECHO_TAPS > DELAY_TAPS) ? ECHO_TAPS : DELAY_TAPS;

  // SCAN
  // Chains are stitched after placement, so the ports only hold their place here.
  assign scan_out = 2'b00;

  // RESET
  logic reset_n;

  ec_reset_sync #(
    .RETIME (1)
  ) u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (reset_n)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pair_alive <= 1'b0;
    end else begin
      pair_alive <= 1'b1;
    end
  end

  // SYMBOL LINE
  logic [LINE-1:0][SYMBOL_W-1:0] line_q;              // y_0 .. y_(7+TAIL_TAPS), at least y_31

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      line_q <= '0;
    end else if (hist_clear) begin
      line_q <= '0;
    end else begin
      line_q <= {line_q[LINE-2:0], symbol};
    end
  end

  // ERROR AND HISTORY
  logic                          error_e2_valid;
  logic [3:0]                    error_nonzero;
  logic [3:0]                    error_negative;
  logic [ECHO_TAPS-1:0][SYMBOL_W-1:0] history;

  ec_lms_error u_lms_error (
    .clk            (clk),
    .reset_n        (reset_n),
    .hist_clear     (hist_clear),
    .error_valid    (error_valid),
    .error          ({error_v3, error_v2, error_v1, error_own}),
    .dead_zone      (dead_zone),
    .loop_delay     (loop_delay),
    .symbols        (line_q[DELAY_TAPS-1:0]),
    .valid          (error_e2_valid),
    .error_nonzero  (error_nonzero),
    .error_negative (error_negative),
    .history        (history)
  );

  // COEFFICIENT ACCESS
  logic [ECHO_TAPS-1:0][ECHO_COEF_W-1:0] echo_coef;
  logic [23:0][NEXT_COEF_W-1:0]          next_coef;
  logic [ECHO_TAPS-1:0]                  echo_write;
  logic [23:0]                      next_write;
  logic [COEF_DATA_W-1:0]           write_data;

  ec_coeff_access u_coeff_access (
    .clk        (clk),
    .reset_n    (reset_n),
    .coef_req   (coef_req),
    .coef_write (coef_write),
    .coef_index (coef_index),
    .coef_wdata (coef_wdata),
    .echo_coef  (echo_coef),
    .next_coef  (next_coef),
    .echo_write (echo_write),
    .next_write (next_write),
    .write_data (write_data),
    .coef_rdata (coef_rdata)
  );

  // TABLE COEFFICIENTS
  logic table_load;

  ec_table_coeffs u_table_coeffs (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .history        (history[7:0]),
    .echo_enable    (error_e2_valid && echo_lms_enable),
    .next_enable    (error_e2_valid && next_lms_enable),
    .error_nonzero  (error_nonzero),
    .error_negative (error_negative),
    .mu_echo        (mu_echo),
    .mu_next        (mu_next),
    .echo_write     (echo_write[7:0]),
    .next_write     (next_write),
    .write_data     (write_data),
    .echo_coef      (echo_coef[7:0]),
    .next_coef      (next_coef),
    .table_load     (table_load)
  );

  // TAIL
  logic [TAIL_SUM_W-1:0] tail_sum;

  ec_tail u_tail (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (scan_en),
    .hist_clear     (hist_clear),
    .symbols        (line_q[ECHO_TAPS-1:8]),
    .history        (history[ECHO_TAPS-1:8]),
    .lms_enable     (error_e2_valid && echo_lms_enable),
    .error_nonzero  (error_nonzero[0]),
    .error_negative (error_negative[0]),
    .mu             (mu_echo),
    .write_strobe   (echo_write[ECHO_TAPS-1:8]),
    .write_data     (write_data),
    .coef           (echo_coef[ECHO_TAPS-1:8]),
    .tail_sum       (tail_sum)
  );

  // REFRESH
  logic                          table_write_valid;
  logic                          table_write_skip;
  logic [TABLE_ADDR_W-1:0]       table_write_addr;
  logic [TABLE_DATA_W-1:0]       table_write_echo;
  logic [3*NEXT_PS_W-1:0]        table_write_next_low;
  logic [3*NEXT_PS_W-1:0]        table_write_next_high;

  ec_table_refresh u_table_refresh (
    .clk             (clk),
    .reset_n         (reset_n),
    .echo_coef       (echo_coef[7:0]),
    .next_coef       (next_coef),
    .coef_load       (table_load),
    .write_valid     (table_write_valid),
    .write_skip      (table_write_skip),
    .write_addr      (table_write_addr),
    .write_echo      (table_write_echo),
    .write_next_low  (table_write_next_low),
    .write_next_high (table_write_next_high),
    .first_pass      (pair_ready)
  );

  // TABLES
  logic [TABLE_ADDR_W-1:0]  table_read_addr;
  logic [TABLE_DATA_W-1:0]  table_read_echo;
  logic [3*NEXT_PS_W-1:0]   table_read_next_low;
  logic [3*NEXT_PS_W-1:0]   table_read_next_high;

  ec_table_ram #(
    .WIDTH (TABLE_DATA_W)
  ) u_table_echo (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (table_write_valid),
    .write_skip  (table_write_skip),
    .write_addr  (table_write_addr),
    .write_data  (table_write_echo),
    .read_addr   (table_read_addr),
    .read_data   (table_read_echo)
  );

  ec_table_ram #(
    .WIDTH (3 * NEXT_PS_W)
  ) u_table_next_low (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (table_write_valid),
    .write_skip  (table_write_skip),
    .write_addr  (table_write_addr),
    .write_data  (table_write_next_low),
    .read_addr   (table_read_addr),
    .read_data   (table_read_next_low)
  );

  ec_table_ram #(
    .WIDTH (3 * NEXT_PS_W)
  ) u_table_next_high (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (table_write_valid),
    .write_skip  (table_write_skip),
    .write_addr  (table_write_addr),
    .write_data  (table_write_next_high),
    .read_addr   (table_read_addr),
    .read_data   (table_read_next_high)
  );

  // TABLE READ
  logic [ECHO_PS_W-1:0]      echo_low;
  logic [ECHO_PS_W-1:0]      echo_high;
  logic [2:0][NEXT_PS_W-1:0] next_low;
  logic [2:0][NEXT_PS_W-1:0] next_high;

  ec_table_read u_table_read (
    .clk            (clk),
    .reset_n        (reset_n),
    .hist_clear     (hist_clear),
    .window         (line_q[3:0]),
    .first_pass     (pair_ready),
    .read_addr      (table_read_addr),
    .read_echo      (table_read_echo),
    .read_next_low  (table_read_next_low),
    .read_next_high (table_read_next_high),
    .echo_low       (echo_low),
    .echo_high      (echo_high),
    .next_low       (next_low),
    .next_high      (next_high)
  );

  // ESTIMATES
  logic [2:0][NEXT_EST_W-1:0] est_next;

  ec_estimate u_estimate (
    .clk        (clk),
    .reset_n    (reset_n),
    .hist_clear (hist_clear),
    .echo_low   (echo_low),
    .echo_high  (echo_high),
    .tail_sum   (tail_sum),
    .next_low   (next_low),
    .next_high  (next_high),
    .est_echo   (est_echo),
    .est_next   (est_next)
  );

  assign est_next1 = est_next[0];
  assign est_next2 = est_next[1];
  assign est_next3 = est_next[2];

endmodule
