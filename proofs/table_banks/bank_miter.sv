// Release 3.0's banked table wrapper beside release 2.1's, on one set of inputs.
module table_banks_top
  import ec_pkg::*;
#(
  parameter int WIDTH = TABLE_DATA_W,
  parameter bit ADDRESS_BOUND = 1'b1,   // read and write codes at most 312
  parameter bit AFTER_RESET = 1'b1      // claim also the first capture after a reset
) (
  input logic                    clk,
  input logic                    reset_n,
  input logic                    write_valid,
  input logic                    write_skip,
  input logic [TABLE_ADDR_W-1:0] write_addr,
  input logic [WIDTH-1:0]        write_data,
  input logic [TABLE_ADDR_W-1:0] read_addr
);

  // WRAPPERS
  // The memory test's select is held on the functional side, which is the
  // only side that release 2.1's wrapper has.
  logic [WIDTH-1:0] banked_data;
  logic [WIDTH-1:0] single_data;

  ec_table_ram #(
    .WIDTH (WIDTH)
  ) banked (
    .clk,
    .reset_n,
    .write_valid,
    .write_skip,
    .write_addr,
    .write_data,
    .read_addr,
    .read_data    (banked_data),
    .march        (1'b0),
    .test_write   (1'b0),
    .test_read    (1'b0),
    .test_addr    ('0),
    .test_data    (2'b00),
    .capture_data ()
  );

  ec_table_ram_rel21 #(
    .WIDTH (WIDTH)
  ) single (
    .clk,
    .reset_n,
    .write_valid,
    .write_skip,
    .write_addr,
    .write_data,
    .read_addr,
    .read_data (single_data)
  );

  // ADDRESS BOUND
  // The fold bound covers the read code and the refresh digit proof the write
  // code. A write code counts only with write_valid, as in both wrappers.
  always_comb begin
    if (ADDRESS_BOUND) begin
      read_in_table: assume (read_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1));
      if (write_valid) begin
        write_in_table: assume (write_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1));
      end
    end
  end

  // CHOSEN CODE
  // The claim is made for the reads of one free code, so it holds for every
  // read. Code c is word c of the 512-word macro, word c of the 256-word bank
  // below 256, and word c-256 of the 64-word bank above. Each model brings out
  // its word at a free address, which is tied here to the code.
  logic [TABLE_ADDR_W-1:0] code;
  logic [TABLE_DATA_W-1:0] single_word;
  logic [TABLE_DATA_W-1:0] banked_word;

  bank_code chosen (.value(code));

  assign single_word = single.u_macro.core.watched_word;
  assign banked_word = code[8] ? banked.u_bank_high.core.watched_word : banked.u_bank_low.core.watched_word;

  always_comb begin
    code_in_table: assume (code <= TABLE_ADDR_W'(TABLE_WORDS - 1));
    single_watches_code: assume (single.u_macro.core.watch_code == code);
    low_watches_code: assume (banked.u_bank_low.core.watch_code == {1'b0, code[7:0]});
    high_watches_code: assume (banked.u_bank_high.core.watch_code == {3'b000, code[5:0]});
  end

  // WORDS AT THE CODE
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!reset_n);
      words_start_equal: assume (banked_word == single_word);
    end
    words_equal: assert (banked_word == single_word);
  end

  // CLAIM
  // The capture register shows the read launched two edges before, the first
  // capture after a reset included. Without AFTER_RESET that capture is left
  // out where the read launched in reset was of a code above 255, which a
  // bank bit reset with the capture register would take from the 256-word
  // bank.
  logic code_read_1 = 1'b0;
  logic code_read_2 = 1'b0;
  logic high_read_in_reset_1 = 1'b0;
  logic high_read_in_reset_2 = 1'b0;

  always_ff @(posedge clk) begin
    code_read_1 <= read_addr == code;
    code_read_2 <= code_read_1;
    high_read_in_reset_1 <= !reset_n && read_addr[8];
    high_read_in_reset_2 <= high_read_in_reset_1;
  end

  always_comb begin
    if (code_read_2 && (AFTER_RESET || !high_read_in_reset_2)) begin
      read_data_equal: assert (banked_data == single_data);
    end
  end

  // COVERAGE
  // A word written since the last reset is read back through each bank's
  // capture path, and a read meets a write of its code.
  logic code_written = 1'b0;
  logic written_read_1 = 1'b0;
  logic written_read_2 = 1'b0;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      code_written <= 1'b0;
    end else if (write_valid && !write_skip && write_addr == code) begin
      code_written <= 1'b1;
    end
    written_read_1 <= reset_n && code_written && read_addr == code;
    written_read_2 <= written_read_1;
  end

  logic read_back;

  assign read_back = written_read_2 && reset_n && !single.hit_s3_q;

  always_comb begin
    low_word_read_back: cover (read_back && !code[8]);
    high_word_read_back: cover (read_back && code[8]);
    read_meets_write: cover (code_read_2 && reset_n && single.hit_s3_q);
  end

endmodule

