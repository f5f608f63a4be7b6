// The memory test controller of commit 3e9b3cc: git show 3e9b3cc:rtl/ec_table_test.sv, unchanged below this line.
// Memory test of the partition's three tables: March C- over a solid and a checkerboard background.
module ec_table_test
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_en,
  input  logic                    start,              // pin, one edge
  input  logic                    inject,
  input  logic [2:0]              inject_bank,        // table t, bank b as 2t + b
  input  logic [TABLE_ADDR_W-1:0] inject_code,
  input  logic [4:0]              inject_bit,
  input  logic [LOOP_DELAY_W-1:0] loop_delay,
  input  logic                    first_pass,
  output logic                    restart,            // the start edge: the refresh restarts
  output logic                    march,              // the tables are the test's
  output logic                    test_write,
  output logic                    test_read,
  output logic [TABLE_ADDR_W-1:0] test_addr,
  output logic [1:0]              test_data,          // odd and even bits of the word written
  input  logic [TABLE_DATA_W-1:0] capture_echo,
  input  logic [3*NEXT_PS_W-1:0]  capture_next_low,
  input  logic [3*NEXT_PS_W-1:0]  capture_next_high,
  output logic                    busy,
  output logic                    done,
  output logic [5:0]              fail,               // table t, bank b at 2t + b
  output logic [2*COEF_DATA_W-1:0] record             // first-fail record, two coefficient words
);

  localparam int NEXT_W = 3 * NEXT_PS_W;
  localparam logic [TABLE_ADDR_W-1:0] LAST_CODE = TABLE_ADDR_W'(TEST_WORDS - 1);
  localparam int HOLD_W = LOOP_DELAY_W + 1;

  // START
  // The start pin's register runs on the partition clock, the rest of the
  // controller on clock gates that are open from the start to done. The
  // injection registers stand at the pins, far from the rest, so they have
  // a gate of their own to keep each gated branch of the tree short.
  logic start_q;
  logic clk_test;
  logic clk_inputs;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      start_q <= 1'b0;
    end else begin
      start_q <= start;
    end
  end

  assign restart = start_q && !busy;

  ec_clock_gate u_gate (
    .clk       (clk),
    .enable    (start_q || busy),
    .scan_en   (scan_en),
    .clk_gated (clk_test)
  );

  ec_clock_gate u_gate_inputs (
    .clk       (clk),
    .enable    (start_q || busy),
    .scan_en   (scan_en),
    .clk_gated (clk_inputs)
  );

  // INJECTION
  logic                    inject_q;
  logic [2:0]              inject_bank_q;
  logic [TABLE_ADDR_W-1:0] inject_code_q;
  logic [4:0]              inject_bit_q;

  always_ff @(posedge clk_inputs or negedge reset_n) begin
    if (!reset_n) begin
      inject_q <= 1'b0;
      inject_bank_q <= '0;
      inject_code_q <= '0;
      inject_bit_q <= '0;
    end else begin
      inject_q <= inject;
      inject_bank_q <= inject_bank;
      inject_code_q <= inject_code;
      inject_bit_q <= inject_bit;
    end
  end

  // MARCH SEQUENCE
  // Elements 0 to 5 are w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0)
  // and r0, first over the solid background, then over the checkerboard.
  // A read and its write take two edges, so that every read comes at a later
  // edge than the write of the word before it in the element's order.
  logic                    background_q;
  logic [2:0]              element_q;
  logic [TABLE_ADDR_W-1:0] addr_q;
  logic                    phase_q;              // the write of a read and write element
  logic                    waiting_q;            // refill pass
  logic                    holding_q;            // LMS hold after the refill
  logic [HOLD_W-1:0]       hold_count_q;

  logic pair_element;
  logic descending;
  logic element_end;
  logic last_op;
  logic polarity;

  assign pair_element = (element_q != 3'd0) && (element_q != 3'd5);
  assign descending = (element_q == 3'd3) || (element_q == 3'd4);
  assign test_read = march && ((element_q == 3'd5) || (pair_element && !phase_q));
  assign test_write = march && ((element_q == 3'd0) || (pair_element && phase_q));
  assign test_addr = addr_q;
  assign element_end = (descending ? (addr_q == '0) : (addr_q == LAST_CODE)) && (!pair_element || phase_q);
  assign last_op = element_end && (element_q == 3'd5) && background_q;

  // Writes of elements 1 and 3 and reads of 2 and 4 take the inverse.
  assign polarity = test_write ? element_q[0] : !element_q[0];
  assign test_data = {polarity, polarity ^ background_q};

  always_ff @(posedge clk_test or negedge reset_n) begin
    if (!reset_n) begin
      march <= 1'b0;
      background_q <= 1'b0;
      element_q <= '0;
      addr_q <= '0;
      phase_q <= 1'b0;
    end else if (restart) begin
      march <= 1'b1;
      background_q <= 1'b0;
      element_q <= '0;
      addr_q <= '0;
      phase_q <= 1'b0;
    end else if (march) begin
      if (last_op) begin
        march <= 1'b0;
      end else if (element_end) begin
        phase_q <= 1'b0;
        if (element_q == 3'd5) begin
          background_q <= 1'b1;
          element_q <= '0;
          addr_q <= '0;
        end else begin
          element_q <= element_q + 3'd1;
          addr_q <= (element_q == 3'd2 || element_q == 3'd3) ? LAST_CODE : '0;
        end
      end else if (pair_element && !phase_q) begin
        phase_q <= 1'b1;
      end else begin
        phase_q <= 1'b0;
        addr_q <= descending ? addr_q - 1'b1 : addr_q + 1'b1;
      end
    end
  end

  // REFILL AND LMS HOLD
  // After the March the refresh writes every word again, and the LMS stays
  // held for the loop delay and the drain after the first pass is set, until
  // every error of a sample estimated without the tables has been applied.
  always_ff @(posedge clk_test or negedge reset_n) begin
    if (!reset_n) begin
      busy <= 1'b0;
      done <= 1'b0;
      waiting_q <= 1'b0;
      holding_q <= 1'b0;
      hold_count_q <= '0;
    end else if (restart) begin
      busy <= 1'b1;
      done <= 1'b0;
      waiting_q <= 1'b0;
      holding_q <= 1'b0;
      hold_count_q <= '0;
    end else if (march && last_op) begin
      waiting_q <= 1'b1;
    end else if (waiting_q && first_pass) begin
      waiting_q <= 1'b0;
      holding_q <= 1'b1;
      hold_count_q <= HOLD_W'(loop_delay) + HOLD_W'(3);
    end else if (holding_q) begin
      if (hold_count_q == '0) begin
        holding_q <= 1'b0;
        busy <= 1'b0;
        done <= 1'b1;
      end else begin
        hold_count_q <= hold_count_q - 1'b1;
      end
    end
  end

  // COMPARE PIPELINE
  // A read's word reaches the capture register two edges after the read is
  // issued, so its code and expected polarity follow it through two stages.
  logic                    valid_s1_q;
  logic                    valid_s2_q;
  logic [TABLE_ADDR_W-1:0] code_s1_q;
  logic [TABLE_ADDR_W-1:0] code_s2_q;
  logic                    polarity_s1_q;
  logic                    polarity_s2_q;
  logic [2:0]              element_s1_q;
  logic [2:0]              element_s2_q;
  logic                    background_s1_q;
  logic                    background_s2_q;

  always_ff @(posedge clk_test or negedge reset_n) begin
    if (!reset_n) begin
      valid_s1_q <= 1'b0;
      valid_s2_q <= 1'b0;
      code_s1_q <= '0;
      code_s2_q <= '0;
      polarity_s1_q <= 1'b0;
      polarity_s2_q <= 1'b0;
      element_s1_q <= '0;
      element_s2_q <= '0;
      background_s1_q <= 1'b0;
      background_s2_q <= 1'b0;
    end else begin
      valid_s1_q <= test_read;
      valid_s2_q <= valid_s1_q;
      code_s1_q <= addr_q;
      code_s2_q <= code_s1_q;
      polarity_s1_q <= polarity;
      polarity_s2_q <= polarity_s1_q;
      element_s1_q <= element_q;
      element_s2_q <= element_s1_q;
      background_s1_q <= background_q;
      background_s2_q <= background_s1_q;
    end
  end

  // COMPARE
  // The word is compared at the capture register, ahead of the bypass. The
  // capture registers load at every edge in function, so their words enter
  // the compare only with a test read, to keep its gates still.
  logic [TABLE_DATA_W-1:0]      expected;
  logic [TABLE_DATA_W-1:0]      read_echo;
  logic [NEXT_W-1:0]            read_next_low;
  logic [NEXT_W-1:0]            read_next_high;
  logic [2:0][TABLE_DATA_W-1:0] mismatch;
  logic [2:0]                   table_fail;

  assign read_echo = capture_echo & {TABLE_DATA_W{valid_s2_q}};
  assign read_next_low = capture_next_low & {NEXT_W{valid_s2_q}};
  assign read_next_high = capture_next_high & {NEXT_W{valid_s2_q}};

  always_comb begin
    for (int i = 0; i < TABLE_DATA_W; i++) begin
      expected[i] = (i % 2 == 1) ? polarity_s2_q : (polarity_s2_q ^ background_s2_q);
    end
    mismatch[0] = read_echo ^ expected;
    mismatch[1] = TABLE_DATA_W'(read_next_low ^ expected[NEXT_W-1:0]);
    mismatch[2] = TABLE_DATA_W'(read_next_high ^ expected[NEXT_W-1:0]);
    if (inject_q && inject_code_q == code_s2_q && inject_bank_q[0] == code_s2_q[8]) begin
      for (int t = 0; t < 3; t++) begin
        if (inject_bank_q[2:1] == 2'(t) && (t == 0 || inject_bit_q < 5'(NEXT_W))) begin
          mismatch[t][inject_bit_q] = !mismatch[t][inject_bit_q];
        end
      end
    end
    for (int t = 0; t < 3; t++) begin
      table_fail[t] = valid_s2_q && (mismatch[t] != '0);
    end
  end

  // FIRST FAIL
  // The lowest failing table, and its lowest failing bit.
  logic [1:0] first_table;
  logic [4:0] first_bit;

  always_comb begin
    logic [TABLE_DATA_W-1:0] word;
    first_table = table_fail[0] ? 2'd0 : (table_fail[1] ? 2'd1 : 2'd2);
    word = mismatch[first_table];
    first_bit = '0;
    for (int i = TABLE_DATA_W - 1; i >= 0; i--) begin
      if (word[i]) begin
        first_bit = 5'(i);
      end
    end
  end

  // RESULTS
  logic                    record_valid_q;
  logic [TABLE_ADDR_W-1:0] record_code_q;
  logic [2:0]              record_bank_q;
  logic [4:0]              record_bit_q;
  logic [2:0]              record_element_q;
  logic                    record_background_q;

  always_ff @(posedge clk_test or negedge reset_n) begin
    if (!reset_n) begin
      fail <= '0;
      record_valid_q <= 1'b0;
      record_code_q <= '0;
      record_bank_q <= '0;
      record_bit_q <= '0;
      record_element_q <= '0;
      record_background_q <= 1'b0;
    end else if (restart) begin
      fail <= '0;
      record_valid_q <= 1'b0;
      record_code_q <= '0;
      record_bank_q <= '0;
      record_bit_q <= '0;
      record_element_q <= '0;
      record_background_q <= 1'b0;
    end else if (table_fail != '0) begin
      for (int t = 0; t < 3; t++) begin
        if (table_fail[t]) begin
          fail[2*t + int'(code_s2_q[8])] <= 1'b1;
        end
      end
      if (!record_valid_q) begin
        record_valid_q <= 1'b1;
        record_code_q <= code_s2_q;
        record_bank_q <= {first_table, code_s2_q[8]};
        record_bit_q <= first_bit;
        record_element_q <= element_s2_q;
        record_background_q <= background_s2_q;
      end
    end
  end

  // Index RECORD_INDEX: code, bank and bit; index RECORD_INDEX + 1: element,
  // background and valid. Bit 19 of each stays 0, since the coefficient path
  // extends it as a sign.
  assign record = {{(COEF_DATA_W - 5){1'b0}}, record_valid_q, record_background_q, record_element_q,
                   {(COEF_DATA_W - 17){1'b0}}, record_bit_q, record_bank_q, record_code_q};

endmodule
