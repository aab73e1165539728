diff --git a/tb/itc_bench_ahb.sv b/tb/itc_bench_ahb.sv
index 1b0d1f2..97d4ed6 100644
--- a/tb/itc_bench_ahb.sv
+++ b/tb/itc_bench_ahb.sv
@@ -14,6 +14,7 @@ localparam bit [31:0] STATUS_CONFIG_PENDING = 32'h4;
 
 // fabric-side register values
 bit reg_enable;
+bit reg_flush;
 int reg_depth;
 bit [45:0] reg_base;
 bit [28:0] reg_pin_base[8];
@@ -23,7 +24,10 @@ bit geometry_changed;
 longint enabled_since;
 
 function automatic void registers_reset();
+  if (reg_flush) flush_moves(0);
+  flush_after_fab_reset = 1;
   reg_enable = 0;
+  reg_flush = 0;
   reg_depth = 8;
   reg_base = '0;
   for (int n = 0; n < 8; n++) begin
@@ -49,7 +53,7 @@ function automatic bit [31:0] register_value(bit [11:0] address);
   int n;
   n = (address - REG_PIN) >> 4;
   case (address)
-    REG_CTRL: return {31'b0, reg_enable};
+    REG_CTRL: return {29'b0, reg_flush, 1'b0, reg_enable};
     REG_DEPTH: return 32'(reg_depth);
     REG_BASE_LO: return {reg_base[31:6], 6'b0};
     REG_BASE_HI: return {18'b0, reg_base[45:32]};
@@ -71,6 +75,10 @@ function automatic void register_store(bit [11:0] address, bit [31:0] data);
       if (data[0] && !reg_enable) enabled_since = cycle;
       reg_enable = data[0];
       disable_from = data[0] ? -1 : cycle + 30;
+      ctrl_written_at = cycle;
+      flush_after_fab_reset = 0;
+      if (reg_flush != data[2]) flush_moves(data[2]);
+      reg_flush = data[2];
       return;
     end
     REG_DEPTH: begin
@@ -244,11 +252,21 @@ class ahb_master;
     if (status[31:3] != 0) fail($sformatf("STATUS reserved bits read %h", status));
   endtask
 
+  // CONFIG_PENDING reads 0 only after mc_clk has captured the newest CTRL
+  // write, but it also reads 0 right after fab_rst_n, before the reset values
+  // are captured.
+  static function automatic void settle_flush();
+    if (!flush_after_fab_reset) flush_unsure = 0;
+  endfunction
+
   static task automatic wait_status(bit [31:0] mask, bit [31:0] value, int limit, string what);
     bit [31:0] status;
     for (int i = 0; i < limit; i++) begin
       read_status(status);
-      if ((status & mask) == value) return;
+      if ((status & mask) == value) begin
+        if ((mask & STATUS_CONFIG_PENDING) && !(value & STATUS_CONFIG_PENDING)) settle_flush();
+        return;
+      end
     end
     fail($sformatf("STATUS %h never reached %s", status, what));
   endtask
diff --git a/tb/itc_bench_flush.sv b/tb/itc_bench_flush.sv
new file mode 100644
index 0000000..521faca
--- /dev/null
+++ b/tb/itc_bench_flush.sv
@@ -0,0 +1,768 @@
+class flush_steps;
+
+  // HELPERS
+
+  static task automatic step(int n = 1);
+    bench_steps::mc_step(n);
+  endtask
+
+  static function automatic bit seen(bit fill_port, longint at);
+    return fill_port ? fill_ready_seen[at % 1024] : req_ready_seen[at % 1024];
+  endfunction
+
+  // each edge from `first` to `last` must have sampled the port at `level`
+  static task automatic expect_ready(string what, bit fill_port, longint first, longint last, bit level);
+    while (cycle <= last) step();
+    for (longint at = first; at <= last; at++) begin
+      if (seen(fill_port, at) != level) begin
+        fail($sformatf("%s: %s %s at edge f+%0d, expected %s from f+%0d to f+%0d", what, port_name(fill_port),
+                       level_name(seen(fill_port, at)), at - fail_base, level_name(level), first - fail_base, last - fail_base));
+        return;
+      end
+    end
+  endtask
+
+  static longint fail_base;
+
+  static function automatic string port_name(bit fill_port);
+    if (fill_port) return "fill_ready";
+    return "req_ready";
+  endfunction
+
+  static function automatic string level_name(bit level);
+    if (level) return "high";
+    return "low";
+  endfunction
+
+  // length of the low stretch of req_ready that starts at `first`
+  static task automatic low_stretch(longint first, output int length);
+    length = 0;
+    while (cycle <= first) step();
+    for (longint at = first; at < first + 600; at++) begin
+      while (cycle <= at) step();
+      if (seen(0, at)) return;
+      length++;
+    end
+  endtask
+
+  static function automatic longint unsigned fresh_line();
+    longint unsigned line;
+    for (int tries = 0; tries < 10000; tries++) begin
+      line = rnd64() & ((64'd1 << (3 * act_depth + 5)) - 1);
+      if (bench_steps::predict_first(line) == act_depth - 1) return line;
+    end
+    fail("no line with an uncached path is left");
+    return line;
+  endfunction
+
+  // a read whose leaf fails verification, held at the MAC engine until released
+  static task automatic failing_read(longint unsigned line, output int ticket, output int walk);
+    tree_tamper(0, index_at(line, act_depth, 0));
+    hold_mask = 1;
+    ticket = send(bench_steps::line_address(line), 0);
+    walk = -1;
+    for (int waited = 0; walk < 0; waited++) begin
+      if (waited >= 3000) begin
+        fail($sformatf("read of line %h never reached its leaf", line));
+        break;
+      end
+      step();
+      for (int w = 0; w < 32; w++)
+        if (walks[w].active && walks[w].waiting && walks[w].level == 0 && index_at(line, act_depth, 0) == walks[w].index) walk = w;
+    end
+    hold_mask = 0;
+  endtask
+
+  static function automatic void release_walk(int walk);
+    foreach (mac_queue[i]) if (mac_queue[i].walk == walk) mac_queue[i].held = 0;
+  endfunction
+
+  static task automatic wait_both_ready();
+    for (int waited = 0; !(fill_ready && req_ready); waited++) begin
+      if (waited >= 3000) begin
+        fail("fill_ready and req_ready were never high together");
+        return;
+      end
+      step();
+    end
+  endtask
+
+  // edge of the next failed fill after `count` earlier ones
+  static task automatic wait_failure(int count, output longint at);
+    at = -1;
+    for (int waited = 0; fail_cycles.size() <= count; waited++) begin
+      if (waited >= 3000) begin
+        fail("the failing fill was never taken");
+        return;
+      end
+      step();
+    end
+    at = fail_cycles[count];
+  endtask
+
+  static task automatic cache_line(longint unsigned line);
+    ticket_result result;
+    bench_steps::read_predicted(line, result);
+    bench_steps::read_hit(line);
+  endtask
+
+  // the line was cached before the flush and must walk from the top again
+  static task automatic expect_flushed(longint unsigned line, string what);
+    ticket_result result;
+    bench_steps::read_line(line, READ_DONE, -2, result);
+    if (result.done && result.miss_levels.size() == 0) fail($sformatf("%s: line %h still hits after the flush", what, line));
+    else if (result.done && result.miss_levels[0] != act_depth - 1)
+      fail($sformatf("%s: line %h walked from level %0d, expected %0d after the flush", what, line, result.miss_levels[0], act_depth - 1));
+  endtask
+
+  static task automatic set_ctrl(bit [31:0] value);
+    ahb_master::reg_write(REG_CTRL, value);
+    ahb_master::wait_status(STATUS_CONFIG_PENDING, 0, 20, "CONFIG_PENDING clear after a CTRL write");
+    bench_steps::fab_step(8);
+    flush_policy = reg_flush;
+    ahb_master::settle_flush();
+  endtask
+
+  // no sweep follows a failed fill taken at `at`
+  static task automatic expect_no_flush(string what, longint at, bit check_request = 1);
+    fail_base = at;
+    expect_ready(what, 1, at + 2, at + 70, 1);
+    if (check_request) expect_ready(what, 0, at + 1, at + 70, 1);
+  endtask
+
+  // STEPS
+
+  static task automatic register_bits();
+    bit [31:0] values[7] = '{32'h5, 32'h4, 32'h7, 32'h3, 32'hffff_fffc, 32'h1, 32'h0};
+    ahb_master::reg_expect(REG_CTRL);
+    foreach (values[i]) begin
+      bench_steps::pipelined_write_read(REG_CTRL, values[i]);
+      ahb_master::reg_expect(REG_CTRL);
+    end
+    note("CTRL.FLUSH_ON_FAIL reads back behind each write");
+  endtask
+
+  // failing fill at f with a read of a cached line taken at f to f+4
+  static task automatic timeline();
+    for (int offset = 0; offset < 5; offset++) begin
+      longint unsigned x;
+      longint unsigned y;
+      int y_ticket;
+      int x_ticket;
+      int walk;
+      longint f;
+      longint taken;
+      int count;
+      x = fresh_line();
+      cache_line(x);
+      y = fresh_line();
+      failing_read(y, y_ticket, walk);
+      bench_steps::mc_step(latency_max);
+      wait_both_ready();
+      count = fail_cycles.size();
+      release_walk(walk);
+      if (offset > 0) step(offset);
+      x_ticket = send(bench_steps::line_address(x), 0);
+      wait_failure(count, f);
+      fail_base = f;
+      bench_steps::wait_ticket(y_ticket);
+      bench_steps::wait_ticket(x_ticket);
+      taken = results[x_ticket].accepted;
+      if (results[y_ticket].status != INTEGRITY_FAIL)
+        fail($sformatf("tampered leaf answered %s", status_name(results[y_ticket].status)));
+      if (results[y_ticket].answered < f + 4 || results[y_ticket].answered > f + 68)
+        fail($sformatf("INTEGRITY_FAIL taken at edge f+%0d, expected f+4 to f+68", results[y_ticket].answered - f));
+      if (offset >= 3 && results[y_ticket].answered != f + 4)
+        fail($sformatf("INTEGRITY_FAIL taken at edge f+%0d with the response port free, expected f+4", results[y_ticket].answered - f));
+      expect_ready("failure", 1, f + 1, f + 1, 0);
+      expect_ready("failure", 1, f + 2, f + 3, 1);
+      expect_ready("failure", 0, f + 1, f + 3, 1);
+      expect_ready("flush sweep", 1, f + 4, f + 68, 0);
+      expect_ready("flush sweep", 0, f + 4, f + 68, 0);
+      expect_ready("after the sweep", 1, f + 69, f + 69, 1);
+      if (offset < 4) expect_ready("after the sweep", 0, f + 69, f + 69, 1);
+      note($sformatf("read of a cached line taken at f+%0d: %s, %0d misses, answered at f+%0d, INTEGRITY_FAIL at f+%0d",
+                     taken - f, status_name(results[x_ticket].status), results[x_ticket].miss_levels.size(),
+                     results[x_ticket].answered - f, results[y_ticket].answered - f));
+      if (taken - f <= 2) begin
+        if (results[x_ticket].miss_levels.size() != 0) fail($sformatf("read taken at f+%0d missed before the first sweep write", taken - f));
+        if (results[x_ticket].answered <= results[y_ticket].answered && taken > f)
+          fail($sformatf("hit taken at f+%0d answered before the INTEGRITY_FAIL answer", taken - f));
+        expect_flushed(x, "read after the sweep");
+      end else begin
+        if (taken - f != 3 && taken - f != 69) fail($sformatf("read of the cached line taken at f+%0d, expected f+3 or f+69", taken - f));
+        if (results[x_ticket].miss_levels.size() == 0 || results[x_ticket].miss_levels[0] != act_depth - 1)
+          fail($sformatf("read taken at f+%0d did not walk from the top after the sweep", taken - f));
+      end
+      tree_repair(0, index_at(y, act_depth, 0));
+    end
+    bench_steps::check_counters();
+    note("flush timeline passed");
+  endtask
+
+  // walks held at level 3 across the flush go on with their parent counters
+  static task automatic open_walks();
+    longint unsigned x;
+    longint unsigned y;
+    longint unsigned lines[3];
+    int tickets[3];
+    int y_ticket;
+    int walk;
+    int count;
+    longint f;
+    x = fresh_line();
+    cache_line(x);
+    hold_mask = 1 << 3;
+    foreach (lines[i]) begin
+      lines[i] = fresh_line();
+      tickets[i] = send(bench_steps::line_address(lines[i]), 0);
+    end
+    bench_steps::wait_walks_at(3, 3);
+    y = x ^ 64'h8;
+    failing_read(y, y_ticket, walk);
+    if (results[y_ticket].done) return;
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    fail_base = f;
+    expect_ready("flush with walks open", 1, f + 4, f + 68, 0);
+    expect_ready("flush with walks open", 0, f + 4, f + 68, 0);
+    bench_steps::release_fills();
+    bench_steps::wait_ticket(y_ticket);
+    if (results[y_ticket].status != INTEGRITY_FAIL) fail("failure with walks open not answered INTEGRITY_FAIL");
+    foreach (tickets[i]) begin
+      bench_steps::wait_ticket(tickets[i]);
+      if (results[tickets[i]].status != READ_DONE) fail("walk open across the flush did not answer READ_DONE");
+      if (results[tickets[i]].node != tree_node(0, index_at(lines[i], act_depth, 0))) fail("walk open across the flush returned a wrong leaf");
+    end
+    foreach (lines[i]) bench_steps::read_hit(lines[i]);
+    expect_flushed(x, "walks open");
+    tree_repair(0, index_at(y, act_depth, 0));
+    bench_steps::check_counters();
+    note("walks open across a flush finished and installed trusted");
+  endtask
+
+  // two or three failing fills released together, the second one or two edges later
+  static task automatic close_failures(int fills, int late);
+    longint unsigned x;
+    longint unsigned y[3];
+    int tickets[3];
+    int walk[3];
+    int count;
+    longint f;
+    longint second;
+    longint third;
+    x = fresh_line();
+    cache_line(x);
+    for (int i = 0; i < fills; i++) begin
+      y[i] = fresh_line();
+      failing_read(y[i], tickets[i], walk[i]);
+    end
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk[0]);
+    if (late) step(3);
+    for (int i = 1; i < fills; i++) release_walk(walk[i]);
+    wait_failure(count, f);
+    wait_failure(count + 1, second);
+    fail_base = f;
+    if (second != f + 2 + late) fail($sformatf("second failing fill taken at f+%0d, expected f+%0d", second - f, 2 + late));
+    expect_ready("two close failures", 1, f + 4, f + 132, 0);
+    expect_ready("two close failures", 0, f + 4, f + 132, 0);
+    if (fills == 2) begin
+      expect_ready("after two sweeps", 1, f + 133, f + 133, 1);
+      expect_ready("after two sweeps", 0, f + 133, f + 133, 1);
+    end else begin
+      wait_failure(count + 2, third);
+      if (third != f + 133) fail($sformatf("third failing fill taken at f+%0d, expected f+133 after two sweeps", third - f));
+      fail_base = third;
+      expect_ready("third failure", 1, third + 4, third + 68, 0);
+      expect_ready("third failure", 0, third + 69, third + 69, 1);
+    end
+    for (int i = 0; i < fills; i++) begin
+      bench_steps::wait_ticket(tickets[i]);
+      if (results[tickets[i]].status != INTEGRITY_FAIL) fail("close failure not answered INTEGRITY_FAIL");
+      tree_repair(0, index_at(y[i], act_depth, 0));
+    end
+    expect_flushed(x, "close failures");
+    bench_steps::check_counters();
+    note($sformatf("%0d failing fills, the second %0d edges after the first: 128 sweep writes", fills, second - f));
+  endtask
+
+  // a write of an unrelated line taken `offset` edges after the failing fill
+  static task automatic beside_write(int offset);
+    longint unsigned x;
+    longint unsigned y;
+    longint unsigned z;
+    int y_ticket;
+    int write_ticket;
+    int walk;
+    int count;
+    longint f;
+    longint taken;
+    longint unsigned w;
+    longint unsigned sibling;
+    int w_ticket;
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    do z = rnd64() & ((64'd1 << (3 * act_depth + 5)) - 1);
+    while (shared_level(z, y, act_depth) < act_depth || shared_level(z, x, act_depth) < act_depth);
+
+    // a walk under the write's level-3 node, held at level 3 until the clear has run
+    w_ticket = -1;
+    if (offset == 3) begin
+      w = z ^ (64'h1 << 9);
+      sibling = z ^ (64'h1 << 6);
+      hold_mask = 1 << 3;
+      w_ticket = send(bench_steps::line_address(w), 0);
+      bench_steps::wait_walks_at(3, 1);
+    end
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    if (offset > 0) step(offset);
+    write_ticket = send(bench_steps::line_address(z), 1);
+    wait_failure(count, f);
+    fail_base = f;
+    bench_steps::wait_ticket(write_ticket);
+    bench_steps::wait_ticket(y_ticket);
+    taken = results[write_ticket].accepted;
+    if (taken != f + offset) fail($sformatf("write taken at f+%0d, expected f+%0d", taken - f, offset));
+    if (results[y_ticket].status != INTEGRITY_FAIL)
+      fail($sformatf("failure beside a write answered %s", status_name(results[y_ticket].status)));
+    if (results[write_ticket].status != WRITE_DONE) fail("write beside a failure not answered WRITE_DONE");
+    expect_ready("failure beside a write", 1, f + 4, f + 68, 0);
+    expect_ready("failure beside a write", 0, f + 4, f + 68, 0);
+    if (offset == 0) begin
+      expect_ready("write at f", 0, f + 1, f + 73, 0);
+      expect_ready("write at f", 1, f + 1, f + 73, 0);
+      expect_ready("write at f", 0, f + 74, f + 74, 1);
+      expect_ready("write at f", 1, f + 74, f + 74, 1);
+      if (results[write_ticket].answered >= f + 73)
+        fail($sformatf("WRITE_DONE of a write at f taken at f+%0d, after the sweep", results[write_ticket].answered - f));
+    end
+    if (offset == 3 && results[write_ticket].answered < f + 68 + clear_cycles(act_depth) + 1)
+      fail($sformatf("WRITE_DONE of a write at f+3 taken at f+%0d, before a clear after the sweep", results[write_ticket].answered - f));
+    note($sformatf("write taken at f+%0d: WRITE_DONE at f+%0d, INTEGRITY_FAIL at f+%0d", taken - f,
+                   results[write_ticket].answered - f, results[y_ticket].answered - f));
+
+    // the clear after the sweep still poisons the held walk, so its level-3 node is untrusted
+    if (w_ticket >= 0) begin
+      ticket_result result;
+      bench_steps::release_fills();
+      bench_steps::wait_ticket(w_ticket);
+      if (results[w_ticket].status != READ_DONE) fail("walk under the written path answered other than READ_DONE");
+      if (bench_steps::predict_first(sibling) < 3) fail("bench expected the held walk's level-3 node untrusted");
+      bench_steps::read_predicted(sibling, result);
+    end
+    expect_flushed(x, "failure beside a write");
+    tree_repair(0, index_at(y, act_depth, 0));
+  endtask
+
+  // CTRL.INVALIDATE written around the failing fill shares or adds a sweep
+  static task automatic beside_invalidate(int delay);
+    longint unsigned x;
+    longint unsigned y;
+    int y_ticket;
+    int walk;
+    int count;
+    longint f;
+    int length;
+    int later;
+    longint first;
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    fork
+      ahb_master::reg_write(REG_CTRL, bench_steps::ctrl_word(1, 1));
+      begin
+        step(delay);
+        release_walk(walk);
+      end
+    join
+    ahb_master::wait_status(STATUS_CONFIG_PENDING, 0, 20, "CONFIG_PENDING clear after CTRL.INVALIDATE");
+    cache_invalidate(cycle);
+    wait_failure(count, f);
+    fail_base = f;
+    low_stretch(f + 4, length);
+    later = 0;
+    for (longint at = f + 4 + length; at < f + 260; at++) begin
+      while (cycle <= at) step();
+      if (!seen(0, at)) later++;
+    end
+
+    // an INVALIDATE sweep that started first begins the stretch before f+4
+    first = f + 4;
+    while (first > f - 100 && !seen(0, first - 1)) first--;
+    note($sformatf("CTRL.INVALIDATE beside a failure, fill released %0d edges into the write: req_ready low from f+%0d to f+%0d, %0d cycles more later",
+                   delay, first - f, f + 3 + length - f, later));
+    if (f + 3 + length < f + 68) fail($sformatf("req_ready rose at f+%0d, before the flush sweep ended", f + 4 + length - f));
+    length += int'(f + 4 - first);
+    if (length != 65 && length != 129) fail($sformatf("req_ready low for %0d cycles around the failure, expected one sweep (65) or two (129)", length));
+    if (later != 0 && (later < 64 || later > 66)) fail($sformatf("a later sweep held req_ready low for %0d cycles", later));
+    bench_steps::wait_ticket(y_ticket);
+    if (results[y_ticket].status != INTEGRITY_FAIL) fail("failure beside CTRL.INVALIDATE not answered INTEGRITY_FAIL");
+    expect_flushed(x, "failure beside CTRL.INVALIDATE");
+    tree_repair(0, index_at(y, act_depth, 0));
+  endtask
+
+  // CTRL 0x4 keeps the flush with admission off, 0x0 clears both
+  static task automatic enable_clear();
+    for (int keep = 1; keep >= 0; keep--) begin
+      longint unsigned x;
+      longint unsigned y;
+      int y_ticket;
+      int walk;
+      int count;
+      longint f;
+      x = fresh_line();
+      cache_line(x);
+      y = fresh_line();
+      failing_read(y, y_ticket, walk);
+      set_ctrl(keep ? 32'h4 : 32'h0);
+      count = fail_cycles.size();
+      release_walk(walk);
+      wait_failure(count, f);
+      fail_base = f;
+      bench_steps::wait_ticket(y_ticket);
+      if (results[y_ticket].status != INTEGRITY_FAIL) fail("failure with ENABLE clear not answered INTEGRITY_FAIL");
+      if (keep) expect_ready("CTRL 0x4", 1, f + 4, f + 68, 0);
+      else expect_ready("CTRL 0x0", 1, f + 2, f + 70, 1);
+      flush_policy = 1;
+      bench_steps::enable_block();
+      if (keep) expect_flushed(x, "CTRL 0x4");
+      else bench_steps::read_hit(x);
+      tree_repair(0, index_at(y, act_depth, 0));
+    end
+    note("failures with CTRL.ENABLE clear passed");
+  endtask
+
+  // a RETRY answer and a dropped failing fill leave the cache alone
+  static task automatic no_flush();
+    longint unsigned x;
+    longint unsigned y;
+    int y_ticket;
+    int walk;
+    int count;
+    longint f;
+    longint earlier;
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    foreach (mac_queue[i])
+      if (mac_queue[i].walk == walk) begin
+        mac_queue[i].forced_rewriting = 1;
+        mac_queue[i].rewriting = 1;
+      end
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    expect_no_flush("RETRY", f);
+    bench_steps::wait_ticket(y_ticket);
+    if (results[y_ticket].status != RETRY) fail($sformatf("failure with fill_rewriting set answered %s", status_name(results[y_ticket].status)));
+    bench_steps::read_hit(x);
+
+    earlier = last_fill_cycle;
+    bench_steps::inject_fill(7, tree_base + 46'h40, rnd512(), 0);
+    if (last_fill_cycle == earlier) fail("the stray failing fill was never taken");
+    expect_no_flush("dropped failing fill", last_fill_cycle);
+    bench_steps::read_hit(x);
+    tree_repair(0, index_at(y, act_depth, 0));
+    bench_steps::check_counters();
+    note("RETRY and a dropped failing fill did not flush");
+  endtask
+
+  // The fill is released `delay` edges after the CTRL write starts. The
+  // capture comes 4.5 to 6.5 ns after the data phase, so a fill taken up to
+  // two edges after it follows the old value and one taken six or more edges
+  // after it follows the new value.
+  static int capture_old;
+  static int capture_new;
+  static int capture_either;
+
+  static task automatic around_capture(bit from, int delay);
+    longint unsigned y;
+    int y_ticket;
+    int walk;
+    int count;
+    longint f;
+    longint written;
+    int length;
+    bit flushed;
+    string when;
+    set_ctrl(from ? 32'h5 : 32'h1);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    fork
+      ahb_master::reg_write(REG_CTRL, from ? 32'h1 : 32'h5);
+      begin
+        step(delay);
+        release_walk(walk);
+      end
+    join
+    written = ctrl_written_at;
+    wait_failure(count, f);
+    fail_base = f;
+    low_stretch(f + 4, length);
+    flushed = length > 0;
+    if (length != 0 && length != 65) fail($sformatf("req_ready low for %0d cycles after a failure near the capture", length));
+    if (f <= written + 2) begin
+      when = "old";
+      capture_old++;
+      if (flushed != from) fail($sformatf("fill taken %0d edges after the CTRL write's data phase did not follow the old bit %0d", f - written, from));
+    end else if (f >= written + 6) begin
+      when = "new";
+      capture_new++;
+      if (flushed == from) fail($sformatf("fill taken %0d edges after the CTRL write's data phase did not follow the new bit %0d", f - written, !from));
+    end else begin
+      when = "either";
+      capture_either++;
+    end
+    note($sformatf("bit %0d to %0d, fill taken %0d edges after the data phase (%s value), sweeps %0d", from, !from, f - written, when,
+                   flushed));
+    bench_steps::wait_ticket(y_ticket);
+    tree_repair(0, index_at(y, act_depth, 0));
+    flush_policy = reg_flush;
+    bench_steps::quiesce();
+    bench_steps::invalidate_all();
+  endtask
+
+  // fab_rst_n alone: the mc_clk copy acts until the reset values are captured
+  static task automatic fab_reset_alone();
+    longint unsigned x;
+    longint unsigned y[2];
+    int tickets[2];
+    int walk[2];
+    int count;
+    longint f;
+    longint released;
+    bench_steps::configure(8, '0);
+    flush_policy = 1;
+    bench_steps::enable_block();
+    x = fresh_line();
+    cache_line(x);
+    for (int i = 0; i < 2; i++) begin
+      y[i] = fresh_line();
+      failing_read(y[i], tickets[i], walk[i]);
+    end
+    count = fail_cycles.size();
+    fork
+      bench_steps::pulse_fab_reset();
+      begin
+        wait (!fab_rst_n);
+        step(2);
+        release_walk(walk[0]);
+      end
+    join
+    released = cycle;
+    wait_failure(count, f);
+    if (f >= released) fail("the first failing fill was taken after fab_rst_n rose");
+    fail_base = f;
+    expect_ready("failure during fab_rst_n", 1, f + 4, f + 68, 0);
+    ahb_master::reg_expect(REG_CTRL);
+    while (cycle < released + 60) step();
+    release_walk(walk[1]);
+    wait_failure(count + 1, f);
+    expect_no_flush("failure after the reset values were captured", f, 0);
+    foreach (tickets[i]) begin
+      bench_steps::wait_ticket(tickets[i]);
+      if (results[tickets[i]].status != INTEGRITY_FAIL) fail("failure across fab_rst_n not answered INTEGRITY_FAIL");
+      tree_repair(0, index_at(y[i], act_depth, 0));
+    end
+    flush_policy = 0;
+    bench_steps::enable_block();
+    expect_flushed(x, "failure during fab_rst_n");
+    bench_steps::check_counters();
+    note("fab_rst_n alone: the old bit flushed until the reset values were captured");
+  endtask
+
+  static task automatic ready_after_release(output int edges);
+    longint released;
+    released = cycle;
+    edges = -1;
+    for (int waited = 0; waited < 400; waited++) begin
+      if (req_ready) begin
+        edges = int'(cycle - released);
+        return;
+      end
+      step();
+    end
+    fail("req_ready did not rise after mc_rst_n");
+  endtask
+
+  // mc_rst_n alone: a flush request is lost, and the bit comes back in the transfer
+  static task automatic mc_reset_alone();
+    longint unsigned x;
+    longint unsigned y;
+    int y_ticket;
+    int walk;
+    int count;
+    int plain;
+    int failed;
+    longint f;
+    flush_policy = 1;
+    bench_steps::enable_block();
+    bench_steps::quiesce();
+    bench_steps::pulse_mc_reset();
+    ready_after_release(plain);
+    bench_steps::wait_mc_ready();
+
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    bench_steps::pulse_mc_reset();
+    ready_after_release(failed);
+    bench_steps::wait_mc_ready();
+    note($sformatf("req_ready rose %0d edges after mc_rst_n, %0d with a flush requested in the reset", plain, failed));
+    if (failed > plain + 30) fail("the flush requested before mc_rst_n survived the reset");
+    tree_repair(0, index_at(y, act_depth, 0));
+
+    // the transfer after the reset carries the bit
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    fail_base = f;
+    expect_ready("flush after mc_rst_n", 0, f + 4, f + 68, 0);
+    bench_steps::wait_ticket(y_ticket);
+    expect_flushed(x, "flush after mc_rst_n");
+    tree_repair(0, index_at(y, act_depth, 0));
+
+    // bit cleared while mc_clk is in reset
+    bench_steps::quiesce();
+    @(posedge mc_clk);
+    #(mc_period * 0.3);
+    mc_rst_pin = 0;
+    -> pins_changed;
+    bench_steps::fab_step(6);
+    ahb_master::reg_write(REG_CTRL, 32'h1);
+    #(mc_period * 0.41);
+    mc_rst_pin = 1;
+    -> pins_changed;
+    bench_steps::after_mc_reset();
+    bench_steps::wait_mc_ready();
+    bench_steps::wait_ready("after the bit was cleared in mc_rst_n");
+    flush_policy = 0;
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    expect_no_flush("bit cleared during mc_rst_n", f);
+    bench_steps::wait_ticket(y_ticket);
+    bench_steps::read_hit(x);
+    tree_repair(0, index_at(y, act_depth, 0));
+    bench_steps::check_counters();
+    note("mc_rst_n alone with the bit set passed");
+  endtask
+
+  // both resets: the bit reads 0 and a failure after them does not flush
+  static task automatic both_resets();
+    longint unsigned x;
+    longint unsigned y;
+    int y_ticket;
+    int walk;
+    int count;
+    longint f;
+    flush_policy = 1;
+    bench_steps::enable_block();
+    bench_steps::quiesce();
+    bench_steps::pulse_both_resets();
+    bench_steps::wait_mc_ready();
+    ahb_master::reg_expect(REG_CTRL);
+    flush_policy = 0;
+    bench_steps::enable_block();
+    x = fresh_line();
+    cache_line(x);
+    y = fresh_line();
+    failing_read(y, y_ticket, walk);
+    bench_steps::mc_step(latency_max);
+    wait_both_ready();
+    count = fail_cycles.size();
+    release_walk(walk);
+    wait_failure(count, f);
+    expect_no_flush("failure after both resets", f);
+    bench_steps::wait_ticket(y_ticket);
+    bench_steps::read_hit(x);
+    tree_repair(0, index_at(y, act_depth, 0));
+    bench_steps::check_counters();
+    note("both resets cleared the bit");
+  endtask
+
+  // +part=NAME runs one step alone
+  static string part;
+
+  static function automatic bit run_part(string name);
+    return part == "all" || part == name;
+  endfunction
+
+  static task automatic test_flush();
+    if (!$value$plusargs("part=%s", part)) part = "all";
+    bench_steps::start_up();
+    bench_steps::calm_knobs();
+    if (run_part("registers")) register_bits();
+
+    bench_steps::configure(8, bench_steps::random_base());
+    flush_policy = 1;
+    bench_steps::enable_block();
+    if (run_part("timeline")) timeline();
+    if (run_part("walks")) open_walks();
+    if (run_part("close")) begin
+      close_failures(2, 0);
+      close_failures(2, 1);
+      close_failures(3, 0);
+    end
+    if (run_part("write")) begin
+      for (int offset = 0; offset < 4; offset++) beside_write(offset);
+      bench_steps::check_counters();
+      note("failures beside writes passed");
+    end
+    if (run_part("invalidate")) begin
+      for (int delay = 0; delay < 16; delay += 3) beside_invalidate(delay);
+      bench_steps::check_counters();
+    end
+    if (run_part("enable")) enable_clear();
+    if (run_part("no_flush")) no_flush();
+    if (run_part("capture")) begin
+      capture_old = 0;
+      capture_new = 0;
+      capture_either = 0;
+      for (int from = 1; from >= 0; from--)
+        for (int delay = 0; delay < 14; delay++) around_capture(from, delay);
+      note($sformatf("fills near the capture: %0d on the old value, %0d on the new, %0d in between", capture_old, capture_new, capture_either));
+      if (capture_old == 0 || capture_new == 0) fail("the fills did not reach both sides of the capture");
+      bench_steps::check_counters();
+    end
+    if (run_part("fab_reset")) fab_reset_alone();
+    if (run_part("mc_reset")) mc_reset_alone();
+    if (run_part("both_resets")) both_resets();
+  endtask
+
+endclass
diff --git a/tb/itc_bench_ports.sv b/tb/itc_bench_ports.sv
index fe99f5b..e86e685 100644
--- a/tb/itc_bench_ports.sv
+++ b/tb/itc_bench_ports.sv
@@ -166,6 +166,28 @@ longint mc_release_cycle;
 longint last_request_cycle;
 longint last_fill_cycle;
 int handshakes_in_reset;
+longint fail_cycles[$];
+
+// FLUSH_ON_FAIL as the mc_clk side holds it
+// A change is captured a few cycles after the CTRL write and later still
+// behind a transfer under way, so the bench treats the bit as either value
+// for FLUSH_SETTLE cycles after each change.
+localparam int FLUSH_SETTLE = 60;
+bit flush_policy;
+bit flush_now;
+bit flush_unsure;
+bit flush_after_fab_reset;
+longint flush_settled_at;
+longint ctrl_written_at;
+longint flush_hold_from;
+longint flush_hold_until;
+longint sweep_maybe_until;
+int count_flushes;
+int count_maybe_flushes;
+
+// sampled readies of the last 1024 mc_clk edges
+bit req_ready_seen[1024];
+bit fill_ready_seen[1024];
 
 // REPORTING
 
@@ -249,6 +271,18 @@ function automatic void scoreboard_init();
   last_request_cycle = -1;
   last_fill_cycle = -1;
   handshakes_in_reset = 0;
+  fail_cycles.delete();
+  flush_policy = 0;
+  flush_now = 0;
+  flush_unsure = 0;
+  flush_after_fab_reset = 0;
+  flush_settled_at = 0;
+  ctrl_written_at = -1;
+  flush_hold_from = -1;
+  flush_hold_until = -1;
+  sweep_maybe_until = -1;
+  count_flushes = 0;
+  count_maybe_flushes = 0;
   rewrite_total = 0;
   for (int i = 0; i < 64; i++) begin
     outstanding[i] = null;
@@ -287,10 +321,51 @@ function automatic void scoreboard_lose_state();
   end
   foreach (rewrite_done[id]) if (rewrite_done[id] < 0) rewrite_done[id] = cycle;
   clear_busy_until = -1;
+  flush_hold_from = -1;
+  flush_hold_until = -1;
   counts_reset();
   cache_invalidate(cycle);
 endfunction
 
+// FLUSH ON INTEGRITY FAILURE
+
+function automatic void flush_moves(bit value);
+  flush_now = value;
+  flush_unsure = 1;
+  flush_settled_at = cycle + FLUSH_SETTLE;
+endfunction
+
+function automatic byte flush_state();
+  if (flush_unsure && cycle < flush_settled_at) return EITHER;
+  flush_unsure = 0;
+  return flush_now ? YES : NO;
+endfunction
+
+// Every sweep of a definite flush holds both readies low from f+4 to f+68.
+function automatic void flush_on_failure(walk_end entry);
+  byte policy;
+  policy = flush_state();
+  if (!entry.allow_fail || policy == NO) return;
+  if (sweep_maybe_until < cycle + 140) sweep_maybe_until = cycle + 140;
+  if (entry.allow_retry || policy == EITHER) begin
+    count_maybe_flushes++;
+    cache_maybe_invalidate(cycle);
+    return;
+  end
+  count_flushes++;
+  cache_invalidate(cycle);
+  if (cycle + 4 <= flush_hold_until + 1) begin
+    flush_hold_until = cycle + 68;
+  end else begin
+    flush_hold_from = cycle + 4;
+    flush_hold_until = cycle + 68;
+  end
+endfunction
+
+function automatic bit in_flush_sweep();
+  return cycle >= flush_hold_from && cycle <= flush_hold_until;
+endfunction
+
 // REQUEST SIDE
 
 // a write rewrites its path when it is presented, unless it closes `rewrite`
@@ -332,6 +407,8 @@ function automatic void on_request(bit [45:0] address, bit write, bit [5:0] id);
     fail($sformatf("request accepted %0d cycles into a trust clear of %0d cycles", cycle - (clear_busy_until - clear_cycles(act_depth)), clear_cycles(act_depth)));
   if (cycle <= sweep_busy_until)
     fail("request accepted while the tag sweep runs");
+  if (in_flush_sweep())
+    fail($sformatf("request accepted %0d edges after an INTEGRITY_FAIL fill, during its tag sweep", cycle - flush_hold_from + 4));
   record = new;
   record.serial = serial_count++;
   record.ticket = presenting.ticket;
@@ -580,6 +657,8 @@ function automatic void on_fill(bit [45:0] address, int walk_number, bit [511:0]
   byte state;
   last_fill_cycle = cycle;
   if (mc_low_edges > 0) handshakes_in_reset++;
+  if (in_flush_sweep())
+    fail($sformatf("fill taken %0d edges after an INTEGRITY_FAIL fill, during its tag sweep", cycle - flush_hold_from + 4));
   walk = walks[walk_number];
   if (!(walk.active && walk.waiting && walk.address == address)) begin
     if (port_trace) note($sformatf("fill for walk %0d dropped", walk_number));
@@ -627,6 +706,8 @@ function automatic void on_fill(bit [45:0] address, int walk_number, bit [511:0]
       entry.allow_retry = 1;
       entry.allow_fail = 1;
     end
+    fail_cycles.push_back(cycle);
+    flush_on_failure(entry);
   end
   ended_walks.push_back(entry);
   walk.active = 0;
@@ -823,6 +904,9 @@ always @(posedge mc_clk) begin
     mc_high_edges++;
   end
 
+  req_ready_seen[cycle % 1024] = req_ready;
+  fill_ready_seen[cycle % 1024] = fill_ready;
+
   if (checks_on) begin
 
     // outputs held low in reset
diff --git a/tb/itc_bench_tests.sv b/tb/itc_bench_tests.sv
index 8cff087..98fff0d 100644
--- a/tb/itc_bench_tests.sv
+++ b/tb/itc_bench_tests.sv
@@ -1,3 +1,5 @@
+typedef class flush_steps;
+
 class bench_steps;
 
   // TEST TASKS
@@ -12,6 +14,10 @@ class bench_steps;
     #(fab_period * 0.1);
   endtask
 
+  static function automatic bit [31:0] ctrl_word(bit enable, bit invalidate = 0);
+    return {29'b0, flush_policy, invalidate, enable};
+  endfunction
+
   static function automatic bit [45:0] line_address(longint unsigned line);
     return {11'b0, 29'(line), 6'(rnd(64))};
   endfunction
@@ -89,7 +95,7 @@ class bench_steps;
     end
     // nothing in flight, so every condition of req_ready holds
     if (reg_enable && mc_low_edges == 0 && cycle > enabled_since + 200 && cycle > mc_release_cycle + 200 &&
-        cycle > sweep_busy_until + 100 && !req_ready)
+        cycle > sweep_busy_until + 100 && cycle > sweep_maybe_until + 100 && !req_ready)
       fail("req_ready low with the block enabled and idle");
     if (ended_walks.size() != 0) begin
       fail($sformatf("%0d walks ended without a response", ended_walks.size()));
@@ -108,7 +114,7 @@ class bench_steps;
     watch = reg_enable && req_ready && !in_flight();
     fork
       begin
-        ahb_master::reg_write(REG_CTRL, 3);
+        ahb_master::reg_write(REG_CTRL, ctrl_word(1, 1));
         disable_from = -1;
         ahb_master::wait_status(STATUS_CONFIG_PENDING, 0, 20, "CONFIG_PENDING clear");
         cache_invalidate(cycle);
@@ -287,6 +293,8 @@ class bench_steps;
     geometry_changed = 0;
     pins_to_model();
     disable_from = reg_enable ? -1 : cycle + 8;
+    flush_now = reg_flush;
+    flush_unsure = 0;
   endfunction
 
   static task automatic wait_idle();
@@ -314,7 +322,7 @@ class bench_steps;
   endtask
 
   static task automatic enable_block(bit expect_ready = 1);
-    ahb_master::reg_write(REG_CTRL, 1);
+    ahb_master::reg_write(REG_CTRL, ctrl_word(1));
     disable_from = -1;
     pins_to_model();
     if (geometry_changed) begin
@@ -333,6 +341,7 @@ class bench_steps;
       end
       mc_step();
     end
+    if (flush_policy) ahb_master::wait_status(STATUS_CONFIG_PENDING, 0, 20, "CONFIG_PENDING clear after CTRL.ENABLE");
   endtask
 
   static function automatic bit [45:0] random_base();
@@ -2226,6 +2235,7 @@ class bench_steps;
       make_traffic_lines(depth, 24 + rnd(64));
       traffic_write_percent = 2 + rnd(10);
       traffic_tamper_percent = rnd(3);
+      if (flush_policy && traffic_tamper_percent == 0) traffic_tamper_percent = 1;
       random_knobs();
       note($sformatf("phase %0d: DEPTH %0d, %0d lines, requests %0d%%, responses %0d%%, misses %0d%%, fills %0d%%, latency %0d to %0d",
                      phase, depth, traffic_lines.size(), request_percent, response_percent, miss_ready_percent,
@@ -2244,6 +2254,7 @@ class bench_steps;
       calm_knobs();
       fabric_reader_on = 0;
       check_counters();
+      note($sformatf("after phase %0d: %0d flushes, %0d failures that may have flushed", phase, count_flushes, count_maybe_flushes));
     end
   endtask
 
@@ -2271,6 +2282,7 @@ class bench_steps;
 
   static task automatic test_workload();
     ticket_result result;
+    string figure_prefix;
     int window_start;
     int first_ticket;
     int handshakes;
@@ -2311,8 +2323,11 @@ class bench_steps;
         if (int'(results[t].answered - results[t].accepted) > worst) worst = int'(results[t].answered - results[t].accepted);
       end
     end
-    $display("FIGURE hit_walks_per_kcycle %0d", handshakes);
-    $display("FIGURE hit_latency_cycles %0d", worst);
+    // the run with FLUSH_ON_FAIL set reports under its own names
+    figure_prefix = "";
+    if (flush_policy) figure_prefix = "flush_";
+    $display("FIGURE %shit_walks_per_kcycle %0d", figure_prefix, handshakes);
+    $display("FIGURE %shit_latency_cycles %0d", figure_prefix, worst);
     if (handshakes < 1000) fail($sformatf("%0d hit handshakes in 1000 cycles", handshakes));
     if (worst > 6) fail($sformatf("worst level-0 hit latency %0d edges", worst));
 
@@ -2345,10 +2360,10 @@ class bench_steps;
           if (results[t].miss_levels.size() == 0) hits++;
         end
       end
-      $display("FIGURE dr10_requests_per_kcycle %0d", admitted / 4);
-      $display("FIGURE dr10_hits_per_kcycle %0d", hits / 4);
-      $display("FIGURE dr10_hit_rate_percent %0d", admitted == 0 ? 0 : 100 * hits / admitted);
-      $display("FIGURE dr10_walks_open_max %0d", busiest);
+      $display("FIGURE %sdr10_requests_per_kcycle %0d", figure_prefix, admitted / 4);
+      $display("FIGURE %sdr10_hits_per_kcycle %0d", figure_prefix, hits / 4);
+      $display("FIGURE %sdr10_hit_rate_percent %0d", figure_prefix, admitted == 0 ? 0 : 100 * hits / admitted);
+      $display("FIGURE %sdr10_walks_open_max %0d", figure_prefix, busiest);
     end
     calm_knobs();
     check_counters();
@@ -2356,7 +2371,78 @@ class bench_steps;
 
   // RUN SELECTION
 
-  static task automatic run_test(string name);
+  static int unsigned run_seed;
+
+  // start of a pass, which keeps the cycle count and the errors
+  static function automatic void fresh_state(int unsigned seed);
+    longint cycles_so_far;
+    int errors_so_far;
+    string failure_so_far;
+    cycles_so_far = cycle;
+    errors_so_far = errors;
+    failure_so_far = last_failure;
+    run_seed = seed;
+    prng_state = mix64(64'(seed) ^ 64'h1234_5678_9abc_def0);
+    send_queue.delete();
+    results.delete();
+    by_serial.delete();
+    ended_walks.delete();
+    used_walks.delete();
+    mac_queue.delete();
+    writes_seen.delete();
+    rewrite_line.delete();
+    rewrite_begin.delete();
+    rewrite_accept.delete();
+    rewrite_done.delete();
+    scoreboard_init();
+    cycle = cycles_so_far;
+    errors = errors_so_far;
+    last_failure = failure_so_far;
+    reg_flush = 0;
+    registers_reset();
+    geometry_changed = 0;
+    enabled_since = 0;
+    ahb_master::ahb_busy = 0;
+    sweep_low_min = -1;
+    open_writes.delete();
+    fabric_reader_on = 0;
+    feeder_on = 0;
+    hot_lines.delete();
+    cold_lines.delete();
+    other_active_pin = 0;
+    other_ready_pin = 1;
+    mc_rst_pin = 0;
+    fab_rst_pin = 0;
+    ahb_hsel_pin = 0;
+    ahb_haddr_pin = '0;
+    ahb_htrans_pin = 2'b00;
+    ahb_hwrite_pin = 0;
+    ahb_hsize_pin = 3'd2;
+    ahb_hburst_pin = 3'd0;
+    ahb_hprot_pin = 4'b0011;
+    ahb_hwdata_pin = '0;
+  endfunction
+
+  // Both resets are held until the last fabric reader has stopped. The bench
+  // then starts over 0.01 ns past a multiple of 5 ns, where at the 1 ns mc_clk
+  // period both clocks repeat their phase of time 0, so a pass draws the same
+  // stimulus as a run of its own.
+  static task automatic next_pass();
+    real restart_at;
+    while (ahb_master::ahb_busy) @(negedge fab_clk);
+    mc_rst_pin = 0;
+    fab_rst_pin = 0;
+    -> pins_changed;
+    repeat (24) @(posedge fab_clk);
+    restart_at = 5.0 * $ceil($realtime / 5.0) + 0.01;
+    #(restart_at - $realtime);
+    fresh_state(run_seed);
+    -> pins_changed;
+  endtask
+
+  static task automatic run_pass(string name, bit flush);
+    flush_policy = flush;
+    if (flush_policy) note("CTRL.FLUSH_ON_FAIL is set with every enable");
     case (name)
       "hits": test_hits();
       "writes": begin
@@ -2371,8 +2457,34 @@ class bench_steps;
       "both_resets": test_both_resets();
       "random": test_random();
       "workload": test_workload();
+      "flush": flush_steps::test_flush();
       default: fail($sformatf("no test named %s", name));
     endcase
   endtask
 
+  // +flush=both runs the test with FLUSH_ON_FAIL clear and then set, and
+  // +also=NAME runs a second test after the first.
+  static task automatic run_test(string name);
+    string flush_arg;
+    string also;
+    if (!$value$plusargs("flush=%s", flush_arg)) flush_arg = "0";
+    case (flush_arg)
+      "0": run_pass(name, 0);
+      "1": run_pass(name, 1);
+      "both": begin
+        run_pass(name, 0);
+        note($sformatf("%s with CTRL.FLUSH_ON_FAIL clear ended with %0d errors", name, errors));
+        next_pass();
+        run_pass(name, 1);
+      end
+      default: fail($sformatf("+flush=%s is neither 0, 1 nor both", flush_arg));
+    endcase
+    if ($value$plusargs("also=%s", also)) begin
+      note($sformatf("%s ended with %0d errors", name, errors));
+      next_pass();
+      note($sformatf("test %s seed %0d", also, run_seed));
+      run_pass(also, 0);
+    end
+  endtask
+
 endclass
diff --git a/tb/itc_reference_model.sv b/tb/itc_reference_model.sv
index 39cb1d3..146b09e 100644
--- a/tb/itc_reference_model.sv
+++ b/tb/itc_reference_model.sv
@@ -273,6 +273,7 @@ class set_contents;
   int unsigned key[$];
   bit pinned[$];
   bit fuzzy;
+  bit pins_unknown;
 endclass
 
 node_history cache_history[int unsigned];
@@ -288,6 +289,7 @@ function automatic void cache_model_reset();
   for (int i = 0; i < 128; i++) begin
     cache_sets[i] = new;
     cache_sets[i].fuzzy = 0;
+    cache_sets[i].pins_unknown = 0;
   end
 endfunction
 
@@ -382,7 +384,7 @@ function automatic void cache_install(int depth, int level, longint unsigned ind
     end
   end
   if (where < 0) begin
-    pin_it = covers_pinned_line(depth, level, index) && pinned_ways < 3;
+    pin_it = covers_pinned_line(depth, level, index) && pinned_ways < 3 && !contents.pins_unknown;
     contents.key.push_back(key);
     contents.pinned.push_back(pin_it);
   end
@@ -407,6 +409,19 @@ function automatic void cache_invalidate(longint now);
     cache_sets[i].key.delete();
     cache_sets[i].pinned.delete();
     cache_sets[i].fuzzy = 0;
+    cache_sets[i].pins_unknown = 0;
+  end
+endfunction
+
+// A sweep that may or may not have run leaves every entry possibly gone,
+// pinned ones included, so no way is counted as pinned until the next sweep.
+function automatic void cache_maybe_invalidate(longint now);
+  foreach (cache_history[key])
+    if (cache_state(key) == TRUSTED) cache_event(key, now, MAYBE, cache_value(key));
+  for (int i = 0; i < 128; i++) begin
+    cache_sets[i].fuzzy = 1;
+    cache_sets[i].pins_unknown = 1;
+    foreach (cache_sets[i].pinned[w]) cache_sets[i].pinned[w] = 0;
   end
 endfunction
 
diff --git a/tb/tb_chatham_itc.sv b/tb/tb_chatham_itc.sv
index 96af1aa..130d2dc 100644
--- a/tb/tb_chatham_itc.sv
+++ b/tb/tb_chatham_itc.sv
@@ -135,6 +135,7 @@ module tb_chatham_itc;
   `include "itc_bench_ports.sv"
   `include "itc_bench_ahb.sv"
   `include "itc_bench_tests.sv"
+  `include "itc_bench_flush.sv"
 
   always @(pins_changed) begin
     mc_rst_n = mc_rst_pin;
@@ -177,26 +178,9 @@ module tb_chatham_itc;
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "hits";
     if (!$value$plusargs("seed=%d", seed)) seed = 1;
-    prng_state = mix64(64'(seed) ^ 64'h1234_5678_9abc_def0);
-    scoreboard_init();
-    registers_reset();
-    geometry_changed = 0;
-    enabled_since = 0;
-    ahb_master::ahb_busy = 0;
+    bench_steps::fresh_state(seed);
     ahb_trace = $test$plusargs("trace");
     port_trace = $test$plusargs("ports");
-    other_active_pin = 0;
-    other_ready_pin = 1;
-    mc_rst_pin = 0;
-    fab_rst_pin = 0;
-    ahb_hsel_pin = 0;
-    ahb_haddr_pin = '0;
-    ahb_htrans_pin = 2'b00;
-    ahb_hwrite_pin = 0;
-    ahb_hsize_pin = 3'd2;
-    ahb_hburst_pin = 3'd0;
-    ahb_hprot_pin = 4'b0011;
-    ahb_hwdata_pin = '0;
     other_slave_active = 0;
     other_slave_ready = 1;
     mc_rst_n = 0;
