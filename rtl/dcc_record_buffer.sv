// Record buffer: four closed records with their counts, first in first out.
module dcc_record_buffer (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             push,
  input  logic [3:0]       push_count,
  input  logic [7:0][31:0] push_word,
  input  logic             pop,
  output logic [2:0]       occupancy,
  output logic             head_ready,
  output logic [3:0]       head_count,
  output logic [7:0][31:0] head_word
);

  // ENTRIES
  logic [3:0][7:0][31:0] entry_word;
  logic [3:0][3:0]       entry_count;
  logic [1:0]            head;
  logic [1:0]            tail;

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_word[entry] <= '0;
        entry_count[entry] <= '0;
      end else if (push && tail == 2'(entry)) begin
        entry_word[entry] <= push_word;
        entry_count[entry] <= push_count;
      end
    end
  end

  // POINTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end else begin
      no_push_when_full: assert (!(push && occupancy == 3'd4));
      no_pop_when_empty: assert (!(pop && occupancy == 3'd0));
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (pop) begin
        head <= head + 2'd1;
      end
      occupancy <= occupancy + 3'(push) - 3'(pop);
    end
  end

  // HEAD RECORD
  assign head_ready = occupancy != '0;
  assign head_count = entry_count[head];
  assign head_word = entry_word[head];

endmodule
