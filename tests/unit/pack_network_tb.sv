// Exhaustive routing test of the packing network: every valid pattern at every fill offset.
module pack_network_tb;

  parameter int NET_WIDTH = 8;

  localparam int INPUTS = (NET_WIDTH == 8) ? 8 : 4;
  localparam int HALVES = (NET_WIDTH == 8) ? 1 : 2;
  localparam int FLUSH_TIME = 16;

  logic             clk;
  logic             rst_n = 1'b0;
  logic [7:0]       head_valid = '0;
  logic [7:0][31:0] head_word = '0;
  logic [15:0]      flush_cycles = '0;
  logic             stage_busy;
  logic [3:0]       stage_count;
  logic [2:0]       fill;
  logic             record_valid;
  logic [3:0]       record_count;
  logic [7:0][31:0] record_word;

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  dcc_pack_network #(
    .NET_WIDTH(NET_WIDTH)
  ) dut (
    .clk(clk),
    .rst_n(rst_n),
    .head_valid(head_valid),
    .head_word(head_word),
    .flush_cycles(flush_cycles),
    .stage_busy(stage_busy),
    .stage_count(stage_count),
    .fill(fill),
    .record_valid(record_valid),
    .record_count(record_count),
    .record_word(record_word)
  );

  // RECORD MONITOR
  typedef struct {
    int               cycle;
    int               count;
    logic [7:0][31:0] words;
  } record_t;

  record_t seen[$];
  int      cycle = 0;
  int      passed = 0;
  int      failed = 0;
  int      case_errors = 0;
  string   case_name;

  int printed = 0;

  function automatic void error(string message);
    if (printed < 30) begin
      $display("FAIL %s: %s", case_name, message);
    end
    printed++;
    case_errors++;
  endfunction

  // Inputs change and outputs are sampled at the falling edge. P2 outputs depend on flops only.
  task automatic step(input logic [7:0] valid, input logic [7:0][31:0] words);
    record_t record;
    @(negedge clk);
    cycle++;
    if (record_valid) begin
      record.cycle = cycle;
      record.count = int'(record_count);
      record.words = record_word;
      seen.push_back(record);
    end
    head_valid = valid;
    head_word = words;
  endtask

  task automatic idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      step('0, '0);
    end
  endtask

  function automatic logic [31:0] tag(input logic [7:0] kind, input logic [15:0] case_id, input logic [7:0] index);
    return {kind, case_id, index};
  endfunction

  // ONE CASE
  // Prefill brings fill to the offset, then the pattern enters on one half of the heads.
  task automatic run_case(input logic [15:0] case_id, input int offset, input int pattern, input int half);
    logic [31:0]      expected[$];
    logic [7:0]       valid;
    logic [7:0][31:0] words;
    int               last_word_cycle;
    int               pattern_cycle;
    int               count;
    int               records;
    int               full_records;
    int               remainder;

    case_errors = 0;
    seen.delete();
    case_name = $sformatf("width %0d offset %0d pattern %02h half %0d", NET_WIDTH, offset, pattern, half);
    last_word_cycle = -1;

    if (fill != 3'd0) begin
      error($sformatf("fill %0d at case start", fill));
    end

    // Prefill
    for (int base = 0; base < offset; base += INPUTS) begin
      valid = '0;
      words = '0;
      for (int i = 0; i < INPUTS && base + i < offset; i++) begin
        valid[half * 4 + i] = 1'b1;
        words[half * 4 + i] = tag(8'hF0, case_id, 8'(base + i));
        expected.push_back(tag(8'hF0, case_id, 8'(base + i)));
      end
      step(valid, words);
      last_word_cycle = cycle + 1;
    end

    // Pattern
    valid = '0;
    words = '0;
    count = 0;
    for (int i = 0; i < INPUTS; i++) begin
      words[half * 4 + i] = tag(8'hA0, case_id, 8'(i));
      if (pattern[i]) begin
        valid[half * 4 + i] = 1'b1;
        expected.push_back(tag(8'hA0, case_id, 8'(i)));
        count++;
      end
    end
    step(valid, words);
    pattern_cycle = cycle + 1;
    if (count > 0) begin
      last_word_cycle = pattern_cycle;
    end

    // P1 count in the pattern's P2 cycle, then landing slots and fill after it
    idle(1);
    if (int'(stage_count) != count || stage_busy != (count > 0)) begin
      error($sformatf("P1 count %0d busy %0d, expected %0d", stage_count, stage_busy, count));
    end
    idle(1);
    if (int'(fill) != (offset + count) % 8) begin
      error($sformatf("fill %0d, expected %0d", fill, (offset + count) % 8));
    end
    for (int j = 0; j < count; j++) begin
      int slot;
      slot = (offset + j) % 8;
      if (dut.slot_word[slot] !== expected[offset + j]) begin
        error($sformatf("slot %0d holds %08h, expected %08h", slot, dut.slot_word[slot], expected[offset + j]));
      end
    end

    // Let the flush close what is left
    idle(FLUSH_TIME + 2);

    full_records = expected.size() / 8;
    remainder = expected.size() % 8;
    records = full_records + (remainder > 0 ? 1 : 0);
    if (seen.size() != records) begin
      error($sformatf("%0d records, expected %0d", seen.size(), records));
    end
    for (int r = 0; r < seen.size() && r < records; r++) begin
      int want_count;
      int want_cycle;
      want_count = (r < full_records) ? 8 : remainder;
      want_cycle = (r < full_records) ? pattern_cycle : last_word_cycle + FLUSH_TIME;
      if (seen[r].count != want_count) begin
        error($sformatf("record %0d count %0d, expected %0d", r, seen[r].count, want_count));
      end
      if (seen[r].cycle != want_cycle) begin
        error($sformatf("record %0d in cycle %0d, expected %0d", r, seen[r].cycle, want_cycle));
      end
      for (int k = 0; k < want_count; k++) begin
        if (seen[r].words[k] !== expected[8 * r + k]) begin
          error($sformatf("record %0d word %0d is %08h, expected %08h", r, k, seen[r].words[k], expected[8 * r + k]));
        end
      end
    end

    if (case_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  // FLUSH TIMING
  // One word, then a second word reaching P2 in the cycle the timer runs out: it joins and the timer restarts.
  task automatic run_flush_case(input int setting, input int gap);
    logic [7:0][31:0] words;
    int               effective;
    int               first_cycle;
    int               second_cycle;

    case_errors = 0;
    seen.delete();
    flush_cycles = 16'(setting);
    effective = (setting < 16) ? 16 : setting;
    case_name = $sformatf("flush setting %0d gap %0d", setting, gap);
    words = '0;
    words[0] = tag(8'hC0, 16'(setting), 8'd0);
    step(8'h01, words);
    first_cycle = cycle + 1;
    idle(gap);
    words[0] = tag(8'hC0, 16'(setting), 8'd1);
    step(8'h01, words);
    second_cycle = cycle + 1;
    idle(effective + 2);

    if (gap + 1 > effective) begin
      if (seen.size() != 2) begin
        error($sformatf("%0d records, expected 2", seen.size()));
      end else if (seen[0].cycle != first_cycle + effective || seen[1].cycle != second_cycle + effective) begin
        error($sformatf("records in cycles %0d and %0d", seen[0].cycle - first_cycle, seen[1].cycle - first_cycle));
      end
    end else begin
      if (seen.size() != 1) begin
        error($sformatf("%0d records, expected 1", seen.size()));
      end else if (seen[0].cycle != second_cycle + effective || seen[0].count != 2) begin
        error($sformatf("record %0d cycles after the second word, count %0d", seen[0].cycle - second_cycle, seen[0].count));
      end else if (seen[0].words[0] !== tag(8'hC0, 16'(setting), 8'd0) || seen[0].words[1] !== tag(8'hC0, 16'(setting), 8'd1)) begin
        error("record words out of order");
      end
    end

    if (case_errors == 0) begin
      passed++;
    end else begin
      failed++;
    end
    flush_cycles = '0;
  endtask

  // MAIN
  initial begin
    int case_id;
    case_id = 0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    idle(2);

    for (int half = 0; half < HALVES; half++) begin
      for (int offset = 0; offset < 8; offset++) begin
        for (int pattern = 0; pattern < (1 << INPUTS); pattern++) begin
          run_case(16'(case_id), offset, pattern, half);
          case_id++;
        end
      end
    end

    run_flush_case(0, 15);
    run_flush_case(0, 14);
    run_flush_case(0, 16);
    run_flush_case(5, 15);
    run_flush_case(20, 19);
    run_flush_case(20, 20);

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "pack network test failed at NET_WIDTH %0d", NET_WIDTH);
    end
    $finish;
  end

endmodule
