// Reader counters

module cru_reader_count
  import cru_pkg::*;
#(
  parameter int PHYS_REGS = `CRU_PHYS_REGS
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,
  input  logic [11:0]          inc_valid,
  input  logic [107:0]         inc_tag,
  input  logic [11:0]          dec_valid,
  input  logic [107:0]         dec_tag,
  output logic [PHYS_REGS-1:0] zero_q
);

  localparam int LANES = SRCS;
  localparam int REGIONS = 4;
  localparam int REGION_SIZE = (PHYS_REGS + REGIONS - 1) / REGIONS;

  // add up to twelve match bits
  function automatic logic [3:0] count_ones(input logic [LANES-1:0] bits);
    logic [1:0] triple [4];
    logic [2:0] pair [2];
    for (int group = 0; group < 4; group++) begin
      triple[group] = 2'(bits[3*group]) + 2'(bits[3*group+1]) + 2'(bits[3*group+2]);
    end
    for (int group = 0; group < 2; group++) begin
      pair[group] = 3'(triple[2*group]) + 3'(triple[2*group+1]);
    end
    return 4'(pair[0]) + 4'(pair[1]);
  endfunction

  // test a tag against a region
  function automatic logic in_region(
    input logic [TAG_W-1:0] tag,
    input logic [TAG_W:0]   first,
    input logic [TAG_W:0]   limit
  );
    return {1'b0, tag} >= first && {1'b0, tag} < limit;
  endfunction

  for (genvar region = 0; region < REGIONS; region++) begin : g_region
    localparam int FIRST = region * REGION_SIZE;
    localparam int END = (FIRST + REGION_SIZE < PHYS_REGS) ? FIRST + REGION_SIZE : PHYS_REGS;
    localparam int ROW_FIRST = FIRST / 8;
    localparam int ROWS = (END - 1) / 8 - ROW_FIRST + 1;
    localparam int PAIRS = (END - FIRST + 1) / 2;

    logic [LANES-1:0]       inc_hit;
    logic [LANES-1:0]       dec_hit;
    logic                   inc_gclk;
    logic                   dec_gclk;
    logic [LANES-1:0]       inc_valid_q;
    logic [LANES-1:0]       dec_valid_q;
    logic [LANES*TAG_W-1:0] inc_tag_q;
    logic [LANES*TAG_W-1:0] dec_tag_q;
    logic [ROWS-1:0]        inc_row [LANES];
    logic [ROWS-1:0]        dec_row [LANES];
    logic [7:0]             inc_column [LANES];
    logic [7:0]             dec_column [LANES];
    logic [ROWS-1:0]        row_hit;
    logic [END-FIRST-1:0]   delta_held;
    logic [ROWS-1:0]        row_held;
    logic [ROWS-1:0]        delta_gclk;
    logic [PAIRS-1:0]       count_gclk;

    // Each copy keeps only the lanes that land in its own range. The copies
    // then differ, so synthesis cannot merge them back into one register.
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        inc_hit[lane] = inc_valid[lane] && in_region(inc_tag[TAG_W*lane +: TAG_W], 10'(FIRST), 10'(END));
        dec_hit[lane] = dec_valid[lane] && in_region(dec_tag[TAG_W*lane +: TAG_W], 10'(FIRST), 10'(END));
      end
    end

    // gate regional tag copies
    cru_clock_gate inc_gate (
      .clk     (clk),
      .en      (|inc_hit),
      .test_en (scan_en),
      .gclk    (inc_gclk)
    );

    cru_clock_gate dec_gate (
      .clk     (clk),
      .en      (|dec_hit),
      .test_en (scan_en),
      .gclk    (dec_gclk)
    );

    // copy tags into the region
    always_ff @(posedge clk) begin
      if (rst) begin
        inc_valid_q <= '0;
        dec_valid_q <= '0;
      end else begin
        inc_valid_q <= inc_hit;
        dec_valid_q <= dec_hit;
      end
    end

    always_ff @(posedge inc_gclk) begin
      inc_tag_q <= inc_tag;
    end

    always_ff @(posedge dec_gclk) begin
      dec_tag_q <= dec_tag;
    end

    // predecode rows and columns
    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        for (int row = 0; row < ROWS; row++) begin
          inc_row[lane][row] = inc_valid_q[lane] && inc_tag_q[TAG_W*lane+3 +: 6] == 6'(ROW_FIRST + row);
          dec_row[lane][row] = dec_valid_q[lane] && dec_tag_q[TAG_W*lane+3 +: 6] == 6'(ROW_FIRST + row);
        end
        inc_column[lane] = 8'b1 << inc_tag_q[TAG_W*lane +: 3];
        dec_column[lane] = 8'b1 << dec_tag_q[TAG_W*lane +: 3];
      end
    end

    // Stop the deltas of a row while no tag reaches the row and none of them is held. The row
    // hits come from the predecoded rows, well ahead of the adders.
    always_comb begin
      for (int row = 0; row < ROWS; row++) begin
        row_hit[row] = 1'b0;
        row_held[row] = 1'b0;
        for (int lane = 0; lane < LANES; lane++) begin
          row_hit[row] |= inc_row[lane][row] | dec_row[lane][row];
        end
        for (int index = FIRST; index < END; index++) begin
          if (index / 8 - ROW_FIRST == row) begin
            row_held[row] |= delta_held[index-FIRST];
          end
        end
      end
    end

    for (genvar row = 0; row < ROWS; row++) begin : g_row
      cru_clock_gate delta_gate (
        .clk     (clk),
        .en      (rst | row_hit[row] | row_held[row]),
        .test_en (scan_en),
        .gclk    (delta_gclk[row])
      );
    end

    // Stop the counts of a pair of registers while neither holds a delta. Their next state then
    // equals their state, and the enable comes straight from registers, off the adders' path.
    for (genvar pair = 0; pair < PAIRS; pair++) begin : g_pair
      cru_clock_gate count_gate (
        .clk     (clk),
        .en      (rst | (|delta_held[2*pair +: ((2*pair + 1 < END - FIRST) ? 2 : 1)])),
        .test_en (scan_en),
        .gclk    (count_gclk[pair])
      );
    end

    for (genvar index = FIRST; index < END; index++) begin : g_counter
      localparam int ROW = index / 8 - ROW_FIRST;
      localparam int COLUMN = index % 8;

      logic [LANES-1:0] inc_match;
      logic [LANES-1:0] dec_match;
      logic [4:0]       delta;
      logic [4:0]       delta_q;
      logic [5:0]       count_q;
      logic [5:0]       count_next;

      // match tags to this register
      always_comb begin
        for (int lane = 0; lane < LANES; lane++) begin
          inc_match[lane] = inc_row[lane][ROW] & inc_column[lane][COLUMN];
          dec_match[lane] = dec_row[lane][ROW] & dec_column[lane][COLUMN];
        end
      end

      // form the signed delta
      assign delta = 5'(count_ones(inc_match)) - 5'(count_ones(dec_match));

      // accumulate the count
      assign count_next = count_q + {delta_q[4], delta_q};

      assign delta_held[index-FIRST] = |delta_q;

      always_ff @(posedge delta_gclk[ROW]) begin
        if (rst) begin
          delta_q <= '0;
        end else begin
          delta_q <= delta;
        end
      end

      always_ff @(posedge count_gclk[(index-FIRST)/2]) begin
        if (rst) begin
          count_q <= '0;
        end else begin
          count_q <= count_next;
        end
      end

      assign zero_q[index] = count_q == '0;
    end
  end

endmodule
