// Register reclamation

module cru_reclaim
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  // bundle in the decision stage
  input  logic                        decide_valid,
  input  logic                        decided,
  input  logic [SLOTS-1:0]            decide_alloc,
  input  logic [SLOTS*TAG_W-1:0]      decide_dst_new,
  input  logic [SLOTS*TAG_W-1:0]      decide_dst_old,
  input  logic [SLOTS-1:0]            new_slots,
  input  logic                        open_now,
  input  logic                        close_now,
  input  logic [CKPT_W-1:0]           close_id,

  // recovery
  input  logic                        recover,
  input  logic [CKPT_W-1:0]           recover_id,
  input  logic [CKPTS-1:0]            squash_closed,

  // commit
  input  logic                        commit_valid,
  input  logic [CKPT_W-1:0]           commit_id,

  // reader counts
  input  logic [PHYS_REGS-1:0]        reader_zero,

  output logic [CKPTS-1:0]            next_close_pending,
  output logic [FREE_LANES-1:0]       free_valid,
  output logic [FREE_LANES*TAG_W-1:0] free_tag
);

  localparam int BANKS = vec_banks(PHYS_REGS);
  localparam int ROW_W = BANKS * VEC_BANK_W;
  localparam int ROWS = 2 * CKPTS;
  localparam int GROUP = (PHYS_REGS + FREE_LANES - 1) / FREE_LANES;
  localparam int POS_W = $clog2(GROUP);
  localparam logic [2:0] HOLD_CYCLES = 3'd5;

  // slot vectors of the decided bundle
  logic [PHYS_REGS-1:0]  alloc_slot [SLOTS];
  logic [PHYS_REGS-1:0]  overwrite_slot [SLOTS];
  logic [PHYS_REGS-1:0]  alloc_before;
  logic [PHYS_REGS-1:0]  alloc_after;
  logic [PHYS_REGS-1:0]  alloc_all;
  logic [PHYS_REGS-1:0]  overwrite_before;
  logic [PHYS_REGS-1:0]  overwrite_after;
  logic [PHYS_REGS-1:0]  overwrite_all;

  // open checkpoint and close buffer
  logic                  accumulator_clk;
  logic                  close_clk;
  logic [PHYS_REGS-1:0]  alloc_accumulator_q;
  logic [PHYS_REGS-1:0]  overwrite_accumulator_q;
  logic [PHYS_REGS-1:0]  close_alloc_q;
  logic [PHYS_REGS-1:0]  close_overwrite_q;
  logic [CKPTS-1:0]      half_q;

  // squash walk and commit reads
  logic [ROWS-1:0]       walk_pending_q;
  logic [ROWS-1:0]       walk_set;
  logic [ROWS-1:0]       walk_clear;
  logic [CKPT_W-1:0]     walk_first_q;
  logic [VEC_ROW_W-1:0]  lowest_row;
  logic [VEC_ROW_W-1:0]  walk_row;
  logic                  walk_any;
  logic [CKPTS-1:0]      commit_pending_q;
  logic [CKPTS-1:0]      commit_half_q;
  logic [CKPT_W-1:0]     commit_pointer_q;
  logic                  commit_ready;

  // vector store port
  logic                  issue_walk;
  logic                  issue_commit;
  logic                  port_ce_q;
  logic                  port_we_q;
  logic [VEC_ROW_W-1:0]  port_row_q;
  logic                  port_walk_q;
  logic                  port_commit_q;
  logic                  data_walk_q;
  logic                  data_commit_q;
  logic [ROW_W-1:0]      write_row;
  // Spare columns of the last bank are unused at some register counts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_W-1:0]      read_row;
  /* verilator lint_on UNUSEDSIGNAL */

  // recovery hold
  logic                  hold_clk;
  logic [PHYS_REGS-1:0]  hold_q;
  logic [2:0]            hold_timer_q;
  logic                  route_to_hold;
  logic                  release_hold;
  logic [PHYS_REGS-1:0]  walk_free;
  logic [PHYS_REGS-1:0]  commit_free;
  logic [PHYS_REGS-1:0]  recovery_free;

  // free-pending vector and picker
  logic [PHYS_REGS-1:0]  free_pending_q;
  logic [PHYS_REGS-1:0]  candidate;
  logic [PHYS_REGS-1:0]  picked;
  logic [GROUP-1:0]      group_bits [FREE_LANES];
  logic [GROUP-1:0]      group_after [FREE_LANES];
  logic [GROUP-1:0]      group_pick [FREE_LANES];
  logic [POS_W-1:0]      pick_position [FREE_LANES];
  logic [POS_W-1:0]      last_position_q [FREE_LANES];
  logic [FREE_LANES-1:0] pick_valid;
  logic [TAG_W-1:0]      pick_tag [FREE_LANES];

  // lowest set bit with a log-depth prefix
  function automatic logic [GROUP-1:0] lowest_one(input logic [GROUP-1:0] bits);
    logic [GROUP-1:0] below;
    below = bits << 1;
    for (int step = 1; step < GROUP; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  // decode the slot tags
  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int tag = 0; tag < PHYS_REGS; tag++) begin
        alloc_slot[slot][tag] = decide_alloc[slot] && decide_dst_new[TAG_W*slot +: TAG_W] == TAG_W'(tag);
        overwrite_slot[slot][tag] = decide_alloc[slot] && decide_dst_old[TAG_W*slot +: TAG_W] == TAG_W'(tag);
      end
    end
  end

  // split by the opening slot
  always_comb begin
    alloc_before = '0;
    alloc_after = '0;
    overwrite_before = '0;
    overwrite_after = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (new_slots[slot]) begin
        alloc_after = alloc_after | alloc_slot[slot];
        overwrite_after = overwrite_after | overwrite_slot[slot];
      end else begin
        alloc_before = alloc_before | alloc_slot[slot];
        overwrite_before = overwrite_before | overwrite_slot[slot];
      end
    end
    alloc_all = '0;
    overwrite_all = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      alloc_all = alloc_all | alloc_slot[slot];
      overwrite_all = overwrite_all | overwrite_slot[slot];
    end
  end

  // accumulate the open checkpoint
  cru_clock_gate accumulator_gate (
    .clk     (clk),
    .en      (decide_valid | recover | rst),
    .test_en (scan_en),
    .gclk    (accumulator_clk)
  );

  always_ff @(posedge accumulator_clk) begin
    if (rst || recover) begin
      alloc_accumulator_q <= '0;
      overwrite_accumulator_q <= '0;
    end else if (open_now) begin
      alloc_accumulator_q <= alloc_after;
      overwrite_accumulator_q <= overwrite_after;
    end else if (decided) begin
      alloc_accumulator_q <= alloc_accumulator_q | alloc_all;
      overwrite_accumulator_q <= overwrite_accumulator_q | overwrite_all;
    end
  end

  // load the close buffer
  cru_clock_gate close_gate (
    .clk     (clk),
    .en      (close_now),
    .test_en (scan_en),
    .gclk    (close_clk)
  );

  always_ff @(posedge close_clk) begin
    close_alloc_q <= alloc_accumulator_q | alloc_before;
    close_overwrite_q <= overwrite_accumulator_q | overwrite_before;
  end

  // toggle the half at each close
  always_ff @(posedge clk) begin
    if (rst) begin
      half_q <= '0;
    end else if (close_now) begin
      half_q[close_id] <= ~half_q[close_id];
    end
  end

  // queue last-written rows of squashed checkpoints
  always_comb begin
    for (int id = 0; id < CKPTS; id++) begin
      walk_set[id] = recover & squash_closed[id] & half_q[id];
      walk_set[CKPTS + id] = recover & squash_closed[id] & ~half_q[id];
      next_close_pending[id] = walk_pending_q[{half_q[id], CKPT_W'(id)}];
    end
  end

  // choose the walk row, restored checkpoint first
  always_comb begin
    lowest_row = '0;
    for (int row = ROWS - 1; row >= 0; row--) begin
      if (walk_pending_q[row]) begin
        lowest_row = VEC_ROW_W'(row);
      end
    end
    walk_any = |walk_pending_q;
    walk_row = lowest_row;
    if (walk_pending_q[{1'b1, walk_first_q}]) begin
      walk_row = {1'b1, walk_first_q};
    end
    if (walk_pending_q[{1'b0, walk_first_q}]) begin
      walk_row = {1'b0, walk_first_q};
    end
  end

  // arbitrate the port: close write, walk read, commit read
  assign commit_ready = commit_pending_q[commit_pointer_q];
  assign issue_walk = ~close_now & walk_any;
  assign issue_commit = ~close_now & ~walk_any & commit_ready;

  always_comb begin
    walk_clear = '0;
    if (issue_walk) begin
      walk_clear[walk_row] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_pending_q <= '0;
      walk_first_q <= '0;
      commit_pending_q <= '0;
      commit_half_q <= '0;
      commit_pointer_q <= '0;
    end else begin
      walk_pending_q <= (walk_pending_q & ~walk_clear) | walk_set;
      if (recover) begin
        walk_first_q <= recover_id;
      end
      if (issue_commit) begin
        commit_pending_q[commit_pointer_q] <= 1'b0;
        commit_pointer_q <= commit_pointer_q + 1'b1;
      end
      if (commit_valid) begin
        commit_pending_q[commit_id] <= 1'b1;
        commit_half_q[commit_id] <= ~half_q[commit_id];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_ce_q <= 1'b0;
      port_we_q <= 1'b0;
      port_walk_q <= 1'b0;
      port_commit_q <= 1'b0;
      data_walk_q <= 1'b0;
      data_commit_q <= 1'b0;
    end else begin
      port_ce_q <= close_now | issue_walk | issue_commit;
      port_we_q <= close_now;
      port_walk_q <= issue_walk;
      port_commit_q <= issue_commit;
      data_walk_q <= port_walk_q;
      data_commit_q <= port_commit_q;
    end
  end

  always_ff @(posedge clk) begin
    if (close_now) begin
      port_row_q <= {half_q[close_id], close_id};
    end else if (issue_walk) begin
      port_row_q <= walk_row;
    end else begin
      port_row_q <= {commit_half_q[commit_pointer_q], commit_pointer_q};
    end
  end

  // vector store banks
  assign write_row = ROW_W'({close_overwrite_q, close_alloc_q});

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    cru_vec_bank vec_bank (
      .clk   (clk),
      .ce    (port_ce_q),
      .we    (port_we_q),
      .addr  (port_row_q),
      .wdata (write_row[VEC_BANK_W*bank +: VEC_BANK_W]),
      .rdata (read_row[VEC_BANK_W*bank +: VEC_BANK_W])
    );
  end

  // take read rows apart
  assign walk_free = data_walk_q ? read_row[PHYS_REGS-1:0] : '0;
  assign commit_free = data_commit_q ? read_row[2*PHYS_REGS-1:PHYS_REGS] : '0;

  // Recovery frees wait in the hold until the reader counts include every
  // source of the squashed bundles, five cycles after the last accepted mispredict.
  assign recovery_free = walk_free | ((decide_valid & ~decided) ? alloc_all : '0) | (recover ? alloc_accumulator_q : '0);
  assign route_to_hold = recover | (hold_timer_q > 3'd1);
  assign release_hold = ~recover & (hold_timer_q == 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_timer_q <= '0;
    end else if (recover) begin
      hold_timer_q <= HOLD_CYCLES;
    end else if (hold_timer_q != '0) begin
      hold_timer_q <= hold_timer_q - 1'b1;
    end
  end

  cru_clock_gate hold_gate (
    .clk     (clk),
    .en      (route_to_hold | release_hold | rst),
    .test_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst || release_hold) begin
      hold_q <= '0;
    end else begin
      hold_q <= hold_q | recovery_free;
    end
  end

  // pick up to six registers
  assign candidate = free_pending_q & reader_zero;

  // Each lane starts its search above its last pick and wraps to its lowest tag. A fixed
  // lowest-first order would hold back a higher tag for as long as lower ones keep coming.
  always_comb begin
    picked = '0;
    for (int lane = 0; lane < FREE_LANES; lane++) begin
      group_bits[lane] = '0;
      group_after[lane] = '0;
      for (int position = 0; position < GROUP; position++) begin
        if (FREE_LANES * position + lane < PHYS_REGS) begin
          group_bits[lane][position] = candidate[FREE_LANES*position+lane];
          group_after[lane][position] = candidate[FREE_LANES*position+lane]
                                        && POS_W'(position) > last_position_q[lane];
        end
      end
      group_pick[lane] = |group_after[lane] ? lowest_one(group_after[lane]) : lowest_one(group_bits[lane]);
      pick_valid[lane] = |group_bits[lane];
      pick_tag[lane] = '0;
      pick_position[lane] = '0;
      for (int position = 0; position < GROUP; position++) begin
        if (FREE_LANES * position + lane < PHYS_REGS) begin
          if (group_pick[lane][position]) begin
            pick_tag[lane] = pick_tag[lane] | TAG_W'(FREE_LANES * position + lane);
            pick_position[lane] = pick_position[lane] | POS_W'(position);
          end
          picked[FREE_LANES*position+lane] = group_pick[lane][position];
        end
      end
    end
  end

  // last pick of each lane, all ones after reset so that the first search starts at the lowest tag
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < FREE_LANES; lane++) begin
      if (rst) begin
        last_position_q[lane] <= '1;
      end else if (pick_valid[lane]) begin
        last_position_q[lane] <= pick_position[lane];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_valid <= '0;
    end else begin
      free_valid <= pick_valid;
    end
    for (int lane = 0; lane < FREE_LANES; lane++) begin
      free_tag[TAG_W*lane +: TAG_W] <= pick_tag[lane];
    end
  end

  // free-pending vector
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tag = 0; tag < PHYS_REGS; tag++) begin
        free_pending_q[tag] <= tag >= ARCH_REGS;
      end
    end else begin
      free_pending_q <= (free_pending_q & ~picked)
                        | commit_free
                        | (route_to_hold ? '0 : recovery_free)
                        | (release_hold ? hold_q : '0);
    end
  end

endmodule
