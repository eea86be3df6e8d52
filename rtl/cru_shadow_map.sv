// Shadow rename map

module cru_shadow_map
  import cru_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         upd_valid,
  input  logic [5:0]   upd_dst_valid,
  input  logic [29:0]  upd_dst_arch,
  input  logic [53:0]  upd_dst_new,
  input  logic         restore_valid,
  input  logic [287:0] restore_map,
  output logic [287:0] map_q
);

  logic [287:0]         map_next;
  logic [ARCH_REGS-1:0] entry_write;
  logic [ARCH_REGS-1:0] entry_gclk;

  // apply the bundle in slot order
  always_comb begin
    for (int entry = 0; entry < ARCH_REGS; entry++) begin
      map_next[TAG_W*entry +: TAG_W] = map_q[TAG_W*entry +: TAG_W];
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (upd_dst_valid[slot] && upd_dst_arch[ARCH_W*slot +: ARCH_W] == ARCH_W'(entry)) begin
          map_next[TAG_W*entry +: TAG_W] = upd_dst_new[TAG_W*slot +: TAG_W];
        end
      end
    end
  end

  // find the entries that the bundle writes
  always_comb begin
    for (int entry = 0; entry < ARCH_REGS; entry++) begin
      entry_write[entry] = 1'b0;
      for (int slot = 0; slot < SLOTS; slot++) begin
        entry_write[entry] |= upd_dst_valid[slot] && upd_dst_arch[ARCH_W*slot +: ARCH_W] == ARCH_W'(entry);
      end
    end
  end

  // Hold each entry on its own gated clock. The enable leaves out the bundle's valid, which only narrows it, to
  // keep the decision's kill path off the gates.
  for (genvar entry = 0; entry < ARCH_REGS; entry++) begin : g_entry
    logic [TAG_W-1:0] entry_q;

    cru_clock_gate entry_gate (
      .clk     (clk),
      .en      (rst | restore_valid | entry_write[entry]),
      .test_en (scan_en),
      .gclk    (entry_gclk[entry])
    );

    always_ff @(posedge entry_gclk[entry]) begin
      if (rst) begin
        entry_q <= TAG_W'(entry);
      end else if (restore_valid) begin
        entry_q <= restore_map[TAG_W*entry +: TAG_W];
      end else if (upd_valid) begin
        entry_q <= map_next[TAG_W*entry +: TAG_W];
      end
    end

    assign map_q[TAG_W*entry +: TAG_W] = entry_q;
  end

endmodule
