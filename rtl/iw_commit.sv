module iw_commit #(
  parameter int ENTRIES = 128
) (
  input  logic clk,
  input  logic reset_n,

  // completions
  input  logic [3:0] cmpl_valid,
  input  logic [3:0][6:0] cmpl_entry,
  input  logic [3:0] cmpl_exception,
  output logic [ENTRIES-1:0] complete_mask,
  output logic [ENTRIES-1:0] exception_mask,

  // entry fields
  input  logic [ENTRIES-1:0] entry_valid,
  input  logic [ENTRIES-1:0] entry_bubble,
  input  logic [ENTRIES-1:0] entry_done,
  input  logic [ENTRIES-1:0] entry_exception,
  input  logic [ENTRIES-1:0][7:0] entry_dst,
  input  logic [ENTRIES-1:0] entry_has_dst,

  // micro-ops whose result waits for a broadcast slot
  input  logic [7:0] queued_valid,
  input  logic [7:0][6:0] queued_entry,

  // flush
  input  logic flush_kill,
  input  logic flush_all,
  input  logic [3:0] retire_allow,

  // window state: head, and the oldest row of each bank
  output logic [6:0] head,
  output logic [3:0][ENTRIES/4-1:0] candidate,
  output logic [3:0] retire_lane,
  output logic [4:0] retire_select,
  output logic [ENTRIES-1:0] retire_mask,

  // record macros
  output logic record_read,
  output logic [3:0][4:0] record_address,
  input  logic [3:0][45:0] record_data,

  // retire lanes
  output logic [3:0] retire_valid,
  output logic [3:0][45:0] retire_record,
  output logic [3:0][7:0] retire_dst,
  output logic [3:0] retire_has_dst,
  output logic [3:0] retire_exception
);

  localparam int ROWS = ENTRIES / 4;

  logic [3:0] completion_hit;
  logic [1:0] offset;
  logic [3:0][ROWS-1:0] bank_valid;
  logic [3:0][ROWS-1:0] bank_bubble;
  logic [3:0][ROWS-1:0] bank_done;
  logic [3:0][ROWS-1:0] bank_exception;
  logic [3:0][ROWS-1:0] bank_has_dst;
  logic [3:0][7:0][ROWS-1:0] bank_dst_bit;
  logic [3:0] candidate_valid;
  logic [3:0] candidate_bubble;
  logic [3:0] candidate_done;
  logic [3:0] candidate_exception;
  logic [3:0][7:0] candidate_dst;
  logic [3:0] candidate_has_dst;
  logic [3:0] candidate_held;
  logic [3:0][6:0] candidate_entry;
  logic [3:0] candidate_ready;
  logic [3:0] passes;
  logic [3:0] segment;
  logic [3:0] older_passed;
  logic [3:0] retire_open;
  logic [3:0] retire_final;
  logic [3:0] retire_bank;
  logic [4:0] final_select;
  logic exception_retired;
  logic retire_stopped;
  logic [4:0][6:0] head_plus;
  logic [6:0] head_next;
  logic [3:0] stage_valid;
  logic [3:0][7:0] stage_dst;
  logic [3:0] stage_has_dst;
  logic [3:0] stage_exception;
  logic [1:0] stage_offset;

  // completion decode
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int k = 0; k < 4; k++) begin
        completion_hit[k] = cmpl_valid[k] & (cmpl_entry[k] == 7'(e));
      end
      complete_mask[e] = |completion_hit;
      exception_mask[e] = |(completion_hit & cmpl_exception);
    end
  end

  // candidates: bank b holds the first entry of the bank at or after the head
  assign offset = head[1:0];

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign bank_valid[b][r] = entry_valid[4*r+b];
      assign bank_bubble[b][r] = entry_bubble[4*r+b];
      assign bank_done[b][r] = entry_done[4*r+b];
      assign bank_exception[b][r] = entry_exception[4*r+b];
      assign bank_has_dst[b][r] = entry_has_dst[4*r+b];
      for (genvar i = 0; i < 8; i++) begin : g_bit
        assign bank_dst_bit[b][i][r] = entry_dst[4*r+b][i];
      end
    end

    assign candidate_valid[b] = |(candidate[b] & bank_valid[b]);
    assign candidate_bubble[b] = |(candidate[b] & bank_bubble[b]);
    assign candidate_done[b] = |(candidate[b] & bank_done[b]);
    assign candidate_exception[b] = |(candidate[b] & bank_exception[b]);
    assign candidate_has_dst[b] = |(candidate[b] & bank_has_dst[b]);
    for (genvar i = 0; i < 8; i++) begin : g_dst
      assign candidate_dst[b][i] = |(candidate[b] & bank_dst_bit[b][i]);
    end

    // the queued entry numbers are compared with the candidate's, which lies at most three past the head
    assign candidate_entry[b] = head_plus[2'(b) - offset];

    always_comb begin
      candidate_held[b] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        candidate_held[b] = candidate_held[b] | (queued_valid[q] & (queued_entry[q] == candidate_entry[b]));
      end
    end

    assign candidate_ready[b] = candidate_valid[b] & candidate_done[b] & ~candidate_held[b];
  end

  // conjunction from the head: every older candidate retires and has no exception
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      passes[b] = candidate_ready[b] & ~candidate_exception[b];
      segment[b] = (offset == 2'(b));
    end
  end

  iw_prefix_tree #(
    .LEAVES(4),
    .CONJUNCTION(1'b1)
  ) u_retire_tree (
    .value(passes),
    .segment(segment),
    .prefix(older_passed)
  );

  // retire without a flush, in lane order, and its count as a one-hot select
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      retire_open[b] = candidate_ready[b] & older_passed[b] & ~retire_stopped;
    end
    for (int i = 0; i < 4; i++) begin
      retire_lane[i] = retire_open[2'(i) + offset];
    end
  end

  assign retire_select = {retire_lane[3], retire_lane[2:0] & ~retire_lane[3:1], ~retire_lane[0]};

  // a flush closes the lanes after its entry, or all of them
  assign retire_final = retire_lane & retire_allow;
  assign final_select = {retire_final[3], retire_final[2:0] & ~retire_final[3:1], ~retire_final[0]};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      retire_bank[b] = retire_final[2'(b) - offset];
    end
  end

  assign exception_retired = |(retire_bank & candidate_exception);

  for (genvar r = 0; r < ROWS; r++) begin : g_retire_row
    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign retire_mask[4*r+b] = retire_bank[b] & candidate[b][r];
    end
  end

  // head, moved by the lanes that retire
  always_comb begin
    head_next = 7'd0;
    for (int k = 0; k < 5; k++) begin
      head_plus[k] = ({1'b0, head} + 8'(k) >= 8'(ENTRIES)) ? 7'({1'b0, head} + 8'(k) - 8'(ENTRIES)) : head + 7'(k);
      head_next = head_next | ({7{final_select[k]}} & head_plus[k]);
    end
  end

  // a bank whose candidate retires moves on to its next row
  for (genvar b = 0; b < 4; b++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        candidate[b] <= ROWS'(1);
        record_address[b] <= 5'd0;
      end else if (retire_bank[b]) begin
        candidate[b] <= {candidate[b][ROWS-2:0], candidate[b][ROWS-1]};
        record_address[b] <= (record_address[b] == 5'(ROWS - 1)) ? 5'd0 : record_address[b] + 5'd1;
      end
    end
  end

  assign record_read = |retire_open;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head <= 7'd0;
      retire_stopped <= 1'b0;
      stage_valid <= 4'd0;
      stage_offset <= 2'd0;
      retire_valid <= 4'd0;
    end else begin
      head <= head_next;
      retire_stopped <= (retire_stopped | exception_retired) & ~(flush_kill & flush_all);
      stage_valid <= retire_bank & ~candidate_bubble;
      stage_offset <= offset;
      for (int i = 0; i < 4; i++) begin
        retire_valid[i] <= stage_valid[2'(i) + stage_offset];
      end
    end
  end

  // retire stage 1 in bank order, stage 2 rotated to lanes with the record
  always_ff @(posedge clk) begin
    if (record_read) begin
      stage_dst <= candidate_dst;
      stage_has_dst <= candidate_has_dst;
      stage_exception <= candidate_exception;
    end
  end

  always_ff @(posedge clk) begin
    if (|stage_valid) begin
      for (int i = 0; i < 4; i++) begin
        retire_record[i] <= record_data[2'(i) + stage_offset];
        retire_dst[i] <= stage_dst[2'(i) + stage_offset];
        retire_has_dst[i] <= stage_has_dst[2'(i) + stage_offset];
        retire_exception[i] <= stage_exception[2'(i) + stage_offset];
      end
    end
  end

endmodule
