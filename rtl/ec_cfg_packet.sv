// Decodes configuration requests on the management clock and encodes their responses.
module ec_cfg_packet (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sym_rst_n,             // rst_sym_n as seen on this clock
  input  logic [7:0]  cfg_in_data,
  input  logic        cfg_in_valid,
  output logic        cfg_in_ready,
  output logic [7:0]  cfg_out_data,
  output logic        cfg_out_valid,
  input  logic        cfg_out_ready,
  output logic        req,
  input  logic        ack,
  output logic        held_write,
  output logic [15:0] held_address,
  output logic [21:0] held_data,           // no register uses bits 23:22
  input  logic [1:0]  held_status,
  input  logic [23:0] held_rdata
);

  // STATES
  localparam logic [1:0] COLLECT = 2'd0;
  localparam logic [1:0] WAIT = 2'd1;
  localparam logic [1:0] SEND = 2'd2;
  localparam logic [1:0] DONE = 2'd3;

  logic [1:0]  state;
  logic [2:0]  count;                        // request or response byte
  logic        ack_sync;
  logic        take_ack;
  logic        take_in;
  logic        take_out;
  logic        last_in;
  logic        last_out;
  logic        collect_write;
  logic [7:0]  collect_address_high;
  logic [7:0]  collect_address_low;
  logic [13:0] collect_data;
  logic        out_write;
  logic [1:0]  out_status;
  logic [23:0] out_data;

  // ACK SYNCHRONIZER
  // Resets to 1 so that an acknowledge left over from before the reset is never taken for a new request.
  ec_sync #(
    .RESET_VALUE (1'b1)
  ) u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ack),
    .q     (ack_sync)
  );

  // HANDSHAKES
  assign cfg_in_ready = (state == COLLECT) & sym_rst_n;
  assign cfg_out_valid = (state == SEND);
  assign take_in = cfg_in_valid & cfg_in_ready;

  // An acknowledge is taken only while the clk_sym side is out of reset. A
  // rst_sym_n that falls after the acknowledge rose leaves a stale one in the
  // synchronizer, and the request must be performed again after the reset.
  assign take_ack = ack_sync & sym_rst_n;
  assign take_out = cfg_out_ready & cfg_out_valid;
  assign last_in = collect_write ? (count == 3'd5) : (count == 3'd2);
  assign last_out = out_write | (count == 3'd3);

  // RESPONSE BYTES
  always_comb begin
    if (!cfg_out_valid) begin
      cfg_out_data = 8'h00;
    end else begin
      case (count[1:0])
        2'd0: cfg_out_data = {out_write, 5'b00000, out_status};
        2'd1: cfg_out_data = out_data[23:16];
        2'd2: cfg_out_data = out_data[15:8];
        default: cfg_out_data = out_data[7:0];
      endcase
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= DONE;
      count <= '0;
      req <= 1'b0;
    end else begin
      case (state)
        COLLECT: begin
          if (take_in) begin
            if (last_in) begin
              state <= WAIT;
              count <= '0;
              req <= 1'b1;
            end else begin
              count <= count + 1'b1;
            end
          end
        end
        WAIT: begin
          if (take_ack) begin
            state <= SEND;
            req <= 1'b0;
          end
        end
        SEND: begin
          if (take_out) begin
            if (last_out) begin
              state <= DONE;
              count <= '0;
            end else begin
              count <= count + 1'b1;
            end
          end
        end
        default: begin
          if (!ack_sync) begin
            state <= COLLECT;
          end
        end
      endcase
    end
  end

  // REQUEST COLLECTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collect_write <= 1'b0;
      collect_address_high <= '0;
      collect_address_low <= '0;
      collect_data <= '0;
    end else if (take_in) begin
      case (count)
        3'd0: collect_write <= cfg_in_data[7];
        3'd1: collect_address_high <= cfg_in_data;
        3'd2: collect_address_low <= cfg_in_data;
        3'd3: collect_data[13:8] <= cfg_in_data[5:0];
        3'd4: collect_data[7:0] <= cfg_in_data;
        default: ;
      endcase
    end
  end

  // HELD REQUEST
  // No reset, so that the clk_sym side reads a stable request across a reset of this side.
  always_ff @(posedge clk) begin
    if (take_in && last_in) begin
      held_write <= collect_write;
      if (collect_write) begin
        held_address <= {collect_address_high, collect_address_low};
        held_data <= {collect_data, cfg_in_data};
      end else begin
        held_address <= {collect_address_high, cfg_in_data};
      end
    end
  end

  // RESPONSE CAPTURE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_write <= 1'b0;
      out_status <= '0;
      out_data <= '0;
    end else if (state == WAIT && take_ack) begin
      out_write <= held_write;
      out_status <= held_status;
      out_data <= held_rdata;
    end
  end

endmodule
