// Table bank macros that carry one fault each, set by the testbench, in place of the kit's models.
package faulty_bank_pkg;

  // FAULTS
  // Addresses are the macro's own (0 to 255 or 0 to 63), not table codes.
  typedef enum int {
    NO_FAULT,
    STUCK_0,                                // cell (word, bit_index)
    STUCK_1,
    NO_RISE,                                // a write of 1 over a stored 0 leaves 0
    NO_FALL,
    SHARED_WORD,                            // address other reaches word, and its own word is never reached
    NO_WORD,                                // address word reaches no word
    COUPLING,                               // aggressor (other, bit_index) acts on victim (word, bit_index)
    BRIDGE_AND,                             // bits bit_index and bit_index + 1 of word store their AND
    BRIDGE_OR
  } fault_kind_t;

  typedef enum int {ON_RISE, ON_FALL, ON_WRITE} trigger_t;
  typedef enum int {FORCE_0, FORCE_1, INVERT} effect_t;

  typedef struct {
    fault_kind_t kind;
    int          word;
    int          bit_index;
    int          other;
    trigger_t    trigger;
    effect_t     effect;
    logic        value;                     // what a read of a NO_WORD address returns in every bit
  } fault_t;

  localparam fault_t FAULT_FREE = '{kind: NO_FAULT, trigger: ON_WRITE, effect: FORCE_0, value: 1'b0, default: 0};

  // WORD ARRAY
  // Words start unknown, as at power-up. A transition fault or a coupling on
  // a transition acts only between known values, so the first write over an
  // unknown cell always takes.
  class faulty_array;
    logic [31:0] words [];
    fault_t      fault;

    function new(int size);
      words = new[size];
      clear();
    endfunction

    function void clear();
      foreach (words[w]) words[w] = 'x;
      fault = FAULT_FREE;
    endfunction

    // The word that an address reaches, or -1 for none.
    function int decode(int addr);
      if (fault.kind == SHARED_WORD && addr == fault.other) return fault.word;
      if (fault.kind == NO_WORD && addr == fault.word) return -1;
      return addr;
    endfunction

    function logic [31:0] read(int addr);
      int          w;
      logic [31:0] data;
      w = decode(addr);
      if (w < 0) return {32{fault.value}};
      data = words[w];
      if (w == fault.word && fault.kind == STUCK_0) data[fault.bit_index] = 1'b0;
      if (w == fault.word && fault.kind == STUCK_1) data[fault.bit_index] = 1'b1;
      return data;
    endfunction

    function void write(int addr, logic [31:0] data, logic [31:0] mask);
      int          w;
      int          b;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic        joined;
      logic        triggered;
      w = decode(addr);
      b = fault.bit_index;
      if (w < 0) return;
      old_word = words[w];
      new_word = (old_word & ~mask) | (data & mask);

      // Cell faults
      if (w == fault.word) begin
        case (fault.kind)
          NO_RISE: if (old_word[b] === 1'b0 && new_word[b] === 1'b1) new_word[b] = 1'b0;
          NO_FALL: if (old_word[b] === 1'b1 && new_word[b] === 1'b0) new_word[b] = 1'b1;
          BRIDGE_AND, BRIDGE_OR: begin
            joined = (fault.kind == BRIDGE_AND) ? (new_word[b] & new_word[b+1]) : (new_word[b] | new_word[b+1]);
            new_word[b] = joined;
            new_word[b+1] = joined;
          end
          default: ;
        endcase
      end
      words[w] = new_word;

      // Coupling into the victim word
      if (fault.kind == COUPLING && w == fault.other) begin
        case (fault.trigger)
          ON_RISE: triggered = (old_word[b] === 1'b0 && new_word[b] === 1'b1);
          ON_FALL: triggered = (old_word[b] === 1'b1 && new_word[b] === 1'b0);
          default: triggered = 1'b1;
        endcase
        if (triggered) begin
          case (fault.effect)
            FORCE_0: words[fault.word][b] = 1'b0;
            FORCE_1: words[fault.word][b] = 1'b1;
            default: words[fault.word][b] = !words[fault.word][b];
          endcase
        end
      end
    endfunction
  endclass

endpackage

// Two ports on one faulty array. A port reads into its output register at
// the edge and writes at the edge, with the read-during-write of one port
// returning the written word, as the kit's behavioural models do.
module faulty_bank_core
  import faulty_bank_pkg::*;
#(
  parameter int ADDR_W = 8
) (
  input  logic [1:0]             clk,                // port B, port A
  input  logic [1:0]             men,
  input  logic [1:0]             wen,
  input  logic [1:0]             ren,
  input  logic [1:0][ADDR_W-1:0] addr,
  input  logic [1:0][31:0]       din,
  input  logic [1:0][31:0]       bm,
  output logic [1:0][31:0]       dout
);

  faulty_array memory = new(2 ** ADDR_W);

  for (genvar p = 0; p < 2; p++) begin : g_port
    // A write is applied once the edge's reads have taken the old word, as
    // the kit's non-blocking write is: its request is registered at the
    // edge, and the toggle wakes the write in the same time step.
    logic              write_toggle = 1'b0;
    logic [ADDR_W-1:0] write_addr;
    logic [31:0]       write_data;
    logic [31:0]       write_mask;

    always @(posedge clk[p]) begin
      if (men[p] && wen[p]) begin
        write_addr <= addr[p];
        write_data <= din[p];
        write_mask <= bm[p];
        write_toggle <= !write_toggle;
        if (ren[p]) dout[p] <= (memory.read(int'(addr[p])) & ~bm[p]) | (din[p] & bm[p]);
      end else if (men[p] && ren[p]) begin
        dout[p] <= memory.read(int'(addr[p]));
      end
    end

    always @(write_toggle) begin
      if (!$isunknown(write_addr)) memory.write(int'(write_addr), write_data, write_mask);
    end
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

  faulty_bank_core #(
    .ADDR_W (8)
  ) u_core (
    .clk  ({B_CLK, A_CLK}),
    .men  ({B_MEN, A_MEN}),
    .wen  ({B_WEN, A_WEN}),
    .ren  ({B_REN, A_REN}),
    .addr ({B_ADDR, A_ADDR}),
    .din  ({B_DIN, A_DIN}),
    .bm   ({B_BM, A_BM}),
    .dout ({B_DOUT, A_DOUT})
  );

  // The BIST ports are not modelled, so they must stay off.
  always @(posedge A_CLK or posedge B_CLK) begin
    if (A_BIST_EN !== 1'b0 || B_BIST_EN !== 1'b0) $error("%m: a BIST enable is %b%b", A_BIST_EN, B_BIST_EN);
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

  faulty_bank_core #(
    .ADDR_W (6)
  ) u_core (
    .clk  ({B_CLK, A_CLK}),
    .men  ({B_MEN, A_MEN}),
    .wen  ({B_WEN, A_WEN}),
    .ren  ({B_REN, A_REN}),
    .addr ({B_ADDR, A_ADDR}),
    .din  ({B_DIN, A_DIN}),
    .bm   ({32'hFFFF_FFFF, 32'hFFFF_FFFF}),
    .dout ({B_DOUT, A_DOUT})
  );

endmodule
