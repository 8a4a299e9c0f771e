`timescale 1ns/1ps

// 8b10b encoder written from the 5b/6b and 3b/4b tables of IEEE Std 802.3 clause 36
package lane_tb_code;

  // 5b/6b codes abcdei at RD-, indexed by EDCBA
  localparam logic [5:0] CODE_6B [32] = '{
    6'b100111, 6'b011101, 6'b101101, 6'b110001, 6'b110101, 6'b101001, 6'b011001, 6'b111000,
    6'b111001, 6'b100101, 6'b010101, 6'b110100, 6'b001101, 6'b101100, 6'b011100, 6'b010111,
    6'b011011, 6'b100011, 6'b010011, 6'b110010, 6'b001011, 6'b101010, 6'b011010, 6'b111010,
    6'b110011, 6'b100110, 6'b010110, 6'b110110, 6'b001110, 6'b101110, 6'b011110, 6'b101011
  };

  // 3b/4b codes fghj at RD-, indexed by HGF, D.x.P7 at 7
  localparam logic [3:0] CODE_4B [8] = '{
    4'b1011, 4'b1001, 4'b0101, 4'b1100, 4'b1101, 4'b1010, 4'b0110, 4'b1110
  };
  localparam logic [3:0] CODE_A7 = 4'b0111;

  // control groups at RD-
  localparam logic [9:0] K28_5 = 10'b0011111010;
  localparam logic [9:0] K28_2 = 10'b0011110101;
  localparam logic [9:0] K28_7 = 10'b0011111000;

  function automatic int ones(input logic [9:0] bits, input int width);
    int count;
    count = 0;
    for (int i = 0; i < width; i++) begin
      count += int'(bits[i]);
    end
    return count;
  endfunction

  // Running disparity after any group, from the sub-block rule
  function automatic logic disparity_after(input logic [9:0] group, input logic rd);
    logic result;
    result = rd;
    if (ones(10'(group[9:4]), 6) > 3 || group[9:4] == 6'b000111) begin
      result = 1'b1;
    end else if (ones(10'(group[9:4]), 6) < 3 || group[9:4] == 6'b111000) begin
      result = 1'b0;
    end
    if (ones(10'(group[3:0]), 4) > 2 || group[3:0] == 4'b0011) begin
      result = 1'b1;
    end else if (ones(10'(group[3:0]), 4) < 2 || group[3:0] == 4'b1100) begin
      result = 1'b0;
    end
    return result;
  endfunction

  // The RD+ code is the complement of the RD- code where that is unbalanced, and for D.7 and D.x.3.
  function automatic logic [9:0] encode(input logic [7:0] value, input logic rd);
    int         x;
    int         y;
    logic [5:0] six;
    logic [3:0] four;
    logic       rd_middle;
    logic       alternate;
    x = int'(value[4:0]);
    y = int'(value[7:5]);
    six = CODE_6B[x];
    rd_middle = rd;
    if (ones(10'(six), 6) != 3) begin
      six = rd ? ~six : six;
      rd_middle = !rd;
    end else if (x == 7 && rd) begin
      six = ~six;
    end
    alternate = y == 7 && (rd_middle ? (x == 11 || x == 13 || x == 14) : (x == 17 || x == 18 || x == 20));
    four = alternate ? CODE_A7 : CODE_4B[y];
    if (rd_middle && (ones(10'(four), 4) != 2 || y == 3)) begin
      four = ~four;
    end
    return {six, four};
  endfunction

  function automatic logic [9:0] control(input logic [9:0] minus_form, input logic rd);
    return rd ? ~minus_form : minus_form;
  endfunction

  function automatic bit comma_sequence(input logic [6:0] bits);
    return bits == 7'b0011111 || bits == 7'b1100000;
  endfunction

endpackage

module lane_tb;
  import lane_tb_code::*;

  localparam int FIRST_LINK = 8;
  localparam realtime PERIOD = 25.0;

  // DUT
  logic             clk_rx;
  logic             rst_n;
  logic             scan_en;
  logic [7:0]       rx_data;
  logic             request;
  logic             acknowledge;
  logic [7:0]       link_mask;
  logic             fifo_busy;
  logic             clk_gated;
  logic             soft_reset;
  logic [7:0]       word_valid;
  logic [7:0][31:0] word;
  logic [7:0]       error_toggle;
  logic [7:0]       aligned;
  logic             active;

  dcc_lane #(
    .FIRST_LINK(FIRST_LINK)
  ) dut (
    .clk_rx(clk_rx),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .rx_data(rx_data),
    .request(request),
    .acknowledge(acknowledge),
    .link_mask(link_mask),
    .fifo_busy(fifo_busy),
    .clk_gated(clk_gated),
    .soft_reset(soft_reset),
    .word_valid(word_valid),
    .word(word),
    .error_toggle(error_toggle),
    .aligned(aligned),
    .active(active)
  );

  initial begin
    clk_rx = 1'b0;
    forever begin
      #(PERIOD / 2);
      clk_rx = !clk_rx;
    end
  end

  // FIFO WRITE SIDE STAND-IN
  // Busy for three gated cycles after each word, like a holding register and pointer update.
  logic [1:0] fifo_hold;

  always_ff @(posedge clk_gated or negedge rst_n) begin
    if (!rst_n) begin
      fifo_hold <= '0;
    end else if (soft_reset) begin
      fifo_hold <= '0;
    end else if (|word_valid) begin
      fifo_hold <= 2'd3;
    end else if (fifo_hold != 2'd0) begin
      fifo_hold <= fifo_hold - 2'd1;
    end
  end

  assign fifo_busy = fifo_hold != 2'd0;

  // CHECK BOOKKEEPING
  int passed = 0;
  int failed = 0;

  task automatic check(input string name, input bit ok, input string detail);
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s: %s", name, detail);
    end
  endtask

  // LINK STREAMS
  // Bits are driven a quarter period after each edge and captured at the next edge.
  bit      stream [8][$];
  logic    tx_rd [8];
  longint  pushed [8];
  longint  driven [8];
  logic [15:0] recent [8];
  longint  comma_start [8];
  int      lint_errors = 0;

  task automatic push_bit(input int link, input bit value);
    stream[link].push_back(value);
    pushed[link]++;
    recent[link] = {recent[link][14:0], value};
    if (pushed[link] >= 7 && comma_sequence(recent[link][6:0]) && comma_start[link] != pushed[link] - 7) begin
      lint_errors++;
      $display("stream lint: link %0d has a comma sequence off the symbol grid at bit %0d", link, pushed[link] - 7);
    end
  endtask

  task automatic push_group(input int link, input logic [9:0] group);
    if (comma_sequence(group[9:3])) begin
      comma_start[link] = pushed[link];
    end
    for (int i = 9; i >= 0; i--) begin
      push_bit(link, group[i]);
    end
    tx_rd[link] = disparity_after(group, tx_rd[link]);
  endtask

  task automatic push_comma(input int link);
    push_group(link, control(K28_5, tx_rd[link]));
  endtask

  // A code error leaves the receiver's running disparity unchanged.
  task automatic push_code_error(input int link, input logic [9:0] group);
    logic rd;
    rd = tx_rd[link];
    push_group(link, group);
    tx_rd[link] = rd;
  endtask

  task automatic push_byte(input int link, input logic [7:0] value);
    push_group(link, encode(value, tx_rd[link]));
  endtask

  // A group fits when it adds no comma sequence off the symbol grid to the stream.
  function automatic bit fits(input int link, input logic [9:0] group);
    logic [18:0] bits;
    bits = {recent[link][8:0], group};
    for (int p = 0; p < 13; p++) begin
      if (p != 9 && comma_sequence(bits[18-p -: 7])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // K28.5 in the form for the running disparity, or the other form where that one does not fit
  task automatic push_comma_fitting(input int link);
    logic [9:0] group;
    group = control(K28_5, tx_rd[link]);
    push_group(link, fits(link, group) ? group : ~group);
  endtask

  // K28.5 in the form that leaves the wanted running disparity, behind the other form if needed
  task automatic push_comma_leaving(input int link, input logic wanted);
    logic [9:0] group;
    group = wanted ? K28_5 : ~K28_5;
    if (!fits(link, group)) begin
      push_group(link, ~group);
    end
    push_group(link, group);
  endtask

  // Alternating bits never hold a comma sequence.
  task automatic push_slip(input int link, input int bits);
    for (int i = 0; i < bits; i++) begin
      push_bit(link, 1'(i % 2));
    end
  endtask

  // EXPECTED WORDS
  logic [31:0] expected [8][$];
  longint      expected_end [8][$];   // index of the frame's last bit
  realtime     end_time [8][$];
  logic [7:0]  tx_epoch [8];
  bit          masked [8];
  int          expected_errors [8];

  task automatic push_hit(input int link, input logic [11:0] hit, input logic [7:0] fine);
    push_byte(link, {4'h1, hit[11:8]});
    push_byte(link, hit[7:0]);
    push_byte(link, fine);
    if (!masked[link]) begin
      expected[link].push_back({4'(FIRST_LINK + link), hit, tx_epoch[link], fine});
      expected_end[link].push_back(pushed[link]);
    end
  endtask

  task automatic push_marker(input int link, input logic [7:0] value);
    push_byte(link, 8'h20);
    push_byte(link, value);
    push_byte(link, 8'h00);
    if (value != tx_epoch[link] + 8'd1) begin
      expected_errors[link]++;
    end
    tx_epoch[link] = value;
  endtask

  task automatic push_commas(input int link, input int count);
    for (int i = 0; i < count; i++) begin
      push_comma(link);
    end
  endtask

  // DRIVER
  always begin
    @(clk_rx);
    #(PERIOD / 4);
    for (int n = 0; n < 8; n++) begin
      if (stream[n].size() == 0) begin
        push_comma(n);
      end
      rx_data[n] = stream[n].pop_front();
      driven[n]++;
      if (expected_end[n].size() > end_time[n].size() && expected_end[n][end_time[n].size()] == driven[n]) begin
        end_time[n].push_back($realtime);
      end
    end
  end

  // MONITORS
  // Words are taken on the gated clock, as the FIFO write side takes them.
  int      unexpected_words = 0;
  int      wrong_words = 0;
  realtime latency_min = 1.0e9;
  realtime latency_max = 0.0;

  always @(posedge clk_gated) begin
    for (int n = 0; n < 8; n++) begin
      if (word_valid[n]) begin
        if (expected[n].size() == 0) begin
          unexpected_words++;
          $display("%t link %0d: unexpected word %h", $realtime, n, word[n]);
        end else begin
          if (word[n] != expected[n][0]) begin
            wrong_words++;
            $display("%t link %0d: word %h, expected %h", $realtime, n, word[n], expected[n][0]);
          end
          if (end_time[n].size() > 0) begin
            realtime latency;
            latency = $realtime - end_time[n][0] - PERIOD / 4;
            latency_min = latency < latency_min ? latency : latency_min;
            latency_max = latency > latency_max ? latency : latency_max;
            void'(end_time[n].pop_front());
          end
          void'(expected[n].pop_front());
          void'(expected_end[n].pop_front());
        end
      end
    end
  end

  int         errors_seen [8];
  logic [7:0] toggle_last;
  int         gated_edges = 0;
  int         active_misses = 0;
  logic       pipeline_last;
  bit [7:0]   aligned_fell;

  always @(posedge clk_gated) begin
    gated_edges++;
  end

  always @(negedge clk_rx) begin
    for (int n = 0; n < 8; n++) begin
      if (error_toggle[n] != toggle_last[n]) begin
        errors_seen[n]++;
      end
      if (!aligned[n]) begin
        aligned_fell[n] = 1'b1;
      end
    end
    toggle_last = error_toggle;
    if (pipeline_last && !active) begin
      active_misses++;
    end
    pipeline_last = |word_valid || fifo_busy || soft_reset;
  end

  // TEST TASKS
  int seed = 12345;

  function automatic int random_below(input int limit);
    seed = seed * 1103515245 + 12345;
    return ((seed >>> 8) & 32'h7fffff) % limit;
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk_rx);
  endtask

  // Waits for the streams to drain to idle commas, then up to 200 cycles for the last words.
  task automatic wait_drained();
    bit busy_streams;
    int guard;
    do begin
      @(posedge clk_rx);
      busy_streams = 1'b0;
      for (int n = 0; n < 8; n++) begin
        busy_streams |= stream[n].size() > 10;
      end
    end while (busy_streams);
    guard = 0;
    do begin
      @(posedge clk_rx);
      busy_streams = 1'b0;
      for (int n = 0; n < 8; n++) begin
        busy_streams |= expected[n].size() != 0;
      end
      guard++;
    end while (busy_streams && guard < 200);
    wait_cycles(20);
  endtask

  function automatic bit words_and_errors_ok(output string detail);
    bit ok;
    ok = 1'b1;
    detail = "";
    for (int n = 0; n < 8; n++) begin
      if (expected[n].size() != 0) begin
        ok = 1'b0;
        detail = {detail, $sformatf("link %0d missing %0d words; ", n, expected[n].size())};
      end
      if (errors_seen[n] != expected_errors[n]) begin
        ok = 1'b0;
        detail = {detail, $sformatf("link %0d line errors %0d, expected %0d; ", n, errors_seen[n], expected_errors[n])};
      end
    end
    if (unexpected_words != 0 || wrong_words != 0) begin
      ok = 1'b0;
      detail = {detail, $sformatf("%0d unexpected and %0d wrong words", unexpected_words, wrong_words)};
    end
    return ok;
  endfunction

  // Byte 0 of a hit frame chosen so that the running disparity after it is the one wanted.
  function automatic logic [7:0] lead_byte(input logic rd, input logic wanted);
    for (int x = 0; x < 16; x++) begin
      if (disparity_after(encode(8'(8'h10 + x), rd), rd) == wanted) begin
        return 8'(8'h10 + x);
      end
    end
    return 8'h10;
  endfunction

  task automatic random_hits(input int link, input int count);
    for (int i = 0; i < count; i++) begin
      push_commas(link, random_below(3));
      push_hit(link, 12'(random_below(4096)), 8'(random_below(256)));
    end
  endtask

  // ENCODER SELF-CHECK
  // Every group has disparity 0 or 2 of the right sign, runs of at most 5, a unique value per column,
  // and no two consecutive groups hold a comma sequence.
  task automatic check_encoder();
    int         problems;
    bit [1023:0] used [2];
    problems = 0;
    used[0] = '0;
    used[1] = '0;
    for (int rd = 0; rd < 2; rd++) begin
      for (int value = 0; value < 256; value++) begin
        logic [9:0] group;
        int         run;
        int         disparity;
        group = encode(8'(value), 1'(rd));
        disparity = 2 * ones(group, 10) - 10;
        if (!(disparity == 0 || (rd == 0 && disparity == 2) || (rd == 1 && disparity == -2))) begin
          problems++;
        end
        if (disparity != 0 && disparity_after(group, 1'(rd)) == 1'(rd)) begin
          problems++;
        end
        if (used[rd][group]) begin
          problems++;
        end
        used[rd][group] = 1'b1;
        run = 1;
        for (int i = 1; i < 10; i++) begin
          run = group[i] == group[i-1] ? run + 1 : 1;
          if (run > 5) begin
            problems++;
          end
        end
        for (int next = 0; next < 256; next++) begin
          logic [19:0] pair;
          pair = {group, encode(8'(next), disparity_after(group, 1'(rd)))};
          for (int p = 0; p < 14; p++) begin
            if (comma_sequence(pair[19-p -: 7])) begin
              problems++;
            end
          end
        end
      end
    end
    check("encoder_table", problems == 0, $sformatf("%0d violations", problems));
  endtask

  // TEST SEQUENCE
  bit [1:0]   covered [256];
  bit [9:0]   offsets_covered;
  int         offset [8];
  int         edges_before;
  realtime    request_time;
  string      detail;
  bit         words_ok;

  initial begin
    scan_en = 1'b0;
    request = 1'b0;
    link_mask = '0;
    rst_n = 1'b0;
    rx_data = '0;
    offsets_covered = '0;
    toggle_last = '0;
    pipeline_last = 1'b0;
    aligned_fell = '0;
    for (int n = 0; n < 8; n++) begin
      tx_rd[n] = 1'b0;
      pushed[n] = 0;
      driven[n] = 0;
      recent[n] = '0;
      comma_start[n] = -1;
      tx_epoch[n] = '0;
      masked[n] = 1'b0;
      expected_errors[n] = 0;
      errors_seen[n] = 0;
    end

    check_encoder();

    // Link n starts n bits late, so its symbol boundary sits at bit offset n.
    for (int n = 0; n < 8; n++) begin
      push_slip(n, n);
      offset[n] = n;
    end
    wait_cycles(10);
    rst_n = 1'b1;

    // ALIGNMENT AND TRAFFIC
    wait_cycles(20);
    for (int n = 0; n < 8; n++) begin
      random_hits(n, 30);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("align_initial", words_ok && aligned == 8'hff && lint_errors == 0, detail);
    for (int n = 0; n < 8; n++) begin
      if (aligned[n] && expected[n].size() == 0) begin
        offsets_covered[offset[n]] = 1'b1;
      end
    end

    // ALL DATA BYTES IN BOTH DISPARITIES
    // Each byte goes out as byte 1 behind a lead byte that sets the disparity, with 0 to 2 commas
    // between frames, so the running disparity must also survive odd and even comma gaps.
    for (int value = 0; value < 256; value++) begin
      covered[value] = '0;
    end
    for (int n = 0; n < 8; n++) begin
      for (int value = 0; value < 256; value++) begin
        for (int rd = 0; rd < 2; rd++) begin
          logic [7:0] lead;
          push_commas(n, random_below(3));
          lead = lead_byte(tx_rd[n], 1'(rd));
          covered[value][disparity_after(encode(lead, tx_rd[n]), tx_rd[n])] = 1'b1;
          push_byte(n, lead);
          push_byte(n, 8'(value));
          push_byte(n, 8'(value) ^ 8'h5a);
          expected[n].push_back({4'(FIRST_LINK + n), lead[3:0], 8'(value), tx_epoch[n], 8'(value) ^ 8'h5a});
          expected_end[n].push_back(pushed[n]);
        end
      end
    end
    wait_drained();
    begin
      bit all_covered;
      all_covered = 1'b1;
      for (int value = 0; value < 256; value++) begin
        all_covered &= covered[value] == 2'b11;
      end
      words_ok = words_and_errors_ok(detail);
      check("decode_all_bytes", words_ok && all_covered, detail);
    end

    // REALIGNMENT
    // Two extra bits after a comma move the boundary. The one group that straddles the slip costs
    // exactly one line error (code, disparity or a frame cut by the new comma).
    for (int n = 0; n < 8; n++) begin
      push_slip(n, 2);
      offset[n] = (offset[n] + 2) % 10;
      push_commas(n, 3);
      expected_errors[n]++;
      random_hits(n, 10);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("realign_slip", words_ok && aligned == 8'hff && lint_errors == 0, detail);
    for (int n = 0; n < 8; n++) begin
      if (aligned[n] && expected[n].size() == 0) begin
        offsets_covered[offset[n]] = 1'b1;
      end
    end
    check("align_all_offsets", offsets_covered == 10'h3ff, $sformatf("offsets covered %b", offsets_covered));

    // CODE ERRORS
    // A control group other than K28.5 (even links) or a group in no table (odd links) in byte 1.
    // The frame after it has no comma ahead and is discarded, and its RD-sensitive bytes show that
    // the code error left the running disparity unchanged. Then K28.7 on an aligned link.
    for (int n = 0; n < 8; n++) begin
      push_comma(n);
      push_byte(n, 8'h1a);
      if (n % 2 == 0) begin
        push_code_error(n, control(K28_2, tx_rd[n]));
      end else begin
        push_code_error(n, 10'b1111000101);
      end
      expected_errors[n]++;
      push_byte(n, 8'h13);
      push_byte(n, 8'h44);
      push_byte(n, 8'h55);
      push_commas(n, 1);
      random_hits(n, 3);
      push_comma(n);
      push_code_error(n, control(K28_7, tx_rd[n]));
      expected_errors[n]++;
      push_comma_fitting(n);
      random_hits(n, 2);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("code_error", words_ok && lint_errors == 0, detail);

    // DISPARITY ERRORS
    // A data group of the other column, in byte 1 (links 0 to 3) or byte 0 (links 4 to 7).
    for (int n = 0; n < 8; n++) begin
      push_commas(n, 2);
      if (n < 4) begin
        push_byte(n, 8'h1b);
      end
      push_group(n, encode(8'(n << 5), !tx_rd[n]));
      expected_errors[n]++;
      push_byte(n, 8'h12);
      push_byte(n, 8'h34);
      push_byte(n, 8'h56);
      push_commas(n, 1);
      random_hits(n, 3);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("disparity_error", words_ok && lint_errors == 0, detail);

    // DISPARITY ERRORS, ALL BYTES
    // Every byte whose two forms differ is sent in the wrong form behind a comma that sets each
    // running disparity in turn. Then runs of four wrong-form groups must keep the link aligned,
    // as disparity errors are not code errors. Groups that would put a comma sequence off the grid
    // are not sent, and the coverage check counts them.
    begin
      bit [1:0] wrong_covered [256];
      int       runs;
      int       short_links;
      int       missing;
      aligned_fell = '0;
      short_links = 0;
      for (int value = 0; value < 256; value++) begin
        wrong_covered[value] = encode(8'(value), 1'b0) == encode(8'(value), 1'b1) ? 2'b11 : 2'b00;
      end
      for (int n = 0; n < 8; n++) begin
        for (int k = 0; k < 32; k++) begin
          for (int rd = 0; rd < 2; rd++) begin
            logic [7:0] value;
            value = 8'(n + 8 * k);
            if (!wrong_covered[value][rd]) begin
              push_comma_leaving(n, 1'(rd));
              if (fits(n, encode(value, !tx_rd[n]))) begin
                push_group(n, encode(value, !tx_rd[n]));
                expected_errors[n]++;
                wrong_covered[value][rd] = 1'b1;
              end
            end
          end
        end
        runs = 0;
        for (int k = 0; k < 256 && runs < 8; k++) begin
          int length;
          push_comma_leaving(n, 1'(k % 2));
          length = 0;
          for (int value = 0; value < 256 && length < 4; value++) begin
            logic [9:0] group;
            group = encode(8'((value * 7 + k * 13 + n) % 256), !tx_rd[n]);
            if (group != encode(8'((value * 7 + k * 13 + n) % 256), tx_rd[n]) && fits(n, group)) begin
              push_group(n, group);
              expected_errors[n]++;
              length++;
            end
          end
          runs += length == 4 ? 1 : 0;
        end
        short_links += runs < 8 ? 1 : 0;
        push_comma_leaving(n, 1'b0);
        random_hits(n, 2);
      end
      wait_drained();
      missing = 0;
      for (int value = 0; value < 256; value++) begin
        missing += int'(!wrong_covered[value][0]) + int'(!wrong_covered[value][1]);
      end
      words_ok = words_and_errors_ok(detail);
      check("disparity_error_all_bytes", words_ok && missing == 0 && short_links == 0 && aligned_fell == 8'h00 && lint_errors == 0,
            $sformatf("%s %0d byte and disparity pairs not sent, %0d links short of runs, aligned fell %b", detail, missing, short_links, aligned_fell));
    end

    // CUT AND UNKNOWN FRAMES
    // Cut after byte 0, cut after byte 1, type 0x3, and type 0x0 cut after byte 1 (one count).
    for (int n = 0; n < 8; n++) begin
      push_comma(n);
      push_byte(n, 8'h1f);
      push_comma(n);
      push_byte(n, 8'h1e);
      push_byte(n, 8'h77);
      push_comma(n);
      push_byte(n, 8'h31);
      push_byte(n, 8'h22);
      push_byte(n, 8'h33);
      push_comma(n);
      push_byte(n, 8'h05);
      push_byte(n, 8'h66);
      push_commas(n, 2);
      expected_errors[n] += 4;
      random_hits(n, 3);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("cut_and_unknown_frames", words_ok, detail);

    // EPOCH MARKERS
    // 300 markers wrap the epoch. A hit follows every seventh marker. A wrong marker value counts an
    // error and is taken.
    for (int n = 0; n < 8; n++) begin
      for (int i = 0; i < 300; i++) begin
        push_marker(n, tx_epoch[n] + 8'd1);
        if (i % 7 == 0) begin
          push_hit(n, 12'(i), 8'(n));
        end
      end
      push_comma(n);
      push_marker(n, tx_epoch[n] + 8'd5);
      push_hit(n, 12'habc, 8'hde);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("epoch_wrap_and_marker", words_ok, detail);

    // LINK MASK
    // Masked links deliver nothing but still count line errors.
    link_mask = 8'b0101_1010;
    wait_cycles(10);
    for (int n = 0; n < 8; n++) begin
      masked[n] = link_mask[n];
      random_hits(n, 5);
      push_comma(n);
      push_byte(n, 8'h40);
      push_byte(n, 8'h00);
      push_byte(n, 8'h00);
      expected_errors[n]++;
    end
    wait_drained();
    begin
      bit ok;
      ok = words_and_errors_ok(detail);
      link_mask = '0;
      wait_cycles(10);
      for (int n = 0; n < 8; n++) begin
        masked[n] = 1'b0;
        random_hits(n, 2);
      end
      wait_drained();
      ok &= words_and_errors_ok(detail);
      check("link_mask", ok, detail);
    end

    // ALIGNMENT LOSS
    // Even links: four code errors in a row drop alignment, and K28.7, a frame and a code error
    // before the next K28.5 are ignored, as K28.7 moves the boundary but does not align. Odd links: three errors, a good symbol, three errors keep alignment.
    aligned_fell = '0;
    for (int n = 0; n < 8; n++) begin
      push_commas(n, 2);
      if (n % 2 == 0) begin
        for (int i = 0; i < 4; i++) begin
          push_code_error(n, control(K28_2, tx_rd[n]));
        end
        expected_errors[n] += 4;
        push_code_error(n, control(K28_7, tx_rd[n]));
        push_byte(n, 8'h11);
        push_byte(n, 8'h22);
        push_byte(n, 8'h33);
        push_code_error(n, control(K28_2, tx_rd[n]));
      end else begin
        for (int i = 0; i < 3; i++) begin
          push_code_error(n, control(K28_2, tx_rd[n]));
        end
        push_byte(n, 8'h44);
        for (int i = 0; i < 3; i++) begin
          push_code_error(n, control(K28_2, tx_rd[n]));
        end
        expected_errors[n] += 6;
      end
      push_comma_fitting(n);
      random_hits(n, 3);
    end
    wait_drained();
    words_ok = words_and_errors_ok(detail);
    check("alignment_loss", words_ok && aligned_fell == 8'h55 && aligned == 8'hff,
          $sformatf("%s aligned fell %b", detail, aligned_fell));

    // IDLE GATE
    edges_before = gated_edges;
    wait_cycles(200);
    check("idle_gate_closed", gated_edges == edges_before && !active,
          $sformatf("%0d gated edges in 200 idle cycles, active %b", gated_edges - edges_before, active));

    // SOFT RESET IN IDLE
    // The lane is idle with its gate closed and nonzero epochs; the reset must reach the gated logic.
    // Every error toggle is set first, as the reset must leave the toggles alone.
    begin
      bit  ok;
      int  cycles;
      for (int n = 0; n < 8; n++) begin
        if (expected_errors[n] % 2 == 0) begin
          push_comma(n);
          push_code_error(n, control(K28_2, tx_rd[n]));
          expected_errors[n]++;
          push_comma(n);
        end
      end
      wait_drained();
      wait_cycles(100);
      edges_before = gated_edges;
      #(PERIOD * 0.3);
      request = 1'b1;
      request_time = $realtime;
      // Sampled mid-cycle: when the acknowledge is first seen, the reset must already have been applied.
      cycles = 0;
      do begin
        @(negedge clk_rx);
        cycles++;
      end while (!acknowledge && cycles < 20);
      ok = acknowledge && soft_reset && aligned == 8'h00 && error_toggle == 8'hff;
      $display("request to acknowledge seen: %0.1f lane cycles", ($realtime - request_time) / PERIOD);
      wait_cycles(10);
      ok &= gated_edges - edges_before >= 10 && active;
      request = 1'b0;
      request_time = $realtime;
      cycles = 0;
      do begin
        @(negedge clk_rx);
        cycles++;
      end while (acknowledge && cycles < 20);
      ok &= !acknowledge && !soft_reset && error_toggle == 8'hff;
      $display("release to acknowledge low seen: %0.1f lane cycles", ($realtime - request_time) / PERIOD);
      for (int n = 0; n < 8; n++) begin
        tx_epoch[n] = '0;
      end
      for (int n = 0; n < 8; n++) begin
        random_hits(n, 3);
      end
      wait_drained();
      ok &= words_and_errors_ok(detail);
      check("soft_reset_idle", ok, detail);
    end

    // SOFT RESET IN A FRAME
    // Link 0 holds two bytes of a frame when the reset lands, and more frames follow without a comma.
    // None of them may leave, and nothing is counted.
    begin
      longint byte1_end;
      longint frames_end;
      push_comma(0);
      push_byte(0, 8'h1c);
      push_byte(0, 8'h99);
      byte1_end = pushed[0];
      push_byte(0, 8'h88);
      for (int i = 0; i < 3; i++) begin
        push_byte(0, 8'h17);
        push_byte(0, 8'h23);
        push_byte(0, 8'h45);
      end
      frames_end = pushed[0];
      while (driven[0] < byte1_end + 2) begin
        @(clk_rx);
      end
      request = 1'b1;
      wait (acknowledge);
      while (driven[0] < frames_end) begin
        @(clk_rx);
      end
      request = 1'b0;
      wait (!acknowledge);
      tx_epoch[0] = '0;
      random_hits(0, 3);
      wait_drained();
      words_ok = words_and_errors_ok(detail);
      check("soft_reset_in_frame", words_ok, detail);
    end

    // ACTIVITY AND LATENCY
    check("active_covers_pipeline", active_misses == 0, $sformatf("%0d cycles with the pipeline busy and active low", active_misses));
    $display("pad bit to FIFO capture edge: %0.2f to %0.2f lane cycles", latency_min / PERIOD, latency_max / PERIOD);
    check("latency", latency_min >= 3.5 * PERIOD && latency_max <= 4.0 * PERIOD,
          $sformatf("%0.2f to %0.2f cycles", latency_min / PERIOD, latency_max / PERIOD));
    check("stream_lint", lint_errors == 0, $sformatf("%0d comma sequences off the grid", lint_errors));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "lane unit test failed");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #(PERIOD * 400000);
    failed++;
    $display("FAIL watchdog: simulation did not finish");
    $display("%0d passed, %0d failed", passed, failed);
    $fatal(1, "lane unit test timed out");
  end

endmodule
