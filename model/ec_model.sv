// Cycle-accurate reference model of greengage_ec, written at register level.
module ec_model
  import ec_pkg::*;
(
  input  logic        clk_sym,
  input  logic        clk_mgmt,
  input  logic        clk_scan,
  input  logic        rst_sym_n,
  input  logic        rst_mgmt_n,
  input  logic [3:0]  rst_pair_n,
  input  logic [9:0]  afe_sample0,
  input  logic [9:0]  afe_sample1,
  input  logic [9:0]  afe_sample2,
  input  logic [9:0]  afe_sample3,
  input  logic [2:0]  pcs_symbol0,
  input  logic [2:0]  pcs_symbol1,
  input  logic [2:0]  pcs_symbol2,
  input  logic [2:0]  pcs_symbol3,
  input  logic        pcs_symbol_valid,
  input  logic        pcs_lpi_quiet,
  input  logic        pcs_lpi_wake,
  input  logic [7:0]  dec_error0,
  input  logic [7:0]  dec_error1,
  input  logic [7:0]  dec_error2,
  input  logic [7:0]  dec_error3,
  input  logic        dec_error_valid,
  output logic [11:0] dec_sample0,
  output logic [11:0] dec_sample1,
  output logic [11:0] dec_sample2,
  output logic [11:0] dec_sample3,
  output logic        dec_sample_valid,
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready
);

  // SIZES
  localparam int TAPS = ECHO_TAPS;                  // echo taps 0 .. 7+TAIL_TAPS
  localparam int GROUPS = (TAIL_TAPS + 7) / 8;      // tail adder groups of eight taps
  localparam int LOOP_LINE = 31;                    // loop delay stages behind y_0
  localparam int ZERO_ADDR = TABLE_WORDS - 1;       // all-zero window
  localparam int ECHO_COEF_MAX = 524287;
  localparam int NEXT_COEF_MAX = 8191;
  localparam int ECHO_PS_MAX = 32767;
  localparam int NEXT_PS_MAX = 511;
  localparam int ECHO_EST_MAX = 8191;

  localparam logic [1:0] RUN = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] QUIET = 2'd2;

  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [1:0] COLLECT = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] SEND = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  function automatic int sat(input int value, input int limit);
    if (value > limit) return limit;
    if (value < -limit) return -limit;
    return value;
  endfunction

  function automatic int clamp_out(input int value);
    if (value > 2047) return 2047;
    if (value < -2048) return -2048;
    return value;
  endfunction

  function automatic int symbol_value(input logic [2:0] code);
    case (code)
      3'd1: return 1;
      3'd2: return 2;
      3'd7: return -1;
      3'd6: return -2;
      default: return 0;
    endcase
  endfunction

  function automatic bit symbol_illegal(input logic [2:0] code);
    return code == 3'd3 || code == 3'd4 || code == 3'd5;
  endfunction

  function automatic int error_sign(input int error, input int dead_zone);
    if (error > dead_zone) return 1;
    if (error < -dead_zone) return -1;
    return 0;
  endfunction

  // PORT VECTORS
  logic [9:0] afe_sample [4];
  logic [2:0] pcs_symbol [4];
  logic [7:0] dec_error [4];

  assign afe_sample[0] = afe_sample0;
  assign afe_sample[1] = afe_sample1;
  assign afe_sample[2] = afe_sample2;
  assign afe_sample[3] = afe_sample3;
  assign pcs_symbol[0] = pcs_symbol0;
  assign pcs_symbol[1] = pcs_symbol1;
  assign pcs_symbol[2] = pcs_symbol2;
  assign pcs_symbol[3] = pcs_symbol3;
  assign dec_error[0] = dec_error0;
  assign dec_error[1] = dec_error1;
  assign dec_error[2] = dec_error2;
  assign dec_error[3] = dec_error3;

  // ------------------------------------------------------------------
  // CLK_MGMT RESET SYNCHRONIZERS
  // ------------------------------------------------------------------
  logic mgmt_sync1, mgmt_sync2;
  logic sym_view1, sym_view2;
  logic sym_view3;                                 // retiming, no reset

  always_ff @(posedge clk_mgmt or negedge rst_mgmt_n)
    if (!rst_mgmt_n) begin
      mgmt_sync1 <= 1'b0;
      mgmt_sync2 <= 1'b0;
    end else begin
      mgmt_sync1 <= 1'b1;
      mgmt_sync2 <= mgmt_sync1;
    end

  always_ff @(posedge clk_mgmt or negedge rst_sym_n)
    if (!rst_sym_n) begin
      sym_view1 <= 1'b0;
      sym_view2 <= 1'b0;
    end else begin
      sym_view1 <= 1'b1;
      sym_view2 <= sym_view1;
    end

  // The decoder's view asserts and releases at clk_mgmt edges.
  always_ff @(posedge clk_mgmt)
    sym_view3 <= sym_view2;

  // ------------------------------------------------------------------
  // PACKET DECODER AND ENCODER
  // ------------------------------------------------------------------
  logic [1:0]  packet_state;
  logic [2:0]  byte_count;
  logic        collect_write;
  logic [7:0]  collect_address;
  logic [5:0]  collect_data2;                      // write data [21:16]
  logic [7:0]  collect_data1;
  logic        req;
  logic        ack_sync1, ack_sync2;
  logic [1:0]  response_count;
  logic [7:0]  response_status;                    // no reset
  logic [23:0] response_data;                      // no reset
  logic        held_write;                         // no reset
  logic [15:0] held_address;                       // no reset
  logic [21:0] held_data;                          // no reset, bits 23:22 are never used

  logic        ack;
  logic [7:0]  sym_held_status;                    // no reset
  logic [23:0] sym_held_data;                      // no reset

  wire request_last = packet_state == COLLECT && cfg_in_valid && cfg_in_ready &&
                      ((byte_count == 3'd2 && !collect_write) || byte_count == 3'd5);
  wire response_write = response_status[7];

  assign cfg_in_ready = packet_state == COLLECT && mgmt_sync2 && sym_view3;
  assign cfg_out_valid = packet_state == SEND;

  // The response byte is driven as 0 outside SEND.
  always_comb begin
    cfg_out_data = 8'd0;
    if (packet_state == SEND)
      case (response_count)
        2'd0: cfg_out_data = response_status;
        2'd1: cfg_out_data = response_data[23:16];
        2'd2: cfg_out_data = response_data[15:8];
        default: cfg_out_data = response_data[7:0];
      endcase
  end

  always_ff @(posedge clk_mgmt or negedge mgmt_sync2)
    if (!mgmt_sync2) begin
      packet_state <= DONE;
      byte_count <= 3'd0;
      req <= 1'b0;
      ack_sync1 <= 1'b1;
      ack_sync2 <= 1'b1;
      response_count <= 2'd0;
      collect_write <= 1'b0;
      collect_address <= 8'd0;
      collect_data2 <= 6'd0;
      collect_data1 <= 8'd0;
    end else begin
      ack_sync1 <= ack;
      ack_sync2 <= ack_sync1;
      case (packet_state)
        COLLECT:
          if (cfg_in_valid && cfg_in_ready) begin
            case (byte_count)
              3'd0: collect_write <= cfg_in_data[7];
              3'd1: collect_address <= cfg_in_data;
              3'd3: collect_data2 <= cfg_in_data[5:0];
              3'd4: collect_data1 <= cfg_in_data;
              default: ;
            endcase
            if (request_last) begin
              byte_count <= 3'd0;
              req <= 1'b1;
              packet_state <= WAIT;
            end else begin
              byte_count <= byte_count + 3'd1;
            end
          end
        WAIT:
          if (ack_sync2 && sym_view3) begin
            response_status <= sym_held_status;
            response_data <= sym_held_data;
            response_count <= 2'd0;
            req <= 1'b0;
            packet_state <= SEND;
          end
        SEND:
          if (cfg_out_ready) begin
            if (response_write || response_count == 2'd3)
              packet_state <= DONE;
            else
              response_count <= response_count + 2'd1;
          end
        default:
          if (!ack_sync2)
            packet_state <= COLLECT;
      endcase
    end

  // Held request, loaded with the last byte and never reset.
  logic [7:0] collect_address_low;

  always_ff @(posedge clk_mgmt)
    if (packet_state == COLLECT && cfg_in_valid && cfg_in_ready && byte_count == 3'd2)
      collect_address_low <= cfg_in_data;

  always_ff @(posedge clk_mgmt)
    if (request_last) begin
      held_write <= collect_write;
      if (byte_count == 3'd2) begin
        held_address <= {collect_address, cfg_in_data};
      end else begin
        held_address <= {collect_address, collect_address_low};
        held_data <= {collect_data2, collect_data1, cfg_in_data};
      end
    end

  // ------------------------------------------------------------------
  // CLK_SYM TOP RESET SYNCHRONIZER
  // ------------------------------------------------------------------
  logic sym_sync1, sym_sync2;

  always_ff @(posedge clk_sym or negedge rst_sym_n)
    if (!rst_sym_n) begin
      sym_sync1 <= 1'b0;
      sym_sync2 <= 1'b0;
    end else begin
      sym_sync1 <= 1'b1;
      sym_sync2 <= sym_sync1;
    end

  wire top_rst_n = sym_sync2;

  // ------------------------------------------------------------------
  // TOP STATE
  // ------------------------------------------------------------------
  logic [1:0]  lpi_state;
  logic [5:0]  drain_count;

  logic [1:0]  control;
  logic [1:0]  symbol_delay;
  logic [3:0]  sample_delay;
  logic [4:0]  loop_delay;
  logic [2:0]  mu_echo;
  logic [2:0]  mu_next;
  logic [6:0]  dead_zone;
  logic [3:0]  illegal_seen;
  logic        refused_seen;

  int          west_sample [4];
  logic        west_valid;
  int          delayed_sample [4];
  logic        delayed_valid;
  int          s5_sample [4];
  logic        s5_valid;
  int          s6_sample [4];
  logic        s6_valid;

  int          s0_symbol [4];
  int          symbol_line [3][4];

  int          e0_error [4];
  logic        e0_valid;
  int          e1_error [4];
  logic        e1_valid;

  logic        req_sync1, req_sync2;
  logic [1:0]  access_phase;                        // 0 idle, 1..3 for cycles a .. a+2
  logic [1:0]  access_pair;
  logic        access_write;
  logic        access_dead;
  logic [3:0]  coef_req;
  logic        coef_write;
  logic [6:0]  coef_index;
  logic [19:0] coef_wdata;

  // Memory test, top side
  logic [3:0]  test_start;                          // start pulse of each partition
  logic [3:0]  test_launch1;
  logic [3:0]  test_launch2;
  logic [3:0]  test_busy_seen;                      // partition outputs registered at the top
  logic [3:0]  test_done_seen;
  logic [5:0]  test_fail_seen [4];
  logic        inject_on;
  logic [2:0]  inject_bank;
  logic [8:0]  inject_code;
  logic [4:0]  inject_bit;
  logic        lms_hold;

  // Partition outputs seen by the top.
  logic [3:0]  test_busy;
  logic [3:0]  test_done;
  logic [5:0]  test_fail [4];
  int          est_echo [4];
  int          est_next [4][3];
  logic [3:0]  pair_ready;
  logic [3:0]  pair_alive;
  int          coef_rdata [4];

  wire accept = pcs_lpi_wake || (lpi_state == RUN && !pcs_lpi_quiet);
  wire gate_open = lpi_state != QUIET;
  wire hist_clear = lpi_state == DRAIN && drain_count == 6'd0;

  // Symbol after S0 and the delay d.
  int symbol_out [4];
  always_comb
    for (int q = 0; q < 4; q++)
      symbol_out[q] = symbol_delay == 2'd0 ? s0_symbol[q] : symbol_line[symbol_delay - 2'd1][q];

  // Subtractor (S5 input)
  int   cancel [4];
  logic cancel_valid;
  always_comb begin
    cancel_valid = 1'b1;
    for (int q = 0; q < 4; q++) begin
      int sample;
      sample = sample_delay[q] ? delayed_sample[q] : west_sample[q];
      cancel_valid = cancel_valid & (sample_delay[q] ? delayed_valid : west_valid);
      cancel[q] = clamp_out(4 * sample - est_echo[q] - est_next[(q + 3) % 4][0]
                            - est_next[(q + 2) % 4][1] - est_next[(q + 1) % 4][2]);
    end
  end

  assign dec_sample0 = s6_sample[0][11:0];
  assign dec_sample1 = s6_sample[1][11:0];
  assign dec_sample2 = s6_sample[2][11:0];
  assign dec_sample3 = s6_sample[3][11:0];
  assign dec_sample_valid = s6_valid;

  // A start counts as busy from its pulse until the partition's own busy bit is
  // seen, and hides the partition's done and fail bits meanwhile.
  wire [3:0] test_launching = test_start | test_launch1 | test_launch2;
  wire [3:0] status_busy = test_launching | test_busy_seen;
  wire [3:0] status_done = test_done_seen & ~test_launching;
  logic [23:0] status_fail;

  always_comb
    for (int q = 0; q < 4; q++)
      status_fail[6 * q +: 6] = test_launching[q] ? 6'd0 : test_fail_seen[q];

  // Register file read view.
  function automatic logic [23:0] register_value(input logic [15:0] address);
    case (address)
      16'h0000: return {16'hEC10, 8'(TAIL_TAPS)};
      16'h0001: return {22'd0, control};
      16'h0002: return {11'd0, loop_delay, sample_delay, 2'd0, symbol_delay};
      16'h0003: return {9'd0, dead_zone, 1'b0, mu_next, 1'b0, mu_echo};
      16'h0004: return {9'd0, refused_seen, lpi_state, pair_alive, pair_ready, illegal_seen};
      16'h0005: return {2'd0, inject_bit, inject_code, inject_bank, inject_on, 4'd0};
      16'h0006: return {16'd0, status_done, status_busy};
      16'h0007: return status_fail;
      default: return 24'd0;
    endcase
  endfunction

  // Coefficient address decode.
  wire [7:0] request_index = held_address[7:0];
  wire       request_coef = held_address[15:10] == 6'b000100;
  wire       request_index_ok = int'(request_index) < TAPS ||
                                (request_index >= 8'd64 && request_index < 8'd88) ||
                                request_index == 8'(RECORD_INDEX) || request_index == 8'(RECORD_INDEX + 1);
  wire [1:0] request_pair = held_address[9:8];
  wire       request_write = held_write;

  // ------------------------------------------------------------------
  // TOP CLK_SYM REGISTERS (FREE AND GATED)
  // ------------------------------------------------------------------
  always_ff @(posedge clk_sym or negedge top_rst_n)
    if (!top_rst_n) begin
      lpi_state <= RUN;
      drain_count <= 6'd0;
      control <= 2'd0;
      symbol_delay <= 2'd0;
      sample_delay <= 4'd0;
      loop_delay <= 5'd0;
      mu_echo <= 3'd0;
      mu_next <= 3'd0;
      dead_zone <= 7'd0;
      illegal_seen <= 4'd0;
      refused_seen <= 1'b0;
      west_valid <= 1'b0;
      delayed_valid <= 1'b0;
      s5_valid <= 1'b0;
      s6_valid <= 1'b0;
      e0_valid <= 1'b0;
      e1_valid <= 1'b0;
      for (int q = 0; q < 4; q++) begin
        west_sample[q] <= 0;
        delayed_sample[q] <= 0;
        s5_sample[q] <= 0;
        s6_sample[q] <= 0;
        s0_symbol[q] <= 0;
        for (int j = 0; j < 3; j++)
          symbol_line[j][q] <= 0;
        e0_error[q] <= 0;
        e1_error[q] <= 0;
      end
      req_sync1 <= 1'b0;
      req_sync2 <= 1'b0;
      ack <= 1'b0;
      access_phase <= 2'd0;
      access_pair <= 2'd0;
      access_write <= 1'b0;
      access_dead <= 1'b0;
      coef_req <= 4'd0;
      coef_write <= 1'b0;
      coef_index <= 7'd0;
      coef_wdata <= 20'd0;
      test_start <= 4'd0;
      test_launch1 <= 4'd0;
      test_launch2 <= 4'd0;
      test_busy_seen <= 4'd0;
      test_done_seen <= 4'd0;
      for (int q = 0; q < 4; q++)
        test_fail_seen[q] <= 6'd0;
      inject_on <= 1'b0;
      inject_bank <= 3'd0;
      inject_code <= 9'd0;
      inject_bit <= 5'd0;
      lms_hold <= 1'b0;
    end else begin
      logic [3:0] illegal_set;
      logic [3:0] illegal_clear;
      logic       refused_set;
      logic       refused_clear;
      logic [3:0] start_now;

      // LPI controller
      if (pcs_lpi_wake) begin
        lpi_state <= RUN;
      end else if (lpi_state == RUN && pcs_lpi_quiet) begin
        lpi_state <= DRAIN;
        drain_count <= 6'(loop_delay) + 6'd4;
      end else if (lpi_state == DRAIN) begin
        if (drain_count == 6'd0)
          lpi_state <= QUIET;
        else
          drain_count <= drain_count - 6'd1;
      end

      // West, north and east input registers
      // The west register loads in every cycle, and only its valid bit follows accept.
      illegal_set = 4'd0;
      for (int q = 0; q < 4; q++) begin
        west_sample[q] <= int'($signed(afe_sample[q]));
        if (accept && pcs_symbol_valid) begin
          s0_symbol[q] <= symbol_value(pcs_symbol[q]);
          illegal_set[q] = symbol_illegal(pcs_symbol[q]);
        end else begin
          s0_symbol[q] <= 0;
        end
        symbol_line[0][q] <= s0_symbol[q];
        symbol_line[1][q] <= symbol_line[0][q];
        symbol_line[2][q] <= symbol_line[1][q];
        e0_error[q] <= int'($signed(dec_error[q]));
      end
      west_valid <= accept;
      e0_valid <= dec_error_valid;

      // Configuration crossing, clk_sym side
      req_sync1 <= req;
      req_sync2 <= req_sync1;
      illegal_clear = 4'd0;
      refused_set = 1'b0;
      refused_clear = 1'b0;
      start_now = 4'd0;

      if (ack && !req_sync2)
        ack <= 1'b0;

      if (access_phase == 2'd1)
        coef_req <= 4'd0;

      if (req_sync2 && !ack && access_phase == 2'd0) begin
        if (!request_coef) begin
          sym_held_data <= 24'd0;
          ack <= 1'b1;
          if (held_address > 16'h0007) begin
            sym_held_status <= {request_write, 5'd0, ADDRESS};
          end else if (request_write && held_address == 16'h0005 && held_data[3:0] != 4'd0 &&
                       (lpi_state != RUN || (held_data[3:0] & (~pair_alive | status_busy)) != 4'd0)) begin
            sym_held_status <= {request_write, 5'd0, REFUSED};
            refused_set = 1'b1;
          end else begin
            sym_held_status <= {request_write, 5'd0, OK};
            if (request_write) begin
              case (held_address[2:0])
                3'd1: control <= held_data[1:0];
                3'd2: begin
                  symbol_delay <= held_data[1:0];
                  sample_delay <= held_data[7:4];
                  loop_delay <= held_data[12:8];
                end
                3'd3: begin
                  mu_echo <= held_data[2:0];
                  mu_next <= held_data[6:4];
                  dead_zone <= held_data[14:8];
                end
                3'd4: begin
                  illegal_clear = held_data[3:0];
                  refused_clear = held_data[14];
                end
                3'd5: begin
                  start_now = held_data[3:0];
                  inject_on <= held_data[4];
                  inject_bank <= held_data[7:5];
                  inject_code <= held_data[16:8];
                  inject_bit <= held_data[21:17];
                end
                default: ;
              endcase
            end else begin
              sym_held_data <= register_value(held_address);
            end
          end
        end else if (!request_index_ok) begin
          sym_held_status <= {request_write, 5'd0, ADDRESS};
          sym_held_data <= 24'd0;
          ack <= 1'b1;
        end else if (lpi_state != RUN || !pair_alive[request_pair]) begin
          sym_held_status <= {request_write, 5'd0, REFUSED};
          sym_held_data <= 24'd0;
          ack <= 1'b1;
          refused_set = 1'b1;
        end else begin
          access_phase <= 2'd1;
          access_pair <= request_pair;
          access_write <= request_write;
          access_dead <= 1'b0;
          coef_req[request_pair] <= 1'b1;
          coef_write <= request_write;
          coef_index <= request_index[6:0];
          coef_wdata <= held_data[19:0];
        end
      end

      if (access_phase != 2'd0) begin
        if (access_phase == 2'd3) begin
          logic dead;
          dead = access_dead || !pair_alive[access_pair];
          sym_held_status <= {access_write, 5'd0, dead ? REFUSED : OK};
          sym_held_data <= (dead || access_write) ? 24'd0 : coef_rdata[access_pair][23:0];
          ack <= 1'b1;
          access_phase <= 2'd0;
          refused_set = dead;
        end else begin
          access_dead <= access_dead || !pair_alive[access_pair];
          access_phase <= access_phase + 2'd1;
        end
      end

      illegal_seen <= (illegal_seen & ~illegal_clear) | illegal_set;
      refused_seen <= (refused_seen & ~refused_clear) | refused_set;

      // Memory test starts and results
      test_start <= start_now;
      test_launch1 <= test_start;
      test_launch2 <= test_launch1;
      test_busy_seen <= test_busy;
      test_done_seen <= test_done;
      for (int q = 0; q < 4; q++)
        test_fail_seen[q] <= test_fail[q];
      lms_hold <= status_busy != 4'd0;

      // Gated datapath: sample delay, S5, S6 and E1
      if (gate_open) begin
        for (int q = 0; q < 4; q++) begin
          delayed_sample[q] <= west_sample[q];
          s5_sample[q] <= cancel[q];
          s6_sample[q] <= s5_sample[q];
          e1_error[q] <= e0_error[q];
        end
        delayed_valid <= west_valid;
        s5_valid <= cancel_valid;
        s6_valid <= s5_valid;
        e1_valid <= e0_valid;
      end
    end

  // ------------------------------------------------------------------
  // PARTITION RESET CHAINS
  // ------------------------------------------------------------------
  wire [3:0] pair_raw_n = {4{rst_sym_n}} & rst_pair_n;
  wire [3:0] pair_sync2;
  // The plain flops have no reset. They are two-state here so that the model starts in reset.
  bit   [3:0] pair_hold1;
  bit   [3:0] pair_hold2;

  for (genvar p = 0; p < 4; p++) begin : g_pair_sync
    logic first;
    logic second;

    always_ff @(posedge clk_sym or negedge pair_raw_n[p])
      if (!pair_raw_n[p]) begin
        first <= 1'b0;
        second <= 1'b0;
      end else if (gate_open) begin
        first <= 1'b1;
        second <= first;
      end

    assign pair_sync2[p] = second;
  end

  // ------------------------------------------------------------------
  // PARTITIONS
  // ------------------------------------------------------------------
  int   line [4][TAPS];                              // y_0 .. y_(7+TAIL_TAPS)
  int   loop_line [4][LOOP_LINE];                    // y_0 delayed by 1 .. 31
  int   history [4][TAPS];                           // h_1 .. h_(7+TAIL_TAPS), index 0 unused
  logic e2_valid [4];
  int   e2_sign [4][4];                              // own, victim 1 .. 3

  int   echo_coef [4][TAPS];
  int   next_coef [4][3][8];

  int   refresh_count [4];
  logic refresh_valid [4];
  int   refresh_address [4];
  int   refresh_word [4][8];                         // P03, P47, N03(1..3), N47(1..3)
  logic first_pass [4];

  always_comb
    for (int p = 0; p < 4; p++)
      pair_ready[p] = first_pass[p];

  int   table_word [4][8][TEST_WORDS];              // every code that the memory test writes
  int   read_word [4][8];                            // macro output after the read edge
  logic read_sign [4];
  logic read_ready [4];
  int   capture_word [4][8];                         // S3
  logic capture_sign [4];
  logic capture_ready [4];
  int   p47_chain [4][4];
  int   n47_chain [4][3][4];
  int   tail_group [4][GROUPS];
  int   tail_total [4];

  logic access_valid [4];
  logic access_is_write [4];
  int   access_index [4];
  int   access_wdata [4];

  // MEMORY TEST
  // March C- over codes 0 to 319, one operation an edge from the edge after the
  // restart edge: elements 0 to 5 are w0, up(r0 w1), up(r1 w0), down(r0 w1),
  // down(r1 w0) and r0, first over the solid background, then the checkerboard.
  localparam int MARCH_OPS = 6400;

  logic       test_start_q [4];                      // start pin's register
  logic       inject_on_q [4];                       // injection fields, loaded while the test's clock runs
  logic [2:0] inject_bank_q [4];
  logic [8:0] inject_code_q [4];
  logic [4:0] inject_bit_q [4];
  logic       marching [4];
  int         march_done [4];                        // operations done
  logic       refilling [4];                         // March over, first pass not yet set
  logic       draining [4];                          // first pass set, LMS still held
  int         drain_left [4];
  logic       read1_valid [4];                       // word read at the last edge
  logic       read2_valid [4];                       // and at the edge before, compared now
  logic [31:0] read1_word [4][3];
  logic [31:0] read2_word [4][3];
  logic [8:0] read1_code [4];
  logic [8:0] read2_code [4];
  logic [31:0] read1_expect [4];
  logic [31:0] read2_expect [4];
  logic [2:0] read1_element [4];
  logic [2:0] read2_element [4];
  logic       read1_background [4];
  logic       read2_background [4];
  logic       record_valid [4];
  logic [8:0] record_code [4];
  logic [2:0] record_bank [4];
  logic [4:0] record_bit [4];
  logic [2:0] record_element [4];
  logic       record_background [4];

  // Operation n (1 to 6400) of the March
  function automatic void march_op(input int n, output bit read, output int code, output int element,
                                   output bit background, output bit value);
    int j;
    int i;
    background = (n - 1) >= MARCH_OPS / 2;
    j = (n - 1) % (MARCH_OPS / 2);
    if (j < TEST_WORDS) begin
      element = 0;
      code = j;
      read = 1'b0;
      value = 1'b0;
    end else if (j < 9 * TEST_WORDS) begin
      element = 1 + (j - TEST_WORDS) / (2 * TEST_WORDS);
      i = (j - TEST_WORDS) % (2 * TEST_WORDS);
      code = (element == 3 || element == 4) ? TEST_WORDS - 1 - i / 2 : i / 2;
      read = i % 2 == 0;
      value = read ? element % 2 == 0 : element % 2 == 1;
    end else begin
      element = 5;
      code = j - 9 * TEST_WORDS;
      read = 1'b1;
      value = 1'b0;
    end
  endfunction

  function automatic logic [31:0] march_word(input bit background, input bit value);
    if (background) return value ? 32'haaaa_aaaa : 32'h5555_5555;
    return value ? 32'hffff_ffff : 32'h0000_0000;
  endfunction

  // The stored words as the three tables hold them. The NEXT tables' bits 31:30 stay 0.
  function automatic logic [31:0] table_bits(input int p, input int t, input int code);
    if (t == 0) return {16'(table_word[p][1][code]), 16'(table_word[p][0][code])};
    return {2'b00, 10'(table_word[p][3 * t + 1][code]), 10'(table_word[p][3 * t][code]),
            10'(table_word[p][3 * t - 1][code])};
  endfunction

  function automatic int digit(input int address, input int k);
    int value;
    value = address;
    for (int j = 0; j < k; j++)
      value = value / 5;
    return value % 5 - 2;
  endfunction

  always_ff @(posedge clk_sym) begin
    int  h [TAPS];
    int  window [4];
    int  sum;
    int  coef;
    int  fold;
    int  address;
    int  word [8];
    int  term [8];
    int  sign_own;
    int  step;
    bit  echo_update;
    bit  next_update;
    bit  clear;
    bit  restart;
    bit  held;

    clear = hist_clear;

    if (gate_open)
      for (int p = 0; p < 4; p++) begin
        pair_hold1[p] <= pair_sync2[p];
        pair_hold2[p] <= pair_hold1[p];

        // Partition registers clear at the edge where the second plain flop falls and stay
        // clear through the edge where it rises, as an asynchronous clear from that flop would.
        if (!(pair_hold1[p] && pair_hold2[p])) begin
          for (int k = 0; k < TAPS; k++) begin
            line[p][k] <= 0;
            history[p][k] <= 0;
            echo_coef[p][k] <= 0;
          end
          for (int j = 0; j < LOOP_LINE; j++)
            loop_line[p][j] <= 0;
          e2_valid[p] <= 1'b0;
          for (int j = 0; j < 4; j++) begin
            e2_sign[p][j] <= 0;
            p47_chain[p][j] <= 0;
          end
          for (int v = 0; v < 3; v++) begin
            for (int k = 0; k < 8; k++)
              next_coef[p][v][k] <= 0;
            for (int j = 0; j < 4; j++)
              n47_chain[p][v][j] <= 0;
          end
          refresh_count[p] <= 0;
          refresh_valid[p] <= 1'b0;
          refresh_address[p] <= 0;
          first_pass[p] <= 1'b0;
          for (int f = 0; f < 8; f++) begin
            refresh_word[p][f] <= 0;
            read_word[p][f] <= 0;
            capture_word[p][f] <= 0;
          end
          read_sign[p] <= 1'b0;
          read_ready[p] <= 1'b0;
          capture_sign[p] <= 1'b0;
          capture_ready[p] <= 1'b0;
          for (int g = 0; g < GROUPS; g++)
            tail_group[p][g] <= 0;
          tail_total[p] <= 0;
          est_echo[p] <= 0;
          for (int v = 0; v < 3; v++)
            est_next[p][v] <= 0;
          access_valid[p] <= 1'b0;
          access_is_write[p] <= 1'b0;
          access_index[p] <= 0;
          access_wdata[p] <= 0;
          coef_rdata[p] <= 0;
          pair_alive[p] <= 1'b0;
          test_start_q[p] <= 1'b0;
          inject_on_q[p] <= 1'b0;
          inject_bank_q[p] <= 3'd0;
          inject_code_q[p] <= 9'd0;
          inject_bit_q[p] <= 5'd0;
          marching[p] <= 1'b0;
          march_done[p] <= 0;
          refilling[p] <= 1'b0;
          draining[p] <= 1'b0;
          drain_left[p] <= 0;
          read1_valid[p] <= 1'b0;
          read2_valid[p] <= 1'b0;
          test_busy[p] <= 1'b0;
          test_done[p] <= 1'b0;
          test_fail[p] <= 6'd0;
          record_valid[p] <= 1'b0;
          record_code[p] <= 9'd0;
          record_bank[p] <= 3'd0;
          record_bit[p] <= 5'd0;
          record_element[p] <= 3'd0;
          record_background[p] <= 1'b0;
        end else begin
          pair_alive[p] <= 1'b1;                 // one edge after the reset releases

          // The refresh restarts at the memory test's restart edge and stays as after a
          // reset through the March. The read at the restart edge is not ready.
          restart = test_start_q[p] && !test_busy[p];
          held = restart || marching[p];

          // Symbol line, loop delay line and LMS history
          line[p][0] <= clear ? 0 : symbol_out[p];
          for (int k = 1; k < TAPS; k++)
            line[p][k] <= clear ? 0 : line[p][k - 1];
          loop_line[p][0] <= clear ? 0 : line[p][0];
          for (int j = 1; j < LOOP_LINE; j++)
            loop_line[p][j] <= clear ? 0 : loop_line[p][j - 1];
          // A change of L reaches h_k only after k cycles, because the history is a shift register.
          h[0] = loop_delay == 5'd0 ? line[p][0] : loop_line[p][loop_delay - 5'd1];
          for (int k = 1; k < TAPS; k++)
            h[k] = history[p][k];
          history[p][1] <= clear ? 0 : h[0];
          for (int k = 2; k < TAPS; k++)
            history[p][k] <= clear ? 0 : history[p][k - 1];

          // E2
          e2_valid[p] <= clear ? 1'b0 : e1_valid;
          for (int j = 0; j < 4; j++)
            e2_sign[p][j] <= error_sign(e1_error[(p + j) % 4], int'(dead_zone));

          // Echo coefficients with LMS and access write
          echo_update = e2_valid[p] && control[0] && !lms_hold;
          next_update = e2_valid[p] && control[1] && !lms_hold;
          sign_own = e2_sign[p][0];
          step = 1 << mu_echo;
          for (int k = 0; k < TAPS; k++) begin
            coef = echo_coef[p][k];
            if (echo_update)
              coef = sat(coef + sign_own * h[k] * step, ECHO_COEF_MAX);
            if (access_valid[p] && access_is_write[p] && access_index[p] == k)
              coef = access_wdata[p];
            echo_coef[p][k] <= coef;
          end

          // NEXT coefficients
          step = 1 << mu_next;
          for (int v = 0; v < 3; v++)
            for (int k = 0; k < 8; k++) begin
              coef = next_coef[p][v][k];
              if (next_update)
                coef = sat(coef + e2_sign[p][v + 1] * h[k] * step, NEXT_COEF_MAX);
              if (access_valid[p] && access_is_write[p] &&
                  access_index[p] == NEXT_INDEX_BASE + 8 * v + k)
                coef = access_wdata[p];
              next_coef[p][v][k] <= coef;
            end

          // Coefficient access
          access_valid[p] <= coef_req[p];
          access_is_write[p] <= coef_write;
          access_index[p] <= int'(coef_index);
          if (int'(coef_index) >= NEXT_INDEX_BASE)
            access_wdata[p] <= int'($signed(coef_wdata[13:0]));
          else
            access_wdata[p] <= int'($signed(coef_wdata));
          if (access_valid[p] && !access_is_write[p]) begin
            if (access_index[p] < TAPS)
              coef_rdata[p] <= echo_coef[p][access_index[p]];
            else if (access_index[p] >= NEXT_INDEX_BASE && access_index[p] < NEXT_INDEX_BASE + 24)
              coef_rdata[p] <= next_coef[p][(access_index[p] - NEXT_INDEX_BASE) / 8]
                                           [(access_index[p] - NEXT_INDEX_BASE) % 8];
            else if (access_index[p] == RECORD_INDEX)
              coef_rdata[p] <= int'({record_bit[p], record_bank[p], record_code[p]});
            else if (access_index[p] == RECORD_INDEX + 1)
              coef_rdata[p] <= int'({record_valid[p], record_background[p], record_element[p]});
            else
              coef_rdata[p] <= 0;
          end

          // Refresh word of the counter's address
          for (int k = 0; k < 4; k++)
            window[k] = digit(refresh_count[p], k);
          for (int f = 0; f < 2; f++) begin
            sum = 0;
            for (int k = 0; k < 4; k++)
              sum += (echo_coef[p][4 * f + k] >>> 4) * window[k];
            word[f] = sat(sum, ECHO_PS_MAX);
          end
          for (int v = 0; v < 3; v++)
            for (int f = 0; f < 2; f++) begin
              sum = 0;
              for (int k = 0; k < 4; k++)
                sum += (next_coef[p][v][4 * f + k] >>> 4) * window[k];
              word[2 + 3 * f + v] = sat(sum, NEXT_PS_MAX);
            end
          refresh_valid[p] <= 1'b1;
          refresh_address[p] <= refresh_count[p];
          for (int f = 0; f < 8; f++)
            refresh_word[p][f] <= word[f];
          refresh_count[p] <= refresh_count[p] == ZERO_ADDR ? 0 : refresh_count[p] + 1;
          if (refresh_valid[p] && refresh_address[p] == ZERO_ADDR)
            first_pass[p] <= 1'b1;
          if (held) begin
            refresh_count[p] <= 0;
            refresh_valid[p] <= 1'b0;
            first_pass[p] <= 1'b0;
          end

          // Fold, read with same-edge bypass, then the write
          fold = 0;
          for (int k = 3; k >= 0; k--)
            fold = fold * 5 + line[p][k] + 2;
          address = fold <= ZERO_ADDR ? fold : 2 * ZERO_ADDR - fold;
          for (int f = 0; f < 8; f++)
            if (refresh_valid[p] && refresh_address[p] == address)
              read_word[p][f] <= refresh_word[p][f];
            else
              read_word[p][f] <= table_word[p][f][address];
          read_sign[p] <= fold > ZERO_ADDR;
          read_ready[p] <= clear ? 1'b0 : first_pass[p] && !restart;
          if (refresh_valid[p])
            for (int f = 0; f < 8; f++)
              table_word[p][f][refresh_address[p]] <= refresh_word[p][f];

          // S3 capture
          for (int f = 0; f < 8; f++)
            capture_word[p][f] <= read_word[p][f];
          capture_sign[p] <= read_sign[p];
          capture_ready[p] <= clear ? 1'b0 : read_ready[p];

          // S4: sign, ready, chains and estimates
          for (int f = 0; f < 8; f++)
            term[f] = !capture_ready[p] ? 0 : capture_sign[p] ? -capture_word[p][f] : capture_word[p][f];
          p47_chain[p][0] <= clear ? 0 : term[1];
          for (int j = 1; j < 4; j++)
            p47_chain[p][j] <= clear ? 0 : p47_chain[p][j - 1];
          for (int v = 0; v < 3; v++) begin
            n47_chain[p][v][0] <= clear ? 0 : term[5 + v];
            for (int j = 1; j < 4; j++)
              n47_chain[p][v][j] <= clear ? 0 : n47_chain[p][v][j - 1];
          end
          est_echo[p] <= clear ? 0 :
            sat((term[0] + p47_chain[p][3] + tail_total[p] + 8) >>> 4, ECHO_EST_MAX);
          for (int v = 0; v < 3; v++)
            est_next[p][v] <= clear ? 0 : (term[2 + v] + n47_chain[p][v][3] + 2) >>> 2;

          // Tail: group sums, then the total
          for (int g = 0; g < GROUPS; g++) begin
            sum = 0;
            for (int k = 8 + 8 * g; k < 16 + 8 * g && k < TAPS; k++)
              sum += (echo_coef[p][k] >>> 4) * line[p][k];
            tail_group[p][g] <= clear ? 0 : sum;
          end
          sum = 0;
          for (int g = 0; g < GROUPS; g++)
            sum += tail_group[p][g];
          tail_total[p] <= clear ? 0 : sum;

          // Memory test: the start pin's register, then the test on a clock of its own
          // that runs from the start until done.
          test_start_q[p] <= test_start[p];
          if (test_start_q[p] || test_busy[p]) begin
            bit          read;
            int          code;
            int          element;
            bit          background;
            bit          value;
            logic [31:0] written;
            logic [31:0] mismatch [3];
            logic [5:0]  fail;
            int          first_table;
            int          first_bit;

            inject_on_q[p] <= inject_on;
            inject_bank_q[p] <= inject_bank;
            inject_code_q[p] <= inject_code;
            inject_bit_q[p] <= inject_bit;

            // March operation of this edge
            read1_valid[p] <= 1'b0;
            if (marching[p]) begin
              march_op(march_done[p] + 1, read, code, element, background, value);
              if (read) begin
                read1_valid[p] <= 1'b1;
                for (int t = 0; t < 3; t++)
                  read1_word[p][t] <= table_bits(p, t, code);
                read1_code[p] <= 9'(code);
                read1_expect[p] <= march_word(background, value);
                read1_element[p] <= 3'(element);
                read1_background[p] <= background;
              end else begin
                written = march_word(background, value);
                table_word[p][0][code] <= int'($signed(written[15:0]));
                table_word[p][1][code] <= int'($signed(written[31:16]));
                for (int v = 0; v < 3; v++) begin
                  table_word[p][2 + v][code] <= int'($signed(written[10 * v +: 10]));
                  table_word[p][5 + v][code] <= int'($signed(written[10 * v +: 10]));
                end
              end
              march_done[p] <= march_done[p] + 1;
              if (march_done[p] + 1 == MARCH_OPS) begin
                marching[p] <= 1'b0;
                refilling[p] <= 1'b1;
              end
            end
            read2_valid[p] <= read1_valid[p];
            for (int t = 0; t < 3; t++)
              read2_word[p][t] <= read1_word[p][t];
            read2_code[p] <= read1_code[p];
            read2_expect[p] <= read1_expect[p];
            read2_element[p] <= read1_element[p];
            read2_background[p] <= read1_background[p];

            // Compare of the word read two edges before, with the injection
            if (read2_valid[p]) begin
              for (int t = 0; t < 3; t++) begin
                mismatch[t] = read2_word[p][t] ^ read2_expect[p];
                if (t != 0) mismatch[t][31:30] = 2'b00;
              end
              if (inject_on_q[p] && inject_code_q[p] == read2_code[p] && inject_bank_q[p][0] == read2_code[p][8] &&
                  inject_bank_q[p][2:1] != 2'd3 && (inject_bank_q[p][2:1] == 2'd0 || inject_bit_q[p] < 5'd30))
                mismatch[inject_bank_q[p][2:1]][inject_bit_q[p]] = !mismatch[inject_bank_q[p][2:1]][inject_bit_q[p]];
              fail = test_fail[p];
              first_table = -1;
              for (int t = 2; t >= 0; t--) begin
                if (mismatch[t] != 32'd0) begin
                  fail[2 * t + int'(read2_code[p][8])] = 1'b1;
                  first_table = t;
                end
              end
              test_fail[p] <= fail;
              if (first_table >= 0 && !record_valid[p]) begin
                first_bit = 0;
                for (int i = 31; i >= 0; i--)
                  if (mismatch[first_table][i]) first_bit = i;
                record_valid[p] <= 1'b1;
                record_code[p] <= read2_code[p];
                record_bank[p] <= 3'(2 * first_table + int'(read2_code[p][8]));
                record_bit[p] <= 5'(first_bit);
                record_element[p] <= read2_element[p];
                record_background[p] <= read2_background[p];
              end
            end

            // Refill, then the LMS hold for the loop delay and the drain
            if (refilling[p] && first_pass[p]) begin
              refilling[p] <= 1'b0;
              draining[p] <= 1'b1;
              drain_left[p] <= int'(loop_delay) + 4;
            end else if (draining[p]) begin
              if (drain_left[p] == 1) begin
                draining[p] <= 1'b0;
                test_busy[p] <= 1'b0;
                test_done[p] <= 1'b1;
              end else begin
                drain_left[p] <= drain_left[p] - 1;
              end
            end

            if (restart) begin
              test_busy[p] <= 1'b1;
              test_done[p] <= 1'b0;
              test_fail[p] <= 6'd0;
              record_valid[p] <= 1'b0;
              record_code[p] <= 9'd0;
              record_bank[p] <= 3'd0;
              record_bit[p] <= 5'd0;
              record_element[p] <= 3'd0;
              record_background[p] <= 1'b0;
              marching[p] <= 1'b1;
              march_done[p] <= 0;
              refilling[p] <= 1'b0;
              draining[p] <= 1'b0;
            end
          end
        end
      end
  end

  // clk_scan is only used for scan shift, which the model leaves out.
  wire unused_scan_clock = clk_scan;

endmodule
