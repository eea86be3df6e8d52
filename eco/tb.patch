--- a/tb/cru_tb.sv
+++ b/tb/cru_tb.sv
@@ -1698,6 +1698,473 @@
     drain_and_check();
   endtask
 
+  // Stall release cases, each ren_stall check worked out from the throttle rule
+  int release_cases = 0;
+  int release_checks = 0;
+  int case_limit = 16;
+  int case_release = 255;
+  int expected_total = 0;
+  bit expected_held = 0;
+  int held_tags [$];
+  int held_slots [$];
+  int case_tags [$];
+  longint last_drop_cycle = 0;
+
+  function automatic bit next_held(bit held, int total, int limit, int stall_release);
+    return total > limit || (held && total > stall_release);
+  endfunction
+
+  // Low phase of one cycle
+  task automatic low_phase(longint target);
+    while (cycle_count < target || core_clk) begin
+      @(negedge core_clk);
+      #(period_ns / 4.0);
+    end
+    if (cycle_count != target)
+      core.error($sformatf("cycle %0d: the release test missed its check in cycle %0d", cycle_count, target));
+  endtask
+
+  task automatic check_stall(bit expected, string what);
+    release_checks++;
+    if (ren_stall !== expected)
+      core.error($sformatf("cycle %0d: %s: ren_stall %0d, expected %0d (unprotected %0d, limit %0d, release %0d)",
+                           cycle_count, what, ren_stall, expected, expected_total, case_limit, case_release));
+  endtask
+
+  function automatic void check_total(string what);
+    if (model.unprotected_total() != expected_total)
+      core.error($sformatf("cycle %0d: %s: the model counts %0d unprotected branches, the case %0d", cycle_count,
+                           what, model.unprotected_total(), expected_total));
+  endfunction
+
+  // Limit and release of a case
+  task automatic set_throttle(int limit, int value);
+    csr(1, limit);
+    csr(4, value);
+    case_limit = limit & 255;
+    case_release = value & 255;
+    expected_total = 0;
+    expected_held = 0;
+    held_tags.delete();
+    held_slots.delete();
+    case_tags.delete();
+    release_cases++;
+  endtask
+
+  // Held unprotected branches of a bundle
+  function automatic int note_unprotected(int tag);
+    int added = 0;
+    for (int slot = 0; slot < 6; slot++)
+      if (core.seq_of(tag, slot) >= 0 && instruction(tag, slot).is_branch && instruction(tag, slot).verdicted &&
+          instruction(tag, slot).token[0] && !instruction(tag, slot).resolved && !instruction(tag, slot).squashed) begin
+        held_tags.push_back(tag);
+        held_slots.push_back(slot);
+        added++;
+      end
+    return added;
+  endfunction
+
+  // One bundle through its decision
+  task automatic add_bundle(spec_t s, string what);
+    int tag = send(s);
+    longint u;
+    case_tags.push_back(tag);
+    wait_transfer(tag);
+    u = core.tag_cycle[tag];
+    low_phase(u + 3);
+    check_stall(expected_held, {what, ", before the decision"});
+    low_phase(u + 4);
+    expected_total += note_unprotected(tag);
+    expected_held = next_held(expected_held, expected_total, case_limit, case_release);
+    check_stall(expected_held, {what, ", after the decision"});
+    check_total(what);
+  endtask
+
+  task automatic add_pair(string what);
+    add_bundle(make("bb....", 6'b000011), what);
+  endtask
+
+  // One unprotected resolve
+  task automatic drop_branch(string what, bit with_done = 0, bit cap_stall = 0);
+    int tag = held_tags.pop_front();
+    int slot = held_slots.pop_front();
+    bit was_held = expected_held;
+    resolve_request_t request;
+    longint r;
+    request.seq = core.seq_of(tag, slot);
+    request.mispredict = 0;
+    @(posedge core_clk);
+    core.force_resolve.push_back(request);
+    if (with_done)
+      core.force_done.push_back(request.seq);
+    do begin
+      @(negedge core_clk);
+      #(period_ns / 4.0);
+    end while (!instruction(tag, slot).resolved);
+    r = instruction(tag, slot).resolve_cycle;
+    low_phase(r + 1);
+    check_stall(was_held || cap_stall, {what, ", before the decrement"});
+    expected_total--;
+    expected_held = next_held(expected_held, expected_total, case_limit, case_release);
+    low_phase(r + 2);
+    check_stall(expected_held || cap_stall, {what, ", after the decrement"});
+    check_total(what);
+    last_drop_cycle = r;
+    if (was_held && !expected_held)
+      $display("[%s] cycle %0d: the held stall falls at %0d unprotected branches", test_name, cycle_count,
+               expected_total);
+  endtask
+
+  // Recovery of a held branch
+  task automatic recover_held(int tag, int slot, string what);
+    bit was_held = expected_held;
+    int kept_tags [$];
+    int kept_slots [$];
+    longint m;
+    resolve_now(tag, slot, 1);
+    do begin
+      @(negedge core_clk);
+      #(period_ns / 4.0);
+    end while (!instruction(tag, slot).resolved);
+    m = instruction(tag, slot).resolve_cycle;
+    foreach (held_tags[i])
+      if (!instruction(held_tags[i], held_slots[i]).squashed) begin
+        kept_tags.push_back(held_tags[i]);
+        kept_slots.push_back(held_slots[i]);
+      end
+    held_tags = kept_tags;
+    held_slots = kept_slots;
+    low_phase(m + 1);
+    check_stall(was_held, {what, ", before the clear"});
+    expected_total = held_tags.size();
+    expected_held = next_held(expected_held, expected_total, case_limit, case_release);
+    low_phase(m + 2);
+    check_stall(expected_held, {what, ", after the clear"});
+    check_total(what);
+    $display("[%s] cycle %0d: recovery leaves %0d unprotected branches, stall %0d", test_name, cycle_count,
+             expected_total, expected_held);
+    wait_restore(m);
+  endtask
+
+  // Held stall built and drained
+  task automatic release_case(string name, int limit, int value, bit ignored_writes = 0);
+    int ignored [6] = '{5, 12, 17, 20, 28, 31};
+    bit refilled = 0;
+    progress(name);
+    set_throttle(limit, value);
+    if (ignored_writes)
+      foreach (ignored[i])
+        csr(ignored[i], 0);
+    while (expected_total <= case_limit)
+      add_pair("building the total");
+    while (expected_total > 0) begin
+      drop_branch("draining");
+      if (!expected_held && !refilled) begin
+        add_pair("one pair after the stall fell");
+        refilled = 1;
+      end
+    end
+    quiesce();
+  endtask
+
+  // CSR write right after a held stall
+  task automatic write_after_stall(int number, int value);
+    int tag;
+    progress($sformatf("write to register %0d right after a held stall", number));
+    set_throttle(2, 0);
+    while (expected_total <= case_limit)
+      add_pair("building the total");
+
+    // own branches first, then the unprotected ones
+    foreach (case_tags[i])
+      for (int slot = 0; slot < 2; slot++)
+        if (!instruction(case_tags[i], slot).resolved && !instruction(case_tags[i], slot).token[0]) begin
+          resolve_request_t request;
+          request.seq = core.seq_of(case_tags[i], slot);
+          request.mispredict = 0;
+          @(posedge core_clk);
+          core.force_resolve.push_back(request);
+          core.force_done.push_back(request.seq);
+        end
+    tag = send(csr_spec(number, value));
+    while (held_tags.size() > 0)
+      drop_branch("draining with completions", 1);
+    wait_transfer(tag);
+    if (core.tag_cycle[tag] != last_drop_cycle + 2)
+      core.error($sformatf("cycle %0d: the CSR write went out in cycle %0d, not in %0d, the first cycle with ren_stall low",
+                           cycle_count, core.tag_cycle[tag], last_drop_cycle + 2));
+    $display("[%s] cycle %0d: register %0d written in cycle %0d, two cycles after the last resolve", test_name,
+             cycle_count, number, core.tag_cycle[tag]);
+    if (number == 1)
+      case_limit = value & 255;
+    else
+      case_release = value & 255;
+
+    // bundles under the new value
+    while (expected_total <= case_limit)
+      add_pair("building the total under the new value");
+    while (expected_total > 0)
+      drop_branch("draining under the new value");
+    quiesce();
+  endtask
+
+  // CSR bundle with weak branches
+  task automatic csr_bundle_slots(int number, int value);
+    spec_t s = csr_spec(number, value, "bb...");
+    s.hold = 6'b000110;
+    progress($sformatf("CSR bundle to register %0d with its own weak branches", number));
+    set_throttle(number == 1 ? 4 : 1, 255);
+    if (number == 1)
+      case_limit = value & 255;
+    else
+      case_release = value & 255;
+    add_bundle(s, "CSR bundle");
+    while (expected_total <= case_limit)
+      add_pair("building the total");
+    while (expected_total > 0)
+      drop_branch("draining");
+    quiesce();
+  endtask
+
+  // Recovery while H is 1
+  task automatic recovery_case(int value, int restored, string name);
+    progress(name);
+    set_throttle(2, value);
+    while (expected_total <= case_limit)
+      add_pair("building the total");
+    if (!instruction(case_tags[restored], 0).own)
+      core.error($sformatf("cycle %0d: %s: the restored bundle has no checkpoint of its own", cycle_count, name));
+    recover_held(case_tags[restored], 0, name);
+    while (expected_total > 0)
+      drop_branch("draining after the recovery");
+    quiesce();
+  endtask
+
+  // Full ring and its head
+  task automatic fill_ring_noting_head(output int tag_owner, output int tag_last, output int tag_head);
+    int first = core.tag_counter + 1;
+    fill_ring(tag_owner, tag_last);
+    tag_head = 0;
+    for (int tag = first; tag <= tag_last; tag++)
+      if (core.tag_seq.exists(tag) && instruction(tag, 0).own && instruction(tag, 0).ckpt == model.head)
+        tag_head = tag;
+    if (tag_head == 0)
+      core.error($sformatf("cycle %0d: ring full: no bundle holds the head checkpoint %0d", cycle_count, model.head));
+  endtask
+
+  // Allocation cap with a held stall
+  task automatic cap_case(bit cap_first);
+    int tag_owner, tag_last, tag_head;
+    int needed = REGS - 64;
+    int fives = (needed - 1) / 5;
+    int tags [$];
+    longint limit;
+    progress(cap_first ? "allocation cap ends first, held stall after it" :
+                         "held stall ends first, allocation cap after it");
+    wait_free(REGS - 40);
+    set_throttle(3, 1);
+    fill_ring_noting_head(tag_owner, tag_last, tag_head);
+    tags.push_back(tag_last);
+
+    // three pairs past the pins at the cap
+    for (int bundle = 0; bundle < fives; bundle++)
+      void'(send(make("ddddd.")));
+    repeat (needed - 5 * fives)
+      void'(send(make("d.....")));
+    repeat (3)
+      tags.push_back(send(make("bb....")));
+    void'(send(make("iiiiii")));
+    wait_transfer(tags[3]);
+    wait_cycles(30);
+    foreach (tags[i])
+      expected_total += note_unprotected(tags[i]);
+    expected_held = 1;
+    check_total("cap and throttle");
+    low_phase(cycle_count + 1);
+    check_stall(1, "cap and held stall together");
+    if (model.live_count() != 32 || model.allocations[model.open_id] < REGS - 64 || expected_total != 7)
+      core.error($sformatf("cycle %0d: cap case: %0d live IDs, %0d allocations, %0d unprotected, not 32, %0d and 7",
+                           cycle_count, model.live_count(), model.allocations[model.open_id], expected_total, REGS - 64));
+
+    if (cap_first) begin
+      release_tag(tag_head);
+      limit = cycle_count + 200;
+      while (model.live_count() == 32 && cycle_count < limit)
+        @(posedge core_clk);
+      wait_cycles(20);
+      low_phase(cycle_count + 1);
+      check_stall(1, "cap released, throttle still held");
+      while (expected_total > 0 && expected_held)
+        drop_branch("draining after the cap");
+    end else begin
+      while (expected_held)
+        drop_branch("draining under the cap", 0, 1);
+      wait_cycles(20);
+      low_phase(cycle_count + 1);
+      check_stall(1, "held stall fell, cap still high");
+      release_tag(tag_head);
+      wait_cycles(40);
+      low_phase(cycle_count + 1);
+      check_stall(0, "cap released after the held stall");
+    end
+    recover_held(tag_owner, 0, "restore of the open checkpoint");
+    quiesce();
+  endtask
+
+  // Allocation cap alone, with the total above the release but not above the limit: the cap stall must not set
+  // the throttle's stall state, so ren_stall falls as soon as the cap ends
+  task automatic cap_between_case();
+    int tag_owner, tag_last, tag_head;
+    int needed = REGS - 64;
+    int fives = (needed - 1) / 5;
+    int tags [$];
+    longint limit;
+    progress("allocation cap alone, total between the release and the limit");
+    wait_free(REGS - 40);
+    set_throttle(8, 1);
+    fill_ring_noting_head(tag_owner, tag_last, tag_head);
+    tags.push_back(tag_last);
+
+    // three pairs past the pins at the cap
+    for (int bundle = 0; bundle < fives; bundle++)
+      void'(send(make("ddddd.")));
+    repeat (needed - 5 * fives)
+      void'(send(make("d.....")));
+    repeat (3)
+      tags.push_back(send(make("bb....")));
+    void'(send(make("iiiiii")));
+    wait_transfer(tags[3]);
+    wait_cycles(30);
+    foreach (tags[i])
+      expected_total += note_unprotected(tags[i]);
+    expected_held = 0;
+    check_total("cap alone");
+    low_phase(cycle_count + 1);
+    check_stall(1, "cap alone, total between the release and the limit");
+    if (model.live_count() != 32 || model.allocations[model.open_id] < REGS - 64 || expected_total != 7)
+      core.error($sformatf("cycle %0d: cap alone: %0d live IDs, %0d allocations, %0d unprotected, not 32, %0d and 7",
+                           cycle_count, model.live_count(), model.allocations[model.open_id], expected_total, REGS - 64));
+
+    release_tag(tag_head);
+    limit = cycle_count + 200;
+    while (model.live_count() == 32 && cycle_count < limit)
+      @(posedge core_clk);
+    wait_cycles(20);
+    low_phase(cycle_count + 1);
+    check_stall(0, "cap released, total above the release and never above the limit");
+    recover_held(tag_owner, 0, "restore of the open checkpoint");
+    quiesce();
+  endtask
+
+  // Full ring past the limit
+  task automatic ring_full_case(int limit, int value, string pattern, int pairs, int excess, string name);
+    int tag_owner, tag_last;
+    int tags [$];
+    progress(name);
+    set_throttle(limit, value);
+    fill_ring(tag_owner, tag_last);
+    tags.push_back(tag_last);
+    tags.push_back(send(make("biiiii")));
+    repeat (pairs)
+      tags.push_back(send(make(pattern)));
+    wait_transfer(tags[tags.size() - 1]);
+    wait_cycles(10);
+    foreach (tags[i])
+      expected_total += note_unprotected(tags[i]);
+    expected_held = 1;
+    $display("[%s] cycle %0d: %0d unprotected branches against a stall limit of %0d and a release of %0d", test_name,
+             cycle_count, expected_total, case_limit, case_release);
+    check_total(name);
+    if (expected_total != case_limit + excess)
+      core.error($sformatf("cycle %0d: %s: the total reached %0d, not the limit plus %0d", cycle_count, name,
+                           expected_total, excess));
+    low_phase(cycle_count + 1);
+    check_stall(1, "ring full past the limit");
+    while (expected_held)
+      drop_branch("draining");
+    recover_held(tag_owner, 0, "restore of the open checkpoint");
+    quiesce();
+  endtask
+
+  // Reset in mid-stall
+  task automatic reset_case();
+    int tag;
+    longint u;
+    progress("reset in mid-stall");
+    set_throttle(2, 0);
+    while (expected_total <= case_limit)
+      add_pair("building the total");
+    drop_branch("down to the limit");
+    void'(send(make("iiiiii")));
+    wait_cycles(4);
+    if (!core.holding || !ren_stall)
+      core.error($sformatf("cycle %0d: reset case: no bundle held by the stall", cycle_count));
+    @(posedge core_clk);
+    tag = send(make("bb....", 6'b000011));
+    reset_request = 2;
+    wait_transfer(tag);
+    u = core.tag_cycle[tag];
+    $display("[%s] cycle %0d: first bundle after the reset in cycle %0d, reset high again in %0d", test_name,
+             cycle_count, u, core.reset_end);
+    if (u != core.reset_end + 1)
+      core.error($sformatf("cycle %0d: the first bundle after the reset went out in cycle %0d, not in E+1 = %0d",
+                           cycle_count, u, core.reset_end + 1));
+
+    // reset values again
+    case_limit = 16;
+    case_release = 255;
+    expected_total = 0;
+    expected_held = 0;
+    held_tags.delete();
+    held_slots.delete();
+    low_phase(u + 4);
+    expected_total = note_unprotected(tag);
+    check_stall(0, "first bundle after the reset");
+    check_total("first bundle after the reset");
+    quiesce();
+  endtask
+
+  task automatic test_release();
+    start_run();
+    wait_free(REGS - 40);
+    csr(0, 16);
+
+    // releases, limits and value bits above 7
+    release_case("release below the limit", 4, 257);
+    release_case("release equal to the limit", 4, 4);
+    release_case("release above the limit", 4, 9);
+    release_case("release 0", 3, 0);
+    release_case("limit 0, release 0", 0, 0);
+    release_case("limit 0, release above it", 0, 6);
+    release_case("release 255, then zeros to registers 5 to 31", 3, 255, 1);
+
+    // The core sends a CSR write only with nothing older in flight, and H can be 1 only while
+    // unprotected branches are in flight, so no write ever meets H at 1. The nearest legal cases
+    // follow: a write in the first cycle after a held stall ends, and a CSR bundle whose own
+    // slots count against the new value.
+    write_after_stall(4, 2);
+    write_after_stall(1, 1);
+    csr_bundle_slots(1, 0);
+    csr_bundle_slots(4, 0);
+
+    recovery_case(1, 1, "recovery while held, total down to the release");
+    recovery_case(0, 2, "recovery while held, total still above the release");
+
+    cap_case(1);
+    cap_case(0);
+    cap_between_case();
+
+    ring_full_case(4, 1, "bbiiii", 5, 8, "bound of limit plus 8 with release 1");
+    ring_full_case(250, 240, "bb....", 128, 8, "limit 250, total past 255, release 240");
+    ring_full_case(255, 254, "bb....", 130, 7, "limit 255, total past 255, release 254");
+
+    reset_case();
+
+    $display("[%s] %0d cases, %0d ren_stall checks against the throttle rule, worst throttle excess %0d", test_name,
+             release_cases, release_checks, model.worst_overshoot);
+    drain_and_check();
+  endtask
+
   initial begin
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
@@ -1727,6 +2194,10 @@
         cycle_limit = 30000;
         test_stress();
       end
+      "release": begin
+        cycle_limit = 40000;
+        test_release();
+      end
       default: core.error($sformatf("unknown test %s", test_name));
     endcase
     finish_run("");
