class fairness_steps;

  // BOUNDS
  static int walks;
  static int read_bound;
  static int walk_bound;

  // MISS AND FILL RECORD
  static longint misses_total;
  static longint misses_after[longint];
  static bit miss_open[32];
  static bit [45:0] miss_address[32];
  static int miss_level[32];
  static bit walk_seen[32];

  // walks between a fill above the leaf and their next miss
  static bit next_due[32];
  static bit next_over[32];
  static longint next_fill_at[32];
  static int next_level[32];
  static int next_others[32];

  // FIGURES OF A PHASE
  static bit watch_on;
  static bit load_on;
  static longint load_from;
  static int load_gaps;
  static int ready_edges;
  static int edges;
  static int oldest;
  static bit oldest_over;
  static longint read_worst;
  static longint age_worst;
  static int walk_worst;
  static int reads_over;
  static int waits_over;
  static int waits_closed;

  static function automatic void phase_reset();
    load_gaps = 0;
    ready_edges = 0;
    edges = 0;
    read_worst = 0;
    age_worst = 0;
    walk_worst = 0;
    reads_over = 0;
    waits_over = 0;
    waits_closed = 0;
  endfunction

  static function automatic string read_name(int ticket);
    for (int id = 0; id < 64; id++)
      if (outstanding[id] != null)
        if (outstanding[id].ticket == ticket)
          return $sformatf("read id %0d (ticket %0d, line %h)", id, ticket, line_of(outstanding[id].address));
    return $sformatf("read ticket %0d", ticket);
  endfunction

  // EACH EDGE
  // Handshakes are taken from what the port monitor sampled on this edge.
  static function automatic void take_edge();
    edges++;
    if (prev_miss_ready) ready_edges++;
    if (load_on && cycle > load_from + 2 && !req_valid) load_gaps++;

    if (prev_miss_valid && prev_miss_ready) begin
      int walk;
      walk = int'(prev_miss_walk);
      misses_total++;
      walk_seen[walk] = 1;
      for (int w = 0; w < 32; w++) begin
        if (!next_due[w] || w == walk) continue;
        next_others[w]++;
        if (next_others[w] > walk_bound && !next_over[w]) begin
          next_over[w] = 1;
          waits_over++;
          if (waits_over == 1)
            fail($sformatf("B_walk = %0d broken: walk %0d, whose level-%0d fill was taken at cycle %0d, has seen %0d misses of other walks in %0d cycles without its level-%0d miss",
                           walk_bound, w, next_level[w] + 1, next_fill_at[w], next_others[w], cycle - next_fill_at[w], next_level[w]));
        end
      end
      if (next_due[walk]) begin
        if (next_others[walk] > walk_worst) walk_worst = next_others[walk];
        next_due[walk] = 0;
        waits_closed++;
      end
      miss_open[walk] = 1;
      miss_address[walk] = prev_miss_addr;
      miss_level[walk] = int'(prev_miss_level);
    end

    if (last_fill_cycle == cycle) begin
      int walk;
      walk = int'(fill_walk);
      if (miss_open[walk] && fill_addr == miss_address[walk]) begin
        miss_open[walk] = 0;
        if (fill_verified && miss_level[walk] > 0) begin
          next_due[walk] = 1;
          next_over[walk] = 0;
          next_fill_at[walk] = cycle;
          next_level[walk] = miss_level[walk] - 1;
          next_others[walk] = 0;
        end
      end
    end
    misses_after[cycle] = misses_total;

    // oldest open read
    // Reads are taken in ticket order, so the oldest open one is the first
    // ticket that is taken and not yet answered.
    while (oldest < ticket_count && results[oldest].done) begin
      oldest++;
      oldest_over = 0;
    end
    if (oldest < ticket_count && results[oldest].taken) begin
      longint accepted;
      longint count;
      longint age;
      accepted = results[oldest].accepted;
      if (!misses_after.exists(accepted)) begin
        fail($sformatf("fairness: no miss count for cycle %0d, where %s was taken", accepted, read_name(oldest)));
        return;
      end
      count = misses_total - misses_after[accepted];
      age = cycle - accepted;
      if (count > read_worst) read_worst = count;
      if (age > age_worst) age_worst = age;
      if (count > read_bound && !oldest_over) begin
        oldest_over = 1;
        reads_over++;
        if (reads_over == 1)
          fail($sformatf("B_read = %0d broken: %s taken at cycle %0d is the oldest open read after %0d miss handshakes and %0d cycles",
                         read_bound, read_name(oldest), accepted, count, age));
      end
    end
  endfunction

  static task automatic watch();
    while (watch_on) begin
      bench_steps::mc_step();
      take_edge();
    end
  endtask

  // ONE PHASE
  static task automatic run_phase(string name, int percent, int cycles);
    int first;
    int answered;
    int wrong;
    phase_reset();
    miss_ready_percent = percent;
    first = ticket_count;
    load_from = cycle;
    load_on = 1;
    bench_steps::feeder_on = 1;
    fork
      bench_steps::feeder();
    join_none
    bench_steps::mc_step(cycles);
    load_on = 0;
    bench_steps::feeder_on = 0;
    bench_steps::quiesce();

    for (int w = 0; w < 32; w++)
      if (next_due[w]) fail($sformatf("%s: walk %0d never sent its level-%0d miss after its fill at cycle %0d", name, w, next_level[w], next_fill_at[w]));
    answered = 0;
    wrong = 0;
    for (int t = first; t < ticket_count; t++) begin
      if (results[t].done && results[t].status == READ_DONE) begin
        answered++;
      end else begin
        if (wrong == 0 && results[t].done) fail($sformatf("%s: read ticket %0d answered %s", name, t, status_name(results[t].status)));
        if (wrong == 0 && !results[t].done) fail($sformatf("%s: read ticket %0d was never answered", name, t));
        wrong++;
      end
    end
    if (load_gaps > 0) fail($sformatf("%s: req_valid low in %0d cycles of the load", name, load_gaps));
    note($sformatf("%s: %0d cycles of load at miss_ready %0d%% (%0d%% seen), %0d reads answered READ_DONE",
                   name, cycles, percent, edges == 0 ? 0 : 100 * ready_edges / edges, answered));
    note($sformatf("%s: oldest open read saw at most %0d miss handshakes (B_read %0d) and waited at most %0d cycles, %0d reads over the bound",
                   name, read_worst, read_bound, age_worst, reads_over));
    note($sformatf("%s: a walk saw at most %0d misses of other walks before its next miss (B_walk %0d), %0d of %0d waits over the bound",
                   name, walk_worst, walk_bound, waits_over, waits_closed));
  endtask

  // TEST
  static task automatic test_fairness();
    if (!$value$plusargs("walks=%d", walks)) walks = 20;
    if (walks < 12 || walks > 24) begin
      fail($sformatf("+walks=%0d is outside 12 to 24", walks));
      return;
    end
    bench_steps::start_up();
    bench_steps::calm_knobs();
    bench_steps::configure(8, bench_steps::random_base());
    bench_steps::enable_block();
    read_bound = 4 * walks * (act_depth + 1);
    walk_bound = walks + 3;
    walks_limit = walks;
    note($sformatf("fairness: WALKS %0d, DEPTH %0d, TREE_BASE %h, B_read %0d, B_walk %0d", walks, act_depth, act_base, read_bound, walk_bound));

    // MAC engine: each fill offered 1 to 3 cycles after its miss, in any order
    latency_min = 0;
    latency_max = 2;
    reorder_fills = 1;

    // a fresh random line for every read
    bench_steps::hot_lines.delete();
    bench_steps::cold_lines.delete();
    for (int i = 0; i < 16384; i++) bench_steps::cold_lines.push_back(bench_steps::random_line(8));
    bench_steps::cold_percent = 100;
    bench_steps::cold_next = 0;

    misses_total = 0;
    misses_after.delete();
    for (int w = 0; w < 32; w++) begin
      miss_open[w] = 0;
      walk_seen[w] = 0;
      next_due[w] = 0;
      next_over[w] = 0;
    end
    oldest = ticket_count;
    oldest_over = 0;
    watch_on = 1;
    fork
      watch();
    join_none
    bench_steps::mc_step();

    run_phase("fairness phase 1", 25, 24000);
    run_phase("fairness phase 2", 35, 6000);
    watch_on = 0;
    bench_steps::mc_step(2);

    begin
      int seen;
      seen = 0;
      for (int w = 0; w < walks; w++) if (walk_seen[w]) seen++;
      if (seen != walks) fail($sformatf("fairness: misses of %0d walk numbers below %0d, so the walk table is not +walks=%0d", seen, walks, walks));
    end
    bench_steps::calm_knobs();
    bench_steps::check_counters();
  endtask

endclass
