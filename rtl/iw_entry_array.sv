module iw_entry_array #(
  parameter int ENTRIES = 128
) (
  input  logic clk,
  input  logic reset_n,
  input  logic scan_en,

  // dispatch write into the tail row
  input  logic [ENTRIES/4-1:0] tail_onehot,
  input  logic dispatch_write,
  input  logic dispatch_keep,
  input  logic [3:0] disp_valid,
  input  logic [3:0][7:0] disp_src0_tag,
  input  logic [3:0][7:0] disp_src1_tag,
  input  logic [3:0][7:0] disp_dst_tag,
  input  logic [3:0] disp_has_dst,
  input  logic [3:0][1:0] disp_latency,
  input  logic [3:0] src0_ready,
  input  logic [3:0] src1_ready,

  // broadcast and late tags
  input  logic [3:0] wake_valid,
  input  logic [3:0][7:0] wake_tag,
  input  logic [1:0] late_valid,
  input  logic [1:0][7:0] late_tag,

  // select
  input  logic [3:0] port_enable,
  output logic [3:0][ENTRIES/4-1:0] request,
  input  logic [3:0][ENTRIES/4-1:0] grant,

  // completion, retire and flush
  input  logic [ENTRIES-1:0] complete_mask,
  input  logic [ENTRIES-1:0] exception_mask,
  input  logic [ENTRIES-1:0] retire_mask,
  input  logic [ENTRIES-1:0] bubble_mask,
  input  logic [ENTRIES-1:0] invalidate_mask,

  // entry fields
  output logic [ENTRIES-1:0] entry_valid,
  output logic [ENTRIES-1:0] entry_bubble,
  output logic [ENTRIES-1:0] entry_done,
  output logic [ENTRIES-1:0] entry_exception,
  output logic [ENTRIES-1:0][7:0] entry_src0,
  output logic [ENTRIES-1:0][7:0] entry_src1,
  output logic [ENTRIES-1:0][7:0] entry_dst,
  output logic [ENTRIES-1:0] entry_has_dst,
  output logic [ENTRIES-1:0][1:0] entry_latency
);

  localparam int ROWS = ENTRIES / 4;

  logic [ENTRIES-1:0] issued;
  logic [ENTRIES-1:0] ready0;
  logic [ENTRIES-1:0] ready1;
  logic [ENTRIES-1:0] write;
  logic [ENTRIES-1:0] wake0;
  logic [ENTRIES-1:0] wake1;
  logic [ENTRIES-1:0] late0;
  logic [ENTRIES-1:0] late1;
  logic [ENTRIES-1:0] waiting;
  logic [ENTRIES-1:0] requesting;
  logic [ENTRIES-1:0] granted;
  logic [ENTRIES-1:0] completes;
  logic [ENTRIES-1:0] valid_next;
  logic [ENTRIES-1:0] bubble_next;
  logic [ENTRIES-1:0] done_next;
  logic [ENTRIES-1:0] exception_next;
  logic [ENTRIES-1:0] issued_next;
  logic [ENTRIES-1:0] ready0_next;
  logic [ENTRIES-1:0] ready1_next;

  // fields written only at dispatch, one clock gate per row
  for (genvar r = 0; r < ROWS; r++) begin : g_row
    logic row_write;
    logic row_clock;
    logic [31:0] src0;
    logic [31:0] src1;
    logic [31:0] dst;
    logic [3:0] has_dst;
    logic [7:0] latency;

    assign row_write = tail_onehot[r] & dispatch_write;

    iw_clock_gate u_clock_gate (
      .clock(clk),
      .enable(row_write),
      .test_enable(scan_en),
      .gated_clock(row_clock)
    );

    always_ff @(posedge row_clock) begin
      src0 <= disp_src0_tag;
      src1 <= disp_src1_tag;
      dst <= disp_dst_tag;
      has_dst <= disp_has_dst;
      latency <= disp_latency;
    end

    for (genvar k = 0; k < 4; k++) begin : g_slot
      assign write[4*r+k] = row_write;
      assign entry_src0[4*r+k] = src0[8*k+:8];
      assign entry_src1[4*r+k] = src1[8*k+:8];
      assign entry_dst[4*r+k] = dst[8*k+:8];
      assign entry_has_dst[4*r+k] = has_dst[k];
      assign entry_latency[4*r+k] = latency[2*k+:2];
      assign request[k][r] = requesting[4*r+k];
      assign granted[4*r+k] = grant[k][r];
    end
  end

  // wakeup compare
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      wake0[e] = 1'b0;
      wake1[e] = 1'b0;
      late0[e] = 1'b0;
      late1[e] = 1'b0;
      for (int p = 0; p < 4; p++) begin
        wake0[e] = wake0[e] | (wake_valid[p] & (entry_src0[e] == wake_tag[p]));
        wake1[e] = wake1[e] | (wake_valid[p] & (entry_src1[e] == wake_tag[p]));
      end
      for (int j = 0; j < 2; j++) begin
        late0[e] = late0[e] | (late_valid[j] & (entry_src0[e] == late_tag[j]));
        late1[e] = late1[e] | (late_valid[j] & (entry_src1[e] == late_tag[j]));
      end
    end
  end

  // request: port enabled, both sources ready now
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      waiting[e] = entry_valid[e] & ~entry_bubble[e] & ~issued[e] & port_enable[e%4];
      requesting[e] = waiting[e] & (ready0[e] | wake0[e]) & (ready1[e] | wake1[e]);
    end
  end

  // completion applies to a valid, issued micro-op
  assign completes = complete_mask & entry_valid & ~entry_bubble & issued;

  // next state: dispatch write, then flush, then completion, grant and wakeup
  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      valid_next[e] = entry_valid[e] & ~retire_mask[e] & ~invalidate_mask[e];
      bubble_next[e] = entry_bubble[e] | bubble_mask[e];
      done_next[e] = entry_done[e] | bubble_mask[e] | completes[e];
      exception_next[e] = (entry_exception[e] | (completes[e] & exception_mask[e])) & ~bubble_mask[e];
      issued_next[e] = issued[e] | granted[e];
      ready0_next[e] = ready0[e] | wake0[e];
      ready1_next[e] = ready1[e] | wake1[e];
      if (write[e]) begin
        valid_next[e] = dispatch_keep;
        bubble_next[e] = ~disp_valid[e%4];
        done_next[e] = ~disp_valid[e%4];
        exception_next[e] = 1'b0;
        issued_next[e] = 1'b0;
        ready0_next[e] = src0_ready[e%4];
        ready1_next[e] = src1_ready[e%4];
      end
    end
  end

  // late tags arrive well into the cycle, so their match is the last term
  always_ff @(posedge clk) begin
    ready0 <= ready0_next | (late0 & ~write);
    ready1 <= ready1_next | (late1 & ~write);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid <= '0;
    end else begin
      entry_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    entry_bubble <= bubble_next;
    entry_done <= done_next;
    entry_exception <= exception_next;
    issued <= issued_next;
  end

endmodule
