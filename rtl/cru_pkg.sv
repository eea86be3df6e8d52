// Buncrana-CRU constants

// Physical registers tracked; 328 brings the synthesized block nearest its planned instance count
`ifndef CRU_PHYS_REGS
`define CRU_PHYS_REGS 328
`endif

package cru_pkg;

  // field widths
  localparam int TAG_W = 9;
  localparam int CKPT_W = 5;
  localparam int SLOT_W = 3;
  localparam int ARCH_W = 5;
  localparam int PC_W = 48;
  localparam int HIST_W = 16;
  localparam int EST_IDX_W = 13;
  localparam int EST_VALUE_W = 4;
  localparam int TOKEN_W = 18;

  // lanes and slots
  localparam int SLOTS = 6;
  localparam int SRCS = 12;
  localparam int BRANCH_LANES = 2;
  localparam int DONE_LANES = 8;
  localparam int READ_LANES = 12;
  localparam int FREE_LANES = 6;

  // architectural map
  localparam int ARCH_REGS = 32;
  localparam int MAP_W = ARCH_REGS * TAG_W;

  // checkpoints
  localparam int CKPTS = 32;
  localparam int PENDING_W = 10;
  localparam int HELD_W = 9;
  localparam int UNPROTECTED_W = 9;

  // configuration registers
  localparam int CSR_VALUE_W = 9;
  localparam logic [ARCH_W-1:0] CSR_WEAK_THRESHOLD = 5'd0;
  localparam logic [ARCH_W-1:0] CSR_STALL_LIMIT = 5'd1;
  localparam logic [ARCH_W-1:0] CSR_FORCED_INTERVAL = 5'd2;
  localparam logic [ARCH_W-1:0] CSR_ESTIMATOR_FLUSH = 5'd3;
  localparam logic [ARCH_W-1:0] CSR_STALL_RELEASE = 5'd4;
  localparam logic [4:0] WEAK_THRESHOLD_RESET = 5'd8;
  localparam logic [7:0] STALL_LIMIT_RESET = 8'd16;
  localparam logic [7:0] STALL_RELEASE_RESET = 8'd255;
  localparam logic [8:0] FORCED_INTERVAL_MAX = 9'd256;

  // vector store
  localparam int VEC_ROW_W = 6;
  localparam int VEC_BANK_W = 256;

  // vector banks for a register count
  function automatic int vec_banks(input int phys_regs);
    return (2 * phys_regs + VEC_BANK_W - 1) / VEC_BANK_W;
  endfunction

endpackage
