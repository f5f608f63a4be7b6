// Load counts of the coefficient words and table writes under a bench run.

// COEFFICIENT WORDS
// A word loads at every edge with its write strobe, or with E2 valid, its LMS
// enable and a nonzero step, or with E2 valid, its LMS enable and the word at
// its most negative value.
module coeff_load_monitor
  import ec_pkg::*;
(
  input logic                          clk,
  input logic                          reset_n,
  input logic [7:0][SYMBOL_W-1:0]      history,
  input logic                          echo_enable,
  input logic                          next_enable,
  input logic [3:0]                    error_nonzero,
  input logic [7:0]                    echo_write,
  input logic [23:0]                   next_write,
  input logic [7:0][ECHO_COEF_W-1:0]   echo_coef,
  input logic [23:0][NEXT_COEF_W-1:0]  next_coef
);

  longint cycles, lms_cycles, echo_loads, next_loads, echo_changes, next_changes;
  logic [7:0][ECHO_COEF_W-1:0]  echo_last;
  logic [23:0][NEXT_COEF_W-1:0] next_last;

  always @(posedge clk) begin
    if (reset_n) begin
      cycles++;
      if (echo_enable) lms_cycles++;
      for (int k = 0; k < 8; k++) begin
        if (echo_write[k] || (echo_enable && ((error_nonzero[0] && history[k][1:0] != 0) ||
            echo_coef[k] == {1'b1, {(ECHO_COEF_W-1){1'b0}}}))) echo_loads++;
        if (echo_coef[k] != echo_last[k]) echo_changes++;
      end
      for (int v = 0; v < 3; v++) begin
        for (int k = 0; k < 8; k++) begin
          if (next_write[8*v+k] || (next_enable && ((error_nonzero[v+1] && history[k][1:0] != 0) ||
              next_coef[8*v+k] == {1'b1, {(NEXT_COEF_W-1){1'b0}}}))) next_loads++;
          if (next_coef[8*v+k] != next_last[8*v+k]) next_changes++;
        end
      end
    end
    echo_last <= echo_coef;
    next_last <= next_coef;
  end

  final begin
    $display("LOADS %m table_echo words 8 cycles %0d loads %0d changes %0d", cycles, echo_loads, echo_changes);
    $display("LOADS %m table_next words 24 cycles %0d loads %0d changes %0d", cycles, next_loads, next_changes);
    $display("LOADS %m lms_valid words 1 cycles %0d loads %0d changes 0", cycles, lms_cycles);
  end

endmodule

module tail_load_monitor
  import ec_pkg::*;
(
  input logic                                  clk,
  input logic                                  reset_n,
  input logic [TAIL_TAPS-1:0][SYMBOL_W-1:0]    history,
  input logic                                  lms_enable,
  input logic                                  error_nonzero,
  input logic [TAIL_TAPS-1:0]                  write_strobe,
  input logic [TAIL_TAPS-1:0][ECHO_COEF_W-1:0] coef
);

  longint cycles, loads, changes;
  logic [TAIL_TAPS-1:0][ECHO_COEF_W-1:0] last;

  always @(posedge clk) begin
    if (reset_n) begin
      cycles++;
      for (int k = 0; k < TAIL_TAPS; k++) begin
        if (write_strobe[k] || (lms_enable && ((error_nonzero && history[k][1:0] != 0) ||
            coef[k] == {1'b1, {(ECHO_COEF_W-1){1'b0}}}))) loads++;
        if (coef[k] != last[k]) changes++;
      end
    end
    last <= coef;
  end

  final $display("LOADS %m tail words %0d cycles %0d loads %0d changes %0d", TAIL_TAPS, cycles, loads, changes);

endmodule

// TABLE ACCESSES
// A write whose word equals the one already at its address changes nothing.
// A skipped write must be one of those, so a skip of any other word is counted
// as wrong. Port B reads at every clock edge, in reset too, so every edge
// counts as one read at read_addr. Edges before the partition reset is first
// known are left out, because the simulator starts with every register unknown.
module table_access_monitor
  import ec_pkg::*;
#(
  parameter int WIDTH = TABLE_DATA_W
) (
  input logic                    clk,
  input logic                    reset_n,
  input logic                    write_valid,
  input logic                    write_skip,
  input logic [TABLE_ADDR_W-1:0] write_addr,
  input logic [WIDTH-1:0]        write_data,
  input logic [TABLE_ADDR_W-1:0] read_addr
);

  logic [WIDTH-1:0] stored [1 << TABLE_ADDR_W];
  bit               known [1 << TABLE_ADDR_W];
  longint           cycles, writes, unchanged, skipped, wrong;

  always @(posedge clk) begin
    if (reset_n) begin
      cycles++;
      if (write_valid && write_skip) begin
        skipped++;
        if (!known[write_addr] || stored[write_addr] != write_data) wrong++;
      end else if (write_valid) begin
        writes++;
        if (known[write_addr] && stored[write_addr] == write_data) unchanged++;
        stored[write_addr] <= write_data;
        known[write_addr] <= 1'b1;
      end
    end
  end

  // ADDRESS BLOCKS
  // Blocks of 64 codes, the last one cut at the table's end. The extra block
  // takes addresses past the end or with unknown bits, which must not occur.
  localparam int BLOCK_W = 64;
  localparam int BLOCKS = (TABLE_WORDS + BLOCK_W - 1) / BLOCK_W;

  bit     started;
  longint edges;
  longint block_reads [BLOCKS + 1];
  longint block_writes [BLOCKS + 1];
  longint block_skips [BLOCKS + 1];

  function automatic int block_of(input logic [TABLE_ADDR_W-1:0] addr);
    if ($isunknown(addr) || addr >= TABLE_WORDS) return BLOCKS;
    return int'(addr) / BLOCK_W;
  endfunction

  always @(posedge clk) begin
    if (!$isunknown(reset_n)) started = 1'b1;
    if (started) begin
      edges++;
      block_reads[block_of(read_addr)]++;
      if (write_valid !== 1'b0 && write_skip === 1'b1) block_skips[block_of(write_addr)]++;
      else if (write_valid !== 1'b0) block_writes[block_of(write_addr)]++;
    end
  end

  final begin
    $display("LOADS %m macro_write words 1 cycles %0d loads %0d unchanged %0d", cycles, writes, unchanged);
    $display("LOADS %m macro_skip words 1 cycles %0d loads %0d wrong %0d", cycles, skipped, wrong);
    for (int b = 0; b < BLOCKS; b++) begin
      $display("ACCESSES %m codes %0d-%0d edges %0d reads %0d writes %0d skips %0d", b * BLOCK_W,
               (b == BLOCKS - 1) ? TABLE_WORDS - 1 : (b + 1) * BLOCK_W - 1, edges, block_reads[b],
               block_writes[b], block_skips[b]);
    end
    $display("ACCESSES %m codes outside edges %0d reads %0d writes %0d skips %0d", edges, block_reads[BLOCKS],
             block_writes[BLOCKS], block_skips[BLOCKS]);
  end

endmodule

bind ec_table_coeffs coeff_load_monitor u_load_monitor (.*);
bind ec_tail tail_load_monitor u_load_monitor (.*);
bind ec_table_ram table_access_monitor #(.WIDTH(WIDTH)) u_load_monitor (.*);
