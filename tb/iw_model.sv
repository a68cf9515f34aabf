module iw_model #(
  parameter int ENTRIES,
  parameter int QUEUE_LIMIT = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic [3:0]   disp_valid,
  input  logic         disp_config,
  input  logic [31:0]  disp_src0_tag,
  input  logic [3:0]   disp_src0_ready,
  input  logic [31:0]  disp_src1_tag,
  input  logic [3:0]   disp_src1_ready,
  input  logic [31:0]  disp_dst_tag,
  input  logic [3:0]   disp_has_dst,
  input  logic [7:0]   disp_latency,
  input  logic [183:0] disp_payload,
  input  logic [183:0] disp_record,
  output logic         disp_ready,
  input  logic         flush_valid,
  input  logic         flush_all,
  input  logic [6:0]   flush_entry,
  output logic [3:0]   iss_valid,
  output logic [27:0]  iss_entry,
  output logic [31:0]  iss_src0_tag,
  output logic [31:0]  iss_src1_tag,
  output logic [31:0]  iss_dst_tag,
  output logic [3:0]   iss_has_dst,
  output logic [183:0] iss_payload,
  output logic [3:0]   iss_wake_valid,
  output logic [31:0]  iss_wake_tag,
  input  logic [3:0]   cmpl_valid,
  input  logic [27:0]  cmpl_entry,
  input  logic [3:0]   cmpl_exception,
  input  logic [1:0]   late_valid,
  input  logic [15:0]  late_tag,
  output logic [3:0]   ret_valid,
  output logic [183:0] ret_record,
  output logic [31:0]  ret_dst_tag,
  output logic [3:0]   ret_has_dst,
  output logic [3:0]   ret_exception
);

  // reset synchroniser
  logic sync_first;
  logic sync_second;
  logic active;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sync_first <= 1'b0;
      sync_second <= 1'b0;
    end else begin
      sync_first <= 1'b1;
      sync_second <= sync_first;
    end
  end

  assign active = rst_n && sync_second;
  assign scan_out = 8'h00;

  // window state
  int head;
  int tail;
  int occupancy;
  int depth;
  logic [3:0] enable;
  logic config_pending;
  logic [7:0] config_depth;
  logic [3:0] config_disable;
  logic retire_stopped;
  logic ready_reg;

  // entry fields
  logic bubble [ENTRIES];
  logic issued [ENTRIES];
  logic done [ENTRIES];
  logic exception [ENTRIES];
  logic ready0 [ENTRIES];
  logic ready1 [ENTRIES];
  logic [7:0] src0 [ENTRIES];
  logic [7:0] src1 [ENTRIES];
  logic [7:0] dst [ENTRIES];
  logic has_dst [ENTRIES];
  logic [1:0] latency [ENTRIES];
  logic [45:0] payload [ENTRIES];
  logic [45:0] record [ENTRIES];

  // dispatch-time matches of the presented bundle
  logic [3:0] kept0;
  logic [3:0] kept1;

  // issue pipeline, stage 0 drives the ports
  logic issue_valid [3][4];
  logic [6:0] issue_entry [3][4];
  logic [7:0] issue_src0 [3][4];
  logic [7:0] issue_src1 [3][4];
  logic [7:0] issue_dst [3][4];
  logic issue_has_dst [3][4];
  logic [45:0] issue_payload [3][4];

  // broadcast of the current slot
  logic wake_valid [4];
  logic [7:0] wake_tag [4];

  // claims on coming slots: latency 2 from the last cycle, latency 3 from the last two
  logic claim2_valid [4];
  int claim2_entry [4];
  logic claim3_near_valid [4];
  int claim3_near_entry [4];
  logic claim3_far_valid [4];
  int claim3_far_entry [4];

  // results waiting for a broadcast slot, oldest first
  int queue_count;
  int queue_entry [QUEUE_LIMIT];

  // retire pipeline, stage 0 drives the ports
  logic retire_valid [2][4];
  logic [45:0] retire_record [2][4];
  logic [7:0] retire_dst [2][4];
  logic retire_has_dst [2][4];
  logic retire_exception [2][4];

  // select and retire of the coming cycle, computed from state alone
  logic [3:0] select_valid;
  int select_entry [4];
  int retire_span;

  // coverage seen by the bench
  int count_displaced;
  int count_other_port;
  int count_queue_peak;
  int count_queue_full;
  int count_queue_squashed;
  int count_silent_claims;
  int count_retire_holds;
  int count_retire_hold_flushes;
  int count_kept_matches;
  int count_dispatch_matches;
  int count_model_errors;
  logic [1:0] displaced_seen [ENTRIES];  // bit 1 for latency 3, bit 0 for latency 2
  logic [2:0] squash_seen [ENTRIES];

  function automatic int age_of(int entry);
    return (entry - head + ENTRIES) % ENTRIES;
  endfunction

  function automatic logic queued(int entry);
    logic hit;
    hit = 1'b0;
    for (int q = 0; q < queue_count; q++) begin
      if (queue_entry[q] == entry) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic woken(logic [7:0] tag);
    logic hit;
    hit = 1'b0;
    for (int p = 0; p < 4; p++) begin
      if (wake_valid[p] && wake_tag[p] == tag) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  function automatic logic woken_or_late(logic [7:0] tag);
    logic hit;
    hit = woken(tag);
    for (int j = 0; j < 2; j++) begin
      if (late_valid[j] && late_tag[8*j +: 8] == tag) begin
        hit = 1'b1;
      end
    end
    return hit;
  endfunction

  task automatic compute_select();
    int entry;
    int port;
    logic sources;
    select_valid = 4'b0000;
    for (int p = 0; p < 4; p++) begin
      select_entry[p] = 0;
    end
    for (int a = 0; a < ENTRIES; a++) begin
      if (a < occupancy) begin
        entry = (head + a) % ENTRIES;
        port = entry % 4;
        if (!bubble[entry] && !issued[entry] && enable[port]) begin
          sources = (ready0[entry] || woken(src0[entry])) && (ready1[entry] || woken(src1[entry]));
          if (sources && !select_valid[port]) begin
            select_valid[port] = 1'b1;
            select_entry[port] = entry;
          end
        end
      end
    end

    retire_span = 0;
    if (!retire_stopped) begin
      for (int i = 0; i < 4; i++) begin
        if (retire_span == i && i < occupancy && done[(head + i) % ENTRIES] && !queued((head + i) % ENTRIES)) begin
          retire_span = i + 1;
          if (exception[(head + i) % ENTRIES]) begin
            break;
          end
        end
      end
    end
  endtask

  task automatic reset_state();
    head = 0;
    tail = 0;
    occupancy = 0;
    depth = ENTRIES;
    enable = 4'b1111;
    config_pending = 1'b0;
    config_depth = 8'd0;
    config_disable = 4'b0000;
    retire_stopped = 1'b0;
    ready_reg = 1'b1;
    kept0 = 4'b0000;
    kept1 = 4'b0000;
    for (int e = 0; e < ENTRIES; e++) begin
      bubble[e] = 1'b0;
      issued[e] = 1'b0;
      done[e] = 1'b0;
      exception[e] = 1'b0;
    end
    for (int s = 0; s < 3; s++) begin
      for (int p = 0; p < 4; p++) begin
        issue_valid[s][p] = 1'b0;
      end
    end
    for (int p = 0; p < 4; p++) begin
      wake_valid[p] = 1'b0;
      claim2_valid[p] = 1'b0;
      claim3_near_valid[p] = 1'b0;
      claim3_far_valid[p] = 1'b0;
    end
    queue_count = 0;
    for (int s = 0; s < 2; s++) begin
      for (int i = 0; i < 4; i++) begin
        retire_valid[s][i] = 1'b0;
      end
    end
  endtask

  task automatic step();
    logic flush_hit;
    int flush_age;
    int flush_point;
    logic squash [ENTRIES];
    int retired;
    logic stop;
    logic stop_after;
    int entry;
    logic taken;
    logic packet;
    logic [3:0] match0;
    logic [3:0] match1;
    logic [45:0] word;
    logic next_wake_valid [4];
    logic [7:0] next_wake_tag [4];
    logic grant_valid [4];
    int grant_entry [4];
    logic single [4];
    logic slot_valid [4];
    int slot_entry [4];
    int list_entry [16];
    int list_count;
    int taken_count;
    int waiting;
    int next_head;
    int next_tail;
    int next_occupancy;
    logic apply_config;
    logic [3:0] enable_before;

    // a queued result holds its producer in the window until the broadcast
    for (int q = 0; q < queue_count; q++) begin
      if (age_of(queue_entry[q]) >= occupancy || bubble[queue_entry[q]]) begin
        $display("model: queued result of entry %0d, which holds no micro-op in the window", queue_entry[q]);
        count_model_errors++;
      end
    end

    // a port enabled at the end of this cycle does not free its coming slot
    enable_before = enable;

    // flush decode
    flush_point = int'(flush_entry);
    flush_hit = 1'b0;
    flush_age = 0;
    if (flush_valid) begin
      if (flush_all) begin
        flush_hit = 1'b1;
      end else if (flush_point < ENTRIES && age_of(flush_point) < occupancy) begin
        flush_hit = 1'b1;
        flush_age = age_of(flush_point);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      squash[e] = flush_hit && (flush_all || age_of(e) > flush_age) && age_of(e) < occupancy;
      if (squash[e] && !flush_all) begin
        squash_seen[e][flush_point < head ? 2 : (e > flush_point ? 0 : 1)] = 1'b1;
      end
    end

    // retire from the head, two cycles ahead of the lanes
    for (int i = 0; i < 4; i++) begin
      retire_valid[0][i] = retire_valid[1][i];
      retire_record[0][i] = retire_record[1][i];
      retire_dst[0][i] = retire_dst[1][i];
      retire_has_dst[0][i] = retire_has_dst[1][i];
      retire_exception[0][i] = retire_exception[1][i];
      retire_valid[1][i] = 1'b0;
    end
    retired = 0;
    stop = retire_stopped || (flush_hit && flush_all);
    for (int i = 0; i < 4; i++) begin
      entry = (head + i) % ENTRIES;
      if (!stop) begin
        if (i >= occupancy || !done[entry] || queued(entry)) begin
          stop = 1'b1;
          if (i < occupancy && done[entry]) begin
            count_retire_holds++;
            if (flush_hit) begin
              count_retire_hold_flushes++;
            end
          end
        end else begin
          retire_valid[1][retired] = !bubble[entry];
          retire_record[1][retired] = record[entry];
          retire_dst[1][retired] = dst[entry];
          retire_has_dst[1][retired] = has_dst[entry];
          retire_exception[1][retired] = exception[entry];
          retired = retired + 1;
          if (exception[entry]) begin
            retire_stopped = 1'b1;
            stop = 1'b1;
          end
          if (flush_hit && !flush_all && entry == flush_point) begin
            stop = 1'b1;
          end
        end
      end
    end

    // completions, against the state at the start of the cycle
    for (int k = 0; k < 4; k++) begin
      entry = int'(cmpl_entry[7*k +: 7]);
      if (cmpl_valid[k] && entry < ENTRIES) begin
        if (age_of(entry) < occupancy && !bubble[entry] && issued[entry] && !squash[entry]) begin
          done[entry] = 1'b1;
          if (cmpl_exception[k]) begin
            exception[entry] = 1'b1;
          end
        end
      end
    end

    // wakeup of the window
    for (int a = 0; a < ENTRIES; a++) begin
      if (a < occupancy) begin
        entry = (head + a) % ENTRIES;
        if (woken_or_late(src0[entry])) begin
          ready0[entry] = 1'b1;
        end
        if (woken_or_late(src1[entry])) begin
          ready1[entry] = 1'b1;
        end
      end
    end

    // grants
    for (int p = 0; p < 4; p++) begin
      grant_valid[p] = select_valid[p];
      grant_entry[p] = select_entry[p];
      if (grant_valid[p]) begin
        issued[grant_entry[p]] = 1'b1;
      end
    end

    // dispatch
    taken = ready_reg && (disp_valid != 4'b0000);
    packet = disp_config && disp_valid[0];
    for (int k = 0; k < 4; k++) begin
      match0[k] = woken_or_late(disp_src0_tag[8*k +: 8]);
      match1[k] = woken_or_late(disp_src1_tag[8*k +: 8]);
    end
    next_tail = tail;
    next_occupancy = occupancy;
    apply_config = config_pending && (occupancy == 0);
    if (taken && !flush_hit) begin
      if (packet) begin
        word = disp_payload[45:0];
        enable = enable | ~word[11:8];
        config_depth = word[7:0];
        config_disable = word[11:8];
        config_pending = 1'b1;
      end else begin
        for (int k = 0; k < 4; k++) begin
          entry = tail + k;
          bubble[entry] = !disp_valid[k];
          done[entry] = !disp_valid[k];
          issued[entry] = 1'b0;
          exception[entry] = 1'b0;
          ready0[entry] = disp_src0_ready[k] || kept0[k] || match0[k];
          ready1[entry] = disp_src1_ready[k] || kept1[k] || match1[k];
          if (disp_valid[k] && !disp_src0_ready[k] && kept0[k]) count_kept_matches++;
          if (disp_valid[k] && !disp_src1_ready[k] && kept1[k]) count_kept_matches++;
          if (disp_valid[k] && !disp_src0_ready[k] && !kept0[k] && match0[k]) count_dispatch_matches++;
          if (disp_valid[k] && !disp_src1_ready[k] && !kept1[k] && match1[k]) count_dispatch_matches++;
          src0[entry] = disp_src0_tag[8*k +: 8];
          src1[entry] = disp_src1_tag[8*k +: 8];
          dst[entry] = disp_dst_tag[8*k +: 8];
          has_dst[entry] = disp_has_dst[k];
          latency[entry] = disp_latency[2*k +: 2];
          payload[entry] = disp_payload[46*k +: 46];
          record[entry] = disp_record[46*k +: 46];
        end
        next_tail = (tail + 4) % ENTRIES;
        next_occupancy = occupancy + 4;
      end
    end
    if (taken || disp_valid == 4'b0000 || flush_valid) begin
      kept0 = 4'b0000;
      kept1 = 4'b0000;
    end else begin
      kept0 = kept0 | match0;
      kept1 = kept1 | match1;
    end

    // flush of the window
    next_head = (head + retired) % ENTRIES;
    if (flush_hit && flush_all) begin
      if (head % 4 != 0) begin
        for (int e = head; e < (head | 3) + 1; e++) begin
          bubble[e] = 1'b1;
          done[e] = 1'b1;
          exception[e] = 1'b0;
        end
      end
      next_occupancy = (4 - head % 4) % 4;
      next_tail = (head + next_occupancy) % ENTRIES;
      retire_stopped = 1'b0;
    end else if (flush_hit) begin
      for (int e = flush_point + 1; e < (flush_point | 3) + 1; e++) begin
        bubble[e] = 1'b1;
        done[e] = 1'b1;
        exception[e] = 1'b0;
      end
      next_tail = ((flush_point & ~3) + 4) % ENTRIES;
      next_occupancy = flush_age + (4 - flush_point % 4) - retired;
    end else begin
      next_occupancy = next_occupancy - retired;
    end

    // configuration applies in full once the window is empty
    if (apply_config) begin
      enable = ~config_disable;
      depth = (int'(config_depth) / 4) * 4;
      if (depth < 4) depth = 4;
      if (depth > ENTRIES) depth = ENTRIES;
      config_pending = 1'b0;
    end

    // coming slots, before this cycle's flush
    for (int p = 0; p < 4; p++) begin
      entry = grant_entry[p];
      single[p] = grant_valid[p] && has_dst[entry] && latency[entry] == 2'd1;
      slot_valid[p] = single[p];
      slot_entry[p] = entry;
    end
    list_count = 0;
    waiting = queue_count;
    for (int q = 0; q < queue_count; q++) begin
      list_entry[list_count] = queue_entry[q];
      list_count++;
    end
    for (int p = 0; p < 4; p++) begin
      if (claim3_near_valid[p]) begin
        list_entry[list_count] = claim3_near_entry[p];
        list_count++;
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (claim2_valid[p]) begin
        list_entry[list_count] = claim2_entry[p];
        list_count++;
      end
    end
    taken_count = 0;
    for (int p = 0; p < 4; p++) begin
      if (enable_before[p] && !single[p] && taken_count < list_count) begin
        slot_valid[p] = 1'b1;
        slot_entry[p] = list_entry[taken_count];
        taken_count++;
      end
    end

    // leftovers in order
    if (list_count - taken_count > QUEUE_LIMIT) begin
      $display("model: %0d results left without a slot, more than the %0d that may wait", list_count - taken_count, QUEUE_LIMIT);
      count_model_errors++;
    end
    queue_count = 0;
    for (int n = taken_count; n < list_count; n++) begin
      entry = list_entry[n];
      if (n >= waiting) begin
        count_displaced++;
        displaced_seen[entry][latency[entry] == 2'd3] = 1'b1;
      end
      if (squash[entry]) begin
        count_queue_squashed++;
      end else if (queue_count < QUEUE_LIMIT) begin
        queue_entry[queue_count] = entry;
        queue_count++;
      end
    end
    if (list_count - taken_count > count_queue_peak) begin
      count_queue_peak = list_count - taken_count;
    end
    if (list_count - taken_count >= QUEUE_LIMIT) begin
      count_queue_full++;
    end

    // silent slots
    for (int p = 0; p < 4; p++) begin
      next_wake_valid[p] = slot_valid[p] && !squash[slot_entry[p]];
      next_wake_tag[p] = dst[slot_entry[p]];
      if (slot_valid[p] && squash[slot_entry[p]]) begin
        count_silent_claims++;
      end
      if (next_wake_valid[p] && slot_entry[p] % 4 != p) begin
        count_other_port++;
      end
    end

    // claims on later slots
    for (int p = 0; p < 4; p++) begin
      entry = grant_entry[p];
      claim3_near_valid[p] = claim3_far_valid[p] && !squash[claim3_far_entry[p]];
      claim3_near_entry[p] = claim3_far_entry[p];
      claim3_far_valid[p] = grant_valid[p] && has_dst[entry] && latency[entry] == 2'd3 && !squash[entry];
      claim3_far_entry[p] = entry;
      claim2_valid[p] = grant_valid[p] && has_dst[entry] && latency[entry] == 2'd2 && !squash[entry];
      claim2_entry[p] = entry;
    end

    // issue pipeline with kill of squashed grants
    for (int p = 0; p < 4; p++) begin
      issue_valid[0][p] = issue_valid[1][p] && !squash[issue_entry[1][p]];
      issue_entry[0][p] = issue_entry[1][p];
      issue_src0[0][p] = issue_src0[1][p];
      issue_src1[0][p] = issue_src1[1][p];
      issue_dst[0][p] = issue_dst[1][p];
      issue_has_dst[0][p] = issue_has_dst[1][p];
      issue_payload[0][p] = issue_payload[1][p];
      issue_valid[1][p] = issue_valid[2][p] && !squash[issue_entry[2][p]];
      issue_entry[1][p] = issue_entry[2][p];
      issue_src0[1][p] = issue_src0[2][p];
      issue_src1[1][p] = issue_src1[2][p];
      issue_dst[1][p] = issue_dst[2][p];
      issue_has_dst[1][p] = issue_has_dst[2][p];
      issue_payload[1][p] = issue_payload[2][p];
      entry = grant_entry[p];
      issue_valid[2][p] = grant_valid[p] && !squash[entry];
      issue_entry[2][p] = 7'(entry);
      issue_src0[2][p] = src0[entry];
      issue_src1[2][p] = src1[entry];
      issue_dst[2][p] = dst[entry];
      issue_has_dst[2][p] = has_dst[entry];
      issue_payload[2][p] = payload[entry];
    end

    // broadcasts of the coming slot
    for (int p = 0; p < 4; p++) begin
      wake_valid[p] = next_wake_valid[p];
      wake_tag[p] = next_wake_tag[p];
    end

    head = next_head;
    tail = next_tail;
    occupancy = next_occupancy;
    ready_reg = !config_pending && (occupancy + 4 <= depth);
  endtask

  initial begin
    count_displaced = 0;
    count_other_port = 0;
    count_queue_peak = 0;
    count_queue_full = 0;
    count_queue_squashed = 0;
    count_silent_claims = 0;
    count_retire_holds = 0;
    count_retire_hold_flushes = 0;
    count_kept_matches = 0;
    count_dispatch_matches = 0;
    count_model_errors = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      displaced_seen[e] = 2'b00;
      squash_seen[e] = 3'b000;
    end
  end

  always @(posedge clk) begin
    if (!rst_n || !sync_second) begin
      reset_state();
    end else begin
      step();
    end
    compute_select();
  end

  // outputs
  always_comb begin
    disp_ready = active && ready_reg;
    for (int p = 0; p < 4; p++) begin
      iss_valid[p] = active && issue_valid[0][p];
      iss_entry[7*p +: 7] = issue_entry[0][p];
      iss_src0_tag[8*p +: 8] = issue_src0[0][p];
      iss_src1_tag[8*p +: 8] = issue_src1[0][p];
      iss_dst_tag[8*p +: 8] = issue_dst[0][p];
      iss_has_dst[p] = issue_has_dst[0][p];
      iss_payload[46*p +: 46] = issue_payload[0][p];
      iss_wake_valid[p] = active && wake_valid[p];
      iss_wake_tag[8*p +: 8] = wake_tag[p];
    end
    for (int i = 0; i < 4; i++) begin
      ret_valid[i] = active && retire_valid[0][i];
      ret_record[46*i +: 46] = retire_record[0][i];
      ret_dst_tag[8*i +: 8] = retire_dst[0][i];
      ret_has_dst[i] = retire_has_dst[0][i];
      ret_exception[i] = retire_exception[0][i];
    end
  end

endmodule
