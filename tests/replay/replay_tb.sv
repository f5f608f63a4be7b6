`timescale 1ns/1ps

module replay_tb;

  localparam real SYM_HALF = 4.0;
  localparam real RESET_LENGTH = 48.0;       // 40 ns at the partition too when it leaves a cycle early
  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;
  localparam logic [15:0] COEF_ADDRESS = 16'h1205;   // partition C, echo tap 5
  localparam logic [23:0] KNOWN = 24'h012345;
  localparam logic [23:0] WRITTEN = 24'h06abcd;

  localparam int OK = 0;
  localparam int REFUSED = 2;

  // PORTS
  logic       clk_sym = 1'b0;
  logic       clk_mgmt = 1'b0;
  logic       rst_sym_n = 1'b1;
  logic       rst_mgmt_n = 1'b1;
  logic [3:0] rst_pair_n = 4'hf;
  logic [7:0] cfg_in_data = 8'h00;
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
    .afe_sample0      (10'd0),
    .afe_sample1      (10'd0),
    .afe_sample2      (10'd0),
    .afe_sample3      (10'd0),
    .pcs_symbol0      (3'd0),
    .pcs_symbol1      (3'd0),
    .pcs_symbol2      (3'd0),
    .pcs_symbol3      (3'd0),
    .pcs_symbol_valid (1'b0),
    .pcs_lpi_quiet    (1'b0),
    .pcs_lpi_wake     (1'b0),
    .dec_error0       (8'd0),
    .dec_error1       (8'd0),
    .dec_error2       (8'd0),
    .dec_error3       (8'd0),
    .dec_error_valid  (1'b0),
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
  // clk_mgmt edges sit 1.45 ns off the clk_sym grid, and the strobe reads the
  // handshakes half a nanosecond before each rising edge.
  event mgmt_strobe;

  always #(SYM_HALF) clk_sym = ~clk_sym;

  initial begin
    #1.45;
    forever begin
      #19.5;
      ->mgmt_strobe;
      #0.5 clk_mgmt = 1'b1;
      #20.0 clk_mgmt = 1'b0;
    end
  end

  // PARTITION REQUESTS
  // Counts the cycles in which the top drives partition C's coefficient request.
  int requests = 0;

  always @(posedge clk_sym)
    if (dut.u_pair2.coef_req === 1'b1)
      requests++;

  // RESULTS
  int failures = 0;
  int checks = 0;
  string problem = "";

  function automatic void expect_that(bit condition, string what);
    checks++;
    if (!condition) begin
      failures++;
      if (problem == "") problem = what;
      $display("REPLAY check failed at %0t: %s", $realtime, what);
    end
  endfunction

  // PACKETS
  task automatic send_byte(input logic [7:0] value);
    int guard;
    guard = 0;
    cfg_in_data = value;
    cfg_in_valid = 1'b1;
    forever begin
      @(mgmt_strobe);
      if (cfg_in_ready === 1'b1) break;
      guard++;
      if (guard > 100) begin
        $display("REPLAY no ready for a request byte");
        $finish;
      end
    end
    @(posedge clk_mgmt);
    #1.0;
    cfg_in_valid = 1'b0;
  endtask

  task automatic send_request(input bit write, input logic [15:0] address, input logic [23:0] data);
    send_byte({write, 7'd0});
    send_byte(address[15:8]);
    send_byte(address[7:0]);
    if (write) begin
      send_byte(data[23:16]);
      send_byte(data[15:8]);
      send_byte(data[7:0]);
    end
  endtask

  task automatic take_response(input bit write, output int status, output logic [23:0] data);
    logic [7:0] bytes [4];
    int count;
    int guard;
    count = 0;
    guard = 0;
    while (count < (write ? 1 : 4)) begin
      @(mgmt_strobe);
      if (cfg_out_valid === 1'b1) begin
        bytes[count] = cfg_out_data;
        count++;
      end
      guard++;
      if (guard > 200) begin
        $display("REPLAY no response");
        $finish;
      end
    end
    status = int'(bytes[0][1:0]);
    data = write ? 24'd0 : {bytes[1], bytes[2], bytes[3]};
  endtask

  task automatic access(input bit write, input logic [15:0] address, input logic [23:0] wdata,
                        output int status, output logic [23:0] rdata);
    send_request(write, address, wdata);
    take_response(write, status, rdata);
  endtask

  // RESETS
  task automatic reset_all();
    #1.0;
    rst_sym_n = 1'b0;
    rst_mgmt_n = 1'b0;
    rst_pair_n = 4'h0;
    #(RESET_LENGTH);
    rst_sym_n = 1'b1;
    rst_mgmt_n = 1'b1;
    rst_pair_n = 4'hf;
    repeat (20) @(posedge clk_sym);
  endtask

  // The top's rst_sym_n rises 2 ns after a clk_sym edge. With early set, partition
  // C's rst_n pin is held high from 2 ns after the edge before, so its synchronizer
  // resolves the release one edge ahead of the top's.
  task automatic release_sym(input bit early);
    @(posedge clk_sym);
    #2.0;
    if (early) force dut.u_pair2.rst_n = 1'b1;
    @(posedge clk_sym);
    #2.0;
    rst_sym_n = 1'b1;
    if (early) release dut.u_pair2.rst_n;
  endtask

  // CASES
  task automatic run_case(input string name, input string expected);
    bit write;
    bit early;
    int status;
    int requests_before;
    int replayed;
    logic [23:0] rdata;
    logic [23:0] value;
    logic [23:0] flags;
    logic [23:0] cleared;
    string outcome;
    write = name == "normal_write" || name == "early_write";
    early = name == "early_write" || name == "early_read";
    failures = 0;
    checks = 0;
    problem = "";
    reset_all();

    access(1'b1, COEF_ADDRESS, KNOWN, status, rdata);
    expect_that(status == OK, "the first write of the coefficient must be answered OK");
    access(1'b0, COEF_ADDRESS, 24'd0, status, value);
    expect_that(status == OK && value == KNOWN, $sformatf("the coefficient reads %06h, written %06h", value, KNOWN));

    // rst_sym_n falls 1 ns after the edge that takes the last request byte, before
    // the clk_sym side can see req, so the request is performed only after the reset.
    send_request(write, COEF_ADDRESS, WRITTEN);
    requests_before = requests;
    rst_sym_n = 1'b0;
    #(RESET_LENGTH);
    release_sym(early);
    take_response(write, status, rdata);
    repeat (4) @(posedge clk_sym);
    replayed = requests - requests_before;
    outcome = status == OK ? "OK" : status == REFUSED ? "REFUSED" : $sformatf("%0d", status);
    expect_that(outcome == expected, $sformatf("the replayed %s was answered %s, expected %s",
                                               write ? "write" : "read", outcome, expected));
    expect_that(replayed == (status == OK ? 1 : 0),
                $sformatf("the partition saw %0d coefficient requests after an answer %s", replayed, outcome));
    if (!write) expect_that(rdata == 24'd0, $sformatf("the replayed read returned %06h, not the 0 of the reset", rdata));

    access(1'b0, COEF_ADDRESS, 24'd0, status, value);
    expect_that(status == OK, "the read after the replay must be answered OK");
    if (write && outcome == "OK")
      expect_that(value == WRITTEN, $sformatf("the coefficient reads %06h after a write answered OK, written %06h", value, WRITTEN));
    else
      expect_that(value == 24'd0, $sformatf("the coefficient reads %06h, not the 0 of the reset", value));

    // STATUS[14] is set by the REFUSED answer alone, and a write of 1 clears it.
    access(1'b0, STATUS_ADDRESS, 24'd0, status, flags);
    expect_that(status == OK && flags[23:15] == 9'd0, $sformatf("STATUS reads %06h, bits 23:15 must be 0", flags));
    expect_that(flags[14] == (outcome == "REFUSED"),
                $sformatf("STATUS[14] is %0d after the answer %s", flags[14], outcome));
    access(1'b1, STATUS_ADDRESS, 24'h004000, status, rdata);
    access(1'b0, STATUS_ADDRESS, 24'd0, status, cleared);
    expect_that(status == OK && cleared[14] == 1'b0, "STATUS[14] must clear when 1 is written to it");

    $display("REPLAY case %s release %s answer %s expected %s requests %0d flag %0d value %06h checks %0d verdict %s%s",
             name, early ? "early" : "normal", outcome, expected, replayed, flags[14], value, checks,
             failures == 0 ? "pass" : "FAIL", failures == 0 ? "" : {": ", problem});
  endtask

  initial begin
    string cases;
    string expected;
    string name;
    int start;
    cases = "normal_write,normal_read,early_write,early_read";
    expected = "";
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("expect=%s", expected));
    cases = {cases, ","};
    start = 0;
    for (int i = 0; i < cases.len(); i++) begin
      if (cases[i] == ",") begin
        name = cases.substr(start, i - 1);
        start = i + 1;
        if (!(name inside {"normal_write", "normal_read", "early_write", "early_read"})) begin
          $display("REPLAY unknown case %s", name);
          $finish;
        end
        run_case(name, expected != "" ? expected : name.substr(0, 4) == "early" ? "OK" : "REFUSED");
      end
    end
    $display("REPLAY done");
    $finish;
  end

  initial begin
    #200000.0;
    $display("REPLAY watchdog");
    $finish;
  end

endmodule
