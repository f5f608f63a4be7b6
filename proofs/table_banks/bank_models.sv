// Word-array models of the table macros, with the kit's port lists, for the bank equivalence proof.

// CORE
// Port A writes and port B reads, both at the rising edge of their clocks. A
// read of the word that port A writes at the same edge returns the old word,
// as the kit's model does. The words have no start value, so the solver
// chooses them. One word, at a free address, is brought out for the proof's
// invariant.
module table_macro_core #(
  parameter int WORDS = 512,
  parameter int ADDR_W = 9
) (
  input  logic              A_CLK,
  input  logic              A_MEN,
  input  logic              A_WEN,
  input  logic [ADDR_W-1:0] A_ADDR,
  input  logic [31:0]       A_DIN,
  input  logic              B_CLK,
  input  logic              B_MEN,
  input  logic              B_REN,
  input  logic [ADDR_W-1:0] B_ADDR,
  output logic [31:0]       B_DOUT
);

  logic [31:0] word_q [WORDS];
  logic [31:0] read_q;

  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      word_q[A_ADDR] <= A_DIN;
    end
  end

  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_REN) begin
      read_q <= word_q[B_ADDR];
    end
  end

  assign B_DOUT = read_q;

  // WATCHED WORD
  logic [8:0]  watch_code;
  logic [31:0] watched_word;

  bank_code watch (.value(watch_code));

  assign watched_word = word_q[watch_code[ADDR_W-1:0]];

endmodule

// TIE-OFFS
// The cores leave out port A's read, port B's write, the bit masks and the
// BIST ports, so each model asserts that the wrapper ties them that way.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  table_macro_core #(.WORDS(512), .ADDR_W(9)) core (.*);

  bank_free port_a_read (.value(A_DOUT));

  always_comb begin
    tied_as_modelled: assert (!A_REN && !B_WEN && A_DLY && B_DLY && A_BM == '1 && B_BM == '1
                              && !A_BIST_EN && !B_BIST_EN);
  end

endmodule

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

  table_macro_core #(.WORDS(256), .ADDR_W(8)) core (.*);

  bank_free port_a_read (.value(A_DOUT));

  always_comb begin
    tied_as_modelled: assert (!A_REN && !B_WEN && A_DLY && B_DLY && A_BM == '1 && B_BM == '1
                              && !A_BIST_EN && !B_BIST_EN);
  end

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

  table_macro_core #(.WORDS(64), .ADDR_W(6)) core (.*);

  bank_free port_a_read (.value(A_DOUT));

  always_comb begin
    tied_as_modelled: assert (!A_REN && !B_WEN && A_DLY && B_DLY);
  end

endmodule

// The proof script reads solver_steps.v over these shells, because only the
// Verilog reader gives a free value on the solver's step and a free constant.
(* blackbox *)
module bank_free (
  output logic [31:0] value
);
endmodule

(* blackbox *)
module bank_code (
  output logic [8:0] value
);
endmodule
