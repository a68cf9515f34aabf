module iw_tb #(
  // the bench cannot read the design's size, so a build at another size sets both
  parameter int ENTRIES = 128
);

  // micro-op states in the sender
  localparam int STATE_FREE = 0;
  localparam int STATE_HELD = 1;
  localparam int STATE_WINDOW = 2;
  localparam int STATE_ISSUED = 3;
  localparam int STATE_DONE = 4;
  localparam int STATE_RETIRED = 5;
  localparam int STATE_SQUASHED = 6;
  localparam int STATE_LOST = 7;

  // one dispatch slot as a test asks for it, before renaming
  typedef struct packed {
    logic       valid;
    logic       has_dst;
    logic [1:0] latency;
    logic [4:0] arch_dst;
    logic       src0_used;
    logic [4:0] src0_reg;
    logic       src1_used;
    logic [4:0] src1_reg;
    logic       src0_next;
    logic       mispredict;
    logic       exception;
    logic       hold;
    logic [7:0] complete_delay;
    logic [7:0] late_delay;
  } slot_spec_t;

  localparam int RING = 4096;
  localparam int REGS = 32;
  localparam int TAGS = 256;
  localparam int QUEUE = 256;
  localparam int GRANTS = 256;
  localparam int TRACE = 16384;
  localparam int LATE_QUEUE = 64;
  localparam int NEVER = 32'h3fffffff;

  // clock and reset
  logic clk;
  logic rst_n;
  real period_ns;

  // block inputs
  logic [3:0]   disp_valid;
  logic         disp_config;
  logic [31:0]  disp_src0_tag;
  logic [3:0]   disp_src0_ready;
  logic [31:0]  disp_src1_tag;
  logic [3:0]   disp_src1_ready;
  logic [31:0]  disp_dst_tag;
  logic [3:0]   disp_has_dst;
  logic [7:0]   disp_latency;
  logic [183:0] disp_payload;
  logic [183:0] disp_record;
  logic         flush_valid;
  logic         flush_all;
  logic [6:0]   flush_entry;
  logic [3:0]   cmpl_valid;
  logic [27:0]  cmpl_entry;
  logic [3:0]   cmpl_exception;
  logic [1:0]   late_valid;
  logic [15:0]  late_tag;
  logic         scan_en;
  logic [7:0]   scan_in;

  // design outputs
  logic [7:0]   dut_scan_out;
  logic         dut_disp_ready;
  logic [3:0]   dut_iss_valid;
  logic [27:0]  dut_iss_entry;
  logic [31:0]  dut_iss_src0_tag;
  logic [31:0]  dut_iss_src1_tag;
  logic [31:0]  dut_iss_dst_tag;
  logic [3:0]   dut_iss_has_dst;
  logic [183:0] dut_iss_payload;
  logic [3:0]   dut_iss_wake_valid;
  logic [31:0]  dut_iss_wake_tag;
  logic [3:0]   dut_ret_valid;
  logic [183:0] dut_ret_record;
  logic [31:0]  dut_ret_dst_tag;
  logic [3:0]   dut_ret_has_dst;
  logic [3:0]   dut_ret_exception;

  // model outputs
  logic [7:0]   mdl_scan_out;
  logic         mdl_disp_ready;
  logic [3:0]   mdl_iss_valid;
  logic [27:0]  mdl_iss_entry;
  logic [31:0]  mdl_iss_src0_tag;
  logic [31:0]  mdl_iss_src1_tag;
  logic [31:0]  mdl_iss_dst_tag;
  logic [3:0]   mdl_iss_has_dst;
  logic [183:0] mdl_iss_payload;
  logic [3:0]   mdl_iss_wake_valid;
  logic [31:0]  mdl_iss_wake_tag;
  logic [3:0]   mdl_ret_valid;
  logic [183:0] mdl_ret_record;
  logic [31:0]  mdl_ret_dst_tag;
  logic [3:0]   mdl_ret_has_dst;
  logic [3:0]   mdl_ret_exception;

  iw dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (dut_scan_out),
    .disp_valid      (disp_valid),
    .disp_config     (disp_config),
    .disp_src0_tag   (disp_src0_tag),
    .disp_src0_ready (disp_src0_ready),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src1_ready (disp_src1_ready),
    .disp_dst_tag    (disp_dst_tag),
    .disp_has_dst    (disp_has_dst),
    .disp_latency    (disp_latency),
    .disp_payload    (disp_payload),
    .disp_record     (disp_record),
    .disp_ready      (dut_disp_ready),
    .flush_valid     (flush_valid),
    .flush_all       (flush_all),
    .flush_entry     (flush_entry),
    .iss_valid       (dut_iss_valid),
    .iss_entry       (dut_iss_entry),
    .iss_src0_tag    (dut_iss_src0_tag),
    .iss_src1_tag    (dut_iss_src1_tag),
    .iss_dst_tag     (dut_iss_dst_tag),
    .iss_has_dst     (dut_iss_has_dst),
    .iss_payload     (dut_iss_payload),
    .iss_wake_valid  (dut_iss_wake_valid),
    .iss_wake_tag    (dut_iss_wake_tag),
    .cmpl_valid      (cmpl_valid),
    .cmpl_entry      (cmpl_entry),
    .cmpl_exception  (cmpl_exception),
    .late_valid      (late_valid),
    .late_tag        (late_tag),
    .ret_valid       (dut_ret_valid),
    .ret_record      (dut_ret_record),
    .ret_dst_tag     (dut_ret_dst_tag),
    .ret_has_dst     (dut_ret_has_dst),
    .ret_exception   (dut_ret_exception)
  );

  iw_model #(
    .ENTRIES         (ENTRIES)
  ) model (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (mdl_scan_out),
    .disp_valid      (disp_valid),
    .disp_config     (disp_config),
    .disp_src0_tag   (disp_src0_tag),
    .disp_src0_ready (disp_src0_ready),
    .disp_src1_tag   (disp_src1_tag),
    .disp_src1_ready (disp_src1_ready),
    .disp_dst_tag    (disp_dst_tag),
    .disp_has_dst    (disp_has_dst),
    .disp_latency    (disp_latency),
    .disp_payload    (disp_payload),
    .disp_record     (disp_record),
    .disp_ready      (mdl_disp_ready),
    .flush_valid     (flush_valid),
    .flush_all       (flush_all),
    .flush_entry     (flush_entry),
    .iss_valid       (mdl_iss_valid),
    .iss_entry       (mdl_iss_entry),
    .iss_src0_tag    (mdl_iss_src0_tag),
    .iss_src1_tag    (mdl_iss_src1_tag),
    .iss_dst_tag     (mdl_iss_dst_tag),
    .iss_has_dst     (mdl_iss_has_dst),
    .iss_payload     (mdl_iss_payload),
    .iss_wake_valid  (mdl_iss_wake_valid),
    .iss_wake_tag    (mdl_iss_wake_tag),
    .cmpl_valid      (cmpl_valid),
    .cmpl_entry      (cmpl_entry),
    .cmpl_exception  (cmpl_exception),
    .late_valid      (late_valid),
    .late_tag        (late_tag),
    .ret_valid       (mdl_ret_valid),
    .ret_record      (mdl_ret_record),
    .ret_dst_tag     (mdl_ret_dst_tag),
    .ret_has_dst     (mdl_ret_has_dst),
    .ret_exception   (mdl_ret_exception)
  );

  // run control
  string test_name;
  string break_rule;
  int seed_value;
  int cycle;
  int cycle_limit;
  int failures;
  int last_progress;
  event tick_done;
  logic [31:0] prng;

  // reset tracking
  int edges_high;
  int edges_low;
  logic reset_seen;
  logic sender_live;
  logic first_live_cycle;
  int first_cycle_takes;

  // micro-op records, indexed by id modulo RING
  int          uop_number [RING];
  int          uop_state [RING];
  int          uop_slot [RING];
  int          uop_entry [RING];
  logic        uop_has_dst [RING];
  logic [1:0]  uop_latency [RING];
  logic [7:0]  uop_dst_tag [RING];
  int          uop_arch_dst [RING];
  logic [7:0]  uop_old_tag [RING];
  int          uop_old_producer [RING];
  logic [7:0]  uop_src_tag [RING][2];
  logic        uop_src_ready [RING][2];
  int          uop_src_producer [RING][2];
  logic [45:0] uop_payload [RING];
  logic [45:0] uop_record [RING];
  logic        uop_mispredict [RING];
  logic        uop_exception [RING];
  logic        uop_hold [RING];
  int          uop_complete_delay [RING];
  int          uop_late_delay [RING];
  int          uop_present_cycle [RING];
  int          uop_take_cycle [RING];
  int          uop_issue_cycle [RING];
  int          uop_issue_port [RING];
  int          uop_wake_cycle [RING];
  int          uop_wake_port [RING];
  logic        uop_wake_owed [RING];
  int          uop_report_cycle [RING];
  logic        uop_recovery [RING];
  int          uop_late_cycle [RING];
  int          uop_complete_due [RING];
  int          uop_complete_cycle [RING];
  logic        uop_complete_exception [RING];
  logic [3:0]  uop_exception_ports [RING];
  int          uop_flush_due [RING];
  logic        uop_flush_done [RING];
  int          uop_squash_cycle [RING];

  int next_id;
  int oldest_id;
  int live_uops;
  int entry_uop [ENTRIES];

  // renaming
  logic [7:0] map_tag [REGS];
  int map_producer [REGS];
  logic [7:0] commit_tag [REGS];
  int commit_producer [REGS];
  logic tag_ready [TAGS];
  int tag_owner [TAGS];
  int owed_wakes;
  int recovery_cycle;
  int last_flush_cycle;
  logic [3:0] port_disabled;
  logic [7:0] free_tags [TAGS];
  int free_head;
  int free_count;
  logic reuse_first;
  int recent_reg [8];
  int recent_count;

  // bundles waiting to be presented
  slot_spec_t queue_slot [QUEUE][4];
  logic queue_config [QUEUE];
  logic [11:0] queue_word [QUEUE];
  logic queue_junk_config [QUEUE];
  int queue_head;
  int queue_count;
  int queued_uops;
  int generated;
  int generate_limit;

  // presented bundle
  logic held_valid;
  logic held_config;
  logic [11:0] held_word;
  int held_id [4];
  int held_first_cycle;
  logic [3:0]   bundle_valid;
  logic         bundle_config;
  logic [31:0]  bundle_src0_tag;
  logic [3:0]   bundle_src0_ready;
  logic [31:0]  bundle_src1_tag;
  logic [3:0]   bundle_src1_ready;
  logic [31:0]  bundle_dst_tag;
  logic [3:0]   bundle_has_dst;
  logic [7:0]   bundle_latency;
  logic [183:0] bundle_payload;
  logic [183:0] bundle_record;

  // traffic shape, rates in per mille
  logic generate_random;
  logic dispatch_paused;
  logic force_present;
  logic suppress_present;
  logic holds_released;
  int resume_cycle;
  int knob_slot_valid;
  int knob_idle;
  int knob_has_dst;
  int knob_latency [4];
  int knob_dependent;
  int knob_recent;
  int knob_unused_source;
  int knob_complete_min;
  int knob_complete_max;
  int knob_late_min;
  int knob_late_max;
  int knob_mispredict;
  int knob_early_flush;
  int knob_exception;
  int knob_flush_all;
  int knob_flush_random;
  int knob_flush_outside;
  int knob_hold_flush;
  int knob_duplicate;
  int knob_spurious;
  int knob_config;
  int knob_junk_config;
  int knob_race;
  int knob_exception_delay_min;
  int knob_exception_delay_max;
  int complete_port;

  // flush requests and hooks from the tests
  logic request_flush;
  logic request_all;
  int request_uop;
  int hook_grant_uop;
  int hook_grant_delay;
  int hook_flush_uop;
  int hook_fire_cycle;
  int hook_grant_cycle;
  logic [3:0] hook_grant_ports;
  int hook_retire_uop;
  int hook_retire_fired;
  int hook_retire_point;
  int hook_stop_uop;
  logic hook_stop_complete;
  int hook_stop_fired;
  int hook_stop_span;
  int hook_commit_uop;
  int hook_commit_delay;
  int hook_commit_cycle;
  int flush_all_cycle;
  logic hook_resume;
  logic awaiting_flush_all;
  int flush_all_due;
  logic request_outside;
  int late_break_id;
  logic flush_rule_broken;

  // late tags owed by the load pipeline
  int late_queue_id [LATE_QUEUE];
  int late_queue_due [LATE_QUEUE];
  int late_queue_count;

  // values of this cycle
  int sent_complete_id [4];
  int sent_complete_count;
  int sent_late_id [2];
  int sent_late_count;

  // micro-op granted on each port, by grant cycle
  int grant_history [GRANTS][4];

  // statistics
  int count_taken_uops;
  int count_taken_bundles;
  int count_issued;
  int count_retired;
  int count_squashed;
  int count_lost;
  int count_flushes;
  int count_flush_all;
  int count_flush_ignored;
  int count_exceptions;
  int count_mispredicts;
  int count_duplicates;
  int count_spurious;
  int count_grant_collisions;
  int count_configs;
  int count_late;
  int count_withheld_late;
  int count_race_wake;
  int count_race_late;
  int count_held_wake;
  int count_held_late;
  int count_long_hold;
  int count_flush_with_take;
  int count_flush_with_complete;
  int count_late_wakes;
  int count_other_port;
  int longest_wait;
  int count_disabled_bubbles;
  int count_withdrawn;
  int count_recovered_commits;
  int count_ignored_takes;
  int count_represented;
  int consumers_by_class [4];
  logic pair_enable;
  int pair_count;
  int pair_gap_max;
  int pair_span_max;
  logic [3:0] exception_entry_seen [ENTRIES];
  logic flush_entry_seen [ENTRIES];
  int bundle_take_cycle [4096];
  int trace_taken [TRACE];
  int trace_issued [TRACE];
  int trace_retired [TRACE];
  logic [3:0] trace_wake [TRACE];
  logic [3:0] trace_single [TRACE];

  // random numbers independent of the simulator's own
  function automatic logic [31:0] random_word();
    prng = prng ^ (prng << 13);
    prng = prng ^ (prng >> 17);
    prng = prng ^ (prng << 5);
    return prng;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic int between(int low, int high);
    return low + below(high - low + 1);
  endfunction

  function automatic int at(int id);
    return id % RING;
  endfunction

  function automatic int age_of(int entry);
    return (entry - model.head + ENTRIES) % ENTRIES;
  endfunction

  function automatic logic in_window(int entry);
    return entry < ENTRIES && age_of(entry) < model.occupancy;
  endfunction

  function automatic logic is_live(int id);
    int state;
    state = uop_state[at(id)];
    return uop_number[at(id)] == id && (state == STATE_WINDOW || state == STATE_ISSUED || state == STATE_DONE);
  endfunction

  function automatic void fail(string text);
    $display("cycle %0d: %s", cycle, text);
    failures++;
  endfunction

  // output comparison
  function automatic void compare_outputs();
    if (dut_disp_ready !== mdl_disp_ready) begin
      fail($sformatf("disp_ready expected %b got %b", mdl_disp_ready, dut_disp_ready));
    end
    for (int p = 0; p < 4; p++) begin
      if (dut_iss_valid[p] !== mdl_iss_valid[p]) begin
        fail($sformatf("iss_valid[%0d] expected %b (entry %0d) got %b (entry %0d)", p, mdl_iss_valid[p],
                       mdl_iss_entry[7*p +: 7], dut_iss_valid[p], dut_iss_entry[7*p +: 7]));
      end else if (mdl_iss_valid[p]) begin
        if (dut_iss_entry[7*p +: 7] !== mdl_iss_entry[7*p +: 7])
          fail($sformatf("iss_entry[%0d] expected %0d got %0d", p, mdl_iss_entry[7*p +: 7], dut_iss_entry[7*p +: 7]));
        if (dut_iss_src0_tag[8*p +: 8] !== mdl_iss_src0_tag[8*p +: 8])
          fail($sformatf("iss_src0_tag[%0d] expected %h got %h", p, mdl_iss_src0_tag[8*p +: 8], dut_iss_src0_tag[8*p +: 8]));
        if (dut_iss_src1_tag[8*p +: 8] !== mdl_iss_src1_tag[8*p +: 8])
          fail($sformatf("iss_src1_tag[%0d] expected %h got %h", p, mdl_iss_src1_tag[8*p +: 8], dut_iss_src1_tag[8*p +: 8]));
        if (dut_iss_dst_tag[8*p +: 8] !== mdl_iss_dst_tag[8*p +: 8])
          fail($sformatf("iss_dst_tag[%0d] expected %h got %h", p, mdl_iss_dst_tag[8*p +: 8], dut_iss_dst_tag[8*p +: 8]));
        if (dut_iss_has_dst[p] !== mdl_iss_has_dst[p])
          fail($sformatf("iss_has_dst[%0d] expected %b got %b", p, mdl_iss_has_dst[p], dut_iss_has_dst[p]));
        if (dut_iss_payload[46*p +: 46] !== mdl_iss_payload[46*p +: 46])
          fail($sformatf("iss_payload[%0d] expected %h got %h", p, mdl_iss_payload[46*p +: 46], dut_iss_payload[46*p +: 46]));
      end
      if (dut_iss_wake_valid[p] !== mdl_iss_wake_valid[p]) begin
        fail($sformatf("iss_wake_valid[%0d] expected %b (tag %h) got %b (tag %h)", p, mdl_iss_wake_valid[p],
                       mdl_iss_wake_tag[8*p +: 8], dut_iss_wake_valid[p], dut_iss_wake_tag[8*p +: 8]));
      end else if (mdl_iss_wake_valid[p] && dut_iss_wake_tag[8*p +: 8] !== mdl_iss_wake_tag[8*p +: 8]) begin
        fail($sformatf("iss_wake_tag[%0d] expected %h got %h", p, mdl_iss_wake_tag[8*p +: 8], dut_iss_wake_tag[8*p +: 8]));
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (dut_ret_valid[i] !== mdl_ret_valid[i]) begin
        fail($sformatf("ret_valid[%0d] expected %b got %b", i, mdl_ret_valid[i], dut_ret_valid[i]));
      end else if (mdl_ret_valid[i]) begin
        if (dut_ret_record[46*i +: 46] !== mdl_ret_record[46*i +: 46])
          fail($sformatf("ret_record[%0d] expected %h got %h", i, mdl_ret_record[46*i +: 46], dut_ret_record[46*i +: 46]));
        if (dut_ret_dst_tag[8*i +: 8] !== mdl_ret_dst_tag[8*i +: 8])
          fail($sformatf("ret_dst_tag[%0d] expected %h got %h", i, mdl_ret_dst_tag[8*i +: 8], dut_ret_dst_tag[8*i +: 8]));
        if (dut_ret_has_dst[i] !== mdl_ret_has_dst[i])
          fail($sformatf("ret_has_dst[%0d] expected %b got %b", i, mdl_ret_has_dst[i], dut_ret_has_dst[i]));
        if (dut_ret_exception[i] !== mdl_ret_exception[i])
          fail($sformatf("ret_exception[%0d] expected %b got %b", i, mdl_ret_exception[i], dut_ret_exception[i]));
      end
    end
  endfunction

  function automatic void check_quiet(string when);
    if (dut_disp_ready !== 1'b0 || dut_iss_valid !== 4'b0000 || dut_iss_wake_valid !== 4'b0000 || dut_ret_valid !== 4'b0000) begin
      fail($sformatf("%s: disp_ready %b iss_valid %b iss_wake_valid %b ret_valid %b, expected all low", when,
                     dut_disp_ready, dut_iss_valid, dut_iss_wake_valid, dut_ret_valid));
    end
  endfunction

  // renaming state after reset
  function automatic void reset_sender();
    for (int r = 0; r < REGS; r++) begin
      map_tag[r] = 8'(r);
      map_producer[r] = -1;
      commit_tag[r] = 8'(r);
      commit_producer[r] = -1;
    end
    for (int t = 0; t < TAGS; t++) begin
      tag_ready[t] = 1'b1;
      tag_owner[t] = -1;
    end
    owed_wakes = 0;
    recovery_cycle = NEVER;
    last_flush_cycle = -1;
    port_disabled = 4'b0000;
    free_head = 0;
    free_count = 0;
    for (int t = REGS; t < TAGS; t++) begin
      free_tags[free_count] = 8'(t);
      free_count++;
    end
    recent_count = 0;
    for (int i = 0; i < 8; i++) begin
      recent_reg[i] = 1;
    end
    held_valid = 1'b0;
    held_config = 1'b0;
    late_queue_count = 0;
    awaiting_flush_all = 1'b0;
    flush_all_due = NEVER;
    request_flush = 1'b0;
    request_outside = 1'b0;
    hook_grant_uop = -1;
    hook_fire_cycle = NEVER;
    hook_retire_uop = -1;
    hook_stop_uop = -1;
    hook_commit_uop = -1;
    flush_all_cycle = NEVER;
    for (int e = 0; e < ENTRIES; e++) begin
      entry_uop[e] = -1;
    end
  endfunction

  function automatic void release_tag(logic [7:0] tag, logic front);
    tag_owner[tag] = -1;
    if (front) begin
      free_head = (free_head + TAGS - 1) % TAGS;
      free_tags[free_head] = tag;
    end else begin
      free_tags[(free_head + free_count) % TAGS] = tag;
    end
    free_count++;
  endfunction

  function automatic logic [7:0] allocate_tag();
    logic [7:0] tag;
    if (free_count == 0) begin
      fail("bench: no free tag");
      return 8'd0;
    end
    tag = free_tags[free_head];
    free_head = (free_head + 1) % TAGS;
    free_count--;
    return tag;
  endfunction

  // a register whose tag is broadcast or late-woken in this very cycle
  function automatic int racing_register();
    int candidates [REGS];
    int count;
    logic hit;
    count = 0;
    for (int r = 0; r < REGS; r++) begin
      hit = 1'b0;
      for (int p = 0; p < 4; p++) begin
        if (dut_iss_wake_valid[p] && dut_iss_wake_tag[8*p +: 8] == map_tag[r]) hit = 1'b1;
      end
      for (int j = 0; j < 2; j++) begin
        if (late_valid[j] && late_tag[8*j +: 8] == map_tag[r]) hit = 1'b1;
      end
      if (hit && !tag_ready[map_tag[r]]) begin
        candidates[count] = r;
        count++;
      end
    end
    if (count == 0) begin
      return -1;
    end
    return candidates[below(count)];
  endfunction

  function automatic int create_uop(slot_spec_t spec, int slot);
    int id;
    int r;
    int reg_number;
    int state;
    id = next_id;
    next_id++;
    r = at(id);
    state = uop_state[r];
    if (next_id > RING && !(state == STATE_RETIRED || state == STATE_SQUASHED || state == STATE_LOST || state == STATE_FREE)) begin
      fail($sformatf("bench: micro-op %0d still outstanding when its record is reused", uop_number[r]));
    end
    if (next_id > RING && uop_wake_owed[r]) begin
      fail($sformatf("bench: result of micro-op %0d still unbroadcast when its record is reused", uop_number[r]));
    end
    uop_number[r] = id;
    uop_state[r] = STATE_HELD;
    uop_slot[r] = slot;
    uop_entry[r] = -1;
    uop_latency[r] = spec.latency;
    uop_mispredict[r] = spec.mispredict;
    uop_exception[r] = spec.exception;
    uop_hold[r] = spec.hold;
    uop_complete_delay[r] = spec.complete_delay == 0 ? 1 : int'(spec.complete_delay);
    uop_late_delay[r] = spec.late_delay == 0 ? 1 : int'(spec.late_delay);
    uop_present_cycle[r] = cycle;
    uop_take_cycle[r] = -1;
    uop_issue_cycle[r] = -1;
    uop_issue_port[r] = -1;
    uop_wake_cycle[r] = -1;
    uop_wake_port[r] = -1;
    uop_wake_owed[r] = 1'b0;
    uop_report_cycle[r] = -1;
    uop_recovery[r] = 1'b0;
    uop_late_cycle[r] = -1;
    uop_complete_due[r] = NEVER;
    uop_complete_cycle[r] = -1;
    uop_complete_exception[r] = 1'b0;
    uop_exception_ports[r] = 4'b0000;
    uop_flush_due[r] = NEVER;
    uop_flush_done[r] = 1'b0;
    uop_squash_cycle[r] = -1;
    uop_payload[r] = {id[21:0], random_word()[23:0]};
    uop_record[r] = {random_word()[23:0], id[21:0]};

    // sources
    for (int s = 0; s < 2; s++) begin
      logic used;
      used = s == 0 ? spec.src0_used : spec.src1_used;
      reg_number = s == 0 ? int'(spec.src0_reg) : int'(spec.src1_reg);
      if (used && knob_race > 0 && chance(knob_race)) begin
        int racing;
        racing = racing_register();
        if (racing >= 0) begin
          reg_number = racing;
        end
      end
      if (used) begin
        uop_src_tag[r][s] = map_tag[reg_number];
        uop_src_ready[r][s] = tag_ready[map_tag[reg_number]];
        uop_src_producer[r][s] = tag_ready[map_tag[reg_number]] ? -1 : map_producer[reg_number];
      end else begin
        uop_src_tag[r][s] = random_word()[7:0];
        uop_src_ready[r][s] = 1'b1;
        uop_src_producer[r][s] = -1;
      end
    end

    // destination
    uop_has_dst[r] = spec.has_dst;
    uop_arch_dst[r] = int'(spec.arch_dst);
    if (spec.has_dst) begin
      uop_old_tag[r] = map_tag[spec.arch_dst];
      uop_old_producer[r] = map_producer[spec.arch_dst];
      uop_dst_tag[r] = allocate_tag();
      tag_ready[uop_dst_tag[r]] = 1'b0;
      tag_owner[uop_dst_tag[r]] = id;
      map_tag[spec.arch_dst] = uop_dst_tag[r];
      map_producer[spec.arch_dst] = id;
    end else begin
      uop_dst_tag[r] = random_word()[7:0];
    end
    live_uops++;
    return id;
  endfunction

  // bundles from the tests and from the generator
  function automatic int push_bundle(slot_spec_t s0, slot_spec_t s1, slot_spec_t s2, slot_spec_t s3);
    int index;
    int first;
    index = (queue_head + queue_count) % QUEUE;
    if (queue_count >= QUEUE) begin
      fail("bench: bundle queue overflow");
      return -1;
    end
    first = next_id + queued_uops;
    queue_slot[index][0] = s0;
    queue_slot[index][1] = s1;
    queue_slot[index][2] = s2;
    queue_slot[index][3] = s3;
    queue_config[index] = 1'b0;
    queue_word[index] = 12'd0;
    queue_junk_config[index] = !s0.valid && chance(knob_junk_config);
    queued_uops += int'(s0.valid) + int'(s1.valid) + int'(s2.valid) + int'(s3.valid);
    queue_count++;
    return first;
  endfunction

  function automatic void push_config(int depth_value, logic [3:0] disable_bits);
    int index;
    index = (queue_head + queue_count) % QUEUE;
    if (queue_count >= QUEUE) begin
      fail("bench: bundle queue overflow");
      return;
    end
    for (int k = 0; k < 4; k++) begin
      queue_slot[index][k] = '0;
    end
    queue_config[index] = 1'b1;
    queue_word[index] = {disable_bits, 8'(depth_value)};
    queue_junk_config[index] = 1'b0;
    queue_count++;
  endfunction

  function automatic void requeue_config();
    if (queue_count >= QUEUE) begin
      fail("bench: bundle queue overflow");
      return;
    end
    queue_head = (queue_head + QUEUE - 1) % QUEUE;
    for (int k = 0; k < 4; k++) begin
      queue_slot[queue_head][k] = '0;
    end
    queue_config[queue_head] = 1'b1;
    queue_word[queue_head] = held_word;
    queue_junk_config[queue_head] = 1'b0;
    queue_count++;
  endfunction

  function automatic slot_spec_t op(int dst_reg, int src0_reg, int src1_reg, int latency_class);
    slot_spec_t spec;
    spec = '0;
    spec.valid = 1'b1;
    spec.has_dst = dst_reg >= 0;
    spec.arch_dst = 5'(dst_reg < 0 ? 0 : dst_reg);
    spec.latency = 2'(latency_class);
    spec.src0_used = src0_reg >= 0;
    spec.src0_reg = 5'(src0_reg < 0 ? 0 : src0_reg);
    spec.src1_used = src1_reg >= 0;
    spec.src1_reg = 5'(src1_reg < 0 ? 0 : src1_reg);
    spec.complete_delay = 8'd1;
    spec.late_delay = 8'd3;
    return spec;
  endfunction

  function automatic slot_spec_t empty_slot();
    slot_spec_t spec;
    spec = '0;
    return spec;
  endfunction

  function automatic slot_spec_t random_slot();
    slot_spec_t spec;
    int pick;
    int total;
    spec = '0;
    spec.valid = 1'b1;
    spec.has_dst = chance(knob_has_dst);
    spec.arch_dst = 5'(between(1, REGS - 1));
    total = knob_latency[0] + knob_latency[1] + knob_latency[2] + knob_latency[3];
    pick = below(total);
    spec.latency = 2'd0;
    for (int l = 3; l >= 0 && pick >= 0; l--) begin
      if (pick < knob_latency[l]) begin
        spec.latency = 2'(l);
      end
      pick -= knob_latency[l];
    end
    if (!spec.has_dst) begin
      spec.latency = random_word()[1:0];
    end
    for (int s = 0; s < 2; s++) begin
      logic used;
      int source;
      used = 1'b1;
      if (chance(knob_dependent) && recent_count > 0) begin
        if (knob_recent < 8) begin
          source = recent_reg[(recent_count - 1 - below(recent_count < knob_recent ? recent_count : knob_recent)) % 8];
        end else begin
          source = recent_reg[below(recent_count < 8 ? recent_count : 8)];
        end
      end else if (chance(knob_unused_source)) begin
        used = 1'b0;
        source = 0;
      end else begin
        source = between(1, REGS - 1);
      end
      if (s == 0) begin
        spec.src0_used = used;
        spec.src0_reg = 5'(source);
      end else begin
        spec.src1_used = used;
        spec.src1_reg = 5'(source);
      end
    end
    spec.mispredict = chance(knob_mispredict);
    spec.exception = chance(knob_exception);
    spec.complete_delay = 8'(between(knob_complete_min, knob_complete_max));
    spec.late_delay = 8'(between(knob_late_min, knob_late_max));
    return spec;
  endfunction

  function automatic void generate_bundle();
    slot_spec_t slots [4];
    logic any;
    if (chance(knob_config)) begin
      logic [3:0] disable_bits;
      disable_bits = chance(500) ? random_word()[3:0] : 4'b0000;
      if (disable_bits != 4'b0000) begin
        push_config(ENTRIES, disable_bits);
        for (int n = between(1, 2); n > 0 && disable_bits != 4'b1111; n--) begin
          any = 1'b0;
          for (int k = 0; k < 4; k++) begin
            slots[k] = !disable_bits[k] && chance(knob_slot_valid) ? random_slot() : empty_slot();
            any = any || slots[k].valid;
          end
          for (int k = 0; k < 4 && !any; k++) begin
            if (!disable_bits[k]) begin
              slots[k] = random_slot();
              any = 1'b1;
            end
          end
          void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
        end
        push_config(between(0, 255), 4'b0000);
      end else begin
        push_config(between(0, 255), 4'b0000);
      end
      generated++;
      return;
    end
    any = 1'b0;
    for (int k = 0; k < 4; k++) begin
      slots[k] = chance(knob_slot_valid) ? random_slot() : empty_slot();
      any = any || slots[k].valid;
    end
    if (!any) begin
      slots[1 + below(3)] = random_slot();
    end
    void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
    generated++;
  endfunction

  // presentation of the next bundle, renamed in the cycle it first appears
  function automatic void present_next();
    int index;
    int id;
    int r;
    index = queue_head;
    queue_head = (queue_head + 1) % QUEUE;
    queue_count--;
    held_valid = 1'b1;
    held_first_cycle = cycle;
    held_config = queue_config[index];
    bundle_src0_tag = random_word();
    bundle_src1_tag = random_word();
    bundle_dst_tag = random_word();
    bundle_src0_ready = random_word()[3:0];
    bundle_src1_ready = random_word()[3:0];
    bundle_has_dst = random_word()[3:0];
    bundle_latency = random_word()[7:0];
    for (int k = 0; k < 4; k++) begin
      bundle_payload[46*k +: 46] = {random_word()[13:0], random_word()};
      bundle_record[46*k +: 46] = {random_word()[13:0], random_word()};
      held_id[k] = -1;
    end
    held_word = queue_word[index];
    if (held_config) begin
      bundle_valid = {random_word()[2:0], 1'b1};
      bundle_config = 1'b1;
      bundle_payload[11:0] = queue_word[index];
      return;
    end
    bundle_valid = 4'b0000;
    bundle_config = queue_junk_config[index];
    for (int k = 0; k < 4; k++) begin
      if (queue_slot[index][k].valid) begin
        queued_uops--;
        id = create_uop(queue_slot[index][k], k);
        r = at(id);
        held_id[k] = id;
        bundle_valid[k] = 1'b1;
        bundle_src0_tag[8*k +: 8] = uop_src_tag[r][0];
        bundle_src1_tag[8*k +: 8] = uop_src_tag[r][1];
        bundle_src0_ready[k] = uop_src_ready[r][0];
        bundle_src1_ready[k] = uop_src_ready[r][1];
        bundle_dst_tag[8*k +: 8] = uop_dst_tag[r];
        bundle_has_dst[k] = uop_has_dst[r];
        bundle_latency[2*k +: 2] = uop_latency[r];
        bundle_payload[46*k +: 46] = uop_payload[r];
        bundle_record[46*k +: 46] = uop_record[r];
      end
    end

    // a source named by a younger slot of the bundle, so that a test can hand a tag freed by a flush to the
    // very first bundle after it
    for (int k = 0; k < 3; k++) begin
      if (held_id[k] >= 0 && held_id[k + 1] >= 0 && queue_slot[index][k].src0_next) begin
        r = at(held_id[k]);
        uop_src_tag[r][0] = uop_dst_tag[at(held_id[k + 1])];
        uop_src_ready[r][0] = 1'b0;
        uop_src_producer[r][0] = held_id[k + 1];
        bundle_src0_tag[8*k +: 8] = uop_src_tag[r][0];
        bundle_src0_ready[k] = 1'b0;
      end
    end

    for (int k = 0; k < 4; k++) begin
      if (queue_slot[index][k].valid && queue_slot[index][k].has_dst) begin
        recent_reg[recent_count % 8] = int'(queue_slot[index][k].arch_dst);
        recent_count++;
      end
    end
  endfunction

  function automatic void advance_oldest();
    while (oldest_id < next_id) begin
      if (uop_number[at(oldest_id)] == oldest_id && (uop_state[at(oldest_id)] == STATE_RETIRED ||
          uop_state[at(oldest_id)] == STATE_SQUASHED || uop_state[at(oldest_id)] == STATE_LOST)) begin
        oldest_id++;
      end else begin
        break;
      end
    end
  endfunction

  // broadcast cycle and port
  function automatic void judge_wake(int r, int grant, int port);
    int due;
    due = grant + int'(uop_latency[r]);
    if (uop_latency[r] == 2'd1 && (uop_wake_cycle[r] != due || uop_wake_port[r] != port)) begin
      fail($sformatf("micro-op %0d (tag %h, latency 1, port %0d, granted %0d) broadcast in cycle %0d on port %0d, expected cycle %0d on its own port",
                     uop_number[r], uop_dst_tag[r], port, grant, uop_wake_cycle[r], uop_wake_port[r], due));
    end
    if (uop_wake_cycle[r] < due) begin
      fail($sformatf("micro-op %0d (tag %h, latency %0d, port %0d, granted %0d) broadcast in cycle %0d, before its slot",
                     uop_number[r], uop_dst_tag[r], uop_latency[r], port, grant, uop_wake_cycle[r]));
    end
    if (uop_wake_cycle[r] > due) begin
      count_late_wakes++;
      if (uop_wake_cycle[r] - due > longest_wait) longest_wait = uop_wake_cycle[r] - due;
    end
    if (uop_wake_port[r] != port) begin
      count_other_port++;
    end
  endfunction

  // issue ports
  function automatic void observe_issue();
    int entry;
    int id;
    int r;
    int grant;
    int producer;
    int pr;
    int other;
    int wake;
    logic ok;
    logic other_ready;
    for (int p = 0; p < 4; p++) begin
      grant_history[(cycle + GRANTS - 3) % GRANTS][p] = -1;
      if (dut_iss_valid[p] === 1'b1) begin
        count_issued++;
        if (cycle < TRACE) trace_issued[cycle]++;
        entry = int'(dut_iss_entry[7*p +: 7]);
        if (entry >= ENTRIES || entry % 4 != p) begin
          fail($sformatf("issue port %0d: entry %0d is not in bank %0d", p, entry, p));
          continue;
        end
        id = entry_uop[entry];
        r = at(id);
        if (id < 0 || uop_number[r] != id || uop_entry[r] != entry || uop_state[r] != STATE_WINDOW) begin
          fail($sformatf("issue port %0d: entry %0d holds no micro-op that waits for issue", p, entry));
          continue;
        end
        if (dut_iss_payload[46*p +: 46] !== uop_payload[r] || dut_iss_dst_tag[8*p +: 8] !== uop_dst_tag[r] ||
            dut_iss_has_dst[p] !== uop_has_dst[r] || dut_iss_src0_tag[8*p +: 8] !== uop_src_tag[r][0] ||
            dut_iss_src1_tag[8*p +: 8] !== uop_src_tag[r][1]) begin
          fail($sformatf("issue port %0d: micro-op %0d does not carry its own fields", p, id));
        end
        grant = cycle - 3;
        if (grant <= uop_take_cycle[r]) begin
          fail($sformatf("issue port %0d: micro-op %0d granted in cycle %0d, taken in %0d", p, id, grant, uop_take_cycle[r]));
        end

        // sources woken in time
        for (int s = 0; s < 2; s++) begin
          if (!uop_src_ready[r][s]) begin
            producer = uop_src_producer[r][s];
            pr = at(producer);
            if (producer < 0 || uop_number[pr] != producer) begin
              fail($sformatf("bench: producer of micro-op %0d source %0d is unknown", id, s));
              continue;
            end
            ok = (uop_wake_cycle[pr] >= 0 && uop_wake_cycle[pr] <= grant) || (uop_late_cycle[pr] >= 0 && uop_late_cycle[pr] < grant);
            if (!ok) begin
              fail($sformatf("issue port %0d: micro-op %0d granted in cycle %0d before its source tag %h was woken",
                             p, id, grant, uop_src_tag[r][s]));
            end
            consumers_by_class[uop_latency[pr]]++;
          end
        end

        // own broadcast, which a displaced result may still owe
        grant_history[grant % GRANTS][p] = id;
        if (grant >= 0 && grant < TRACE && uop_has_dst[r] && uop_latency[r] == 2'd1) begin
          trace_single[grant][p] = 1'b1;
        end
        if (uop_has_dst[r] && uop_latency[r] != 2'd0) begin
          if (uop_wake_cycle[r] < 0 && uop_latency[r] == 2'd1) begin
            fail($sformatf("micro-op %0d (tag %h, latency 1, port %0d, granted %0d) on its issue port without a broadcast",
                           id, uop_dst_tag[r], p, grant));
          end else if (uop_wake_cycle[r] < 0) begin
            uop_wake_owed[r] = 1'b1;
            owed_wakes++;
          end else begin
            judge_wake(r, grant, p);
          end
        end else if (uop_wake_cycle[r] >= 0) begin
          fail($sformatf("micro-op %0d without a fixed-latency result was broadcast", id));
        end

        // a dependent counts only when its single-cycle producer alone held it back, not when an older micro-op
        // took its port in the producer's slot
        for (int s = 0; s < 2; s++) begin
          producer = uop_src_producer[r][s];
          pr = at(producer);
          if (pair_enable && !uop_src_ready[r][s] && producer >= 0 && uop_number[pr] == producer && uop_latency[pr] == 2'd1 &&
              uop_issue_cycle[pr] >= 0 && grant - (uop_issue_cycle[pr] - 2) < GRANTS - 8) begin
            wake = uop_issue_cycle[pr] - 2;
            other = uop_src_producer[r][1 - s];
            other_ready = uop_src_ready[r][1 - s];
            if (!other_ready && other >= 0 && uop_number[at(other)] == other) begin
              other_ready = (uop_wake_cycle[at(other)] >= 0 && uop_wake_cycle[at(other)] <= wake) ||
                            (uop_late_cycle[at(other)] >= 0 && uop_late_cycle[at(other)] < wake);
            end
            if (other_ready && uop_take_cycle[r] < wake && !(grant > wake && grant_history[wake % GRANTS][p] >= 0 &&
                grant_history[wake % GRANTS][p] < id)) begin
              pair_count++;
              if (cycle - uop_issue_cycle[pr] > pair_gap_max) pair_gap_max = cycle - uop_issue_cycle[pr];
              if (uop_wake_cycle[pr] >= 0 && cycle - uop_wake_cycle[pr] + 1 > pair_span_max) begin
                pair_span_max = cycle - uop_wake_cycle[pr] + 1;
              end
            end
          end
        end

        uop_state[r] = STATE_ISSUED;
        uop_issue_cycle[r] = cycle;
        uop_issue_port[r] = p;
        last_progress = cycle;

        // execution
        if (uop_latency[r] == 2'd0 && uop_has_dst[r]) begin
          if (late_queue_count >= LATE_QUEUE) begin
            fail("bench: late tag queue overflow");
          end else begin
            late_queue_id[late_queue_count] = id;
            late_queue_due[late_queue_count] = cycle + uop_late_delay[r];

            // +break_rule=late_after_retire completes the first load at once and sends its late tag after it retired
            if (break_rule == "late_after_retire" && late_break_id < 0) begin
              late_break_id = id;
              uop_complete_due[r] = cycle + 1;
              late_queue_due[late_queue_count] = cycle + 12;
            end
            late_queue_count++;
          end
        end else begin
          uop_complete_due[r] = cycle + uop_complete_delay[r];
        end
        if (uop_mispredict[r] && !uop_hold[r]) begin
          int latest;
          latest = uop_latency[r] == 2'd0 && uop_has_dst[r] ? cycle + uop_late_delay[r] : uop_complete_due[r];
          if (uop_flush_due[r] > latest) begin
            uop_flush_due[r] = cycle + below(latest - cycle + 1);
          end
        end
      end
    end
  endfunction

  // broadcasts
  function automatic void observe_wake();
    logic [7:0] tag;
    int owner;
    int r;
    for (int p = 0; p < 4; p++) begin
      if (dut_iss_wake_valid[p] === 1'b1) begin
        tag = dut_iss_wake_tag[8*p +: 8];
        owner = tag_owner[tag];
        r = at(owner);
        if (owner < 0 || uop_number[r] != owner) begin
          fail($sformatf("iss_wake_tag[%0d] %h belongs to no micro-op in flight", p, tag));
          continue;
        end
        // a displaced result can come after its producer has completed, but never after it retired
        if (!is_live(owner) || (uop_state[r] == STATE_DONE && !uop_wake_owed[r])) begin
          fail($sformatf("iss_wake_tag[%0d] %h: its producer %0d is squashed, retired or owes no broadcast", p, tag, owner));
          continue;
        end
        if (!uop_has_dst[r] || uop_latency[r] == 2'd0) begin
          fail($sformatf("iss_wake_tag[%0d] %h: its producer %0d has no fixed-latency result", p, tag, owner));
        end
        if (uop_wake_cycle[r] >= 0) begin
          fail($sformatf("iss_wake_tag[%0d] %h broadcast a second time", p, tag));
        end
        if (cycle < uop_take_cycle[r] + 1 + int'(uop_latency[r])) begin
          fail($sformatf("iss_wake_tag[%0d] %h broadcast before its producer could be granted", p, tag));
        end
        uop_wake_cycle[r] = cycle;
        uop_wake_port[r] = p;
        if (uop_wake_owed[r]) begin
          uop_wake_owed[r] = 1'b0;
          owed_wakes--;
          judge_wake(r, uop_issue_cycle[r] - 3, uop_issue_port[r]);
        end
      end
    end
  endfunction

  // retire lanes
  function automatic void observe_retire();
    int id;
    int r;
    int previous;
    logic after_exception;
    after_exception = 1'b0;
    for (int i = 0; i < 4; i++) begin
      if (dut_ret_valid[i] === 1'b1) begin
        if (cycle < TRACE) trace_retired[cycle]++;
        if (after_exception || awaiting_flush_all) begin
          fail($sformatf("ret_valid[%0d] after an exception retired and before flush_all", i));
        end
        advance_oldest();
        id = oldest_id;
        r = at(id);
        if (id >= next_id || uop_state[r] != STATE_DONE) begin
          fail($sformatf("ret_valid[%0d]: the oldest micro-op %0d is not completed (state %0d)", i, id, uop_state[r]));
          continue;
        end
        if (cycle < uop_complete_cycle[r] + 3) begin
          fail($sformatf("ret_valid[%0d]: micro-op %0d completed in cycle %0d", i, id, uop_complete_cycle[r]));
        end

        // completions come only after the issue port, so a fixed-latency result is broadcast or waits in the
        // queue before its producer is done, and the producer cannot retire ahead of the broadcast
        if (uop_has_dst[r] && uop_latency[r] != 2'd0 && (uop_wake_cycle[r] < 0 || uop_wake_cycle[r] > cycle - 2)) begin
          fail($sformatf("ret_valid[%0d]: micro-op %0d retired in cycle %0d, its result broadcast in %0d", i, id,
                         cycle - 2, uop_wake_cycle[r]));
        end
        if (dut_ret_record[46*i +: 46] !== uop_record[r] || dut_ret_has_dst[i] !== uop_has_dst[r] ||
            dut_ret_dst_tag[8*i +: 8] !== uop_dst_tag[r] || dut_ret_exception[i] !== uop_complete_exception[r]) begin
          fail($sformatf("ret lane %0d: record %h tag %h exception %b, expected micro-op %0d with %h %h %b", i,
                         dut_ret_record[46*i +: 46], dut_ret_dst_tag[8*i +: 8], dut_ret_exception[i], id,
                         uop_record[r], uop_dst_tag[r], uop_complete_exception[r]));
        end
        if (uop_recovery[r]) begin
          count_recovered_commits++;
        end
        uop_state[r] = STATE_RETIRED;
        uop_report_cycle[r] = cycle;
        live_uops--;
        count_retired++;
        last_progress = cycle;
        if (uop_has_dst[r]) begin
          commit_tag[uop_arch_dst[r]] = uop_dst_tag[r];
          commit_producer[uop_arch_dst[r]] = id;

          previous = uop_old_producer[r];
          if (previous >= 0 && uop_number[at(previous)] == previous && uop_wake_owed[at(previous)]) begin
            fail($sformatf("ret lane %0d: micro-op %0d frees tag %h while its producer %0d still owes the broadcast", i, id,
                           uop_old_tag[r], previous));
          end
          release_tag(uop_old_tag[r], 1'b0);
        end
        if (dut_ret_exception[i] === 1'b1) begin
          exception_entry_seen[uop_entry[r]] |= uop_exception_ports[r];
          after_exception = 1'b1;
          awaiting_flush_all = 1'b1;
          flush_all_due = cycle + between(knob_exception_delay_min, knob_exception_delay_max);
          count_exceptions++;
        end
      end
    end
  endfunction

  // first entry from an age on whose micro-op the sender has not completed, or -1
  function automatic int open_entry(int first_age);
    int entry;
    int id;
    for (int a = first_age; a < model.occupancy; a++) begin
      entry = (model.head + a) % ENTRIES;
      id = entry_uop[entry];
      if (id >= 0 && is_live(id) && uop_entry[at(id)] == entry && uop_state[at(id)] != STATE_DONE) begin
        return entry;
      end
    end
    return -1;
  endfunction

  // flush choice: the oldest point wins, and flush_all over all
  function automatic void plan_flush();
    logic want_all;
    int best_entry;
    int best_age;
    int entry;
    int r;

    flush_valid = 1'b0;
    flush_all = random_word()[0];
    flush_entry = random_word()[6:0];
    suppress_present = 1'b0;
    want_all = 1'b0;
    best_entry = -1;
    best_age = ENTRIES;

    if (awaiting_flush_all && cycle >= flush_all_due) begin
      want_all = 1'b1;
    end

    if (request_flush) begin
      if (request_all) begin
        want_all = 1'b1;
        request_flush = 1'b0;
      end else if (is_live(request_uop) && in_window(uop_entry[at(request_uop)])) begin
        entry = uop_entry[at(request_uop)];
        if (age_of(entry) < best_age) begin
          best_age = age_of(entry);
          best_entry = entry;
        end
        request_flush = 1'b0;
      end
    end

    // grant hook: flush a fixed number of cycles after a grant
    if (hook_grant_uop >= 0 && is_live(hook_grant_uop)) begin
      r = at(hook_grant_uop);
      if (model.select_valid[uop_slot[r]] && model.select_entry[uop_slot[r]] == uop_entry[r]) begin
        hook_grant_cycle = cycle;
        hook_fire_cycle = cycle + hook_grant_delay;
        for (int p = 0; p < 4; p++) begin
          hook_grant_ports[p] = model.select_valid[p];
        end
        hook_grant_uop = -1;
      end
    end
    if (hook_fire_cycle == cycle && is_live(hook_flush_uop)) begin
      entry = uop_entry[at(hook_flush_uop)];
      if (age_of(entry) < best_age) begin
        best_age = age_of(entry);
        best_entry = entry;
      end
      hook_fire_cycle = NEVER;
      if (hook_resume) begin
        resume_cycle = cycle + 1;
      end
    end

    // retire hook: flush at another micro-op in the cycle that the named entry retires
    if (hook_retire_uop >= 0 && is_live(hook_retire_uop) && hook_retire_point >= 0 && is_live(hook_retire_point)) begin
      entry = uop_entry[at(hook_retire_uop)];
      if (in_window(entry) && age_of(entry) < model.retire_span) begin
        entry = uop_entry[at(hook_retire_point)];
        if (age_of(entry) < best_age) begin
          best_age = age_of(entry);
          best_entry = entry;
        end
        hook_retire_uop = -1;
        hook_retire_fired++;
      end
    end

    // stop hook: flush at the named micro-op in the cycle that retire stops at it, so that the entries ahead of it
    // retire beside the flush; it may complete in that cycle, but never before
    if (hook_stop_uop >= 0 && is_live(hook_stop_uop)) begin
      r = at(hook_stop_uop);
      entry = uop_entry[r];
      if (uop_state[r] == STATE_ISSUED && cycle > uop_issue_cycle[r] && in_window(entry) &&
          age_of(entry) == model.retire_span) begin
        if (age_of(entry) < best_age) begin
          best_age = age_of(entry);
          best_entry = entry;
        end
        if (hook_stop_complete) begin
          uop_hold[r] = 1'b0;
          uop_complete_due[r] = cycle;
        end
        hook_stop_span = model.retire_span;
        hook_stop_uop = -1;
        hook_stop_fired++;
      end
    end

    // commit hook: flush_all one or two cycles after the named micro-op's row retires
    if (hook_commit_uop >= 0 && is_live(hook_commit_uop)) begin
      entry = uop_entry[at(hook_commit_uop)];
      if (in_window(entry) && age_of(entry) == 0 && model.retire_span == 4) begin
        hook_commit_cycle = cycle;
        flush_all_cycle = cycle + hook_commit_delay;
        hook_commit_uop = -1;
      end
    end
    if (flush_all_cycle == cycle) begin
      want_all = 1'b1;
      flush_all_cycle = NEVER;
    end

    // mispredicted branches
    for (int id = oldest_id; id < next_id; id++) begin
      r = at(id);
      if (is_live(id) && uop_mispredict[r] && !uop_flush_done[r] && uop_flush_due[r] <= cycle) begin
        entry = uop_entry[r];
        if (age_of(entry) < best_age) begin
          best_age = age_of(entry);
          best_entry = entry;
        end
      end
    end

    // random flushes
    if (chance(knob_flush_all)) begin
      want_all = 1'b1;
    end
    if (model.occupancy > 0 && chance(knob_flush_random)) begin
      entry = open_entry(below(model.occupancy));
      if (entry >= 0 && age_of(entry) < best_age) begin
        best_age = age_of(entry);
        best_entry = entry;
      end
    end

    // flush during a retire hold
    if (knob_hold_flush > 0 && model.occupancy > 1 && model.done[model.head] && model.queued(model.head) &&
        chance(knob_hold_flush)) begin
      for (int a = 1 + below(model.occupancy - 1); a < model.occupancy; a++) begin
        entry = (model.head + a) % ENTRIES;
        if (!model.done[entry] && !model.bubble[entry]) begin
          if (a < best_age) begin
            best_age = a;
            best_entry = entry;
          end
          break;
        end
      end
    end

    // +break_rule=flush_completed names a completed micro-op once, which the sender check must catch
    if (break_rule == "flush_completed" && !flush_rule_broken && !want_all) begin
      for (int a = model.occupancy - 1; a >= 0; a--) begin
        entry = (model.head + a) % ENTRIES;
        if (entry_uop[entry] >= 0 && is_live(entry_uop[entry]) && uop_state[at(entry_uop[entry])] == STATE_DONE) begin
          best_entry = entry;
          flush_rule_broken = 1'b1;
          break;
        end
      end
    end

    if (want_all) begin
      flush_valid = 1'b1;
      flush_all = 1'b1;
    end else if (best_entry >= 0) begin
      flush_valid = 1'b1;
      flush_all = 1'b0;
      flush_entry = 7'(best_entry);
      for (int id = oldest_id; id < next_id; id++) begin
        r = at(id);
        if (is_live(id) && uop_entry[r] == best_entry && uop_mispredict[r]) begin
          uop_flush_done[r] = 1'b1;
          count_mispredicts++;
        end
      end
    end else if (request_outside && model.occupancy < ENTRIES) begin
      // a test's flush outside the window, beside whatever bundle is presented or waiting
      flush_valid = 1'b1;
      flush_all = 1'b0;
      flush_entry = 7'((model.head + model.occupancy + below(ENTRIES - model.occupancy)) % ENTRIES);
      request_outside = 1'b0;
    end else if (!held_valid && !force_present && model.occupancy < ENTRIES && chance(knob_flush_outside)) begin
      // a flush outside the window changes nothing, so no bundle is presented beside it
      flush_valid = 1'b1;
      flush_all = 1'b0;
      if (ENTRIES < 128 && chance(300)) begin
        flush_entry = 7'(between(ENTRIES, 127));
      end else begin
        flush_entry = 7'((model.head + model.occupancy + below(ENTRIES - model.occupancy)) % ENTRIES);
      end
      suppress_present = 1'b1;
    end
  endfunction

  // completions, oldest first
  function automatic void plan_completions();
    int start;
    int port;
    int used;
    int r;
    int entry;
    cmpl_valid = 4'b0000;
    cmpl_entry = {random_word()[27:0]};
    cmpl_exception = random_word()[3:0];
    sent_complete_count = 0;
    start = complete_port >= 0 ? complete_port : below(4);
    used = 0;
    for (int id = oldest_id; id < next_id && used < 4; id++) begin
      r = at(id);
      if (uop_number[r] == id && uop_state[r] == STATE_ISSUED && (!uop_hold[r] || holds_released) &&
          uop_complete_due[r] <= cycle && (!uop_mispredict[r] || uop_flush_done[r])) begin
        port = (start + used) % 4;
        cmpl_valid[port] = 1'b1;
        cmpl_entry[7*port +: 7] = 7'(uop_entry[r]);
        cmpl_exception[port] = uop_exception[r];
        sent_complete_id[sent_complete_count] = id;
        sent_complete_count++;
        used++;
      end
    end

    // one entry on two ports, the exception on either
    if (used > 0 && used < 4 && chance(knob_duplicate)) begin
      int copy;
      copy = (start + below(used)) % 4;
      port = (start + used) % 4;
      cmpl_valid[port] = 1'b1;
      cmpl_entry[7*port +: 7] = cmpl_entry[7*copy +: 7];
      if (cmpl_exception[copy] && chance(500)) begin
        cmpl_exception[copy] = 1'b0;
        cmpl_exception[port] = 1'b1;
      end else begin
        cmpl_exception[port] = 1'b0;
      end
      used++;
      count_duplicates++;
    end

    // completions that the block must ignore
    if (used < 4 && chance(knob_spurious)) begin
      port = (start + used) % 4;
      entry = below(128);
      if (chance(300)) begin
        for (int p = 0; p < 4; p++) begin
          if (model.select_valid[p]) begin
            entry = model.select_entry[p];
          end
        end
      end
      if (entry >= ENTRIES || !in_window(entry) || model.bubble[entry] || !model.issued[entry]) begin
        if (entry < ENTRIES && in_window(entry) && !model.bubble[entry] && !model.issued[entry]) begin
          count_grant_collisions++;
        end
        cmpl_valid[port] = 1'b1;
        cmpl_entry[7*port +: 7] = 7'(entry);
        cmpl_exception[port] = random_word()[0];
        count_spurious++;
      end
    end
  endfunction

  // late tags, two a cycle
  function automatic void plan_late();
    int keep;
    int r;
    int id;
    late_valid = 2'b00;
    late_tag = random_word()[15:0];
    sent_late_count = 0;
    keep = 0;
    for (int i = 0; i < late_queue_count; i++) begin
      id = late_queue_id[i];
      r = at(id);
      if (!is_live(id) && id != late_break_id) begin
        // squashed loads owe nothing, and nothing is sent for them
        count_withheld_late++;
      end else if (sent_late_count < 2 && late_queue_due[i] <= cycle) begin
        late_valid[sent_late_count] = 1'b1;
        late_tag[8*sent_late_count +: 8] = uop_dst_tag[r];
        sent_late_id[sent_late_count] = id;
        sent_late_count++;
      end else begin
        late_queue_id[keep] = id;
        late_queue_due[keep] = late_queue_due[i];
        keep++;
      end
    end
    late_queue_count = keep;
  endfunction

  function automatic void plan_dispatch();
    if (resume_cycle == cycle) begin
      dispatch_paused = 1'b0;
    end
    if (!held_valid && !suppress_present && recovery_cycle == NEVER && (!dispatch_paused || force_present)) begin
      if (queue_count == 0 && ((generate_random && generated < generate_limit && !chance(knob_idle)) || force_present)) begin
        generate_bundle();
      end
      if (queue_count > 0) begin
        present_next();
      end
    end
    force_present = 1'b0;
    if (held_valid) begin
      disp_valid = bundle_valid;
      disp_config = bundle_config;
      disp_src0_tag = bundle_src0_tag;
      disp_src0_ready = bundle_src0_ready;
      disp_src1_tag = bundle_src1_tag;
      disp_src1_ready = bundle_src1_ready;
      disp_dst_tag = bundle_dst_tag;
      disp_has_dst = bundle_has_dst;
      disp_latency = bundle_latency;
      disp_payload = bundle_payload;
      disp_record = bundle_record;
    end else begin
      disp_valid = 4'b0000;
      disp_config = random_word()[0];
      disp_src0_tag = random_word();
      disp_src0_ready = random_word()[3:0];
      disp_src1_tag = random_word();
      disp_src1_ready = random_word()[3:0];
      disp_dst_tag = random_word();
      disp_has_dst = random_word()[3:0];
      disp_latency = random_word()[7:0];
      for (int k = 0; k < 4; k++) begin
        disp_payload[46*k +: 46] = {random_word()[13:0], random_word()};
        disp_record[46*k +: 46] = {random_word()[13:0], random_word()};
      end
    end
  endfunction

  // the sender's own rules on what it drives
  function automatic void check_sender_rules();
    if (held_valid && held_first_cycle <= last_flush_cycle) begin
      fail($sformatf("sender: a bundle first presented in cycle %0d is still presented after the flush in cycle %0d",
                     held_first_cycle, last_flush_cycle));
    end
    if (!(disp_config && disp_valid[0]) && (disp_valid & port_disabled) != 4'b0000) begin
      fail($sformatf("sender: disp_valid %b in an ordinary bundle while ports %b are disabled", disp_valid, port_disabled));
    end
    // a late tag comes no later than its load's completion, so never after the load retired and freed the tag
    for (int j = 0; j < sent_late_count; j++) begin
      int r;
      r = at(sent_late_id[j]);
      if (uop_number[r] != sent_late_id[j]) begin
        fail($sformatf("sender: late tag for micro-op %0d, whose record is gone", sent_late_id[j]));
      end else if (uop_state[r] == STATE_RETIRED) begin
        fail($sformatf("sender: late tag %h of micro-op %0d, which completed in cycle %0d and was reported retired in %0d",
                       uop_dst_tag[r], sent_late_id[j], uop_complete_cycle[r], uop_report_cycle[r]));
      end else if (uop_state[r] == STATE_DONE) begin
        fail($sformatf("sender: late tag %h of micro-op %0d after its completion in cycle %0d", uop_dst_tag[r], sent_late_id[j],
                       uop_complete_cycle[r]));
      end else if (uop_state[r] != STATE_ISSUED) begin
        fail($sformatf("sender: late tag %h of micro-op %0d, which is squashed or not issued", uop_dst_tag[r], sent_late_id[j]));
      end
    end
    for (int j = 0; j < sent_complete_count; j++) begin
      if (!is_live(sent_complete_id[j]) || uop_state[at(sent_complete_id[j])] != STATE_ISSUED) begin
        fail($sformatf("sender: completion for micro-op %0d, which is squashed or not issued", sent_complete_id[j]));
      end
    end

    // a flush point in the window is a micro-op that the sender has not completed before this cycle
    if (flush_valid && !flush_all && in_window(int'(flush_entry))) begin
      int id;
      id = entry_uop[flush_entry];
      if (id < 0 || !is_live(id) || uop_entry[at(id)] != int'(flush_entry)) begin
        fail($sformatf("sender: flush_entry %0d names no micro-op in the window", flush_entry));
      end else if (uop_state[at(id)] == STATE_DONE) begin
        fail($sformatf("sender: flush_entry %0d names micro-op %0d, which completed in cycle %0d", flush_entry, id,
                       uop_complete_cycle[at(id)]));
      end
    end
  endfunction

  function automatic void drop_uop(int r, logic restore);
    // a producer squashed before its issue port showed it was granted no earlier than two cycles before the flush,
    // so a broadcast ahead of that grant plus its latency named a tag that no granted micro-op held
    if (uop_wake_cycle[r] >= 0 && uop_issue_cycle[r] < 0 && uop_wake_cycle[r] < cycle - 2 + int'(uop_latency[r])) begin
      fail($sformatf("micro-op %0d (tag %h, latency %0d) squashed in cycle %0d before its issue port, broadcast in %0d",
                     uop_number[r], uop_dst_tag[r], uop_latency[r], cycle, uop_wake_cycle[r]));
    end
    uop_state[r] = STATE_SQUASHED;
    live_uops--;
    count_squashed++;
    if (uop_wake_owed[r]) begin
      uop_wake_owed[r] = 1'b0;
      owed_wakes--;
    end
    if (uop_has_dst[r]) begin
      if (restore) begin
        map_tag[uop_arch_dst[r]] = uop_old_tag[r];
        map_producer[uop_arch_dst[r]] = uop_old_producer[r];
      end
      release_tag(uop_dst_tag[r], reuse_first);
    end
  endfunction

  // squash of the younger micro-ops and rename recovery
  function automatic void squash(logic everything, int flush_point);
    int point_age;
    int id;
    int r;

    // after flush_all a completed micro-op may already have retired, which only the next two cycles' reports
    // tell, so it waits for them and the register map is then restored from the committed one
    if (everything) begin
      for (id = oldest_id; id < next_id; id++) begin
        r = at(id);
        if (uop_number[r] == id && uop_state[r] == STATE_DONE) begin
          uop_recovery[r] = 1'b1;
        end else if (is_live(id)) begin
          uop_squash_cycle[r] = cycle;
        end
      end
      recovery_cycle = cycle + 2;
    end else begin
      point_age = age_of(flush_point);
      for (int a = 0; a < ENTRIES; a++) begin
        int entry;
        if (a < model.occupancy && a > point_age) begin
          entry = (model.head + a) % ENTRIES;
          id = entry_uop[entry];
          if (id >= 0 && is_live(id) && uop_entry[at(id)] == entry) begin
            uop_squash_cycle[at(id)] = cycle;
          end
        end
      end
    end

    // the waiting bundle is withdrawn, and a packet is presented again as a new bundle
    for (int k = 0; k < 4; k++) begin
      if (held_valid && !held_config && held_id[k] >= 0) begin
        uop_squash_cycle[at(held_id[k])] = cycle;
      end
    end
    if (held_valid) begin
      count_withdrawn++;
      if (held_config) begin
        requeue_config();
      end
      held_valid = 1'b0;
    end

    for (id = next_id - 1; id >= oldest_id; id--) begin
      r = at(id);
      if (uop_number[r] == id && uop_squash_cycle[r] == cycle && uop_state[r] != STATE_SQUASHED) begin
        drop_uop(r, !everything);
      end
    end
    last_progress = cycle;
  endfunction

  // after flush_all, whatever the reports did not commit is squashed
  function automatic void recover();
    for (int id = oldest_id; id < next_id; id++) begin
      int r;
      r = at(id);
      if (uop_number[r] == id && uop_recovery[r]) begin
        uop_recovery[r] = 1'b0;
        if (uop_state[r] == STATE_DONE) begin
          uop_squash_cycle[r] = cycle;
          drop_uop(r, 1'b0);
        end
      end
    end
    for (int a = 0; a < REGS; a++) begin
      map_tag[a] = commit_tag[a];
      map_producer[a] = commit_producer[a];
    end
    recovery_cycle = NEVER;
  endfunction

  // effects at the end of the cycle
  function automatic void close_cycle();
    logic taken;
    logic effective;
    int r;
    int producer;
    int pr;
    int first;
    int wake;
    int late;

    taken = dut_disp_ready === 1'b1 && disp_valid != 4'b0000;
    effective = flush_valid && (flush_all || in_window(int'(flush_entry)));
    if (first_live_cycle) begin
      if (!taken) begin
        fail("no bundle was taken in the first cycle out of reset");
      end else begin
        first_cycle_takes++;
      end
      first_live_cycle = 1'b0;
    end

    // a packet that disables a port binds the sender from the cycle after it is presented
    if (held_valid && held_config) begin
      port_disabled |= held_word[11:8];
    end

    // late tags, before the races are classified
    for (int j = 0; j < sent_late_count; j++) begin
      r = at(sent_late_id[j]);
      uop_late_cycle[r] = cycle;
      uop_complete_due[r] = cycle + uop_complete_delay[r] - 1;
      count_late++;
    end

    if (flush_valid) begin
      last_flush_cycle = cycle;
      if (effective) begin
        count_flushes++;
        if (flush_all) begin
          count_flush_all++;
        end else begin
          flush_entry_seen[flush_entry] = 1'b1;
        end
        if (taken) begin
          count_flush_with_take++;
        end
        if (sent_complete_count > 0) begin
          count_flush_with_complete++;
        end
        squash(flush_all, int'(flush_entry));
      end else begin
        count_flush_ignored++;
        if (taken && held_valid) begin
          count_ignored_takes++;
        end
      end
    end

    // the bundle
    if (taken && held_valid) begin
      if (held_config) begin
        if (!effective) begin
          held_valid = 1'b0;
          count_configs++;
          port_disabled = held_word[11:8];
        end
      end else begin
        first = held_first_cycle;
        for (int k = 0; k < 4; k++) begin
          if (port_disabled[k] && !disp_valid[k]) begin
            count_disabled_bubbles++;
          end
        end
        for (int k = 0; k < 4; k++) begin
          entry_uop[model.tail + k] = held_id[k];
          if (held_id[k] >= 0) begin
            r = at(held_id[k]);
            uop_state[r] = STATE_WINDOW;
            uop_entry[r] = model.tail + k;
            uop_take_cycle[r] = cycle;
            count_taken_uops++;
            if (cycle < TRACE) trace_taken[cycle]++;
            if (uop_mispredict[r] && chance(knob_early_flush)) begin
              uop_flush_due[r] = cycle + between(1, 6);
            end
            for (int s = 0; s < 2; s++) begin
              producer = uop_src_producer[r][s];
              pr = at(producer);
              if (!uop_src_ready[r][s] && producer >= 0 && uop_number[pr] == producer) begin
                wake = uop_wake_cycle[pr];
                late = uop_late_cycle[pr];
                if (wake == cycle) count_race_wake++;
                if (late == cycle) count_race_late++;
                if (wake >= first && wake < cycle) count_held_wake++;
                if (late >= first && late < cycle) count_held_late++;
                if (cycle - first >= 2 && ((wake >= first && wake < cycle) || (late >= first && late < cycle))) begin
                  count_long_hold++;
                end
              end
            end
          end
        end
        if (count_taken_bundles < 4096) begin
          bundle_take_cycle[count_taken_bundles] = cycle;
        end
        count_taken_bundles++;
        held_valid = 1'b0;
        last_progress = cycle;
      end
    end

    // completions that the block applies
    for (int j = 0; j < sent_complete_count; j++) begin
      r = at(sent_complete_id[j]);
      if (uop_state[r] == STATE_ISSUED) begin
        uop_state[r] = STATE_DONE;
        uop_complete_cycle[r] = cycle;
      end
    end
    for (int k = 0; k < 4; k++) begin
      if (cmpl_valid[k] && cmpl_exception[k]) begin
        for (int j = 0; j < sent_complete_count; j++) begin
          r = at(sent_complete_id[j]);
          if (uop_state[r] == STATE_DONE && uop_complete_cycle[r] == cycle && uop_entry[r] == int'(cmpl_entry[7*k +: 7])) begin
            uop_complete_exception[r] = 1'b1;
            uop_exception_ports[r][k] = 1'b1;
          end
        end
      end
    end

    // the sender's ready bits see this cycle's wakeups from the next cycle on
    for (int p = 0; p < 4; p++) begin
      if (dut_iss_wake_valid[p] === 1'b1) begin
        tag_ready[dut_iss_wake_tag[8*p +: 8]] = 1'b1;
      end
    end
    for (int j = 0; j < 2; j++) begin
      if (late_valid[j]) begin
        tag_ready[late_tag[8*j +: 8]] = 1'b1;
      end
    end

    // an ignored flush still clears the kept matches, so a bundle that waits through it is presented again as a new
    // one, with ready bits that cover the wakeups up to this cycle
    if (flush_valid && !effective && held_valid) begin
      held_first_cycle = cycle + 1;
      for (int k = 0; k < 4; k++) begin
        if (!held_config && held_id[k] >= 0) begin
          r = at(held_id[k]);
          for (int s = 0; s < 2; s++) begin
            if (!uop_src_ready[r][s] && tag_ready[uop_src_tag[r][s]]) begin
              uop_src_ready[r][s] = 1'b1;
              if (s == 0) begin
                bundle_src0_ready[k] = 1'b1;
              end else begin
                bundle_src1_ready[k] = 1'b1;
              end
              count_represented++;
            end
          end
        end
      end
    end

    if (effective && flush_all) begin
      awaiting_flush_all = 1'b0;
      flush_all_due = NEVER;
    end
    if (recovery_cycle == cycle) begin
      recover();
    end
  endfunction

  function automatic void lose_everything();
    for (int id = oldest_id; id < next_id; id++) begin
      int r;
      r = at(id);
      if (uop_number[r] == id && (uop_state[r] == STATE_HELD || uop_state[r] == STATE_WINDOW ||
          uop_state[r] == STATE_ISSUED || uop_state[r] == STATE_DONE)) begin
        uop_state[r] = STATE_LOST;
        count_lost++;
      end
    end
    for (int i = 0; i < RING; i++) begin
      uop_wake_owed[i] = 1'b0;
      uop_recovery[i] = 1'b0;
    end
    live_uops = 0;
    reset_sender();
  endfunction

  function automatic void drive_noise();
    disp_valid = random_word()[3:0];
    disp_config = random_word()[0];
    disp_src0_tag = random_word();
    disp_src0_ready = random_word()[3:0];
    disp_src1_tag = random_word();
    disp_src1_ready = random_word()[3:0];
    disp_dst_tag = random_word();
    disp_has_dst = random_word()[3:0];
    disp_latency = random_word()[7:0];
    for (int k = 0; k < 4; k++) begin
      disp_payload[46*k +: 46] = {random_word()[13:0], random_word()};
      disp_record[46*k +: 46] = {random_word()[13:0], random_word()};
    end
    flush_valid = random_word()[0];
    flush_all = random_word()[0];
    flush_entry = random_word()[6:0];
    cmpl_valid = random_word()[3:0];
    cmpl_entry = random_word()[27:0];
    cmpl_exception = random_word()[3:0];
    late_valid = random_word()[1:0];
    late_tag = random_word()[15:0];
    sent_complete_count = 0;
    sent_late_count = 0;
  endfunction

  // one cycle of the bench, a quarter period after the rising edge
  task automatic tick();
    cycle++;
    if (rst_n) begin
      edges_high++;
      edges_low = 0;
    end else begin
      edges_high = 0;
      edges_low++;
      if (edges_low >= 2) begin
        reset_seen = 1'b1;
      end
    end

    if (reset_seen) begin
      compare_outputs();
      if (!rst_n || edges_high < 2) begin
        check_quiet("in reset");
      end
    end

    if (!(rst_n && edges_high >= 2)) begin
      if (sender_live) begin
        lose_everything();
      end
      sender_live = 1'b0;
      drive_noise();
    end else begin
      if (!sender_live) begin
        sender_live = 1'b1;
        first_live_cycle = 1'b1;
        force_present = 1'b1;
        if (dut_disp_ready !== 1'b1) begin
          fail("disp_ready is not high in the first cycle out of reset");
        end
      end
      if (cycle < TRACE) begin
        trace_taken[cycle] = 0;
        trace_issued[cycle] = 0;
        trace_retired[cycle] = 0;
        trace_wake[cycle] = dut_iss_wake_valid;
      end
      observe_wake();
      observe_issue();
      observe_retire();
      plan_flush();
      plan_late();
      plan_completions();
      plan_dispatch();
      check_sender_rules();
      close_cycle();
    end

    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: cycle limit %0d reached", cycle_limit));
    end
    if (sender_live && live_uops > 0 && cycle - last_progress > 2000) begin
      fail("watchdog: no progress for 2000 cycles");
    end
    if (model.count_model_errors > 0) begin
      fail("model reported an illegal situation");
    end
    if (failures > 0) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // test helpers
  task automatic next_cycle();
    @(tick_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick_done);
  endtask

  task automatic wait_room();
    while (queue_count > QUEUE - 8) begin
      @(tick_done);
    end
  endtask

  task automatic wait_idle(int limit);
    int start;
    start = cycle;
    while (!(queue_count == 0 && !held_valid && live_uops == 0 && !awaiting_flush_all && model.occupancy == 0 &&
             late_queue_count == 0 && !request_flush && owed_wakes == 0 && recovery_cycle == NEVER)) begin
      if (cycle - start > limit) begin
        fail($sformatf("bench: window did not drain within %0d cycles (live %0d, queued %0d)", limit, live_uops, queue_count));
        @(tick_done);
      end
      @(tick_done);
    end
  endtask

  task automatic wait_state(int id, int state, int limit);
    int start;
    start = cycle;
    while (!(uop_number[at(id)] == id && uop_state[at(id)] >= state)) begin
      if (cycle - start > limit) begin
        fail($sformatf("bench: micro-op %0d did not reach state %0d within %0d cycles", id, state, limit));
        @(tick_done);
      end
      @(tick_done);
    end
  endtask

  function automatic void release_hold(int id);
    int r;
    r = at(id);
    uop_hold[r] = 1'b0;
    if (uop_state[r] == STATE_ISSUED) begin
      if (uop_complete_due[r] < cycle + 1) begin
        uop_complete_due[r] = cycle + 1;
      end
      if (uop_mispredict[r] && !uop_flush_done[r]) begin
        uop_flush_due[r] = uop_complete_due[r];
      end
    end
  endfunction

  function automatic void quiet_knobs();
    knob_slot_valid = 1000;
    knob_idle = 0;
    knob_has_dst = 800;
    knob_latency[0] = 0;
    knob_latency[1] = 1000;
    knob_latency[2] = 0;
    knob_latency[3] = 0;
    knob_dependent = 0;
    knob_recent = 8;
    knob_unused_source = 1000;
    knob_complete_min = 1;
    knob_complete_max = 1;
    knob_late_min = 2;
    knob_late_max = 4;
    knob_mispredict = 0;
    knob_early_flush = 0;
    knob_exception = 0;
    knob_flush_all = 0;
    knob_flush_random = 0;
    knob_flush_outside = 0;
    knob_hold_flush = 0;
    knob_duplicate = 0;
    knob_spurious = 0;
    knob_config = 0;
    knob_junk_config = 0;
    knob_race = 0;
    knob_exception_delay_min = 3;
    knob_exception_delay_max = 8;
    complete_port = -1;
  endfunction

  function automatic void busy_knobs();
    knob_slot_valid = between(500, 1000);
    knob_idle = between(0, 300);
    knob_has_dst = between(500, 950);
    for (int l = 0; l < 4; l++) begin
      knob_latency[l] = between(0, 100);
    end
    knob_latency[1] += 50;
    knob_dependent = between(100, 700);
    knob_recent = 8;
    knob_unused_source = between(200, 700);
    knob_complete_min = 1;
    knob_complete_max = between(1, 12);
    knob_late_min = 1;
    knob_late_max = between(2, 12);
    knob_mispredict = between(0, 40);
    knob_early_flush = 300;
    knob_exception = between(0, 8);
    knob_flush_all = between(0, 4);
    knob_flush_random = between(0, 10);
    knob_flush_outside = between(0, 20);
    knob_hold_flush = 0;
    knob_duplicate = between(0, 100);
    knob_spurious = between(0, 60);
    knob_config = between(0, 10);
    knob_junk_config = 300;
    knob_race = between(0, 300);
  endfunction

  function automatic void initialise();
    failures = 0;
    cycle = 0;
    last_progress = 0;
    edges_high = 0;
    edges_low = 0;
    reset_seen = 1'b0;
    sender_live = 1'b0;
    first_live_cycle = 1'b0;
    first_cycle_takes = 0;
    next_id = 0;
    oldest_id = 0;
    live_uops = 0;
    for (int i = 0; i < RING; i++) begin
      uop_number[i] = -1;
      uop_state[i] = STATE_FREE;
      uop_squash_cycle[i] = -1;
      uop_wake_owed[i] = 1'b0;
      uop_recovery[i] = 1'b0;
    end
    queue_head = 0;
    queue_count = 0;
    queued_uops = 0;
    generated = 0;
    generate_limit = NEVER;
    generate_random = 1'b0;
    dispatch_paused = 1'b0;
    force_present = 1'b0;
    suppress_present = 1'b0;
    holds_released = 1'b0;
    resume_cycle = NEVER;
    reuse_first = 1'b0;
    hook_grant_delay = 0;
    hook_flush_uop = -1;
    hook_grant_cycle = -1;
    hook_grant_ports = 4'b0000;
    hook_retire_fired = 0;
    hook_retire_point = -1;
    hook_stop_complete = 1'b0;
    hook_stop_fired = 0;
    hook_stop_span = -1;
    hook_commit_delay = 1;
    hook_commit_cycle = -1;
    hook_resume = 1'b0;
    request_all = 1'b0;
    request_uop = -1;
    sent_complete_count = 0;
    sent_late_count = 0;
    count_taken_uops = 0;
    count_taken_bundles = 0;
    count_issued = 0;
    count_retired = 0;
    count_squashed = 0;
    count_lost = 0;
    count_flushes = 0;
    count_flush_all = 0;
    count_flush_ignored = 0;
    count_exceptions = 0;
    count_mispredicts = 0;
    count_duplicates = 0;
    count_spurious = 0;
    count_grant_collisions = 0;
    count_configs = 0;
    count_late = 0;
    count_withheld_late = 0;
    count_race_wake = 0;
    count_race_late = 0;
    count_held_wake = 0;
    count_held_late = 0;
    count_long_hold = 0;
    count_flush_with_take = 0;
    count_flush_with_complete = 0;
    count_late_wakes = 0;
    count_other_port = 0;
    longest_wait = 0;
    count_disabled_bubbles = 0;
    count_withdrawn = 0;
    count_recovered_commits = 0;
    count_ignored_takes = 0;
    count_represented = 0;
    late_break_id = -1;
    flush_rule_broken = 1'b0;
    for (int l = 0; l < 4; l++) begin
      consumers_by_class[l] = 0;
    end
    pair_enable = 1'b0;
    pair_count = 0;
    pair_gap_max = 0;
    pair_span_max = 0;
    for (int c = 0; c < GRANTS; c++) begin
      for (int p = 0; p < 4; p++) begin
        grant_history[c][p] = -1;
      end
    end
    for (int i = 0; i < 4096; i++) begin
      bundle_take_cycle[i] = 0;
    end
    for (int e = 0; e < ENTRIES; e++) begin
      exception_entry_seen[e] = 4'b0000;
      flush_entry_seen[e] = 1'b0;
    end
    for (int i = 0; i < TRACE; i++) begin
      trace_taken[i] = 0;
      trace_issued[i] = 0;
      trace_retired[i] = 0;
      trace_wake[i] = 4'b0000;
      trace_single[i] = 4'b0000;
    end
    quiet_knobs();
    reset_sender();
    drive_noise();
    flush_valid = 1'b0;
    cmpl_valid = 4'b0000;
    late_valid = 2'b00;
    disp_valid = 4'b0000;
    scan_en = 1'b0;
    scan_in = 8'h00;
  endfunction

  // reset, dropped and raised between clock edges
  task automatic drop_reset();
    #(period_ns / 4.0);
    rst_n = 1'b0;
    #(period_ns / 4.0);
    check_quiet("after rst_n fell");
    if (mdl_disp_ready !== 1'b0 || mdl_iss_valid !== 4'b0000 || mdl_iss_wake_valid !== 4'b0000 || mdl_ret_valid !== 4'b0000) begin
      fail("model outputs did not fall with rst_n");
    end
  endtask

  // rst_n rises well away from both clock edges, so a synchroniser flop on the wrong edge would release early
  task automatic raise_reset();
    #(period_ns / 8.0);
    rst_n = 1'b1;
  endtask

  task automatic wait_live();
    while (!sender_live) begin
      @(tick_done);
    end
  endtask

  task automatic drain();
    generate_random = 1'b0;
    dispatch_paused = 1'b0;
    knob_flush_all = 0;
    knob_flush_random = 0;
    knob_flush_outside = 0;
    knob_spurious = 0;
    holds_released = 1'b1;
    wait_idle(4000);
    repeat (6) begin
      @(tick_done);
      if (dut_iss_valid !== 4'b0000 || dut_iss_wake_valid !== 4'b0000 || dut_ret_valid !== 4'b0000) begin
        fail("outputs still active after the window drained");
      end
    end
    holds_released = 1'b0;
  endtask

  // full bundles at a latency mix
  task automatic sustained_phase(string name, int single, int double, int triple, int warm, int length,
                                 output real dispatch_rate, output real issue_rate, output real retire_rate);
    int taken;
    int issued;
    int retired;
    quiet_knobs();
    knob_has_dst = 1000;
    knob_latency[1] = single;
    knob_latency[2] = double;
    knob_latency[3] = triple;
    taken = count_taken_uops;
    generate_limit = NEVER;
    generate_random = 1'b1;
    while (count_taken_uops == taken) begin
      @(tick_done);
    end
    wait_cycles(warm);
    taken = count_taken_uops;
    issued = count_issued;
    retired = count_retired;
    wait_cycles(length);
    dispatch_rate = real'(count_taken_uops - taken) / real'(length);
    issue_rate = real'(count_issued - issued) / real'(length);
    retire_rate = real'(count_retired - retired) / real'(length);
    generate_random = 1'b0;
    wait_idle(2000);
    $display("%s: dispatch %0.3f issue %0.3f retire %0.3f a cycle over %0d cycles", name, dispatch_rate, issue_rate,
             retire_rate, length);
    if (dispatch_rate < 3.95 || issue_rate < 3.95 || retire_rate < 3.95) begin
      fail($sformatf("%s: below the sustained four a cycle (at least 3.95)", name));
    end
  endtask

  // sustained traffic for throughput and power
  task automatic test_workload();
    real dispatch_rate;
    real issue_rate;
    real retire_rate;
    real unused_rate;
    sustained_phase("workload 90/5/5", 900, 50, 50, 300, 5000, dispatch_rate, issue_rate, retire_rate);
    $display("FIGURE dispatch_per_cycle %0.3f", dispatch_rate);
    $display("FIGURE issue_per_cycle %0.3f", issue_rate);
    $display("FIGURE retire_per_cycle %0.3f", retire_rate);
    sustained_phase("workload 85/10/5", 850, 100, 50, 300, 5000, unused_rate, unused_rate, unused_rate);
    sustained_phase("workload latency 1", 1000, 0, 0, 300, 1000, unused_rate, unused_rate, unused_rate);

    // dependents of recent producers
    pair_enable = 1'b1;
    quiet_knobs();
    knob_has_dst = 1000;
    knob_latency[1] = 900;
    knob_latency[2] = 50;
    knob_latency[3] = 50;
    knob_dependent = 150;
    knob_recent = 6;
    generate_limit = generated + 2000;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    generate_random = 1'b0;
    wait_idle(2000);
    pair_enable = 1'b0;
    $display("workload dependents: %0d dependents that waited only for a single-cycle producer, longest gap %0d, longest span from the broadcast %0d, results displaced %0d, broadcast on another port %0d",
             pair_count, pair_gap_max, pair_span_max, model.count_displaced, count_other_port);
    if (pair_count == 0 || pair_gap_max != 1 || pair_span_max != 4) begin
      fail("workload dependents: a dependent that waited only for its single-cycle producer did not issue one cycle after it");
    end
    $display("FIGURE dependent_issue_gap %0d", pair_gap_max);
    $display("FIGURE wakeup_to_payload_cycles %0d", pair_span_max);
  endtask

  // latency-2 result starved of slots
  task automatic test_queue_starve();
    int group;
    int groups;
    int bundles;
    int first_bundle;
    int starved [64];
    int from_cycle;
    int to_cycle;
    int taken;
    int issued;
    int retired;
    int checked;
    int longest;
    slot_spec_t slots [4];
    quiet_knobs();
    group = 33;
    groups = 30;
    bundles = group * groups;
    first_bundle = count_taken_bundles;
    knob_has_dst = 1000;
    for (int n = 0; n < bundles; n++) begin
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(1 + (4 * n + k) % (REGS - 1), -1, -1, k == 0 && n % group == 0 ? 2 : 1);
      end
      wait_room();
      if (n % group == 0) begin
        starved[n / group] = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      end else begin
        void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
      end
    end
    while (queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    wait_idle(4000);

    // whole groups after the window has filled, up to the last two
    from_cycle = bundle_take_cycle[first_bundle + 4 * group];
    to_cycle = bundle_take_cycle[first_bundle + (groups - 2) * group];
    taken = 0;
    issued = 0;
    retired = 0;
    for (int c = from_cycle; c < to_cycle; c++) begin
      taken += trace_taken[c];
      issued += trace_issued[c];
      retired += trace_retired[c];
    end

    // first free slot and retire
    checked = 0;
    longest = 0;
    for (int g = 0; g < groups; g++) begin
      int r;
      int grant;
      int wake;
      int free;
      int retire;
      r = at(starved[g]);
      grant = uop_issue_cycle[r] - 3;
      wake = uop_wake_cycle[r];
      retire = uop_report_cycle[r] - 2;
      free = grant + 2;
      while (free < TRACE - 1 && trace_single[free - 1] == 4'b1111) begin
        free++;
      end
      if (wake - (grant + 2) > longest) longest = wake - (grant + 2);
      if (g < 2) begin
        $display("queue starve group %0d: entry %0d granted in cycle %0d for slot %0d, broadcast in %0d on port %0d, done in %0d, retired in %0d",
                 g, uop_entry[r], grant, grant + 2, wake, uop_wake_port[r], uop_complete_cycle[r], retire);
      end
      if (wake != free) begin
        fail($sformatf("queue starve group %0d: result broadcast in cycle %0d, the first free slot is in %0d", g, wake, free));
      end
      if (uop_complete_cycle[r] < wake && uop_report_cycle[at(starved[g] - 1)] <= wake + 1) begin
        checked++;
        if (retire != wake) begin
          fail($sformatf("queue starve group %0d: result broadcast in cycle %0d, its micro-op retired in %0d", g, wake, retire));
        end
      end
    end
    $display("queue starve: cycles %0d to %0d, longest wait %0d slots, %0d results retired in their broadcast cycle, deepest queue %0d",
             from_cycle, to_cycle, longest, checked, model.count_queue_peak);
    $display("queue_starve: dispatch %0.3f issue %0.3f retire %0.3f a cycle", real'(taken) / real'(to_cycle - from_cycle),
             real'(issued) / real'(to_cycle - from_cycle), real'(retired) / real'(to_cycle - from_cycle));
    if (checked == 0 || longest == 0) begin
      fail("queue starve: no result waited for a slot while its micro-op was done and the oldest");
    end
    if (model.count_queue_peak > 8) begin
      fail($sformatf("queue starve: %0d results waited for a slot at once", model.count_queue_peak));
    end
    queue_starve_rows();
  endtask

  // a row of three-cycle and a row of two-cycle micro-ops, whose eight results all come due in a slot that the
  // single-cycle rows behind them take, so they fill the queue
  task automatic queue_starve_rows();
    int period;
    int repeats;
    int first_bundle;
    int first_uop;
    int uops;
    int id;
    int start_cycle;
    int end_cycle;
    int from_cycle;
    int to_cycle;
    int taken;
    int issued;
    int retired;
    int broadcasts;
    int unbroadcast;
    int deepest;
    int longest;
    int late;
    int r;
    slot_spec_t slots [4];
    quiet_knobs();
    wait_idle(600);
    period = 32;
    repeats = 24;
    uops = 4 * period * repeats;
    first_bundle = count_taken_bundles;
    first_uop = -1;
    start_cycle = cycle;
    deepest = 0;
    for (int n = 0; n < period * repeats; n++) begin
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(1 + (4 * n + k) % (REGS - 1), -1, -1, n % period == 0 ? 3 : (n % period == 1 ? 2 : 1));
      end
      while (queue_count > QUEUE - 8) begin
        @(tick_done);
        if (model.queue_count > deepest) deepest = model.queue_count;
      end
      id = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      if (first_uop < 0) first_uop = id;
    end
    while (queue_count > 0 || held_valid || live_uops > 0 || owed_wakes > 0) begin
      @(tick_done);
      if (model.queue_count > deepest) deepest = model.queue_count;
    end
    wait_idle(600);
    end_cycle = cycle;

    // every result broadcast once, and no other broadcast in the phase
    broadcasts = 0;
    for (int c = start_cycle; c <= end_cycle && c < TRACE; c++) begin
      for (int p = 0; p < 4; p++) begin
        broadcasts += int'(trace_wake[c][p]);
      end
    end
    unbroadcast = 0;
    longest = 0;
    for (id = first_uop; id < first_uop + uops; id++) begin
      r = at(id);
      if (uop_wake_cycle[r] < 0 || uop_state[r] != STATE_RETIRED) begin
        unbroadcast++;
      end else begin
        late = uop_wake_cycle[r] - (uop_issue_cycle[r] - 3 + int'(uop_latency[r]));
        if (late > longest) longest = late;
      end
    end

    // whole repeats after the window has filled, up to the last two
    from_cycle = bundle_take_cycle[first_bundle + 4 * period];
    to_cycle = bundle_take_cycle[first_bundle + (repeats - 2) * period];
    taken = 0;
    issued = 0;
    retired = 0;
    for (int c = from_cycle; c < to_cycle; c++) begin
      taken += trace_taken[c];
      issued += trace_issued[c];
      retired += trace_retired[c];
    end
    $display("queue starve rows: cycles %0d to %0d, %0d results and %0d broadcasts, deepest queue %0d, longest wait %0d slots",
             from_cycle, to_cycle, uops, broadcasts, deepest, longest);
    $display("queue_starve rows: dispatch %0.3f issue %0.3f retire %0.3f a cycle", real'(taken) / real'(to_cycle - from_cycle),
             real'(issued) / real'(to_cycle - from_cycle), real'(retired) / real'(to_cycle - from_cycle));
    if (unbroadcast > 0 || broadcasts != uops) begin
      fail($sformatf("queue starve rows: %0d of %0d results not broadcast or not retired, %0d broadcasts", unbroadcast, uops,
                     broadcasts));
    end
    if (deepest != 8 || longest == 0) begin
      fail($sformatf("queue starve rows: deepest queue %0d and longest wait %0d slots, expected a queue of eight that waits",
                     deepest, longest));
    end
  endtask

  // latency-2 micro-op A in a stream of single-cycle ones, where slot 1 of each bundle reads slot 0 of the bundle
  // before; with independent set, slot 1 of the bundle after A reads nothing
  task automatic dependent_displaced_stream(logic independent);
    string name;
    int lead;
    int length;
    int uops [64];
    int first_take;
    int grant;
    int producer;
    int dependent;
    int single;
    int expect_dependent;
    int producer_grant;
    int dependent_grant;
    int blocked;
    int late_pairs;
    quiet_knobs();
    wait_idle(600);
    name = independent ? "independent" : "dependent";
    lead = 4;

    // the independent stream ends before A, held in the queue, can fill a window of 96 behind it
    length = independent ? 28 : 48;
    for (int n = 0; n < length; n++) begin
      uops[n] = push_bundle(op(1 + n % 8, -1, -1, n == lead ? 2 : 1),
                            op(9 + n % 8, n == 0 || (independent && n == lead + 1) ? -1 : 1 + (n - 1) % 8, -1, 1),
                            op(17 + n % 7, -1, -1, 1), op(24 + n % 7, -1, -1, 1));
    end
    wait_idle(1000);

    // stream as planned
    grant = uop_issue_cycle[at(uops[lead])] - 3;
    first_take = uop_take_cycle[at(uops[0])];
    for (int n = 0; n < length; n++) begin
      if (uop_take_cycle[at(uops[n])] != first_take + n || uop_issue_cycle[at(uops[n])] != first_take + n + 4) begin
        fail($sformatf("displaced stream, %s: bundle %0d taken in cycle %0d and its slot 0 granted in %0d, expected %0d and %0d",
                       name, n, uop_take_cycle[at(uops[n])], uop_issue_cycle[at(uops[n])] - 3, first_take + n, first_take + n + 1));
        break;
      end
    end

    // both broadcasts
    single = uops[lead + 18];
    $display("displaced stream, %s: latency-2 micro-op granted in cycle %0d, broadcast in %0d on port %0d; single-cycle micro-op granted in %0d broadcast in %0d on port %0d, its dependent on port 1 in %0d",
             name, grant, uop_wake_cycle[at(uops[lead])], uop_wake_port[at(uops[lead])], uop_issue_cycle[at(single)] - 3,
             uop_wake_cycle[at(single)], uop_wake_port[at(single)], uop_issue_cycle[at(single + 5)]);
    if (uop_wake_cycle[at(uops[lead])] < grant + 2 || uop_state[at(uops[lead])] != STATE_RETIRED) begin
      fail($sformatf("displaced stream, %s: the latency-2 result was lost", name));
    end

    // without a free slot during the stream, A waits for the first cycle after the last grants
    if (independent && (uop_wake_cycle[at(uops[lead])] != grant + length - lead + 1 || uop_wake_port[at(uops[lead])] != 0)) begin
      fail($sformatf("displaced stream, %s: latency-2 result broadcast in cycle %0d on port %0d, expected the first free slot in %0d on port 0",
                     name, uop_wake_cycle[at(uops[lead])], uop_wake_port[at(uops[lead])], grant + length - lead + 1));
    end
    if (uop_issue_cycle[at(single)] - 3 != grant + 18 || uop_wake_cycle[at(single)] != grant + 19 || uop_wake_port[at(single)] != 0) begin
      fail($sformatf("displaced stream, %s: single-cycle micro-op granted in cycle %0d on port 0 broadcast in %0d on port %0d, expected %0d on port 0",
                     name, uop_issue_cycle[at(single)] - 3, uop_wake_cycle[at(single)], uop_wake_port[at(single)], grant + 19));
    end

    // A's dependent, woken on time, takes port 1 in grant + 2, so every later link of the chain issues two cycles
    // after its producer; without it every link issues one cycle after its producer
    expect_dependent = independent ? grant + 22 : grant + 23;
    if (uop_issue_cycle[at(single + 5)] != expect_dependent || uop_issue_port[at(single + 5)] != 1) begin
      fail($sformatf("displaced stream, %s: dependent of the single-cycle micro-op on port %0d in cycle %0d, expected port 1 in %0d",
                     name, uop_issue_port[at(single + 5)], uop_issue_cycle[at(single + 5)], expect_dependent));
    end

    // port 1 dependents
    late_pairs = 0;
    for (int n = 1; n < length; n++) begin
      producer = uops[n - 1];
      dependent = uops[n] + 1;
      if (n - 1 == lead) continue;
      producer_grant = uop_issue_cycle[at(producer)] - 3;
      dependent_grant = uop_issue_cycle[at(dependent)] - 3;
      blocked = 0;
      for (int c = producer_grant + 1; c < dependent_grant; c++) begin
        if (grant_history[c % GRANTS][1] >= 0 && grant_history[c % GRANTS][1] < dependent) blocked++;
      end
      if (dependent_grant > producer_grant + 1) late_pairs++;
      if (dependent_grant <= producer_grant || blocked != dependent_grant - producer_grant - 1 ||
          (independent && dependent_grant != producer_grant + 1)) begin
        fail($sformatf("displaced stream, %s: dependent %0d granted in cycle %0d, its producer in %0d, port 1 held by older micro-ops in %0d cycles between",
                       name, dependent, dependent_grant, producer_grant, blocked));
      end
    end
    $display("displaced stream, %s: %0d of %0d dependents on port 1 waited for older ones after their producer", name,
             late_pairs, length - 2);
  endtask

  // chains of single-cycle micro-ops
  task automatic test_dependent();
    slot_spec_t slots [4];
    quiet_knobs();
    dependent_displaced_stream(1'b0);
    dependent_displaced_stream(1'b1);
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int n = 0; n < 60; n++) begin
        for (int k = 0; k < 4; k++) begin
          int source;
          case (pattern)
            0: source = n == 0 ? -1 : 1 + 4 * ((n - 1) % 4) + (k + 1) % 4;
            1: source = n == 0 ? -1 : 1 + 4 * ((n - 1) % 4) + k;
            default: source = k > 0 ? 1 + 4 * (n % 4) + k - 1 : (n == 0 ? -1 : 1 + 4 * ((n - 1) % 4) + 3);
          endcase
          slots[k] = op(1 + 4 * (n % 4) + k, source, -1, 1);
        end
        wait_room();
        void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
      end
      wait_idle(2000);
    end

    knob_has_dst = 1000;
    knob_dependent = 700;
    knob_slot_valid = 700;
    knob_idle = 300;
    generate_limit = generated + 150;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    generate_random = 1'b0;
    wait_idle(2000);

    $display("dependents of latency 0/1/2/3: %0d %0d %0d %0d", consumers_by_class[0], consumers_by_class[1],
             consumers_by_class[2], consumers_by_class[3]);
    if (consumers_by_class[1] == 0) begin
      fail("no dependent of a single-cycle producer");
    end
  endtask

  // an exception, a mispredict or a flush point in each retire lane, with completed micro-ops behind it
  task automatic test_exception();
    slot_spec_t slots [12];
    int base;
    int named;
    int start;
    int exceptions_before;
    int mispredicts_before;
    int stops_before;
    quiet_knobs();
    knob_has_dst = 700;
    exceptions_before = count_exceptions;
    mispredicts_before = count_mispredicts;
    stops_before = hook_stop_fired;
    for (int variant = 0; variant < 3; variant++) begin
      for (int offset = 0; offset < 4; offset += 2) begin
        for (int lane = 0; lane < 4; lane++) begin
          wait_idle(600);
          for (int i = 0; i < 12; i++) begin
            slots[i] = op(chance(700) ? between(1, REGS - 1) : -1, -1, -1, 1);
          end
          slots[offset].hold = 1'b1;
          named = offset + lane;
          case (variant)
            0: slots[named].exception = 1'b1;
            1: begin
              slots[named].mispredict = 1'b1;
              slots[named].hold = 1'b1;
            end
            default: slots[named].hold = 1'b1;
          endcase

          // a completed exception behind the flush point must become a plain bubble
          if (variant > 0) begin
            slots[named + 1].exception = 1'b1;
          end
          base = push_bundle(slots[0], slots[1], slots[2], slots[3]);
          void'(push_bundle(slots[4], slots[5], slots[6], slots[7]));
          void'(push_bundle(slots[8], slots[9], slots[10], slots[11]));
          // the flush point completes in the flush cycle at offset 0 and only after it at offset 2
          if (variant == 2) begin
            hook_stop_uop = base + named;
            hook_stop_complete = offset == 0;
          end
          wait_cycles(14);
          release_hold(base + offset);
          if (variant < 2) begin
            release_hold(base + named);
          end else begin
            start = cycle;
            while (hook_stop_uop >= 0 && cycle - start < 20) begin
              next_cycle();
            end
            if (hook_stop_uop >= 0 || hook_stop_span != (lane > 0 ? lane : offset)) begin
              fail($sformatf("flush at micro-op %0d: %0d entries retired beside it, expected %0d", base + named, hook_stop_span,
                             lane > 0 ? lane : offset));
            end
            hook_stop_uop = -1;
            release_hold(base + named);
          end
          for (int n = 0; n < 2; n++) begin
            void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
          end
          wait_idle(600);
          if (variant == 1 && uop_state[at(base + named + 1)] != STATE_SQUASHED) begin
            fail($sformatf("micro-op %0d behind the mispredicted branch was not squashed", base + named + 1));
          end
          if (variant == 2 && uop_state[at(base + named)] != STATE_RETIRED) begin
            fail($sformatf("flush point %0d did not retire", base + named));
          end
        end
      end
    end
    $display("exceptions %0d, mispredict flushes %0d, flushes where retire stops %0d",
             count_exceptions - exceptions_before, count_mispredicts - mispredicts_before, hook_stop_fired - stops_before);
    if (count_exceptions - exceptions_before != 8 || count_mispredicts - mispredicts_before != 8 || hook_stop_fired - stops_before != 8) begin
      fail("not every exception, mispredict or retire-cycle flush happened");
    end

    // an exception at every entry through every completion port, one row further after each flush_all
    knob_exception_delay_min = 1;
    knob_exception_delay_max = 1;
    for (int n = 0; n < 4 * ENTRIES; n++) begin
      int named_slot;
      named_slot = (n / (ENTRIES / 4)) % 4;
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(chance(500) ? between(1, REGS - 1) : -1, -1, -1, 1);
      end
      slots[named_slot].exception = 1'b1;
      slots[named_slot].complete_delay = 8'd3;
      wait_idle(200);
      complete_port = (n / ENTRIES) % 4;
      void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
    end
    wait_idle(200);
    complete_port = -1;
    for (int e = 0; e < ENTRIES; e++) begin
      if (exception_entry_seen[e] != 4'b1111) begin
        fail($sformatf("exceptions from entry %0d retired only through ports %b", e, exception_entry_seen[e]));
      end
    end
  endtask

  // a freed tag reused in the cycle after the flush that squashed its producer
  task automatic test_flush_reuse();
    int base;
    int branch;
    int producers;
    int reuse;
    int flush_cycle;
    int withheld_before;
    slot_spec_t point;
    quiet_knobs();
    reuse_first = 1'b1;
    for (int delay = 0; delay < 3; delay++) begin
      wait_idle(600);
      point = op(-1, -1, -1, 1);
      point.hold = 1'b1;
      base = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), point);
      branch = base + 3;
      wait_state(branch, STATE_WINDOW, 50);

      producers = push_bundle(op(10, -1, -1, 1), op(11, -1, -1, 2), op(12, -1, -1, 3), op(-1, 10, 11, 1));
      hook_grant_uop = producers;
      hook_grant_delay = delay;
      hook_flush_uop = branch;
      hook_resume = 1'b1;
      wait_state(producers, STATE_WINDOW, 50);
      dispatch_paused = 1'b1;
      reuse = push_bundle(op(20, -1, -1, 0), op(-1, 20, -1, 1), op(21, -1, -1, 0), op(-1, 21, -1, 1));
      for (int k = 0; k < 4; k++) begin
        queue_slot[(queue_head + queue_count - 1) % QUEUE][k].late_delay = 8'd10;
      end
      void'(push_bundle(op(22, -1, -1, 0), op(-1, 22, -1, 1), op(-1, 20, 21, 1), op(-1, 22, 20, 1)));
      queue_slot[(queue_head + queue_count - 1) % QUEUE][0].late_delay = 8'd10;
      wait_state(reuse + 5, STATE_WINDOW, 100);
      hook_resume = 1'b0;

      flush_cycle = hook_grant_cycle + delay;
      if (hook_grant_ports[2:0] != 3'b111) begin
        fail("the three producers were not granted in one cycle");
      end
      if (uop_state[at(producers)] != STATE_SQUASHED || uop_state[at(producers + 2)] != STATE_SQUASHED) begin
        fail("the producers were not squashed");
      end
      if (uop_dst_tag[at(reuse)] != uop_dst_tag[at(producers)] || uop_dst_tag[at(reuse + 2)] != uop_dst_tag[at(producers + 1)] ||
          uop_dst_tag[at(reuse + 4)] != uop_dst_tag[at(producers + 2)]) begin
        fail("the squashed producers' tags were not reused");
      end
      if (uop_present_cycle[at(reuse)] != flush_cycle + 1) begin
        fail($sformatf("reuse presented in cycle %0d, flush in %0d", uop_present_cycle[at(reuse)], flush_cycle));
      end
      $display("flush %0d cycles after the grant: tags %h %h %h reused in cycle %0d", delay,
               uop_dst_tag[at(reuse)], uop_dst_tag[at(reuse + 2)], uop_dst_tag[at(reuse + 4)], flush_cycle + 1);
      release_hold(branch);
    end

    // a load squashed while its late tag is still owed
    withheld_before = count_withheld_late;
    wait_idle(600);
    base = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), point);
    branch = base + 3;
    producers = push_bundle(op(10, -1, -1, 0), op(-1, 10, -1, 1), op(11, 10, -1, 0), op(-1, -1, -1, 1));
    queue_slot[(queue_head + queue_count - 1) % QUEUE][0].late_delay = 8'd12;
    queue_slot[(queue_head + queue_count - 1) % QUEUE][2].late_delay = 8'd12;
    wait_state(producers, STATE_ISSUED, 60);
    dispatch_paused = 1'b1;
    reuse = push_bundle(op(20, -1, -1, 0), op(-1, 20, -1, 1), op(-1, 20, -1, 2), op(-1, 20, -1, 3));
    queue_slot[(queue_head + queue_count - 1) % QUEUE][0].late_delay = 8'd8;
    request_uop = branch;
    request_all = 1'b0;
    request_flush = 1'b1;
    next_cycle();
    dispatch_paused = 1'b0;
    wait_state(reuse + 3, STATE_WINDOW, 60);
    if (uop_dst_tag[at(reuse)] != uop_dst_tag[at(producers)]) begin
      fail("the squashed load's tag was not reused");
    end
    release_hold(branch);
    wait_idle(600);
    $display("late tags withheld for squashed loads: %0d", count_withheld_late - withheld_before);
    if (count_withheld_late == withheld_before) begin
      fail("no late tag of a squashed load was owed");
    end
    reuse_first = 1'b0;
  endtask

  // retire held by a queued result
  task automatic latency_retire_held();
    int producer;
    int rewrite;
    int entry;
    int start;
    int grant;
    int wake;
    int free;
    int held_from;
    int held_to;
    int head_moved;
    int first_report;
    quiet_knobs();
    knob_has_dst = 1000;
    wait_idle(600);
    producer = push_bundle(op(1, -1, -1, 3), op(3, -1, -1, 1), op(4, -1, -1, 1), op(5, -1, -1, 1));
    rewrite = push_bundle(op(2, -1, -1, 1), op(1, -1, -1, 1), op(6, -1, -1, 1), op(7, -1, -1, 1)) + 1;
    for (int n = 0; n < ENTRIES / 4 + 4; n++) begin
      void'(push_bundle(op(8 + n % 6, -1, -1, 1), op(14 + n % 6, -1, -1, 1), op(20 + n % 6, -1, -1, 1), op(26 + n % 5, -1, -1, 1)));
    end
    wait_state(producer, STATE_WINDOW, 50);
    entry = uop_entry[at(producer)];
    held_from = -1;
    held_to = -1;
    head_moved = -1;
    first_report = -1;
    start = cycle;
    while (uop_state[at(producer)] != STATE_RETIRED && cycle - start < 300) begin
      next_cycle();
      if (model.head == entry && model.done[entry] && model.queued(entry)) begin
        if (held_from < 0) held_from = cycle;
        held_to = cycle;
      end
      if (held_from >= 0 && head_moved < 0 && model.head != entry) begin
        head_moved = cycle;
      end

      // the producer is the oldest micro-op, so no lane may be valid before its own
      if (held_from >= 0 && first_report < 0 && cycle >= held_from + 2 && dut_ret_valid !== 4'b0000) begin
        first_report = cycle;
      end
    end
    wait_idle(600);

    // first free slot
    grant = uop_issue_cycle[at(producer)] - 3;
    wake = uop_wake_cycle[at(producer)];
    free = grant + 3;
    while (free < TRACE - 1 && trace_single[free - 1] == 4'b1111) begin
      free++;
    end
    $display("retire held: producer entry %0d granted in cycle %0d for slot %0d, done at the oldest and queued from %0d to %0d, broadcast in %0d on port %0d, first free slot in %0d",
             entry, grant, grant + 3, held_from, held_to, wake, uop_wake_port[at(producer)], free);
    $display("retire held: first lane after the hold in %0d, producer reported in %0d (retired in %0d), head past it in %0d, rewrite of its register completed in %0d and reported in %0d",
             first_report, uop_report_cycle[at(producer)], uop_report_cycle[at(producer)] - 2, head_moved,
             uop_complete_cycle[at(rewrite)], uop_report_cycle[at(rewrite)]);
    if (held_from < 0 || held_to - held_from < 4 || wake != free) begin
      fail($sformatf("retire held: result broadcast in cycle %0d, expected the first free slot in %0d after a hold of several cycles",
                     wake, free));
    end else begin
      if (held_to != wake - 1) begin
        fail($sformatf("retire held: result queued until cycle %0d, broadcast in %0d", held_to, wake));
      end
      if (first_report != wake + 2 || uop_report_cycle[at(producer)] != wake + 2 || head_moved != wake + 1) begin
        fail($sformatf("retire held: broadcast in %0d, expected the head to move in %0d and the producer on lane 0 in %0d",
                       wake, wake + 1, wake + 2));
      end
      if (uop_complete_cycle[at(rewrite)] >= wake || uop_report_cycle[at(rewrite)] <= wake) begin
        fail("retire held: the rewrite of the register did not complete before the broadcast and retire after it");
      end
    end
  endtask

  // grants of latency 3, 2 and 1 in consecutive cycles claim one slot on every port, and a flush meets them
  task automatic latency_pileup();
    int older;
    int third;
    int second;
    int single;
    int grant;
    int squashed_before;
    int silent_before;
    int full_before;
    int expect_third;
    int expect_second;
    int expect_single;
    slot_spec_t held;
    quiet_knobs();
    for (int variant = 0; variant < 4; variant++) begin
      wait_idle(600);
      squashed_before = model.count_queue_squashed;
      silent_before = model.count_silent_claims;
      full_before = model.count_queue_full;
      held = op(-1, -1, -1, 1);
      held.hold = 1'b1;
      older = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), held);
      third = push_bundle(op(1, -1, -1, 3), op(2, -1, -1, 3), op(3, -1, -1, 3), op(4, -1, -1, 3));
      second = push_bundle(op(5, -1, -1, 2), op(6, -1, -1, 2), op(7, -1, -1, 2), op(8, -1, -1, 2));
      single = -1;
      if (variant < 3) begin
        single = push_bundle(op(9, -1, -1, 1), op(10, -1, -1, 1), op(11, -1, -1, 1), op(12, -1, -1, 1));
      end

      // the flush squashes the latency-1 row (variant 0), the queued latency-2 results (1), both queued rows (2)
      // or the latency-2 row that the latency-3 row leaves in the queue (3)
      hook_grant_uop = variant < 3 ? single : second;
      hook_grant_delay = variant == 0 ? 0 : 1;
      case (variant)
        0: hook_flush_uop = second + 3;
        2: hook_flush_uop = older + 3;
        default: hook_flush_uop = third + 3;
      endcase
      wait_state(older + 3, STATE_ISSUED, 60);
      wait_cycles(12);
      release_hold(older + 3);
      wait_idle(600);

      grant = hook_grant_cycle;

      // the single-cycle grants squashed in their own grant cycle keep the next slot, which stays silent
      if (variant == 0 && trace_wake[grant + 1] != 4'b0000) begin
        fail($sformatf("slot pileup 0: iss_wake_valid %b in cycle %0d, the slot of the squashed single-cycle grants",
                       trace_wake[grant + 1], grant + 1));
      end
      case (variant)
        0: begin
          expect_third = grant + 2;
          expect_second = grant + 3;
          expect_single = -1;
        end
        1: begin
          expect_third = grant + 2;
          expect_second = -1;
          expect_single = grant + 1;
        end
        2: begin
          expect_third = -1;
          expect_second = -1;
          expect_single = grant + 1;
        end
        default: begin
          expect_third = grant + 2;
          expect_second = -1;
          expect_single = -1;
        end
      endcase
      for (int p = 0; p < 4; p++) begin
        int wake_single;
        wake_single = single < 0 ? -1 : uop_wake_cycle[at(single + p)];
        if (uop_wake_cycle[at(third + p)] != expect_third || uop_wake_cycle[at(second + p)] != expect_second ||
            wake_single != expect_single || (expect_third >= 0 && uop_wake_port[at(third + p)] != p) ||
            (expect_second >= 0 && uop_wake_port[at(second + p)] != p)) begin
          fail($sformatf("slot pileup %0d port %0d: broadcasts of latency 3, 2, 1 in cycles %0d %0d %0d on ports %0d %0d, expected %0d %0d %0d on the own port (grant in %0d)",
                         variant, p, uop_wake_cycle[at(third + p)], uop_wake_cycle[at(second + p)], wake_single,
                         uop_wake_port[at(third + p)], uop_wake_port[at(second + p)], expect_third, expect_second,
                         expect_single, grant));
        end
      end
      $display("slot pileup %0d: hooked grant in cycle %0d, queued results squashed %0d, slots taken by a squashed result %0d, queue full %0d times",
               variant, grant, model.count_queue_squashed - squashed_before, model.count_silent_claims - silent_before,
               model.count_queue_full - full_before);
      if (model.count_queue_squashed - squashed_before != (variant == 0 ? 0 : 4) ||
          model.count_silent_claims - silent_before != (variant == 0 || variant == 2 ? 4 : 0) ||
          (model.count_queue_full - full_before == 0) != (variant == 3)) begin
        fail($sformatf("slot pileup %0d: the flush did not meet the queue as planned", variant));
      end
    end
  endtask

  // flush inside a full queue
  task automatic latency_queue_flush();
    int delay;
    int second;
    int third;
    int rows [4];
    int grant;
    int point;
    int flush_cycle;
    int squashed_before;
    int silent_before;
    int expect_wake [8];
    int expect_port [8];
    int id;
    logic planned;
    slot_spec_t timer;
    quiet_knobs();
    knob_has_dst = 1000;
    for (int variant = 0; variant < 4; variant++) begin
      delay = variant < 3 ? variant : 1;
      wait_idle(600);
      squashed_before = model.count_queue_squashed;
      silent_before = model.count_silent_claims;

      // the load's late tag releases the older latency-2 row one cycle after the latency-3 row is granted
      timer = op(1, -1, -1, 0);
      timer.late_delay = 8'd2;
      void'(push_bundle(timer, op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      second = push_bundle(op(2, 1, -1, 2), op(3, 1, -1, 2), op(4, 1, -1, 2), op(5, 1, -1, 2));
      for (int n = 0; n < 3; n++) begin
        void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      end
      third = push_bundle(op(6, -1, -1, 3), op(7, -1, -1, 3), op(8, -1, -1, 3), op(9, -1, -1, 3));
      for (int n = 0; n < 4; n++) begin
        rows[n] = push_bundle(op(10 + 4 * n, -1, -1, 1), op(11 + 4 * n, -1, -1, 1), op(12 + 4 * n, -1, -1, 1),
                              op(13 + 4 * n, -1, -1, 1));
      end
      point = variant < 3 ? second + 1 : third + 1;
      hook_grant_uop = rows[0];
      hook_grant_delay = delay;
      hook_flush_uop = point;
      hook_grant_cycle = -1;
      wait_idle(600);

      grant = hook_grant_cycle;
      flush_cycle = grant + delay;
      // a latency-3 micro-op squashed within two cycles of its grant never shows on its issue port
      planned = (uop_issue_cycle[at(third)] < 0 || uop_issue_cycle[at(third)] - 3 == grant - 2) &&
                uop_issue_cycle[at(second)] - 3 == grant - 1 && grant >= 0;
      for (int k = 0; k < 8; k++) begin
        expect_wake[k] = -1;
        expect_port[k] = -1;
      end

      // survivors in queue order
      if (variant < 3) begin
        expect_wake[4] = flush_cycle + 2;
        expect_port[4] = 0;
        expect_wake[5] = flush_cycle + 2;
        expect_port[5] = 1;
      end else begin
        expect_wake[0] = flush_cycle + 2;
        expect_port[0] = 0;
        expect_wake[1] = flush_cycle + 2;
        expect_port[1] = 1;
        for (int k = 4; k < 8; k++) begin
          expect_wake[k] = flush_cycle + 2 + (k >= 6);
          expect_port[k] = (k - 2) % 4;
        end
      end
      $display("queue flush %0d: latency-2 row granted in cycle %0d, single-cycle rows from %0d, flush of entry %0d in %0d; squashed in the queue %0d, silent slots %0d",
               variant, uop_issue_cycle[at(second)] - 3, grant, uop_entry[at(point)], flush_cycle,
               model.count_queue_squashed - squashed_before, model.count_silent_claims - silent_before);
      if (!planned) begin
        fail($sformatf("queue flush %0d: the rows were not granted in consecutive cycles as planned", variant));
      end
      for (int k = 0; k < 8; k++) begin
        id = k < 4 ? third + k : second + k - 4;
        if (uop_wake_cycle[at(id)] != expect_wake[k] || (expect_port[k] >= 0 && uop_wake_port[at(id)] != expect_port[k])) begin
          fail($sformatf("queue flush %0d: latency-%0d result of port %0d broadcast in cycle %0d on port %0d, expected %0d on port %0d",
                         variant, k < 4 ? 3 : 2, k % 4, uop_wake_cycle[at(id)], uop_wake_port[at(id)], expect_wake[k], expect_port[k]));
        end
      end
      if (model.count_queue_squashed - squashed_before != (variant < 3 ? 6 : 2) || model.count_silent_claims - silent_before != 4) begin
        fail($sformatf("queue flush %0d: the flush did not meet the queue as planned", variant));
      end
    end
  endtask

  // latency classes on every port, displaced results from every entry, and dependents of each class
  task automatic test_latency();
    int displaced_before;
    int full_before;
    int third_entries;
    int second_entries;
    int holds_before;
    int hold_flushes_before;
    int order [4];
    slot_spec_t slots [4];
    latency_retire_held();
    latency_pileup();
    latency_queue_flush();
    quiet_knobs();
    displaced_before = model.count_displaced;
    full_before = model.count_queue_full;
    order[0] = 3;
    order[1] = 2;
    order[2] = 1;
    order[3] = 0;

    // five rows a round from an idle window, so that each class moves one row further each round
    for (int round = 0; round < ENTRIES / 4; round++) begin
      wait_idle(200);
      for (int j = 0; j < 4; j++) begin
        for (int p = 0; p < 4; p++) begin
          slots[p] = op(1 + 4 * j + p, -1, -1, order[j]);
        end
        void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
      end
      for (int p = 0; p < 4; p++) begin
        slots[p] = op(-1, 1 + 4 * p + (p + 1) % 4, 1 + 4 * ((p + 2) % 4) + p, 1 + (round + p) % 3);
      end
      void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
    end
    wait_idle(2000);
    third_entries = 0;
    second_entries = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      third_entries += int'(model.displaced_seen[e][1]);
      second_entries += int'(model.displaced_seen[e][0]);
    end
    $display("displaced results %0d, queue full %0d times; entries displaced with latency 3: %0d, latency 2: %0d, of %0d",
             model.count_displaced - displaced_before, model.count_queue_full - full_before, third_entries, second_entries, ENTRIES);
    if (third_entries != ENTRIES || second_entries != ENTRIES || model.count_queue_full == full_before) begin
      fail("some entries never had a displaced result, or the queue never held eight");
    end

    knob_slot_valid = 900;
    knob_idle = 100;
    knob_has_dst = 900;
    for (int l = 0; l < 4; l++) begin
      knob_latency[l] = 250;
    end
    knob_dependent = 500;
    knob_unused_source = 500;
    knob_complete_max = 4;
    knob_late_min = 1;
    knob_late_max = 6;
    generate_limit = generated + 400;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    generate_random = 1'b0;
    wait_idle(2000);
    $display("dependents of latency 0/1/2/3: %0d %0d %0d %0d, results broadcast late %0d",
             consumers_by_class[0], consumers_by_class[1], consumers_by_class[2], consumers_by_class[3], count_late_wakes);
    for (int l = 0; l < 4; l++) begin
      if (consumers_by_class[l] == 0) begin
        fail($sformatf("no dependent of a latency %0d producer", l));
      end
    end

    // independent micro-ops that complete at once, mostly single-cycle, so that displaced results often hold the
    // head, with flushes that meet such a hold
    holds_before = model.count_retire_holds;
    hold_flushes_before = model.count_retire_hold_flushes;
    quiet_knobs();
    knob_has_dst = 1000;
    knob_latency[1] = 650;
    knob_latency[2] = 100;
    knob_latency[3] = 250;
    knob_complete_max = 2;
    knob_mispredict = 20;
    knob_flush_random = 30;
    knob_flush_all = 5;
    knob_hold_flush = 500;
    generate_limit = generated + 600;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    generate_random = 1'b0;
    wait_idle(2000);
    $display("random retire holds behind a queued result: %0d cycles, %0d of them with a flush",
             model.count_retire_holds - holds_before, model.count_retire_hold_flushes - hold_flushes_before);
    if (model.count_retire_holds == holds_before || model.count_retire_hold_flushes == hold_flushes_before) begin
      fail("no retire was held by a queued result in random traffic, or no flush met such a hold");
    end
  endtask

  // a match kept for a bundle that a flush cancels must not reach the first bundle after it, which reuses the tag
  task automatic race_cancelled_bundle();
    int older;
    int branch;
    int producer;
    int waiting;
    int consumer;
    int reused;
    int start;
    int flush_cycle;
    int grant;
    slot_spec_t slots [4];
    slot_spec_t held;
    quiet_knobs();
    reuse_first = 1'b1;
    wait_idle(600);

    // correct path: two loads and a branch that holds the window
    slots[0] = op(20, -1, -1, 0);
    slots[0].late_delay = 8'd40;
    slots[1] = op(21, -1, -1, 0);
    slots[1].late_delay = 8'd80;
    slots[2] = op(-1, -1, -1, 1);
    slots[3] = op(-1, -1, -1, 1);
    slots[3].mispredict = 1'b1;
    slots[3].hold = 1'b1;
    older = push_bundle(slots[0], slots[1], slots[2], slots[3]);
    branch = older + 3;

    // wrong path: the producer that the waiting bundle reads, and rows that fill the window
    held = op(-1, -1, -1, 1);
    held.hold = 1'b1;
    producer = push_bundle(op(22, 20, -1, 1), held, held, held);
    for (int n = 2; n < ENTRIES / 4; n++) begin
      void'(push_bundle(held, held, held, held));
    end
    waiting = push_bundle(op(-1, 22, -1, 1), empty_slot(), empty_slot(), empty_slot());

    // correct path again: slot 0 reads the freed tag, now written by a producer that waits for the second load
    slots[0] = op(-1, -1, -1, 1);
    slots[0].src0_next = 1'b1;
    consumer = push_bundle(slots[0], op(23, 21, -1, 1), empty_slot(), empty_slot());
    reused = consumer + 1;

    start = cycle;
    while (!(uop_number[at(producer)] == producer && uop_wake_cycle[at(producer)] >= 0) && cycle - start < 300) begin
      next_cycle();
    end
    if (!(held_valid && held_id[0] == waiting && dut_disp_ready === 1'b0)) begin
      fail("cancelled bundle: the bundle was not waiting when its source was broadcast");
    end
    request_uop = branch;
    request_all = 1'b0;
    request_flush = 1'b1;
    next_cycle();
    flush_cycle = cycle;
    if (model.kept0[0] !== 1'b1) begin
      fail("cancelled bundle: no match was kept for the waiting bundle");
    end
    wait_state(consumer, STATE_ISSUED, 300);
    release_hold(branch);
    wait_idle(600);

    grant = uop_issue_cycle[at(consumer)] - 3;
    $display("cancelled bundle: tag %h broadcast in cycle %0d, flush in %0d, reused from %0d, its new producer broadcast in %0d, consumer granted in %0d",
             uop_dst_tag[at(producer)], uop_wake_cycle[at(producer)], flush_cycle, uop_present_cycle[at(consumer)],
             uop_wake_cycle[at(reused)], grant);
    if (uop_state[at(waiting)] != STATE_SQUASHED || uop_dst_tag[at(reused)] != uop_dst_tag[at(producer)] ||
        uop_src_tag[at(consumer)][0] != uop_dst_tag[at(producer)] || uop_present_cycle[at(consumer)] != flush_cycle + 1) begin
      fail("cancelled bundle: the tag was not reused by the first bundle after the flush");
    end
    if (uop_wake_cycle[at(reused)] < 0 || grant < uop_wake_cycle[at(reused)]) begin
      fail("cancelled bundle: the consumer was granted before its new producer was broadcast");
    end
    reuse_first = 1'b0;
  endtask

  // a flush outside the window in the cycle a bundle or a packet is taken, and while a bundle waits with a kept match
  task automatic race_ignored_flush();
    int rows;
    int taken_before;
    int configs_before;
    int ignored_before;
    int represented_before;
    int held;
    int bundle;
    int expected_entry;
    int producer;
    int waiting;
    int start;
    int flush_cycle;
    slot_spec_t hold_slot;
    slot_spec_t slots [4];
    quiet_knobs();
    wait_idle(600);
    hold_slot = op(-1, -1, -1, 1);
    hold_slot.hold = 1'b1;

    // the bundle taken beside the ignored flush is written as without one
    held = push_bundle(hold_slot, hold_slot, hold_slot, hold_slot);
    wait_state(held + 3, STATE_WINDOW, 40);
    taken_before = count_ignored_takes;
    ignored_before = count_flush_ignored;
    expected_entry = (uop_entry[at(held)] + 4) % ENTRIES;
    request_outside = 1'b1;
    bundle = push_bundle(op(7, -1, -1, 1), op(-1, -1, -1, 2), op(8, 7, -1, 1), op(-1, -1, -1, 3));
    next_cycle();
    flush_cycle = cycle;
    if (count_flush_ignored != ignored_before + 1 || count_ignored_takes != taken_before + 1 ||
        uop_take_cycle[at(bundle)] != flush_cycle || uop_entry[at(bundle)] != expected_entry) begin
      fail("ignored flush: the bundle was not taken into the tail in the cycle of a flush outside the window");
    end

    // and so is a packet
    configs_before = count_configs;
    request_outside = 1'b1;
    push_config(ENTRIES, 4'b0000);
    next_cycle();
    if (count_configs != configs_before + 1 || count_flush_ignored != ignored_before + 2) begin
      fail("ignored flush: the packet taken beside it did not apply");
    end
    holds_released = 1'b1;
    wait_idle(600);
    holds_released = 1'b0;
    $display("ignored flush: bundle taken in cycle %0d into entries %0d to %0d, issued in %0d to %0d and retired",
             flush_cycle, expected_entry, expected_entry + 3, uop_issue_cycle[at(bundle)], uop_issue_cycle[at(bundle + 3)]);
    for (int k = 0; k < 4; k++) begin
      if (uop_state[at(bundle + k)] != STATE_RETIRED) begin
        fail($sformatf("ignored flush: micro-op %0d of the bundle taken beside it did not retire", bundle + k));
      end
    end

    // four rows under a depth limit of 16: the last bundle waits for a producer that a load releases
    push_config(16, 4'b0000);
    slots[0] = op(20, -1, -1, 0);
    slots[0].late_delay = 8'd12;
    slots[1] = op(21, 20, -1, 1);
    slots[2] = hold_slot;
    slots[3] = hold_slot;
    producer = push_bundle(slots[0], slots[1], slots[2], slots[3]) + 1;
    for (rows = 1; rows < 4; rows++) begin
      void'(push_bundle(hold_slot, hold_slot, hold_slot, hold_slot));
    end
    waiting = push_bundle(op(-1, 21, -1, 1), empty_slot(), empty_slot(), empty_slot());
    start = cycle;
    while (!(held_valid && held_id[0] == waiting && model.kept0[0] === 1'b1) && cycle - start < 200) begin
      next_cycle();
    end
    if (!(held_valid && held_id[0] == waiting && model.kept0[0] === 1'b1 && dut_disp_ready === 1'b0 && !uop_src_ready[at(waiting)][0])) begin
      fail("ignored flush: no match was kept for a bundle waiting at the depth limit");
    end

    // the flush clears the match, so the sender presents the bundle again with the source ready
    represented_before = count_represented;
    request_outside = 1'b1;
    next_cycle();
    flush_cycle = cycle;
    next_cycle();
    if (model.kept0[0] !== 1'b0 || count_represented != represented_before + 1 || held_first_cycle != flush_cycle + 1 ||
        !uop_src_ready[at(waiting)][0]) begin
      fail("ignored flush: the waiting bundle was not presented again with its source ready");
    end
    holds_released = 1'b1;
    wait_idle(600);
    holds_released = 1'b0;
    $display("ignored flush: producer broadcast in cycle %0d, flush in %0d, waiting bundle presented again from %0d, taken in %0d, issued in %0d",
             uop_wake_cycle[at(producer)], flush_cycle, flush_cycle + 1, uop_take_cycle[at(waiting)], uop_issue_cycle[at(waiting)]);
    if (uop_state[at(waiting)] != STATE_RETIRED) begin
      fail("ignored flush: the bundle presented again did not retire");
    end
    push_config(ENTRIES, 4'b0000);
    wait_idle(600);
  endtask

  // dispatch racing broadcasts and late tags, and bundles held under backpressure
  task automatic test_race();
    quiet_knobs();
    knob_slot_valid = 900;
    knob_has_dst = 900;
    knob_latency[0] = 250;
    knob_latency[1] = 400;
    knob_latency[2] = 150;
    knob_latency[3] = 200;
    knob_dependent = 500;
    knob_unused_source = 300;
    knob_race = 700;
    knob_complete_max = 3;
    knob_late_min = 1;
    knob_late_max = 5;
    generate_limit = generated + 300;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end

    // depth limit of two rows
    generate_random = 1'b0;
    push_config(8, 4'b0000);
    knob_complete_min = 2;
    knob_complete_max = 8;
    knob_late_min = 2;
    knob_late_max = 8;
    knob_race = 300;
    knob_dependent = 700;
    generate_limit = generated + 200;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end

    // full window
    generate_random = 1'b0;
    push_config(ENTRIES, 4'b0000);
    knob_complete_min = 10;
    knob_complete_max = 40;
    generate_limit = generated + 150;
    generate_random = 1'b1;
    while (generated < generate_limit || queue_count > 0 || held_valid) begin
      @(tick_done);
    end
    generate_random = 1'b0;
    wait_idle(3000);

    $display("taken with a broadcast %0d and a late tag %0d in the same cycle; held through a broadcast %0d, a late tag %0d, three or more cycles %0d",
             count_race_wake, count_race_late, count_held_wake, count_held_late, count_long_hold);
    if (count_race_wake == 0 || count_race_late == 0 || count_held_wake == 0 || count_held_late == 0 || count_long_hold == 0) begin
      fail("a dispatch race was not reached");
    end
    if (model.count_kept_matches == 0 || model.count_dispatch_matches == 0) begin
      fail("no entry was written ready by a dispatch-time match");
    end
    race_cancelled_bundle();
    race_ignored_flush();
  endtask

  // port 1 stays off across a depth-limit packet, then comes back
  task automatic config_depth_with_port_off();
    int first;
    int last;
    int start;
    int deepest;
    int bubbles_before;
    slot_spec_t slots [4];
    quiet_knobs();
    wait_idle(600);
    bubbles_before = count_disabled_bubbles;
    push_config(ENTRIES, 4'b0010);
    first = -1;
    for (int phase = 0; phase < 2; phase++) begin
      for (int n = 0; n < 6; n++) begin
        for (int k = 0; k < 4; k++) begin
          slots[k] = k == 1 ? empty_slot() : op(-1, -1, -1, 1);
          slots[k].complete_delay = 8'd6;
        end

        // +break_rule=disabled_slot sends one micro-op to the disabled port, which the sender check must catch
        if (phase == 0 && n == 2 && break_rule == "disabled_slot") begin
          slots[1] = op(-1, -1, -1, 1);
        end
        last = push_bundle(slots[0], slots[1], slots[2], slots[3]);
        if (first < 0) first = last;
      end
      if (phase == 0) begin
        push_config(8, 4'b0010);
      end
    end
    push_config(ENTRIES, 4'b0000);
    last = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1));

    start = cycle;
    deepest = 0;
    while (!(uop_number[at(last + 3)] == last + 3 && uop_state[at(last + 3)] == STATE_RETIRED) && cycle - start < 1000) begin
      if (model.depth == 8 && model.occupancy > deepest) deepest = model.occupancy;
      next_cycle();
    end
    wait_idle(200);
    $display("port 1 off: %0d bubbles in disabled slots, %0d entries at a depth limit of 8, last micro-op retired after %0d cycles",
             count_disabled_bubbles - bubbles_before, deepest, cycle - start);
    for (int id = first; id < last + 4; id++) begin
      if (uop_state[at(id)] != STATE_RETIRED) begin
        fail($sformatf("port 1 off: micro-op %0d did not retire", id));
      end
    end
    if (count_disabled_bubbles - bubbles_before != 12 || deepest != 8 || uop_issue_port[at(last + 1)] != 1) begin
      fail("port 1 off: expected 12 bubbles in slot 1, a window held at its depth limit and port 1 back in use");
    end
  endtask

  // port enables and the depth limit
  task automatic test_config();
    int base;
    int taken_before;
    int last;
    int expected;
    int bubbles_before;
    int depth_values [6];
    slot_spec_t slots [4];
    quiet_knobs();
    knob_has_dst = 500;

    // while a port is off its slot carries bubbles, and with every port off no ordinary bundle is sent
    for (int pattern = 0; pattern < 5; pattern++) begin
      logic [3:0] disabled;
      disabled = pattern < 4 ? 4'(1 << pattern) : 4'b1111;
      wait_idle(600);
      bubbles_before = count_disabled_bubbles;
      push_config(ENTRIES, disabled);
      for (int n = 0; n < 2 && disabled != 4'b1111; n++) begin
        for (int k = 0; k < 4; k++) begin
          slots[k] = disabled[k] ? empty_slot() : op(-1, -1, -1, 1);
        end
        void'(push_bundle(slots[0], slots[1], slots[2], slots[3]));
      end
      wait_idle(200);
      expected = disabled == 4'b1111 ? 0 : 2;
      if (count_disabled_bubbles - bubbles_before != expected || port_disabled != disabled) begin
        fail($sformatf("ports %b off: %0d bubbles in their slots, expected %0d", disabled, count_disabled_bubbles - bubbles_before, expected));
      end
      push_config(ENTRIES, 4'b0000);
      base = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1));
      wait_idle(200);
      for (int k = 0; k < 4; k++) begin
        if (uop_issue_port[at(base + k)] != k) begin
          fail($sformatf("micro-op %0d in slot %0d did not issue on its port after the ports were enabled", base + k, k));
        end
      end
    end
    config_depth_with_port_off();

    depth_values[0] = 0;
    depth_values[1] = 3;
    depth_values[2] = 5;
    depth_values[3] = 200;
    depth_values[4] = 18;
    depth_values[5] = ENTRIES;
    for (int i = 0; i < 6; i++) begin
      push_config(depth_values[i], 4'b0000);
      wait_cycles(2);
      wait_idle(300);
      expected = (depth_values[i] / 4) * 4;
      if (expected < 4) expected = 4;
      if (expected > ENTRIES) expected = ENTRIES;
      taken_before = count_taken_bundles;
      for (int n = 0; n < ENTRIES / 4 + 2; n++) begin
        slot_spec_t held;
        held = op(-1, -1, -1, 1);
        held.hold = 1'b1;
        void'(push_bundle(held, held, held, held));
      end
      do begin
        last = count_taken_bundles;
        wait_cycles(12);
      end while (count_taken_bundles != last);
      $display("depth %0d: %0d rows taken with nothing retiring", depth_values[i], count_taken_bundles - taken_before);
      if (count_taken_bundles - taken_before != expected / 4) begin
        fail($sformatf("depth %0d admitted %0d rows, expected %0d", depth_values[i], count_taken_bundles - taken_before, expected / 4));
      end
      holds_released = 1'b1;
      wait_idle(2000);
      holds_released = 1'b0;
    end
  endtask

  // a reset while a bundle waits with a match kept for it, and a first bundle after reset that reuses the matched tag
  task automatic reset_waiting_bundle();
    int load;
    int waiting;
    int after;
    int start;
    int wake;
    int grant;
    slot_spec_t slots [4];
    quiet_knobs();
    wait_idle(600);

    // a reset first, so that the load below renames the first tag of the free list
    @(tick_done);
    drop_reset();
    slots[0] = op(5, -1, -1, 0);
    slots[0].late_delay = 8'd40;
    slots[0].complete_delay = 8'd30;
    for (int k = 1; k < 4; k++) begin
      slots[k] = op(-1, -1, -1, 1);
    end
    load = push_bundle(slots[0], slots[1], slots[2], slots[3]);
    for (int n = 1; n < ENTRIES / 4; n++) begin
      void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
    end
    waiting = push_bundle(op(-1, 5, -1, 1), empty_slot(), empty_slot(), empty_slot());
    @(tick_done);
    raise_reset();
    wait_live();

    // the load holds the head, the window fills, and its late tag comes while the last bundle waits
    start = cycle;
    while (!(held_valid && held_id[0] == waiting && model.kept0[0] === 1'b1) && cycle - start < 200) begin
      next_cycle();
    end
    if (!(held_valid && held_id[0] == waiting && model.kept0[0] === 1'b1 && dut_disp_ready === 1'b0 &&
          uop_late_cycle[at(load)] >= 0 && uop_state[at(load)] == STATE_ISSUED)) begin
      fail("reset with a waiting bundle: no match was kept for a bundle waiting under a full window");
    end
    $display("reset with a waiting bundle: late tag %h in cycle %0d, kept for the bundle first presented in %0d, rst_n falls in %0d",
             uop_dst_tag[at(load)], uop_late_cycle[at(load)], held_first_cycle, cycle + 1);

    // the sender drops the waiting bundle, and its first bundle after reset reads the same tag from a younger slot
    @(tick_done);
    drop_reset();
    slots[0] = op(-1, -1, -1, 1);
    slots[0].src0_next = 1'b1;
    after = push_bundle(slots[0], op(6, -1, -1, 1), empty_slot(), empty_slot());
    @(tick_done);
    raise_reset();
    wait_live();
    wait_idle(600);

    grant = uop_issue_cycle[at(after)] - 3;
    wake = uop_wake_cycle[at(after + 1)];
    $display("reset with a waiting bundle: first bundle after reset taken in cycle %0d, tag %h broadcast in %0d, its reader granted in %0d",
             uop_take_cycle[at(after)], uop_dst_tag[at(after + 1)], wake, grant);
    if (uop_state[at(waiting)] != STATE_LOST || uop_src_tag[at(after)][0] != uop_src_tag[at(waiting)][0] ||
        uop_src_ready[at(after)][0] || uop_state[at(after)] != STATE_RETIRED) begin
      fail("reset with a waiting bundle: the first bundle after reset did not read the matched tag as not ready");
    end
    if (wake < 0 || grant != wake) begin
      fail($sformatf("reset with a waiting bundle: reader granted in cycle %0d, its producer broadcast in %0d", grant, wake));
    end
  endtask

  // reset in mid-traffic, then an access in the first cycle out of reset
  task automatic test_reset();
    int takes_before;
    reset_waiting_bundle();
    busy_knobs();
    knob_idle = 0;
    knob_config = 0;
    takes_before = first_cycle_takes;
    for (int round = 0; round < 4; round++) begin
      generate_random = 1'b1;
      wait_cycles(40 + 23 * round);
      @(tick_done);
      drop_reset();
      for (int n = 0; n < round % 3; n++) begin
        @(tick_done);
      end
      @(tick_done);
      raise_reset();
      wait_live();
      next_cycle();
    end
    wait_cycles(60);
    $display("reset rounds %0d, bundles taken in the first cycle out of reset %0d", 4, first_cycle_takes - takes_before);
    if (first_cycle_takes - takes_before != 4) begin
      fail("a bundle was not taken in the first cycle after a reset");
    end
  endtask

  // flush_all with the head at each offset of a row, and at the wrap
  task automatic test_flush_all();
    int row;
    int base;
    int start;
    int expected;
    slot_spec_t slots [4];
    int fired;
    quiet_knobs();
    knob_has_dst = 600;
    for (int target = 0; target < 8; target++) begin
      int offset;
      row = target < 4 ? 40 : ENTRIES - 4;
      offset = target % 4;
      wait_idle(600);
      while (model.tail != row) begin
        for (int n = ((row - model.tail + ENTRIES) % ENTRIES) / 4; n > 0; n--) begin
          void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
        end
        wait_idle(600);
      end
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(chance(500) ? between(1, REGS - 1) : -1, -1, -1, 1);
      end
      slots[offset].hold = 1'b1;
      if (offset < 3) begin
        slots[offset + 1].exception = 1'b1;
      end
      base = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      void'(push_bundle(op(-1, -1, -1, 1), op(3, -1, -1, 2), op(-1, -1, -1, 3), op(4, -1, -1, 0)));
      start = cycle;
      while (model.head != row + offset) begin
        if (cycle - start > 100) begin
          fail($sformatf("head did not reach %0d", row + offset));
        end
        @(tick_done);
      end
      wait_cycles(4);
      request_all = 1'b1;
      request_flush = 1'b1;
      next_cycle();
      base = push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1));
      wait_state(base, STATE_WINDOW, 40);
      expected = ((row + offset + 3) / 4 * 4) % ENTRIES;
      $display("flush_all with the head at %0d: next row at entry %0d", row + offset, uop_entry[at(base)]);
      if (uop_entry[at(base)] != expected) begin
        fail($sformatf("after flush_all with the head at %0d the next row starts at %0d, expected %0d",
                       row + offset, uop_entry[at(base)], expected));
      end
      wait_idle(600);
    end

    // with a depth limit of one row, the flushed rest of a row must hold dispatch back
    push_config(0, 4'b0000);
    for (int offset = 1; offset < 4; offset++) begin
      wait_idle(600);
      row = model.tail;
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(-1, -1, -1, 1);
      end
      slots[offset].hold = 1'b1;
      base = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      start = cycle;
      while (model.head != row + offset) begin
        if (cycle - start > 100) begin
          fail($sformatf("head did not reach %0d", row + offset));
        end
        @(tick_done);
      end
      request_all = 1'b1;
      request_flush = 1'b1;
      next_cycle();
      void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      wait_idle(600);

      // and a flush point inside the only row
      slots[0].hold = 1'b1;
      slots[offset].hold = 1'b0;
      base = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      wait_state(base + 3, STATE_ISSUED, 40);
      request_all = 1'b0;
      request_uop = base + offset;
      request_flush = 1'b1;
      next_cycle();
      void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      wait_cycles(4);
      release_hold(base);
      wait_idle(600);

      // and a flush point that completes in the cycle in which the entries ahead of it retire
      for (int k = 0; k < 4; k++) begin
        slots[k] = op(-1, -1, -1, 1);
      end
      slots[offset].hold = 1'b1;
      fired = hook_stop_fired;
      base = push_bundle(slots[0], slots[1], slots[2], slots[3]);
      hook_stop_uop = base + offset;
      hook_stop_complete = 1'b1;
      wait_idle(600);
      if (hook_stop_fired != fired + 1 || hook_stop_span != offset) begin
        fail($sformatf("flush at micro-op %0d: %0d entries retired beside it, expected %0d", base + offset, hook_stop_span, offset));
      end
    end
    push_config(ENTRIES, 4'b0000);

    // a row retired one or two cycles before flush_all is still reported, and the sender commits it
    for (int delay = 1; delay <= 2; delay++) begin
      int committed;
      int younger;
      int retire_cycle;
      int recovered_before;
      slot_spec_t held [4];
      wait_idle(600);
      recovered_before = count_recovered_commits;
      for (int k = 0; k < 4; k++) begin
        held[k] = op(1 + k, -1, -1, 1);
        held[k].hold = 1'b1;
      end
      committed = push_bundle(op(1, -1, -1, 1), op(2, -1, -1, 1), op(3, -1, -1, 1), op(4, -1, -1, 1));
      younger = push_bundle(held[0], held[1], held[2], held[3]);
      hook_commit_uop = committed;
      hook_commit_delay = delay;
      start = cycle;
      while (hook_commit_uop >= 0 && cycle - start < 100) begin
        next_cycle();
      end
      wait_idle(600);
      retire_cycle = hook_commit_cycle;
      $display("row retired in cycle %0d, flush_all in %0d: reported in %0d %0d %0d %0d, %0d committed through the reports after the flush",
               retire_cycle, retire_cycle + delay, uop_report_cycle[at(committed)], uop_report_cycle[at(committed + 1)],
               uop_report_cycle[at(committed + 2)], uop_report_cycle[at(committed + 3)], count_recovered_commits - recovered_before);
      for (int k = 0; k < 4; k++) begin
        if (uop_state[at(committed + k)] != STATE_RETIRED || uop_report_cycle[at(committed + k)] != retire_cycle + 2) begin
          fail($sformatf("micro-op %0d retired in cycle %0d was not reported in cycle %0d", committed + k, retire_cycle, retire_cycle + 2));
        end
        if (map_tag[1 + k] != uop_dst_tag[at(committed + k)] || uop_state[at(younger + k)] != STATE_SQUASHED) begin
          fail($sformatf("register %0d after flush_all does not hold the committed tag of micro-op %0d", 1 + k, committed + k));
        end
      end
      if (count_recovered_commits - recovered_before != (delay == 1 ? 4 : 0)) begin
        fail("the reports after flush_all were not taken as commits");
      end
    end
  endtask

  // nearly full window with the head at several places, flushes across the wrap
  task automatic test_full();
    int heads [7];
    int gaps [7];
    int row;
    int offset;
    int base;
    int last_uop;
    int rows_before;
    int covered [3];
    int second;
    int fired;
    slot_spec_t two_rows [8];
    slot_spec_t held;
    slot_spec_t last_slot;
    quiet_knobs();
    knob_has_dst = 300;
    heads[0] = 0;
    heads[1] = 46;
    heads[2] = 64;
    heads[3] = ENTRIES - 4;
    heads[4] = ENTRIES - 3;
    heads[5] = 32;
    heads[6] = 8;

    // entries from the head to the second held micro-op; the last two rounds retire one and two of them beside a
    // flush that leaves the window too full to dispatch, with bit 4 of the head clear
    gaps[0] = 0;
    gaps[1] = 2;
    gaps[2] = 3;
    gaps[3] = 1;
    gaps[4] = 2;
    gaps[5] = 1;
    gaps[6] = 2;
    for (int round = 0; round < 7; round++) begin
      row = heads[round] / 4 * 4;
      offset = heads[round] % 4;
      wait_idle(600);
      while (model.tail != row) begin
        for (int n = ((row - model.tail + ENTRIES) % ENTRIES) / 4; n > 0; n--) begin
          void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
        end
        wait_idle(600);
      end

      // the oldest micro-op holds the head while the window fills, and a second one a few entries behind
      second = offset + gaps[round];
      for (int k = 0; k < 8; k++) begin
        two_rows[k] = op(-1, -1, -1, 1);
      end
      two_rows[offset].hold = 1'b1;
      two_rows[second].hold = 1'b1;
      base = push_bundle(two_rows[0], two_rows[1], two_rows[2], two_rows[3]);
      void'(push_bundle(two_rows[4], two_rows[5], two_rows[6], two_rows[7]));
      // the youngest micro-op stays incomplete, so that it can be named as a flush point
      last_slot = op(-1, -1, -1, 1);
      last_slot.hold = 1'b1;
      for (int n = 2; n < ENTRIES / 4 + 1; n++) begin
        void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1),
                          n == ENTRIES / 4 - 1 ? last_slot : op(-1, -1, -1, 1)));
      end
      last_uop = base + ENTRIES - 1;
      wait_state(last_uop, STATE_WINDOW, 200);
      wait_cycles(10);
      if (dut_disp_ready !== 1'b0 || model.head != heads[round]) begin
        fail($sformatf("window not full with the head at %0d", heads[round]));
      end

      // the youngest entry as flush point frees nothing
      request_uop = last_uop;
      request_all = 1'b0;
      request_flush = 1'b1;
      rows_before = count_taken_bundles;
      next_cycle();
      void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      wait_cycles(8);
      if (dut_disp_ready !== 1'b0 || count_taken_bundles != rows_before) begin
        fail("flush at the youngest entry of a full window freed space");
      end

      // the youngest entry again, in the cycle that the head and the entries up to the second held one retire
      if (second != offset) begin
        hook_retire_uop = base + offset;
        hook_retire_point = last_uop;
        fired = hook_retire_fired;
        release_hold(base + offset);
        wait_cycles(8);
        hook_retire_point = -1;
        if (hook_retire_fired != fired + 1) begin
          fail("no flush at the youngest entry in the cycle that the head retired");
        end
      end

      // the oldest entry as flush point squashes the rest, on both sides of the wrap, and the rows that refill the
      // window stay incomplete for the next flush point
      request_uop = base + second;
      request_flush = 1'b1;
      next_cycle();
      held = op(-1, -1, -1, 1);
      held.hold = 1'b1;
      for (int n = 0; n < ENTRIES / 4; n++) begin
        void'(push_bundle(held, held, held, held));
      end
      do begin
        rows_before = count_taken_bundles;
        wait_cycles(8);
      end while (count_taken_bundles != rows_before);

      // entry 0 as flush point squashes across the wrap
      if (heads[round] != 0 && in_window(0) && entry_uop[0] >= 0) begin
        request_uop = entry_uop[0];
      end else begin
        request_uop = entry_uop[(heads[round] + ENTRIES / 2 + 1) % ENTRIES];
      end
      request_flush = 1'b1;
      next_cycle();
      for (int n = 0; n < 6; n++) begin
        void'(push_bundle(op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1), op(-1, -1, -1, 1)));
      end
      wait_cycles(12);
      if (count_taken_bundles == rows_before) begin
        fail("no row was taken after a flush freed part of the window");
      end
      release_hold(base + second);
      holds_released = 1'b1;
      wait_idle(1000);
      holds_released = 1'b0;
    end
    for (int c = 0; c < 3; c++) begin
      covered[c] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        covered[c] += int'(model.squash_seen[e][c]);
      end
    end
    if (covered[0] < ENTRIES - 1 || covered[1] < ENTRIES - 4 || covered[2] < ENTRIES - 5) begin
      fail($sformatf("squash cases not covered at every entry: %0d %0d %0d", covered[0], covered[1], covered[2]));
    end

    // random traffic around a nearly full window, with every kind of flush and exceptions whatever the draw
    busy_knobs();
    knob_complete_min = 4;
    knob_complete_max = 30;
    knob_idle = 0;
    knob_slot_valid = 900;
    knob_mispredict = between(10, 40);
    knob_flush_random = between(4, 10);
    knob_flush_outside = between(10, 20);
    knob_exception = between(2, 8);
    generate_random = 1'b1;
    wait_cycles(2500);
    generate_random = 1'b0;
  endtask

  // random traffic in phases
  task automatic test_random();
    for (int phase = 0; phase < 8; phase++) begin
      busy_knobs();
      case (phase % 4)
        1: begin
          knob_complete_min = 5;
          knob_complete_max = 40;
          knob_idle = 0;
        end
        2: begin
          knob_mispredict = 60;
          knob_flush_random = 20;
          knob_flush_outside = 40;
          knob_flush_all = 6;
        end
        3: begin
          knob_config = 30;
          knob_exception = 15;
        end
        default: ;
      endcase
      generate_random = 1'b1;
      wait_cycles(600);
    end
    generate_random = 1'b0;
  endtask

  // clock
  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // cycle process
  initial begin
    forever begin
      @(posedge clk);
      #(period_ns / 4.0);
      tick();
      -> tick_done;
    end
  end

  // test sequence
  initial begin
    int points;
    int squash_cases [3];
    rst_n = 1'b0;
    initialise();
    test_name = "workload";
    break_rule = "";
    seed_value = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("break_rule=%s", break_rule));
    void'($value$plusargs("seed=%d", seed_value));
    prng = 32'h9e3779b9 ^ (32'(seed_value) * 32'h85ebca6b);
    if (prng == 32'd0) prng = 32'h1;
    cycle_limit = 60000;

    repeat (4) @(tick_done);
    raise_reset();
    wait_live();

    case (test_name)
      "workload": test_workload();
      "queue_starve": test_queue_starve();
      "dependent": test_dependent();
      "exception": begin
        test_exception();
        test_flush_all();
      end
      "flush_reuse": test_flush_reuse();
      "latency": test_latency();
      "race": test_race();
      "config": test_config();
      "reset": test_reset();
      "flush_all": test_flush_all();
      "random": test_random();
      "full": test_full();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    for (int i = 0; i < RING; i++) begin
      if (uop_number[i] >= 0 && !(uop_state[i] == STATE_RETIRED || uop_state[i] == STATE_SQUASHED || uop_state[i] == STATE_LOST)) begin
        fail($sformatf("micro-op %0d never retired (state %0d)", uop_number[i], uop_state[i]));
        break;
      end
    end
    if (count_taken_uops == 0 || count_retired == 0) begin
      fail("no traffic");
    end
    if (owed_wakes != 0) begin
      fail($sformatf("%0d displaced results were never broadcast", owed_wakes));
    end
    $display("SUMMARY test=%s seed=%0d cycles=%0d taken=%0d issued=%0d retired=%0d squashed=%0d lost=%0d flushes=%0d flush_all=%0d ignored_flushes=%0d exceptions=%0d late_tags=%0d",
             test_name, seed_value, cycle, count_taken_uops, count_issued, count_retired, count_squashed, count_lost,
             count_flushes, count_flush_all, count_flush_ignored, count_exceptions, count_late);
    $display("COVERAGE mispredicts=%0d configs=%0d duplicates=%0d ignored_completions=%0d grant_collisions=%0d withheld_late=%0d kept_matches=%0d dispatch_matches=%0d flush_with_take=%0d flush_with_completion=%0d",
             count_mispredicts, count_configs, count_duplicates, count_spurious, count_grant_collisions, count_withheld_late,
             model.count_kept_matches, model.count_dispatch_matches, count_flush_with_take, count_flush_with_complete);
    $display("COVERAGE displaced=%0d queue_full=%0d queue_squashed=%0d silent_claims=%0d late_broadcasts=%0d retire_held_by_queue=%0d withdrawn_bundles=%0d disabled_slot_bubbles=%0d commits_after_flush_all=%0d",
             model.count_displaced, model.count_queue_full, model.count_queue_squashed, model.count_silent_claims,
             count_late_wakes, model.count_retire_holds, count_withdrawn, count_disabled_bubbles, count_recovered_commits);
    points = 0;
    for (int e = 0; e < ENTRIES; e++) begin
      points += int'(flush_entry_seen[e]);
    end
    for (int c = 0; c < 3; c++) begin
      squash_cases[c] = 0;
      for (int e = 0; e < ENTRIES; e++) begin
        squash_cases[c] += int'(model.squash_seen[e][c]);
      end
    end
    $display("COVERAGE other_port_broadcasts=%0d longest_wait=%0d deepest_queue=%0d", count_other_port, longest_wait,
             model.count_queue_peak);
    $display("COVERAGE squashed_entries beyond_flush_point=%0d below_head=%0d across_wrap=%0d", squash_cases[0], squash_cases[1], squash_cases[2]);
    $display("COVERAGE flush_points=%0d/%0d taken_racing_broadcast=%0d taken_racing_late=%0d held_through_broadcast=%0d held_through_late=%0d held_three_cycles=%0d",
             points, ENTRIES, count_race_wake, count_race_late, count_held_wake, count_held_late, count_long_hold);
    $display("FIGURE cycles %0d", cycle);
    if (failures > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
