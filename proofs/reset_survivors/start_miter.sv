// Memory test controller against a copy with the start register changed, behind the partition's reset synchronizer.
module start_miter
  import ec_pkg::*;
#(
  parameter bit START_FREE = 0
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    start_request,
  input logic                    inject,
  input logic [2:0]              inject_bank,
  input logic [TABLE_ADDR_W-1:0] inject_code,
  input logic [4:0]              inject_bit,
  input logic [LOOP_DELAY_W-1:0] loop_delay,
  input logic                    first_pass,
  input logic [TABLE_DATA_W-1:0] capture_echo,
  input logic [3*NEXT_PS_W-1:0]  capture_next_low,
  input logic [3*NEXT_PS_W-1:0]  capture_next_high
);

  // RESET
  // The functional modes hold scan_mode and scan_en low. Every reset is held
  // low for at least 40 ns, five clk_sym edges, as the specification asks.
  logic       reset_n;
  logic [2:0] low_edges = '0;

  ec_reset_sync #(
    .RETIME (1)
  ) reset_sync (
    .clk,
    .rst_n,
    .scan_mode  (1'b0),
    .rst_sync_n (reset_n)
  );

  always_ff @(posedge clk) begin
    if (rst_n) begin
      low_edges <= '0;
    end else if (low_edges != 3'd7) begin
      low_edges <= low_edges + 3'd1;
    end
  end

  always_comb begin
    if (rst_n && low_edges != '0) begin
      reset_length: assume (low_edges >= 3'd5);
    end
  end

  // START
  // The top's start register loads a start only for a partition whose alive
  // register is set, and never at two edges in a row, since each start is a
  // configuration write of its own. START_FREE drops both rules.
  logic alive_q;
  logic start;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      alive_q <= 1'b0;
    end else begin
      alive_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    start <= start_request && (START_FREE || (alive_q && !start));
  end

  // COPIES
  logic                     original_restart, mutant_restart;
  logic                     original_march, mutant_march;
  logic                     original_write, mutant_write;
  logic                     original_read, mutant_read;
  logic [TABLE_ADDR_W-1:0]  original_addr, mutant_addr;
  logic [1:0]               original_data, mutant_data;
  logic                     original_busy, mutant_busy;
  logic                     original_done, mutant_done;
  logic [5:0]               original_fail, mutant_fail;
  logic [2*COEF_DATA_W-1:0] original_record, mutant_record;

  ec_table_test original (
    .clk,
    .reset_n,
    .scan_en           (1'b0),
    .start,
    .inject,
    .inject_bank,
    .inject_code,
    .inject_bit,
    .loop_delay,
    .first_pass,
    .restart           (original_restart),
    .march             (original_march),
    .test_write        (original_write),
    .test_read         (original_read),
    .test_addr         (original_addr),
    .test_data         (original_data),
    .capture_echo,
    .capture_next_low,
    .capture_next_high,
    .busy              (original_busy),
    .done              (original_done),
    .fail              (original_fail),
    .record            (original_record)
  );

  ec_table_test_mutant mutant (
    .clk,
    .reset_n,
    .scan_en           (1'b0),
    .start,
    .inject,
    .inject_bank,
    .inject_code,
    .inject_bit,
    .loop_delay,
    .first_pass,
    .restart           (mutant_restart),
    .march             (mutant_march),
    .test_write        (mutant_write),
    .test_read         (mutant_read),
    .test_addr         (mutant_addr),
    .test_data         (mutant_data),
    .capture_echo,
    .capture_next_low,
    .capture_next_high,
    .busy              (mutant_busy),
    .done              (mutant_done),
    .fail              (mutant_fail),
    .record            (mutant_record)
  );

  // RESET AT THE START
  // The proof starts in the partition's reset, held for its first five edges.
  logic [2:0] start_edges = '0;

  always_ff @(posedge clk) begin
    if (start_edges != 3'd5) begin
      start_edges <= start_edges + 3'd1;
    end
  end

  always_comb begin
    if (start_edges != 3'd5) begin
      start_in_reset: assume (!rst_n && !reset_n);
    end
  end

  // OUTPUTS
  // Every output is compared at every step but restart, which is compared
  // out of reset: in reset it reaches only the refresh's registers, the table
  // read's ready register and the enables of the controller's own clock
  // gates, whose registers the same reset holds.
  always_comb begin
    busy_equal: assert (mutant_busy == original_busy);
    done_equal: assert (mutant_done == original_done);
    fail_equal: assert (mutant_fail == original_fail);
    record_equal: assert (mutant_record == original_record);
    march_equal: assert (mutant_march == original_march);
    write_equal: assert (mutant_write == original_write);
    read_equal: assert (mutant_read == original_read);
    addr_equal: assert (mutant_addr == original_addr);
    data_equal: assert (mutant_data == original_data);
    if (reset_n) begin
      restart_equal: assert (mutant_restart == original_restart);
    end
  end

endmodule
