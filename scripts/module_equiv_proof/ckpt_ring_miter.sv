// Checkpoint ring miter

module ckpt_ring_miter
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input logic                                clk,
  input logic                                rst,
  input logic                                scan_en,
  input logic                                csr_write,
  input logic [ARCH_W-1:0]                   csr_number,
  input logic [CSR_VALUE_W-1:0]              csr_value,
  input logic                                decide_valid,
  input logic                                decide_kill,
  input logic [SLOTS-1:0]                    decide_instr,
  input logic [SLOT_W-1:0]                   decide_first_slot,
  input logic                                decide_lane0_first,
  input logic [SLOTS-1:0]                    decide_from_lane0,
  input logic [SLOTS-1:0]                    decide_from_lane1,
  input logic [SLOT_W-1:0]                   decide_instr_total,
  input logic [SLOT_W-1:0]                   decide_instr_from_lane0,
  input logic [SLOT_W-1:0]                   decide_instr_from_lane1,
  input logic [SLOT_W-1:0]                   decide_alloc_total,
  input logic [SLOT_W-1:0]                   decide_alloc_from_lane0,
  input logic [SLOT_W-1:0]                   decide_alloc_from_lane1,
  input logic [BRANCH_LANES-1:0]             lane_valid,
  input logic [BRANCH_LANES*SLOT_W-1:0]      lane_slot,
  input logic [BRANCH_LANES-1:0]             lane_weak,
  input logic [BRANCH_LANES*EST_IDX_W-1:0]   lane_index,
  input logic [BRANCH_LANES*EST_VALUE_W-1:0] lane_value,
  input logic [BRANCH_LANES-1:0]             resolve_valid,
  input logic [BRANCH_LANES-1:0]             resolve_unprotected,
  input logic [BRANCH_LANES*CKPT_W-1:0]      resolve_ckpt,
  input logic [DONE_LANES-1:0]               done_valid,
  input logic [DONE_LANES*CKPT_W-1:0]        done_ckpt,
  input logic                                recover,
  input logic                                recover_lane,
  input logic [CKPT_W-1:0]                   recover_id,
  input logic                                commit_block,
  input logic [CKPTS-1:0]                    next_close_pending
);

  // outputs of either version
  typedef struct packed {
    logic [4:0]                      weak_threshold;
    logic                            flush_start;
    logic                            decided;
    logic                            open_now;
    logic                            close_now;
    logic [CKPT_W-1:0]               open_id;
    logic [CKPT_W-1:0]               new_id;
    logic [SLOTS-1:0]                new_slots;
    logic [BRANCH_LANES-1:0]         open_at_lane;
    logic [CKPT_W-1:0]               verdict_ckpt;
    logic [SLOT_W-1:0]               verdict_open_slot;
    logic [BRANCH_LANES-1:0]         verdict_branch_own;
    logic [BRANCH_LANES*CKPT_W-1:0]  verdict_branch_ckpt;
    logic [BRANCH_LANES*TOKEN_W-1:0] verdict_branch_token;
    logic [CKPTS-1:0]                live;
    logic [CKPT_W-1:0]               head;
    logic [CKPTS-1:0]                squash_closed;
    logic                            commit_valid;
    logic [CKPT_W-1:0]               commit_id;
    logic                            throttle_stall;
    logic                            cap_stall;
  } ring_outputs_t;

  ring_outputs_t reference_out;
  ring_outputs_t revised_out;
  logic          reset_done;

  // The script moves the flops on step onto the solver's own step, because the
  // SystemVerilog reader has no global clocking.
  logic          step;

  proof_clock harness (.step, .clk, .rst, .reset_done);

  // both ring versions on the same inputs
  cru_ckpt_ring_gated_arrays #(.PHYS_REGS(PHYS_REGS)) reference (
    .*,
    .weak_threshold       (reference_out.weak_threshold),
    .flush_start          (reference_out.flush_start),
    .decided              (reference_out.decided),
    .open_now             (reference_out.open_now),
    .close_now            (reference_out.close_now),
    .open_id              (reference_out.open_id),
    .new_id               (reference_out.new_id),
    .new_slots            (reference_out.new_slots),
    .open_at_lane         (reference_out.open_at_lane),
    .verdict_ckpt         (reference_out.verdict_ckpt),
    .verdict_open_slot    (reference_out.verdict_open_slot),
    .verdict_branch_own   (reference_out.verdict_branch_own),
    .verdict_branch_ckpt  (reference_out.verdict_branch_ckpt),
    .verdict_branch_token (reference_out.verdict_branch_token),
    .live                 (reference_out.live),
    .head                 (reference_out.head),
    .squash_closed        (reference_out.squash_closed),
    .commit_valid         (reference_out.commit_valid),
    .commit_id            (reference_out.commit_id),
    .throttle_stall       (reference_out.throttle_stall),
    .cap_stall            (reference_out.cap_stall)
  );

  cru_ckpt_ring #(.PHYS_REGS(PHYS_REGS)) revised (
    .*,
    .weak_threshold       (revised_out.weak_threshold),
    .flush_start          (revised_out.flush_start),
    .decided              (revised_out.decided),
    .open_now             (revised_out.open_now),
    .close_now            (revised_out.close_now),
    .open_id              (revised_out.open_id),
    .new_id               (revised_out.new_id),
    .new_slots            (revised_out.new_slots),
    .open_at_lane         (revised_out.open_at_lane),
    .verdict_ckpt         (revised_out.verdict_ckpt),
    .verdict_open_slot    (revised_out.verdict_open_slot),
    .verdict_branch_own   (revised_out.verdict_branch_own),
    .verdict_branch_ckpt  (revised_out.verdict_branch_ckpt),
    .verdict_branch_token (revised_out.verdict_branch_token),
    .live                 (revised_out.live),
    .head                 (revised_out.head),
    .squash_closed        (revised_out.squash_closed),
    .commit_valid         (revised_out.commit_valid),
    .commit_id            (revised_out.commit_id),
    .throttle_stall       (revised_out.throttle_stall),
    .cap_stall            (revised_out.cap_stall)
  );

  // compare the outputs and the registers outside the ID blocks
  logic ring_same;
  logic ring_same_past = 1'b1;

  assign ring_same = reference_out == revised_out
                     && reference.stall_limit_q == revised.stall_limit_q
                     && reference.forced_interval_q == revised.forced_interval_q
                     && reference.opened_last_q == revised.opened_last_q
                     && reference.restored_empty_q == revised.restored_empty_q
                     && reference.held_instr_q == revised.held_instr_q
                     && reference.held_alloc_q == revised.held_alloc_q
                     && reference.total_q == revised.total_q;

  always_comb begin
    if (reset_done) begin
      outputs_equal: assert (reference_out == revised_out);
      config_equal: assert (reference.stall_limit_q == revised.stall_limit_q
                            && reference.forced_interval_q == revised.forced_interval_q);
      ring_equal: assert (reference.opened_last_q == revised.opened_last_q
                          && reference.restored_empty_q == revised.restored_empty_q);
      held_equal: assert (reference.held_instr_q == revised.held_instr_q
                          && reference.held_alloc_q == revised.held_alloc_q);
      total_equal: assert (reference.total_q == revised.total_q);
    end
  end

  // compare each ID's counts
  logic [CKPTS-1:0] id_same;
  logic [CKPTS-1:0] id_same_past = '1;

  for (genvar id = 0; id < CKPTS; id++) begin : g_id
    assign id_same[id] = reference.added_q[id] == revised.g_pending[id].pending_added_q
                         && reference.completed_q[id] == revised.g_pending[id].pending_completed_q
                         && reference.older_total_q[id] == revised.g_older[id].older_q;

    always_comb begin
      if (reset_done) begin
        added_equal: assert (reference.added_q[id] == revised.g_pending[id].pending_added_q);
        completed_equal: assert (reference.completed_q[id] == revised.g_pending[id].pending_completed_q);
        older_equal: assert (reference.older_total_q[id] == revised.g_older[id].older_q);
      end
    end
  end

  // As one proof the ring did not close. The script proves the checks above in groups, the
  // ring's own or one ID's at a time, and every group may assume that all checks held on the
  // solver's step before. Assuming them in the same step would let two groups prove each
  // other, so the assumption is delayed by one step.
  always_ff @(posedge step) begin
    ring_same_past <= ring_same | ~reset_done;
    id_same_past <= id_same | {CKPTS{~reset_done}};
  end

  always_comb begin
    checks_held_before: assume (ring_same_past && &id_same_past);
  end

endmodule
