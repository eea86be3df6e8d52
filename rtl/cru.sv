// Buncrana-CRU top

module cru
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  // rename bundle
  input  logic         ren_valid,
  input  logic [5:0]   ren_slot_valid,
  input  logic [287:0] ren_pc,
  input  logic [5:0]   ren_branch,
  input  logic [95:0]  ren_hist,
  input  logic [5:0]   ren_dst_valid,
  input  logic [29:0]  ren_dst_arch,
  input  logic [53:0]  ren_dst_new,
  input  logic [53:0]  ren_dst_old,
  input  logic [11:0]  ren_src_valid,
  input  logic [107:0] ren_src_tag,
  input  logic         ren_csr,
  output logic         ren_stall,

  // scheduler pipes
  input  logic [11:0]  sch_read_valid,
  input  logic [107:0] sch_read_tag,
  input  logic [7:0]   sch_done_valid,
  input  logic [39:0]  sch_done_ckpt,
  input  logic [1:0]   sch_br_valid,
  input  logic [1:0]   sch_br_mispredict,
  input  logic [9:0]   sch_br_ckpt,
  input  logic [35:0]  sch_br_token,

  // verdicts
  output logic         vd_valid,
  output logic [4:0]   vd_ckpt,
  output logic         vd_open,
  output logic [2:0]   vd_open_slot,
  output logic [1:0]   vd_br_valid,
  output logic [5:0]   vd_br_slot,
  output logic [1:0]   vd_br_weak,
  output logic [1:0]   vd_br_own,
  output logic [9:0]   vd_br_ckpt,
  output logic [35:0]  vd_br_token,

  // restore
  output logic         rc_valid,
  output logic [4:0]   rc_ckpt,
  output logic [287:0] rc_map,
  output logic [47:0]  rc_pc,

  // free registers
  output logic [5:0]   fr_valid,
  output logic [53:0]  fr_tag,

  // scan
  input  logic         scan_en,
  // Chains are stitched after placement, so the scan input has no load here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [11:0]  scan_out
);

  // internal reset
  logic                             rst;

  // pin registers
  logic                             pin_bundle_valid;
  logic [SLOTS-1:0]                 pin_slot_valid;
  logic [SLOTS*PC_W-1:0]            pin_pc;
  logic [SLOTS-1:0]                 pin_branch;
  logic [SLOTS*HIST_W-1:0]          pin_hist;
  logic [SLOTS-1:0]                 pin_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          pin_dst_arch;
  logic [SLOTS*TAG_W-1:0]           pin_dst_new;
  logic [SLOTS*TAG_W-1:0]           pin_dst_old;
  logic [SRCS-1:0]                  pin_src_valid;
  logic [SRCS*TAG_W-1:0]            pin_src_tag;
  logic                             pin_csr;
  logic [READ_LANES-1:0]            pin_read_valid;
  logic [READ_LANES*TAG_W-1:0]      pin_read_tag;
  logic [DONE_LANES-1:0]            pin_done_valid;
  logic [DONE_LANES*CKPT_W-1:0]     pin_done_ckpt;
  logic [BRANCH_LANES-1:0]          pin_resolve_valid;
  logic [BRANCH_LANES-1:0]          pin_resolve_mispredict;
  logic [BRANCH_LANES*CKPT_W-1:0]   pin_resolve_ckpt;
  logic [BRANCH_LANES*TOKEN_W-1:0]  pin_resolve_token;

  // P stage
  logic [SLOTS-1:0]                 pin_instr;
  logic                             pin_kill;
  logic                             csr_write;
  logic [SRCS-1:0]                  source_valid;
  logic [BRANCH_LANES-1:0]          resolve_unprotected;

  // stage 2
  logic                             stage2_clk;
  logic                             stage2_valid;
  logic                             stage2_killed;
  logic [SLOTS-1:0]                 stage2_instr;
  logic [SLOTS-1:0]                 stage2_branch;
  logic [SLOTS-1:0]                 stage2_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          stage2_dst_arch;
  logic [SLOTS*TAG_W-1:0]           stage2_dst_new;
  logic [SLOTS*TAG_W-1:0]           stage2_dst_old;
  logic [SLOTS*PC_W-1:0]            stage2_pc;
  logic [SLOTS-1:0]                 stage2_alloc;
  logic [SLOT_W-1:0]                first_slot;
  logic [SLOT_W-1:0]                lane0_slot;
  logic [SLOT_W-1:0]                lane1_slot;
  logic [SLOTS-1:0]                 from_lane0;
  logic [SLOTS-1:0]                 from_lane1;

  // decision stage
  logic                             decide_clk;
  logic                             decide_valid;
  logic                             decide_killed;
  logic                             decide_kill;
  logic [SLOTS-1:0]                 decide_instr;
  logic [SLOTS-1:0]                 decide_alloc;
  logic [SLOTS*ARCH_W-1:0]          decide_dst_arch;
  logic [SLOTS*TAG_W-1:0]           decide_dst_new;
  logic [SLOTS*TAG_W-1:0]           decide_dst_old;
  logic [SLOT_W-1:0]                decide_first_slot;
  logic                             decide_lane0_first;
  logic [SLOTS-1:0]                 decide_from_lane0;
  logic [SLOTS-1:0]                 decide_from_lane1;
  logic [SLOT_W-1:0]                decide_instr_total;
  logic [SLOT_W-1:0]                decide_instr_from_lane0;
  logic [SLOT_W-1:0]                decide_instr_from_lane1;
  logic [SLOT_W-1:0]                decide_alloc_total;
  logic [SLOT_W-1:0]                decide_alloc_from_lane0;
  logic [SLOT_W-1:0]                decide_alloc_from_lane1;
  logic [PC_W-1:0]                  decide_pc_first;
  logic [PC_W-1:0]                  decide_pc_lane0;
  logic [PC_W-1:0]                  decide_pc_lane1;

  // estimator lanes
  logic [BRANCH_LANES-1:0]          lane_valid;
  logic [BRANCH_LANES*SLOT_W-1:0]   lane_slot;
  logic [BRANCH_LANES-1:0]          lane_weak;
  logic [BRANCH_LANES*EST_IDX_W-1:0] lane_index;
  logic [BRANCH_LANES*EST_VALUE_W-1:0] lane_value;
  logic [4:0]                       weak_threshold;
  logic                             flush_start;

  // ring decision
  logic                             decided;
  logic                             open_now;
  logic                             close_now;
  logic [CKPT_W-1:0]                open_id;
  logic [CKPT_W-1:0]                new_id;
  logic [SLOTS-1:0]                 new_slots;
  logic [BRANCH_LANES-1:0]          open_at_lane;
  logic [CKPT_W-1:0]                verdict_ckpt;
  logic [SLOT_W-1:0]                verdict_open_slot;
  logic [BRANCH_LANES-1:0]          verdict_branch_own;
  logic [BRANCH_LANES*CKPT_W-1:0]   verdict_branch_ckpt;
  logic [BRANCH_LANES*TOKEN_W-1:0]  verdict_branch_token;
  logic [CKPTS-1:0]                 live;
  logic [CKPT_W-1:0]                head;
  logic [CKPTS-1:0]                 squash_closed;
  logic [CKPTS-1:0]                 next_close_pending;
  logic                             commit_valid;
  logic [CKPT_W-1:0]                commit_id;
  logic                             throttle_stall;
  logic                             cap_stall;

  // recovery
  logic                             recover;
  logic                             recover_lane;
  logic [CKPT_W-1:0]                recover_id;
  logic                             kill_window;
  logic                             commit_block;
  logic                             restore_valid;
  logic [CKPT_W-1:0]                restore_id;
  logic [MAP_W-1:0]                 restore_map;
  logic [PC_W-1:0]                  restore_pc;
  logic                             restore_clk;

  // snapshot capture
  logic                             capture_clk;
  logic                             capture_valid;
  logic [CKPT_W-1:0]                capture_id;
  logic [MAP_W-1:0]                 capture_base_map;
  logic [SLOTS-1:0]                 capture_dst_valid;
  logic [SLOTS*ARCH_W-1:0]          capture_dst_arch;
  logic [SLOTS*TAG_W-1:0]           capture_dst_new;
  logic [PC_W-1:0]                  capture_pc;
  logic [MAP_W-1:0]                 shadow_map;

  // reader counts
  logic [PHYS_REGS-1:0]             reader_zero;

  // lowest set slot
  function automatic logic [SLOT_W-1:0] first_of(input logic [SLOTS-1:0] bits);
    logic [SLOT_W-1:0] slot_index;
    slot_index = '0;
    for (int slot = SLOTS - 1; slot >= 0; slot--) begin
      if (bits[slot]) begin
        slot_index = SLOT_W'(slot);
      end
    end
    return slot_index;
  endfunction

  // slots at or above a slot
  function automatic logic [SLOTS-1:0] from_slot(input logic [SLOT_W-1:0] slot_index);
    logic [SLOTS-1:0] mask;
    for (int slot = 0; slot < SLOTS; slot++) begin
      mask[slot] = SLOT_W'(slot) >= slot_index;
    end
    return mask;
  endfunction

  // count set slots
  function automatic logic [SLOT_W-1:0] count_of(input logic [SLOTS-1:0] bits);
    logic [SLOT_W-1:0] total;
    total = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      total = total + SLOT_W'(bits[slot]);
    end
    return total;
  endfunction

  // register the pins
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
    pin_bundle_valid <= ren_valid & ~ren_stall & core_rst_n;
    pin_slot_valid <= ren_slot_valid;
    pin_pc <= ren_pc;
    pin_branch <= ren_branch;
    pin_hist <= ren_hist;
    pin_dst_valid <= ren_dst_valid;
    pin_dst_arch <= ren_dst_arch;
    pin_dst_new <= ren_dst_new;
    pin_dst_old <= ren_dst_old;
    pin_src_valid <= ren_src_valid;
    pin_src_tag <= ren_src_tag;
    pin_csr <= ren_csr;
    pin_read_valid <= sch_read_valid & {READ_LANES{core_rst_n}};
    pin_read_tag <= sch_read_tag;
    pin_done_valid <= sch_done_valid & {DONE_LANES{core_rst_n}};
    pin_done_ckpt <= sch_done_ckpt;
    pin_resolve_valid <= sch_br_valid & {BRANCH_LANES{core_rst_n}};
    pin_resolve_mispredict <= sch_br_mispredict;
    pin_resolve_ckpt <= sch_br_ckpt;
    pin_resolve_token <= sch_br_token;
  end

  // stall the next cycle
  always_ff @(posedge core_clk) begin
    ren_stall <= ~core_rst_n | throttle_stall | cap_stall;
  end

  // classify P stage slots
  assign pin_instr = pin_slot_valid & ~{{(SLOTS-1){1'b0}}, pin_csr};
  assign pin_kill = recover | kill_window;
  assign csr_write = pin_bundle_valid & pin_csr & ~pin_kill;

  always_comb begin
    for (int source = 0; source < SRCS; source++) begin
      source_valid[source] = pin_bundle_valid & pin_instr[source/2] & pin_src_valid[source];
    end
    for (int lane = 0; lane < BRANCH_LANES; lane++) begin
      resolve_unprotected[lane] = pin_resolve_token[TOKEN_W*lane];
    end
  end

  // move the bundle to stage 2
  cru_clock_gate stage2_gate (
    .clk     (core_clk),
    .en      (pin_bundle_valid),
    .test_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      stage2_killed <= 1'b0;
    end else begin
      stage2_valid <= pin_bundle_valid;
      stage2_killed <= pin_kill;
    end
  end

  always_ff @(posedge stage2_clk) begin
    stage2_instr <= pin_instr;
    stage2_branch <= pin_branch & pin_instr;
    stage2_dst_valid <= pin_dst_valid;
    stage2_dst_arch <= pin_dst_arch;
    stage2_dst_new <= pin_dst_new;
    stage2_dst_old <= pin_dst_old;
    stage2_pc <= pin_pc;
  end

  // find the candidate opening slots
  assign stage2_alloc = stage2_instr & stage2_dst_valid;
  assign first_slot = first_of(stage2_instr);
  assign lane0_slot = first_of(stage2_branch);
  assign lane1_slot = first_of(stage2_branch & (stage2_branch - 1'b1));
  assign from_lane0 = stage2_instr & from_slot(lane0_slot);
  assign from_lane1 = stage2_instr & from_slot(lane1_slot);

  // move the bundle to the decision stage
  cru_clock_gate decide_gate (
    .clk     (core_clk),
    .en      (stage2_valid),
    .test_en (scan_en),
    .gclk    (decide_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      decide_valid <= 1'b0;
      decide_killed <= 1'b0;
    end else begin
      decide_valid <= stage2_valid;
      decide_killed <= stage2_killed | recover;
    end
  end

  always_ff @(posedge decide_clk) begin
    decide_instr <= stage2_instr;
    decide_alloc <= stage2_alloc;
    decide_dst_arch <= stage2_dst_arch;
    decide_dst_new <= stage2_dst_new;
    decide_dst_old <= stage2_dst_old;
    decide_first_slot <= first_slot;
    decide_lane0_first <= lane0_slot == first_slot;
    decide_from_lane0 <= from_lane0;
    decide_from_lane1 <= from_lane1;
    decide_instr_total <= count_of(stage2_instr);
    decide_instr_from_lane0 <= count_of(from_lane0);
    decide_instr_from_lane1 <= count_of(from_lane1);
    decide_alloc_total <= count_of(stage2_alloc);
    decide_alloc_from_lane0 <= count_of(stage2_alloc & from_lane0);
    decide_alloc_from_lane1 <= count_of(stage2_alloc & from_lane1);
    decide_pc_first <= stage2_pc[PC_W*first_slot +: PC_W];
    decide_pc_lane0 <= stage2_pc[PC_W*lane0_slot +: PC_W];
    decide_pc_lane1 <= stage2_pc[PC_W*lane1_slot +: PC_W];
  end

  assign decide_kill = decide_killed | recover;

  // estimator
  cru_estimator estimator (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .lk_bundle_valid    (pin_bundle_valid),
    .lk_branch          (pin_branch & pin_instr),
    .lk_pc              (pin_pc),
    .lk_hist            (pin_hist),
    .vd_lane_valid      (lane_valid),
    .vd_lane_slot       (lane_slot),
    .vd_lane_weak       (lane_weak),
    .vd_lane_index      (lane_index),
    .vd_lane_value      (lane_value),
    .cfg_weak_threshold (weak_threshold),
    .cfg_flush_start    (flush_start),
    .up_valid           (pin_resolve_valid),
    .up_mispredict      (pin_resolve_mispredict),
    .up_token           (pin_resolve_token)
  );

  // checkpoint ring
  cru_ckpt_ring #(
    .PHYS_REGS (PHYS_REGS)
  ) ring (
    .clk                     (core_clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .csr_write               (csr_write),
    .csr_number              (pin_dst_arch[ARCH_W-1:0]),
    .csr_value               (pin_pc[CSR_VALUE_W-1:0]),
    .weak_threshold          (weak_threshold),
    .flush_start             (flush_start),
    .decide_valid            (decide_valid),
    .decide_kill             (decide_kill),
    .decide_instr            (decide_instr),
    .decide_first_slot       (decide_first_slot),
    .decide_lane0_first      (decide_lane0_first),
    .decide_from_lane0       (decide_from_lane0),
    .decide_from_lane1       (decide_from_lane1),
    .decide_instr_total      (decide_instr_total),
    .decide_instr_from_lane0 (decide_instr_from_lane0),
    .decide_instr_from_lane1 (decide_instr_from_lane1),
    .decide_alloc_total      (decide_alloc_total),
    .decide_alloc_from_lane0 (decide_alloc_from_lane0),
    .decide_alloc_from_lane1 (decide_alloc_from_lane1),
    .lane_valid              (lane_valid),
    .lane_slot               (lane_slot),
    .lane_weak               (lane_weak),
    .lane_index              (lane_index),
    .lane_value              (lane_value),
    .decided                 (decided),
    .open_now                (open_now),
    .close_now               (close_now),
    .open_id                 (open_id),
    .new_id                  (new_id),
    .new_slots               (new_slots),
    .open_at_lane            (open_at_lane),
    .verdict_ckpt            (verdict_ckpt),
    .verdict_open_slot       (verdict_open_slot),
    .verdict_branch_own      (verdict_branch_own),
    .verdict_branch_ckpt     (verdict_branch_ckpt),
    .verdict_branch_token    (verdict_branch_token),
    .resolve_valid           (pin_resolve_valid),
    .resolve_unprotected     (resolve_unprotected),
    .resolve_ckpt            (pin_resolve_ckpt),
    .done_valid              (pin_done_valid),
    .done_ckpt               (pin_done_ckpt),
    .recover                 (recover),
    .recover_lane            (recover_lane),
    .recover_id              (recover_id),
    .commit_block            (commit_block),
    .live                    (live),
    .head                    (head),
    .squash_closed           (squash_closed),
    .next_close_pending      (next_close_pending),
    .commit_valid            (commit_valid),
    .commit_id               (commit_id),
    .throttle_stall          (throttle_stall),
    .cap_stall               (cap_stall)
  );

  // mispredict recovery
  cru_recovery recovery (
    .clk                (core_clk),
    .rst                (rst),
    .resolve_valid      (pin_resolve_valid),
    .resolve_mispredict (pin_resolve_mispredict),
    .resolve_ckpt       (pin_resolve_ckpt),
    .live               (live),
    .head               (head),
    .recover            (recover),
    .recover_lane       (recover_lane),
    .recover_id         (recover_id),
    .kill_window        (kill_window),
    .commit_block       (commit_block),
    .restore_valid      (restore_valid),
    .restore_id         (restore_id)
  );

  // shadow map
  cru_shadow_map shadow (
    .clk           (core_clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .upd_valid     (decided),
    .upd_dst_valid (decide_alloc),
    .upd_dst_arch  (decide_dst_arch),
    .upd_dst_new   (decide_dst_new),
    .restore_valid (restore_valid),
    .restore_map   (restore_map),
    .map_q         (shadow_map)
  );

  // hold the capture for the snapshot write
  cru_clock_gate capture_gate (
    .clk     (core_clk),
    .en      (open_now),
    .test_en (scan_en),
    .gclk    (capture_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= open_now;
    end
  end

  always_ff @(posedge capture_clk) begin
    capture_id <= new_id;
    capture_base_map <= shadow_map;
    capture_dst_valid <= decide_alloc & ~new_slots;
    capture_dst_arch <= decide_dst_arch;
    capture_dst_new <= decide_dst_new;
    if (open_at_lane[0]) begin
      capture_pc <= decide_pc_lane0;
    end else if (open_at_lane[1]) begin
      capture_pc <= decide_pc_lane1;
    end else begin
      capture_pc <= decide_pc_first;
    end
  end

  // snapshot store
  cru_snapshot snapshot (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cap_valid    (capture_valid),
    .cap_id       (capture_id),
    .cap_base_map (capture_base_map),
    .cap_dst_valid(capture_dst_valid),
    .cap_dst_arch (capture_dst_arch),
    .cap_dst_new  (capture_dst_new),
    .cap_pc       (capture_pc),
    .rd_valid     (recover),
    .rd_id        (recover_id),
    .rd_map       (restore_map),
    .rd_pc        (restore_pc)
  );

  // reader counts
  cru_reader_count #(
    .PHYS_REGS (PHYS_REGS)
  ) readers (
    .clk       (core_clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .inc_valid (source_valid),
    .inc_tag   (pin_src_tag),
    .dec_valid (pin_read_valid),
    .dec_tag   (pin_read_tag),
    .zero_q    (reader_zero)
  );

  // reclamation
  cru_reclaim #(
    .PHYS_REGS (PHYS_REGS)
  ) reclaim (
    .clk                (core_clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .decide_valid       (decide_valid),
    .decided            (decided),
    .decide_alloc       (decide_alloc),
    .decide_dst_new     (decide_dst_new),
    .decide_dst_old     (decide_dst_old),
    .new_slots          (new_slots),
    .open_now           (open_now),
    .close_now          (close_now),
    .close_id           (open_id),
    .recover            (recover),
    .recover_id         (recover_id),
    .squash_closed      (squash_closed),
    .commit_valid       (commit_valid),
    .commit_id          (commit_id),
    .reader_zero        (reader_zero),
    .next_close_pending (next_close_pending),
    .free_valid         (fr_valid),
    .free_tag           (fr_tag)
  );

  // verdict flops
  always_ff @(posedge core_clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
    end else begin
      vd_valid <= decided;
    end
    vd_ckpt <= verdict_ckpt;
    vd_open <= open_now;
    vd_open_slot <= verdict_open_slot;
    vd_br_valid <= lane_valid & {BRANCH_LANES{decided}};
    vd_br_slot <= lane_slot;
    vd_br_weak <= lane_weak;
    vd_br_own <= verdict_branch_own;
    vd_br_ckpt <= verdict_branch_ckpt;
    vd_br_token <= verdict_branch_token;
  end

  // restore flops
  cru_clock_gate restore_gate (
    .clk     (core_clk),
    .en      (restore_valid),
    .test_en (scan_en),
    .gclk    (restore_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      rc_valid <= 1'b0;
    end else begin
      rc_valid <= restore_valid;
    end
  end

  always_ff @(posedge restore_clk) begin
    rc_ckpt <= restore_id;
    rc_map <= restore_map;
    rc_pc <= restore_pc;
  end

  assign scan_out = '0;

endmodule
