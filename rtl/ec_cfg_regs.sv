// Configuration registers and coefficient access, on the free-running symbol clock.
module ec_cfg_regs
  import ec_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // CROSSING
  input  logic                          req,
  output logic                          ack,
  input  logic                          held_write,
  input  logic [15:0]                   held_address,
  input  logic [21:0]                   held_data,
  output logic [1:0]                    held_status,
  output logic [23:0]                   held_rdata,

  // STATUS SOURCES
  input  logic [1:0]                    lpi_state,
  input  logic [3:0]                    illegal_seen,
  output logic [3:0]                    illegal_clear,
  input  logic [3:0]                    pair_ready,
  input  logic [3:0]                    pair_alive,

  // SETTINGS
  output logic                          echo_lms_enable,
  output logic                          next_lms_enable,
  output logic [1:0]                    symbol_delay,
  output logic [3:0]                    sample_delay,
  output logic [LOOP_DELAY_W-1:0]       loop_delay,
  output logic [MU_W-1:0]               mu_echo,
  output logic [MU_W-1:0]               mu_next,
  output logic [DEAD_ZONE_W-1:0]        dead_zone,

  // COEFFICIENT ACCESS
  output logic [3:0]                    coef_req,
  output logic                          coef_write,
  output logic [COEF_INDEX_W-1:0]       coef_index,
  output logic [COEF_DATA_W-1:0]        coef_wdata,
  input  logic [3:0][COEF_DATA_W-1:0]   coef_rdata,

  // MEMORY TEST
  output logic [3:0]                    memtest_start,
  output logic                          memtest_inject,
  output logic [2:0]                    memtest_inject_bank,
  output logic [TABLE_ADDR_W-1:0]       memtest_inject_code,
  output logic [4:0]                    memtest_inject_bit,
  input  logic [3:0]                    memtest_busy,
  input  logic [3:0]                    memtest_done,
  input  logic [3:0][5:0]               memtest_fail
);

  // OUTCOMES AND ADDRESSES
  localparam logic [1:0] OK = 2'd0;
  localparam logic [1:0] ADDRESS = 2'd1;
  localparam logic [1:0] REFUSED = 2'd2;

  localparam logic [15:0] CONTROL_ADDR = 16'h0001;
  localparam logic [15:0] DELAY_ADDR = 16'h0002;
  localparam logic [15:0] ADAPT_ADDR = 16'h0003;
  localparam logic [15:0] STATUS_ADDR = 16'h0004;
  localparam logic [15:0] MEMTEST_ADDR = 16'h0005;
  localparam logic [15:0] MEMFAIL_ADDR = 16'h0007;

  localparam logic [15:0] ID_VALUE = 16'hEC10;             // [15:12] base revision, [11:8] metal revision
  localparam logic [1:0] LPI_RUN = 2'd0;

  logic        req_sync;
  logic        start;
  logic        is_register;
  logic        is_coef;
  logic [1:0]  target;
  logic [7:0]  index;
  logic        index_valid;
  logic        refuse_now;
  logic        coef_start;
  logic [23:0] register_value;
  logic        coef_busy;
  logic [1:0]  coef_phase;                   // 0, 1, 2 in cycles a, a+1, a+2
  logic [1:0]  coef_pair;
  logic        coef_lost;                    // partition reported reset during the access
  logic        coef_end;
  logic        coef_refused;
  logic        refused_set;
  logic        refused_clear;
  logic        refused_seen;
  logic        control_echo_q;
  logic        control_next_q;
  logic        memtest_write;
  logic        memtest_refused;
  logic [3:0]  launch1_q;
  logic [3:0]  launch2_q;
  logic [3:0]  launching;
  logic [3:0]  busy_in_q;
  logic [3:0]  done_in_q;
  logic [3:0][5:0] fail_in_q;
  logic [3:0]  test_busy;
  logic [3:0]  test_done;
  logic [23:0] test_fail;
  logic        lms_hold_q;

  // REQUEST SYNCHRONIZER
  ec_sync #(
    .RESET_VALUE (1'b0)
  ) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_sync)
  );

  // ADDRESS DECODE
  assign start = req_sync & ~ack & ~coef_busy;
  assign target = held_address[9:8];
  assign index = held_address[7:0];
  assign index_valid = (index < 8'(ECHO_TAPS)) | ((index >= 8'(NEXT_INDEX_BASE)) & (index < 8'(NEXT_INDEX_BASE + 24)))
                     | (index == 8'(RECORD_INDEX)) | (index == 8'(RECORD_INDEX + 1));
  assign is_register = (held_address <= MEMFAIL_ADDR);
  assign is_coef = (held_address[15:10] == 6'b000100) & index_valid;
  assign refuse_now = (lpi_state != LPI_RUN) | ~pair_alive[target];
  assign coef_start = start & is_coef & ~refuse_now;

  // REGISTER READ
  always_comb begin
    case (held_address[2:0])
      3'd0: register_value = {ID_VALUE, 8'(TAIL_TAPS)};
      3'd1: register_value = {22'd0, control_next_q, control_echo_q};
      3'd2: register_value = {11'd0, loop_delay, sample_delay, 2'd0, symbol_delay};
      3'd3: register_value = {9'd0, dead_zone, 1'b0, mu_next, 1'b0, mu_echo};
      3'd4: register_value = {9'd0, refused_seen, lpi_state, pair_alive, pair_ready, illegal_seen};
      3'd5: register_value = {2'd0, memtest_inject_bit, memtest_inject_code, memtest_inject_bank, memtest_inject, 4'd0};
      3'd6: register_value = {16'd0, test_done, test_busy};
      default: register_value = test_fail;
    endcase
  end

  // REGISTER WRITE
  assign illegal_clear = (start && is_register && held_write && held_address == STATUS_ADDR) ? held_data[3:0] : 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      control_echo_q <= 1'b0;
      control_next_q <= 1'b0;
      symbol_delay <= '0;
      sample_delay <= '0;
      loop_delay <= '0;
      mu_echo <= '0;
      mu_next <= '0;
      dead_zone <= '0;
    end else if (start && is_register && held_write) begin
      case (held_address)
        CONTROL_ADDR: begin
          control_echo_q <= held_data[0];
          control_next_q <= held_data[1];
        end
        DELAY_ADDR: begin
          symbol_delay <= held_data[1:0];
          sample_delay <= held_data[7:4];
          loop_delay <= held_data[12:8];
        end
        ADAPT_ADDR: begin
          mu_echo <= held_data[2:0];
          mu_next <= held_data[6:4];
          dead_zone <= held_data[14:8];
        end
        default: ;
      endcase
    end
  end

  // MEMORY TEST
  // A start is taken only for a partition that is out of reset and idle,
  // with the LPI controller in RUN. Otherwise the whole write is refused.
  assign memtest_write = start & is_register & held_write & (held_address == MEMTEST_ADDR);
  assign memtest_refused = memtest_write & (held_data[3:0] != 4'd0)
                         & ((lpi_state != LPI_RUN) | ((held_data[3:0] & (~pair_alive | test_busy)) != 4'd0));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      memtest_start <= '0;
      memtest_inject <= 1'b0;
      memtest_inject_bank <= '0;
      memtest_inject_code <= '0;
      memtest_inject_bit <= '0;
    end else if (memtest_write && !memtest_refused) begin
      memtest_start <= held_data[3:0];
      memtest_inject <= held_data[4];
      memtest_inject_bank <= held_data[7:5];
      memtest_inject_code <= held_data[16:8];
      memtest_inject_bit <= held_data[21:17];
    end else begin
      memtest_start <= '0;
    end
  end

  // The partitions' results are registered here. A partition reports busy
  // three edges after its start pulse, so the start is counted as busy until
  // then, and its old done and fail bits are hidden.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch1_q <= '0;
      launch2_q <= '0;
      busy_in_q <= '0;
      done_in_q <= '0;
      fail_in_q <= '0;
      lms_hold_q <= 1'b0;
    end else begin
      launch1_q <= memtest_start;
      launch2_q <= launch1_q;
      busy_in_q <= memtest_busy;
      done_in_q <= memtest_done;
      fail_in_q <= memtest_fail;
      lms_hold_q <= (test_busy != 4'd0);
    end
  end

  assign launching = memtest_start | launch1_q | launch2_q;
  assign test_busy = launching | busy_in_q;
  assign test_done = done_in_q & ~launching;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      test_fail[6*p +: 6] = launching[p] ? 6'd0 : fail_in_q[p];
    end
  end

  // LMS HOLD
  // Every partition's LMS is held while any partition is under test, since
  // the missing table terms reach the errors of all four pairs.
  assign echo_lms_enable = control_echo_q & ~lms_hold_q;
  assign next_lms_enable = control_next_q & ~lms_hold_q;

  // REFUSED SEEN
  // Set by the load of a REFUSED response, not by the held status itself,
  // which has no reset and may read REFUSED already after rst_sym_n.
  assign refused_set = (coef_end & coef_refused) | (start & ~coef_start & ~is_register & is_coef) | memtest_refused;
  assign refused_clear = start & is_register & held_write & (held_address == STATUS_ADDR) & held_data[14];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      refused_seen <= 1'b0;
    end else if (refused_set) begin
      refused_seen <= 1'b1;
    end else if (refused_clear) begin
      refused_seen <= 1'b0;
    end
  end

  // COEFFICIENT ACCESS
  assign coef_end = coef_busy & (coef_phase == 2'd2);
  assign coef_refused = coef_lost | ~pair_alive[coef_pair];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_busy <= 1'b0;
      coef_phase <= '0;
      coef_pair <= '0;
      coef_lost <= 1'b0;
      coef_req <= '0;
      coef_write <= 1'b0;
      coef_index <= '0;
      coef_wdata <= '0;
    end else if (coef_start) begin
      coef_busy <= 1'b1;
      coef_phase <= '0;
      coef_pair <= target;
      coef_lost <= 1'b0;
      coef_req <= 4'd1 << target;
      coef_write <= held_write;
      coef_index <= index[COEF_INDEX_W-1:0];
      coef_wdata <= held_data[COEF_DATA_W-1:0];
    end else if (coef_busy) begin
      coef_req <= '0;
      coef_phase <= coef_phase + 1'b1;
      coef_lost <= coef_refused;
      if (coef_end) begin
        coef_busy <= 1'b0;
      end
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack <= 1'b0;
    end else if (coef_end || (start && !coef_start)) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // HELD RESPONSE
  // No reset, so that the clk_mgmt side copies a stable response across a reset of this side.
  always_ff @(posedge clk) begin
    if (coef_end) begin
      held_status <= coef_refused ? REFUSED : OK;
      if (coef_refused || coef_write) begin
        held_rdata <= '0;
      end else begin
        held_rdata <= {{(24 - COEF_DATA_W){coef_rdata[coef_pair][COEF_DATA_W-1]}}, coef_rdata[coef_pair]};
      end
    end else if (start && !coef_start) begin
      if (is_register) begin
        held_status <= memtest_refused ? REFUSED : OK;
        held_rdata <= held_write ? 24'd0 : register_value;
      end else if (is_coef) begin
        held_status <= REFUSED;
        held_rdata <= '0;
      end else begin
        held_status <= ADDRESS;
        held_rdata <= '0;
      end
    end
  end

endmodule
