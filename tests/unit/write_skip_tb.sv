// Refresh write skip of one partition, watched at the table wrappers' ports.
module write_skip_tb;

  import ec_pkg::*;

  localparam int QUIET = 320;               // quiet edges before the first skipped write
  localparam int LATE = 6;                  // edges from a load request or a reset release to the count's restart

  logic clk = 1'b0;
  logic clock_run = 1'b1;
  logic rst_n = 1'b0;

  always #4 if (clock_run) clk = ~clk;

  // PARTITION
  logic [SYMBOL_W-1:0]     symbol = '0;
  logic                    error_valid = 1'b0;
  logic [3:0][ERROR_W-1:0] error = '0;
  logic                    echo_lms_enable = 1'b0;
  logic                    next_lms_enable = 1'b0;
  logic                    coef_req = 1'b0;
  logic                    coef_write = 1'b0;
  logic [COEF_INDEX_W-1:0] coef_index = '0;
  logic [COEF_DATA_W-1:0]  coef_wdata = '0;
  logic [COEF_DATA_W-1:0]  coef_rdata;
  logic [ECHO_EST_W-1:0]   est_echo;
  logic [NEXT_EST_W-1:0]   est_next1;
  logic [NEXT_EST_W-1:0]   est_next2;
  logic [NEXT_EST_W-1:0]   est_next3;
  logic                    pair_ready;
  logic                    pair_alive;
  logic [1:0]              scan_out;
  logic                    memtest_busy;
  logic                    memtest_done;
  logic [5:0]              memtest_fail;

  ec_pair dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .scan_mode           (1'b0),
    .scan_en             (1'b0),
    .scan_in             (2'b00),
    .scan_out            (scan_out),
    .hist_clear          (1'b0),
    .symbol              (symbol),
    .error_valid         (error_valid),
    .error_own           (error[0]),
    .error_v1            (error[1]),
    .error_v2            (error[2]),
    .error_v3            (error[3]),
    .echo_lms_enable     (echo_lms_enable),
    .next_lms_enable     (next_lms_enable),
    .mu_echo             (3'd2),
    .mu_next             (3'd1),
    .dead_zone           ('0),
    .loop_delay          ('0),
    .coef_req            (coef_req),
    .coef_write          (coef_write),
    .coef_index          (coef_index),
    .coef_wdata          (coef_wdata),
    .coef_rdata          (coef_rdata),
    .est_echo            (est_echo),
    .est_next1           (est_next1),
    .est_next2           (est_next2),
    .est_next3           (est_next3),
    .pair_ready          (pair_ready),
    .pair_alive          (pair_alive),
    .memtest_start       (1'b0),
    .memtest_inject      (1'b0),
    .memtest_inject_bank ('0),
    .memtest_inject_code ('0),
    .memtest_inject_bit  ('0),
    .memtest_busy        (memtest_busy),
    .memtest_done        (memtest_done),
    .memtest_fail        (memtest_fail)
  );

  // WRAPPER PORTS
  // Only the wrappers' ports are watched, so that other memories behind the
  // same wrapper keep this test.
  logic [2:0]                          port_valid;
  logic [2:0]                          port_skip;
  logic [2:0][TABLE_ADDR_W-1:0]        port_addr;
  logic [2:0][TABLE_DATA_W-1:0]        port_data;

  assign port_valid = {dut.u_table_next_high.write_valid, dut.u_table_next_low.write_valid,
                       dut.u_table_echo.write_valid};
  assign port_skip = {dut.u_table_next_high.write_skip, dut.u_table_next_low.write_skip,
                      dut.u_table_echo.write_skip};
  assign port_addr = {dut.u_table_next_high.write_addr, dut.u_table_next_low.write_addr,
                      dut.u_table_echo.write_addr};
  assign port_data = {TABLE_DATA_W'(dut.u_table_next_high.write_data), TABLE_DATA_W'(dut.u_table_next_low.write_data),
                      dut.u_table_echo.write_data};

  // COEFFICIENT CHANGES
  logic [7:0][ECHO_COEF_W-1:0]  echo_coef;
  logic [23:0][NEXT_COEF_W-1:0] next_coef;

  assign echo_coef = dut.echo_coef[7:0];
  assign next_coef = dut.next_coef;

  // MONITOR
  // The stored word of every address is kept from the writes that the wrappers
  // pass on, and survives a partition reset as the macro's does.
  string table_name [3] = '{"u_table_echo", "u_table_next_low", "u_table_next_high"};
  int unsigned edges = 0;
  int unsigned change_edge = 0;             // last edge at which a table coefficient changed, or the reset released
  int unsigned first_skip_edge = 0;
  logic [TABLE_DATA_W-1:0] stored [3][TABLE_WORDS];
  bit known [3][TABLE_WORDS];
  int unsigned done_count [3];
  int unsigned skip_count [3];
  int errors = 0;
  logic [7:0][ECHO_COEF_W-1:0]  echo_before;
  logic [23:0][NEXT_COEF_W-1:0] next_before;
  logic was_skipping = 1'b0;
  logic watching = 1'b0;                    // set at the first release of the reset

  task automatic error_at(string text);
    errors++;
    if (errors <= 20) $error("edge %0d: %s", edges, text);
  endtask

  always @(posedge clk) begin
    edges <= edges + 1;
    echo_before <= echo_coef;
    next_before <= next_coef;
    if (echo_coef != echo_before || next_coef != next_before || !dut.u_table_echo.reset_n) begin
      change_edge <= edges;
    end

    if (port_valid != {3{port_valid[0]}} || port_skip != {3{port_skip[0]}} || port_addr != {3{port_addr[0]}}) begin
      error_at("the three wrappers disagree on the write");
    end

    for (int t = 0; t < 3; t++) begin
      if (!watching || port_valid[t] !== 1'b1) begin
      end else if (port_addr[t] >= TABLE_WORDS) begin
        error_at($sformatf("%s writes address %0d", table_name[t], port_addr[t]));
      end else if (!port_skip[t]) begin
        stored[t][port_addr[t]] = port_data[t];
        known[t][port_addr[t]] = 1'b1;
        done_count[t]++;
      end else begin
        skip_count[t]++;
        if (!known[t][port_addr[t]] || stored[t][port_addr[t]] !== port_data[t]) begin
          error_at($sformatf("%s skips address %0d, which holds %h, where the refresh writes %h",
                             table_name[t], port_addr[t], stored[t][port_addr[t]], port_data[t]));
        end
      end
    end

    if (watching && port_valid[0] && port_skip[0] && edges - change_edge < QUIET) begin
      error_at($sformatf("a write is skipped %0d edges after the last coefficient change", edges - change_edge));
    end
    if (port_valid[0] && port_skip[0] && !was_skipping) first_skip_edge <= edges;
    was_skipping <= port_valid[0] && port_skip[0];
  end

  // STEPS
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic coef_access(bit write, int index, int value);
    @(negedge clk);
    coef_req = 1'b1;
    coef_write = write;
    coef_index = COEF_INDEX_W'(index);
    coef_wdata = COEF_DATA_W'(value);
    @(negedge clk);
    coef_req = 1'b0;
    coef_write = 1'b0;
  endtask

  // expect_restart: the count restarts at edge `from`, no write is skipped for
  // QUIET edges after it, and skipping starts within LATE edges more.
  task automatic expect_restart(string what, int unsigned from);
    int unsigned start;
    int unsigned first = 0;
    start = edges;
    while (edges < from + QUIET + LATE && first == 0) begin
      @(posedge clk);
      #1;
      if (port_valid[0] && port_skip[0]) first = edges;
    end
    if (first == 0) begin
      error_at($sformatf("%s: no write skipped %0d edges after the load", what, edges - from));
    end else if (first - from < QUIET) begin
      error_at($sformatf("%s: a write is skipped %0d edges after the load", what, first - from));
    end else begin
      $display("%s: skipping again %0d edges after the load", what, first - from);
    end
  endtask

  task automatic expect_skipping(string what, int n);
    int unsigned done_before;
    done_before = done_count[0];
    cycles(n);
    if (done_count[0] != done_before) begin
      error_at($sformatf("%s: %0d writes done where every write is skipped", what, done_count[0] - done_before));
    end
  endtask

  task automatic reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(length);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // TEST
  int unsigned load_edge;
  int unsigned lms_end;
  int offsets [7] = '{0, 1, 150, QUIET - 2, QUIET - 1, QUIET, QUIET + 1};

  initial begin
    for (int t = 0; t < 3; t++) begin
      done_count[t] = 0;
      skip_count[t] = 0;
      for (int a = 0; a < TABLE_WORDS; a++) known[t][a] = 1'b0;
    end

    // Power-up: every address is written before the first skip.
    cycles(4);
    @(negedge clk);
    rst_n = 1'b1;
    watching = 1'b1;
    load_edge = edges;
    expect_restart("power-up", load_edge);
    for (int a = 0; a < TABLE_WORDS; a++) begin
      if (!known[0][a]) error_at($sformatf("address %0d is skipped before it was written", a));
    end
    expect_skipping("after power-up", 2 * TABLE_WORDS);

    // Configuration writes of table words, a new value and the held value.
    coef_access(1'b1, 3, 20'h01234);
    load_edge = edges;
    expect_restart("echo tap 3 written", load_edge);
    coef_access(1'b1, NEXT_INDEX_BASE + 9, 0);
    load_edge = edges;
    expect_restart("NEXT word 9 written with its own value", load_edge);
    coef_access(1'b1, 0, 20'hF0000);
    load_edge = edges;
    expect_restart("echo tap 0 written", load_edge);

    // Accesses that load no table word.
    coef_access(1'b1, 20, 20'h00456);
    coef_access(1'b0, 3, 0);
    coef_access(1'b1, 127, 20'h00789);
    expect_skipping("after a tail write, a read and a write of an unused index", TABLE_WORDS);

    // A load at the quiet count's edges around the start of the skip.
    for (int i = 0; i < 7; i++) begin
      coef_access(1'b1, NEXT_INDEX_BASE + i, 100 + i);
      load_edge = edges;
      cycles(offsets[i]);
      coef_access(1'b1, NEXT_INDEX_BASE + 8 + i, 200 + i);
      load_edge = edges;
      expect_restart($sformatf("second load %0d edges after the first", offsets[i]), load_edge);
    end

    // LMS on every word, then off.
    echo_lms_enable = 1'b1;
    next_lms_enable = 1'b1;
    for (int n = 0; n < 200; n++) begin
      @(negedge clk);
      symbol = SYMBOL_W'($urandom_range(0, 4) - 2);
      error_valid = 1'b1;
      for (int i = 0; i < 4; i++) error[i] = ERROR_W'($urandom_range(1, 40) * ((n + i) % 3 == 0 ? -1 : 1));
    end
    @(negedge clk);
    error_valid = 1'b0;
    echo_lms_enable = 1'b0;
    next_lms_enable = 1'b0;
    lms_end = edges;
    cycles(QUIET + 2 * LATE);
    if (!(port_valid[0] && port_skip[0])) begin
      error_at($sformatf("no write skipped %0d edges after LMS was turned off", edges - lms_end));
    end else begin
      $display("LMS: skipping again %0d edges after the last coefficient change", first_skip_edge - change_edge);
    end
    expect_skipping("after LMS", TABLE_WORDS);

    // Partition resets in the skip and in the count.
    reset_pulse(1);
    load_edge = edges;
    expect_restart("reset of one edge in the skip", load_edge);
    coef_access(1'b1, 5, 20'h00077);
    cycles(150);
    reset_pulse(3);
    load_edge = edges;
    expect_restart("reset in the count", load_edge);

    // Clock stop in the count: the count is in edges, not time.
    coef_access(1'b1, 6, 20'h00066);
    load_edge = edges;
    cycles(100);
    @(negedge clk);
    clock_run = 1'b0;
    #2000;
    clock_run = 1'b1;
    expect_restart("clock stopped in the count", load_edge);
    expect_skipping("after the clock stop", TABLE_WORDS);

    for (int t = 0; t < 3; t++) begin
      $display("SKIP %s writes %0d skipped %0d", table_name[t], done_count[t], skip_count[t]);
    end
    if (errors == 0 && skip_count[0] > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #10ms;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
