`timescale 1ns/1ps

module four_state_tb;

  localparam real SYM_HALF = 4.0;
  localparam real MGMT_HALF = 20.0;
  localparam real RESET_LENGTH = 40.0;       // shortest reset allowed
  localparam int  RUN_CYCLES = 1400;         // clk_sym cycles after the first release
  localparam int  OUTPUTS = 8;

  // PORTS
  logic       clk_sym = 1'b0;
  logic       clk_mgmt = 1'b0;
  logic       rst_sym_n;
  logic       rst_mgmt_n;
  logic [3:0] rst_pair_n;
  logic [3:0][9:0] afe_sample = '0;
  logic [3:0][2:0] pcs_symbol = '0;
  logic       pcs_symbol_valid = 1'b0;
  logic [3:0][7:0] dec_error = '0;
  logic       dec_error_valid = 1'b0;
  logic [7:0] cfg_in_data = '0;
  logic       cfg_in_valid = 1'b0;
  logic       cfg_out_ready = 1'b1;
  wire  [3:0][11:0] dec_sample;
  wire        dec_sample_valid;
  wire        cfg_in_ready;
  wire  [7:0] cfg_out_data;
  wire        cfg_out_valid;
  wire  [7:0] scan_out;

  greengage_ec dut (
    .clk_sym          (clk_sym),
    .clk_mgmt         (clk_mgmt),
    .clk_scan         (1'b0),
    .rst_sym_n        (rst_sym_n),
    .rst_mgmt_n       (rst_mgmt_n),
    .rst_pair_n       (rst_pair_n),
    .afe_sample0      (afe_sample[0]),
    .afe_sample1      (afe_sample[1]),
    .afe_sample2      (afe_sample[2]),
    .afe_sample3      (afe_sample[3]),
    .pcs_symbol0      (pcs_symbol[0]),
    .pcs_symbol1      (pcs_symbol[1]),
    .pcs_symbol2      (pcs_symbol[2]),
    .pcs_symbol3      (pcs_symbol[3]),
    .pcs_symbol_valid (pcs_symbol_valid),
    .pcs_lpi_quiet    (1'b0),
    .pcs_lpi_wake     (1'b0),
    .dec_error0       (dec_error[0]),
    .dec_error1       (dec_error[1]),
    .dec_error2       (dec_error[2]),
    .dec_error3       (dec_error[3]),
    .dec_error_valid  (dec_error_valid),
    .dec_sample0      (dec_sample[0]),
    .dec_sample1      (dec_sample[1]),
    .dec_sample2      (dec_sample[2]),
    .dec_sample3      (dec_sample[3]),
    .dec_sample_valid (dec_sample_valid),
    .cfg_in_data      (cfg_in_data),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_out_data     (cfg_out_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .scan_in          (8'h00),
    .scan_out         (scan_out)
  );

  // CLOCKS
  always #(SYM_HALF) clk_sym = ~clk_sym;
  always #(MGMT_HALF) clk_mgmt = ~clk_mgmt;

  // STIMULUS
  string scenario = "all";
  int unsigned random_state = 32'h1234_5678;
  int responses = 0;
  int fill_cycles = 12;                      // clk_sym cycles from release to a full pipeline
  realtime released = -1.0;
  realtime filled = -1.0;
  realtime pulse_start = -1.0;
  realtime pulse_end = -1.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Legal symbols are -2 .. +2.
  function automatic logic [2:0] next_symbol();
    int value;
    value = int'(next_random() % 5) - 2;
    return 3'(value);
  endfunction

  always @(negedge clk_sym) begin
    for (int pair = 0; pair < 4; pair++) begin
      afe_sample[pair] = 10'(next_random());
      pcs_symbol[pair] = next_symbol();
      dec_error[pair] = 8'(next_random() % 9) - 8'd4;
    end
    pcs_symbol_valid = 1'b1;
    dec_error_valid = next_random() % 4 != 0;
  end

  task automatic send_byte(input logic [7:0] value);
    @(negedge clk_mgmt);
    cfg_in_data = value;
    cfg_in_valid = 1'b1;
    while (cfg_in_ready !== 1'b1)
      @(negedge clk_mgmt);
    @(posedge clk_mgmt);
    @(negedge clk_mgmt);
    cfg_in_valid = 1'b0;
  endtask

  task automatic write_register(input logic [15:0] address, input logic [23:0] data);
    send_byte(8'h80);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    send_byte(data[23:16]);
    send_byte(data[15:8]);
    send_byte(data[7:0]);
  endtask

  task automatic read_register(input logic [15:0] address);
    send_byte(8'h00);
    send_byte(address[15:8]);
    send_byte(address[7:0]);
  endtask

  // The one-sided reset falls between clock edges, while a coefficient
  // read of partition 1 is in flight, and lasts the shortest time allowed.
  task automatic pulse_reset();
    #13.0;
    pulse_start = $realtime;
    case (scenario)
      "sym": rst_sym_n = 1'b0;
      "mgmt": rst_mgmt_n = 1'b0;
      "pair": rst_pair_n[1] = 1'b0;
      default: ;
    endcase
    #(RESET_LENGTH);
    rst_sym_n = 1'b1;
    rst_mgmt_n = 1'b1;
    rst_pair_n = 4'hf;
    pulse_end = $realtime;
  endtask

  always @(posedge clk_mgmt)
    if (cfg_out_valid === 1'b1 && cfg_out_ready)
      responses++;

  initial begin
    void'($value$plusargs("scenario=%s", scenario));
    void'($value$plusargs("fill=%d", fill_cycles));
    if (!(scenario inside {"all", "sym", "mgmt", "pair"}))
      $fatal(1, "unknown scenario %s", scenario);

    // The resets fall after time 0, so that their assertion is an event.
    #1.0;
    rst_sym_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_pair_n = 4'h0;
    #(RESET_LENGTH);
    rst_sym_n = 1'b1;
    rst_mgmt_n = 1'b1;
    rst_pair_n = 4'hf;
    released = $realtime;
    repeat (fill_cycles) @(posedge clk_sym);
    filled = $realtime;
  end

  initial begin
    wait (released >= 0.0);
    repeat (4) @(posedge clk_mgmt);
    write_register(16'h0001, 24'h000003);
    write_register(16'h0002, 24'h000a00);
    write_register(16'h0003, 24'h000422);
    read_register(16'h0000);
    write_register(16'h1100, 24'h001234);
    read_register(16'h1100);
    if (scenario != "all")
      pulse_reset();
    read_register(16'h0004);
    read_register(16'h1101);
    write_register(16'h1305, 24'h0fff00);
    read_register(16'h0000);
  end

  // CHECKS
  // Control outputs are checked from the release, data outputs once the
  // pipeline has filled. Each is read in the middle of its clock's cycle.
  string name [OUTPUTS] = '{"dec_sample_valid", "cfg_in_ready", "cfg_out_valid", "cfg_out_data",
                            "dec_sample0", "dec_sample1", "dec_sample2", "dec_sample3"};
  int unknown [OUTPUTS] = '{default: 0};
  int unknown_at_start = 0;
  realtime first_unknown [OUTPUTS] = '{default: -1.0};
  realtime last_unknown [OUTPUTS] = '{default: -1.0};

  function automatic void check(int index, logic unknown_now, realtime from);
    if (!unknown_now)
      return;
    last_unknown[index] = $realtime;
    if (from >= 0.0 && $realtime >= from) begin
      if (unknown[index] == 0)
        first_unknown[index] = $realtime;
      unknown[index]++;
    end
  endfunction

  // Unknown outputs ahead of the reset show that the registers did start unknown.
  initial begin
    #0.5;
    unknown_at_start = $isunknown(dec_sample_valid) + $isunknown(cfg_in_ready) + $isunknown(cfg_out_valid)
                     + $isunknown(cfg_out_data);
    for (int pair = 0; pair < 4; pair++)
      unknown_at_start += $isunknown(dec_sample[pair]);
  end

  always @(negedge clk_sym) begin
    check(0, $isunknown(dec_sample_valid), released);
    for (int pair = 0; pair < 4; pair++)
      check(4 + pair, $isunknown(dec_sample[pair]), filled);
  end

  always @(negedge clk_mgmt) begin
    check(1, $isunknown(cfg_in_ready), released);
    check(2, $isunknown(cfg_out_valid), released);
    check(3, $isunknown(cfg_out_data), released);
  end

  // REPORT
  initial begin
    wait (released >= 0.0);
    repeat (RUN_CYCLES) @(posedge clk_sym);
    $display("FOURSTATE scenario %s released %0.1f filled %0.1f pulse %0.1f %0.1f responses %0d start %0d",
             scenario, released, filled, pulse_start, pulse_end, responses, unknown_at_start);
    for (int index = 0; index < OUTPUTS; index++)
      $display("FOURSTATE output %s unknown %0d first %0.1f last %0.1f", name[index], unknown[index],
               first_unknown[index], last_unknown[index]);
    $display("FOURSTATE done");
    $finish;
  end

endmodule
