// Release 4.0's partition one level down, the candidate of the idle memory test proof.
module memtest_idle_release40
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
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
  output logic                    pair_alive,
  input  logic                    memtest_start,
  input  logic                    memtest_inject,
  input  logic [2:0]              memtest_inject_bank,
  input  logic [TABLE_ADDR_W-1:0] memtest_inject_code,
  input  logic [4:0]              memtest_inject_bit,
  output logic                    memtest_busy,
  output logic                    memtest_done,
  output logic [5:0]              memtest_fail
);

  ec_pair pair (.*);

endmodule
