module iw_issue #(
  parameter int ENTRIES = 128
) (
  input  logic clk,
  input  logic reset_n,

  // grants and entry fields
  input  logic [3:0][ENTRIES/4-1:0] grant,
  input  logic [ENTRIES-1:0][7:0] entry_src0,
  input  logic [ENTRIES-1:0][7:0] entry_src1,
  input  logic [ENTRIES-1:0][7:0] entry_dst,
  input  logic [ENTRIES-1:0] entry_has_dst,
  input  logic [ENTRIES-1:0][1:0] entry_latency,

  // flush
  input  logic [ENTRIES-1:0] squash_mask,
  input  logic [6:0] head,
  input  logic [6:0] flush_entry,
  input  logic flush_all,
  input  logic flush_kill,

  // payload macros
  output logic [3:0] payload_read,
  output logic [3:0][4:0] payload_address,
  input  logic [3:0][45:0] payload_data,

  // grant summary for the broadcast
  output logic [3:0][7:0] grant_tag,
  output logic [3:0] grant_claim,
  output logic [3:0] grant_wake,

  // first issue stage for the delayed broadcast
  output logic [3:0] issue1_valid,
  output logic [3:0] issue1_alive,
  output logic [3:0][6:0] issue1_entry,
  output logic [3:0][7:0] issue1_dst,
  output logic [3:0] issue1_has_dst,
  output logic [3:0][1:0] issue1_latency,

  // issue ports
  output logic [3:0] issue_valid,
  output logic [3:0][6:0] issue_entry,
  output logic [3:0][7:0] issue_src0,
  output logic [3:0][7:0] issue_src1,
  output logic [3:0][7:0] issue_dst,
  output logic [3:0] issue_has_dst,
  output logic [3:0][45:0] issue_payload
);

  localparam int ROWS = ENTRIES / 4;

  logic [3:0][ROWS-1:0][7:0] bank_src0;
  logic [3:0][ROWS-1:0][7:0] bank_src1;
  logic [3:0][ROWS-1:0][7:0] bank_dst;
  logic [3:0][ROWS-1:0] bank_has_dst;
  logic [3:0][ROWS-1:0][1:0] bank_latency;
  logic [3:0][7:0][ROWS-1:0] bank_dst_bit;
  logic [3:0][ROWS-1:0] bank_wake1;
  logic [3:0][ROWS-1:0] bank_squash;
  logic [4:0][ROWS-1:0] row_bit;

  // row number bits, for encoding the one-hot grant
  for (genvar j = 0; j < 5; j++) begin : g_row_number
    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign row_bit[j][r] = 1'((r >> j) & 1);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_port
    logic granted;
    logic grant_squashed;
    logic [4:0] grant_row;
    logic [4:0] issue1_row;
    logic issue1_squashed;
    logic issue2_valid;
    logic [4:0] issue2_row;
    logic [7:0] issue2_src0;
    logic [7:0] issue2_src1;
    logic [7:0] issue2_dst;
    logic issue2_has_dst;
    logic issue2_squashed;

    for (genvar r = 0; r < ROWS; r++) begin : g_row
      assign bank_src0[p][r] = entry_src0[4*r+p];
      assign bank_src1[p][r] = entry_src1[4*r+p];
      assign bank_dst[p][r] = entry_dst[4*r+p];
      assign bank_has_dst[p][r] = entry_has_dst[4*r+p];
      assign bank_latency[p][r] = entry_latency[4*r+p];
      assign bank_wake1[p][r] = entry_has_dst[4*r+p] & (entry_latency[4*r+p] == 2'd1);
      assign bank_squash[p][r] = squash_mask[4*r+p];
      for (genvar b = 0; b < 8; b++) begin : g_bit
        assign bank_dst_bit[p][b][r] = entry_dst[4*r+p][b];
      end
    end

    // one-hot grant: reductions over the bank, each a balanced OR tree
    for (genvar b = 0; b < 8; b++) begin : g_tag
      assign grant_tag[p][b] = |(grant[p] & bank_dst_bit[p][b]);
    end

    for (genvar j = 0; j < 5; j++) begin : g_row_bit
      assign grant_row[j] = |(grant[p] & row_bit[j]);
    end

    assign granted = |grant[p];
    assign grant_claim[p] = |(grant[p] & bank_wake1[p]);

    // the flush joins last: the grant is one-hot, so its squash bit can be taken apart from the rest
    assign grant_squashed = |(grant[p] & bank_squash[p]);
    assign grant_wake[p] = grant_claim[p] & ~grant_squashed;

    // stage 1: grant register, payload read address
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issue1_valid[p] <= 1'b0;
      end else begin
        issue1_valid[p] <= granted & ~grant_squashed;
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        issue1_row <= grant_row;
      end
    end

    assign issue1_entry[p] = {issue1_row, 2'(p)};
    assign issue1_dst[p] = bank_dst[p][issue1_row];
    assign issue1_has_dst[p] = bank_has_dst[p][issue1_row];
    assign issue1_latency[p] = bank_latency[p][issue1_row];

    iw_squash_check u_issue1_check (
      .entry(issue1_entry[p]),
      .head(head),
      .flush_entry(flush_entry),
      .flush_all(flush_all),
      .flush_kill(flush_kill),
      .squashed(issue1_squashed)
    );

    assign issue1_alive[p] = issue1_valid[p] & ~issue1_squashed;
    assign payload_read[p] = issue1_valid[p];
    assign payload_address[p] = issue1_row;

    // stage 2: tags beside the macro read
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issue2_valid <= 1'b0;
      end else begin
        issue2_valid <= issue1_alive[p];
      end
    end

    always_ff @(posedge clk) begin
      if (issue1_valid[p]) begin
        issue2_row <= issue1_row;
        issue2_src0 <= bank_src0[p][issue1_row];
        issue2_src1 <= bank_src1[p][issue1_row];
        issue2_dst <= issue1_dst[p];
        issue2_has_dst <= issue1_has_dst[p];
      end
    end

    iw_squash_check u_issue2_check (
      .entry({issue2_row, 2'(p)}),
      .head(head),
      .flush_entry(flush_entry),
      .flush_all(flush_all),
      .flush_kill(flush_kill),
      .squashed(issue2_squashed)
    );

    // stage 3: issue port registers
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        issue_valid[p] <= 1'b0;
      end else begin
        issue_valid[p] <= issue2_valid & ~issue2_squashed;
      end
    end

    always_ff @(posedge clk) begin
      if (issue2_valid) begin
        issue_entry[p] <= {issue2_row, 2'(p)};
        issue_src0[p] <= issue2_src0;
        issue_src1[p] <= issue2_src1;
        issue_dst[p] <= issue2_dst;
        issue_has_dst[p] <= issue2_has_dst;
        issue_payload[p] <= payload_data[p];
      end
    end
  end

endmodule
