// Free values and a start flag on the solver's step, for the table bank proofs.
module bank_free (
  output wire [31:0] value
);

  assign value = $anyseq;

endmodule

module bank_code (
  output wire [8:0] value
);

  assign value = $anyconst;

endmodule

module first_step (
  output reg started
);

  (* gclk *) reg step;

  initial started = 1'b0;

  always @(posedge step) begin
    started <= 1'b1;
  end

endmodule

module plain_clock (
  output reg clock
);

  (* gclk *) reg step;

  initial clock = 1'b0;

  always @(posedge step) begin
    clock <= !clock;
  end

endmodule
