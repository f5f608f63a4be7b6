// Saturation of coefficient words next to both rails, at an update edge with a one-step move.
// Every word is written, moved once by LMS with history symbol +1 or -1, and compared with
// sat(value + step) or sat(value - step). The values sit where the saturation compares
// decide: just inside a rail, where a wrong limit would saturate, and just outside it.
module coef_rails_tb;

  import ec_pkg::*;

  localparam int ECHO_MAX = (1 << (ECHO_COEF_W - 1)) - 1;
  localparam int NEXT_MAX = (1 << (NEXT_COEF_W - 1)) - 1;
  // mu = 2 for echo and tail, 1 for NEXT: a step of one is 4 and 2 LSB.
  localparam int ECHO_STEP = 4;
  localparam int NEXT_STEP = 2;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  // UNITS
  logic [ECHO_TAPS-1:0][SYMBOL_W-1:0]    history;
  logic                                  lms_enable;
  logic [7:0]                            echo_write;
  logic [23:0]                           next_write;
  logic [TAIL_TAPS-1:0]                  tail_write;
  logic [ECHO_COEF_W-1:0]                write_data;
  logic [7:0][ECHO_COEF_W-1:0]           echo_coef;
  logic [23:0][NEXT_COEF_W-1:0]          next_coef;
  logic [TAIL_TAPS-1:0][ECHO_COEF_W-1:0] tail_coef;
  logic [TAIL_SUM_W-1:0]                 tail_sum;

  ec_table_coeffs u_table_coeffs (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .history        (history[7:0]),
    .echo_enable    (lms_enable),
    .next_enable    (lms_enable),
    .error_nonzero  (4'b1111),
    .error_negative (4'b0000),
    .mu_echo        (3'd2),
    .mu_next        (3'd1),
    .echo_write     (echo_write),
    .next_write     (next_write),
    .write_data     (write_data),
    .echo_coef      (echo_coef),
    .next_coef      (next_coef)
  );

  ec_tail u_tail (
    .clk            (clk),
    .reset_n        (reset_n),
    .scan_en        (1'b0),
    .hist_clear     (1'b0),
    .symbols        ('0),
    .history        (history[ECHO_TAPS-1:8]),
    .lms_enable     (lms_enable),
    .error_nonzero  (1'b1),
    .error_negative (1'b0),
    .mu             (3'd2),
    .write_strobe   (tail_write),
    .write_data     (write_data),
    .coef           (tail_coef),
    .tail_sum       (tail_sum)
  );

  // STIMULUS
  int passed = 0;
  int failed = 0;

  function automatic int sat(input int value, input int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int signed_of(input logic [ECHO_COEF_W-1:0] word, input int width);
    int value;
    value = int'(word & ((1 << width) - 1));
    if (value >= (1 << (width - 1))) value -= (1 << width);
    return value;
  endfunction

  task automatic check(input string name, input int seen, input int expected);
    if (seen == expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s reads %0d where %0d is expected", name, seen, expected);
    end
  endtask

  // Writes every echo, tail and NEXT word with one value, then moves all of them once.
  task automatic move(input string name, input int echo_value, input int next_value, input bit down);
    for (int k = 0; k < 8 + TAIL_TAPS; k++) begin
      @(negedge clk);
      write_data = ECHO_COEF_W'(echo_value);
      if (k < 8) echo_write[k] = 1'b1;
      else tail_write[k - 8] = 1'b1;
      @(negedge clk);
      echo_write = '0;
      tail_write = '0;
    end
    for (int k = 0; k < 24; k++) begin
      @(negedge clk);
      write_data = ECHO_COEF_W'(next_value);
      next_write[k] = 1'b1;
      @(negedge clk);
      next_write = '0;
    end
    for (int k = 0; k < 8; k++)
      check($sformatf("%s: echo tap %0d as written", name, k), signed_of(echo_coef[k], ECHO_COEF_W), echo_value);
    for (int k = 0; k < TAIL_TAPS; k++)
      check($sformatf("%s: tail tap %0d as written", name, k + 8), signed_of(tail_coef[k], ECHO_COEF_W), echo_value);
    for (int k = 0; k < 24; k++)
      check($sformatf("%s: NEXT word %0d as written", name, k), signed_of(ECHO_COEF_W'(next_coef[k]), NEXT_COEF_W),
            next_value);

    history = {ECHO_TAPS{down ? 3'b101 : 3'b001}};
    lms_enable = 1'b1;
    @(negedge clk);
    lms_enable = 1'b0;
    history = '0;
    @(negedge clk);

    for (int k = 0; k < 8; k++)
      check($sformatf("%s: echo tap %0d", name, k), signed_of(echo_coef[k], ECHO_COEF_W),
            sat(down ? echo_value - ECHO_STEP : echo_value + ECHO_STEP, ECHO_MAX));
    for (int k = 0; k < TAIL_TAPS; k++)
      check($sformatf("%s: tail tap %0d", name, k + 8), signed_of(tail_coef[k], ECHO_COEF_W),
            sat(down ? echo_value - ECHO_STEP : echo_value + ECHO_STEP, ECHO_MAX));
    for (int k = 0; k < 24; k++)
      check($sformatf("%s: NEXT victim %0d tap %0d", name, k / 8 + 1, k % 8),
            signed_of(ECHO_COEF_W'(next_coef[k]), NEXT_COEF_W),
            sat(down ? next_value - NEXT_STEP : next_value + NEXT_STEP, NEXT_MAX));
  endtask

  initial begin
    history = '0;
    lms_enable = 1'b0;
    echo_write = '0;
    next_write = '0;
    tail_write = '0;
    write_data = '0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    // Just inside the upper rail: a limit lower by up to 63 would saturate.
    move("up, inside", ECHO_MAX - 50, NEXT_MAX - 20, 1'b0);
    // Across the upper rail.
    move("up, across", ECHO_MAX - 2, NEXT_MAX - 1, 1'b0);
    // Just inside the lower rail, with bit 13 of the sum set: a compare that
    // drops that bit would saturate.
    move("down, inside", -516092, -(NEXT_MAX - 20), 1'b1);
    // Across the lower rail.
    move("down, across", -(ECHO_MAX - 2), -(NEXT_MAX - 1), 1'b1);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #100us;
    $error("watchdog");
    $finish;
  end

endmodule
