module tb_dedup_table;
  import dedup_pkg::*;
  import table_reference::*;

  localparam int BUCKETS = 1 << BUCKET_BITS;
  // grant cycle to result cycle
  localparam int LATENCY = 12;
  localparam int WRAP_CYCLES = 65536 * 375 / 4;

  logic                    clk = 1'b0;
  logic                    rst = 1'b1;
  logic [NUM_TAPS-1:0]     probe_valid = '0;
  probe_t [NUM_TAPS-1:0]   probe = '0;
  logic [NUM_TAPS-1:0]     probe_credit;
  logic                    result_valid;
  result_t                 result;
  logic [15:0]             window = WINDOW_DEF;
  logic                    clear_req = 1'b0;
  logic                    clear_busy;
  logic [15:0]             now_us;
  logic [TABLE_EVENTS-1:0] events;

  always #5 clk = !clk;

  dedup_table dut (
    .clk          (clk),
    .rst          (rst),
    .probe_valid  (probe_valid),
    .probe        (probe),
    .probe_credit (probe_credit),
    .result_valid (result_valid),
    .result       (result),
    .window       (window),
    .clear_req    (clear_req),
    .clear_busy   (clear_busy),
    .now_us       (now_us),
    .events       (events)
  );

  // reference table and what the outputs must show
  bucket_ref_t model [NUM_BANKS][BUCKETS];

  typedef struct {
    int       due;
    int       lane;
    bit [3:0] seq;
    outcome_t outcome;
  } expect_t;

  expect_t expected [$];

  // lanes: signatures to offer, sequence numbers, results outstanding
  logic [63:0] lane_queue [NUM_TAPS][$];
  bit   [3:0]  lane_seq [NUM_TAPS];
  int          lane_outstanding [NUM_TAPS];
  int          lane_credits [NUM_TAPS];
  int          offer_percent = 100;

  int cycle = 0;
  int live_cycles = 0;
  int failures = 0;
  int checks = 0;
  int passed = 0;
  int failed = 0;

  // observed counts
  int accepted = 0;
  int results_seen = 0;
  int hits_seen = 0;
  int want_live = 0;
  int want_expired = 0;
  int want_retired = 0;
  int event_probes = 0;
  int event_live = 0;
  int event_expired = 0;
  int event_retired = 0;
  int accepted_in_clear = 0;
  int ready_in_reset = 0;

  // cycles with a sweep op taken, per bank, and cycles without a probe
  int sweep_taken_at [NUM_BANKS][$];
  int pending_since [$];
  bit pending_before = 1'b0;
  int idle_cycles [$];

  logic [15:0] previous_now = '0;
  bit          clear_before = 1'b1;

  task automatic fail(string what);
    failures++;
    if (failures <= 20) $display("  error at cycle %0d: %s", cycle, what);
  endtask

  function automatic logic [63:0] make_signature(bit [51:0] tag, int bucket, int bank);
    return {tag, 9'(bucket), 3'(bank)};
  endfunction

  // Everything is sampled on the rising edge and driven after it. A probe
  // is accepted in the cycle its lane's edge queue shows it granted, and it
  // sees now_us of that cycle. A sweep op taken in cycle c enters the bank
  // path with the probes accepted in c - 1.
  logic [NUM_TAPS-1:0] granted;
  probe_t [NUM_TAPS-1:0] head;

  assign granted = dut.u_sched.granted;
  assign head    = dut.u_sched.head;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (rst) begin
      ready_in_reset += $countones(granted);
      live_cycles <= 0;
    end else begin
      live_cycles <= live_cycles + 1;

      // sweep ops enter the issue register this cycle
      if (dut.u_sweeper.pending[0] && !pending_before) pending_since.push_back(cycle);
      pending_before = dut.u_sweeper.pending[0];
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (dut.u_sched.sweep_taken[bank]) begin
          want_retired += table_reference::sweep(model[bank][dut.sweep_bucket], previous_now);
          sweep_taken_at[bank].push_back(cycle);
        end
      end

      // A probe granted in the cycle of the clear request still goes ahead
      // of the clear, so the reference is cleared when clear_busy rises.
      if (clear_busy && !clear_before)
        for (int bank = 0; bank < NUM_BANKS; bank++)
          for (int bucket = 0; bucket < BUCKETS; bucket++) table_reference::clear(model[bank][bucket]);
      clear_before = clear_busy;

      // probes accepted this cycle
      if (granted == '0) idle_cycles.push_back(cycle);
      if ($countones(granted) > 1) fail("two probes accepted in one cycle");
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        if (granted[lane]) begin
          expect_t     want;
          logic [63:0] signature;
          signature = head[lane].sig;
          if (clear_busy) accepted_in_clear++;
          want.due     = cycle + LATENCY;
          want.lane    = lane;
          want.seq     = head[lane].seq;
          want.outcome = table_reference::probe(model[sig_bank(signature)][sig_bucket(signature)],
                                                sig_tag(signature), now_us, window);
          if (want.outcome.evict == EV_LIVE) want_live++;
          if (want.outcome.evict == EV_EXPIRED) want_expired++;
          expected.push_back(want);
          accepted++;
        end
      end

      // results in issue order at a fixed latency
      if (result_valid) begin
        results_seen++;
        hits_seen += int'(result.hit);
        if (expected.size() == 0) begin
          fail("result with nothing outstanding");
        end else begin
          expect_t want;
          want = expected.pop_front();
          checks++;
          if (want.due != cycle)
            fail($sformatf("result of lane %0d seq %0d at cycle %0d, due at %0d", want.lane, want.seq, cycle, want.due));
          if (int'(result.lane) != want.lane || result.seq != want.seq)
            fail($sformatf("result lane %0d seq %0d, expected lane %0d seq %0d", result.lane, result.seq,
                           want.lane, want.seq));
          else if (result.hit != want.outcome.hit || result.evict != want.outcome.evict)
            fail($sformatf("lane %0d seq %0d hit %0d evict %s, expected hit %0d evict %s", want.lane, want.seq,
                           result.hit, evict_name(result.evict), want.outcome.hit, evict_name(want.outcome.evict)));
          lane_outstanding[want.lane]--;
        end
      end else if (expected.size() != 0 && expected[0].due < cycle) begin
        fail($sformatf("no result for lane %0d seq %0d due at %0d", expected[0].lane, expected[0].seq, expected[0].due));
        void'(expected.pop_front());
      end

      event_probes  += int'(events[CNT_PROBES]);
      event_live    += int'(events[CNT_LIVE_EVICT]);
      event_expired += int'(events[CNT_EXPIRED_EVICT]);
      event_retired += int'(events[CNT_RETIRED]);
    end
    previous_now <= now_us;

    // Lanes send a probe when they hold a credit, and never have more than
    // 14 results outstanding.
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      if (rst) begin
        lane_credits[lane] = EDGE_DEPTH;
        probe_valid[lane] <= 1'b0;
      end else begin
        if (probe_credit[lane]) lane_credits[lane]++;
        if (lane_queue[lane].size() != 0 && lane_credits[lane] != 0 && lane_outstanding[lane] < 14
            && $urandom_range(0, 99) < offer_percent) begin
          probe_valid[lane] <= 1'b1;
          probe[lane]       <= '{sig: lane_queue[lane][0], seq: lane_seq[lane]};
          void'(lane_queue[lane].pop_front());
          lane_seq[lane]++;
          lane_credits[lane]--;
          lane_outstanding[lane]++;
        end else begin
          probe_valid[lane] <= 1'b0;
        end
      end
    end
  end

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic reset_all();
    rst <= 1'b1;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      lane_queue[lane].delete();
      lane_seq[lane] = '0;
      lane_outstanding[lane] = 0;
    end
    idle(4);
    expected.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++) table_reference::clear(model[bank][bucket]);
    rst <= 1'b0;
    @(posedge clk);
  endtask

  task automatic wait_clear();
    while (clear_busy) @(posedge clk);
  endtask

  function automatic bit lanes_busy();
    for (int lane = 0; lane < NUM_TAPS; lane++) if (lane_queue[lane].size() != 0) return 1;
    return 0;
  endfunction

  task automatic drain();
    int guard = 0;
    while ((expected.size() != 0 || lanes_busy() || |probe_valid || |dut.u_sched.head_valid)
           && guard < 1000000) begin
      @(posedge clk);
      guard++;
    end
    idle(LATENCY + 4);
    if (expected.size() != 0) fail($sformatf("%0d results missing", expected.size()));
  endtask

  task automatic zero_counts();
    accepted = 0; results_seen = 0; hits_seen = 0; want_live = 0; want_expired = 0; want_retired = 0;
    event_probes = 0; event_live = 0; event_expired = 0; event_retired = 0;
    accepted_in_clear = 0; ready_in_reset = 0;
    idle_cycles.delete();
    for (int bank = 0; bank < NUM_BANKS; bank++) sweep_taken_at[bank].delete();
    pending_since.delete();
  endtask

  task automatic check_equal(string what, int value, int want);
    checks++;
    if (value != want) fail($sformatf("%s is %0d, expected %0d", what, value, want));
  endtask

  task automatic finish_test(string name);
    if (failures == 0) begin
      passed++;
      $display("PASS %s (%0d checks)", name, checks);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors in %0d checks)", name, failures, checks);
    end
    failures = 0;
    checks   = 0;
  endtask

  // start from garbage in every bank, as after configuration
  task automatic scramble_rams();
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int word = 0; word < 9; word++) begin
        dut.g_bank[0].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[1].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[2].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[3].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[4].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[5].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[6].u_bank.ram[bucket][32*word +: 32] = $urandom();
        dut.g_bank[7].u_bank.ram[bucket][32*word +: 32] = $urandom();
      end
    end
  endtask

  // every valid flag of every bank's ram
  function automatic int valid_ways();
    int count = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int way = 0; way < WAYS; way++) begin
        count += dut.g_bank[0].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[1].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[2].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[3].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[4].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[5].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[6].u_bank.ram[bucket][72*way + 8];
        count += dut.g_bank[7].u_bank.ram[bucket][72*way + 8];
      end
    end
    return count;
  endfunction

  // traffic that meets in few buckets, with repeats so that probes hit
  task automatic queue_random(int per_lane, int buckets, int tags);
    for (int lane = 0; lane < NUM_TAPS; lane++)
      for (int step = 0; step < per_lane; step++)
        lane_queue[lane].push_back(make_signature(52'($urandom_range(0, tags - 1)) << ($urandom_range(0, 1) * 40),
                                                  $urandom_range(0, buckets - 1) * 61, $urandom_range(0, 7)));
  endtask

  // 375 core cycles make 4 us, and now is 0 after reset
  task automatic test_time();
    int bad = 0;
    zero_counts();
    reset_all();
    for (int step = 0; step < 200000; step++) begin
      @(posedge clk);
      if (now_us != 16'((longint'(live_cycles) * 4) / 375)) bad++;
    end
    check_equal("cycles where now_us is not floor(4k / 375)", bad, 0);
  endtask

  // no probe is granted in reset or through the clear, and the clear
  // ends only when every way of every bank is invalid
  task automatic test_clear();
    int busy_cycles;
    bit last_bucket_valid;
    zero_counts();
    rst <= 1'b1;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      lane_queue[lane].delete();
      lane_seq[lane] = '0;
      lane_outstanding[lane] = 0;
    end
    for (int bank = 0; bank < NUM_BANKS; bank++)
      for (int bucket = 0; bucket < BUCKETS; bucket++) table_reference::clear(model[bank][bucket]);
    queue_random(40, 8, 4);
    idle(10);
    scramble_rams();
    // the last bucket of bank 7 is written last; it starts valid
    dut.g_bank[7].u_bank.ram[BUCKETS-1][8] = 1'b1;
    idle(10);
    expected.delete();
    rst <= 1'b0;
    // clear_busy after each edge from the first with rst low
    busy_cycles = 0;
    last_bucket_valid = 1'b0;
    @(posedge clk);
    while (clear_busy) begin
      busy_cycles++;
      last_bucket_valid = dut.g_bank[7].u_bank.ram[BUCKETS-1][8];
      @(posedge clk);
    end
    checks++;
    if (!last_bucket_valid) fail("clear_busy stayed high after the last write");
    check_equal("grants during reset", ready_in_reset, 0);
    check_equal("edges with clear_busy still high after them", busy_cycles, 512 + 2 + 4);
    check_equal("valid ways when clear_busy falls", valid_ways(), 0);
    check_equal("probes accepted in clear", accepted_in_clear, 0);

    // entries go in, then a clear request in mid-traffic
    drain();
    checks++;
    if (valid_ways() == 0) fail("no entries before the clear");
    queue_random(40, 8, 4);
    idle(30);
    clear_req <= 1'b1;
    @(posedge clk);
    clear_req <= 1'b0;
    @(posedge clk);
    checks++;
    if (!clear_busy) fail("clear_busy not high after the request");
    wait_clear();
    check_equal("valid ways after the clear", valid_ways(), 0);
    check_equal("probes accepted in clear", accepted_in_clear, 0);
    drain();
    check_equal("result count", results_seen, accepted);
  endtask

  // random traffic from eight lanes against the reference
  task automatic test_random();
    zero_counts();
    reset_all();
    wait_clear();
    // dense rounds evict live entries, sparse rounds let them expire first
    for (int round = 0; round < 40; round++) begin
      window <= round % 4 == 0 ? 16'd10 : round % 4 == 1 ? 16'd30 : round % 4 == 2 ? WINDOW_DEF : 16'd1000;
      offer_percent = round % 2 == 0 ? 2 : 60;
      queue_random(round % 2 == 0 ? 40 : 300, 4, 6);
      drain();
    end
    offer_percent = 100;
    $display("  %0d probes, %0d hits, %0d live and %0d expired evictions", accepted, hits_seen,
             want_live, want_expired);
    check_equal("results", results_seen, accepted);
    check_equal("probe events", event_probes, accepted);
    check_equal("live eviction events", event_live, want_live);
    check_equal("expired eviction events", event_expired, want_expired);
    checks++;
    if (want_live == 0 || want_expired == 0)
      fail($sformatf("traffic made %0d live and %0d expired evictions", want_live, want_expired));
  endtask

  // A sweep op that has waited 64 cycles passes over the lanes whose head
  // is for its bank for one grant. Every lane offers probes for bank 0
  // only, so bank 0 never has a free cycle. Pending from cycle P, the op is
  // overdue at P + 64, the registered overdue flag stops the grant of
  // P + 65, and the op is taken at P + 67 when that empty slot reaches the
  // accept register.
  task automatic test_preempt();
    int start;
    int issued;
    int gaps;
    zero_counts();
    reset_all();
    wait_clear();
    for (int lane = 0; lane < NUM_TAPS; lane++)
      for (int step = 0; step < 4000; step++)
        lane_queue[lane].push_back(make_signature(52'($urandom_range(0, 3)), $urandom_range(0, 3), 0));
    while (pending_since.size() == 0) @(posedge clk);
    idle(80);
    start = pending_since[0];
    check_equal("bank 0 sweep ops", sweep_taken_at[0].size(), 1);
    if (sweep_taken_at[0].size() == 1) begin
      issued = sweep_taken_at[0][0];
      check_equal("cycles from pending to taken", issued - start, 67);
      gaps = 0;
      foreach (idle_cycles[index]) if (idle_cycles[index] >= start && idle_cycles[index] <= issued) gaps++;
      check_equal("cycles without a probe while the sweep op waited", gaps, 1);
    end
    for (int bank = 1; bank < NUM_BANKS; bank++) begin
      checks++;
      if (sweep_taken_at[bank].size() != 1 || sweep_taken_at[bank][0] > start)
        fail($sformatf("bank %0d sweep op not taken at once", bank));
    end
    for (int lane = 0; lane < NUM_TAPS; lane++) lane_queue[lane].delete();
    drain();
    check_equal("results", results_seen, accepted);
  endtask

  // An entry older than the window never hits, even after now_us wraps:
  // the sweeper retires every entry once, between 2^15 and 2^15 + 8192 us,
  // and an idle table's retirement count then stops growing.
  task automatic test_wrap();
    int entries = 160;
    int retired_at_mid;
    logic [63:0] signatures [$];
    zero_counts();
    reset_all();
    wait_clear();
    for (int index = 0; index < entries; index++) begin
      logic [63:0] signature = make_signature(52'(index + 1000), index * 7 % BUCKETS, index % NUM_BANKS);
      signatures.push_back(signature);
      lane_queue[index % NUM_TAPS].push_back(signature);
    end
    drain();
    check_equal("misses while filling", want_live + want_expired, 0);
    while (now_us < 16'd45000) @(posedge clk);
    retired_at_mid = event_retired;
    check_equal("retirements by 45,000 us", retired_at_mid, entries);
    while (live_cycles < WRAP_CYCLES) @(posedge clk);
    check_equal("now_us after 6,144,000 cycles", now_us, 0);
    while (now_us < 16'd100) @(posedge clk);
    check_equal("retirements after the wrap", event_retired, entries);
    check_equal("reference retirements", want_retired, entries);
    // modulo 2^16 these entries are 100 to 200 us old now
    foreach (signatures[index]) lane_queue[index % NUM_TAPS].push_back(signatures[index]);
    drain();
    check_equal("probes after the wrap", results_seen, 2 * entries);
    check_equal("valid ways", valid_ways(), entries);
  endtask

  int wrap_hits;

  always @(posedge clk) if (result_valid && result.hit && live_cycles > WRAP_CYCLES) wrap_hits++;

  initial begin
    string only;
    if (!$value$plusargs("test=%s", only)) only = "";

    if (only == "" || only == "time") begin
      test_time();
      finish_test("table_time");
    end
    if (only == "" || only == "clear") begin
      test_clear();
      finish_test("table_clear");
    end
    if (only == "" || only == "random") begin
      test_random();
      finish_test("table_random");
    end
    if (only == "" || only == "preempt") begin
      test_preempt();
      finish_test("table_preempt");
    end
    if (only == "" || only == "wrap") begin
      wrap_hits = 0;
      test_wrap();
      check_equal("hits after the wrap", wrap_hits, 0);
      finish_test("table_wrap");
    end

    $display("dedup_table: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
