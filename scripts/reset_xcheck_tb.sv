// Reset from an unknown state

`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam int RESET_CYCLES = 4;
  localparam int CYCLES = 400;
  localparam int BRANCHES = 4;
  localparam int FREES = `CRU_PHYS_REGS - 32;
  localparam int WARM_CYCLES = 24;
  localparam int WARM_FIRST = 180;

  logic         core_clk = 1'b0;
  logic         core_rst_n;
  logic         ren_valid;
  logic [5:0]   ren_slot_valid;
  logic [287:0] ren_pc;
  logic [5:0]   ren_branch;
  logic [95:0]  ren_hist;
  logic [5:0]   ren_dst_valid;
  logic [29:0]  ren_dst_arch;
  logic [53:0]  ren_dst_new;
  logic [53:0]  ren_dst_old;
  logic [11:0]  ren_src_valid;
  logic [107:0] ren_src_tag;
  logic         ren_csr;
  logic         ren_stall;
  logic [11:0]  sch_read_valid;
  logic [107:0] sch_read_tag;
  logic [7:0]   sch_done_valid;
  logic [39:0]  sch_done_ckpt;
  logic [1:0]   sch_br_valid;
  logic [1:0]   sch_br_mispredict;
  logic [9:0]   sch_br_ckpt;
  logic [35:0]  sch_br_token;
  logic         vd_valid;
  logic [4:0]   vd_ckpt;
  logic         vd_open;
  logic [2:0]   vd_open_slot;
  logic [1:0]   vd_br_valid;
  logic [5:0]   vd_br_slot;
  logic [1:0]   vd_br_weak;
  logic [1:0]   vd_br_own;
  logic [9:0]   vd_br_ckpt;
  logic [35:0]  vd_br_token;
  logic         rc_valid;
  logic [4:0]   rc_ckpt;
  logic [287:0] rc_map;
  logic [47:0]  rc_pc;
  logic [5:0]   fr_valid;
  logic [53:0]  fr_tag;
  logic         scan_en;
  logic [11:0]  scan_in;
  logic [11:0]  scan_out;

  cru dut (.*);

  always #5 core_clk = ~core_clk;

  int cycle = 0;
  int errors = 0;
  int verdicts = 0;
  int restores = 0;
  int frees = 0;
  int sent = 0;
  int warm_errors = 0;
  int warm_reads = 0;
  int warm_freed = 0;
  logic warming = 1'b0;
  logic drained = 1'b0;
  logic transfers = 1'b0;
  logic resolve_due = 1'b0;
  logic resolved = 1'b0;
  logic [4:0] resolve_ckpt;
  logic [17:0] resolve_token;

  task automatic unknown(string what);
    if (errors < 20)
      $display("reset_xcheck: cycle %0d after reset: %s is unknown", cycle - RESET_CYCLES, what);
    errors++;
  endtask

  // Check the outputs just before each rising edge, from the first cycle with reset high on
  always @(negedge core_clk) begin
    transfers = ren_valid && ren_stall === 1'b0 && core_rst_n;
    // Free none of the warm registers while its readers are counted, and each once after the drain
    if (warming) begin
      if (ren_valid && ren_stall === 1'b0) warm_reads++;
      for (int lane = 0; lane < 6; lane++) begin
        if (fr_valid[lane] === 1'b1 && fr_tag[9*lane +: 9] >= 9'(WARM_FIRST) && fr_tag[9*lane +: 9] < 9'(WARM_FIRST + 12)) begin
          if (drained) begin
            warm_freed++;
          end else begin
            $display("reset_xcheck: register %0d freed while its readers are counted", fr_tag[9*lane +: 9]);
            warm_errors++;
          end
        end
      end
    end
    if (cycle >= RESET_CYCLES) begin
      if ($isunknown(ren_stall)) unknown("ren_stall");
      if ($isunknown(vd_valid)) unknown("vd_valid");
      if ($isunknown(rc_valid)) unknown("rc_valid");
      if ($isunknown(fr_valid)) unknown("fr_valid");
      if ($isunknown(vd_open)) unknown("vd_open");
      if ($isunknown(vd_br_valid)) unknown("vd_br_valid");
      if (vd_valid === 1'b1) begin
        verdicts++;
        if ($isunknown(vd_ckpt)) unknown("vd_ckpt under vd_valid");
        if (vd_open === 1'b1 && $isunknown(vd_open_slot)) unknown("vd_open_slot under vd_open");
        for (int lane = 0; lane < 2; lane++) begin
          if (vd_br_valid[lane] === 1'b1) begin
            if (!resolved && lane == 0) begin
              resolve_due = 1'b1;
              resolved = 1'b1;
              resolve_ckpt = vd_br_ckpt[4:0];
              resolve_token = vd_br_token[17:0];
            end
            if ($isunknown(vd_br_slot[3*lane +: 3])) unknown($sformatf("vd_br_slot[%0d]", lane));
            if ($isunknown(vd_br_weak[lane])) unknown($sformatf("vd_br_weak[%0d]", lane));
            if ($isunknown(vd_br_own[lane])) unknown($sformatf("vd_br_own[%0d]", lane));
            if ($isunknown(vd_br_ckpt[5*lane +: 5])) unknown($sformatf("vd_br_ckpt[%0d]", lane));
            if ($isunknown(vd_br_token[18*lane +: 18])) unknown($sformatf("vd_br_token[%0d]", lane));
          end
        end
      end
      if (rc_valid === 1'b1) begin
        restores++;
        if ($isunknown(rc_ckpt)) unknown("rc_ckpt under rc_valid");
        if ($isunknown(rc_map)) unknown("rc_map under rc_valid");
        if ($isunknown(rc_pc)) unknown("rc_pc under rc_valid");
      end
      for (int lane = 0; lane < 6; lane++) begin
        if (fr_valid[lane] === 1'b1) begin
          frees++;
          if ($isunknown(fr_tag[9*lane +: 9])) unknown($sformatf("fr_tag[%0d] under fr_valid", lane));
        end
      end
    end
  end

  // Drive the pins after each rising edge: reset with every input low, then a few branches and a mispredict
  initial begin
    {core_rst_n, ren_valid, ren_slot_valid, ren_pc, ren_branch, ren_hist, ren_dst_valid, ren_dst_arch,
     ren_dst_new, ren_dst_old, ren_src_valid, ren_src_tag, ren_csr, sch_read_valid, sch_read_tag,
     sch_done_valid, sch_done_ckpt, sch_br_valid, sch_br_mispredict, sch_br_ckpt, sch_br_token,
     scan_en, scan_in} = '0;

    // Warm the reader counts of twelve registers past 16 with bundles that read them, let the picker return
    // every other register, then drain the reads and expect each warm register back once
    $display("reset_xcheck: reset, then %0d cycles of bundles reading registers %0d to %0d, and their drain",
             WARM_CYCLES, WARM_FIRST, WARM_FIRST + 11);
    repeat (RESET_CYCLES) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b1;
    warming = 1'b1;
    for (int source = 0; source < 12; source++) begin
      ren_src_tag[9*source +: 9] = 9'(WARM_FIRST + source);
      sch_read_tag[9*source +: 9] = 9'(WARM_FIRST + source);
    end
    ren_slot_valid = '1;
    ren_src_valid = '1;
    repeat (WARM_CYCLES) begin
      @(posedge core_clk);
      #0.1;
      ren_valid = 1'b1;
    end
    ren_valid = 1'b0;
    repeat (60) @(posedge core_clk);
    #0.1;
    sch_read_valid = '1;
    repeat (warm_reads) @(posedge core_clk);
    #0.1;
    sch_read_valid = '0;
    drained = 1'b1;
    repeat (20) @(posedge core_clk);
    #0.1;
    drained = 1'b0;
    $display("reset_xcheck: %0d bundles read the warm registers, %0d of 12 returned after the drain", warm_reads,
             warm_freed);
    if (warm_reads < 17 || warm_freed != 12) begin
      $display("reset_xcheck: the warm registers were not read past 16 or not returned once each");
      warm_errors++;
    end

    // Warm them again and reset with their counts held, so that the reset below meets counts that are not zero
    // and deltas that are
    repeat (WARM_CYCLES) begin
      @(posedge core_clk);
      #0.1;
      ren_valid = 1'b1;
    end
    ren_valid = 1'b0;
    ren_slot_valid = '0;
    ren_src_valid = '0;
    ren_src_tag = '0;
    sch_read_tag = '0;
    repeat (8) @(posedge core_clk);
    #0.1;
    core_rst_n = 1'b0;
    warming = 1'b0;

    $display("reset_xcheck: reset low for %0d cycles, every input low", RESET_CYCLES);
    repeat (CYCLES) begin
      @(posedge core_clk);
      #0.1;
      cycle++;
      core_rst_n = cycle >= RESET_CYCLES;

      // Keep a bundle on the pins while it is stalled, and send the next one after it transfers
      if (transfers) begin
        sent++;
        ren_valid = 1'b0;
      end
      if (cycle >= RESET_CYCLES + 4 && sent < BRANCHES && !ren_valid) begin
        ren_valid = 1'b1;
        ren_slot_valid = 6'b000001;
        ren_branch = 6'b000001;
        ren_pc[47:0] = 48'h1000 + 48'(16 * sent);
        ren_hist[15:0] = 16'(sent);
      end

      // Resolve the first branch as a mispredict once its verdict is out
      sch_br_valid = '0;
      sch_br_mispredict = '0;
      if (resolve_due) begin
        sch_br_valid = 2'b01;
        sch_br_mispredict = 2'b01;
        sch_br_ckpt[4:0] = resolve_ckpt;
        sch_br_token[17:0] = resolve_token;
        resolve_due = 1'b0;
      end
    end
    $display("reset_xcheck: %0d cycles after reset, %0d verdicts, %0d restores, %0d registers freed of %0d",
             CYCLES - RESET_CYCLES, verdicts, restores, frees, FREES);
    $display("reset_xcheck: %0d errors on the warm registers", warm_errors);
    $display("reset_xcheck: %0d unknown values", errors);
    if (errors > 0 || warm_errors > 0 || verdicts == 0 || restores == 0 || frees != FREES)
      $error("reset_xcheck: FAIL");
    else
      $display("reset_xcheck: no unknown output after reset");
    $finish;
  end

endmodule
