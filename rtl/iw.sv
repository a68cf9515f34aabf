module iw #(
  parameter int ENTRIES = 128
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [7:0] scan_in,
  output logic [7:0] scan_out,

  input  logic [3:0] disp_valid,
  input  logic disp_config,
  input  logic [4*8-1:0] disp_src0_tag,
  input  logic [3:0] disp_src0_ready,
  input  logic [4*8-1:0] disp_src1_tag,
  input  logic [3:0] disp_src1_ready,
  input  logic [4*8-1:0] disp_dst_tag,
  input  logic [3:0] disp_has_dst,
  input  logic [4*2-1:0] disp_latency,
  input  logic [4*46-1:0] disp_payload,
  input  logic [4*46-1:0] disp_record,
  output logic disp_ready,
  input  logic flush_valid,
  input  logic flush_all,
  input  logic [6:0] flush_entry,

  output logic [3:0] iss_valid,
  output logic [4*7-1:0] iss_entry,
  output logic [4*8-1:0] iss_src0_tag,
  output logic [4*8-1:0] iss_src1_tag,
  output logic [4*8-1:0] iss_dst_tag,
  output logic [3:0] iss_has_dst,
  output logic [4*46-1:0] iss_payload,
  output logic [3:0] iss_wake_valid,
  output logic [4*8-1:0] iss_wake_tag,

  input  logic [3:0] cmpl_valid,
  input  logic [4*7-1:0] cmpl_entry,
  input  logic [3:0] cmpl_exception,
  input  logic [1:0] late_valid,
  input  logic [2*8-1:0] late_tag,
  output logic [3:0] ret_valid,
  output logic [4*46-1:0] ret_record,
  output logic [4*8-1:0] ret_dst_tag,
  output logic [3:0] ret_has_dst,
  output logic [3:0] ret_exception
);

  localparam int ROWS = ENTRIES / 4;

  logic reset_n;

  logic dispatch_ready;
  logic dispatch_write;
  logic dispatch_keep;
  logic [ROWS-1:0] tail_onehot;
  logic [3:0] src0_ready;
  logic [3:0] src1_ready;
  logic [3:0] port_enable;
  logic [7:0] occupancy;
  logic memory_write;
  logic [4:0] memory_row;
  logic [3:0][45:0] payload_write_data;
  logic [3:0][45:0] record_write_data;

  logic flush_kill;
  logic [ENTRIES-1:0] squash_mask;
  logic [ENTRIES-1:0] bubble_mask;
  logic [ENTRIES-1:0] invalidate_mask;
  logic [4:0] flush_tail_row;
  logic [ROWS-1:0] flush_tail_onehot;
  logic [7:0] flush_occupancy;
  logic flush_fits;
  logic [3:0] retire_allow;
  logic [4:0] tail_row;
  logic [7:0] depth;

  logic [3:0][ROWS-1:0] request;
  logic [3:0][ROWS-1:0] grant;
  logic [ENTRIES-1:0] entry_valid;
  logic [ENTRIES-1:0] entry_bubble;
  logic [ENTRIES-1:0] entry_done;
  logic [ENTRIES-1:0] entry_exception;
  logic [ENTRIES-1:0][7:0] entry_src0;
  logic [ENTRIES-1:0][7:0] entry_src1;
  logic [ENTRIES-1:0][7:0] entry_dst;
  logic [ENTRIES-1:0] entry_has_dst;
  logic [ENTRIES-1:0][1:0] entry_latency;

  logic [3:0] wake_valid;
  logic [3:0][7:0] wake_tag;
  logic [3:0][7:0] grant_tag;
  logic [3:0] grant_claim;
  logic [3:0] grant_wake;
  logic [7:0] queued_valid;
  logic [7:0][6:0] queued_entry;
  logic [3:0] issue1_valid;
  logic [3:0] issue1_alive;
  logic [3:0][6:0] issue1_entry;
  logic [3:0][7:0] issue1_dst;
  logic [3:0] issue1_has_dst;
  logic [3:0][1:0] issue1_latency;
  logic [3:0] issue_valid;
  logic [3:0] payload_read;
  logic [3:0][4:0] payload_address;
  logic [3:0][45:0] payload_read_data;

  logic [ENTRIES-1:0] complete_mask;
  logic [ENTRIES-1:0] exception_mask;
  logic [6:0] head;
  logic [3:0][ROWS-1:0] candidate;
  logic [3:0] retire_lane;
  logic [4:0] retire_select;
  logic [ENTRIES-1:0] retire_mask;
  logic record_read;
  logic [3:0][4:0] record_address;
  logic [3:0][45:0] record_read_data;
  logic [3:0] retire_valid;

  // reset
  iw_reset_sync u_reset_sync (
    .clock(clk),
    .reset_in_n(rst_n),
    .reset_n(reset_n)
  );

  // the four valids and disp_ready drop with rst_n, ahead of the next edge
  assign disp_ready = dispatch_ready & reset_n;
  assign iss_valid = issue_valid & {4{reset_n}};
  assign iss_wake_valid = wake_valid & {4{reset_n}};
  assign ret_valid = retire_valid & {4{reset_n}};
  assign iss_wake_tag = wake_tag;

  // scan chains are stitched after placement
  assign scan_out = 8'd0;

  // dispatch
  iw_dispatch #(
    .ENTRIES(ENTRIES)
  ) u_dispatch (
    .clk(clk),
    .reset_n(reset_n),
    .disp_valid(disp_valid),
    .disp_config(disp_config),
    .disp_src0_tag(disp_src0_tag),
    .disp_src0_ready(disp_src0_ready),
    .disp_src1_tag(disp_src1_tag),
    .disp_src1_ready(disp_src1_ready),
    .disp_payload(disp_payload),
    .disp_record(disp_record),
    .dispatch_ready(dispatch_ready),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .late_valid(late_valid),
    .late_tag(late_tag),
    .flush_valid(flush_valid),
    .flush_all(flush_all),
    .flush_kill(flush_kill),
    .flush_tail_row(flush_tail_row),
    .flush_tail_onehot(flush_tail_onehot),
    .flush_occupancy(flush_occupancy),
    .flush_fits(flush_fits),
    .head_offset(head[1:0]),
    .retire_select(retire_select),
    .dispatch_write(dispatch_write),
    .dispatch_keep(dispatch_keep),
    .tail_onehot(tail_onehot),
    .src0_ready(src0_ready),
    .src1_ready(src1_ready),
    .port_enable(port_enable),
    .occupancy(occupancy),
    .tail_row(tail_row),
    .depth(depth),
    .memory_write(memory_write),
    .memory_row(memory_row),
    .payload_data(payload_write_data),
    .record_data(record_write_data)
  );

  // flush
  iw_flush #(
    .ENTRIES(ENTRIES)
  ) u_flush (
    .flush_valid(flush_valid),
    .flush_all(flush_all),
    .flush_entry(flush_entry),
    .head(head),
    .occupancy(occupancy),
    .tail_row(tail_row),
    .depth(depth),
    .retire_lane(retire_lane),
    .retire_select(retire_select),
    .flush_kill(flush_kill),
    .squash_mask(squash_mask),
    .bubble_mask(bubble_mask),
    .invalidate_mask(invalidate_mask),
    .retire_allow(retire_allow),
    .flush_tail_row(flush_tail_row),
    .flush_tail_onehot(flush_tail_onehot),
    .flush_occupancy(flush_occupancy),
    .flush_fits(flush_fits)
  );

  // entries
  iw_entry_array #(
    .ENTRIES(ENTRIES)
  ) u_entry_array (
    .clk(clk),
    .reset_n(reset_n),
    .scan_en(scan_en),
    .tail_onehot(tail_onehot),
    .dispatch_write(dispatch_write),
    .dispatch_keep(dispatch_keep),
    .disp_valid(disp_valid),
    .disp_src0_tag(disp_src0_tag),
    .disp_src1_tag(disp_src1_tag),
    .disp_dst_tag(disp_dst_tag),
    .disp_has_dst(disp_has_dst),
    .disp_latency(disp_latency),
    .src0_ready(src0_ready),
    .src1_ready(src1_ready),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .late_valid(late_valid),
    .late_tag(late_tag),
    .port_enable(port_enable),
    .request(request),
    .grant(grant),
    .complete_mask(complete_mask),
    .exception_mask(exception_mask),
    .retire_mask(retire_mask),
    .bubble_mask(bubble_mask),
    .invalidate_mask(invalidate_mask),
    .entry_valid(entry_valid),
    .entry_bubble(entry_bubble),
    .entry_done(entry_done),
    .entry_exception(entry_exception),
    .entry_src0(entry_src0),
    .entry_src1(entry_src1),
    .entry_dst(entry_dst),
    .entry_has_dst(entry_has_dst),
    .entry_latency(entry_latency)
  );

  // select, one tree per bank
  for (genvar p = 0; p < 4; p++) begin : g_select
    iw_select_tree #(
      .ENTRIES(ENTRIES)
    ) u_select_tree (
      .start(candidate[p]),
      .request(request[p]),
      .grant(grant[p])
    );
  end

  // issue
  iw_issue #(
    .ENTRIES(ENTRIES)
  ) u_issue (
    .clk(clk),
    .reset_n(reset_n),
    .grant(grant),
    .entry_src0(entry_src0),
    .entry_src1(entry_src1),
    .entry_dst(entry_dst),
    .entry_has_dst(entry_has_dst),
    .entry_latency(entry_latency),
    .squash_mask(squash_mask),
    .head(head),
    .flush_entry(flush_entry),
    .flush_all(flush_all),
    .flush_kill(flush_kill),
    .payload_read(payload_read),
    .payload_address(payload_address),
    .payload_data(payload_read_data),
    .grant_tag(grant_tag),
    .grant_claim(grant_claim),
    .grant_wake(grant_wake),
    .issue1_valid(issue1_valid),
    .issue1_alive(issue1_alive),
    .issue1_entry(issue1_entry),
    .issue1_dst(issue1_dst),
    .issue1_has_dst(issue1_has_dst),
    .issue1_latency(issue1_latency),
    .issue_valid(issue_valid),
    .issue_entry(iss_entry),
    .issue_src0(iss_src0_tag),
    .issue_src1(iss_src1_tag),
    .issue_dst(iss_dst_tag),
    .issue_has_dst(iss_has_dst),
    .issue_payload(iss_payload)
  );

  // broadcast
  iw_wakeup u_wakeup (
    .clk(clk),
    .reset_n(reset_n),
    .grant_tag(grant_tag),
    .grant_claim(grant_claim),
    .grant_wake(grant_wake),
    .issue1_valid(issue1_valid),
    .issue1_alive(issue1_alive),
    .issue1_entry(issue1_entry),
    .issue1_dst(issue1_dst),
    .issue1_has_dst(issue1_has_dst),
    .issue1_latency(issue1_latency),
    .port_enable(port_enable),
    .head(head),
    .flush_entry(flush_entry),
    .flush_all(flush_all),
    .flush_kill(flush_kill),
    .wake_valid(wake_valid),
    .wake_tag(wake_tag),
    .queued_valid(queued_valid),
    .queued_entry(queued_entry)
  );

  // completion and retire
  iw_commit #(
    .ENTRIES(ENTRIES)
  ) u_commit (
    .clk(clk),
    .reset_n(reset_n),
    .cmpl_valid(cmpl_valid),
    .cmpl_entry(cmpl_entry),
    .cmpl_exception(cmpl_exception),
    .complete_mask(complete_mask),
    .exception_mask(exception_mask),
    .entry_valid(entry_valid),
    .entry_bubble(entry_bubble),
    .entry_done(entry_done),
    .entry_exception(entry_exception),
    .entry_dst(entry_dst),
    .entry_has_dst(entry_has_dst),
    .queued_valid(queued_valid),
    .queued_entry(queued_entry),
    .flush_kill(flush_kill),
    .flush_all(flush_all),
    .retire_allow(retire_allow),
    .head(head),
    .candidate(candidate),
    .retire_lane(retire_lane),
    .retire_select(retire_select),
    .retire_mask(retire_mask),
    .record_read(record_read),
    .record_address(record_address),
    .record_data(record_read_data),
    .retire_valid(retire_valid),
    .retire_record(ret_record),
    .retire_dst(ret_dst_tag),
    .retire_has_dst(ret_has_dst),
    .retire_exception(ret_exception)
  );

  // payload and record macros, one of each per bank
  for (genvar b = 0; b < 4; b++) begin : g_bank
    iw_ram_32x46 u_payload_ram (
      .clk(clk),
      .read_enable(payload_read[b]),
      .read_address(payload_address[b]),
      .read_data(payload_read_data[b]),
      .write_enable(memory_write),
      .write_address(memory_row),
      .write_data(payload_write_data[b])
    );

    iw_ram_32x46 u_record_ram (
      .clk(clk),
      .read_enable(record_read),
      .read_address(record_address[b]),
      .read_data(record_read_data[b]),
      .write_enable(memory_write),
      .write_address(memory_row),
      .write_data(record_write_data[b])
    );
  end

endmodule
