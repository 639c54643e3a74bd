module tb_table_bank;
  import dedup_pkg::*;
  import table_reference::*;

  localparam int BUCKETS    = 1 << BUCKET_BITS;
  localparam int USER_BITS  = LANE_BITS + SEQ_BITS;
  localparam int LATENCY    = 4;

  logic                   clk = 1'b0;
  logic                   rst = 1'b1;
  logic                   op_valid = 1'b0;
  logic                   op_sweep = 1'b0;
  logic                   op_clear = 1'b0;
  logic [BUCKET_BITS-1:0] op_bucket = '0;
  logic [TAG_BITS-1:0]    op_tag = '0;
  logic [USER_BITS-1:0]   op_user = '0;
  logic [TS_BITS-1:0]     now = '0;
  logic [15:0]            window = 16'd250;
  logic                   result_valid;
  logic [USER_BITS-1:0]   result_user;
  logic                   result_hit;
  evict_t                 result_evict;
  logic                   sweep_valid;
  logic [2:0]             retired;

  always #5 clk = !clk;

`ifdef NETLIST
  table_bank dut (
`else
  table_bank #(
    .USER_BITS (USER_BITS)
  ) dut (
`endif
    .clk          (clk),
    .rst          (rst),
    .op_valid     (op_valid),
    .op_sweep     (op_sweep),
    .op_clear     (op_clear),
    .op_bucket    (op_bucket),
    .op_tag       (op_tag),
    .op_user      (op_user),
    .now          (now),
    .window       (window),
    .result_valid (result_valid),
    .result_user  (result_user),
    .result_hit   (result_hit),
    .result_evict (result_evict),
    .sweep_valid  (sweep_valid),
    .retired      (retired)
  );

  // reference contents and expected outputs
  bucket_ref_t model [BUCKETS];

  typedef struct {
    int         due;
    bit         sweep;
    bit [USER_BITS-1:0] user;
    outcome_t   outcome;
    int         retired;
  } expect_t;

  expect_t expected [$];
  int      edges = 0;
  int      failures = 0;
  int      checks = 0;
  int      passed = 0;
  int      failed = 0;
  int      user_count = 0;

  // same-bucket distance coverage: last issue edge of each bucket
  int      last_issue [BUCKETS];
  int      distance_seen [1:6];

  task automatic fail(string what);
    failures++;
    if (failures <= 20) $display("  error at edge %0d: %s", edges, what);
  endtask

  // outputs are compared one edge after they appear
  always @(posedge clk) begin
    edges <= edges + 1;
    if (!rst) begin
      if (result_valid || sweep_valid) begin
        expect_t want;
        if (expected.size() == 0) begin
          fail("output with nothing expected");
        end else begin
          want = expected.pop_front();
          checks++;
          if (want.due != edges) fail($sformatf("output at edge %0d, due at %0d", edges, want.due));
          if (sweep_valid != want.sweep || result_valid == want.sweep)
            fail($sformatf("output kind, sweep %0d expected %0d", sweep_valid, want.sweep));
          else if (want.sweep) begin
            if (retired != 3'(want.retired))
              fail($sformatf("sweep retired %0d, expected %0d", retired, want.retired));
          end else begin
            if (result_user != want.user)
              fail($sformatf("result user %0d, expected %0d", result_user, want.user));
            if (result_hit != want.outcome.hit || result_evict != want.outcome.evict)
              fail($sformatf("user %0d hit %0d evict %s, expected hit %0d evict %s", result_user,
                             result_hit, evict_name(result_evict), want.outcome.hit,
                             evict_name(want.outcome.evict)));
          end
        end
      end else if (expected.size() != 0 && expected[0].due <= edges) begin
        fail($sformatf("no output for user %0d due at edge %0d", expected[0].user, expected[0].due));
        void'(expected.pop_front());
      end
    end
  end

  // one op in the next cycle; the reference takes it at once
  task automatic issue(bit sweep, bit clear, int bucket, bit [TAG_BITS-1:0] tag,
                       bit [15:0] op_now, bit [15:0] op_window);
    expect_t want;
    int      distance;
    op_valid  <= 1'b1;
    op_sweep  <= sweep;
    op_clear  <= clear;
    op_bucket <= BUCKET_BITS'(bucket);
    op_tag    <= tag;
    op_user   <= USER_BITS'(user_count);
    now       <= op_now;
    window    <= op_window;
    distance = edges + 1 - last_issue[bucket];
    if (distance >= 1 && distance <= 6) distance_seen[distance]++;
    last_issue[bucket] = edges + 1;
    want.due   = edges + 1 + LATENCY;
    want.sweep = sweep;
    want.user  = USER_BITS'(user_count);
    if (clear) begin
      table_reference::clear(model[bucket]);
    end else if (sweep) begin
      want.retired = table_reference::sweep(model[bucket], op_now);
      expected.push_back(want);
    end else begin
      want.outcome = table_reference::probe(model[bucket], tag, op_now, op_window);
      expected.push_back(want);
    end
    user_count++;
    @(posedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    idle(LATENCY + 3);
    if (expected.size() != 0) fail($sformatf("%0d outputs missing", expected.size()));
    expected.delete();
  endtask

  // ram contents against the reference, valid ways only; the netlist has
  // no ram array to read, so there the outputs are the only check
  task automatic check_contents();
`ifndef NETLIST
    int mismatches = 0;
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      for (int way = 0; way < WAYS; way++) begin
        logic [71:0] word;
        bit          valid;
        bit [51:0]   tag;
        bit [15:0]   stamp;
        word  = dut.ram[bucket][72*way +: 72];
        valid = word[8];
        stamp = {word[7:0], word[16:9]};
        tag   = {word[17], word[68:18]};
        if (valid != model[bucket][way].valid ||
            (valid && (tag != model[bucket][way].tag || stamp != model[bucket][way].stamp))) begin
          mismatches++;
          if (mismatches <= 5)
            fail($sformatf("bucket %0d way %0d holds valid %0d tag %h stamp %0d, expected valid %0d tag %h stamp %0d",
                           bucket, way, valid, tag, stamp, model[bucket][way].valid,
                           model[bucket][way].tag, model[bucket][way].stamp));
        end
      end
    end
    checks++;
    if (mismatches > 5) fail($sformatf("%0d ways differ in all", mismatches));
`endif
  endtask

  task automatic clear_all(bit [15:0] op_now);
    for (int bucket = 0; bucket < BUCKETS; bucket++) issue(0, 1, bucket, '0, op_now, 16'd250);
    drain();
  endtask

  task automatic finish_test(string name);
    drain();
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

  task automatic expect_outcome(string what, bit hit, evict_t evict);
    expect_t last;
    last = expected[$];
    checks++;
    if (last.outcome.hit != hit || last.outcome.evict != evict)
      fail($sformatf("%s: reference gives hit %0d evict %s, the rule gives hit %0d evict %s", what,
                     last.outcome.hit, evict_name(last.outcome.evict), hit, evict_name(evict)));
  endtask

  // Counterexamples of the bank pipeline model, one op per cycle as in the
  // checker's trace. Buckets 480 to 511 are used by no other test.

  // without H2, an op three cycles behind one to its bucket takes the read
  // made on the writing edge (bank_no_h2): A, B and C of another bucket, D
  // as A, then two more as the trace fires them
  task automatic test_model_distance_3();
    bit [15:0] time_now = 16'd2000;
    for (int run = 0; run < 2; run++) begin
      int bucket = 480 + 2 * run;
      int other = bucket + 1;
      bit [TAG_BITS-1:0] tag = TAG_BITS'(64'h3_0000_0000 + run);
      issue(0, 0, bucket, tag, time_now, 16'd250);
      expect_outcome("A", 0, EV_NONE);
      if (run == 0) begin
        issue(0, 0, other, tag, time_now, 16'd250);
        expect_outcome("B", 0, EV_NONE);
        issue(0, 0, other, tag, time_now, 16'd250);
        expect_outcome("C", 1, EV_NONE);
      end else begin
        idle(2);
      end
      issue(0, 0, bucket, tag, time_now, 16'd250);
      expect_outcome("D, three cycles behind A", 1, EV_NONE);
      issue(0, 0, bucket, tag, time_now, 16'd250);
      issue(0, 0, bucket, tag, time_now, 16'd250);
      expect_outcome("F", 1, EV_NONE);
      idle(6);

      // the bucket holds the tag once, so three new tags find free ways
      for (int step = 1; step <= 3; step++) begin
        issue(0, 0, bucket, tag + TAG_BITS'(16 * step), time_now, 16'd250);
        expect_outcome($sformatf("new tag %0d", step), 0, EV_NONE);
      end
      idle(6);
    end
    drain();
    check_contents();
  endtask

  // with the oldest matching source first, C takes A's bucket over B's and
  // loses B's insert (bank_oldest_first). A hit writes nothing back, so a
  // probe of B's tag at distance 1 to 4 behind C shows the bucket C left.
  task automatic test_model_newest_source();
    bit [15:0] time_now = 16'd3000;
    for (int run = 0; run < 5; run++) begin
      int bucket = 484 + run;
      bit [TAG_BITS-1:0] first = TAG_BITS'(64'h4_0000_0000 + 16 * run);
      bit [TAG_BITS-1:0] second = first + 1;
      issue(0, 0, bucket, first, time_now, 16'd250);
      expect_outcome("A", 0, EV_NONE);
      issue(0, 0, bucket, second, time_now, 16'd250);
      expect_outcome("B", 0, EV_NONE);
      issue(0, 0, bucket, first, time_now, 16'd250);
      expect_outcome("C", 1, EV_NONE);
      if (run == 4) begin
        // the trace as fired: three more of A's tag, then B's
        repeat (3) issue(0, 0, bucket, first, time_now, 16'd250);
      end else begin
        for (int gap = 0; gap < run; gap++) issue(0, 0, 500 + gap, first, time_now, 16'd250);
      end
      issue(0, 0, bucket, second, time_now, 16'd250);
      expect_outcome($sformatf("B's tag again, run %0d", run), 1, EV_NONE);
      idle(6);
    end
    drain();
    check_contents();
  endtask

  // a clear written beside the pipeline meets R's write of a probe issued
  // before it (bank_clear_direct). Four probes to bucket 0, then a clear
  // pass from bucket 0, starting 1 to 4 cycles after the last probe; once
  // with one tag as in the trace, once with four tags, so that every probe
  // writes.
  task automatic test_model_clear_behind_probes();
    bit [15:0] time_now = 16'd4000;
    for (int run = 0; run < 8; run++) begin
      int delay = 1 + run / 2;
      bit [TAG_BITS-1:0] tag = TAG_BITS'(64'h5_0000_0000 + 16 * run);
      for (int step = 0; step < 4; step++) begin
        issue(0, 0, 0, run % 2 == 0 ? tag : tag + TAG_BITS'(step), time_now, 16'd250);
        if (run % 2 == 0 && step > 0) expect_outcome("repeat before the clear", 1, EV_NONE);
        else expect_outcome("probe before the clear", 0, EV_NONE);
      end
      idle(delay - 1);
      for (int bucket = 0; bucket < BUCKETS; bucket++) issue(0, 1, bucket, '0, time_now, 16'd250);
      idle(LATENCY + 1);
      for (int step = 0; step < 4; step++) begin
        issue(0, 0, 0, run % 2 == 0 ? tag : tag + TAG_BITS'(step), time_now, 16'd250);
        expect_outcome($sformatf("after a clear %0d cycles behind", delay), 0, EV_NONE);
        if (run % 2 == 0) break;
      end
      drain();
      check_contents();
      clear_all(time_now);
    end
  endtask

  // every same-bucket distance from 1 to 6 cycles, ops on other buckets
  // in between; at distance 3 the read lands on the writing edge and the
  // ram model returns garbage
  task automatic test_distance();
    bit [15:0] time_now = 16'd1000;
    for (int distance = 1; distance <= 6; distance++) begin
      for (int round = 0; round < 8; round++) begin
        int bucket = 16 * distance + round;
        bit [TAG_BITS-1:0] base_tag = TAG_BITS'(64'h5A5A_0000_0000 + 256 * distance + 16 * round);
        // the same tag twice: the second must hit
        issue(0, 0, bucket, base_tag, time_now, 16'd250);
        for (int gap = 1; gap < distance; gap++) issue(0, 0, 400 + gap, TAG_BITS'(gap), time_now, 16'd250);
        issue(0, 0, bucket, base_tag, time_now, 16'd250);
        expect_outcome($sformatf("repeat at distance %0d", distance), 1, EV_NONE);
        // five new tags fill and then evict, each at this distance
        for (int step = 0; step < 5; step++) begin
          for (int gap = 1; gap < distance; gap++) issue(0, 0, 450 + gap, TAG_BITS'(gap), time_now, 16'd250);
          issue(0, 0, bucket, base_tag + TAG_BITS'(step + 1), time_now + 16'(step % 2), 16'd250);
        end
        // a sweep far in the future retires everything, then a probe
        for (int gap = 1; gap < distance; gap++) issue(0, 0, 460 + gap, TAG_BITS'(gap), time_now, 16'd250);
        issue(1, 0, bucket, '0, time_now + 16'h9000, 16'd250);
        for (int gap = 1; gap < distance; gap++) issue(0, 0, 470 + gap, TAG_BITS'(gap), time_now, 16'd250);
        issue(0, 0, bucket, base_tag, time_now + 16'h9000, 16'd250);
        expect_outcome($sformatf("after a sweep at distance %0d", distance), 0, EV_NONE);
        idle(6);
      end
    end
    drain();
    check_contents();
  endtask

  // the microsecond counter wraps; an entry older than the window never
  // hits after the wrap
  task automatic test_wrap();
    issue(0, 0, 300, 52'hABC, 16'hFFC0, 16'd100);
    idle(6);
    issue(0, 0, 300, 52'hABC, 16'h0023, 16'd100);
    expect_outcome("age 99 across the wrap", 1, EV_NONE);
    idle(6);
    issue(0, 0, 300, 52'hABC, 16'h0024, 16'd100);
    expect_outcome("age 100 across the wrap", 0, EV_NONE);
    idle(6);
    issue(0, 0, 301, 52'hDEF, 16'h1000, 16'd30000);
    idle(6);
    issue(0, 0, 301, 52'hDEF, 16'h0FFF, 16'd30000);
    expect_outcome("age 65535", 0, EV_NONE);
    idle(6);
    // same, back to back, so the stamps come from the forwarding path
    issue(0, 0, 302, 52'h123, 16'hFFFF, 16'd10);
    issue(0, 0, 302, 52'h123, 16'h0008, 16'd10);
    expect_outcome("age 9 across the wrap, distance 1", 1, EV_NONE);
    issue(0, 0, 302, 52'h123, 16'h0009, 16'd10);
    expect_outcome("age 10 across the wrap, distance 1", 0, EV_NONE);
    issue(0, 0, 302, 52'h124, 16'h0009, 16'd10);
    issue(0, 0, 302, 52'h125, 16'h000A, 16'd10);
    issue(0, 0, 302, 52'h126, 16'h8100, 16'd10);
    expect_outcome("full bucket, oldest expired", 0, EV_EXPIRED);
    for (int step = 0; step < 200; step++) begin
      int bucket = 303 + step % 3;
      issue($urandom_range(0, 5) == 0, 0, bucket, TAG_BITS'($urandom_range(0, 3)),
            16'(16'hFF00 + 3 * step), 16'($urandom_range(10, 200)));
    end
    drain();
    check_contents();
  endtask

  // victim choice: oldest way, lowest way on a tie, lowest invalid first
  task automatic test_victim();
    int bucket = 200;
    issue(0, 0, bucket, 52'hA, 16'd10, 16'd30000);
    issue(0, 0, bucket, 52'hB, 16'd20, 16'd30000);
    issue(0, 0, bucket, 52'hC, 16'd30, 16'd30000);
    issue(0, 0, bucket, 52'hD, 16'd40, 16'd30000);
    issue(0, 0, bucket, 52'hE, 16'd50, 16'd30000);
    expect_outcome("full bucket, way 0 oldest and live", 0, EV_LIVE);
    idle(6);
    checks++;
    if (model[bucket][0].tag != 52'hE) fail("reference did not replace way 0");

    // four inserts at one time, then two more: ways 0 and 1 go, in order
    bucket = 201;
    for (int step = 0; step < 4; step++) issue(0, 0, bucket, TAG_BITS'(step + 1), 16'd500, 16'd100);
    issue(0, 0, bucket, 52'h11, 16'd550, 16'd100);
    expect_outcome("tie of four, live", 0, EV_LIVE);
    issue(0, 0, bucket, 52'h12, 16'd700, 16'd100);
    expect_outcome("tie of three, expired", 0, EV_EXPIRED);
    idle(6);
    checks++;
    if (model[bucket][0].tag != 52'h11 || model[bucket][1].tag != 52'h12)
      fail("tie did not take the lowest ways");

    // ages across the wrap: the raw stamps order the other way
    bucket = 202;
    issue(0, 0, bucket, 52'h21, 16'hFFF0, 16'd30000);
    issue(0, 0, bucket, 52'h22, 16'h0010, 16'd30000);
    issue(0, 0, bucket, 52'h23, 16'hFFE0, 16'd30000);
    issue(0, 0, bucket, 52'h24, 16'h0005, 16'd30000);
    issue(0, 0, bucket, 52'h25, 16'h0020, 16'd30000);
    idle(6);
    checks++;
    if (model[bucket][2].tag != 52'h25) fail("wrap-aware age did not pick way 2");

    // a sweep frees way 1 only, which takes the next insert
    bucket = 203;
    issue(0, 0, bucket, 52'h31, 16'h9000, 16'd30000);
    issue(0, 0, bucket, 52'h32, 16'h1000, 16'd30000);
    issue(0, 0, bucket, 52'h33, 16'h9000, 16'd30000);
    issue(0, 0, bucket, 52'h34, 16'h9000, 16'd30000);
    issue(1, 0, bucket, '0, 16'h9001, 16'd30000);
    issue(0, 0, bucket, 52'h35, 16'h9002, 16'd30000);
    expect_outcome("insert into the swept way", 0, EV_NONE);
    idle(6);
    checks++;
    if (model[bucket][1].tag != 52'h35 || !model[bucket][1].valid) fail("swept way was not reused");
    drain();
    check_contents();
  endtask

  // Copies placed one tick inside, at and one tick past the window edge, and
  // ways one tick either side of the retire age. The nows include the limit
  // itself and its neighbours, where the live range starts at stamp 0, and
  // nows below the age, where the stamp wraps past 2^16. Bucket 511 takes
  // the ops that set the same-bucket distance.
  int edge_bucket = 0;

  task automatic next_edge_bucket(output int bucket, input bit [15:0] op_now);
    if (edge_bucket == BUCKETS - 1) begin
      drain();
      check_contents();
      clear_all(op_now);
      edge_bucket = 0;
    end
    bucket = edge_bucket;
    edge_bucket++;
  endtask

  task automatic space_out(int distance, bit [15:0] op_now);
    if (distance > 3) idle(distance - 1);
    else for (int gap = 1; gap < distance; gap++) issue(0, 0, BUCKETS - 1, TAG_BITS'(gap), op_now, 16'd250);
  endtask

  task automatic expect_retired(string what, int count);
    expect_t last;
    last = expected[$];
    checks++;
    if (!last.sweep || last.retired != count)
      fail($sformatf("%s: reference retires %0d, the rule %0d", what, last.retired, count));
  endtask

  task automatic test_window_edge();
    bit [15:0] windows [4] = '{16'd10, 16'd250, 16'd29999, 16'd30000};
    int        distances [4] = '{1, 2, 3, 6};
    edge_bucket = 0;
    clear_all(16'd0);

    // probes: hit below the window, miss at and past it
    foreach (windows[w]) begin
      bit [15:0] width = windows[w];
      bit [15:0] nows [7] = '{width - 16'd1, width, width + 16'd1, 16'h0000, 16'h0001, 16'hFFFF, 16'h9000};
      foreach (nows[n]) begin
        for (int offset = -1; offset <= 1; offset++) begin
          bit [15:0] age = width + 16'(offset);
          bit [15:0] stamp = nows[n] - age;
          bit [TAG_BITS-1:0] tag = TAG_BITS'(64'h7_0000_0000) | TAG_BITS'({w[3:0], n[3:0], offset[3:0]});
          string     where = $sformatf("window %0d now %h age %0d", width, nows[n], age);
          foreach (distances[d]) begin
            int bucket;
            next_edge_bucket(bucket, nows[n]);
            issue(0, 0, bucket, tag, stamp, width);
            expect_outcome({where, " first copy"}, 0, EV_NONE);
            space_out(distances[d], stamp);
            issue(0, 0, bucket, tag, nows[n], width);
            expect_outcome($sformatf("%s copy at distance %0d", where, distances[d]), offset < 0, EV_NONE);
          end

          // full bucket, the oldest way at the edge: live or expired eviction
          for (int spaced = 0; spaced < 2; spaced++) begin
            int bucket;
            next_edge_bucket(bucket, nows[n]);
            issue(0, 0, bucket, tag, stamp, width);
            for (int way = 1; way < WAYS; way++) issue(0, 0, bucket, tag + TAG_BITS'(way), nows[n], width);
            if (spaced != 0) idle(6);
            issue(0, 0, bucket, tag + TAG_BITS'(WAYS), nows[n], width);
            expect_outcome({where, " eviction of the oldest way"}, 0, offset < 0 ? EV_LIVE : EV_EXPIRED);
          end
        end
      end
    end

    // sweep ops: retire from age 2^15
    begin
      bit [15:0] nows [7] = '{16'h7FFF, 16'h8000, 16'h8001, 16'h0000, 16'h0001, 16'hFFFF, 16'h1234};
      foreach (nows[n]) begin
        for (int offset = -1; offset <= 1; offset++) begin
          bit [15:0] age = 16'h8000 + 16'(offset);
          bit [TAG_BITS-1:0] tag = TAG_BITS'(64'h8_0000_0000) | TAG_BITS'({n[3:0], offset[3:0]});
          string     where = $sformatf("sweep at %h, age %h", nows[n], age);
          foreach (distances[d]) begin
            int bucket;
            next_edge_bucket(bucket, nows[n]);
            issue(0, 0, bucket, tag, nows[n] - age, 16'd250);
            space_out(distances[d], nows[n]);
            issue(1, 0, bucket, '0, nows[n], 16'd250);
            expect_retired($sformatf("%s, distance %0d", where, distances[d]), offset >= 0 ? 1 : 0);
          end
        end

        // four ways aged 2^15 - 2 to 2^15 + 1: the two older retire
        for (int spaced = 0; spaced < 2; spaced++) begin
          int bucket;
          next_edge_bucket(bucket, nows[n]);
          for (int way = 0; way < WAYS; way++)
            issue(0, 0, bucket, TAG_BITS'(64'h9_0000_0000) | TAG_BITS'(way), nows[n] - 16'h7FFE - 16'(way), 16'd250);
          if (spaced != 0) idle(6);
          issue(1, 0, bucket, '0, nows[n], 16'd250);
          expect_retired($sformatf("sweep at %h over four ways", nows[n]), 2);
        end
      end
    end
    drain();
    check_contents();
  endtask

  // random traffic on a few buckets, so every distance and every source
  // of the bucket is exercised
  task automatic test_random(int ops);
    bit [15:0] time_now = 16'($urandom());
    bit [15:0] windows [5] = '{16'd10, 16'd250, 16'd1000, 16'd30000, 16'd30};
    for (int step = 0; step < ops; step++) begin
      int        roll = $urandom_range(0, 199);
      int        bucket = $urandom_range(0, 3) * 37;
      bit [15:0] op_window = $urandom_range(0, 9) == 0 ? 16'($urandom_range(10, 30000))
                                                       : windows[$urandom_range(0, 4)];
      if (roll < 150) time_now += 16'($urandom_range(0, 1));
      else if (roll < 190) time_now += 16'($urandom_range(0, 40));
      else if (roll < 197) time_now += 16'($urandom_range(0, 40000));
      if ($urandom_range(0, 3) == 0) idle($urandom_range(1, 4));
      if (roll == 199)
        issue(0, 1, bucket, '0, time_now, op_window);
      else if (roll >= 180)
        issue(1, 0, bucket, '0, time_now, op_window);
      else
        issue(0, 0, bucket, TAG_BITS'($urandom_range(0, 9)) | (TAG_BITS'($urandom_range(0, 1)) << 51),
              time_now, op_window);
    end
    drain();
    check_contents();
  endtask

  string only;

  initial begin
    if (!$value$plusargs("test=%s", only)) only = "";
`ifndef NETLIST
    // start from garbage, as after configuration with no clear
    for (int bucket = 0; bucket < BUCKETS; bucket++)
      for (int word = 0; word < 9; word++) dut.ram[bucket][32*word +: 32] = $urandom();
`endif
    for (int bucket = 0; bucket < BUCKETS; bucket++) begin
      last_issue[bucket] = -100;
      for (int way = 0; way < WAYS; way++) model[bucket][way] = '{default: 0};
    end
    idle(4);
    rst = 1'b0;
    idle(2);

    clear_all(16'd0);
    check_contents();
    finish_test("bank_clear");

    if (only == "" || only == "model") begin
      test_model_distance_3();
      finish_test("bank_model_distance_3");

      test_model_newest_source();
      finish_test("bank_model_newest_source");

      test_model_clear_behind_probes();
      finish_test("bank_model_clear_behind_probes");
    end

    if (only == "" || only == "window") begin
      test_window_edge();
      finish_test("bank_window_edge");
    end

    if (only == "") begin
      test_distance();
      for (int distance = 1; distance <= 6; distance++) begin
        checks++;
        if (distance_seen[distance] == 0) fail($sformatf("no op at distance %0d", distance));
      end
      finish_test("bank_distance");

      test_wrap();
      finish_test("bank_wrap");

      test_victim();
      finish_test("bank_victim");

      distance_seen = '{default: 0};
      test_random(40000);
      for (int distance = 1; distance <= 6; distance++) begin
        checks++;
        if (distance_seen[distance] < 100) fail($sformatf("only %0d ops at distance %0d", distance_seen[distance], distance));
      end
      finish_test("bank_random");

      clear_all(16'd5);
      check_contents();
      finish_test("bank_clear_again");
    end

    $display("table_bank: %0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
