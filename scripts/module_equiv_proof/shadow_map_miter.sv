// Shadow map miter

module shadow_map_miter
  import cru_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         upd_valid,
  input logic [5:0]   upd_dst_valid,
  input logic [29:0]  upd_dst_arch,
  input logic [53:0]  upd_dst_new,
  input logic         restore_valid,
  input logic [287:0] restore_map
);

  logic [287:0] reference_map;
  logic [287:0] revised_map;
  logic         reset_done;

  // The script moves the flops on step onto the solver's own step, because the
  // SystemVerilog reader has no global clocking.
  logic         step;

  proof_clock harness (.step, .clk, .rst, .reset_done);

  // both map versions on the same inputs
  cru_shadow_map_gated_arrays reference (.*, .map_q (reference_map));
  cru_shadow_map revised (.*, .map_q (revised_map));

  // The map is the whole state of either version, so each entry's check is inductive alone.
  for (genvar entry = 0; entry < ARCH_REGS; entry++) begin : g_entry
    always_comb begin
      if (reset_done) begin
        entry_equal: assert (reference_map[TAG_W*entry +: TAG_W] == revised_map[TAG_W*entry +: TAG_W]);
      end
    end
  end

endmodule
