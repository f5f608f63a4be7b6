// Echo and NEXT canceller of a 1000BASE-T receiver, built from four partitions and a central datapath.
module greengage_ec
  import ec_pkg::*;
(
  input  logic                 clk_sym,
  input  logic                 clk_mgmt,
  input  logic                 clk_scan,
  input  logic                 rst_sym_n,
  input  logic                 rst_mgmt_n,
  input  logic [3:0]           rst_pair_n,
  input  logic [SAMPLE_W-1:0]  afe_sample0,
  input  logic [SAMPLE_W-1:0]  afe_sample1,
  input  logic [SAMPLE_W-1:0]  afe_sample2,
  input  logic [SAMPLE_W-1:0]  afe_sample3,
  input  logic [SYMBOL_W-1:0]  pcs_symbol0,
  input  logic [SYMBOL_W-1:0]  pcs_symbol1,
  input  logic [SYMBOL_W-1:0]  pcs_symbol2,
  input  logic [SYMBOL_W-1:0]  pcs_symbol3,
  input  logic                 pcs_symbol_valid,
  input  logic                 pcs_lpi_quiet,
  input  logic                 pcs_lpi_wake,
  input  logic [ERROR_W-1:0]   dec_error0,
  input  logic [ERROR_W-1:0]   dec_error1,
  input  logic [ERROR_W-1:0]   dec_error2,
  input  logic [ERROR_W-1:0]   dec_error3,
  input  logic                 dec_error_valid,
  output logic [OUT_W-1:0]     dec_sample0,
  output logic [OUT_W-1:0]     dec_sample1,
  output logic [OUT_W-1:0]     dec_sample2,
  output logic [OUT_W-1:0]     dec_sample3,
  output logic                 dec_sample_valid,
  input  logic [7:0]           cfg_in_data,
  input  logic                 cfg_in_valid,
  output logic                 cfg_in_ready,
  output logic [7:0]           cfg_out_data,
  output logic                 cfg_out_valid,
  input  logic                 cfg_out_ready,
  input  logic                 scan_mode,
  input  logic                 scan_en,
  input  logic [7:0]           scan_in,
  output logic [7:0]           scan_out
);

  // CLOCKS AND RESETS
  logic clk_sym_free;
  logic clk_mgmt_mux;
  logic clk_datapath;
  logic [3:0] clk_pair;
  logic rst_sym_sync_n;
  logic rst_mgmt_sync_n;
  logic rst_sym_mgmt_sync_n;
  logic rst_sym_mgmt_n;                      // the decoder's view, retimed
  logic [3:0] rst_pair_raw_n;

  // CONTROLLER
  logic accept;
  logic gate_enable;
  logic hist_clear;
  logic [1:0] lpi_state;

  // SETTINGS
  logic echo_lms_enable;
  logic next_lms_enable;
  logic [1:0] symbol_delay;
  logic [3:0] sample_delay;
  logic [LOOP_DELAY_W-1:0] loop_delay;
  logic [MU_W-1:0] mu_echo;
  logic [MU_W-1:0] mu_next;
  logic [DEAD_ZONE_W-1:0] dead_zone;

  // CROSSING
  logic req;
  logic ack;
  logic held_write;
  logic [15:0] held_address;
  logic [21:0] held_data;
  logic [1:0] held_status;
  logic [23:0] held_rdata;

  // DATAPATH
  logic [3:0][SYMBOL_W-1:0] symbol;
  logic [3:0] illegal_seen;
  logic [3:0] illegal_clear;
  logic [3:0][SAMPLE_W-1:0] sample;
  logic [3:0] sample_valid;
  logic error_valid;
  logic [3:0][ERROR_W-1:0] error_own;
  logic [3:0][ERROR_W-1:0] error_v1;
  logic [3:0][ERROR_W-1:0] error_v2;
  logic [3:0][ERROR_W-1:0] error_v3;
  logic [3:0][OUT_W-1:0] cancelled;

  // PARTITION BOUNDARY
  logic [3:0] coef_req;
  logic coef_write;
  logic [COEF_INDEX_W-1:0] coef_index;
  logic [COEF_DATA_W-1:0] coef_wdata;
  logic [3:0][COEF_DATA_W-1:0] coef_rdata;
  logic [3:0][ECHO_EST_W-1:0] est_echo;
  logic [3:0][NEXT_EST_W-1:0] est_next1;
  logic [3:0][NEXT_EST_W-1:0] est_next2;
  logic [3:0][NEXT_EST_W-1:0] est_next3;
  logic [3:0] pair_ready;
  logic [3:0] pair_alive;
  logic [3:0] memtest_start;
  logic memtest_inject;
  logic [2:0] memtest_inject_bank;
  logic [TABLE_ADDR_W-1:0] memtest_inject_code;
  logic [4:0] memtest_inject_bit;
  logic [3:0] memtest_busy;
  logic [3:0] memtest_done;
  logic [3:0][5:0] memtest_fail;

  // SCAN CLOCK SELECT
  ec_clock_mux u_clock_mux_sym (
    .clk_func  (clk_sym),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_sym_free)
  );

  ec_clock_mux u_clock_mux_mgmt (
    .clk_func  (clk_mgmt),
    .clk_scan  (clk_scan),
    .scan_mode (scan_mode),
    .clk_out   (clk_mgmt_mux)
  );

  // CLOCK GATES
  ec_clock_gate u_gate_datapath (
    .clk       (clk_sym_free),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_datapath)
  );

  ec_clock_gate u_gate_pair0 (
    .clk       (clk_sym_free),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_pair[0])
  );

  ec_clock_gate u_gate_pair1 (
    .clk       (clk_sym_free),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_pair[1])
  );

  ec_clock_gate u_gate_pair2 (
    .clk       (clk_sym_free),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_pair[2])
  );

  ec_clock_gate u_gate_pair3 (
    .clk       (clk_sym_free),
    .enable    (gate_enable),
    .scan_en   (scan_en),
    .clk_gated (clk_pair[3])
  );

  // RESET SYNCHRONIZERS
  ec_reset_sync #(
    .RETIME (1'b0)
  ) u_rst_sym (
    .clk        (clk_sym_free),
    .rst_n      (rst_sym_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sym_sync_n)
  );

  ec_reset_sync #(
    .RETIME (1'b0)
  ) u_rst_mgmt (
    .clk        (clk_mgmt_mux),
    .rst_n      (rst_mgmt_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_mgmt_sync_n)
  );

  // The configuration decoder's view of rst_sym_n keeps cfg_in_ready low while
  // the clk_sym side is in reset. The decoder uses it as logic, not on reset
  // pins, so its assertion too reaches the decoder at a clk_mgmt edge, through
  // one retiming flop that has the rest of the clk_mgmt period to settle. A
  // second flop would let the decoder take an acknowledge up to two edges after
  // rst_sym_n falls, by when the clk_sym side can have left a 40 ns reset and
  // started the held request again.
  ec_reset_sync #(
    .RETIME (1'b0)
  ) u_rst_sym_mgmt (
    .clk        (clk_mgmt_mux),
    .rst_n      (rst_sym_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (rst_sym_mgmt_sync_n)
  );

  always_ff @(posedge clk_mgmt_mux) begin
    rst_sym_mgmt_n <= rst_sym_mgmt_sync_n;
  end

  assign rst_pair_raw_n = rst_pair_n & {4{rst_sym_n}};

  // LPI CONTROLLER
  ec_clock_ctrl u_clock_ctrl (
    .clk         (clk_sym_free),
    .rst_n       (rst_sym_sync_n),
    .lpi_quiet   (pcs_lpi_quiet),
    .lpi_wake    (pcs_lpi_wake),
    .loop_delay  (loop_delay),
    .accept      (accept),
    .gate_enable (gate_enable),
    .hist_clear  (hist_clear),
    .lpi_state   (lpi_state)
  );

  // CONFIGURATION
  ec_cfg_packet u_cfg_packet (
    .clk           (clk_mgmt_mux),
    .rst_n         (rst_mgmt_sync_n),
    .sym_rst_n     (rst_sym_mgmt_n),
    .cfg_in_data   (cfg_in_data),
    .cfg_in_valid  (cfg_in_valid),
    .cfg_in_ready  (cfg_in_ready),
    .cfg_out_data  (cfg_out_data),
    .cfg_out_valid (cfg_out_valid),
    .cfg_out_ready (cfg_out_ready),
    .req           (req),
    .ack           (ack),
    .held_write    (held_write),
    .held_address  (held_address),
    .held_data     (held_data),
    .held_status   (held_status),
    .held_rdata    (held_rdata)
  );

  ec_cfg_regs u_cfg_regs (
    .clk                 (clk_sym_free),
    .rst_n               (rst_sym_sync_n),
    .req                 (req),
    .ack                 (ack),
    .held_write          (held_write),
    .held_address        (held_address),
    .held_data           (held_data),
    .held_status         (held_status),
    .held_rdata          (held_rdata),
    .lpi_state           (lpi_state),
    .illegal_seen        (illegal_seen),
    .illegal_clear       (illegal_clear),
    .pair_ready          (pair_ready),
    .pair_alive          (pair_alive),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .symbol_delay        (symbol_delay),
    .sample_delay        (sample_delay),
    .loop_delay          (loop_delay),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .dead_zone           (dead_zone),
    .coef_req            (coef_req),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata),
    .memtest_start       (memtest_start),
    .memtest_inject      (memtest_inject),
    .memtest_inject_bank (memtest_inject_bank),
    .memtest_inject_code (memtest_inject_code),
    .memtest_inject_bit  (memtest_inject_bit),
    .memtest_busy        (memtest_busy),
    .memtest_done        (memtest_done),
    .memtest_fail        (memtest_fail)
  );

  // NORTH SYMBOLS
  ec_symbol_dist u_symbol_dist (
    .clk           (clk_sym_free),
    .rst_n         (rst_sym_sync_n),
    .accept        (accept),
    .symbol_valid  (pcs_symbol_valid),
    .symbol_in     ({pcs_symbol3, pcs_symbol2, pcs_symbol1, pcs_symbol0}),
    .symbol_delay  (symbol_delay),
    .illegal_clear (illegal_clear),
    .symbol_out    (symbol),
    .illegal_seen  (illegal_seen)
  );

  // WEST SAMPLES
  ec_sample_align u_sample_align (
    .clk_free     (clk_sym_free),
    .clk_gated    (clk_datapath),
    .rst_n        (rst_sym_sync_n),
    .accept       (accept),
    .sample_in    ({afe_sample3, afe_sample2, afe_sample1, afe_sample0}),
    .sample_delay (sample_delay),
    .sample_out   (sample),
    .sample_valid (sample_valid)
  );

  // EAST ERRORS
  ec_error_dist u_error_dist (
    .clk_free       (clk_sym_free),
    .clk_gated      (clk_datapath),
    .rst_n          (rst_sym_sync_n),
    .error_in       ({dec_error3, dec_error2, dec_error1, dec_error0}),
    .error_valid_in (dec_error_valid),
    .error_valid    (error_valid),
    .error_own      (error_own),
    .error_v1       (error_v1),
    .error_v2       (error_v2),
    .error_v3       (error_v3)
  );

  // CANCELLATION
  ec_cancel u_cancel (
    .clk              (clk_datapath),
    .rst_n            (rst_sym_sync_n),
    .sample           (sample),
    .sample_valid     (sample_valid),
    .est_echo         (est_echo),
    .est_next1        (est_next1),
    .est_next2        (est_next2),
    .est_next3        (est_next3),
    .dec_sample       (cancelled),
    .dec_sample_valid (dec_sample_valid)
  );

  assign dec_sample0 = cancelled[0];
  assign dec_sample1 = cancelled[1];
  assign dec_sample2 = cancelled[2];
  assign dec_sample3 = cancelled[3];

  // PARTITIONS
  // The partitions' scan outputs stay open here and are joined when the chains are stitched.
  // verilator lint_off PINCONNECTEMPTY
  ec_pair u_pair0 (
    .clk                 (clk_pair[0]),
    .rst_n               (rst_pair_raw_n[0]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[1:0]),
    .scan_out            (),
    .hist_clear          (hist_clear),
    .symbol              (symbol[0]),
    .error_valid         (error_valid),
    .error_own           (error_own[0]),
    .error_v1            (error_v1[0]),
    .error_v2            (error_v2[0]),
    .error_v3            (error_v3[0]),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .dead_zone           (dead_zone),
    .loop_delay          (loop_delay),
    .coef_req            (coef_req[0]),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata[0]),
    .est_echo            (est_echo[0]),
    .est_next1           (est_next1[0]),
    .est_next2           (est_next2[0]),
    .est_next3           (est_next3[0]),
    .pair_ready          (pair_ready[0]),
    .pair_alive          (pair_alive[0]),
    .memtest_start       (memtest_start[0]),
    .memtest_inject      (memtest_inject),
    .memtest_inject_bank (memtest_inject_bank),
    .memtest_inject_code (memtest_inject_code),
    .memtest_inject_bit  (memtest_inject_bit),
    .memtest_busy        (memtest_busy[0]),
    .memtest_done        (memtest_done[0]),
    .memtest_fail        (memtest_fail[0])
  );

  ec_pair u_pair1 (
    .clk                 (clk_pair[1]),
    .rst_n               (rst_pair_raw_n[1]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:2]),
    .scan_out            (),
    .hist_clear          (hist_clear),
    .symbol              (symbol[1]),
    .error_valid         (error_valid),
    .error_own           (error_own[1]),
    .error_v1            (error_v1[1]),
    .error_v2            (error_v2[1]),
    .error_v3            (error_v3[1]),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .dead_zone           (dead_zone),
    .loop_delay          (loop_delay),
    .coef_req            (coef_req[1]),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata[1]),
    .est_echo            (est_echo[1]),
    .est_next1           (est_next1[1]),
    .est_next2           (est_next2[1]),
    .est_next3           (est_next3[1]),
    .pair_ready          (pair_ready[1]),
    .pair_alive          (pair_alive[1]),
    .memtest_start       (memtest_start[1]),
    .memtest_inject      (memtest_inject),
    .memtest_inject_bank (memtest_inject_bank),
    .memtest_inject_code (memtest_inject_code),
    .memtest_inject_bit  (memtest_inject_bit),
    .memtest_busy        (memtest_busy[1]),
    .memtest_done        (memtest_done[1]),
    .memtest_fail        (memtest_fail[1])
  );

  ec_pair u_pair2 (
    .clk                 (clk_pair[2]),
    .rst_n               (rst_pair_raw_n[2]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[5:4]),
    .scan_out            (),
    .hist_clear          (hist_clear),
    .symbol              (symbol[2]),
    .error_valid         (error_valid),
    .error_own           (error_own[2]),
    .error_v1            (error_v1[2]),
    .error_v2            (error_v2[2]),
    .error_v3            (error_v3[2]),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .dead_zone           (dead_zone),
    .loop_delay          (loop_delay),
    .coef_req            (coef_req[2]),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata[2]),
    .est_echo            (est_echo[2]),
    .est_next1           (est_next1[2]),
    .est_next2           (est_next2[2]),
    .est_next3           (est_next3[2]),
    .pair_ready          (pair_ready[2]),
    .pair_alive          (pair_alive[2]),
    .memtest_start       (memtest_start[2]),
    .memtest_inject      (memtest_inject),
    .memtest_inject_bank (memtest_inject_bank),
    .memtest_inject_code (memtest_inject_code),
    .memtest_inject_bit  (memtest_inject_bit),
    .memtest_busy        (memtest_busy[2]),
    .memtest_done        (memtest_done[2]),
    .memtest_fail        (memtest_fail[2])
  );

  ec_pair u_pair3 (
    .clk                 (clk_pair[3]),
    .rst_n               (rst_pair_raw_n[3]),
    .scan_mode           (scan_mode),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:6]),
    .scan_out            (),
    .hist_clear          (hist_clear),
    .symbol              (symbol[3]),
    .error_valid         (error_valid),
    .error_own           (error_own[3]),
    .error_v1            (error_v1[3]),
    .error_v2            (error_v2[3]),
    .error_v3            (error_v3[3]),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .mu_echo             (mu_echo),
    .mu_next             (mu_next),
    .dead_zone           (dead_zone),
    .loop_delay          (loop_delay),
    .coef_req            (coef_req[3]),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata[3]),
    .est_echo            (est_echo[3]),
    .est_next1           (est_next1[3]),
    .est_next2           (est_next2[3]),
    .est_next3           (est_next3[3]),
    .pair_ready          (pair_ready[3]),
    .pair_alive          (pair_alive[3]),
    .memtest_start       (memtest_start[3]),
    .memtest_inject      (memtest_inject),
    .memtest_inject_bank (memtest_inject_bank),
    .memtest_inject_code (memtest_inject_code),
    .memtest_inject_bit  (memtest_inject_bit),
    .memtest_busy        (memtest_busy[3]),
    .memtest_done        (memtest_done[3]),
    .memtest_fail        (memtest_fail[3])
  );

  // verilator lint_on PINCONNECTEMPTY

  // SCAN
  assign scan_out = '0;

endmodule
