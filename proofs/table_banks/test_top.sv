// Memory test controller alone, with every input free, for the bound on its codes.
module test_top
  import ec_pkg::*;
#(
  parameter bit PLAIN_RUN = 1'b0      // clock at every other step, one reset at the start, scan off
) (
  input logic                    clk,
  input logic                    reset_n,
  input logic                    scan_en,
  input logic                    start,
  input logic                    inject,
  input logic [2:0]              inject_bank,
  input logic [TABLE_ADDR_W-1:0] inject_code,
  input logic [4:0]              inject_bit,
  input logic [LOOP_DELAY_W-1:0] loop_delay,
  input logic                    first_pass,
  input logic [TABLE_DATA_W-1:0] capture_echo,
  input logic [3*NEXT_PS_W-1:0]  capture_next_low,
  input logic [3*NEXT_PS_W-1:0]  capture_next_high
);

  // The clock, the reset and the scan enable are free, so a test may start,
  // stop and be reset at any edge. The plain run only narrows them, so that
  // the bounded search reaches the far end of an element.
  logic clock;
  logic started;

  plain_clock steps_clock (.clock);

  ec_table_test table_test (
    .clk        (PLAIN_RUN ? clock : clk),
    .reset_n    (PLAIN_RUN ? started : reset_n),
    .scan_en    (scan_en && !PLAIN_RUN),
    .start,
    .inject,
    .inject_bank,
    .inject_code,
    .inject_bit,
    .loop_delay,
    .first_pass,
    .restart    (),
    .march      (),
    .test_write (),
    .test_read  (),
    .test_addr  (),
    .test_data  (),
    .capture_echo,
    .capture_next_low,
    .capture_next_high,
    .busy       (),
    .done       (),
    .fail       (),
    .record     ()
  );

  // START IN RESET
  first_step steps (.started);

  always_comb begin
    if (!started) begin
      start_in_reset: assume (!reset_n);
    end
  end

endmodule

// The proof script reads solver_steps.v over these shells.
(* blackbox *)
module first_step (
  output logic started
);
endmodule

(* blackbox *)
module plain_clock (
  output logic clock
);
endmodule
