// Saturation of coefficient words written to their most negative value, at an update edge with a zero step.
module coef_min_tb;

  import ec_pkg::*;

  localparam logic [ECHO_COEF_W-1:0] ECHO_MIN = {1'b1, {(ECHO_COEF_W-1){1'b0}}};
  localparam logic [NEXT_COEF_W-1:0] NEXT_MIN = {1'b1, {(NEXT_COEF_W-1){1'b0}}};
  localparam logic [ECHO_COEF_W-1:0] ECHO_OTHER = 20'h8_0005;
  localparam logic [NEXT_COEF_W-1:0] NEXT_OTHER = 14'h2_005;

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  // UNITS
  logic [ECHO_TAPS-1:0][SYMBOL_W-1:0]    history;
  logic                                  echo_enable;
  logic                                  next_enable;
  logic [3:0]                            error_nonzero;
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
    .echo_enable    (echo_enable),
    .next_enable    (next_enable),
    .error_nonzero  (error_nonzero),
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
    .lms_enable     (echo_enable),
    .error_nonzero  (error_nonzero[0]),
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

  task automatic write_word(input string unit, input int index, input logic [ECHO_COEF_W-1:0] value);
    @(negedge clk);
    write_data = value;
    case (unit)
      "echo": echo_write[index] = 1'b1;
      "next": next_write[index] = 1'b1;
      default: tail_write[index] = 1'b1;
    endcase
    @(negedge clk);
    echo_write = '0;
    next_write = '0;
    tail_write = '0;
  endtask

  task automatic check(input string name, input logic [ECHO_COEF_W-1:0] seen, input logic [ECHO_COEF_W-1:0] expected);
    if (seen === expected) begin
      passed++;
    end else begin
      failed++;
      $error("%s reads 0x%05h where 0x%05h is expected", name, seen, expected);
    end
  endtask

  // One E2 valid edge with LMS on and a zero step: either no history magnitude
  // or no error.
  task automatic zero_step_edge(input string cause);
    write_word("echo", 0, ECHO_MIN);
    write_word("echo", 1, ECHO_OTHER);
    write_word("tail", 0, ECHO_MIN);
    write_word("tail", 1, ECHO_OTHER);
    write_word("next", 0, ECHO_COEF_W'(NEXT_MIN));
    write_word("next", 1, ECHO_COEF_W'(NEXT_OTHER));
    check({cause, ": echo tap 0 as written"}, echo_coef[0], ECHO_MIN);
    // Tail tap 8 was written six edges ago with LMS off, so it must still hold
    // the most negative value.
    check({cause, ": tail tap 8 as written"}, tail_coef[0], ECHO_MIN);
    check({cause, ": NEXT word 0 as written"}, ECHO_COEF_W'(next_coef[0]), ECHO_COEF_W'(NEXT_MIN));

    if (cause == "zero history") begin
      history = '0;
      error_nonzero = 4'b1111;
    end else begin
      history = {ECHO_TAPS{3'b001}};
      error_nonzero = 4'b0000;
    end
    echo_enable = 1'b1;
    next_enable = 1'b1;
    @(negedge clk);
    echo_enable = 1'b0;
    next_enable = 1'b0;
    @(negedge clk);

    check({cause, ": echo tap 0"}, echo_coef[0], ECHO_MIN + 1'b1);
    check({cause, ": tail tap 8"}, tail_coef[0], ECHO_MIN + 1'b1);
    check({cause, ": NEXT victim 1 tap 0"}, ECHO_COEF_W'(next_coef[0]), ECHO_COEF_W'(NEXT_MIN + 1'b1));
    check({cause, ": echo tap 1"}, echo_coef[1], ECHO_OTHER);
    check({cause, ": tail tap 9"}, tail_coef[1], ECHO_OTHER);
    check({cause, ": NEXT victim 1 tap 1"}, ECHO_COEF_W'(next_coef[1]), ECHO_COEF_W'(NEXT_OTHER));
  endtask

  initial begin
    history = '0;
    echo_enable = 1'b0;
    next_enable = 1'b0;
    error_nonzero = '0;
    echo_write = '0;
    next_write = '0;
    tail_write = '0;
    write_data = '0;
    repeat (3) @(negedge clk);
    reset_n = 1'b1;

    zero_step_edge("zero history");
    zero_step_edge("zero error");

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
