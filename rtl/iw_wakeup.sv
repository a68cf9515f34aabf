module iw_wakeup (
  input  logic clk,
  input  logic reset_n,

  // grant of this cycle
  input  logic [3:0][7:0] grant_tag,
  input  logic [3:0] grant_claim,
  input  logic [3:0] grant_wake,

  // grant of the last cycle
  input  logic [3:0] issue1_valid,
  input  logic [3:0] issue1_alive,
  input  logic [3:0][6:0] issue1_entry,
  input  logic [3:0][7:0] issue1_dst,
  input  logic [3:0] issue1_has_dst,
  input  logic [3:0][1:0] issue1_latency,

  // enabled ports, and the flush
  input  logic [3:0] port_enable,
  input  logic [6:0] head,
  input  logic [6:0] flush_entry,
  input  logic flush_all,
  input  logic flush_kill,

  // broadcast registers, and the waiting results that hold back retire
  output logic [3:0] wake_valid,
  output logic [3:0][7:0] wake_tag,
  output logic [7:0] queued_valid,
  output logic [7:0][6:0] queued_entry
);

  // Every cycle the four ports grant at most four results, so once every free slot carries a waiting result
  // the queue can grow only by the claims still in flight: at most two cycles of four grants, eight in all.
  // The same bound holds for the waiting results of one cycle, so no more than eight are ever ranked.
  localparam int QUEUE = 8;
  localparam int CANDIDATES = QUEUE + 8;

  logic [3:0] claim2;
  logic [3:0] claim3;
  logic [3:0] due_later;
  logic [3:0] pending_valid;
  logic [3:0][7:0] pending_tag;
  logic [3:0][6:0] pending_entry;

  logic [QUEUE-1:0] list_valid;
  logic [QUEUE-1:0][7:0] list_tag;
  logic [QUEUE-1:0][6:0] list_entry;
  logic [3:0] list_free;
  logic [2:0] list_taken;

  logic [CANDIDATES-1:0] candidate_present;
  logic [CANDIDATES-1:0][7:0] candidate_tag;
  logic [CANDIDATES-1:0][6:0] candidate_entry;
  logic [CANDIDATES-1:0][4:0] candidate_rank;

  logic [QUEUE-1:0] item_present;
  logic [QUEUE-1:0] item_squashed;
  logic [QUEUE-1:0] item_alive;
  logic [QUEUE-1:0][7:0] item_tag;
  logic [QUEUE-1:0][6:0] item_entry;

  logic [3:0] slot_free;
  logic [3:0] early_alive;
  logic [3:0][7:0] early_tag;

  for (genvar p = 0; p < 4; p++) begin : g_port
    assign claim2[p] = issue1_valid[p] & issue1_has_dst[p] & (issue1_latency[p] == 2'd2);
    assign claim3[p] = pending_valid[p];
    assign due_later[p] = issue1_alive[p] & issue1_has_dst[p] & (issue1_latency[p] == 2'd3);
  end

  // The queue registers hold the last cycle's ranked list and the free slots that took its front. The items
  // taken are masked off here rather than shifted out, which keeps the late grants off the register inputs.
  assign list_taken = 3'(list_free[0]) + 3'(list_free[1]) + 3'(list_free[2]) + 3'(list_free[3]);

  for (genvar q = 0; q < QUEUE; q++) begin : g_queue
    if (q < 4) begin : g_front
      assign queued_valid[q] = list_valid[q] & (3'(q) >= list_taken);
    end else begin : g_back
      assign queued_valid[q] = list_valid[q];
    end
    assign queued_entry[q] = list_entry[q];
  end

  // waiting results in order: the queue, then the claims of this cycle, latency 3 ahead of latency 2
  always_comb begin
    for (int q = 0; q < QUEUE; q++) begin
      candidate_present[q] = queued_valid[q];
      candidate_tag[q] = list_tag[q];
      candidate_entry[q] = list_entry[q];
    end

    for (int p = 0; p < 4; p++) begin
      candidate_present[QUEUE+p] = claim3[p];
      candidate_tag[QUEUE+p] = pending_tag[p];
      candidate_entry[QUEUE+p] = pending_entry[p];
      candidate_present[QUEUE+4+p] = claim2[p];
      candidate_tag[QUEUE+4+p] = issue1_dst[p];
      candidate_entry[QUEUE+4+p] = issue1_entry[p];
    end
  end

  // compaction: item i is the present candidate with i present ahead of it
  assign candidate_rank[0] = '0;

  for (genvar c = 1; c < CANDIDATES; c++) begin : g_rank
    assign candidate_rank[c] = candidate_rank[c-1] + 5'(candidate_present[c-1]);
  end

  always_comb begin
    item_present = '0;
    item_tag = '0;
    item_entry = '0;
    for (int i = 0; i < QUEUE; i++) begin
      for (int c = i; c < CANDIDATES; c++) begin
        if (candidate_present[c] && candidate_rank[c] == 5'(i)) begin
          item_present[i] = 1'b1;
          item_tag[i] = candidate_tag[c];
          item_entry[i] = candidate_entry[c];
        end
      end
    end
  end

  // Every flush before this cycle has already cleared what it squashed, so the flush of this cycle, which
  // arrives late, is applied to the ranked items and not to the candidates ahead of the compaction.
  for (genvar i = 0; i < QUEUE; i++) begin : g_item
    iw_squash_check u_item_check (
      .entry(item_entry[i]),
      .head(head),
      .flush_entry(flush_entry),
      .flush_all(flush_all),
      .flush_kill(flush_kill),
      .squashed(item_squashed[i])
    );

    assign item_alive[i] = item_present[i] & ~item_squashed[i];
  end

  // An enabled port whose slot no single-cycle grant claims carries the oldest waiting result that no lower port
  // took. The grants arrive last, so each port decodes the free slots below it straight into its item select.
  assign slot_free = ~grant_claim & port_enable;

  assign early_alive[0] = port_enable[0] & item_alive[0];
  assign early_tag[0] = item_tag[0];

  always_comb begin
    case (slot_free[0])
      1'b0: begin
        early_alive[1] = port_enable[1] & item_alive[0];
        early_tag[1] = item_tag[0];
      end
      default: begin
        early_alive[1] = port_enable[1] & item_alive[1];
        early_tag[1] = item_tag[1];
      end
    endcase

    case (slot_free[1:0])
      2'b00: begin
        early_alive[2] = port_enable[2] & item_alive[0];
        early_tag[2] = item_tag[0];
      end
      2'b11: begin
        early_alive[2] = port_enable[2] & item_alive[2];
        early_tag[2] = item_tag[2];
      end
      default: begin
        early_alive[2] = port_enable[2] & item_alive[1];
        early_tag[2] = item_tag[1];
      end
    endcase

    case (slot_free[2:0])
      3'b000: begin
        early_alive[3] = port_enable[3] & item_alive[0];
        early_tag[3] = item_tag[0];
      end
      3'b001, 3'b010, 3'b100: begin
        early_alive[3] = port_enable[3] & item_alive[1];
        early_tag[3] = item_tag[1];
      end
      3'b111: begin
        early_alive[3] = port_enable[3] & item_alive[3];
        early_tag[3] = item_tag[3];
      end
      default: begin
        early_alive[3] = port_enable[3] & item_alive[2];
        early_tag[3] = item_tag[2];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wake_valid <= '0;
      pending_valid <= '0;
      list_valid <= '0;
      list_free <= '0;
    end else begin
      for (int p = 0; p < 4; p++) begin
        wake_valid[p] <= grant_claim[p] ? grant_wake[p] : early_alive[p];
      end
      pending_valid <= due_later;
      list_valid <= item_alive;
      list_free <= slot_free;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      wake_tag[p] <= grant_claim[p] ? grant_tag[p] : early_tag[p];
    end
    list_tag <= item_tag;
    list_entry <= item_entry;
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      if (due_later[p]) begin
        pending_tag[p] <= issue1_dst[p];
        pending_entry[p] <= issue1_entry[p];
      end
    end
  end

endmodule
