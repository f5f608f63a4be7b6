`timescale 1ns/1ps

module scan_shift_tb;

`ifdef SCAN_TOP
  localparam int CHAINS = 8;
`else
  localparam int CHAINS = 2;
`endif
  localparam int LEAD = 16;                  // zeros ahead of the walking one
  localparam int GAP = 16;                   // zeros between it and the stream

  // SHIFT PORTS
  logic clk_scan = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // DESIGN
`ifdef SCAN_TOP
  greengage_ec dut (
    .clk_sym          (1'b0),
    .clk_mgmt         (1'b0),
    .clk_scan         (clk_scan),
    .rst_sym_n        (1'b1),
    .rst_mgmt_n       (1'b1),
    .rst_pair_n       (4'hf),
    .afe_sample0      ('0),
    .afe_sample1      ('0),
    .afe_sample2      ('0),
    .afe_sample3      ('0),
    .pcs_symbol0      ('0),
    .pcs_symbol1      ('0),
    .pcs_symbol2      ('0),
    .pcs_symbol3      ('0),
    .pcs_symbol_valid (1'b0),
    .pcs_lpi_quiet    (1'b0),
    .pcs_lpi_wake     (1'b0),
    .dec_error0       ('0),
    .dec_error1       ('0),
    .dec_error2       ('0),
    .dec_error3       ('0),
    .dec_error_valid  (1'b0),
    .dec_sample0      (),
    .dec_sample1      (),
    .dec_sample2      (),
    .dec_sample3      (),
    .dec_sample_valid (),
    .cfg_in_data      ('0),
    .cfg_in_valid     (1'b0),
    .cfg_in_ready     (),
    .cfg_out_data     (),
    .cfg_out_valid    (),
    .cfg_out_ready    (1'b0),
    .scan_mode        (1'b1),
    .scan_en          (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );
`else
  ec_pair dut (
    .clk                 (clk_scan),
    .rst_n               (1'b1),
    .scan_mode           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),
    .hist_clear          (1'b0),
    .symbol              ('0),
    .error_valid         (1'b0),
    .error_own           ('0),
    .error_v1            ('0),
    .error_v2            ('0),
    .error_v3            ('0),
    .echo_lms_enable     (1'b0),
    .next_lms_enable     (1'b0),
    .mu_echo             ('0),
    .mu_next             ('0),
    .dead_zone           ('0),
    .loop_delay          ('0),
    .coef_req            (1'b0),
    .coef_write          (1'b0),
    .coef_index          ('0),
    .coef_wdata          ('0),
    .coef_rdata          (),
    .est_echo            (),
    .est_next1           (),
    .est_next2           (),
    .est_next3           (),
    .pair_ready          (),
    .pair_alive          (),
    .memtest_start       (1'b0),
    .memtest_inject      (1'b0),
    .memtest_inject_bank ('0),
    .memtest_inject_code ('0),
    .memtest_inject_bit  ('0),
    .memtest_busy        (),
    .memtest_done        (),
    .memtest_fail        ()
  );
`endif

  // STREAMS
  int cycles = 0;
  int length [CHAINS];
  bit parity [CHAINS];
  bit stream [CHAINS][];

  function automatic bit stream_bit(int cycle, ref int unsigned state);
    if (cycle < LEAD || (cycle > LEAD && cycle <= LEAD + GAP))
      return 1'b0;
    if (cycle == LEAD)
      return 1'b1;
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // SHIFT AND COMPARE
  initial begin
    logic observed [CHAINS][];
    int delay [CHAINS];
    int mismatches [CHAINS];
    int first [CHAINS];
    int unsigned state;

    if (!$value$plusargs("cycles=%d", cycles) || cycles <= 0)
      $fatal(1, "no +cycles given");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      length[chain] = 0;
      parity[chain] = 1'b0;
      name = $sformatf("length%0d=%%d", chain);
      if ($value$plusargs(name, value))
        length[chain] = value;
      name = $sformatf("parity%0d=%%d", chain);
      if ($value$plusargs(name, value))
        parity[chain] = value[0];
      stream[chain] = new[cycles];
      observed[chain] = new[cycles];
      state = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h85eb_ca6b);
      for (int cycle = 0; cycle < cycles; cycle++)
        stream[chain][cycle] = stream_bit(cycle, state);
    end

    // Each output is read before the input of its cycle is driven, so it
    // shows the bit that entered length cycles earlier.
    #10;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain] ^ parity[chain];
        scan_in[chain] = stream[chain][cycle];
      end
      #8 clk_scan = 1'b1;
      #10 clk_scan = 1'b0;
      #2;
    end

    // The walking one is the first one with LEAD zeros before it and GAP after it.
    for (int chain = 0; chain < CHAINS; chain++) begin
      delay[chain] = -1;
      mismatches[chain] = 0;
      first[chain] = -1;
      for (int cycle = LEAD; cycle + GAP < cycles && delay[chain] < 0; cycle++) begin
        bit alone;
        alone = observed[chain][cycle] === 1'b1;
        for (int offset = 1; offset <= LEAD && alone; offset++)
          alone = observed[chain][cycle - offset] === 1'b0;
        for (int offset = 1; offset <= GAP && alone; offset++)
          alone = observed[chain][cycle + offset] === 1'b0;
        if (alone)
          delay[chain] = cycle - LEAD;
      end
      for (int cycle = length[chain]; length[chain] > 0 && cycle < cycles; cycle++) begin
        if (observed[chain][cycle] !== stream[chain][cycle - length[chain]]) begin
          if (mismatches[chain] == 0)
            first[chain] = cycle;
          mismatches[chain]++;
        end
      end
      $display("SCAN chain %0d delay %0d mismatches %0d first %0d", chain, delay[chain], mismatches[chain],
               first[chain]);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
