// Bank enables and read data of one table wrapper, at its ports and at the macros' pins.
module table_banks_check
  import ec_pkg::*;
#(
  parameter int    WIDTH = TABLE_DATA_W,
  parameter string NAME = "table"
) (
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    write_valid,
  input  logic                    write_skip,
  input  logic [TABLE_ADDR_W-1:0] write_addr,
  input  logic [TABLE_DATA_W-1:0] write_data,
  input  logic [TABLE_ADDR_W-1:0] read_addr,
  output int                      errors
);

  logic [WIDTH-1:0] read_data;
  logic [WIDTH-1:0] capture_data;           // the memory test's compare, unused here

  // The memory test's select stays idle.
  ec_table_ram #(
    .WIDTH (WIDTH)
  ) dut (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_valid  (write_valid),
    .write_skip   (write_skip),
    .write_addr   (write_addr),
    .write_data   (write_data[WIDTH-1:0]),
    .read_addr    (read_addr),
    .read_data    (read_data),
    .march        (1'b0),
    .test_write   (1'b0),
    .test_read    (1'b0),
    .test_addr    ('0),
    .test_data    (2'b00),
    .capture_data (capture_data)
  );

  // MACRO PINS
  logic [1:0] read_enable;                  // B_REN of the high and the low bank
  logic [1:0] write_enable;                 // A_WEN
  logic [3:0] tied_high;
  logic [3:0] tied_low;
  logic [7:0] low_write_addr;
  logic [7:0] low_read_addr;
  logic [5:0] high_write_addr;
  logic [5:0] high_read_addr;

  assign read_enable = {dut.u_bank_high.B_REN, dut.u_bank_low.B_REN};
  assign write_enable = {dut.u_bank_high.A_WEN, dut.u_bank_low.A_WEN};
  assign tied_high = {dut.u_bank_high.A_MEN, dut.u_bank_high.B_MEN, dut.u_bank_low.A_MEN, dut.u_bank_low.B_MEN};
  assign tied_low = {dut.u_bank_high.A_REN, dut.u_bank_high.B_WEN, dut.u_bank_low.A_REN, dut.u_bank_low.B_WEN};
  assign low_write_addr = dut.u_bank_low.A_ADDR;
  assign low_read_addr = dut.u_bank_low.B_ADDR;
  assign high_write_addr = dut.u_bank_high.A_ADDR;
  assign high_read_addr = dut.u_bank_high.B_ADDR;

  function automatic string enabled_banks(logic [1:0] enable);
    case (enable)
      2'b00:   return "no bank";
      2'b01:   return "bank low";
      2'b10:   return "bank high";
      2'b11:   return "both banks";
      default: return $sformatf("banks %b", enable);
    endcase
  endfunction

  // REFERENCE
  // The macros keep their words through a reset, and so does the reference.
  logic [WIDTH-1:0] word [TABLE_WORDS];
  bit               known [TABLE_WORDS];

  initial begin
    for (int code = 0; code < TABLE_WORDS; code++) begin
      known[code] = 1'b0;
      code_reads[code] = 0;
      code_meets[code] = 0;
      code_writes[code] = 0;
      code_skips[code] = 0;
    end
  end

  // COUNTS
  int bank_edges [4] = '{0, 255, 256, TABLE_WORDS - 1};
  int unsigned edges = 0;
  int unsigned bank_reads [2] = '{0, 0};
  int unsigned bank_writes [2] = '{0, 0};
  int unsigned skipped = 0;
  int unsigned idle = 0;                    // edges with no write
  int unsigned compared = 0;
  int unsigned bypassed = 0;
  int unsigned code_reads [TABLE_WORDS];
  int unsigned code_meets [TABLE_WORDS];   // reads compared at their write edge
  int unsigned code_writes [TABLE_WORDS];
  int unsigned code_skips [TABLE_WORDS];

  task automatic error_at(string text);
    errors++;
    if (errors <= 20) $error("%s edge %0d: %s", NAME, edges, text);
  endtask

  // READ PIPELINE
  // A read launched at one edge is captured at the next and stays on
  // read_data until the edge after, where it is compared. It is judged only
  // when the reset is high at both its edges.
  bit               launch_due = 1'b0;
  bit               launch_bypass;
  int unsigned      launch_code;
  logic [WIDTH-1:0] launch_word;
  bit               capture_due = 1'b0;
  bit               capture_bypass;
  int unsigned      capture_code;
  logic [WIDTH-1:0] capture_word;

  initial errors = 0;

  always @(posedge clk) begin
    edges++;

    // OUTPUT
    if (!reset_n) begin
      if (read_data !== '0) error_at($sformatf("read_data is %h in reset", read_data));
    end else if (capture_due) begin
      compared++;
      code_reads[capture_code]++;
      if (capture_bypass) begin
        bypassed++;
        code_meets[capture_code]++;
      end
      if (read_data !== capture_word) begin
        error_at($sformatf("read of code %0d%s returns %h where %h is due", capture_code,
                           capture_bypass ? " at its write edge" : "", read_data, capture_word));
      end
    end

    capture_due = launch_due && reset_n;
    capture_bypass = launch_bypass;
    capture_code = launch_code;
    capture_word = launch_word;

    // TIED PINS
    if (tied_high !== 4'b1111) error_at($sformatf("MEN pins are %b, not all high", tied_high));
    if (tied_low !== 4'b0000) error_at($sformatf("A_REN and B_WEN pins are %b, not all low", tied_low));

    // READ ENABLES
    if (read_addr >= TABLE_WORDS) begin
      error_at($sformatf("the test reads code %0d", read_addr));
    end else begin
      if (read_enable !== (read_addr[8] ? 2'b10 : 2'b01)) begin
        error_at($sformatf("read of code %0d enables port B of %s", read_addr, enabled_banks(read_enable)));
      end else if (read_enable[0] && low_read_addr !== read_addr[7:0]) begin
        error_at($sformatf("read of code %0d reads bank low at %0d", read_addr, low_read_addr));
      end else if (read_enable[1] && high_read_addr !== read_addr[5:0]) begin
        error_at($sformatf("read of code %0d reads bank high at %0d", read_addr, high_read_addr));
      end
      for (int bank = 0; bank < 2; bank++) if (read_enable[bank] === 1'b1) bank_reads[bank]++;
    end

    // WRITE ENABLES
    if (write_valid === 1'b1 && write_skip === 1'b0) begin
      if (write_addr >= TABLE_WORDS) begin
        error_at($sformatf("the test writes code %0d", write_addr));
      end else if (write_enable !== (write_addr[8] ? 2'b10 : 2'b01)) begin
        error_at($sformatf("write of code %0d enables port A of %s", write_addr, enabled_banks(write_enable)));
      end else if (write_enable[0] && low_write_addr !== write_addr[7:0]) begin
        error_at($sformatf("write of code %0d writes bank low at %0d", write_addr, low_write_addr));
      end else if (write_enable[1] && high_write_addr !== write_addr[5:0]) begin
        error_at($sformatf("write of code %0d writes bank high at %0d", write_addr, high_write_addr));
      end
    end else if (write_valid === 1'b1 && write_skip === 1'b1) begin
      skipped++;
      if (!known[write_addr] || word[write_addr] !== write_data[WIDTH-1:0]) begin
        error_at($sformatf("the test skips a write of code %0d whose word is not the stored one", write_addr));
      end
      if (write_enable !== 2'b00) begin
        error_at($sformatf("skipped write of code %0d enables port A of %s", write_addr, enabled_banks(write_enable)));
      end
    end else begin
      idle++;
      if (write_enable !== 2'b00) error_at($sformatf("no write, and port A of %s is enabled", enabled_banks(write_enable)));
    end
    for (int bank = 0; bank < 2; bank++) if (write_enable[bank] === 1'b1) bank_writes[bank]++;

    // LAUNCH
    launch_code = read_addr;
    launch_bypass = write_valid && write_addr == read_addr;
    if (launch_bypass) begin
      launch_word = write_data[WIDTH-1:0];
      launch_due = reset_n;
    end else begin
      launch_word = word[read_addr];
      launch_due = reset_n && known[read_addr];
    end

    if (write_valid && !write_skip && write_addr < TABLE_WORDS) begin
      word[write_addr] = write_data[WIDTH-1:0];
      known[write_addr] = 1'b1;
      code_writes[write_addr]++;
    end
    if (write_valid && write_skip && write_addr < TABLE_WORDS) code_skips[write_addr]++;
  end

  // Every code is read, written and skipped, and the bank edges meet a write.
  task automatic report();
    int unsigned missed = 0;
    for (int code = 0; code < TABLE_WORDS; code++) begin
      if (code_reads[code] == 0 || code_writes[code] == 0 || code_skips[code] == 0) missed++;
    end
    if (missed != 0) error_at($sformatf("%0d codes are not each read, written and skipped", missed));
    foreach (bank_edges[i]) begin
      if (code_meets[bank_edges[i]] == 0) error_at($sformatf("no read of code %0d meets its write", bank_edges[i]));
    end
    $display("BANKS %s low reads %0d writes %0d, high reads %0d writes %0d, skipped %0d, no write %0d",
             NAME, bank_reads[0], bank_writes[0], bank_reads[1], bank_writes[1], skipped, idle);
    $display("READS %s compared %0d, at the write edge %0d", NAME, compared, bypassed);
  endtask

endmodule

module table_banks_tb;

  import ec_pkg::*;

  localparam int LAST = TABLE_WORDS - 1;    // 312
  int random_edges = 40000;                 // +edges=N

  logic clk = 1'b0;
  logic reset_n = 1'b1;                     // falls at the first step, so that the reset has an edge

  always #4 clk = ~clk;

  logic                    write_valid = 1'b0;
  logic                    write_skip = 1'b0;
  logic [TABLE_ADDR_W-1:0] write_addr = '0;
  logic [TABLE_DATA_W-1:0] write_data = '0;
  logic [TABLE_ADDR_W-1:0] read_addr = '0;
  int                      echo_errors;
  int                      next_errors;

  // UNITS
  // The echo table's width and the NEXT tables' width, as the partition has them.
  table_banks_check #(
    .WIDTH (TABLE_DATA_W),
    .NAME  ("echo")
  ) u_echo (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (write_valid),
    .write_skip  (write_skip),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_addr   (read_addr),
    .errors      (echo_errors)
  );

  table_banks_check #(
    .WIDTH (3 * NEXT_PS_W),
    .NAME  ("next")
  ) u_next (
    .clk         (clk),
    .reset_n     (reset_n),
    .write_valid (write_valid),
    .write_skip  (write_skip),
    .write_addr  (write_addr),
    .write_data  (write_data),
    .read_addr   (read_addr),
    .errors      (next_errors)
  );

  // CODES
  // Bank edges, their neighbours, and the low codes that share a bank address
  // with a high one.
  int edge_codes [12] = '{0, 1, 55, 56, 57, 254, 255, 256, 257, 311, 312, 200};

  function automatic int any_code();
    if ($urandom_range(0, 2) == 0) return edge_codes[$urandom_range(0, 11)];
    return $urandom_range(0, LAST);
  endfunction

  // alias_of: the code of the other bank at the same bank address
  function automatic int alias_of(int code);
    if (code >= 256) return code - 256;
    if (code <= LAST - 256) return code + 256;
    return LAST - (code % 57);
  endfunction

  // STEPS
  // Every step sets the ports for one edge after a falling edge.
  bit in_reset = 1'b1;

  task automatic step(bit valid, bit skip, int waddr, logic [TABLE_DATA_W-1:0] data, int raddr);
    @(negedge clk);
    reset_n = !in_reset;
    write_valid = valid;
    write_skip = skip;
    write_addr = TABLE_ADDR_W'(waddr);
    write_data = skip ? u_echo.word[waddr] : data;
    read_addr = TABLE_ADDR_W'(raddr);
  endtask

  // A skipped write carries the stored word, as the refresh guarantees. The
  // word is taken after the falling edge, once the last write is in the reference.
  task automatic skip_step(int waddr, int raddr);
    step(1'b1, 1'b1, waddr, '0, raddr);
  endtask

  task automatic idle_step(int raddr);
    step(1'b0, $urandom_range(0, 1), $urandom_range(0, LAST), $urandom, raddr);
  endtask

  task automatic random_step();
    int waddr;
    int raddr;
    int roll;
    waddr = any_code();
    roll = $urandom_range(0, 99);
    raddr = roll < 25 ? waddr : roll < 35 ? alias_of(waddr) : any_code();
    roll = $urandom_range(0, 99);
    if (roll < 45) step(1'b1, 1'b0, waddr, $urandom, raddr);
    else if (roll < 75) skip_step(waddr, raddr);
    else idle_step(raddr);
  endtask

  // The reset spans the given number of edges, with writes and reads going on.
  task automatic reset_pulse(int edges);
    in_reset = 1'b1;
    repeat (edges) random_step();
    in_reset = 1'b0;
  endtask

  // TEST
  int code;
  int other;

  initial begin
    void'($value$plusargs("edges=%d", random_edges));
    repeat (3) idle_step(0);
    in_reset = 1'b0;

    // Fill every code, reading the codes just written.
    for (int c = 0; c <= LAST; c++) step(1'b1, 1'b0, c, $urandom, c == 0 ? 0 : c - 1);
    for (int c = 0; c <= LAST; c++) idle_step(c);

    // Directed accesses at the bank edges.
    foreach (edge_codes[i]) begin
      code = edge_codes[i];
      other = alias_of(code);
      step(1'b1, 1'b0, code, $urandom, code);
      idle_step(code);
      step(1'b1, 1'b0, code, $urandom, code);
      step(1'b1, 1'b0, code, $urandom, code);
      skip_step(code, code);
      idle_step(code);
      step(1'b1, 1'b0, code, $urandom, other);
      step(1'b1, 1'b0, other, $urandom, code);
      skip_step(code, other);
      skip_step(other, code);
      idle_step(other);
      idle_step(code);
      reset_pulse(1);
      idle_step(code);
      idle_step(other);
    end

    // Random reads, writes, skipped writes and resets.
    for (int n = 0; n < random_edges; n++) begin
      random_step();
      if ($urandom_range(0, 999) == 0) reset_pulse($urandom_range(1, 4));
    end

    repeat (3) idle_step(0);
    @(posedge clk);
    #1;
    u_echo.report();
    u_next.report();
    if (echo_errors == 0 && next_errors == 0) begin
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
