// Reference model of the recovery unit

package cru_model_pkg;

  localparam int SLOTS = 6;
  localparam int IDS = 32;
  localparam int COUNTERS = 8192;

  // Pin groups as the testbench drives and samples them
  typedef struct packed {
    bit              csr;
    bit [5:0]        slot_valid;
    bit [5:0][47:0]  pc;
    bit [5:0]        branch;
    bit [5:0][15:0]  hist;
    bit [5:0]        dst_valid;
    bit [5:0][4:0]   dst_arch;
    bit [5:0][8:0]   dst_new;
    bit [5:0][8:0]   dst_old;
    bit [11:0]       src_valid;
    bit [11:0][8:0]  src_tag;
  } bundle_t;

  typedef struct packed {
    bit [11:0]       read_valid;
    bit [11:0][8:0]  read_tag;
    bit [7:0]        done_valid;
    bit [7:0][4:0]   done_ckpt;
    bit [1:0]        br_valid;
    bit [1:0]        br_mispredict;
    bit [1:0][4:0]   br_ckpt;
    bit [1:0][17:0]  br_token;
  } scheduler_t;

  typedef struct packed {
    bit              valid;
    bit [4:0]        ckpt;
    bit              open;
    bit [2:0]        open_slot;
    bit [1:0]        br_valid;
    bit [1:0][2:0]   br_slot;
    bit [1:0]        br_weak;
    bit [1:0]        br_own;
    bit [1:0][4:0]   br_ckpt;
    bit [1:0][17:0]  br_token;
  } verdict_t;

  typedef struct packed {
    bit              valid;
    bit [4:0]        ckpt;
    bit [31:0][8:0]  map;
    bit [47:0]       pc;
  } restore_t;

  // Bundle between transfer and decision
  typedef struct packed {
    bit              present;
    longint          cycle;
    bundle_t         data;
    bit [5:0]        threshold;
    bit [9:0]        interval;
    bit              has_instruction;
    bit [1:0]        lane_valid;
    bit [1:0][2:0]   lane_slot;
    bit [1:0]        lane_weak;
    bit [1:0][3:0]   lane_value;
    bit [1:0][12:0]  lane_index;
  } record_t;

  typedef enum int {NO, MAYBE, YES} answer_e;

  function automatic bit [12:0] estimator_index(bit [47:0] pc, bit [15:0] hist);
    return pc[14:2] ^ pc[27:15] ^ hist[12:0] ^ {hist[15:13], 10'b0};
  endfunction

  function automatic string verdict_text(verdict_t v);
    string text;
    if (!v.valid)
      return "none";
    text = $sformatf("ckpt %0d open %0d", v.ckpt, v.open);
    if (v.open)
      text = {text, $sformatf(" at slot %0d", v.open_slot)};
    for (int j = 0; j < 2; j++)
      if (v.br_valid[j])
        text = {text, $sformatf(" | lane %0d slot %0d weak %0d own %0d ckpt %0d token idx %h value %0d unprot %0d",
                                j, v.br_slot[j], v.br_weak[j], v.br_own[j], v.br_ckpt[j],
                                v.br_token[j][17:5], v.br_token[j][4:1], v.br_token[j][0])};
    return text;
  endfunction

  function automatic bit verdict_match(verdict_t expected, verdict_t seen, bit ckpt_matters);
    if (expected.valid != seen.valid)
      return 0;
    if (!expected.valid)
      return 1;
    if (ckpt_matters && expected.ckpt != seen.ckpt)
      return 0;
    if (expected.open != seen.open)
      return 0;
    if (expected.open && expected.open_slot != seen.open_slot)
      return 0;
    if (expected.br_valid != seen.br_valid)
      return 0;
    for (int j = 0; j < 2; j++)
      if (expected.br_valid[j])
        if (expected.br_slot[j] != seen.br_slot[j] || expected.br_weak[j] != seen.br_weak[j] ||
            expected.br_own[j] != seen.br_own[j] || expected.br_ckpt[j] != seen.br_ckpt[j] ||
            expected.br_token[j] != seen.br_token[j])
          return 0;
    return 1;
  endfunction

  class cru_model;

    int phys_regs;
    string errors[$];

    // configuration registers
    int threshold;
    int stall_limit;
    int interval;
    int stall_release;

    // throttle state
    int limit_history [4];
    int release_history [4];
    bit throttle_held;

    // estimator
    bit [3:0] counter [COUNTERS];
    longint flush_first;
    longint flush_last;
    longint flush_pin;

    // pipeline between pins and decision
    record_t bundles [8];
    scheduler_t schedule [4];
    longint schedule_cycle [4];
    longint accepted [$];
    bit recovery_pending;
    int recovery_ckpt;
    longint recovery_cycle;
    restore_t restores [$];
    longint restore_cycle [$];
    restore_t last_restore;
    restore_t restore_out;

    // checkpoint ring
    bit any_live;
    int head;
    int open_id;
    int pending [IDS];
    int instructions [IDS];
    int allocations [IDS];
    int unprotected [IDS];
    bit restored_empty [IDS];
    bit [31:0][8:0] snapshot_map [IDS];
    bit [47:0] snapshot_pc [IDS];
    int close_count [IDS];
    longint row_deadline [IDS][2];
    longint own_rows_deadline [IDS];
    longint commit_ready [IDS];
    longint last_pop;
    longint last_open;
    bit [31:0][8:0] shadow;
    bit cap_latched;

    // reader counts, as the unit holds them after the pins of cycle x-3
    int readers [512];
    int reader_tags [4][$];
    int reader_steps [4][$];
    longint reader_cycle [4];

    // statistics
    int worst_overshoot;
    int commits_inferred;
    int commits_timed_out;
    int open_choices;
    int stall_choices;
    int recoveries;
    int verdicts;
    int maybe_decisions;
    int opens_by_weak;
    int opens_by_interval;
    int opens_by_allocation;
    int unprotected_branches;

    function new(int regs);
      phys_regs = regs;
      worst_overshoot = -1000;
      commits_inferred = 0;
      commits_timed_out = 0;
      open_choices = 0;
      stall_choices = 0;
      recoveries = 0;
      verdicts = 0;
      maybe_decisions = 0;
      opens_by_weak = 0;
      opens_by_interval = 0;
      opens_by_allocation = 0;
      unprotected_branches = 0;
      recovery_pending = 0;
      recovery_ckpt = 0;
      recovery_cycle = -100;
      last_restore = '0;
      restore_out = '0;
      reset_state(0);
    endfunction

    function void fail(longint cycle, string text);
      errors.push_back($sformatf("cycle %0d: %s", cycle, text));
    endfunction

    function void reset_state(longint x);
      threshold = 8;
      stall_limit = 16;
      interval = 256;
      stall_release = 255;
      for (int i = 0; i < 4; i++) begin
        limit_history[i] = stall_limit;
        release_history[i] = stall_release;
      end
      throttle_held = 0;
      foreach (counter[i])
        counter[i] = 0;
      flush_first = x - 1;
      flush_last = x - 1;
      flush_pin = -100;
      for (int i = 0; i < 8; i++)
        bundles[i] = '0;
      for (int i = 0; i < 4; i++) begin
        schedule[i] = '0;
        schedule_cycle[i] = -100;
      end
      accepted.delete();
      recovery_pending = 0;
      restores.delete();
      restore_cycle.delete();
      any_live = 0;
      head = 0;
      open_id = IDS - 1;
      for (int id = 0; id < IDS; id++) begin
        pending[id] = 0;
        instructions[id] = 0;
        allocations[id] = 0;
        unprotected[id] = 0;
        restored_empty[id] = 0;
        snapshot_map[id] = '0;
        snapshot_pc[id] = '0;
        close_count[id] = 0;
        row_deadline[id][0] = -1;
        row_deadline[id][1] = -1;
        own_rows_deadline[id] = -1;
        commit_ready[id] = -1;
      end
      last_pop = x;
      last_open = -100;
      for (int r = 0; r < 32; r++)
        shadow[r] = 9'(r);
      cap_latched = 0;
      for (int t = 0; t < 512; t++)
        readers[t] = 0;
      for (int i = 0; i < 4; i++) begin
        reader_tags[i].delete();
        reader_steps[i].delete();
        reader_cycle[i] = -100;
      end
    endfunction

    // Ring queries
    function int live_count();
      if (!any_live)
        return 0;
      return ((open_id - head) & (IDS - 1)) + 1;
    endfunction

    function bit is_live(int id);
      if (!any_live)
        return 0;
      return ((id - head) & (IDS - 1)) <= ((open_id - head) & (IDS - 1));
    endfunction

    function int unprotected_total();
      int total = 0;
      for (int id = 0; id < IDS; id++)
        total += unprotected[id];
      return total;
    endfunction

    function int rows_waiting(longint x);
      int rows = 0;
      for (int id = 0; id < IDS; id++)
        for (int half = 0; half < 2; half++)
          if (row_deadline[id][half] >= x)
            rows++;
      return rows;
    endfunction

    function bit squashed_bundle(longint u);
      foreach (accepted[i])
        if (accepted[i] >= u - 3 && accepted[i] <= u + 2)
          return 1;
      return 0;
    endfunction

    // An ID is free for a decision in cycle x, judged on the state after cycle x-1
    function answer_e id_free(longint x);
      if (live_count() < IDS)
        return YES;
      if (head != open_id && commit_ready[head] >= 0 && commit_ready[head] <= x)
        return MAYBE;
      return NO;
    endfunction

    function answer_e open_allowed(longint x, output bit id_maybe);
      answer_e free_answer = id_free(x);
      int next_id = (open_id + 1) & (IDS - 1);
      bit walk_maybe;
      id_maybe = 0;
      if (free_answer == NO || last_open == x - 1)
        return NO;
      walk_maybe = row_deadline[open_id][close_count[open_id] & 1] >= x ||
                   own_rows_deadline[open_id] >= x ||
                   row_deadline[next_id][close_count[next_id] & 1] >= x;
      if (free_answer == MAYBE) begin
        id_maybe = 1;
        return MAYBE;
      end
      if (walk_maybe)
        return MAYBE;
      return YES;
    endfunction

    // Commits of the head that the unit must have made by now
    function void expire_commits(longint x);
      longint deadline;
      while (any_live && head != open_id && commit_ready[head] >= 0) begin
        deadline = commit_ready[head] + 4;
        if (deadline < last_pop + 2)
          deadline = last_pop + 2;
        deadline += 2 * rows_waiting(x);
        foreach (accepted[i])
          if (accepted[i] + 8 >= x)
            deadline += 4;
        if (x <= deadline)
          break;
        pop_head(deadline);
        commits_timed_out++;
      end
    endfunction

    function void pop_head(longint x);
      commit_ready[head] = -1;
      pending[head] = 0;
      instructions[head] = 0;
      allocations[head] = 0;
      unprotected[head] = 0;
      head = (head + 1) & (IDS - 1);
      last_pop = x;
    endfunction

    function void note_commit_ready(longint x);
      longint ready;
      if (!any_live)
        return;
      for (int distance = 0; distance < live_count() - 1; distance++) begin
        int id = (head + distance) & (IDS - 1);
        if (pending[id] == 0 && commit_ready[id] < 0) begin
          ready = x + 1;
          foreach (accepted[i])
            if (ready == accepted[i] + 1 || ready == accepted[i] + 2)
              ready = accepted[i] + 3;
          commit_ready[id] = ready;
        end
      end
    endfunction

    // Note the sources and reads on the pins in cycle x. A tag at or above P names
    // no register and moves no count.
    function void note_readers(longint x, bit transfer, bundle_t data, bit reads_on, scheduler_t in);
      int slot = x & 3;
      reader_tags[slot].delete();
      reader_steps[slot].delete();
      reader_cycle[slot] = x;
      if (transfer)
        for (int source = 0; source < 12; source++)
          if (data.src_valid[source] && data.slot_valid[source / 2] && !(data.csr && source < 2) &&
              int'(data.src_tag[source]) < phys_regs) begin
            reader_tags[slot].push_back(int'(data.src_tag[source]));
            reader_steps[slot].push_back(1);
          end
      if (reads_on)
        for (int lane = 0; lane < 12; lane++)
          if (in.read_valid[lane] && int'(in.read_tag[lane]) < phys_regs) begin
            reader_tags[slot].push_back(int'(in.read_tag[lane]));
            reader_steps[slot].push_back(-1);
          end
    endfunction

    // Apply the pins of cycle x-3 to the counts at the end of cycle x
    function void count_readers(longint x);
      int slot = (x - 3) & 3;
      if (reader_cycle[slot] != x - 3)
        return;
      foreach (reader_tags[slot][i])
        readers[reader_tags[slot][i]] += reader_steps[slot][i];
      foreach (reader_tags[slot][i]) begin
        int t = reader_tags[slot][i];
        if (readers[t] < 0 || readers[t] > 63)
          fail(x, $sformatf("reader count of p%0d is %0d, outside 0 to 63 (testbench error)", t, readers[t]));
      end
      reader_cycle[slot] = -100;
    endfunction

    function int reader_count(int t);
      return readers[t];
    endfunction

    // Estimator lookup for the bundle on the pins in cycle u, read at the end of u+1
    function void lookup(longint u);
      int index = u & 7;
      int lanes = 0;
      bit flushing;
      if (!bundles[index].present || bundles[index].cycle != u)
        return;
      flushing = u >= flush_first && u <= flush_last + 128;
      for (int s = 0; s < SLOTS && lanes < 2; s++) begin
        bit is_instruction = bundles[index].data.slot_valid[s] && !(bundles[index].data.csr && s == 0);
        if (is_instruction && bundles[index].data.branch[s]) begin
          bit [12:0] idx = estimator_index(bundles[index].data.pc[s], bundles[index].data.hist[s]);
          bit forced = flushing;
          if (lanes == 1 && idx[12:11] == bundles[index].lane_index[0][12:11])
            forced = 1;
          bundles[index].lane_valid[lanes] = 1;
          bundles[index].lane_slot[lanes] = 3'(s);
          bundles[index].lane_index[lanes] = idx;
          bundles[index].lane_value[lanes] = forced ? 4'd0 : counter[idx];
          bundles[index].lane_weak[lanes] = forced || (int'(counter[idx]) < int'(bundles[index].threshold));
          lanes++;
        end
      end
    endfunction

    // Counter writes of the resolves on the pins in cycle x-2, then the flush clear
    function void update_estimator(longint x);
      longint r = x - 2;
      int index = r & 3;
      if (schedule_cycle[index] == r) begin
        scheduler_t in = schedule[index];
        bit dropped = r >= flush_first && r <= flush_last + 127;
        for (int j = 0; j < 2; j++) begin
          bit [12:0] idx = in.br_token[j][17:5];
          bit [3:0] value = in.br_token[j][4:1];
          if (!in.br_valid[j] || dropped)
            continue;
          if (j == 1 && in.br_valid[0] && in.br_token[0][17:16] == idx[12:11])
            continue;
          if (in.br_mispredict[j])
            counter[idx] = 0;
          else
            counter[idx] = (value == 4'hf) ? 4'hf : value + 4'd1;
        end
      end
      if (flush_pin == x - 1)
        foreach (counter[i])
          counter[i] = 0;
    endfunction

    // Verdict of one choice of opening slot, applied to the state when apply is set
    function verdict_t run_decision(longint x, record_t b, int open_slot, bit apply, bit pop_first);
      verdict_t v = '0;
      bit live = any_live;
      int current = open_id;
      int new_id;
      bit current_empty;
      bit [31:0][8:0] map = shadow;
      bit [31:0][8:0] capture_map = '0;
      bit [47:0] capture_pc = '0;
      int add_instructions [2] = '{0, 0};
      int add_allocations [2] = '{0, 0};
      int add_unprotected [2] = '{0, 0};
      if (apply && pop_first) begin
        pop_head(x);
        commits_inferred++;
      end
      new_id = live ? ((open_id + 1) & (IDS - 1)) : 0;
      current_empty = live && restored_empty[current];
      v.valid = 1;
      v.ckpt = 5'(current);
      v.open = open_slot >= 0;
      v.open_slot = (open_slot >= 0) ? 3'(open_slot) : 3'd0;
      for (int s = 0; s < SLOTS; s++) begin
        bit is_instruction = b.data.slot_valid[s] && !(b.data.csr && s == 0);
        bit in_new;
        int ckpt;
        bit own;
        if (!is_instruction)
          continue;
        in_new = open_slot >= 0 && s >= open_slot;
        ckpt = in_new ? new_id : current;
        if (s == open_slot) begin
          capture_map = map;
          capture_pc = b.data.pc[s];
        end
        own = in_new ? (s == open_slot) : current_empty;
        if (!in_new)
          current_empty = 0;
        add_instructions[in_new]++;
        if (b.data.dst_valid[s]) begin
          add_allocations[in_new]++;
          map[b.data.dst_arch[s]] = b.data.dst_new[s];
        end
        for (int j = 0; j < 2; j++)
          if (b.lane_valid[j] && b.lane_slot[j] == s) begin
            bit unprotected_branch = b.lane_weak[j] && !own;
            v.br_valid[j] = 1;
            v.br_slot[j] = 3'(s);
            v.br_weak[j] = b.lane_weak[j];
            v.br_own[j] = own;
            v.br_ckpt[j] = 5'(ckpt);
            v.br_token[j] = {b.lane_index[j], b.lane_value[j], unprotected_branch};
            if (unprotected_branch)
              add_unprotected[in_new]++;
          end
        v.ckpt = 5'(ckpt);
      end
      if (apply) begin
        if (open_slot >= 0) begin
          if (live)
            close_count[current]++;
          else
            head = new_id;
          any_live = 1;
          open_id = new_id;
          pending[new_id] = 0;
          instructions[new_id] = 0;
          allocations[new_id] = 0;
          unprotected[new_id] = 0;
          restored_empty[new_id] = 0;
          own_rows_deadline[new_id] = -1;
          commit_ready[new_id] = -1;
          snapshot_map[new_id] = capture_map;
          snapshot_pc[new_id] = capture_pc;
          last_open = x;
          open_choices++;
        end
        if (live) begin
          pending[current] += add_instructions[0];
          instructions[current] += add_instructions[0];
          allocations[current] += add_allocations[0];
          unprotected[current] += add_unprotected[0];
          if (add_instructions[0] > 0)
            restored_empty[current] = 0;
        end
        if (open_slot >= 0) begin
          pending[new_id] += add_instructions[1];
          instructions[new_id] += add_instructions[1];
          allocations[new_id] += add_allocations[1];
          unprotected[new_id] += add_unprotected[1];
        end
        shadow = map;
      end
      return v;
    endfunction

    // Decision in cycle x for the bundle on the pins in cycle x-3
    function void decide(longint x, verdict_t seen);
      longint u = x - 3;
      record_t b = bundles[u & 7];
      int first_instruction = -1;
      int wanted = -1;
      answer_e allowed = YES;
      bit id_maybe = 0;
      verdict_t with_open;
      verdict_t without_open;
      verdict_t chosen;
      int reason = 0;
      if (!b.present || b.cycle != u || squashed_bundle(u)) begin
        if (seen.valid)
          fail(x + 1, $sformatf("verdict %s where none is due (bundle of cycle %0d absent or squashed)",
                                verdict_text(seen), u));
        return;
      end
      verdicts++;
      for (int s = SLOTS - 1; s >= 0; s--)
        if (b.data.slot_valid[s] && !(b.data.csr && s == 0))
          first_instruction = s;
      if (!any_live) begin
        wanted = first_instruction;
      end else begin
        int weak_slot = -1;
        bit forced;
        for (int j = 1; j >= 0; j--)
          if (b.lane_valid[j] && b.lane_weak[j])
            weak_slot = b.lane_slot[j];
        forced = instructions[open_id] >= int'(b.interval) || allocations[open_id] >= phys_regs - 64;
        if (weak_slot >= 0)
          wanted = weak_slot;
        else if (forced && first_instruction >= 0)
          wanted = first_instruction;
        reason = weak_slot >= 0 ? 1 : instructions[open_id] >= int'(b.interval) ? 2 : 3;
        if (wanted >= 0)
          allowed = open_allowed(x, id_maybe);
      end
      if (wanted < 0 || allowed == NO) begin
        without_open = run_decision(x, b, -1, 0, 0);
        if (!verdict_match(without_open, seen, b.has_instruction))
          fail(x + 1, $sformatf("verdict for bundle of cycle %0d: expected %s, seen %s",
                                u, verdict_text(without_open), verdict_text(seen)));
        chosen = run_decision(x, b, -1, 1, 0);
      end else if (allowed == YES) begin
        with_open = run_decision(x, b, wanted, 0, 0);
        if (!verdict_match(with_open, seen, 1))
          fail(x + 1, $sformatf("verdict for bundle of cycle %0d: expected %s, seen %s",
                                u, verdict_text(with_open), verdict_text(seen)));
        chosen = run_decision(x, b, wanted, 1, 0);
      end else begin
        // The commit or squash walk timing is the unit's own, so either outcome is taken.
        maybe_decisions++;
        with_open = run_decision(x, b, wanted, 0, id_maybe);
        without_open = run_decision(x, b, -1, 0, 0);
        if (verdict_match(with_open, seen, 1)) begin
          chosen = run_decision(x, b, wanted, 1, id_maybe);
        end else begin
          if (!verdict_match(without_open, seen, 1))
            fail(x + 1, $sformatf("verdict for bundle of cycle %0d: expected %s or %s, seen %s", u,
                                  verdict_text(with_open), verdict_text(without_open), verdict_text(seen)));
          chosen = run_decision(x, b, -1, 1, 0);
        end
      end
      if (chosen.open && reason == 1)
        opens_by_weak++;
      if (chosen.open && reason == 2)
        opens_by_interval++;
      if (chosen.open && reason == 3)
        opens_by_allocation++;
      for (int j = 0; j < 2; j++)
        if (chosen.br_valid[j] && chosen.br_token[j][0])
          unprotected_branches++;
    endfunction

    // Configuration writes and the bundle record
    function void record_bundle(longint x, bundle_t data);
      record_t b = '0;
      if (data.csr && data.slot_valid[0]) begin
        bit [47:0] value = data.pc[0];
        case (data.dst_arch[0])
          5'd0: threshold = int'(value[4:0]);
          5'd1: stall_limit = int'(value[7:0]);
          5'd2: interval = (value[8:0] == 0 || value[8:0] > 256) ? 256 : int'(value[8:0]);
          5'd3: begin
            if (x > flush_last + 128)
              flush_first = x;
            flush_last = x;
            flush_pin = x;
          end
          5'd4: stall_release = int'(value[7:0]);
          default: ;
        endcase
      end
      b.present = 1;
      b.cycle = x;
      b.data = data;
      b.threshold = 6'(threshold);
      b.interval = 10'(interval);
      b.has_instruction = (data.slot_valid & ~{5'b0, data.csr}) != 0;
      bundles[x & 7] = b;
    endfunction

    // Completions and unprotected decrements of the pins in cycle x-1
    function void count_updates(longint x);
      longint r = x - 1;
      int index = r & 3;
      if (schedule_cycle[index] != r)
        return;
      for (int lane = 0; lane < 8; lane++)
        if (schedule[index].done_valid[lane]) begin
          int id = schedule[index].done_ckpt[lane];
          if (!is_live(id))
            fail(x, $sformatf("completion for checkpoint %0d, which is not live (testbench error)", id));
          pending[id]--;
          if (pending[id] < 0)
            fail(x, $sformatf("pending count of checkpoint %0d below zero (testbench error)", id));
        end
      for (int j = 0; j < 2; j++)
        if (schedule[index].br_valid[j] && schedule[index].br_token[j][0]) begin
          int id = schedule[index].br_ckpt[j];
          if (is_live(id)) begin
            unprotected[id]--;
            if (unprotected[id] < 0)
              fail(x, $sformatf("unprotected count of checkpoint %0d below zero", id));
          end
        end
    endfunction

    // Restore for the mispredict accepted in cycle x-1
    function void recover(longint x);
      int count;
      int rows;
      longint deadline;
      bit restored_closed;
      if (!recovery_pending || recovery_cycle != x - 1)
        return;
      recovery_pending = 0;
      recoveries++;
      count = ((open_id - recovery_ckpt) & (IDS - 1)) + 1;
      restored_closed = recovery_ckpt != open_id;
      rows = rows_waiting(x);
      for (int distance = 0; distance < count; distance++) begin
        int id = (recovery_ckpt + distance) & (IDS - 1);
        if (id != open_id)
          rows++;
      end
      deadline = x + 8 + 2 * rows;

      // New rows can overtake the rows still waiting, so those wait as long.
      for (int id = 0; id < IDS; id++)
        for (int half = 0; half < 2; half++)
          if (row_deadline[id][half] >= x && row_deadline[id][half] < deadline)
            row_deadline[id][half] = deadline;
      for (int distance = 0; distance < count; distance++) begin
        int id = (recovery_ckpt + distance) & (IDS - 1);
        if (id != open_id)
          row_deadline[id][(close_count[id] - 1) & 1] = deadline;
        pending[id] = 0;
        instructions[id] = 0;
        allocations[id] = 0;
        unprotected[id] = 0;
        commit_ready[id] = -1;
      end

      // The restored checkpoint's rows are walked first, in the two cycles after
      // the recovery, long before the first decision that can open again.
      for (int half = 0; half < 2; half++)
        if (row_deadline[recovery_ckpt][half] >= x)
          row_deadline[recovery_ckpt][half] = x + 3;
      if (restored_closed)
        own_rows_deadline[recovery_ckpt] = x + 3;
      open_id = recovery_ckpt;
      restored_empty[recovery_ckpt] = 1;
      shadow = snapshot_map[recovery_ckpt];
      last_restore.valid = 1;
      last_restore.ckpt = 5'(recovery_ckpt);
      last_restore.map = snapshot_map[recovery_ckpt];
      last_restore.pc = snapshot_pc[recovery_ckpt];
      restores.push_back(last_restore);
      restore_cycle.push_back(x + 2);
    endfunction

    // Mispredicts on the pins in cycle x, judged on the state after cycle x
    function void register_mispredicts(longint x, scheduler_t in);
      int best = -1;
      int best_distance = IDS;
      for (int j = 0; j < 2; j++)
        if (in.br_valid[j] && in.br_mispredict[j] && is_live(in.br_ckpt[j])) begin
          int distance = (in.br_ckpt[j] - head) & (IDS - 1);
          if (distance < best_distance) begin
            best = in.br_ckpt[j];
            best_distance = distance;
          end
        end
      if (best < 0)
        return;
      recovery_pending = 1;
      recovery_ckpt = best;
      recovery_cycle = x;
      accepted.push_back(x);
      while (accepted.size() > 8)
        void'(accepted.pop_front());
    endfunction

    // One cycle: x is the cycle whose end is processed, seen_* are the outputs of cycle x+1
    function void cycle(longint x, bit reset_before, bit reset_now, bit transfer, bundle_t data,
                        scheduler_t in, verdict_t seen_vd, restore_t seen_rc, bit seen_stall);
      int total;
      int limit_now;
      int release_now;
      bit throttle;
      answer_e cap;
      bit cap_condition;
      restore_t expected_rc = '0;
      if (!reset_before) begin
        reset_state(x);
        if (reset_now) begin
          schedule[x & 3] = in;
          schedule_cycle[x & 3] = x;
          note_readers(x, 0, data, 1, in);
        end
        if (seen_vd.valid)
          fail(x + 1, "verdict while the unit is in reset");
        if (seen_rc.valid)
          fail(x + 1, "restore while the unit is in reset");
        if (seen_stall != !reset_now)
          fail(x + 1, $sformatf("ren_stall %0d around reset, expected %0d", seen_stall, !reset_now));
        return;
      end

      expire_commits(x);
      decide(x, seen_vd);
      if (reset_now) begin
        if (transfer)
          record_bundle(x, data);
        schedule[x & 3] = in;
        schedule_cycle[x & 3] = x;
      end else begin
        schedule_cycle[x & 3] = -100;
      end
      lookup(x - 1);
      update_estimator(x);
      count_updates(x);
      count_readers(x);
      note_readers(x, transfer, data, reset_now, in);
      recover(x);
      if (reset_now)
        register_mispredicts(x, in);
      note_commit_ready(x);

      // restore on the pins
      if (restore_cycle.size() > 0 && restore_cycle[0] == x + 1) begin
        expected_rc = restores.pop_front();
        void'(restore_cycle.pop_front());
      end
      restore_out = expected_rc;
      if (expected_rc.valid != seen_rc.valid)
        fail(x + 1, $sformatf("rc_valid %0d, expected %0d", seen_rc.valid, expected_rc.valid));
      else if (expected_rc.valid) begin
        if (seen_rc.ckpt != expected_rc.ckpt)
          fail(x + 1, $sformatf("rc_ckpt %0d, expected %0d", seen_rc.ckpt, expected_rc.ckpt));
        if (seen_rc.pc != expected_rc.pc)
          fail(x + 1, $sformatf("rc_pc %h, expected %h", seen_rc.pc, expected_rc.pc));
        for (int r = 0; r < 32; r++)
          if (seen_rc.map[r] != expected_rc.map[r])
            fail(x + 1, $sformatf("rc_map of r%0d is p%0d, expected p%0d", r, seen_rc.map[r], expected_rc.map[r]));
      end

      // throttle and allocation cap
      // Compare against the registers as they stood two cycles ago, because a CSR write on the
      // pins in cycle u reaches the throttle only in the updates of cycle u+2.
      limit_history[x & 3] = stall_limit;
      release_history[x & 3] = stall_release;
      limit_now = limit_history[(x - 2) & 3];
      release_now = release_history[(x - 2) & 3];
      total = unprotected_total();
      if (total - limit_now > worst_overshoot)
        worst_overshoot = total - limit_now;
      if (total > limit_now + 8)
        fail(x, $sformatf("unprotected total %0d exceeds the stall limit %0d by more than 8", total, limit_now));
      throttle_held = total > limit_now || (throttle_held && total > release_now);
      throttle = throttle_held;
      cap_condition = any_live && allocations[open_id] >= phys_regs - 64;
      if (live_count() < IDS)
        cap_latched = 0;
      if (!cap_condition && !cap_latched)
        cap = NO;
      else if (live_count() < IDS)
        cap = NO;
      else if (head != open_id && commit_ready[head] >= 0 && commit_ready[head] <= x)
        cap = MAYBE;
      else if (!cap_condition)
        cap = MAYBE;
      else
        cap = YES;
      if (!reset_now || throttle || cap == YES) begin
        if (!seen_stall)
          fail(x + 1, $sformatf("ren_stall low, expected high (reset pin %0d, unprotected %0d, limit %0d, release %0d, held %0d, allocations %0d, live %0d)",
                                reset_now, total, limit_now, release_now, throttle_held, allocations[open_id], live_count()));
        if (cap == YES)
          cap_latched = 1;
      end else if (cap == MAYBE) begin
        stall_choices++;
        if (seen_stall)
          cap_latched = 1;
        else if (cap_condition && live_count() == IDS) begin
          pop_head(x);
          commits_inferred++;
          cap_latched = 0;
        end else
          cap_latched = 0;
      end else if (seen_stall)
        fail(x + 1, $sformatf("ren_stall high, expected low (unprotected %0d, limit %0d, release %0d, held %0d, allocations %0d, live %0d)",
                              total, limit_now, release_now, throttle_held, any_live ? allocations[open_id] : 0, live_count()));
    endfunction

  endclass

endpackage
