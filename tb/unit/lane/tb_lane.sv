module tb_lane;
  import dedup_pkg::*;

  localparam int      LANE   = 5;
  localparam realtime PERIOD = 10.667ns;

  typedef byte unsigned bytes_t[$];

  // clock, reset and dut
  logic clk = 1'b0;
  logic rst;

  always #(PERIOD / 2) clk = !clk;

  logic                   enable;
  logic                   soft_reset;
  logic [MASK_BITS-1:0]   mask;
  logic [NUM_PORTS-1:0]   egress_map;
  logic [LEN_BITS-1:0]    max_frame;
  logic                   in_reset;
  logic                   word_valid;
  fifo_word_t             word;
  logic                   clk_ok;
  logic [1:0]             unwritten_starts;
  logic                   lane_hold;
  logic                   probe_valid;
  probe_t                 probe;
  logic                   probe_credit;
  logic                   result_valid;
  result_t                result;
  logic [NUM_PORTS-1:0]   req;
  logic [NUM_PORTS-1:0]   req_wait;
  logic [8:0]             req_last;
  logic [NUM_PORTS-1:0]   grant;
  logic [NUM_PORTS-1:0]   accept;
  logic [NUM_PORTS-1:0]   burst_valid;
  fifo_word_t [NUM_PORTS-1:0] burst_word;
  logic [LANE_EVENTS-1:0] events;
  logic [NUM_PORTS-1:0]   port_offered;
  logic [NUM_PORTS-1:0]   port_reset_drop;
  blank_t [NUM_BLANKS-1:0] blank;

  tap_lane #(.LANE(LANE)) dut (
    .clk          (clk),
    .rst          (rst),
    .enable       (enable),
    .soft_reset   (soft_reset),
    .mask         (mask),
    .blank        (blank),
    .egress_map   (egress_map),
    .max_frame    (max_frame),
    .in_reset     (in_reset),
    .word_valid   (word_valid),
    .word         (word),
    .clk_ok       (clk_ok),
    .unwritten_starts (unwritten_starts),
    .lane_hold    (lane_hold),
    .probe_valid  (probe_valid),
    .probe        (probe),
    .probe_credit (probe_credit),
    .result_valid (result_valid),
    .result       (result),
    .req          (req),
    .req_wait     (req_wait),
    .req_last     (req_last),
    .grant        (grant),
    .accept       (accept),
    .burst_valid  (burst_valid),
    .burst_word   (burst_word),
    .events       (events),
    .port_offered    (port_offered),
    .port_reset_drop (port_reset_drop)
  );

  // results
  int passed = 0;
  int failed = 0;
  string test_name = "";

  function automatic void check(bit ok, string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL [%s] %s", test_name, what);
    end
  endfunction

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // reference signature, written from the signature rules alone. The heavier
  // functions are kept out of line, because inlined into every call site they
  // made the generated model twice as large.
  function automatic logic [63:0] crc64(bytes_t data);
    /*verilator no_inline_task*/
    logic [63:0] crc = 64'd0;
    foreach (data[i]) begin
      for (int b = 7; b >= 0; b--) begin
        if (crc[63] ^ data[i][b]) crc = {crc[62:0], 1'b0} ^ 64'h42F0_E1EB_A9EA_3693;
        else                      crc = {crc[62:0], 1'b0};
      end
    end
    return crc;
  endfunction

  function automatic bit tpid(byte unsigned high, byte unsigned low);
    int value = int'({high, low});
    return value == 'h8100 || value == 'h88A8 || value == 'h9100;
  endfunction

  function automatic bit blanked(blank_t [NUM_BLANKS-1:0] ranges, int position, int l3);
    for (int r = 0; r < NUM_BLANKS; r++) begin
      int start = int'(ranges[r].offset) + (ranges[r].anchor ? l3 : 0);
      if (position >= start && position < start + int'(ranges[r].length)) return 1;
    end
    return 0;
  endfunction

  function automatic bytes_t hashed_stream(bytes_t frame, logic [4:0] bits, blank_t [NUM_BLANKS-1:0] ranges);
    /*verilator no_inline_task*/
    bytes_t out;
    int n = frame.size() - 4;
    int tags = 0;
    int l3;
    int ethertype = -1;
    int version = 0;
    bit valid = 0;
    int ip_end = 0;
    int hashed_end;
    int length;

    if (n >= 14 && tpid(frame[12], frame[13])) begin
      tags = 1;
      if (n >= 18 && tpid(frame[16], frame[17])) tags = 2;
    end
    l3 = 14 + 4 * tags;
    if (n >= l3) ethertype = int'({frame[l3 - 2], frame[l3 - 1]});
    if (ethertype == 'h0800) version = 4;
    if (ethertype == 'h86DD) version = 6;

    if (version == 4 && n >= l3 + 4) begin
      int ihl = int'(frame[l3] & 8'h0F);
      int total = int'({frame[l3 + 2], frame[l3 + 3]});
      valid  = ihl >= 5 && total >= 4 * ihl;
      ip_end = l3 + total;
    end
    if (version == 6 && n >= l3 + 6) begin
      valid  = 1;
      ip_end = l3 + 40 + int'({frame[l3 + 4], frame[l3 + 5]});
    end
    hashed_end = (valid && ip_end < n && n <= 60 + 4 * tags) ? ip_end : n;

    for (int i = 0; i < hashed_end; i++) begin
      byte unsigned value = frame[i];
      if (bits[MASK_VLAN] && i >= 12 && i < 12 + 4 * tags) continue;
      if (bits[MASK_MAC] && i < 12) value = 0;
      if (version == 4) begin
        if (bits[MASK_TOS] && i == l3 + 1) value = 0;
        if (bits[MASK_TTL] && i == l3 + 8) value = 0;
        if (bits[MASK_CSUM] && (i == l3 + 10 || i == l3 + 11)) value = 0;
      end
      if (version == 6) begin
        if (bits[MASK_TOS] && i == l3) value = value & 8'hF0;
        if (bits[MASK_TOS] && i == l3 + 1) value = value & 8'h0F;
        if (bits[MASK_TTL] && i == l3 + 7) value = 0;
      end
      if (blanked(ranges, i, l3)) value = 0;
      out.push_back(value);
    end

    length = out.size();
    while (out.size() % 4 != 0) out.push_back(0);
    for (int i = 3; i >= 0; i--) out.push_back(8'(length >> (8 * i)));
    return out;
  endfunction

  function automatic logic [63:0] reference_signature(bytes_t frame, logic [4:0] bits,
                                                      blank_t [NUM_BLANKS-1:0] ranges = '0);
    return crc64(hashed_stream(frame, bits, ranges));
  endfunction

  // the bit-exact model, given the frame without its fcs
  import "DPI-C" function void model_frame_clear();
  import "DPI-C" function void model_frame_push(int value);
  import "DPI-C" function longint model_signature(int bits, int a_anchor, int a_offset, int a_length,
                                                  int b_anchor, int b_offset, int b_length);
  import "DPI-C" function longint model_release_signature(int bits);

  function automatic void model_load(bytes_t frame);
    model_frame_clear();
    for (int i = 0; i < frame.size() - 4; i++) model_frame_push(int'(frame[i]));
  endfunction

  function automatic logic [63:0] model_blank_signature(bytes_t frame, logic [4:0] bits,
                                                        blank_t [NUM_BLANKS-1:0] ranges);
    /*verilator no_inline_task*/
    model_load(frame);
    return model_signature(int'(bits), int'(ranges[0].anchor), int'(ranges[0].offset),
                           int'(ranges[0].length), int'(ranges[1].anchor), int'(ranges[1].offset),
                           int'(ranges[1].length));
  endfunction

  function automatic blank_t make_blank(bit anchor, int offset, int length);
    if (offset < 0 || offset > 2047 || length < 0 || length > 2047)
      check(0, $sformatf("range field out of its register, offset %0d length %0d", offset, length));
    return '{anchor: anchor, length: BLANK_BITS'(length), offset: BLANK_BITS'(offset)};
  endfunction

  function automatic string blank_text(blank_t [NUM_BLANKS-1:0] ranges);
    string anchors[2] = '{"frame", "layer 3"};
    return $sformatf("A %0d+%0d from %s, B %0d+%0d from %s", ranges[0].offset, ranges[0].length,
                     anchors[ranges[0].anchor], ranges[1].offset, ranges[1].length, anchors[ranges[1].anchor]);
  endfunction

  // frame building
  function automatic byte unsigned random_byte();
    return 8'($urandom);
  endfunction

  // kind: 0 other, 4 IPv4, 6 IPv6; ip_bytes is the ip packet length written
  // in the header; frame_bytes includes the fcs
  function automatic bytes_t make_frame(int tags, int kind, int frame_bytes, int ip_bytes);
    /*verilator no_inline_task*/
    bytes_t frame;
    int tpids[3] = '{'h8100, 'h88A8, 'h9100};

    for (int i = 0; i < 12; i++) frame.push_back(random_byte());
    for (int t = 0; t < tags; t++) begin
      int value = tpids[$urandom_range(2)];
      frame.push_back(8'(value >> 8));
      frame.push_back(8'(value));
      frame.push_back(random_byte());
      frame.push_back(random_byte());
    end

    if (kind == 4) begin
      frame.push_back(8'h08);
      frame.push_back(8'h00);
      frame.push_back(8'h45);
      frame.push_back(random_byte());
      frame.push_back(8'(ip_bytes >> 8));
      frame.push_back(8'(ip_bytes));
    end else if (kind == 6) begin
      frame.push_back(8'h86);
      frame.push_back(8'hDD);
      frame.push_back(8'h60 | (random_byte() & 8'h0F));
      frame.push_back(random_byte());
      frame.push_back(random_byte());
      frame.push_back(random_byte());
      frame.push_back(8'((ip_bytes - 40) >> 8));
      frame.push_back(8'(ip_bytes - 40));
    end else begin
      frame.push_back(8'h88);
      frame.push_back(8'hB5);
    end

    while (frame.size() < frame_bytes) frame.push_back(random_byte());
    while (frame.size() > frame_bytes) void'(frame.pop_back());
    return frame;
  endfunction

  function automatic logic [31:0] word_data(bytes_t frame, int index);
    logic [31:0] data = 32'd0;
    for (int b = 0; b < 4; b++) begin
      if (4 * index + b < frame.size()) data[8 * b +: 8] = frame[4 * index + b];
    end
    return data;
  endfunction

  // table model
  typedef struct {
    int          id;
    logic [63:0] sig;
    bit          stored;
  } expected_probe_t;

  typedef struct {
    logic [3:0] seq;
    int         id;
    bit         hit;
    bit         stored;
    bit         stale;
    longint     due;
  } table_item_t;

  bytes_t          frames [int];
  expected_probe_t expected_probes [$];
  table_item_t     table_queue [$];
  logic [63:0]     probe_sig [int];
  longint          result_at [int];
  bit              seen_sig [logic [63:0]];
  int              force_hit [int];
  int              table_latency;
  int              ready_percent;
  bit              table_hold;
  int              foreign_percent;
  int              accepted_probes;
  int              most_outstanding;
  logic [3:0]      next_seq;
  int              next_id;

  int expect_event [LANE_EVENTS];
  int seen_event [LANE_EVENTS];
  int port_drops [NUM_PORTS];

  // egress model: by default an arbiter that grants from a registered copy
  // of the requests, so a grant can follow a request that has fallen; the
  // combinational arbiter grants only a raised request
  int     port_expect [NUM_PORTS][$];
  int     port_delivered [NUM_PORTS][$];
  longint port_first_word [NUM_PORTS][$];
  longint port_grant_log [NUM_PORTS][$];
  bit     port_enable [NUM_PORTS];
  longint port_hold_until [NUM_PORTS];
  int     port_refuse [NUM_PORTS];
  int     port_grant_percent [NUM_PORTS];
  bit     port_busy [NUM_PORTS];
  int     port_id [NUM_PORTS];
  int     port_word [NUM_PORTS];
  longint port_grant_at [NUM_PORTS];
  bit     port_started [NUM_PORTS];
  int     burst_words_seen;
  bit     registered_arbiter;
  int     arbiter_delay;
  int     port_cooldown [NUM_PORTS];
  logic [8:0]          last_seen [NUM_PORTS];
  bit                  asked_lengths [int];
  longint port_last_word [NUM_PORTS];
  longint copy_high_last [NUM_PORTS];

  logic [NUM_PORTS-1:0] grant_open;
  logic [NUM_PORTS-1:0] refuse_now;
  logic [NUM_PORTS-1:0] grant_registered;
  logic [NUM_PORTS-1:0] accept_registered;

  // The registered arbiter sees the requests arbiter_delay - 1 cycles late,
  // so its grant comes arbiter_delay cycles after the request it answers.
  logic [NUM_PORTS-1:0] req_line [3];
  logic [8:0]           last_line [3];
  logic [NUM_PORTS-1:0] req_copy;
  logic [8:0]           last_copy;

  assign req_copy   = arbiter_delay <= 1 ? req : req_line[arbiter_delay - 2];
  assign last_copy = arbiter_delay <= 1 ? req_last : last_line[arbiter_delay - 2];

  always @(posedge clk) begin
    req_line   <= '{req, req_line[0], req_line[1]};
    last_line  <= '{req_last, last_line[0], last_line[1]};
  end

  assign grant  = registered_arbiter ? grant_registered : grant_open & req;
  assign accept = registered_arbiter ? accept_registered : ~refuse_now;

  function automatic void account_result(table_item_t item);
    result_at[item.id] = cycle;
    if (item.hit) begin
      expect_event[CNT_DUPLICATE]++;
    end else if (item.stored) begin
      expect_event[CNT_FORWARDED]++;
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (egress_map[p]) port_expect[p].push_back(item.id);
      end
    end else begin
      expect_event[CNT_BUFFER_FULL]++;
    end
  endfunction

  // the table's edge queue: a probe is a push, and each take returns a credit
  probe_t edge_queue [$];

  always @(posedge clk) begin
    if (rst) begin
      result_valid <= 1'b0;
      probe_credit <= 1'b0;
      edge_queue.delete();
    end else begin
      probe_credit <= 1'b0;
      if (probe_valid) begin
        check(edge_queue.size() < EDGE_DEPTH, "probe sent with no credit left");
        edge_queue.push_back(probe);
      end
      if (edge_queue.size() != 0 && $urandom_range(99) < ready_percent) begin
        automatic probe_t taken = edge_queue.pop_front();
        probe_credit <= 1'b1;
        accepted_probes++;
        check(taken.seq == next_seq, $sformatf("probe seq %0d, expected %0d", taken.seq, next_seq));
        next_seq = next_seq + 1;
        if (expected_probes.size() == 0) begin
          check(0, $sformatf("unexpected probe %h", taken.sig));
        end else begin
          automatic expected_probe_t expected = expected_probes.pop_front();
          bit hit;
          check(taken.sig == expected.sig,
                $sformatf("frame %0d signature %h, expected %h", expected.id, taken.sig, expected.sig));
          probe_sig[expected.id] = taken.sig;
          if (force_hit.exists(expected.id)) hit = force_hit[expected.id] != 0;
          else hit = seen_sig.exists(taken.sig);
          seen_sig[taken.sig] = 1;
          table_queue.push_back('{seq: taken.seq, id: expected.id, hit: hit, stored: expected.stored,
                                  stale: 1'b0, due: cycle + longint'(table_latency)});
        end
        if (table_queue.size() > most_outstanding) most_outstanding = table_queue.size();
      end

      result_valid <= 1'b0;
      if (!table_hold && table_queue.size() != 0 && table_queue[0].due <= cycle) begin
        automatic table_item_t item = table_queue.pop_front();
        result_valid <= 1'b1;
        result       <= '{lane: LANE_BITS'(LANE), seq: item.seq, hit: item.hit, evict: EV_NONE};
        if (!item.stale) account_result(item);
      end else if ($urandom_range(99) < foreign_percent) begin
        result_valid <= 1'b1;
        result       <= '{lane: LANE_BITS'(LANE + 1 + $urandom_range(6)), seq: 4'($urandom),
                         hit: 1'($urandom), evict: EV_NONE};
      end

    end
  end

  // events
  always @(posedge clk) begin
    if (!rst) begin
      for (int i = 0; i < LANE_EVENTS; i++) seen_event[i] += int'(events[i]);
      for (int p = 0; p < NUM_PORTS; p++) port_drops[p] += int'(port_reset_drop[p]);
    end
  end

  // egress checks
  always @(posedge clk) begin
    if (rst) begin
      grant_open        <= '0;
      refuse_now        <= '0;
      grant_registered  <= '0;
      accept_registered <= '0;
    end else begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[p]) begin
          automatic logic [8:0] asked = registered_arbiter ? last_seen[p] : req_last;
          port_grant_log[p].push_back(cycle);
          if (port_expect[p].size() == 0) begin
            check(0, $sformatf("port %0d granted a frame that was not expected", p));
          end else begin
            automatic int id = port_expect[p].pop_front();
            check(int'(asked) + 1 == (frames[id].size() + 3) / 4,
                  $sformatf("port %0d req_last %0d for frame %0d of %0d bytes", p, asked, id,
                            frames[id].size()));
            asked_lengths[frames[id].size()] = 1;
            if (accept[p]) begin
              port_busy[p]     = 1;
              port_id[p]       = id;
              port_word[p]     = 0;
              port_grant_at[p] = cycle;
              port_started[p]  = 0;
            end else begin
              port_refuse[p]--;
            end
          end
        end

        if (burst_valid[p]) begin
          burst_words_seen++;
          if (!port_busy[p] || (grant[p] && accept[p])) begin
            check(0, $sformatf("port %0d burst word without a grant", p));
          end else begin
            automatic bytes_t frame = frames[port_id[p]];
            automatic int words = (frame.size() + 3) / 4;
            word_type_t kind;
            automatic logic [31:0] data = word_data(frame, port_word[p]);
            automatic logic [31:0] keep = '1;
            if (!port_started[p]) begin
              check(cycle - port_grant_at[p] >= 1 && cycle - port_grant_at[p] <= 2,
                    $sformatf("port %0d burst started %0d cycles after the grant", p,
                              cycle - port_grant_at[p]));
              port_first_word[p].push_back(cycle);
              port_started[p] = 1;
            end
            if (port_word[p] == 0) kind = WT_START;
            else if (port_word[p] == words - 1) kind = word_type_t'(4 + (frame.size() - 4 * port_word[p]) - 1);
            else kind = WT_MID;
            if (port_word[p] == words - 1) begin
              for (int b = 0; b < 4; b++) if (4 * port_word[p] + b >= frame.size()) keep[8 * b +: 8] = 8'd0;
            end
            if (burst_word[p].kind != kind || (burst_word[p].data & keep) != data) begin
              check(0, $sformatf("port %0d frame %0d word %0d is %s %h, expected %s %h", p, port_id[p],
                                 port_word[p], burst_word[p].kind.name(), burst_word[p].data,
                                 kind.name(), data));
            end
            port_word[p]++;
            if (port_word[p] == words) begin
              passed++;
              port_last_word[p] = cycle;
              port_delivered[p].push_back(port_id[p]);
              port_busy[p] = 0;
            end
          end
        end else if (port_busy[p] && (port_started[p] || cycle - port_grant_at[p] > 2)) begin
          check(0, $sformatf("port %0d burst of frame %0d broke off at word %0d", p, port_id[p],
                             port_word[p]));
          port_busy[p] = 0;
        end

        grant_open[p] <= port_enable[p] && !port_busy[p] && !grant[p]
                      && cycle + 1 >= port_hold_until[p]
                      && $urandom_range(99) < port_grant_percent[p];
        refuse_now[p] <= port_refuse[p] > 0;

        // registered arbiter: grants the request it saw, then waits until the
        // request can reflect that grant
        grant_registered[p]  <= 1'b0;
        accept_registered[p] <= port_refuse[p] == 0 || (grant[p] && port_refuse[p] == 1);
        last_seen[p]         <= last_copy;
        if (req_copy[p]) copy_high_last[p] = cycle;
        if (port_cooldown[p] > 0) begin
          port_cooldown[p]--;
        end else if (req_copy[p] && port_enable[p] && !port_busy[p] && cycle + 1 >= port_hold_until[p]
                     && $urandom_range(99) < port_grant_percent[p]) begin
          grant_registered[p] <= 1'b1;
          port_cooldown[p]    = arbiter_delay < 2 ? 3 : arbiter_delay + 1;
        end
      end

      if (!registered_arbiter && grant != '0) check((grant & ~req) == '0, "grant without request");
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (grant[p] && !(p == 0 ? dut.g_reader[0].reader.requesting : dut.g_reader[1].reader.requesting)) begin
          check(0, $sformatf("port %0d granted a reader that was not waiting", p));
        end
      end
    end
  end

  // stimulus
  int gap_min;
  int gap_max;

  // design invariants the rtl relies on without a stall
  int invariant_errors = 0;

  always @(posedge clk) begin
    if (!rst) begin
      if (dut.parser.close_pending && (dut.take_mid || dut.take_end)) begin
        invariant_errors++;
        check(0, "a word released in the cycle the length word is due");
      end
      if (dut.close && dut.feed && dut.alt_here) begin
        invariant_errors++;
        check(0, "closer wanted for the ip_end word and the length word at once");
      end
      if (dut.restart && dut.feed) begin
        invariant_errors++;
        check(0, "crc cleared in a cycle that feeds it");
      end
      if (dut.reader_distance[0] > 8'd128 || dut.reader_distance[1] > 8'd128) begin
        invariant_errors++;
        check(0, "frame list over 128 entries");
      end
      if (5'(dut.prober.waiting_write - dut.prober.waiting_read) > 5'd16) begin
        invariant_errors++;
        check(0, "signature queue over 16 entries");
      end
      if ((dut.control == 2'd2 || dut.control == 2'd3) && grant != '0) begin
        invariant_errors++;
        check(0, "grant while the lane clears");
      end
      if (dut.prober.accepted && dut.prober.outstanding == 4'd15) begin
        invariant_errors++;
        check(0, "a sixteenth probe accepted");
      end
      for (int p = 0; p < NUM_PORTS; p++) begin
        if (req[p] && req_last != dut.reader_last[p]) begin
          invariant_errors++;
          check(0, $sformatf("req_last %0d while reader %0d requests with %0d", req_last, p,
                             dut.reader_last[p]));
        end
        if (req[p] && !req_wait[p]) begin
          invariant_errors++;
          check(0, $sformatf("request of reader %0d without its wait", p));
        end
      end
    end
  end

  // stimulus changes on the falling edge, clear of the sampling edge
  task automatic tick(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic drive(word_type_t kind, logic [31:0] data);
    word_valid = 1'b1;
    word       = '{kind: kind, data: data};
    tick(1);
    word_valid = 1'b0;
    tick($urandom_range(gap_max, gap_min));
  endtask

  task automatic send_words(bytes_t frame, int count);
    automatic int words = (frame.size() + 3) / 4;
    for (int w = 0; w < count && w < words; w++) begin
      word_type_t kind;
      if (w == 0) kind = WT_START;
      else if (w == words - 1) kind = word_type_t'(4 + (frame.size() - 4 * w) - 1);
      else kind = WT_MID;
      drive(kind, word_data(frame, w));
    end
  endtask

  task automatic send_error(logic [2:0] cause);
    drive(WT_ERR, {29'd0, cause});
  endtask

  // reference and model must agree before the rtl is asked
  function automatic logic [63:0] expected_signature(bytes_t frame, logic [4:0] bits,
                                                     blank_t [NUM_BLANKS-1:0] ranges);
    logic [63:0] sig = reference_signature(frame, bits, ranges);
    logic [63:0] model = model_blank_signature(frame, bits, ranges);
    if (model == sig) passed++;
    else check(0, $sformatf("model signature %h, reference %h, mask %b, %s, %0d bytes", model, sig, bits,
                            blank_text(ranges), frame.size()));
    return sig;
  endfunction

  // a good frame in range that probes
  function automatic int expect_ranges(bytes_t frame, blank_t [NUM_BLANKS-1:0] ranges, bit stored = 1);
    int id = next_id++;
    logic [63:0] sig = expected_signature(frame, mask, ranges);
    frames[id] = frame;
    expected_probes.push_back('{id: id, sig: sig, stored: stored});
    expect_event[CNT_RX_GOOD]++;
    return id;
  endfunction

  function automatic int expect_frame(bytes_t frame, bit stored = 1);
    return expect_ranges(frame, blank, stored);
  endfunction

  task automatic send_good(bytes_t frame, output int id, input bit stored = 1);
    id = expect_frame(frame, stored);
    send_words(frame, frame.size());
  endtask

  task automatic send_good_quiet(bytes_t frame, bit stored = 1);
    int id;
    send_good(frame, id, stored);
  endtask

  int test_passed_before;
  int test_failed_before;

  function automatic void report_test();
    if (test_name != "") begin
      $display("%s: %0d checks passed, %0d failed", test_name, passed - test_passed_before,
               failed - test_failed_before);
    end
    test_passed_before = passed;
    test_failed_before = failed;
  endfunction

  task automatic start_test(string name);
    report_test();
    test_name = name;
    rst        <= 1'b1;
    word_valid <= 1'b0;
    word       <= '0;
    enable     <= 1'b1;
    soft_reset <= 1'b0;
    mask       <= 5'h1F;
    blank      <= '0;
    egress_map <= 2'b11;
    max_frame  <= 11'(MAX_FRAME_DEF);
    clk_ok     <= 1'b1;
    unwritten_starts <= 2'b00;
    tick(4);

    frames.delete();
    expected_probes.delete();
    table_queue.delete();
    probe_sig.delete();
    result_at.delete();
    seen_sig.delete();
    force_hit.delete();
    table_latency    = 12;
    ready_percent    = 100;
    table_hold       = 0;
    foreign_percent  = 0;
    accepted_probes  = 0;
    most_outstanding = 0;
    next_seq         = 4'd0;
    next_id          = 0;
    gap_min          = 0;
    gap_max          = 2;
    for (int i = 0; i < LANE_EVENTS; i++) begin
      expect_event[i] = 0;
      seen_event[i]   = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_expect[p].delete();
      port_delivered[p].delete();
      port_first_word[p].delete();
      port_grant_log[p].delete();
      port_enable[p]        = 1;
      port_hold_until[p]    = 0;
      port_refuse[p]        = 0;
      port_grant_percent[p] = 100;
      port_busy[p]          = 0;
      port_cooldown[p]      = 0;
    end
    registered_arbiter = 1;
    arbiter_delay      = 1;

    rst <= 1'b0;
    tick(2);
    wait (!in_reset);
    tick(2);
  endtask

  function automatic bit quiet();
    return expected_probes.size() == 0 && table_queue.size() == 0
        && port_expect[0].size() == 0 && port_expect[1].size() == 0
        && !port_busy[0] && !port_busy[1];
  endfunction

  task automatic settle(int limit = 20000);
    int waited = 0;
    while (!quiet() && waited < limit) begin
      tick(1);
      waited++;
    end
    check(quiet(), $sformatf("traffic settled (probes %0d, results %0d, port queues %0d %0d)",
                             expected_probes.size(), table_queue.size(), port_expect[0].size(),
                             port_expect[1].size()));
    tick(30);
  endtask

  task automatic check_events();
    string names [LANE_EVENTS] = '{"rx_good", "fcs_error", "rx_error", "runt", "oversize", "partial",
                                   "clock_loss", "fifo_overrun", "buffer_full", "duplicate",
                                   "forwarded", "reset_drop", "held_drop"};
    for (int i = 0; i < LANE_EVENTS; i++) begin
      check(seen_event[i] == expect_event[i],
            $sformatf("event %s counted %0d, expected %0d", names[i], seen_event[i], expect_event[i]));
    end
  endtask

  task automatic finish_test();
    settle();
    check_events();
  endtask

  // crc unit against the bitwise reference
  logic [63:0] unit_state;
  logic [31:0] unit_data;
  logic [63:0] unit_next;

  lane_crc64 unit (.state(unit_state), .data(unit_data), .next(unit_next));

  task automatic test_crc();
    bytes_t text;
    logic [63:0] state;
    report_test();
    test_name = "crc";
    for (int i = 1; i <= 9; i++) text.push_back(8'h30 + 8'(i));
    check(crc64(text) == 64'h6C40_DF5F_0B49_7347, $sformatf("check value %h", crc64(text)));

    for (int k = 0; k < 200; k++) begin
      bytes_t bytes;
      logic [63:0] expected;
      state = {$urandom, $urandom};
      unit_state = state;
      unit_data  = $urandom;
      #1;
      expected = state;
      for (int b = 31; b >= 0; b--) begin
        if (expected[63] ^ unit_data[b]) expected = {expected[62:0], 1'b0} ^ 64'h42F0_E1EB_A9EA_3693;
        else                             expected = {expected[62:0], 1'b0};
      end
      if (unit_next != expected) check(0, $sformatf("crc unit step %h %h", state, unit_data));
    end
    passed++;

    text = {};
    for (int i = 1; i <= 8; i++) text.push_back(8'h30 + 8'(i));
    unit_state = 64'd0;
    unit_data  = "1234";
    #1;
    unit_state = unit_next;
    unit_data  = "5678";
    #1;
    check(unit_next == crc64(text), "crc unit on 12345678");
  endtask

  // masks over 0, 1 and 2 tags and ipv4, ipv6 and other
  task automatic test_masks();
    int kinds[3] = '{0, 4, 6};
    start_test("masks");
    for (int tags = 0; tags <= 2; tags++) begin
      foreach (kinds[k]) begin
        for (int m = 0; m < 9; m++) begin
          int sizes[3] = '{64 + 4 * tags, 100 + $urandom_range(3), 300 + $urandom_range(200)};
          case (m)
            0: mask <= 5'h00;
            6: mask <= 5'h1F;
            7, 8: mask <= 5'($urandom);
            default: mask <= 5'(1 << (m - 1));
          endcase
          tick(1);
          foreach (sizes[s]) begin
            int ip_bytes = sizes[s] - 18 - 4 * tags;
            send_good_quiet(make_frame(tags, kinds[k], sizes[s], ip_bytes));
          end
        end
      end
    end
    finish_test();
  endtask

  // a field change must move the signature only when its mask is off
  task automatic pair(string what, bytes_t first, bytes_t second, logic [4:0] bits, bit same);
    int a;
    int b;
    mask <= bits;
    tick(1);
    send_good(first, a);
    send_good(second, b);
    settle();
    if (probe_sig.exists(a) && probe_sig.exists(b)) begin
      check((probe_sig[a] == probe_sig[b]) == same,
            $sformatf("%s with mask %b: signatures %h %h should %s", what, bits, probe_sig[a],
                      probe_sig[b], same ? "match" : "differ"));
    end else begin
      check(0, $sformatf("%s: no probes", what));
    end
  endtask

  task automatic test_mask_pairs();
    bytes_t base;
    bytes_t other;
    start_test("mask pairs");
    force_hit[0] = 0;
    for (int tags = 0; tags <= 2; tags++) begin
      int l3 = 14 + 4 * tags;

      base = make_frame(tags, 4, 200, 182 - 4 * tags);
      other = base;
      other[3] = other[3] ^ 8'h01;
      pair("mac address", base, other, 5'h01, 1);
      pair("mac address", base, other, 5'h00, 0);

      other = base;
      other[l3 + 1] = other[l3 + 1] ^ 8'hFC;
      pair("ipv4 dscp", base, other, 5'h08, 1);
      pair("ipv4 dscp", base, other, 5'h17, 0);

      other = base;
      other[l3 + 8] = other[l3 + 8] - 1;
      pair("ipv4 ttl", base, other, 5'h04, 1);
      pair("ipv4 ttl", base, other, 5'h1B, 0);

      other = base;
      other[l3 + 10] = other[l3 + 10] ^ 8'h5A;
      other[l3 + 11] = other[l3 + 11] ^ 8'hA5;
      pair("ipv4 checksum", base, other, 5'h10, 1);
      pair("ipv4 checksum", base, other, 5'h0F, 0);

      base = make_frame(tags, 6, 200, 182 - 4 * tags);
      other = base;
      other[l3] = other[l3] ^ 8'h0F;
      other[l3 + 1] = other[l3 + 1] ^ 8'hF0;
      pair("ipv6 traffic class", base, other, 5'h08, 1);
      pair("ipv6 traffic class", base, other, 5'h17, 0);

      other = base;
      other[l3 + 1] = other[l3 + 1] ^ 8'h01;
      pair("ipv6 flow label", base, other, 5'h1F, 0);

      other = base;
      other[l3 + 7] = other[l3 + 7] - 1;
      pair("ipv6 hop limit", base, other, 5'h04, 1);
      pair("ipv6 hop limit", base, other, 5'h1B, 0);

      if (tags != 0) begin
        other = base;
        other[14] = other[14] ^ 8'h0F;
        pair("vlan id", base, other, 5'h02, 1);
        pair("vlan id", base, other, 5'h1D, 0);

        // the same packet with and without its tags
        other = base;
        for (int t = 0; t < 4 * tags; t++) other.delete(12);
        pair("tags removed", base, other, 5'h02, 1);
        pair("tags removed", base, other, 5'h00, 0);
      end

      base = make_frame(tags, 0, 120, 0);
      other = base;
      other[l3 + 8] = other[l3 + 8] ^ 8'h11;
      pair("ttl offset in a non-ip frame", base, other, 5'h1F, 0);
    end
    check_events();
  endtask

  // minimum frames with ethernet padding
  task automatic test_padding();
    bytes_t base;
    bytes_t other;
    start_test("padding");
    for (int tags = 0; tags <= 2; tags++) begin
      int n = 60 + 4 * tags;
      int l3 = 14 + 4 * tags;
      for (int ip_bytes = 20; ip_bytes < n - l3; ip_bytes++) begin
        base = make_frame(tags, 4, n + 4, ip_bytes);
        other = base;
        for (int i = l3 + ip_bytes; i < n; i++) other[i] = ~other[i];
        pair($sformatf("ipv4 padding, %0d tags, ip length %0d", tags, ip_bytes), base, other, 5'h00,
             1);
      end
      for (int ip_bytes = 40; ip_bytes < n - l3; ip_bytes++) begin
        base = make_frame(tags, 6, n + 4, ip_bytes);
        other = base;
        for (int i = l3 + ip_bytes; i < n; i++) other[i] = ~other[i];
        pair($sformatf("ipv6 padding, %0d tags, ip length %0d", tags, ip_bytes), base, other, 5'h1F, 1);
      end

      // one byte over the minimum: padding is hashed
      base = make_frame(tags, 4, n + 5, 28);
      other = base;
      other[l3 + 30] = ~other[l3 + 30];
      pair($sformatf("padding of a longer frame, %0d tags", tags), base, other, 5'h1F, 0);
    end

    // tags cut from the hashed stream keep the padding rule
    base = make_frame(1, 4, 68, 30);
    other = base;
    for (int i = 0; i < 4; i++) other.delete(12);
    pair("padded frame with and without a tag", base, other, 5'h02, 1);
    check_events();
  endtask

  // The parser's frame state has no reset. Contents that match the ip_end
  // word at word 0, as they can at power-up, must leave the next padded
  // minimum frame's signature alone.
  task automatic test_word0();
    start_test("word 0");
    for (int tags = 0; tags <= 2; tags++) begin
      for (int low = 0; low < 4; low++) begin
        bytes_t frame = make_frame(tags, 4 + 2 * (low % 2), 64 + 4 * tags, 20 + 20 * (low % 2));
        settle();
        dut.parser.ip_valid   = 1'b1;
        dut.parser.ip_small   = 1'b1;
        dut.parser.ip_end_low = 7'(low);
        send_good_quiet(frame);
      end
    end
    finish_test();
  endtask

  // length fields that do not describe the frame
  task automatic test_malformed();
    bytes_t base;
    bytes_t other;
    start_test("malformed length");
    for (int tags = 0; tags <= 2; tags++) begin
      int l3 = 14 + 4 * tags;
      int totals[4] = '{20, 0, 19, 65535};
      foreach (totals[t]) begin
        base = make_frame(tags, 4, 500, totals[t]);
        base[l3 + 2] = 8'(totals[t] >> 8);
        base[l3 + 3] = 8'(totals[t]);
        other = base;
        other[400] = ~other[400];
        pair($sformatf("ipv4 total length %0d in 500 bytes, %0d tags", totals[t], tags), base, other,
             5'h1F, 0);
      end

      // header length below five words
      base = make_frame(tags, 4, 64 + 4 * tags, 28);
      base[l3] = 8'h44;
      other = base;
      other[l3 + 40] = ~other[l3 + 40];
      pair($sformatf("ipv4 header length 4, %0d tags", tags), base, other, 5'h1F, 0);

      // length longer than the frame
      base = make_frame(tags, 6, 64 + 4 * tags, 100);
      other = base;
      other[58 + 4 * tags] = ~other[58 + 4 * tags];
      pair($sformatf("ipv6 payload past the frame, %0d tags", tags), base, other, 5'h1F, 0);
    end
    check_events();
  endtask

  // fcs never reaches the signature
  task automatic test_fcs();
    bytes_t base;
    bytes_t other;
    start_test("fcs excluded");
    for (int size = 64; size <= 72; size++) begin
      base = make_frame($urandom_range(2), 4, size, 400);
      other = base;
      for (int i = 1; i <= 4; i++) other[size - i] = ~other[size - i];
      pair($sformatf("fcs of a %0d byte frame", size), base, other, 5'h1F, 1);
      other = base;
      other[size - 5] = ~other[size - 5];
      pair($sformatf("last data byte of a %0d byte frame", size), base, other, 5'h1F, 0);
    end
    check_events();
  endtask

  // frame boundaries and error words
  task automatic test_boundaries();
    bytes_t frame;
    start_test("boundaries");
    force_hit[0] = 0;

    // runts and the smallest good frame
    for (int size = 5; size <= 64; size++) begin
      frame = make_frame(0, 4, size, 46);
      if (size < 64) begin
        send_words(frame, frame.size());
        expect_event[CNT_RUNT]++;
      end else begin
        send_good_quiet(frame);
      end
    end
    send_error(ERR_SHORT);
    expect_event[CNT_RUNT]++;

    // each error cause, with and without an open frame
    for (int cause = 0; cause < 4; cause++) begin
      frame = make_frame(1, 6, 200, 150);
      send_words(frame, 20);
      send_error(3'(cause));
      send_error(3'(cause));
      case (cause)
        0: expect_event[CNT_FCS_ERROR] += 2;
        1: expect_event[CNT_RX_ERROR] += 2;
        2: expect_event[CNT_FIFO_OVERRUN] += 2;
        default: expect_event[CNT_RUNT] += 2;
      endcase
      send_good_quiet(make_frame(0, 4, 90, 60));
    end

    // start inside a frame, then the tail of the cut frame
    frame = make_frame(2, 4, 300, 200);
    send_words(frame, 30);
    expect_event[CNT_PARTIAL]++;
    send_good_quiet(make_frame(0, 6, 128, 100));
    for (int w = 30; w < 75; w++) drive(w == 74 ? WT_END4 : WT_MID, word_data(frame, w));

    // stray words with no open frame are skipped
    drive(WT_MID, 32'h1234_5678);
    drive(WT_END2, 32'h0000_ABCD);
    drive(WT_MARK, 32'h0);
    send_good_quiet(make_frame(0, 0, 70, 0));
    finish_test();
  endtask

  task automatic test_oversize();
    bytes_t frame;
    start_test("oversize");
    max_frame <= 11'd100;
    tick(4);
    for (int size = 96; size <= 108; size++) begin
      frame = make_frame(0, 4, size, 80);
      if (size <= 100) begin
        send_good_quiet(frame);
      end else begin
        send_words(frame, frame.size());
        expect_event[CNT_OVERSIZE]++;
      end
    end
    settle();

    max_frame <= 11'(MAX_FRAME_DEF);
    tick(4);
    send_good_quiet(make_frame(1, 4, 1522, 1500));
    frame = make_frame(1, 4, 1523, 1500);
    send_words(frame, frame.size());
    expect_event[CNT_OVERSIZE]++;
    frame = make_frame(0, 4, 9000, 1500);
    send_words(frame, frame.size());
    expect_event[CNT_OVERSIZE]++;
    for (int k = 0; k < 6; k++) send_good_quiet(make_frame(0, 4, 64 + 200 * k, 40 + 200 * k));

    max_frame <= 11'(MAX_FRAME_MAX);
    tick(4);
    send_good_quiet(make_frame(2, 6, 2000, 1900));
    frame = make_frame(2, 6, 2001, 1900);
    send_words(frame, frame.size());
    expect_event[CNT_OVERSIZE]++;
    send_good_quiet(make_frame(0, 4, 64, 46));
    finish_test();
  endtask

  // clock loss cuts the open frame, and its tail is skipped
  task automatic test_clock_loss();
    bytes_t frame;
    start_test("clock loss");
    force_hit[0] = 0;
    frame = make_frame(0, 4, 400, 300);
    send_words(frame, 40);
    clk_ok <= 1'b0;
    tick(3);
    for (int w = 40; w < 60; w++) drive(WT_MID, word_data(frame, w));
    drive(WT_END3, word_data(frame, 60));
    expect_event[CNT_CLOCK_LOSS]++;
    expect_event[CNT_PARTIAL]++;
    tick(40);
    clk_ok <= 1'b1;
    tick(10);
    send_good_quiet(make_frame(1, 4, 120, 100));

    // loss between frames counts no partial frame
    clk_ok <= 1'b0;
    tick(5);
    clk_ok <= 1'b1;
    expect_event[CNT_CLOCK_LOSS]++;
    tick(5);
    send_good_quiet(make_frame(0, 6, 150, 120));

    // loss in the same cycle as a start: the new frame is kept
    frame = make_frame(0, 4, 200, 150);
    send_words(frame, 10);
    clk_ok <= 1'b0;
    frame = make_frame(0, 4, 66, 48);
    send_good_quiet(frame);
    clk_ok <= 1'b1;
    expect_event[CNT_CLOCK_LOSS]++;
    expect_event[CNT_PARTIAL]++;
    finish_test();
  endtask

  // A clock loss counts the bursts whose first word was not yet in the fifo
  // at once, and skips those words when the clock returns. counted_now
  // checks the events while the clock is still stopped.
  task automatic counted_now(string what);
    tick(6);
    check(seen_event[CNT_PARTIAL] == expect_event[CNT_PARTIAL],
          $sformatf("%s: partial counted %0d while stopped, expected %0d", what,
                    seen_event[CNT_PARTIAL], expect_event[CNT_PARTIAL]));
  endtask

  task automatic lose_clock(logic [1:0] starts);
    unwritten_starts <= starts;
    clk_ok           <= 1'b0;
    tick(1);
    unwritten_starts <= 2'b00;
    expect_event[CNT_CLOCK_LOSS]++;
  endtask

  task automatic regain_clock();
    tick(5);
    clk_ok <= 1'b1;
    tick(5);
  endtask

  task automatic test_unwritten();
    bytes_t frame;
    start_test("unwritten");
    force_hit[0] = 0;

    // one burst, written on return as a mark, its start and ERR_CUT
    send_good_quiet(make_frame(0, 4, 100, 80));
    lose_clock(2'b01);
    expect_event[CNT_PARTIAL]++;
    counted_now("mark on return");
    frame = make_frame(0, 4, 300, 200);
    drive(WT_MARK, 32'd0);
    send_words(frame, 3);
    send_error(ERR_CUT);
    regain_clock();
    send_good_quiet(make_frame(1, 4, 120, 100));

    // the burst met the hold, so its only word is a held mark
    lose_clock(2'b01);
    expect_event[CNT_PARTIAL]++;
    counted_now("held mark on return");
    drive(WT_MARK, 32'(1) << MARK_HELD);
    regain_clock();
    send_good_quiet(make_frame(0, 6, 90, 70));

    // a burst of one byte, whose error word stands in for its mark
    lose_clock(2'b01);
    expect_event[CNT_PARTIAL]++;
    counted_now("one byte");
    send_error(ERR_SHORT);
    regain_clock();
    send_good_quiet(make_frame(0, 4, 64, 46));

    // an open frame and two bursts behind it: its end, a one-byte burst,
    // then a frame cut by the hold
    frame = make_frame(0, 4, 200, 150);
    drive(WT_MARK, 32'd0);
    send_words(frame, 49);
    lose_clock(2'b11);
    expect_event[CNT_PARTIAL] += 3;
    counted_now("open frame and two bursts");
    drive(WT_END4, word_data(frame, 49));
    send_error(ERR_RX);
    drive(WT_MARK, 32'd0);
    send_words(make_frame(0, 4, 500, 400), 4);
    send_error(ERR_CUT);
    regain_clock();
    send_good_quiet(make_frame(2, 4, 150, 120));

    // a mark in the cycle of the loss opens its frame, which ends good, and
    // the burst behind it is skipped
    frame = make_frame(0, 4, 80, 60);
    expect_event[CNT_PARTIAL]++;
    expect_event[CNT_CLOCK_LOSS]++;
    unwritten_starts <= 2'b01;
    clk_ok           <= 1'b0;
    drive(WT_MARK, 32'd0);
    unwritten_starts <= 2'b00;
    counted_now("mark in the loss cycle");
    send_good_quiet(frame);
    drive(WT_MARK, 32'd0);
    send_error(ERR_CUT);
    regain_clock();

    // the bit is read only as clk_ok falls
    unwritten_starts <= 2'b11;
    tick(10);
    unwritten_starts <= 2'b00;
    send_good_quiet(make_frame(0, 4, 70, 50));
    settle();

    // a loss during a lane soft reset, and the burst's mark reaching the
    // lane in reset
    soft_reset <= 1'b1;
    wait (in_reset);
    tick(2);
    lose_clock(2'b01);
    expect_event[CNT_PARTIAL]++;
    counted_now("lane in reset");
    drive(WT_MARK, 32'd0);
    send_error(ERR_CUT);
    drive(WT_MARK, 32'(1) << MARK_HELD);
    expect_event[CNT_HELD_DROP]++;
    soft_reset <= 1'b0;
    wait (!in_reset);
    regain_clock();
    send_good_quiet(make_frame(0, 4, 64, 46));
    finish_test();

    // a clock that never returns, then a core reset (the next test's), after
    // which a mark opens a frame again
    start_test("unwritten, stopped");
    lose_clock(2'b01);
    expect_event[CNT_PARTIAL]++;
    counted_now("clock stopped for good");
    finish_test();
    start_test("unwritten, core reset");
    drive(WT_MARK, 32'd0);
    send_good_quiet(make_frame(0, 4, 100, 80));
    finish_test();
  endtask

  // back to back words and frames, no gaps at all
  task automatic test_back_to_back();
    start_test("back to back");
    gap_min = 0;
    gap_max = 0;
    for (int k = 0; k < 40; k++) begin
      int kind = (k % 3 == 0) ? 0 : (k % 3 == 1) ? 4 : 6;
      int size = (k % 4 == 0) ? 64 + 4 * (k % 3) : 64 + $urandom_range(100);
      int tags = k % 3;
      mask <= 5'($urandom);
      send_good_quiet(make_frame(tags, kind, size + 4 * tags, size - 18 - (k % 5)));
    end
    finish_test();
  endtask

  // end word to probe, and result to first burst word on idle ports
  task automatic test_latency();
    bytes_t frame;
    int id;
    longint end_at;
    longint probe_at;
    start_test("latency");
    force_hit[0] = 0;
    for (int k = 0; k < 8; k++) begin
      frame = make_frame(k % 3, (k % 2 == 0) ? 4 : 6, 64 + 4 * (k % 3) + k, 30 + k);
      id = expect_frame(frame);
      send_words(frame, (frame.size() + 3) / 4 - 1);
      word_valid = 1'b1;
      word       = '{kind: word_type_t'(4 + (frame.size() - 4 * ((frame.size() + 3) / 4 - 1)) - 1),
                     data: word_data(frame, (frame.size() + 3) / 4 - 1)};
      tick(1);
      word_valid = 1'b0;
      end_at = cycle;
      while (!probe_valid) tick(1);
      probe_at = cycle;
      check(probe_at - end_at <= 5, $sformatf("probe %0d cycles after the end word", probe_at - end_at));
      settle();
      if (k == 0) begin
        $display("latency: end word to probe_valid %0d cycles, result to first burst word %0d cycles",
                 probe_at - end_at, port_first_word[0][k] - result_at[id]);
      end
      // the result passes two arrival registers in the lane, the grant one
      check(port_first_word[0][k] - result_at[id] <= 8 && port_first_word[1][k] == port_first_word[0][k],
            $sformatf("first burst word %0d cycles after the result", port_first_word[0][k] - result_at[id]));
    end
    check_events();
  endtask

  // at most 15 probes outstanding
  task automatic test_outstanding();
    start_test("outstanding probes");
    table_hold = 1;
    for (int k = 0; k < 20; k++) send_good_quiet(make_frame(0, 4, 80, 60));
    tick(200);
    check(accepted_probes == 15, $sformatf("%0d probes accepted with no result back", accepted_probes));
    table_hold = 0;
    finish_test();
    check(most_outstanding == 15, $sformatf("most outstanding %0d", most_outstanding));
  endtask

  // duplicates and results for other lanes
  task automatic test_duplicates();
    bytes_t frame;
    start_test("duplicates");
    foreign_percent = 30;
    ready_percent   = 60;
    for (int k = 0; k < 30; k++) begin
      frame = make_frame($urandom_range(2), 4, 64 + $urandom_range(200), 46);
      send_good_quiet(frame);
      if (k % 3 != 0) begin
        frame[5] = ~frame[5];
        frame[frame.size() - 1] = ~frame[frame.size() - 1];
        send_good_quiet(frame);
      end
    end
    finish_test();
  endtask

  // refusals, an empty map and bursts in lock step
  task automatic test_egress();
    int id;
    start_test("egress");
    registered_arbiter = 0;
    force_hit[0] = 0;

    for (int k = 0; k < 6; k++) begin
      send_good(make_frame(0, 4, 200, 150), id);
      settle();
      check(port_first_word[0].size() == k + 1 && port_first_word[1].size() == k + 1
            && port_first_word[0][k] == port_first_word[1][k],
            "mirrored frame on idle ports starts on both together");
    end

    port_refuse[0] = 2;
    for (int k = 0; k < 4; k++) send_good_quiet(make_frame(0, 6, 300, 200));
    settle();
    check(port_delivered[0].size() == 8 && port_delivered[1].size() == 10,
          $sformatf("refused frames dropped for port 0 alone (%0d %0d)", port_delivered[0].size(),
                    port_delivered[1].size()));

    egress_map <= 2'b00;
    tick(2);
    for (int k = 0; k < 3; k++) send_good_quiet(make_frame(1, 4, 90, 70));
    settle();
    egress_map <= 2'b10;
    tick(2);
    for (int k = 0; k < 3; k++) send_good_quiet(make_frame(0, 4, 90, 70));
    settle();
    egress_map <= 2'b01;
    tick(2);
    for (int k = 0; k < 3; k++) send_good_quiet(make_frame(0, 4, 90, 70));
    settle();
    check(port_delivered[0].size() == 11 && port_delivered[1].size() == 13,
          $sformatf("egress map honoured (%0d %0d)", port_delivered[0].size(), port_delivered[1].size()));

    // slow, random grants
    egress_map <= 2'b11;
    port_grant_percent[0] = 5;
    port_grant_percent[1] = 20;
    for (int k = 0; k < 30; k++) send_good_quiet(make_frame($urandom_range(2), 4, 64 + $urandom_range(400), 46));
    finish_test();
  endtask

  // a port held 3 us must not hold up the other
  task automatic test_port_independence();
    int ids[6];
    longint released;
    start_test("port independence");
    force_hit[0] = 0;
    port_hold_until[0] = 1 << 30;
    for (int k = 0; k < 6; k++) begin
      send_good(make_frame(0, 4, 64 + 100 * k, 46), ids[k]);
      tick(40);
    end
    for (int k = 0; k < 2000 && port_delivered[1].size() < 6; k++) tick(1);
    check(port_delivered[1].size() == 6, $sformatf("port 1 got %0d of 6 frames while port 0 waited",
                                                  port_delivered[1].size()));
    for (int k = 0; k < 6 && k < port_first_word[1].size(); k++) begin
      check(port_first_word[1][k] - result_at[ids[k]] < 40,
            $sformatf("frame %0d reached port 1 %0d cycles after its result", k,
                      port_first_word[1][k] - result_at[ids[k]]));
    end
    check(port_delivered[0].size() == 0, "port 0 held");
    port_hold_until[0] = 0;
    settle();
    check(port_delivered[0].size() == 6, "port 0 got every frame afterwards");
    for (int k = 0; k < port_delivered[0].size(); k++) check(port_delivered[0][k] == ids[k], "port 0 order");

    // port 0 grants 3 us after the result of a mirrored frame, port 1 at once
    gap_max = 0;
    port_hold_until[0] = 1 << 30;
    send_good(make_frame(0, 4, 300, 200), ids[0]);
    for (int k = 1; k < 5; k++) send_good(make_frame(1, 6, 68, 40), ids[k]);
    wait (result_at.exists(ids[0]));
    tick(1);
    released = result_at[ids[0]] + 282;
    port_hold_until[0] = released;
    finish_test();
    check(port_delivered[0].size() == 11 && port_delivered[1].size() == 11, "both ports caught up");
    check(port_grant_log[0].size() > 6 && port_grant_log[0][6] >= released - 1, "port 0 granted 3 us late");
    for (int k = 7; k < 11 && k < port_first_word[1].size(); k++) begin
      check(port_first_word[1][k] < port_grant_log[0][6],
            $sformatf("frame %0d left on port 1 before port 0 took the mirrored frame", k));
    end
  endtask

  // the buffer admits a frame only with room for max_frame bytes
  task automatic test_buffer_full();
    int used_lines = 0;
    int live = 0;
    int stored_count = 0;
    int unstored_misses = 0;
    bytes_t frame;
    start_test("buffer full");
    port_enable[0] = 0;
    port_enable[1] = 0;
    table_latency = 2;
    for (int k = 0; k < 90; k++) begin
      bit stored;
      int size = (k < 40) ? 300 : 64;
      int id;
      stored = used_lines + (MAX_FRAME_DEF + 7) / 8 <= 1024 && live < 127;
      frame = make_frame(0, 4, size, size - 18);
      if (k % 7 == 3) force_hit[next_id] = 1;
      else force_hit[next_id] = 0;
      id = next_id;
      send_good_quiet(frame, stored);
      if (stored) begin
        used_lines += (size + 7) / 8;
        live++;
        stored_count++;
      end else if (k % 7 != 3) begin
        unstored_misses++;
      end
      tick(20);
    end
    tick(100);
    check(unstored_misses > 0 && stored_count < 90, "buffer filled");
    check(seen_event[CNT_BUFFER_FULL] == unstored_misses,
          $sformatf("buffer full counted %0d, expected %0d", seen_event[CNT_BUFFER_FULL], unstored_misses));
    port_enable[0] = 1;
    port_enable[1] = 1;
    settle();

    // with the buffer drained, frames are stored again
    for (int k = 0; k < 5; k++) send_good_quiet(make_frame(0, 4, 400, 300));
    settle();

    // minimum frames fill the frame list before the buffer
    max_frame <= 11'd64;
    port_enable[0] = 0;
    port_enable[1] = 0;
    used_lines = 0;
    live = 0;
    unstored_misses = 0;
    tick(4);
    for (int k = 0; k < 140; k++) begin
      bit stored = used_lines + 8 <= 1024 && live < 127;
      force_hit[next_id] = 0;
      send_good_quiet(make_frame(k % 3, 6, 64 + 4 * (k % 3) - 4 * (k % 3), 46), stored);
      if (stored) begin
        used_lines += 8;
        live++;
      end else begin
        unstored_misses++;
      end
      tick(12);
    end
    tick(100);
    check(live == 127 && unstored_misses == 13, $sformatf("frame list held %0d frames", live));
    port_enable[0] = 1;
    port_enable[1] = 1;
    finish_test();
  endtask

  // lane reset in the middle of a burst
  task automatic test_lane_reset();
    int ids[8];
    int drops;
    bytes_t frame;
    start_test("lane reset");
    force_hit[0] = 0;
    egress_map <= 2'b01;
    port_enable[0] = 0;
    for (int k = 0; k < 3; k++) send_good(make_frame(0, 4, 1000, 900), ids[k]);
    tick(60);
    table_hold = 1;
    force_hit[next_id] = 1;
    send_good(make_frame(0, 4, 200, 150), ids[3]);
    tick(40);
    check(table_queue.size() == 1, "one probe left outstanding");

    port_enable[0] = 1;
    wait (port_busy[0] && port_word[0] == 100);
    tick(1);
    soft_reset <= 1'b1;
    tick(1);
    check(lane_hold == 1'b1, "lane hold rises at once");
    // frames 1 and 2 wait for port 0 and count there, frame 3 waits for its result
    drops = 1;
    port_drops[0] = 0;
    wait (in_reset);
    tick(1);
    for (int k = 0; k < 300; k++) begin
      if (req != '0 || probe_valid) begin
        check(0, "request or probe during reset");
        break;
      end
      tick(1);
    end
    check(port_delivered[0].size() == 1 && port_delivered[0][0] == ids[0], "burst in progress finished");
    port_expect[0].delete();
    expected_probes.delete();
    foreach (table_queue[i]) table_queue[i].stale = 1;
    expect_event[CNT_RESET_DROP] += drops;
    check(port_drops[0] == 2, $sformatf("%0d forwarded frames dropped for port 0, expected 2", port_drops[0]));

    // the stale result comes back after the reset, saying hit
    soft_reset <= 1'b0;
    wait (!in_reset);
    tick(1);
    check(lane_hold == 1'b0, "lane hold released");
    force_hit[next_id] = 0;
    force_hit[next_id + 1] = 0;
    send_good(make_frame(0, 4, 120, 100), ids[4]);
    send_good(make_frame(0, 6, 130, 100), ids[5]);
    tick(10);
    table_hold = 0;
    finish_test();
    check(port_delivered[0].size() == 3 && port_delivered[0][1] == ids[4] && port_delivered[0][2] == ids[5],
          "frames after the reset forwarded with their own results");

    // enable low acts as a reset too, with a frame cut open
    frame = make_frame(0, 4, 300, 200);
    send_words(frame, 20);
    enable <= 1'b0;
    tick(2);
    check(lane_hold == 1'b1, "lane hold with enable low");
    expect_event[CNT_RESET_DROP]++;
    wait (in_reset);
    tick(1);
    for (int w = 20; w < 75; w++) drive(w == 74 ? WT_END4 : WT_MID, word_data(frame, w));
    send_words(make_frame(0, 4, 100, 80), 25);
    tick(20);
    check(!probe_valid && req == '0, "nothing leaves while disabled");
    enable <= 1'b1;
    wait (!in_reset);
    tick(1);
    send_good_quiet(make_frame(0, 4, 100, 80));
    settle();

    // a grant that follows the request into the drain is still served
    port_enable[0] = 0;
    send_good(make_frame(0, 4, 400, 300), ids[6]);
    for (int k = 0; k < 400 && !req[0]; k++) tick(1);
    check(req[0] == 1'b1, "request up before the reset");
    port_enable[0] = 1;
    soft_reset <= 1'b1;
    drops = port_grant_log[0].size();
    tick(4);
    soft_reset <= 1'b0;
    check(port_grant_log[0].size() == drops + 1 && in_reset, "grant taken after the request fell");
    finish_test();
    check(port_delivered[0].size() == 5 && port_delivered[0][4] == ids[6], "late granted burst delivered");
  endtask

  // Counterexamples of the frame message model, each run as the checker's
  // trace orders its events.

  task automatic wait_cycle(longint at);
    while (cycle < at) tick(1);
  endtask

  // frames_no_stale_drop: a frame probes, the lane is reset, its buffer
  // cleared, and then the result comes back. The result returns after the
  // reset, in the hold, or in the drain; a hit, and once a miss in the drain.
  task automatic test_stale_result();
    string moments [4] = '{"after the reset", "in the hold", "in the drain", "in the drain, a miss"};
    start_test("stale result");
    egress_map <= 2'b11;
    for (int run = 0; run < 4; run++) begin
      int first;
      int second;
      int returned_in;
      int duplicates = seen_event[CNT_DUPLICATE];
      int forwarded = seen_event[CNT_FORWARDED];
      int drops = seen_event[CNT_RESET_DROP];
      force_hit[next_id] = run < 3;
      force_hit[next_id + 1] = 0;
      table_hold = 1;
      send_good(make_frame(0, 4, 200, 150), first);
      for (int k = 0; k < 200 && table_queue.size() == 0; k++) tick(1);
      check(table_queue.size() == 1, "probe accepted before the reset");
      tick(table_latency + 2);

      soft_reset <= 1'b1;
      tick(run == 1 ? 40 : 1);
      foreach (table_queue[i]) table_queue[i].stale = 1;
      expect_event[CNT_RESET_DROP]++;
      if (run >= 2) begin
        wait (dut.control == 2'd1);
        table_hold = 0;
        @(posedge result_valid);
        returned_in = int'(dut.control);
        check(returned_in == 1, $sformatf("result of run %0d returned in control state %0d, not in the drain",
                                          run, returned_in));
      end else if (run == 1) begin
        wait (dut.control == 2'd3);
        table_hold = 0;
        @(posedge result_valid);
        check(dut.control == 2'd3, "result returned in the hold");
      end
      soft_reset <= 1'b0;
      wait (!in_reset);
      tick(2);
      table_hold = 0;

      send_good(make_frame(0, 4, 120, 100), second);
      settle();
      check(seen_event[CNT_DUPLICATE] == duplicates && seen_event[CNT_RESET_DROP] == drops + 1
            && seen_event[CNT_FORWARDED] == forwarded + 1,
            $sformatf("stale result %s: duplicate %0d, reset drop %0d, forwarded %0d, expected 0, 1 and 1 (the next frame)",
                      moments[run], seen_event[CNT_DUPLICATE] - duplicates, seen_event[CNT_RESET_DROP] - drops,
                      seen_event[CNT_FORWARDED] - forwarded));
      check(port_delivered[0].size() == run + 1 && port_delivered[0][run] == second
            && port_delivered[1].size() == run + 1 && port_delivered[1][run] == second,
            $sformatf("frame after a stale result %s forwarded on both ports", moments[run]));
    end
    finish_test();
  endtask

  // frames_reset_cuts_burst and frames_reset_before_unseen: a lane with a
  // frame for port 0 has its request seen by the arbiter, and lane_hold rises
  // from one cycle after the grant to two cycles before it, when the copy
  // drops the request first. Each run once accepted, once refused as in the
  // second trace.
  task automatic test_grant_in_reset();
    longint grant_at;
    longint hold_at;
    longint clear_at;
    int     grants;
    int     id;
    int     owed_drops = 0;
    start_test("grant during lane reset");
    port_drops[0] = 0;
    egress_map <= 2'b01;
    arbiter_delay = 2;
    for (int run = 0; run < 2 * (arbiter_delay + 2); run++) begin
      int  offset = 1 - run / 2;
      bit  refuse = run % 2;
      bit  granted = offset > -arbiter_delay;
      port_hold_until[0] = 1 << 30;
      force_hit[next_id] = 0;
      send_good(make_frame(0, 4, 400, 300), id);
      for (int k = 0; k < 400 && !req[0]; k++) tick(1);
      check(req[0] == 1'b1, "request up before the reset");
      tick(arbiter_delay + 2);

      grants = port_grant_log[0].size();
      grant_at = cycle + 4;
      port_hold_until[0] = grant_at;
      if (refuse) port_refuse[0] = 1;
      hold_at = grant_at + offset;
      wait_cycle(hold_at - 1);
      soft_reset <= 1'b1;
      tick(1);
      check(lane_hold == 1'b1 && cycle == hold_at, $sformatf("lane_hold rose in cycle %0d, wanted %0d", cycle, hold_at));
      clear_at = 0;
      for (int k = 0; k < 600 && clear_at == 0; k++) begin
        if (dut.control == 2'd2) clear_at = cycle;
        tick(1);
      end
      tick(10);
      port_hold_until[0] = 0;
      soft_reset <= 1'b0;
      wait (!in_reset);
      tick(2);

      if (granted) begin
        check(port_grant_log[0].size() == grants + 1 && port_grant_log[0][grants] == grant_at,
              $sformatf("run %0d: grant in cycle %0d, wanted %0d", run,
                        port_grant_log[0].size() > grants ? port_grant_log[0][grants] : -1, grant_at));
        if (!refuse) begin
          check(port_delivered[0].size() != 0 && port_delivered[0][$] == id,
                $sformatf("run %0d: frame granted with lane_hold at %0d cycles from the grant delivered", run,
                          hold_at - grant_at));
          check(clear_at > port_last_word[0], $sformatf("run %0d: buffer cleared before the END word", run));
        end
      end else begin
        check(port_grant_log[0].size() == grants, $sformatf("run %0d: no grant after the copy fell", run));
        if (refuse) port_refuse[0] = 0;
        // forwarded and still owed to port 0, so a port drop
        void'(port_expect[0].pop_back());
        owed_drops++;
      end
      check(clear_at > copy_high_last[0], $sformatf("run %0d: buffer cleared while the arbiter's copy showed the request", run));
      check(!port_busy[0], $sformatf("run %0d: port 0 free after the reset", run));
    end

    check(port_drops[0] == owed_drops, $sformatf("%0d frames dropped for port 0, expected %0d", port_drops[0],
                                                 owed_drops));

    // the port still serves the lane
    send_good(make_frame(0, 6, 300, 200), id);
    finish_test();
    check(port_delivered[0].size() != 0 && port_delivered[0][$] == id, "frame after the resets delivered");
  endtask

  // frames_shared_order: a frame for port 1 alone, then a mirrored frame,
  // while port 1 is held by another lane's burst. The mirrored frame must
  // leave on port 0 without waiting for port 1.
  task automatic test_shared_order();
    int first;
    int second;
    start_test("shared order");
    port_hold_until[1] = 1 << 30;
    force_hit[next_id] = 0;
    force_hit[next_id + 1] = 0;
    egress_map <= 2'b10;
    send_good(make_frame(0, 4, 300, 200), first);
    wait (result_at.exists(first));
    // the lane latches the map two arrival registers after the result
    tick(5);
    egress_map <= 2'b11;
    send_good(make_frame(0, 6, 200, 150), second);
    wait (result_at.exists(second));
    for (int k = 0; k < 400 && port_delivered[0].size() == 0; k++) tick(1);
    check(port_delivered[0].size() == 1 && port_delivered[0][0] == second && port_grant_log[1].size() == 0,
          "mirrored frame left on port 0 while port 1 was held");
    if (port_first_word[0].size() != 0)
      check(port_first_word[0][0] - result_at[second] < 40,
            $sformatf("mirrored frame reached port 0 %0d cycles after its result",
                      port_first_word[0][0] - result_at[second]));
    port_hold_until[1] = 0;
    finish_test();
    check(port_delivered[1].size() == 2 && port_delivered[1][0] == first && port_delivered[1][1] == second,
          "port 1 took both frames in arrival order");
  endtask

  // mixed traffic against every model
  task automatic test_random();
    start_test("random");
    foreign_percent       = 10;
    ready_percent         = 70;
    port_grant_percent[0] = 30;
    port_grant_percent[1] = 60;
    gap_min               = 0;
    gap_max               = 3;
    for (int k = 0; k < 400; k++) begin
      int choice = $urandom_range(99);
      int tags = $urandom_range(2);
      int kind = (choice % 3 == 0) ? 0 : (choice % 3 == 1) ? 4 : 6;
      int size = ($urandom_range(3) == 0) ? 64 + 4 * tags : 64 + $urandom_range(300);
      bytes_t frame = make_frame(tags, kind, size, size - 18 - 4 * tags - $urandom_range(20));
      if (k % 50 == 0) begin
        settle();
        mask <= 5'($urandom);
        egress_map <= 2'($urandom);
        tick(2);
      end
      if (choice < 5) begin
        int cause = $urandom_range(3);
        send_words(frame, 3 + $urandom_range(10));
        send_error(3'(cause));
        case (cause)
          0: expect_event[CNT_FCS_ERROR]++;
          1: expect_event[CNT_RX_ERROR]++;
          2: expect_event[CNT_FIFO_OVERRUN]++;
          default: expect_event[CNT_RUNT]++;
        endcase
      end else if (choice < 8) begin
        send_words(frame, 3 + $urandom_range(10));
        expect_event[CNT_PARTIAL]++;
        send_good_quiet(make_frame(0, 4, 64, 46));
      end else begin
        send_good_quiet(frame);
        if (choice > 80) send_good_quiet(frame);
      end
    end
    finish_test();
  endtask

  // byte-range blanks

  task automatic set_blanks(blank_t first, blank_t second);
    blank <= {second, first};
    tick(4);
  endtask

  function automatic blank_t blank_off();
    return make_blank(1'($urandom), $urandom_range(2047), 0);
  endfunction

  function automatic blank_t random_blank();
    bit anchor = 1'($urandom);
    case ($urandom_range(9))
      0: return blank_off();
      1, 2, 3, 4: return make_blank(anchor, $urandom_range(40), $urandom_range(12, 1));
      5, 6: return make_blank(anchor, $urandom_range(300), $urandom_range(300, 1));
      7: return make_blank(anchor, $urandom_range(2047), $urandom_range(2047));
      8: return make_blank(anchor, $urandom_range(2047, 1900), $urandom_range(2047, 1));
      default: return make_blank(anchor, $urandom_range(7), $urandom_range(8, 1));
    endcase
  endfunction

  function automatic int random_kind();
    int kinds[3] = '{0, 4, 6};
    return kinds[$urandom_range(2)];
  endfunction

  // the ip length covers the frame, so no byte is padding
  function automatic bytes_t full_frame(int tags, int size);
    return make_frame(tags, random_kind(), size, size - 18 - 4 * tags);
  endfunction

  task automatic send_changing(bytes_t frame, int at, blank_t [NUM_BLANKS-1:0] ranges);
    automatic int words = (frame.size() + 3) / 4;
    for (int w = 0; w < words; w++) begin
      word_type_t kind;
      if (w == 0) kind = WT_START;
      else if (w == words - 1) kind = word_type_t'(4 + (frame.size() - 4 * w) - 1);
      else kind = WT_MID;
      if (w == at) blank <= ranges;
      drive(kind, word_data(frame, w));
    end
  endtask

  // two frames under two settings, whose signatures must match or differ
  task automatic blank_pair(string what, bytes_t first, logic [4:0] first_bits,
                            blank_t [NUM_BLANKS-1:0] first_ranges, bytes_t second,
                            logic [4:0] second_bits, blank_t [NUM_BLANKS-1:0] second_ranges, bit same);
    int a;
    int b;
    mask  <= first_bits;
    blank <= first_ranges;
    tick(4);
    send_good(first, a);
    mask  <= second_bits;
    blank <= second_ranges;
    tick(4);
    send_good(second, b);
    settle();
    if (probe_sig.exists(a) && probe_sig.exists(b)) begin
      string outcome = same ? "match" : "differ";
      check((probe_sig[a] == probe_sig[b]) == same,
            $sformatf("%s: signatures %h %h should %s", what, probe_sig[a], probe_sig[b], outcome));
    end else begin
      check(0, $sformatf("%s: no probes", what));
    end
  endtask

  // the signatures printed in the specification's worked examples
  function automatic bytes_t example_frame(int tags);
    bytes_t frame;
    byte unsigned a [42] = '{
      8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01,
      8'h08, 8'h00, 8'h45, 8'h00, 8'h00, 8'h1C, 8'h12, 8'h34, 8'h00, 8'h00, 8'h40, 8'h11,
      8'h54, 8'h9B, 8'h0A, 8'h00, 8'h00, 8'h01, 8'h0A, 8'h00, 8'h00, 8'h02, 8'h04, 8'hD2,
      8'h16, 8'h2E, 8'h00, 8'h08, 8'h00, 8'h00};
    int l3 = 14 + 4 * tags;

    for (int i = 0; i < 12; i++) frame.push_back(a[i]);
    if (tags == 1) frame = {frame, 8'h81, 8'h00, 8'h00, 8'h64};
    if (tags == 2) frame = {frame, 8'h88, 8'hA8, 8'h00, 8'hC8, 8'h81, 8'h00, 8'h00, 8'h64};
    for (int i = 12; i < 42; i++) frame.push_back(a[i]);
    while (frame.size() < 60 + 4 * tags) frame.push_back(8'h00);

    // b: new addresses, ttl 63; c: tos 0x04, ttl 62
    if (tags == 1) begin
      frame[5]       = 8'h12;
      frame[11]      = 8'h11;
      frame[l3 + 8]  = 8'd63;
      frame[l3 + 10] = 8'h55;
      frame[l3 + 11] = 8'h9B;
    end
    if (tags == 2) begin
      frame[l3 + 1]  = 8'h04;
      frame[l3 + 8]  = 8'd62;
      frame[l3 + 10] = 8'h56;
      frame[l3 + 11] = 8'h97;
    end

    // any fcs, the lane does not check it
    return {frame, 8'h00, 8'h00, 8'h00, 8'h00};
  endfunction

  typedef struct {
    int          tags;
    logic [31:0] blank_a;
    logic [4:0]  bits;
    logic [63:0] signature;
  } example_t;

  task automatic test_blank_examples();
    example_t rows [13] = '{
      '{0, 32'h0, 5'h1F, 64'hC8B0DC4B5AF2330A}, '{0, 32'h0, 5'h00, 64'h431DD7D334F78CED},
      '{1, 32'h0, 5'h1F, 64'hC8B0DC4B5AF2330A}, '{1, 32'h0, 5'h00, 64'hFE22E54E6F013E83},
      '{2, 32'h0, 5'h1F, 64'hC8B0DC4B5AF2330A}, '{2, 32'h0, 5'h00, 64'hF4D674CE76F6321C},
      '{0, 32'h80080014, 5'h1F, 64'h0EAD6160AA83DAFF},
      '{1, 32'h80080014, 5'h1F, 64'h0EAD6160AA83DAFF},
      '{2, 32'h80080014, 5'h1F, 64'h0EAD6160AA83DAFF},
      '{0, 32'h0004000E, 5'h1F, 64'h83C7B39DBDD01677},
      '{1, 32'h0004000E, 5'h1F, 64'h5A85CBDA596BEF7B},
      '{2, 32'h0004000E, 5'h1F, 64'hC8B0DC4B5AF2330A},
      '{2, 32'h0004000E, 5'h1D, 64'hF46A1371423734DE}};
    int ids [13];
    string names = "ABC";
    start_test("blank worked examples");
    foreach (rows[r]) begin
      blank_t range = make_blank(rows[r].blank_a[31], int'(rows[r].blank_a[10:0]), int'(rows[r].blank_a[26:16]));
      force_hit[r] = 0;
      mask  <= rows[r].bits;
      gap_max = r % 2;
      set_blanks(range, make_blank(0, 0, 0));
      send_good(example_frame(rows[r].tags), ids[r]);
    end
    settle();
    foreach (rows[r]) begin
      check(probe_sig.exists(ids[r]) && probe_sig[ids[r]] == rows[r].signature,
            $sformatf("frame %s, BLANK_A %h, mask %h: signature %h, printed %h", names.substr(rows[r].tags, rows[r].tags),
                      rows[r].blank_a, rows[r].bits, probe_sig.exists(ids[r]) ? probe_sig[ids[r]] : 64'd0,
                      rows[r].signature));
    end
    check_events();
  endtask

  // a range over a masked field hashes exactly as the mask does
  task automatic test_blank_equivalence();
    start_test("blank equivalence");
    force_hit[0] = 0;
    for (int tags = 0; tags <= 2; tags++) begin
      bytes_t frame = make_frame(tags, 4, 120 + $urandom_range(3), 98 - 4 * tags);
      bytes_t frame6 = make_frame(tags, 6, 120 + $urandom_range(3), 98 - 4 * tags);
      string label = $sformatf(", %0d tags", tags);

      blank_pair({"mac addresses as range A", label}, frame, 5'h01, '0, frame, 5'h00,
                 {blank_off(), make_blank(0, 0, 12)}, 1);
      blank_pair({"mac addresses as range B", label}, frame, 5'h01, '0, frame, 5'h00,
                 {make_blank(0, 0, 12), blank_off()}, 1);
      blank_pair({"ipv4 ttl", label}, frame, 5'h04, '0, frame, 5'h00,
                 {blank_off(), make_blank(1, 8, 1)}, 1);
      blank_pair({"ipv4 tos", label}, frame, 5'h08, '0, frame, 5'h00,
                 {make_blank(1, 1, 1), blank_off()}, 1);
      blank_pair({"ipv4 checksum", label}, frame, 5'h10, '0, frame, 5'h00,
                 {blank_off(), make_blank(1, 10, 2)}, 1);
      blank_pair({"ipv6 hop limit", label}, frame6, 5'h04, '0, frame6, 5'h00,
                 {make_blank(1, 7, 1), make_blank(1, 7, 1)}, 1);
      blank_pair({"mac and ttl under tag removal", label}, frame, 5'h07, '0, frame, 5'h02,
                 {make_blank(1, 8, 1), make_blank(0, 0, 12)}, 1);
      blank_pair({"ipv4 checksum one byte short", label}, frame, 5'h10, '0, frame, 5'h00,
                 {blank_off(), make_blank(1, 10, 1)}, 0);
      blank_pair({"ttl range on the frame anchor", label}, frame, 5'h04, '0, frame, 5'h00,
                 {blank_off(), make_blank(0, 22, 1)}, tags == 0);
    end
    check_events();
  endtask

  // every start alignment with lengths 1 to 8 and a long one, both anchors
  task automatic test_blank_alignment();
    start_test("blank alignment");
    for (int tags = 0; tags <= 2; tags++) begin
      int l3 = 14 + 4 * tags;
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int anchor = 0; anchor < 2; anchor++) begin
          for (int align = 0; align < 4; align++) begin
            gap_min = 0;
            gap_max = (align + vlan) % 2 == 0 ? 0 : 3;
            for (int k = 0; k < 9; k++) begin
              int length = k < 8 ? k + 1 : $urandom_range(430, 30);
              int start;
              int offset;
              blank_t range;
              if (anchor == 0) start = align + (k % 3 == 0 ? 0 : 4 * $urandom_range(20, 1));
              else start = l3 + ((align - l3) % 4 + 4) % 4 + 4 * $urandom_range(16);
              offset = anchor != 0 ? start - l3 : start;
              range = make_blank(1'(anchor), offset, length);
              mask <= (5'($urandom) & 5'h1D) | 5'(vlan << MASK_VLAN);
              if (k % 2 == 0) set_blanks(range, blank_off());
              else set_blanks(blank_off(), range);
              send_good_quiet(full_frame(tags, 64 + 4 * tags + $urandom_range(150)));
            end
          end
        end
      end
    end
    finish_test();
  endtask

  // bytes inside a range do not count, the bytes beside it do
  task automatic test_blank_pairs();
    bytes_t base;
    bytes_t other;
    blank_t [NUM_BLANKS-1:0] ranges;
    start_test("blank pairs");
    force_hit[0] = 0;
    for (int tags = 0; tags <= 2; tags++) begin
      int l3 = 14 + 4 * tags;
      for (int k = 0; k < 6; k++) begin
        bit anchor = k % 2 == 1;
        int start = $urandom_range(80, anchor ? l3 : 20);
        int length = k < 4 ? $urandom_range(8, 1) : $urandom_range(120, 20);
        string what = $sformatf("%0d tags, bytes %0d to %0d%s", tags, start, start + length - 1,
                                anchor ? " from layer 3" : "");
        base = full_frame(tags, 240);
        if (k < 3) ranges = {blank_off(), make_blank(anchor, anchor ? start - l3 : start, length)};
        else ranges = {make_blank(anchor, anchor ? start - l3 : start, length), blank_off()};

        other = base;
        other[start] = ~other[start];
        blank_pair({"first byte in, ", what}, base, 5'h00, ranges, other, 5'h00, ranges, 1);
        other = base;
        other[start + length - 1] = ~other[start + length - 1];
        blank_pair({"last byte in, ", what}, base, 5'h00, ranges, other, 5'h00, ranges, 1);
        other = base;
        for (int i = start; i < start + length; i++) other[i] = random_byte();
        blank_pair({"whole range, ", what}, base, 5'h00, ranges, other, 5'h00, ranges, 1);
        other = base;
        other[start - 1] = ~other[start - 1];
        blank_pair({"byte before, ", what}, base, 5'h00, ranges, other, 5'h00, ranges, 0);
        other = base;
        other[start + length] = ~other[start + length];
        blank_pair({"byte after, ", what}, base, 5'h00, ranges, other, 5'h00, ranges, 0);
      end

      // tag bytes blanked while the tags are kept
      if (tags != 0) begin
        base = full_frame(tags, 100);
        other = base;
        other[14] = ~other[14];
        other[15] = ~other[15];
        blank_pair($sformatf("tag control bytes blanked, %0d tags", tags), base, 5'h00,
                   {blank_off(), make_blank(0, 14, 2)}, other, 5'h00, {blank_off(), make_blank(0, 14, 2)}, 1);
        blank_pair($sformatf("tag control byte 15 outside the range, %0d tags", tags), base, 5'h00,
                   {make_blank(0, 14, 1), blank_off()}, other, 5'h00, {make_blank(0, 14, 1), blank_off()}, 0);
      end
    end

    // the layer-3 anchor follows the tags, the frame anchor does not
    base = make_frame(2, 4, 200, 174);
    for (int drop = 1; drop <= 2; drop++) begin
      other = base;
      for (int i = 0; i < 4 * drop; i++) other.delete(12);
      other[22 - 4 * drop + 8] = ~other[22 - 4 * drop + 8];
      other[22 - 4 * drop + 19] = ~other[22 - 4 * drop + 19];
      blank_pair($sformatf("%0d of 2 tags removed on the way, layer-3 range", drop), base, 5'h02,
                 {blank_off(), make_blank(1, 0, 20)}, other, 5'h02, {blank_off(), make_blank(1, 0, 20)}, 1);
      blank_pair($sformatf("%0d of 2 tags removed on the way, frame range", drop), base, 5'h02,
                 {make_blank(0, 22, 20), blank_off()}, other, 5'h02, {make_blank(0, 22, 20), blank_off()}, 0);
    end
    check_events();
  endtask

  // the two ranges overlap, nest, touch or repeat
  task automatic test_blank_overlap();
    start_test("blank overlap");
    for (int k = 0; k < 90; k++) begin
      int tags = k % 3;
      int l3 = 14 + 4 * tags;
      int start = $urandom_range(40);
      int length = $urandom_range(30, 1);
      blank_t first = make_blank(0, start, length);
      blank_t second;
      case ((k / 3) % 6)
        0: second = first;
        1: second = make_blank(0, start + $urandom_range(length - 1), $urandom_range(30, 1));
        2: second = make_blank(0, start + $urandom_range(length - 1), 1);
        3: second = make_blank(0, start + length, $urandom_range(8, 1));
        4: begin
          first  = make_blank(0, l3 + $urandom_range(10), $urandom_range(12, 1));
          second = make_blank(1, $urandom_range(10), $urandom_range(12, 1));
        end
        default: second = make_blank(0, start > 0 ? start - 1 : 0, length + 2);
      endcase
      mask <= 5'($urandom);
      gap_max = k % 2 == 0 ? 0 : 3;
      if (k % 2 == 0) set_blanks(first, second);
      else set_blanks(second, first);
      send_good_quiet(full_frame(tags, 64 + 4 * tags + $urandom_range(100)));
    end
    finish_test();
  endtask

  // ranges at and past hashed_end, in the padding, over the length fields and past the frame
  task automatic test_blank_hashed_end();
    bytes_t frame;
    bytes_t other;
    start_test("blank hashed end");
    force_hit[0] = 0;
    for (int tags = 0; tags <= 2; tags++) begin
      int n = 60 + 4 * tags;
      int l3 = 14 + 4 * tags;
      for (int kind = 4; kind <= 6; kind += 2) begin
        for (int ip_bytes = kind == 4 ? 20 : 40; ip_bytes < n - l3; ip_bytes++) begin
          int hashed_end = l3 + ip_bytes;
          blank_t choices [7];
          choices[0] = make_blank(0, hashed_end - 2, 5);
          choices[1] = make_blank(0, hashed_end, $urandom_range(12, 1));
          choices[2] = make_blank(1, ip_bytes + 1, 2);
          choices[3] = make_blank(0, n + $urandom_range(4), $urandom_range(8, 1));
          choices[4] = make_blank(1, kind == 4 ? 2 : 4, 2);
          choices[5] = make_blank(0, 12, 2 + 4 * tags);
          choices[6] = make_blank(1, 0, 2047);
          frame = make_frame(tags, kind, n + 4, ip_bytes);
          for (int c = 0; c < 7; c++) begin
            mask <= c % 2 == 0 ? 5'h02 : 5'($urandom);
            gap_max = c % 3 == 0 ? 0 : 2;
            if (c % 3 == 0) set_blanks(choices[c], blank_off());
            else set_blanks(choices[(c + 3) % 7], choices[c]);
            send_good_quiet(frame);
          end
        end

        // the length field blanked still sets hashed_end, so the padding stays out
        frame = make_frame(tags, kind, n + 4, kind == 4 ? 28 : 40);
        other = frame;
        for (int i = l3 + (kind == 4 ? 28 : 40); i < n; i++) other[i] = ~other[i];
        blank_pair($sformatf("ipv%0d padding with its length field blanked, %0d tags", kind, tags),
                   frame, 5'h00, {make_blank(1, kind == 4 ? 2 : 4, 2), make_blank(0, 12, 2)}, other,
                   5'h00, {make_blank(1, kind == 4 ? 2 : 4, 2), make_blank(0, 12, 2)}, 1);
      end
    end

    // ranges over the last word and past the frame end
    for (int size = 64; size <= 71; size++) begin
      for (int shift = -3; shift <= 5; shift++) begin
        int tags = $urandom_range(2);
        int n = size + 4 * tags - 4;
        mask <= 5'($urandom);
        gap_max = shift % 2 == 0 ? 0 : 2;
        set_blanks(make_blank(0, n + shift, $urandom_range(6, 1)),
                   make_blank(1, n + shift - 14 - 4 * tags + 1, $urandom_range(6, 1)));
        send_good_quiet(full_frame(tags, size + 4 * tags));
      end
    end
    finish_test();
  endtask

  // largest offsets and lengths on 2,000-byte frames
  task automatic test_blank_limits();
    blank_t cases [11];
    start_test("blank limits");
    max_frame <= 11'(MAX_FRAME_MAX);
    cases[0]  = make_blank(0, 0, 2047);
    cases[1]  = make_blank(1, 0, 2047);
    cases[2]  = make_blank(0, 1, 2047);
    cases[3]  = make_blank(1, 2047, 2047);
    cases[4]  = make_blank(0, 2047, 2047);
    cases[5]  = make_blank(1, 1970, 2047);
    cases[6]  = make_blank(0, 1990, 2047);
    cases[7]  = make_blank(1, 2040, 100);
    cases[8]  = make_blank(0, 1995, 1);
    cases[9]  = make_blank(1, 2030, 2047);
    cases[10] = make_blank(0, 2047, 1);
    for (int tags = 0; tags <= 2; tags++) begin
      for (int c = 0; c < 11; c++) begin
        mask <= c % 2 == 0 ? 5'h02 : 5'h00;
        gap_max = c % 2;
        set_blanks(cases[c], blank_off());
        send_good_quiet(full_frame(tags, 2000));
        set_blanks(blank_off(), cases[c]);
        send_good_quiet(full_frame(tags, 2000));
        set_blanks(cases[c], cases[(c + 5) % 11]);
        send_good_quiet(full_frame(tags, 2000));
      end
    end
    finish_test();
  endtask

  // with both lengths at 0 every frame hashes as in the release
  task automatic test_blank_off();
    start_test("blank off");
    for (int k = 0; k < 90; k++) begin
      int tags = $urandom_range(2);
      int size = k % 3 == 0 ? 64 + 4 * tags : 64 + $urandom_range(300);
      bytes_t frame = make_frame(tags, random_kind(), size, size - 18 - 4 * tags - $urandom_range(20));
      logic [63:0] release_sig;
      mask <= 5'($urandom);
      gap_max = k % 2 == 0 ? 0 : 3;
      set_blanks(blank_off(), blank_off());
      release_sig = reference_signature(frame, mask);
      model_load(frame);
      check(model_release_signature(int'(mask)) == release_sig, "model's release form against the reference");
      check(expected_signature(frame, mask, blank) == release_sig,
            $sformatf("ranges of length 0 (%s) hash as the release", blank_text(blank)));
      send_good_quiet(frame);
    end
    finish_test();
  endtask

  // untagged with a tpid in word 4, or two tags and a third tpid as ethertype
  function automatic bytes_t tag_lookalike(bit third, int size);
    bytes_t frame = make_frame(third ? 2 : 0, 0, size, 0);
    int at = third ? 20 : 16;
    int tpids[3] = '{'h8100, 'h88A8, 'h9100};
    int value = tpids[$urandom_range(2)];
    frame[at]     = 8'(value >> 8);
    frame[at + 1] = 8'(value);
    return frame;
  endfunction

  // a layer-3 range over untagged, one-tag and two-tag frames in every order
  task automatic test_blank_sequences();
    // every order of three tag counts once, so every ordered pair too
    int order[29] = '{0, 0, 0, 1, 0, 0, 2, 0, 1, 1, 0, 1, 2, 0, 2, 1, 0, 2, 2, 1, 1, 1, 2, 1, 2, 2, 2, 0, 0};
    bit seen[27];
    start_test("blank tag sequences");
    for (int i = 0; i + 2 < 29; i++) seen[9 * order[i] + 3 * order[i + 1] + order[i + 2]] = 1;
    check(seen.sum() with (int'(item)) == 27, "tag order holds all 27 sequences of three");

    for (int offset = 0; offset < 8; offset++) begin
      for (int vlan = 0; vlan < 2; vlan++) begin
        for (int spacing = 0; spacing < 2; spacing++) begin
          gap_min = 0;
          gap_max = 3 * spacing;
          mask <= (5'($urandom) & 5'h1D) | 5'(vlan << MASK_VLAN);
          if (offset % 2 == 0) set_blanks(make_blank(1, offset, 8), blank_off());
          else set_blanks(blank_off(), make_blank(1, offset, 8));
          foreach (order[i]) send_good_quiet(full_frame(order[i], 64 + 4 * order[i] + $urandom_range(24)));

          // a tpid outside the tag rule is no tag
          for (int tags = 0; tags <= 2; tags++) begin
            send_good_quiet(full_frame(tags, 64 + 4 * tags + $urandom_range(24)));
            send_good_quiet(tag_lookalike(tags == 2, 64 + $urandom_range(24)));
          end
        end
      end
    end

    // longer random orders, padded short frames among them
    for (int run = 0; run < 24; run++) begin
      gap_min = 0;
      gap_max = run % 3 == 0 ? 0 : 4;
      mask <= 5'($urandom);
      set_blanks(make_blank(1, run % 8, $urandom_range(8, 1)),
                 run % 2 == 1 ? make_blank(1, $urandom_range(7), $urandom_range(8, 1)) : blank_off());
      for (int k = 0; k < 30; k++) begin
        int tags = $urandom_range(2);
        int size = $urandom_range(3) == 0 ? 64 + 4 * tags : 64 + 4 * tags + $urandom_range(40);
        send_good_quiet(make_frame(tags, random_kind(), size, size - 18 - 4 * tags - $urandom_range(6)));
      end
    end
    finish_test();
  endtask

  // a frame cut by clock loss, lane reset or a new start leaves no range behind
  task automatic test_blank_cut();
    int cut_words[7] = '{1, 2, 3, 4, 5, 6, 9};
    start_test("blank cut frames");
    for (int method = 0; method < 3; method++) begin
      for (int cut_tags = 0; cut_tags <= 2; cut_tags++) begin
        foreach (cut_words[c]) begin
          for (int next_tags = 1; next_tags <= 2; next_tags++) begin
            bytes_t cut = full_frame(cut_tags, 120);
            settle();
            mask <= 5'($urandom);
            gap_max = c % 2 == 0 ? 0 : 2;
            set_blanks(make_blank(1, $urandom_range(7), 8),
                       make_blank(1, $urandom_range(7), $urandom_range(8, 1)));
            send_words(cut, cut_words[c]);
            case (method)
              0: begin
                clk_ok <= 1'b0;
                expect_event[CNT_CLOCK_LOSS]++;
                expect_event[CNT_PARTIAL]++;
                tick(3);
                // half the time the tail arrives and is skipped
                if (c % 2 == 1) begin
                  for (int w = cut_words[c]; w < 29; w++) drive(WT_MID, word_data(cut, w));
                  drive(WT_END4, word_data(cut, 29));
                end
                tick(20);
                clk_ok <= 1'b1;
                tick(10);
              end
              1: begin
                soft_reset <= 1'b1;
                expect_event[CNT_RESET_DROP]++;
                wait (in_reset);
                tick(1);
                soft_reset <= 1'b0;
                wait (!in_reset);
                tick(2);
              end
              default: expect_event[CNT_PARTIAL]++;
            endcase
            send_good_quiet(full_frame(next_tags, 64 + 4 * next_tags + $urandom_range(30)));
            send_good_quiet(full_frame($urandom_range(2), 64 + $urandom_range(30)));
          end
        end
      end
    end
    finish_test();
  endtask

  // the pair is read at the start word and held for the whole frame
  task automatic test_blank_change();
    blank_t [NUM_BLANKS-1:0] old_pair;
    blank_t [NUM_BLANKS-1:0] new_pair;
    bytes_t frame;
    start_test("blank change");
    mask <= 5'h00;

    // changed inside a frame, the new pair counts from the next frame
    for (int k = 0; k < 30; k++) begin
      int words;
      int at;
      old_pair = {make_blank(1, $urandom_range(20), $urandom_range(8, 1)), make_blank(0, $urandom_range(60), $urandom_range(16, 1))};
      new_pair  = {make_blank(0, $urandom_range(60), $urandom_range(16, 1)), make_blank(1, $urandom_range(20), $urandom_range(8, 1))};
      gap_min = 0;
      gap_max = k % 2 == 0 ? 0 : 2;
      blank <= old_pair;
      tick(6);
      frame = full_frame(k % 3, 80 + $urandom_range(60));
      words = (frame.size() + 3) / 4;
      at = k < 10 ? k + 1 : $urandom_range(words - 1, 1);
      void'(expect_frame(frame));
      send_changing(frame, at, new_pair);
      tick(4);
      send_good_quiet(full_frame($urandom_range(2), 64 + $urandom_range(40)));
    end
    settle();

    // The pair changes d cycles before the start word reaches the lane, or -d
    // cycles after it. Both change on the same falling edge at d = 0, so the lane
    // samples them on one rising edge and the frame must take the new pair. The
    // words go back to back, so at d = -1 the pair arrives one cycle late.
    gap_min = 0;
    gap_max = 0;
    for (int round = 0; round < 4; round++) begin
      for (int d = -3; d <= 6; d++) begin
        logic [63:0] signatures [4];
        do begin
          old_pair = {random_blank(), make_blank(0, $urandom_range(60), $urandom_range(12, 1))};
          new_pair  = {make_blank(1, $urandom_range(40), $urandom_range(12, 1)), random_blank()};
          frame  = full_frame($urandom_range(2), 80 + $urandom_range(40));
          signatures[0] = reference_signature(frame, mask, old_pair);
          signatures[1] = reference_signature(frame, mask, new_pair);
          signatures[2] = reference_signature(frame, mask, {old_pair[1], new_pair[0]});
          signatures[3] = reference_signature(frame, mask, {new_pair[1], old_pair[0]});
        end while (signatures[0] == signatures[1] || signatures[2] == signatures[0]
                   || signatures[2] == signatures[1] || signatures[3] == signatures[0]
                   || signatures[3] == signatures[1]);
        blank <= old_pair;
        tick(8);
        if (d < 0) begin
          void'(expect_ranges(frame, old_pair));
          send_changing(frame, -d, new_pair);
        end else begin
          blank <= new_pair;
          tick(d);
          void'(expect_ranges(frame, new_pair));
          send_words(frame, frame.size());
        end
        tick(8);
      end
    end
    settle();
    finish_test();
  endtask

  // mixed traffic with random ranges
  task automatic test_blank_random();
    start_test("blank random");
    foreign_percent       = 10;
    ready_percent         = 70;
    port_grant_percent[0] = 30;
    port_grant_percent[1] = 60;
    gap_min               = 0;
    gap_max               = 3;
    for (int k = 0; k < 500; k++) begin
      int choice = $urandom_range(99);
      int tags = $urandom_range(2);
      int size = $urandom_range(3) == 0 ? 64 + 4 * tags : 64 + $urandom_range(300);
      bytes_t frame = make_frame(tags, random_kind(), size, size - 18 - 4 * tags - $urandom_range(20));
      if (k % 50 == 0) begin
        settle();
        egress_map <= 2'($urandom);
      end
      if (k % 10 == 0) begin
        mask <= 5'($urandom);
        gap_max = $urandom_range(3);
        set_blanks(random_blank(), random_blank());
      end
      if (choice < 4) begin
        int cause = $urandom_range(3);
        send_words(frame, 3 + $urandom_range(10));
        send_error(3'(cause));
        case (cause)
          0: expect_event[CNT_FCS_ERROR]++;
          1: expect_event[CNT_RX_ERROR]++;
          2: expect_event[CNT_FIFO_OVERRUN]++;
          default: expect_event[CNT_RUNT]++;
        endcase
      end else if (choice < 7) begin
        send_words(frame, 1 + $urandom_range(8));
        expect_event[CNT_PARTIAL]++;
        send_good_quiet(full_frame($urandom_range(2, 1), 64 + $urandom_range(100)));
      end else if (choice < 9) begin
        send_words(frame, 1 + $urandom_range(8));
        clk_ok <= 1'b0;
        expect_event[CNT_CLOCK_LOSS]++;
        expect_event[CNT_PARTIAL]++;
        tick(20);
        clk_ok <= 1'b1;
        tick(10);
      end else begin
        send_good_quiet(frame);
        if (choice > 80) send_good_quiet(frame);
      end
    end
    finish_test();
  endtask

  string only;


  initial begin
    rst        = 1'b1;
    word_valid = 1'b0;
    if (!$value$plusargs("test=%s", only)) only = "";
    if (only == "" || only == "crc") test_crc();
    if (only == "" || only == "masks") test_masks();
    if (only == "" || only == "pairs") test_mask_pairs();
    if (only == "" || only == "padding") test_padding();
    if (only == "" || only == "word0") test_word0();
    if (only == "" || only == "malformed") test_malformed();
    if (only == "" || only == "fcs") test_fcs();
    if (only == "" || only == "boundaries") test_boundaries();
    if (only == "" || only == "oversize") test_oversize();
    if (only == "" || only == "clock") test_clock_loss();
    if (only == "" || only == "unwritten") test_unwritten();
    if (only == "" || only == "back") test_back_to_back();
    if (only == "" || only == "latency") test_latency();
    if (only == "" || only == "outstanding") test_outstanding();
    if (only == "" || only == "duplicates") test_duplicates();
    if (only == "" || only == "egress") test_egress();
    if (only == "" || only == "ports") test_port_independence();
    if (only == "" || only == "full") test_buffer_full();
    if (only == "" || only == "reset") test_lane_reset();
    if (only == "" || only == "stale") test_stale_result();
    if (only == "" || only == "grant") test_grant_in_reset();
    if (only == "" || only == "order") test_shared_order();
    if (only == "" || only == "random") test_random();
    if (only == "" || only == "examples") test_blank_examples();
    if (only == "" || only == "equivalence") test_blank_equivalence();
    if (only == "" || only == "alignment") test_blank_alignment();
    if (only == "" || only == "blank_pairs") test_blank_pairs();
    if (only == "" || only == "overlap") test_blank_overlap();
    if (only == "" || only == "hashed_end") test_blank_hashed_end();
    if (only == "" || only == "limits") test_blank_limits();
    if (only == "" || only == "blank_off") test_blank_off();
    if (only == "" || only == "sequences") test_blank_sequences();
    if (only == "" || only == "cut") test_blank_cut();
    if (only == "" || only == "change") test_blank_change();
    if (only == "" || only == "blank_random") test_blank_random();
    report_test();
    test_name = "all";
    check(invariant_errors == 0, "design invariants held in every cycle");
    if (only == "") begin
      automatic int remainders = 0;
      foreach (asked_lengths[size]) remainders |= 1 << (size % 4);
      check(asked_lengths.exists(64) && asked_lengths.exists(MAX_FRAME_MAX) && remainders == 'hF,
            "req_last checked for 64 and 2000 byte frames and every length modulo 4");
    end
    $display("lane: %0d passed, %0d failed", passed, failed);
    if (failed != 0) $fatal(1);
    $finish(0);
  end

  initial begin
    #50ms;
    $display("FAIL timeout in %s", test_name);
    $display("lane: %0d passed, %0d failed", passed, failed + 1);
    $fatal(1);
  end

endmodule
