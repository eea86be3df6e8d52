// Checkpoint ring

module cru_ckpt_ring
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // configuration writes from the P stage
  input  logic                              csr_write,
  input  logic [ARCH_W-1:0]                 csr_number,
  input  logic [CSR_VALUE_W-1:0]            csr_value,
  output logic [4:0]                        weak_threshold,
  output logic                              flush_start,

  // bundle in the decision stage
  input  logic                              decide_valid,
  input  logic                              decide_kill,
  input  logic [SLOTS-1:0]                  decide_instr,
  input  logic [SLOT_W-1:0]                 decide_first_slot,
  input  logic                              decide_lane0_first,
  input  logic [SLOTS-1:0]                  decide_from_lane0,
  input  logic [SLOTS-1:0]                  decide_from_lane1,
  input  logic [SLOT_W-1:0]                 decide_instr_total,
  input  logic [SLOT_W-1:0]                 decide_instr_from_lane0,
  input  logic [SLOT_W-1:0]                 decide_instr_from_lane1,
  input  logic [SLOT_W-1:0]                 decide_alloc_total,
  input  logic [SLOT_W-1:0]                 decide_alloc_from_lane0,
  input  logic [SLOT_W-1:0]                 decide_alloc_from_lane1,

  // estimator lanes of that bundle
  input  logic [BRANCH_LANES-1:0]           lane_valid,
  input  logic [BRANCH_LANES*SLOT_W-1:0]    lane_slot,
  input  logic [BRANCH_LANES-1:0]           lane_weak,
  input  logic [BRANCH_LANES*EST_IDX_W-1:0] lane_index,
  input  logic [BRANCH_LANES*EST_VALUE_W-1:0] lane_value,

  // decision
  output logic                              decided,
  output logic                              open_now,
  output logic                              close_now,
  output logic [CKPT_W-1:0]                 open_id,
  output logic [CKPT_W-1:0]                 new_id,
  output logic [SLOTS-1:0]                  new_slots,
  output logic [BRANCH_LANES-1:0]           open_at_lane,

  // verdict
  output logic [CKPT_W-1:0]                 verdict_ckpt,
  output logic [SLOT_W-1:0]                 verdict_open_slot,
  output logic [BRANCH_LANES-1:0]           verdict_branch_own,
  output logic [BRANCH_LANES*CKPT_W-1:0]    verdict_branch_ckpt,
  output logic [BRANCH_LANES*TOKEN_W-1:0]   verdict_branch_token,

  // resolves and completions in the P stage
  input  logic [BRANCH_LANES-1:0]           resolve_valid,
  input  logic [BRANCH_LANES-1:0]           resolve_unprotected,
  input  logic [BRANCH_LANES*CKPT_W-1:0]    resolve_ckpt,
  input  logic [DONE_LANES-1:0]             done_valid,
  input  logic [DONE_LANES*CKPT_W-1:0]      done_ckpt,

  // recovery
  input  logic                              recover,
  input  logic                              recover_lane,
  input  logic [CKPT_W-1:0]                 recover_id,
  input  logic                              commit_block,
  output logic [CKPTS-1:0]                  live,
  output logic [CKPT_W-1:0]                 head,
  output logic [CKPTS-1:0]                  squash_closed,

  // reclamation
  input  logic [CKPTS-1:0]                  next_close_pending,
  output logic                              commit_valid,
  output logic [CKPT_W-1:0]                 commit_id,

  // stall causes for the next cycle
  output logic                              throttle_stall,
  output logic                              cap_stall
);

  localparam int ALLOC_CAP = PHYS_REGS - 64;
  localparam logic [HELD_W-1:0] HELD_MAX = '1;

  // configuration
  logic [4:0]               weak_threshold_q;
  logic [7:0]               stall_limit_q;
  logic [7:0]               stall_release_q;
  logic [8:0]               forced_interval_q;
  logic [8:0]               interval_value;

  // ring pointers
  logic [CKPTS-1:0]         live_q;
  logic [CKPT_W-1:0]        head_q;
  logic [CKPT_W-1:0]        open_q;
  logic                     opened_last_q;
  logic                     restored_empty_q;

  // open checkpoint contents
  logic [HELD_W-1:0]        held_instr_q;
  logic [HELD_W-1:0]        held_alloc_q;
  logic [HELD_W:0]          held_instr_sum;
  logic [HELD_W:0]          held_alloc_sum;
  logic [HELD_W-1:0]        held_instr_next;
  logic [HELD_W-1:0]        held_alloc_next;

  // pending instruction counts
  logic [PENDING_W-1:0]     added_q [CKPTS];
  logic [PENDING_W-1:0]     completed_q [CKPTS];
  logic [3:0]               done_count [CKPTS];
  logic [CKPTS-1:0]         pending_gclk;
  logic [PENDING_W-1:0]     open_added;
  logic [PENDING_W-1:0]     open_added_all;
  logic [PENDING_W-1:0]     open_added_lane0;
  logic [PENDING_W-1:0]     open_added_lane1;
  logic [PENDING_W-1:0]     open_added_next;

  // unprotected weak branches
  logic [UNPROTECTED_W-1:0] total_q;
  logic [UNPROTECTED_W-1:0] older_total_q [CKPTS];
  logic [UNPROTECTED_W-1:0] total_base;
  logic [UNPROTECTED_W-1:0] total_next;
  logic [UNPROTECTED_W-1:0] recover_total [BRANCH_LANES];
  logic [BRANCH_LANES-1:0]  resolve_drop;
  logic [CKPT_W-1:0]        resolve_id [BRANCH_LANES];
  logic [CKPT_W-1:0]        resolve_age [BRANCH_LANES];
  logic [1:0]               unprotected_count;
  logic [BRANCH_LANES-1:0]  unprotected;
  logic [UNPROTECTED_W-1:0] limit;
  logic                     stall_hold_q;
  logic [2:0]               over_limit;
  logic                     recover_over_limit;
  logic                     resolve_any;
  logic [CKPTS-1:0]         older_gclk;

  // ages from the head
  logic [CKPT_W-1:0]        age [CKPTS];
  logic [CKPT_W-1:0]        recover_age;
  logic [CKPTS-1:0]         keep_on_recover;

  // decision terms
  logic                     no_live;
  logic                     id_free;
  logic                     rows_free;
  logic                     allowed;
  logic                     forced;
  logic                     has_instr;
  logic [BRANCH_LANES-1:0]  weak_branch;
  logic                     open_at_first;
  logic                     open_at_lane0;
  logic                     open_at_lane1;
  logic [SLOT_W-1:0]        instr_new;
  logic [SLOT_W-1:0]        alloc_new;
  logic                     commit_now;
  logic                     cap_reached;

  assign weak_threshold = weak_threshold_q;
  assign live = live_q;
  assign head = head_q;
  assign open_id = open_q;
  assign new_id = open_q + 1'b1;

  // write configuration registers
  always_comb begin
    if (csr_value == '0 || csr_value > FORCED_INTERVAL_MAX) begin
      interval_value = FORCED_INTERVAL_MAX;
    end else begin
      interval_value = csr_value;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      weak_threshold_q <= WEAK_THRESHOLD_RESET;
      stall_limit_q <= STALL_LIMIT_RESET;
      stall_release_q <= STALL_RELEASE_RESET;
      forced_interval_q <= FORCED_INTERVAL_MAX;
      flush_start <= 1'b0;
    end else begin
      if (csr_write && csr_number == CSR_WEAK_THRESHOLD) begin
        weak_threshold_q <= csr_value[4:0];
      end
      if (csr_write && csr_number == CSR_STALL_LIMIT) begin
        stall_limit_q <= csr_value[7:0];
      end
      if (csr_write && csr_number == CSR_STALL_RELEASE) begin
        stall_release_q <= csr_value[7:0];
      end
      if (csr_write && csr_number == CSR_FORCED_INTERVAL) begin
        forced_interval_q <= interval_value;
      end
      flush_start <= csr_write && csr_number == CSR_ESTIMATOR_FLUSH;
    end
  end

  // age every ID from the head
  always_comb begin
    for (int id = 0; id < CKPTS; id++) begin
      age[id] = CKPT_W'(id) - head_q;
    end
    recover_age = recover_id - head_q;
    for (int id = 0; id < CKPTS; id++) begin
      keep_on_recover[id] = age[id] <= recover_age;
      squash_closed[id] = live_q[id] & ~keep_on_recover[id];
    end
    squash_closed[recover_id] = live_q[recover_id];
    squash_closed[open_q] = 1'b0;
  end

  // check whether an open is allowed
  assign no_live = ~|live_q;
  assign id_free = ~&live_q;
  assign rows_free = ~next_close_pending[open_q] & ~next_close_pending[new_id];
  assign allowed = id_free & ~opened_last_q & rows_free;
  assign forced = held_instr_q >= forced_interval_q || 32'(held_alloc_q) >= ALLOC_CAP;
  assign has_instr = |decide_instr;
  assign weak_branch = lane_valid & lane_weak;

  // decide the open
  assign decided = decide_valid & ~decide_kill;
  assign open_at_first = decided & has_instr & (no_live | (allowed & ~weak_branch[0] & ~weak_branch[1] & forced));
  assign open_at_lane0 = decided & ~no_live & allowed & weak_branch[0];
  assign open_at_lane1 = decided & ~no_live & allowed & ~weak_branch[0] & weak_branch[1];
  assign open_now = open_at_first | open_at_lane0 | open_at_lane1;
  assign close_now = open_now & ~no_live;
  assign open_at_lane = {open_at_lane1, open_at_lane0};

  always_comb begin
    new_slots = '0;
    instr_new = '0;
    alloc_new = '0;
    if (open_at_first) begin
      new_slots = decide_instr;
      instr_new = decide_instr_total;
      alloc_new = decide_alloc_total;
    end
    if (open_at_lane0) begin
      new_slots = decide_from_lane0;
      instr_new = decide_instr_from_lane0;
      alloc_new = decide_alloc_from_lane0;
    end
    if (open_at_lane1) begin
      new_slots = decide_from_lane1;
      instr_new = decide_instr_from_lane1;
      alloc_new = decide_alloc_from_lane1;
    end
  end

  // mark own and unprotected branches
  assign verdict_branch_own[0] = open_at_lane0 | (open_at_first & decide_lane0_first) | (restored_empty_q & decide_lane0_first);
  assign verdict_branch_own[1] = open_at_lane1;
  assign unprotected = weak_branch & ~verdict_branch_own;
  assign unprotected_count = 2'(decided & unprotected[0]) + 2'(decided & unprotected[1]);

  // form the verdict
  always_comb begin
    verdict_ckpt = open_now ? new_id : open_q;
    verdict_open_slot = decide_first_slot;
    if (open_at_lane0) begin
      verdict_open_slot = lane_slot[0 +: SLOT_W];
    end
    if (open_at_lane1) begin
      verdict_open_slot = lane_slot[SLOT_W +: SLOT_W];
    end
    verdict_branch_ckpt[0 +: CKPT_W] = (open_now & ~open_at_lane1) ? new_id : open_q;
    verdict_branch_ckpt[CKPT_W +: CKPT_W] = open_now ? new_id : open_q;
    for (int lane = 0; lane < BRANCH_LANES; lane++) begin
      verdict_branch_token[TOKEN_W*lane +: TOKEN_W] = {lane_index[EST_IDX_W*lane +: EST_IDX_W],
                                                       lane_value[EST_VALUE_W*lane +: EST_VALUE_W],
                                                       unprotected[lane]};
    end
  end

  // count the open checkpoint contents
  assign held_instr_sum = {1'b0, held_instr_q} + (HELD_W+1)'(decide_instr_total);
  assign held_alloc_sum = {1'b0, held_alloc_q} + (HELD_W+1)'(decide_alloc_total);

  always_comb begin
    held_instr_next = held_instr_q;
    held_alloc_next = held_alloc_q;
    if (decided) begin
      held_instr_next = held_instr_sum[HELD_W] ? HELD_MAX : held_instr_sum[HELD_W-1:0];
      held_alloc_next = held_alloc_sum[HELD_W] ? HELD_MAX : held_alloc_sum[HELD_W-1:0];
    end
    if (open_now) begin
      held_instr_next = HELD_W'(instr_new);
      held_alloc_next = HELD_W'(alloc_new);
    end
    if (recover) begin
      held_instr_next = '0;
      held_alloc_next = '0;
    end
  end

  // commit the head
  assign commit_now = ~rst & live_q[head_q] & (head_q != open_q) & (added_q[head_q] == completed_q[head_q]) & ~commit_block;
  assign commit_valid = commit_now;
  assign commit_id = head_q;

  // ring state
  always_ff @(posedge clk) begin
    if (rst) begin
      live_q <= '0;
      head_q <= '0;
      open_q <= '1;
      opened_last_q <= 1'b0;
      restored_empty_q <= 1'b0;
      held_instr_q <= '0;
      held_alloc_q <= '0;
    end else begin
      if (commit_now) begin
        live_q[head_q] <= 1'b0;
        head_q <= head_q + 1'b1;
      end
      if (open_now) begin
        live_q[new_id] <= 1'b1;
        open_q <= new_id;
      end
      if (recover) begin
        live_q <= live_q & keep_on_recover;
        open_q <= recover_id;
      end
      opened_last_q <= open_now;
      if (decided && has_instr) begin
        restored_empty_q <= 1'b0;
      end
      if (recover) begin
        restored_empty_q <= 1'b1;
      end
      held_instr_q <= held_instr_next;
      held_alloc_q <= held_alloc_next;
    end
  end

  // count completions per checkpoint
  always_comb begin
    for (int id = 0; id < CKPTS; id++) begin
      done_count[id] = '0;
      for (int lane = 0; lane < DONE_LANES; lane++) begin
        done_count[id] = done_count[id] + 4'(done_valid[lane] && done_ckpt[CKPT_W*lane +: CKPT_W] == CKPT_W'(id));
      end
    end
  end

  // add decided slots to the open checkpoint
  assign open_added = added_q[open_q];
  assign open_added_all = open_added + PENDING_W'(decide_instr_total);
  assign open_added_lane0 = open_added + PENDING_W'(decide_instr_total - decide_instr_from_lane0);
  assign open_added_lane1 = open_added + PENDING_W'(decide_instr_total - decide_instr_from_lane1);

  always_comb begin
    open_added_next = open_added;
    if (decided) begin
      open_added_next = open_added_all;
    end
    if (open_at_first) begin
      open_added_next = open_added;
    end
    if (open_at_lane0) begin
      open_added_next = open_added_lane0;
    end
    if (open_at_lane1) begin
      open_added_next = open_added_lane1;
    end
  end

  // Pending counts, one gated clock per ID. A count can change only on a reset, a recovery, a bundle in the decision
  // stage at the open or next ID, or a completion of its own. The enable leaves out the kill and the open decision,
  // which only narrow it, to keep it off the decision's longest paths.
  for (genvar id = 0; id < CKPTS; id++) begin : g_pending
    cru_clock_gate pending_gate (
      .clk     (clk),
      .en      (rst | recover | (decide_valid & (CKPT_W'(id) == open_q | CKPT_W'(id) == new_id)) | (|done_count[id])),
      .test_en (scan_en),
      .gclk    (pending_gclk[id])
    );

    logic [PENDING_W-1:0] pending_added_q;
    logic [PENDING_W-1:0] pending_completed_q;

    always_ff @(posedge pending_gclk[id]) begin
      if (rst) begin
        pending_added_q <= '0;
        pending_completed_q <= '0;
      end else if (recover && CKPT_W'(id) == recover_id) begin
        pending_added_q <= '0;
        pending_completed_q <= '0;
      end else if (open_now && CKPT_W'(id) == new_id) begin
        pending_added_q <= PENDING_W'(instr_new);
        pending_completed_q <= '0;
      end else begin
        if (CKPT_W'(id) == open_q) begin
          pending_added_q <= open_added_next;
        end
        pending_completed_q <= pending_completed_q + PENDING_W'(done_count[id]);
      end
    end

    assign added_q[id] = pending_added_q;
    assign completed_q[id] = pending_completed_q;
  end

  // qualify unprotected resolves
  always_comb begin
    for (int lane = 0; lane < BRANCH_LANES; lane++) begin
      resolve_id[lane] = resolve_ckpt[CKPT_W*lane +: CKPT_W];
      resolve_age[lane] = resolve_id[lane] - head_q;
      resolve_drop[lane] = resolve_valid[lane] & resolve_unprotected[lane] & live_q[resolve_id[lane]];
    end
  end

  // total after resolves, before the decision adds
  assign total_base = total_q - UNPROTECTED_W'(resolve_drop[0]) - UNPROTECTED_W'(resolve_drop[1]);

  // total left by a recovery of either lane
  always_comb begin
    for (int lane = 0; lane < BRANCH_LANES; lane++) begin
      recover_total[lane] = older_total_q[resolve_id[lane]];
      if (resolve_drop[1-lane] && resolve_age[1-lane] < resolve_age[lane]) begin
        recover_total[lane] = recover_total[lane] - 1'b1;
      end
    end
  end

  always_comb begin
    total_next = total_base + UNPROTECTED_W'(unprotected_count);
    if (recover) begin
      total_next = recover_total[recover_lane];
    end
  end

  // unprotected totals
  always_ff @(posedge clk) begin
    if (rst) begin
      total_q <= '0;
    end else begin
      total_q <= total_next;
    end
  end

  // Totals of the older checkpoints, one gated clock per ID. The enable takes any unprotected resolve, without the
  // live and age terms of the drop, and any bundle in the decision stage at the next ID, to keep it off the ring's
  // longest paths.
  assign resolve_any = |(resolve_valid & resolve_unprotected);

  for (genvar id = 0; id < CKPTS; id++) begin : g_older
    cru_clock_gate older_gate (
      .clk     (clk),
      .en      (rst | resolve_any | (decide_valid & CKPT_W'(id) == new_id)),
      .test_en (scan_en),
      .gclk    (older_gclk[id])
    );

    logic [UNPROTECTED_W-1:0] older_q;

    always_ff @(posedge older_gclk[id]) begin
      if (rst) begin
        older_q <= '0;
      end else if (open_now && CKPT_W'(id) == new_id) begin
        older_q <= total_base;
      end else begin
        older_q <= older_q
                 - UNPROTECTED_W'(resolve_drop[0] && resolve_age[0] < age[id])
                 - UNPROTECTED_W'(resolve_drop[1] && resolve_age[1] < age[id]);
      end
    end

    assign older_total_q[id] = older_q;
  end

  // A held stall drops only at the lower of limit and release. The level comes from registers alone, so that the
  // late totals still meet a single compare.
  always_comb begin
    limit = UNPROTECTED_W'(stall_limit_q);
    if (stall_hold_q && stall_release_q < stall_limit_q) begin
      limit = UNPROTECTED_W'(stall_release_q);
    end
  end

  // compare the total before the decision adds arrive
  assign over_limit[0] = total_base > limit;
  assign over_limit[1] = total_base >= limit;
  assign over_limit[2] = total_base + 1'b1 >= limit;
  assign recover_over_limit = recover_total[recover_lane] > limit;

  always_comb begin
    case (unprotected_count)
      2'd0: throttle_stall = over_limit[0];
      2'd1: throttle_stall = over_limit[1];
      default: throttle_stall = over_limit[2];
    endcase
    if (recover) begin
      throttle_stall = recover_over_limit;
    end
    throttle_stall = throttle_stall & ~rst;
  end

  // throttle stall state
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_hold_q <= 1'b0;
    end else begin
      stall_hold_q <= throttle_stall;
    end
  end

  // stall on a full ring at the allocation cap
  assign cap_reached = decided ? 32'(held_alloc_sum) >= ALLOC_CAP : 32'(held_alloc_q) >= ALLOC_CAP;
  assign cap_stall = ~rst & (&live_q) & ~commit_now & ~recover & cap_reached;

endmodule
