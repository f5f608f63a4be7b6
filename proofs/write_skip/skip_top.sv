// Partition with the word of each table at one free address in its banks, for the refresh write skip.
module write_skip_top
  import ec_pkg::*;
#(
  parameter bit PLAIN_RUN = 1'b0      // clock at every other step, one reset at the start, LMS off
) (
  input logic                    clk,
  input logic                    rst_n,
  input logic                    hist_clear,
  input logic [SYMBOL_W-1:0]     symbol,
  input logic                    error_valid,
  input logic [ERROR_W-1:0]      error_own,
  input logic [ERROR_W-1:0]      error_v1,
  input logic [ERROR_W-1:0]      error_v2,
  input logic [ERROR_W-1:0]      error_v3,
  input logic                    echo_lms_enable,
  input logic                    next_lms_enable,
  input logic [MU_W-1:0]         mu_echo,
  input logic [MU_W-1:0]         mu_next,
  input logic [DEAD_ZONE_W-1:0]  dead_zone,
  input logic [LOOP_DELAY_W-1:0] loop_delay,
  input logic                    coef_req,
  input logic                    coef_write,
  input logic [COEF_INDEX_W-1:0] coef_index,
  input logic [COEF_DATA_W-1:0]  coef_wdata,
  input logic                    memtest_start,
  input logic                    memtest_inject,
  input logic [2:0]              memtest_inject_bank,
  input logic [TABLE_ADDR_W-1:0] memtest_inject_code,
  input logic [4:0]              memtest_inject_bit
);

  // PARTITION
  // Functional mode only. Outside the plain run the proof script cuts the
  // partition reset (pair.reset_n) at the synchronizer's output, so it asserts
  // and releases at any step, also between clock edges. The memory test's
  // start and injection pins are free, so a test may start at any edge. The
  // plain run holds the start low, because its traces end within 330 edges
  // of the reset, far short of a March.
  logic clock;
  logic step_clock;
  logic started;

  assign clock = PLAIN_RUN ? step_clock : clk;

  ec_pair pair (
    .clk             (clock),
    .rst_n           (PLAIN_RUN ? started : rst_n),
    .scan_mode       (1'b0),
    .scan_en         (1'b0),
    .scan_in         (2'b00),
    .scan_out        (),
    .hist_clear,
    .symbol,
    .error_valid,
    .error_own,
    .error_v1,
    .error_v2,
    .error_v3,
    .echo_lms_enable (echo_lms_enable && !PLAIN_RUN),
    .next_lms_enable (next_lms_enable && !PLAIN_RUN),
    .mu_echo,
    .mu_next,
    .dead_zone,
    .loop_delay,
    .coef_req,
    .coef_write,
    .coef_index,
    .coef_wdata,
    .coef_rdata      (),
    .est_echo        (),
    .est_next1       (),
    .est_next2       (),
    .est_next3       (),
    .pair_ready      (),
    .pair_alive      (),
    .memtest_start   (memtest_start && !PLAIN_RUN),
    .memtest_inject,
    .memtest_inject_bank,
    .memtest_inject_code,
    .memtest_inject_bit,
    .memtest_busy    (),
    .memtest_done    (),
    .memtest_fail    ()
  );

  logic reset_n;

  assign reset_n = pair.reset_n;

  // FREE CONSTANTS AND SOLVER STEPS
  logic [3:0][2:0]              address_digit;
  logic [7:0][ECHO_COEF_W-1:0]  chosen_echo_coef;
  logic [23:0][NEXT_COEF_W-1:0] chosen_next_coef;
  logic [TABLE_DATA_W-1:0]      chosen_echo;
  logic [3*NEXT_PS_W-1:0]       chosen_next_low;
  logic [3*NEXT_PS_W-1:0]       chosen_next_high;
  logic [8:0]                   quiet_before;          // count one solver step ago
  logic                         stopped_in_count;      // the clock has held for 4 steps in the count

  skip_steps steps (
    .clk              (clock),
    .quiet            (pair.u_table_refresh.quiet_q),
    .address_digits   (address_digit),
    .echo_coef        (chosen_echo_coef),
    .next_coef        (chosen_next_coef),
    .echo_word        (chosen_echo),
    .next_low_word    (chosen_next_low),
    .next_high_word   (chosen_next_high),
    .started,
    .step_clock,
    .quiet_before,
    .stopped_in_count
  );

  logic [9:0]              address_value;
  logic [TABLE_ADDR_W-1:0] address;

  assign address_value = 10'(address_digit[0]) + 10'd5 * 10'(address_digit[1])
                       + 10'd25 * 10'(address_digit[2]) + 10'd125 * 10'(address_digit[3]);
  assign address = TABLE_ADDR_W'(address_value);

  always_comb begin
    address_digit_0_in_range: assume (address_digit[0] <= 3'd4);
    address_digit_1_in_range: assume (address_digit[1] <= 3'd4);
    address_digit_2_in_range: assume (address_digit[2] <= 3'd4);
    address_digit_3_in_range: assume (address_digit[3] <= 3'd4);
    address_in_table: assume (address_value <= 10'(TABLE_WORDS - 1));
    if (!started) begin
      start_in_reset: assume (!reset_n);
    end
  end

  // CHOSEN WORDS
  // The refresh computes its words from the digits and the coefficients alone,
  // so whenever it stands at the chosen address with the chosen coefficients it
  // computes the chosen words. We tie them to its own logic this way because a
  // second copy of that logic, compared across steps, left the solver without
  // an answer after 15 minutes.
  logic chosen_coef;

  assign chosen_coef = pair.echo_coef[7:0] == chosen_echo_coef && pair.next_coef == chosen_next_coef;

  always_comb begin
    if (pair.u_table_refresh.digit_q == address_digit && chosen_coef) begin
      chosen_echo_computed: assume (pair.u_table_refresh.echo_word_d == chosen_echo);
      chosen_next_low_computed: assume (pair.u_table_refresh.next_low_d == chosen_next_low);
      chosen_next_high_computed: assume (pair.u_table_refresh.next_high_d == chosen_next_high);
    end
  end

  // MACRO WORDS AT THE ADDRESS
  // Each shadow follows port A of the bank that holds the address, at its
  // word there (codes 0 to 255 in the 256-word bank, codes 256 to 312 at
  // words 0 to 56 of the 64-word bank). None has a reset or a start value, as
  // the macro array has none.
  logic [TABLE_DATA_W-1:0] echo_shadow;
  logic [TABLE_DATA_W-1:0] next_low_shadow;
  logic [TABLE_DATA_W-1:0] next_high_shadow;

  bank_word echo_word (
    .clk       (clock),
    .address,
    .low_men   (pair.u_table_echo.u_bank_low.A_MEN),
    .low_wen   (pair.u_table_echo.u_bank_low.A_WEN),
    .low_addr  (pair.u_table_echo.u_bank_low.A_ADDR),
    .low_din   (pair.u_table_echo.u_bank_low.A_DIN),
    .high_men  (pair.u_table_echo.u_bank_high.A_MEN),
    .high_wen  (pair.u_table_echo.u_bank_high.A_WEN),
    .high_addr (pair.u_table_echo.u_bank_high.A_ADDR),
    .high_din  (pair.u_table_echo.u_bank_high.A_DIN),
    .word      (echo_shadow)
  );

  bank_word next_low_word (
    .clk       (clock),
    .address,
    .low_men   (pair.u_table_next_low.u_bank_low.A_MEN),
    .low_wen   (pair.u_table_next_low.u_bank_low.A_WEN),
    .low_addr  (pair.u_table_next_low.u_bank_low.A_ADDR),
    .low_din   (pair.u_table_next_low.u_bank_low.A_DIN),
    .high_men  (pair.u_table_next_low.u_bank_high.A_MEN),
    .high_wen  (pair.u_table_next_low.u_bank_high.A_WEN),
    .high_addr (pair.u_table_next_low.u_bank_high.A_ADDR),
    .high_din  (pair.u_table_next_low.u_bank_high.A_DIN),
    .word      (next_low_shadow)
  );

  bank_word next_high_word (
    .clk       (clock),
    .address,
    .low_men   (pair.u_table_next_high.u_bank_low.A_MEN),
    .low_wen   (pair.u_table_next_high.u_bank_low.A_WEN),
    .low_addr  (pair.u_table_next_high.u_bank_low.A_ADDR),
    .low_din   (pair.u_table_next_high.u_bank_low.A_DIN),
    .high_men  (pair.u_table_next_high.u_bank_high.A_MEN),
    .high_wen  (pair.u_table_next_high.u_bank_high.A_WEN),
    .high_addr (pair.u_table_next_high.u_bank_high.A_ADDR),
    .high_din  (pair.u_table_next_high.u_bank_high.A_DIN),
    .word      (next_high_shadow)
  );

  // REFRESH STATE
  logic [8:0]              quiet;
  logic [TABLE_ADDR_W-1:0] refresh_addr;
  logic [3:0][2:0]         refresh_digit;
  logic                    write_valid;
  logic                    write_skip;
  logic [TABLE_ADDR_W-1:0] write_addr;
  logic                    skipped_at_address;

  assign quiet = pair.u_table_refresh.quiet_q;
  assign refresh_addr = pair.u_table_refresh.addr_q;
  assign refresh_digit = pair.u_table_refresh.digit_q;
  assign write_valid = pair.table_write_valid;
  assign write_skip = pair.table_write_skip;
  assign write_addr = pair.table_write_addr;
  assign skipped_at_address = write_valid && write_skip && write_addr == address;

  // Edges since the word now stored at the address was computed, if it was
  // written after the last reset. The refresh computes it while addr_q holds
  // the address and writes it at the second edge after, so for two edges after
  // the computation the macro still holds the word of the pass before.
  logic [9:0] distance;
  logic [9:0] word_age;

  always_comb begin
    if (refresh_addr >= address) begin
      distance = 10'(refresh_addr) - 10'(address);
    end else begin
      distance = 10'(refresh_addr) + 10'(TABLE_WORDS) - 10'(address);
    end
    word_age = (distance < 10'd2) ? distance + 10'(TABLE_WORDS) : distance;
  end

  // CLAIM
  // A skipped write finds the word that it would write already in the macro,
  // and that word is the one the refresh computes from the coefficients now.
  // The coefficient set is free, so the claim holds for every set.
  always_comb begin
    if (skipped_at_address && chosen_coef) begin
      echo_kept: assert (echo_shadow == pair.u_table_echo.macro_din);
      next_low_kept: assert (next_low_shadow == pair.u_table_next_low.macro_din);
      next_high_kept: assert (next_high_shadow == pair.u_table_next_high.macro_din);
      echo_current: assert (pair.table_write_echo == chosen_echo);
      next_low_current: assert (pair.table_write_next_low == chosen_next_low);
      next_high_current: assert (pair.table_write_next_high == chosen_next_high);
    end
  end

  // INDUCTION STRENGTHENING
  // The stored words stay current while the count covers their age. The rest
  // ties the write registers to the address counter and its digits, and keeps
  // the refresh as after a reset while the memory test's March holds the
  // banks, whose words the test then writes with the count at 0.
  logic [9:0] digit_value;

  assign digit_value = 10'(refresh_digit[0]) + 10'd5 * 10'(refresh_digit[1])
                     + 10'd25 * 10'(refresh_digit[2]) + 10'd125 * 10'(refresh_digit[3]);

  always_comb begin
    if (quiet >= 9'(word_age) && chosen_coef) begin
      echo_shadow_matches: assert (echo_shadow == chosen_echo);
      next_low_shadow_matches: assert (next_low_shadow == TABLE_DATA_W'(chosen_next_low));
      next_high_shadow_matches: assert (next_high_shadow == TABLE_DATA_W'(chosen_next_high));
    end

    if (write_valid && write_addr == address && quiet != '0 && chosen_coef) begin
      echo_write_matches: assert (pair.table_write_echo == chosen_echo);
      next_low_write_matches: assert (pair.table_write_next_low == chosen_next_low);
      next_high_write_matches: assert (pair.table_write_next_high == chosen_next_high);
    end

    if (write_valid) begin
      write_follows_counter: assert (write_addr == ((refresh_addr == '0) ? TABLE_ADDR_W'(TABLE_WORDS - 1)
                                                    : refresh_addr - 1'b1));
    end else begin
      idle_only_after_reset: assert (refresh_addr == '0 && quiet == '0);
    end

    counter_in_table: assert (refresh_addr <= TABLE_ADDR_W'(TABLE_WORDS - 1));
    digits_track_counter: assert (digit_value == 10'(refresh_addr));
    digit_0_in_range: assert (refresh_digit[0] <= 3'd4);
    digit_1_in_range: assert (refresh_digit[1] <= 3'd4);
    digit_2_in_range: assert (refresh_digit[2] <= 3'd4);
    digit_3_in_range: assert (refresh_digit[3] <= 3'd4);

    if (pair.test_march) begin
      march_holds_refresh: assert (!write_valid && refresh_addr == '0 && quiet == '0);
    end
  end

  // COVERAGE
  // Registers at the clock edge hold what stood before it.
  logic [8:0] quiet_at_edge = '0;
  logic       lms_at_edge = 1'b0;
  logic       config_at_edge = 1'b0;
  logic       skip_seen = 1'b0;
  logic       config_write;

  assign config_write = |{pair.echo_write[7:0], pair.next_write};

  always_ff @(posedge clock) begin
    quiet_at_edge <= quiet;
    config_at_edge <= config_write;
    lms_at_edge <= pair.table_load && !config_write;
    if (skipped_at_address) begin
      skip_seen <= 1'b1;
    end
  end

  logic cleared_by_load;

  assign cleared_by_load = reset_n && quiet == '0;

  // Reached within a few edges in the free model.
  always_comb begin
    lms_load_at_1: cover (cleared_by_load && lms_at_edge && quiet_at_edge == 9'd1);
    config_write_at_2: cover (cleared_by_load && config_at_edge && quiet_at_edge == 9'd2);
    reset_at_3: cover (!reset_n && quiet_before == 9'd3);
    count_after_stop: cover (stopped_in_count && reset_n && quiet == 9'd4);
    test_writes_address: cover (reset_n && pair.test_march && pair.test_write && pair.test_addr == address);
  end

  // Over 600 steps deep. The bounded search of the plain run reports each as a
  // failed assertion when it reaches it.
  always_comb begin
    if (PLAIN_RUN) begin
      unreached_load_at_319: assert (!(cleared_by_load && config_at_edge && quiet_at_edge == 9'd319));
      unreached_load_at_320_after_skip: assert (!(cleared_by_load && config_at_edge && quiet_at_edge == 9'd320
                                                  && skip_seen));
    end
  end

endmodule

// Word of one table at the address, as port A of its two banks stores it.
// A bank stores the whole word (A_BM all ones) at the rising edge of A_CLK
// when A_MEN and A_WEN are high.
module bank_word
  import ec_pkg::*;
(
  input  logic                    clk,
  input  logic [TABLE_ADDR_W-1:0] address,
  input  logic                    low_men,
  input  logic                    low_wen,
  input  logic [7:0]              low_addr,
  input  logic [31:0]             low_din,
  input  logic                    high_men,
  input  logic                    high_wen,
  input  logic [5:0]              high_addr,
  input  logic [31:0]             high_din,
  output logic [31:0]             word
);

  always_ff @(posedge clk) begin
    if (address[8]) begin
      if (high_men && high_wen && high_addr == address[5:0]) begin
        word <= high_din;
      end
    end else if (low_men && low_wen && low_addr == address[7:0]) begin
      word <= low_din;
    end
  end

endmodule

// The bank models drive no read data. Reads are not part of the claim.
module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  assign A_DOUT = '0;
  assign B_DOUT = '0;

endmodule

module RM_IHPSG13_2P_64x32_c2 (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [5:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [5:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT
);

  assign A_DOUT = '0;
  assign B_DOUT = '0;

endmodule

// The proof script reads skip_steps.v over this shell, because only the
// Verilog reader gives a register on the solver's step and a free constant.
(* blackbox *)
module skip_steps (
  input  logic         clk,
  input  logic [8:0]   quiet,
  output logic [11:0]  address_digits,
  output logic [159:0] echo_coef,
  output logic [335:0] next_coef,
  output logic [31:0]  echo_word,
  output logic [29:0]  next_low_word,
  output logic [29:0]  next_high_word,
  output logic         started,
  output logic         step_clock,
  output logic [8:0]   quiet_before,
  output logic         stopped_in_count
);
endmodule
