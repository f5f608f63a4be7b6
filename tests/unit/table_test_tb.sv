// Memory test of the three table wrappers, whose bank macros carry one listed fault at a time.
module table_test_tb;

  import ec_pkg::*;
  import faulty_bank_pkg::*;

  localparam int NEXT_W = 3 * NEXT_PS_W;
  localparam int BACKGROUND_EDGES = 10 * TEST_WORDS;        // w0 and r0 one edge a code, four elements two
  localparam int MARCH_EDGES = 2 * BACKGROUND_EDGES;
  localparam int FIRST_PASS_EDGE = MARCH_EDGES + TABLE_WORDS + 1;   // F - E, the refill's last write
  localparam int DRAIN_EDGES = 5;                           // done at F + L + 5

  logic clk = 1'b0;
  logic reset_n = 1'b0;

  always #4 clk = ~clk;

  logic                    start = 1'b0;
  logic                    inject = 1'b0;
  logic [2:0]              inject_bank = '0;
  logic [TABLE_ADDR_W-1:0] inject_code = '0;
  logic [4:0]              inject_bit = '0;
  logic [LOOP_DELAY_W-1:0] loop_delay = '0;
  logic                    first_pass = 1'b0;

  logic                    restart;
  logic                    march;
  logic                    test_write;
  logic                    test_read;
  logic [TABLE_ADDR_W-1:0] test_addr;
  logic [1:0]              test_data;
  logic [TABLE_DATA_W-1:0] capture_echo;
  logic [NEXT_W-1:0]       capture_next_low;
  logic [NEXT_W-1:0]       capture_next_high;
  logic                    busy;
  logic                    done;
  logic [5:0]              fail;
  logic [2*COEF_DATA_W-1:0] record;

  // UNITS
  ec_table_test u_test (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_en           (1'b0),
    .start             (start),
    .inject            (inject),
    .inject_bank       (inject_bank),
    .inject_code       (inject_code),
    .inject_bit        (inject_bit),
    .loop_delay        (loop_delay),
    .first_pass        (first_pass),
    .restart           (restart),
    .march             (march),
    .test_write        (test_write),
    .test_read         (test_read),
    .test_addr         (test_addr),
    .test_data         (test_data),
    .capture_echo      (capture_echo),
    .capture_next_low  (capture_next_low),
    .capture_next_high (capture_next_high),
    .busy              (busy),
    .done              (done),
    .fail              (fail),
    .record            (record)
  );

  // The refresh is held through the March, so its ports stay idle.
  logic [TABLE_DATA_W-1:0] read_echo;
  logic [NEXT_W-1:0]       read_next_low;
  logic [NEXT_W-1:0]       read_next_high;

  ec_table_ram #(
    .WIDTH (TABLE_DATA_W)
  ) u_table_echo (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_valid  (1'b0),
    .write_skip   (1'b0),
    .write_addr   ('0),
    .write_data   ('0),
    .read_addr    ('0),
    .read_data    (read_echo),
    .march        (march),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .capture_data (capture_echo)
  );

  ec_table_ram #(
    .WIDTH (NEXT_W)
  ) u_table_next_low (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_valid  (1'b0),
    .write_skip   (1'b0),
    .write_addr   ('0),
    .write_data   ('0),
    .read_addr    ('0),
    .read_data    (read_next_low),
    .march        (march),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .capture_data (capture_next_low)
  );

  ec_table_ram #(
    .WIDTH (NEXT_W)
  ) u_table_next_high (
    .clk          (clk),
    .reset_n      (reset_n),
    .write_valid  (1'b0),
    .write_skip   (1'b0),
    .write_addr   ('0),
    .write_data   ('0),
    .read_addr    ('0),
    .read_data    (read_next_high),
    .march        (march),
    .test_write   (test_write),
    .test_read    (test_read),
    .test_addr    (test_addr),
    .test_data    (test_data),
    .capture_data (capture_next_high)
  );

  // Bank 2t + b: table t (echo, NEXT low, NEXT high), b = 1 for the 64-word bank.
  function automatic faulty_array bank_memory(int bank);
    case (bank)
      0:       return u_table_echo.u_bank_low.u_core.memory;
      1:       return u_table_echo.u_bank_high.u_core.memory;
      2:       return u_table_next_low.u_bank_low.u_core.memory;
      3:       return u_table_next_low.u_bank_high.u_core.memory;
      4:       return u_table_next_high.u_bank_low.u_core.memory;
      default: return u_table_next_high.u_bank_high.u_core.memory;
    endcase
  endfunction

  function automatic int table_width(int bank);
    return (bank < 2) ? TABLE_DATA_W : NEXT_W;
  endfunction

  // MARCH C- ORDER
  // Elements 0 to 5 are w0 (up), up(r0 w1), up(r1 w0), down(r0 w1),
  // down(r1 w0) and r0 (up) over codes 0 to 319, first over the solid
  // background, then over the checkerboard. Elements 0 and 5 take one edge
  // a code, the others a read and then the write of the same code.
  typedef struct {
    bit read;
    bit write;
    int code;
    int element;
    bit background;
    bit polarity;                           // of the odd bits; the even bits take polarity ^ background
  } march_op_t;

  // The operation at edge E + n, n = 1 to 6400.
  function automatic march_op_t march_op(int n);
    march_op_t op;
    int        k;
    int        step;
    k = (n - 1) % BACKGROUND_EDGES;
    op.background = (n - 1) / BACKGROUND_EDGES;
    if (k < TEST_WORDS) begin
      op.element = 0;
      op.code = k;
      op.read = 1'b0;
      op.write = 1'b1;
      op.polarity = 1'b0;
    end else if (k < 9 * TEST_WORDS) begin
      step = k - TEST_WORDS;
      op.element = 1 + step / (2 * TEST_WORDS);
      op.code = (step % (2 * TEST_WORDS)) / 2;
      if (op.element >= 3) op.code = TEST_WORDS - 1 - op.code;
      op.write = step % 2;
      op.read = !op.write;
      op.polarity = (op.element % 2 == 1) ? op.write : !op.write;
    end else begin
      op.element = 5;
      op.code = k - 9 * TEST_WORDS;
      op.read = 1'b1;
      op.write = 1'b0;
      op.polarity = 1'b0;
    end
    return op;
  endfunction

  // The word written or expected, in the bits a table uses.
  function automatic logic [31:0] pattern(march_op_t op, int width);
    logic [31:0] word;
    for (int i = 0; i < 32; i++) word[i] = (i % 2 == 1) ? op.polarity : (op.polarity ^ op.background);
    return word & width_mask(width);
  endfunction

  function automatic logic [31:0] width_mask(int width);
    return (width >= 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 32'd1);
  endfunction

  // CASES
  typedef struct {
    string  name;
    int     bank;                           // the faulty bank, -1 for none
    fault_t fault;
    bit     inject;
    int     inject_bank;
    int     inject_code;
    int     inject_bit;
    int     element;                        // the element that must first see it, -1 for none
    bit     background;
    int     second_start;                   // a start pulse after edge E + second_start, -1 for none
  } test_case_t;

  test_case_t cases [$];
  int         errors = 0;
  int         as_due = 0;

  function automatic fault_t cell_fault(fault_kind_t kind, int word, int bit_index);
    fault_t fault = FAULT_FREE;
    fault.kind = kind;
    fault.word = word;
    fault.bit_index = bit_index;
    return fault;
  endfunction

  function automatic fault_t decoder_fault(fault_kind_t kind, int word, int other, logic value);
    fault_t fault = FAULT_FREE;
    fault.kind = kind;
    fault.word = word;
    fault.other = other;
    fault.value = value;
    return fault;
  endfunction

  function automatic fault_t coupling(int aggressor, int victim, int bit_index, trigger_t trigger, effect_t effect);
    fault_t fault = FAULT_FREE;
    fault.kind = COUPLING;
    fault.word = victim;
    fault.other = aggressor;
    fault.bit_index = bit_index;
    fault.trigger = trigger;
    fault.effect = effect;
    return fault;
  endfunction

  function automatic void add(string name, int bank, fault_t fault, int element, bit background);
    cases.push_back('{name: name, bank: bank, fault: fault, inject: 1'b0, inject_bank: 0, inject_code: 0,
                      inject_bit: 0, element: element, background: background, second_start: -1});
  endfunction

  function automatic void add_injection(string name, int bank, fault_t fault, int inject_bank, int inject_code,
                                        int inject_bit, int element, bit background);
    cases.push_back('{name: name, bank: bank, fault: fault, inject: 1'b1, inject_bank: inject_bank,
                      inject_code: inject_code, inject_bit: inject_bit, element: element, background: background,
                      second_start: -1});
  endfunction

  function automatic void add_second_start(string name, int bank, fault_t fault, int element, bit background,
                                           int second_start);
    add(name, bank, fault, element, background);
    cases[$].second_start = second_start;
  endfunction

  // Words are bank addresses: code 256 + w is word w of the 64-word bank.
  function automatic void build_cases();
    add("fault_free", -1, FAULT_FREE, -1, 0);

    // Stuck-at and transition faults, at the first and last word of the banks
    add("stuck0_echo_low_code0_bit0", 0, cell_fault(STUCK_0, 0, 0), 2, 0);
    add("stuck1_echo_high_code319_bit31", 1, cell_fault(STUCK_1, 63, 31), 1, 0);
    add("stuck1_next_low_low_code100_bit29", 2, cell_fault(STUCK_1, 100, 29), 1, 0);
    add("stuck0_next_high_high_code256_bit0", 5, cell_fault(STUCK_0, 0, 0), 2, 0);
    add("no_rise_next_low_high_code276_bit12", 3, cell_fault(NO_RISE, 20, 12), 2, 0);
    add("no_fall_echo_low_code255_bit7", 0, cell_fault(NO_FALL, 255, 7), 3, 0);
    add("no_fall_next_high_low_code0_bit29", 4, cell_fault(NO_FALL, 0, 29), 3, 0);
    add("stuck0_next_low_low_code255_bit17", 2, cell_fault(STUCK_0, 255, 17), 2, 0);
    add("no_fall_next_high_high_code319_bit29", 5, cell_fault(NO_FALL, 63, 29), 3, 0);

    // Address decoder faults
    add("shared_word_echo_low_code11_on_10", 0, decoder_fault(SHARED_WORD, 10, 11, 1'b0), 1, 0);
    add("shared_word_next_low_high_code256_on_319", 3, decoder_fault(SHARED_WORD, 63, 0, 1'b0), 1, 0);
    add("no_word_next_high_low_code255_reads_0", 4, decoder_fault(NO_WORD, 255, 0, 1'b0), 2, 0);
    add("no_word_echo_high_code256_reads_1", 1, decoder_fault(NO_WORD, 0, 0, 1'b1), 1, 0);

    // Coupling between neighbouring words, aggressor below the victim
    add("couple_below_rise_force1_next_low_low_code51_bit5", 2, coupling(50, 51, 5, ON_RISE, FORCE_1), 1, 0);
    add("couple_below_fall_force1_next_high_high_code300_bit9", 5, coupling(43, 44, 9, ON_FALL, FORCE_1), 5, 0);
    add("couple_below_write_invert_echo_low_code128_bit16", 0, coupling(127, 128, 16, ON_WRITE, INVERT), 1, 0);

    // Seen at the last read of the solid background, whose next edge already
    // starts the checkerboard, so the record must take the read's element.
    add("couple_below_fall_force1_next_low_high_code319_bit29", 3, coupling(62, 63, 29, ON_FALL, FORCE_1), 5, 0);

    // Coupling, aggressor above the victim
    add("couple_above_rise_force1_echo_high_code286_bit3", 1, coupling(31, 30, 3, ON_RISE, FORCE_1), 3, 0);
    add("couple_above_rise_force0_next_low_high_code318_bit2", 3, coupling(63, 62, 2, ON_RISE, FORCE_0), 2, 0);
    add("couple_above_fall_force0_next_high_high_code257_bit20", 5, coupling(2, 1, 20, ON_FALL, FORCE_0), 4, 0);
    add("couple_above_write_force1_next_high_low_code200_bit28", 4, coupling(201, 200, 28, ON_WRITE, FORCE_1), 1, 0);

    // Bridges of two neighbouring bits, seen over the checkerboard alone
    add("bridge_and_next_low_low_code0_bits28_29", 2, cell_fault(BRIDGE_AND, 0, 28), 1, 1);
    add("bridge_or_echo_high_code319_bits0_1", 1, cell_fault(BRIDGE_OR, 63, 0), 1, 1);
    add("bridge_and_echo_low_code37_bits30_31", 0, cell_fault(BRIDGE_AND, 37, 30), 1, 1);
    add("bridge_or_next_low_high_code300_bits13_14", 3, cell_fault(BRIDGE_OR, 44, 13), 1, 1);

    // A bridge into bit 30 of a NEXT word, which is written 0, is seen at bit 29.
    add("bridge_and_next_high_high_code261_bits29_30", 5, cell_fault(BRIDGE_AND, 5, 29), 2, 0);

    // Bits 31:30 of the NEXT tables are left untested.
    add("stuck1_next_high_low_code17_bit31_unseen", 4, cell_fault(STUCK_1, 17, 31), -1, 0);
    add("stuck1_next_low_high_code300_bit30_unseen", 3, cell_fault(STUCK_1, 44, 30), -1, 0);
    add("no_rise_next_high_high_code319_bit31_unseen", 5, cell_fault(NO_RISE, 63, 31), -1, 0);

    // Injection, alone and beside a fault at the same read
    add_injection("inject_next_high_high_code319_bit29", -1, FAULT_FREE, 5, 319, 29, 1, 0);
    add_injection("inject_echo_low_code0_bit31", -1, FAULT_FREE, 0, 0, 31, 1, 0);
    add_injection("inject_next_low_low_code5_bit30_ignored", -1, FAULT_FREE, 2, 5, 30, -1, 0);
    add_injection("inject_echo_high_code40_ignored", -1, FAULT_FREE, 1, 40, 4, -1, 0);
    add_injection("inject_echo_low_code40_bit7_and_stuck1_next_low_low_bit3", 2, cell_fault(STUCK_1, 40, 3),
                  0, 40, 7, 1, 0);
    add_injection("stuck1_echo_low_code40_bit9_and_inject_next_high_low_bit2", 0, cell_fault(STUCK_1, 40, 9),
                  4, 40, 2, 1, 0);

    // A start while busy changes nothing: the record of the first fail stays.
    add_second_start("stuck1_echo_low_code7_bit2_and_start_again", 0, cell_fault(STUCK_1, 7, 2), 1, 0, 3000);
  endfunction

  // REFERENCE
  // The March order applied to six fresh word arrays, the faulty bank's with
  // the case's fault, gives the fail bits and the first-fail record.
  typedef struct {
    logic [5:0] fail;
    bit         valid;
    int         edge_n;                     // March edge of the first failing read
    int         code;
    int         bank;
    int         bit_index;
    int         element;
    bit         background;
  } result_t;

  function automatic result_t walk(test_case_t test_case);
    faulty_array memories [6];
    result_t     result;
    march_op_t   op;
    int          bank;
    int          width;
    logic [31:0] expected;
    logic [31:0] mismatch;
    result = '{fail: '0, valid: 1'b0, background: 1'b0, default: 0};
    for (int b = 0; b < 6; b++) begin
      memories[b] = new((b % 2 == 1) ? 64 : 256);
      if (b == test_case.bank) memories[b].fault = test_case.fault;
    end
    for (int n = 1; n <= MARCH_EDGES; n++) begin
      op = march_op(n);
      for (int t = 0; t < 3; t++) begin
        bank = 2 * t + op.code / 256;
        width = table_width(bank);
        expected = pattern(op, width);
        if (op.write) memories[bank].write(op.code % 256, expected, 32'hFFFF_FFFF);
        if (op.read) begin
          if (test_case.inject && test_case.inject_bank == bank && test_case.inject_code == op.code &&
              test_case.inject_bit < width) begin
            expected[test_case.inject_bit] = !expected[test_case.inject_bit];
          end
          mismatch = (memories[bank].read(op.code % 256) & width_mask(width)) ^ expected;
          if ($isunknown(mismatch)) begin
            errors++;
            $error("%s: the reference reads an unknown word at code %0d, so the case is not valid", test_case.name, op.code);
            mismatch = '0;
          end
          if (mismatch != '0) begin
            result.fail[bank] = 1'b1;
            if (!result.valid) begin
              result.valid = 1'b1;
              result.edge_n = n;
              result.code = op.code;
              result.bank = bank;
              result.element = op.element;
              result.background = op.background;
              for (int i = 31; i >= 0; i--) if (mismatch[i]) result.bit_index = i;
            end
          end
        end
      end
    end
    return result;
  endfunction

  function automatic string describe(result_t result);
    if (!result.valid) return $sformatf("fail %b, no record", result.fail);
    return $sformatf("fail %b, code %0d bank %0d bit %0d element %0d background %0d", result.fail, result.code,
                     result.bank, result.bit_index, result.element, result.background);
  endfunction

  // RECORD
  // Index 120 in bits 19:0 and index 121 in bits 39:20, as the coefficient path reads them.
  function automatic result_t from_record(logic [2*COEF_DATA_W-1:0] word, logic [5:0] fail_bits);
    result_t result;
    result.fail = fail_bits;
    result.code = word[8:0];
    result.bank = word[11:9];
    result.bit_index = word[16:12];
    result.element = word[COEF_DATA_W+2 : COEF_DATA_W];
    result.background = word[COEF_DATA_W+3];
    result.valid = word[COEF_DATA_W+4];
    result.edge_n = 0;
    return result;
  endfunction

  // CHECKS
  task automatic error_at(string text);
    errors++;
    $error("%s", text);
  endtask

  // One whole memory test from its start pulse to done.
  task automatic run_case(test_case_t test_case, int delay);
    result_t   due;
    result_t   seen;
    march_op_t op;
    int        errors_before;
    int        record_edge;
    int        done_edge;
    int        last_edge;
    int        order_edges;
    string     first_order;
    int        other_edges;                 // edges that fail another check
    string     first_other;
    faulty_array memory;

    errors_before = errors;
    due = walk(test_case);
    if (due.valid ? (due.element != test_case.element || due.background != test_case.background)
                  : (test_case.element != -1)) begin
      error_at($sformatf("%s: the reference first sees it in element %0d, background %0d, where the list gives %0d, %0d",
                         test_case.name, due.valid ? due.element : -1, due.background, test_case.element,
                         test_case.background));
    end
    if (!test_case.inject && due.valid && due.fail != 6'(1 << test_case.bank)) begin
      error_at($sformatf("%s: the reference fails banks %b, not bank %0d alone", test_case.name, due.fail,
                         test_case.bank));
    end

    // Faults and injection
    for (int b = 0; b < 6; b++) begin
      memory = bank_memory(b);
      memory.clear();
      if (b == test_case.bank) memory.fault = test_case.fault;
    end
    @(negedge clk);
    inject = test_case.inject;
    inject_bank = 3'(test_case.inject_bank);
    inject_code = TABLE_ADDR_W'(test_case.inject_code);
    inject_bit = 5'(test_case.inject_bit);
    loop_delay = LOOP_DELAY_W'(delay);

    // Start: the pin is high for one cycle, its register takes it at the next
    // edge, and the restart edge E is the one after.
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (restart !== 1'b1) error_at($sformatf("%s: restart is %b in the cycle before E", test_case.name, restart));

    // Edges from E
    record_edge = -1;
    done_edge = -1;
    order_edges = 0;
    other_edges = 0;
    last_edge = FIRST_PASS_EDGE + 31 + DRAIN_EDGES + 64;
    for (int k = 0; k <= last_edge && done_edge < 0; k++) begin
      @(negedge clk);
      first_pass = (k >= FIRST_PASS_EDGE);
      start = (k == test_case.second_start);
      if (k == 0 && (busy !== 1'b1 || done !== 1'b0 || fail !== '0 || record !== '0)) begin
        error_at($sformatf("%s: after E busy %b done %b fail %b record %h, not cleared", test_case.name, busy, done,
                           fail, record));
      end

      // March order
      if (k < MARCH_EDGES) begin
        op = march_op(k + 1);
        if (march !== 1'b1 || test_read !== op.read || test_write !== op.write || test_addr !== op.code ||
            (op.write && test_data !== {op.polarity, op.polarity ^ op.background})) begin
          if (order_edges == 0) begin
            first_order = $sformatf("edge E + %0d has march %b read %b write %b code %0d data %b where %s of code %0d data %b in element %0d, background %0d is due",
                                    k + 1, march, test_read, test_write, test_addr, test_data,
                                    op.read ? "a read" : "a write", op.code, {op.polarity, op.polarity ^ op.background},
                                    op.element, op.background);
          end
          order_edges++;
        end
      end

      // Other checks at every edge
      if (restart !== 1'b0 || (k >= MARCH_EDGES && march !== 1'b0) || busy !== !done || $isunknown(fail) ||
          $isunknown(record)) begin
        if (other_edges == 0) begin
          first_other = $sformatf("after edge E + %0d restart %b march %b busy %b done %b fail %b record %h", k,
                                  restart, march, busy, done, fail, record);
        end
        other_edges++;
      end

      // Results
      if (record[COEF_DATA_W+4] === 1'b1 && record_edge < 0) record_edge = k;
      if (done === 1'b1) done_edge = k;
    end

    // Verdicts
    seen = from_record(record, fail);
    if (order_edges != 0) begin
      error_at($sformatf("%s: %0d March edges out of order, the first: %s", test_case.name, order_edges, first_order));
    end
    if (other_edges != 0) begin
      error_at($sformatf("%s: %0d edges fail the restart, march, busy or known-value checks, the first: %s",
                         test_case.name, other_edges, first_other));
    end
    if (done_edge < 0) begin
      error_at($sformatf("%s: no done by edge E + %0d, where done after E + %0d is due", test_case.name, last_edge,
                         FIRST_PASS_EDGE + delay + DRAIN_EDGES));
    end else if (done_edge != FIRST_PASS_EDGE + delay + DRAIN_EDGES) begin
      error_at($sformatf("%s: done after edge E + %0d where E + %0d is due", test_case.name, done_edge,
                         FIRST_PASS_EDGE + delay + DRAIN_EDGES));
    end
    if (fail !== due.fail) begin
      error_at($sformatf("%s: fail bits are %b where %b is due", test_case.name, fail, due.fail));
    end
    if (seen.valid != due.valid || (due.valid && (seen.code != due.code || seen.bank != due.bank ||
        seen.bit_index != due.bit_index || seen.element != due.element || seen.background != due.background))) begin
      error_at($sformatf("%s: record has %s where %s is due", test_case.name, describe(seen), describe(due)));
    end
    if (record[COEF_DATA_W-1:17] !== '0 || record[2*COEF_DATA_W-1:COEF_DATA_W+5] !== '0) begin
      error_at($sformatf("%s: record's unused bits are not 0 (%h)", test_case.name, record));
    end
    if (due.valid && record_edge < 0) begin
      error_at($sformatf("%s: record never loaded, where the load at E + %0d (the read at E + %0d, plus 2) is due",
                         test_case.name, due.edge_n + 2, due.edge_n));
    end else if (due.valid && record_edge != due.edge_n + 2) begin
      error_at($sformatf("%s: record loaded at edge E + %0d where E + %0d (the read at E + %0d, plus 2) is due",
                         test_case.name, record_edge, due.edge_n + 2, due.edge_n));
    end

    if (errors == errors_before) as_due++;
    $display("CASE %s: %s, %s, done at E + %0d with loop delay %0d, %s", test_case.name, describe(seen),
             due.valid ? $sformatf("first read at E + %0d", due.edge_n) : "no failing read", done_edge, delay,
             (errors == errors_before) ? "as due" : "NOT as due");
  endtask

  // TEST
  string only = "";
  int    run = 0;

  initial begin
    int delay;
    build_cases();
    void'($value$plusargs("case=%s", only));
    foreach (cases[i]) begin
      $display("FAULT %0d %s: bank %0d, first seen in element %0d, background %0d", i, cases[i].name, cases[i].bank,
               cases[i].element, cases[i].background);
    end

    repeat (3) @(negedge clk);
    reset_n = 1'b1;
    repeat (2) @(negedge clk);

    // The loop delay steps through 0 to 31 over the list.
    foreach (cases[i]) begin
      if (only != "" && cases[i].name != only) continue;
      delay = (i * 13) % 32;
      void'($value$plusargs("loop_delay=%d", delay));
      run_case(cases[i], delay);
      run++;
      repeat (4) @(negedge clk);
    end

    $display("TABLE TEST %0d cases run, %0d as due, %0d errors", run, as_due, errors);
    if (run > 0 && as_due == run && errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    $error("watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
