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

  // Every word is written, one parity of indices to the most negative value and
  // the other to another value, two edges a word with LMS off; then every word is checked as
  // written, so a word that loads at an idle edge shows. One E2 valid edge with
  // LMS on and a zero step follows: either no history magnitude or no error.
  int parity;

  function automatic bit at_min(input int index);
    return index % 2 == parity;
  endfunction

  function automatic logic [ECHO_COEF_W-1:0] echo_value(input int index);
    return at_min(index) ? ECHO_MIN : ECHO_OTHER;
  endfunction

  function automatic logic [ECHO_COEF_W-1:0] next_value(input int index);
    return ECHO_COEF_W'(at_min(index) ? NEXT_MIN : NEXT_OTHER);
  endfunction

  task automatic check_all(input string cause, input bit moved);
    string when;
    when = moved ? "" : " as written";
    for (int k = 0; k < 8; k++) begin
      check($sformatf("%s: echo tap %0d%s", cause, k, when), echo_coef[k],
            moved && at_min(k) ? ECHO_MIN + 1'b1 : echo_value(k));
    end
    for (int k = 0; k < TAIL_TAPS; k++) begin
      check($sformatf("%s: tail tap %0d%s", cause, k + 8, when), tail_coef[k],
            moved && at_min(k) ? ECHO_MIN + 1'b1 : echo_value(k));
    end
    for (int k = 0; k < 24; k++) begin
      check($sformatf("%s: NEXT victim %0d tap %0d%s", cause, k / 8 + 1, k % 8, when),
            ECHO_COEF_W'(next_coef[k]),
            moved && at_min(k) ? ECHO_COEF_W'(NEXT_MIN + 1'b1) : next_value(k));
    end
  endtask

  task automatic zero_step_edge(input string cause);
    bit no_history;
    no_history = cause.substr(0, 11) == "zero history";
    for (int k = 0; k < 8; k++) write_word("echo", k, echo_value(k));
    for (int k = 0; k < TAIL_TAPS; k++) write_word("tail", k, echo_value(k));
    for (int k = 0; k < 24; k++) write_word("next", k, next_value(k));
    check_all(cause, 1'b0);

    if (no_history) begin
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

    check_all(cause, 1'b1);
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

    for (parity = 0; parity < 2; parity++) begin
      zero_step_edge(parity == 0 ? "zero history, even words" : "zero history, odd words");
      zero_step_edge(parity == 0 ? "zero error, even words" : "zero error, odd words");
    end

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
