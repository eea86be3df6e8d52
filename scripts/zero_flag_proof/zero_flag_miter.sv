// Zero flag miter

module zero_flag_miter
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic [11:0]  inc_valid,
  input logic [107:0] inc_tag,
  input logic [11:0]  dec_valid,
  input logic [107:0] dec_tag
);

  localparam int REGIONS = 4;
  localparam int REGION_SIZE = (PHYS_REGS + REGIONS - 1) / REGIONS;

  logic [PHYS_REGS-1:0] zero_registered;
  logic [PHYS_REGS-1:0] zero_decoded;

  // both counter versions on the same inputs
  cru_reader_count_registered #(.PHYS_REGS(PHYS_REGS)) registered (
    .clk,
    .rst,
    .scan_en,
    .inc_valid,
    .inc_tag,
    .dec_valid,
    .dec_tag,
    .zero_q (zero_registered)
  );

  cru_reader_count #(.PHYS_REGS(PHYS_REGS)) decoded (
    .clk,
    .rst,
    .scan_en,
    .inc_valid,
    .inc_tag,
    .dec_valid,
    .dec_tag,
    .zero_q (zero_decoded)
  );

  // The script moves the flops on step onto the solver's own step, because the
  // SystemVerilog reader has no global clocking.
  logic step;
  logic started = 1'b0;
  logic clk_past;

  always_ff @(posedge step) begin
    started <= 1'b1;
    clk_past <= clk;
  end

  // start the clock low and toggle it every step
  always_comb begin
    if (!started) begin
      clock_starts_low: assume (!clk);
    end else begin
      clock_toggles: assume (clk != clk_past);
    end
  end

  // hold reset until the first rising edge
  logic reset_done = 1'b0;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_done <= 1'b1;
    end
  end

  always_comb begin
    if (!reset_done) begin
      reset_first: assume (rst);
    end
  end

  // The flag check alone is not inductive. The checks on the tag copies, deltas and
  // counts hold from reset as well and tie the two versions' state together.
  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    localparam int FIRST = region * REGION_SIZE;
    localparam int END = (FIRST + REGION_SIZE < PHYS_REGS) ? FIRST + REGION_SIZE : PHYS_REGS;

    // relate the tag copies
    always_comb begin
      if (reset_done) begin
        valid_equal: assert (
          registered.g_region[region].inc_valid_q == decoded.g_region[region].inc_valid_q
          && registered.g_region[region].dec_valid_q == decoded.g_region[region].dec_valid_q);
      end
    end

    for (genvar lane = 0; lane < SRCS; lane++) begin : g_lane
      always_comb begin
        if (reset_done && registered.g_region[region].inc_valid_q[lane]) begin
          inc_tag_equal: assert (registered.g_region[region].inc_tag_q[TAG_W*lane +: TAG_W]
                                 == decoded.g_region[region].inc_tag_q[TAG_W*lane +: TAG_W]);
        end
        if (reset_done && registered.g_region[region].dec_valid_q[lane]) begin
          dec_tag_equal: assert (registered.g_region[region].dec_tag_q[TAG_W*lane +: TAG_W]
                                 == decoded.g_region[region].dec_tag_q[TAG_W*lane +: TAG_W]);
        end
      end
    end

    // compare each flag and relate its counter
    for (genvar row = FIRST / 8; row <= (END - 1) / 8; row++) begin : g_row
      localparam int ROW_FIRST = (row * 8 > FIRST) ? row * 8 : FIRST;
      localparam int ROW_END = (row * 8 + 8 < END) ? row * 8 + 8 : END;

      for (genvar index = ROW_FIRST; index < ROW_END; index++) begin : g_counter
        always_comb begin
          if (reset_done) begin
            flag_equal: assert (zero_registered[index] == zero_decoded[index]);
            delta_equal: assert (registered.g_region[region].g_counter[index].delta_q
                                 == decoded.g_region[region].g_counter[index].delta_q);
            count_equal: assert (registered.g_region[region].g_counter[index].count_q
                                 == decoded.g_region[region].g_counter[index].count_q);
            flag_is_zero_count: assert (
              zero_registered[index] == (registered.g_region[region].g_counter[index].count_q == '0));
          end
        end
      end
    end
  end

endmodule
