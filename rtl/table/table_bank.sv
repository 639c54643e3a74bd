module table_bank
  import dedup_pkg::*;
#(
  parameter int USER_BITS = LANE_BITS + SEQ_BITS
) (
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   op_valid,
  input  logic                   op_sweep,
  input  logic                   op_clear,
  input  logic [BUCKET_BITS-1:0] op_bucket,
  input  logic [TAG_BITS-1:0]    op_tag,
  input  logic [USER_BITS-1:0]   op_user,
  input  logic [TS_BITS-1:0]     now,
  input  logic [15:0]            window,

  output logic                   result_valid,
  output logic [USER_BITS-1:0]   result_user,
  output logic                   result_hit,
  output evict_t                 result_evict,
  output logic                   sweep_valid,
  output logic [2:0]             retired
);

  localparam int BUCKETS = 1 << BUCKET_BITS;
  localparam int LANES   = 8 * WAYS;
  localparam int WORD    = 9 * LANES;

  typedef struct packed {
    logic                   valid;
    logic                   sweep;
    logic                   clear;
    logic [BUCKET_BITS-1:0] bucket;
    logic [TAG_BITS-1:0]    tag;
    logic [USER_BITS-1:0]   user;
    logic [TS_BITS-1:0]     now;
  } op_t;

  typedef struct packed {
    logic [WAYS-1:0][TAG_BITS-1:0] tag;
    logic [WAYS-1:0][TS_BITS-1:0]  stamp;
  } entries_t;

  typedef struct packed {
    logic [WAYS-1:0] valid;
    entries_t        entries;
  } ways_t;

  // A bucket as an op leaves it. The op's own insert is carried beside the
  // ways instead of being written into them, so the loop never drives a
  // wide multiplexer. not_after and earlier relate each stamp to the op's
  // time, which the next op needs to rank the inserted way.
  typedef struct packed {
    ways_t               ways;
    logic [WAYS-1:0]     insert;
    logic [TAG_BITS-1:0] tag;
    logic [TS_BITS-1:0]  now;
    logic [WAYS-1:0]     not_after;
    logic [WAYS-1:0]     earlier;
  } state_t;

  // chain stage functions
  typedef enum logic [3:0] {
    K_EQUAL, K_LESS, K_AGE, K_OVERRIDE, K_ORDER, K_NEWER, K_BOTH_VALID,
    K_NEW_FIRST, K_NEW_VALID, K_OLD_VALID, K_SET, K_CLEAR
  } stage_t;

  // With D high the LUT4 is the propagate function of A, B and C; with C
  // and D low it is the generate function of A and B. K_ORDER uses all
  // four inputs and generates from its own C = D = 0 entries.
  function automatic logic [15:0] stage_init(stage_t kind);
    logic [15:0] init;
    logic        pass;
    logic        set;
    logic        a, b, c, d;
    for (int index = 0; index < 16; index++) begin
      {d, c, b, a} = 4'(index);
      pass = 1'b0;
      set  = 1'b0;
      case (kind)
        K_EQUAL:      pass = (b | c) == a;
        K_LESS:       begin pass = (b | c) == a; set = a; end
        K_AGE:        pass = a ? (b | !c) : (b & !c);
        K_OVERRIDE:   begin pass = !a; set = a & b; end
        K_NEWER:      begin pass = a == b; set = a; end
        K_BOTH_VALID: begin pass = a & b; set = a | !b; end
        K_NEW_FIRST:  begin pass = !b | (a == c); set = a; end
        K_NEW_VALID:  begin pass = !a | b; set = a; end
        K_OLD_VALID:  pass = !a | b;
        K_SET:        pass = a;
        K_CLEAR:      pass = !a;
        default:      ;
      endcase
      if (kind == K_ORDER) init[index] = (c | d) == (a | b);
      else if (d)          init[index] = pass;
      else                 init[index] = !c && set;
    end
    return init;
  endfunction

  localparam logic [15:0] F_EQUAL      = stage_init(K_EQUAL);
  localparam logic [15:0] F_LESS       = stage_init(K_LESS);
  localparam logic [15:0] F_AGE        = stage_init(K_AGE);
  localparam logic [15:0] F_OVERRIDE   = stage_init(K_OVERRIDE);
  localparam logic [15:0] F_ORDER      = stage_init(K_ORDER);
  localparam logic [15:0] F_NEWER      = stage_init(K_NEWER);
  localparam logic [15:0] F_BOTH_VALID = stage_init(K_BOTH_VALID);
  localparam logic [15:0] F_NEW_FIRST  = stage_init(K_NEW_FIRST);
  localparam logic [15:0] F_NEW_VALID  = stage_init(K_NEW_VALID);
  localparam logic [15:0] F_OLD_VALID  = stage_init(K_OLD_VALID);
  localparam logic [15:0] F_SET        = stage_init(K_SET);
  localparam logic [15:0] F_CLEAR      = stage_init(K_CLEAR);

  // ram word: way w at 72 w, lane 0 of a way holds the valid flag and the
  // high stamp byte, so a sweep or clear writes one lane per way
  function automatic logic [71:0] pack_way(logic valid, logic [TAG_BITS-1:0] tag, logic [TS_BITS-1:0] stamp);
    return {3'b000, tag[50:0], tag[51], stamp[7:0], valid, stamp[15:8]};
  endfunction

  // pipeline registers named by the edge they load on
  op_t                    input_op;
  op_t                    read_op;
  op_t                    compare_op;
  state_t                 next_state;
  logic                   result_write;
  logic                   result_sweep;
  logic [BUCKET_BITS-1:0] result_bucket;
  logic [USER_BITS-1:0]   result_owner;
  state_t                 result_state;

  // Same-bucket flags are taken a cycle ahead, from the op at the input
  // port against the ops one, two and three places ahead of it.
  logic [15:0] input_window;
  logic        input_near_one;
  logic        input_near_two;
  logic        input_near_three;
  logic        input_forward;
  logic        port_near_one;
  logic        port_near_two;
  logic        port_near_three;

  assign port_near_one   = op_valid && input_op.valid && op_bucket == input_op.bucket;
  assign port_near_two   = op_valid && read_op.valid && op_bucket == read_op.bucket;
  assign port_near_three = op_valid && compare_op.valid && op_bucket == compare_op.bucket;

  // input register, edge 0
  // the op's fields load with its valid flag only, so no two banks hold
  // registers that synthesis could merge
  always_ff @(posedge clk) begin
    input_op.valid <= op_valid;
    if (op_valid) begin
      input_op.sweep  <= op_sweep;
      input_op.clear  <= op_clear;
      input_op.bucket <= op_bucket;
      input_op.tag    <= op_tag;
      input_op.user   <= op_user;
      input_op.now    <= now;
      input_window    <= window;
    end
    input_near_one   <= port_near_one;
    input_near_two   <= port_near_two;
    input_near_three <= port_near_three && !port_near_two;
    input_forward    <= port_near_one || port_near_two || port_near_three;
    if (rst) begin
      input_op.valid   <= 1'b0;
      input_near_one   <= 1'b0;
      input_near_two   <= 1'b0;
      input_near_three <= 1'b0;
      input_forward    <= 1'b0;
    end
  end

  // The live test (now - stamp) mod 2^16 < limit becomes two compares of
  // the stamp against per-op bounds. A sweep op takes 2^15 as its limit,
  // so "not live" is its retirement test.
  logic [15:0] limit;
  logic [15:0] read_lower;
  logic        read_wrap;

  assign limit = input_op.sweep ? RETIRE_AGE : input_window;

  // The buckets that H1 and H2 forward at distance 2 and 3 are taken at the
  // read edge, from R's input and from R, so they need no registers later.
  state_t hold_one;
  state_t hold_two;
  logic   hold_match;
  logic   read_near_one;
  logic   read_match;

  always_ff @(posedge clk) begin
    read_op       <= input_op;
    read_lower    <= input_op.now - limit;
    read_wrap     <= input_op.now < limit;
    read_near_one <= input_near_one;
    read_match    <= input_op.tag == read_op.tag;
    hold_one      <= input_near_two ? next_state : '0;
    hold_two      <= input_near_three ? result_state : '0;
    hold_match    <= input_near_two   ? input_op.tag == compare_op.tag :
                     input_near_three ? input_op.tag == result_state.tag : 1'b0;
    if (rst) begin
      read_op.valid <= 1'b0;
      read_near_one <= 1'b0;
    end
  end

  // bucket ram, read port and write port; the read is zero when the
  // bucket comes from a forwarding register
  (* no_rw_check *)
  logic [WORD-1:0]  ram [BUCKETS];
  logic [WORD-1:0]  ram_data;
  logic [LANES-1:0] write_lane;
  logic [WORD-1:0]  write_data;

`ifndef SYNTHESIS
  function automatic logic [WORD-1:0] scramble();
    logic [WORD-1:0] bits;
    for (int word = 0; word < WORD; word += 32) bits[word +: 32] = $urandom();
    return bits;
  endfunction
`endif

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++)
      if (write_lane[lane]) ram[result_bucket][9*lane +: 9] <= write_data[9*lane +: 9];
    ram_data <= ram[input_op.bucket];
`ifndef SYNTHESIS
    // the DP16KD has no write-through, so a read on the writing edge is garbage
    if (|write_lane && result_bucket == input_op.bucket) ram_data <= scramble();
`endif
    if (input_forward) ram_data <= '0;
  end

  ways_t ram_ways;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      ram_ways.valid[way] = ram_data[72*way + 8];
      ram_ways.entries.stamp[way] = {ram_data[72*way +: 8], ram_data[72*way + 9 +: 8]};
      ram_ways.entries.tag[way]   = {ram_data[72*way + 17], ram_data[72*way + 18 +: 51]};
    end
  end

  // The tag and stamp compares do not depend on the loop, so they run a
  // cycle ahead on the ram word or the bucket forwarded from distance 1 to
  // 3. Forwarded buckets may lack one insert; the rank and take chains
  // override that way.
  state_t                        held;
  entries_t                      forward_entries;
  logic [WAYS-1:0]               read_not_after;
  logic [WAYS-1:0]               read_not_above_lower;
  logic [WAYS-1:0]               read_earlier;

  assign held            = hold_one | hold_two;
  assign forward_entries = read_near_one ? next_state.ways.entries : held.ways.entries;

  for (genvar way = 0; way < WAYS; way++) begin : g_stamp
    table_chain #(
      .STAGES   (TS_BITS),
      .INIT     ({TS_BITS{F_LESS}}),
      .CARRY_IN (1'b1)
    ) u_not_after (
      .a     (read_op.now),
      .b     (ram_ways.entries.stamp[way]),
      .c     (forward_entries.stamp[way]),
      .d     ('1),
      .carry (read_not_after[way])
    );

    table_chain #(
      .STAGES   (TS_BITS),
      .INIT     ({TS_BITS{F_LESS}}),
      .CARRY_IN (1'b1)
    ) u_not_above_lower (
      .a     (read_lower),
      .b     (ram_ways.entries.stamp[way]),
      .c     (forward_entries.stamp[way]),
      .d     ('1),
      .carry (read_not_above_lower[way])
    );

    table_chain #(
      .STAGES   (TS_BITS),
      .INIT     ({TS_BITS{F_LESS}}),
      .CARRY_IN (1'b0)
    ) u_earlier (
      .a     (read_op.now),
      .b     (ram_ways.entries.stamp[way]),
      .c     (forward_entries.stamp[way]),
      .d     ('1),
      .carry (read_earlier[way])
    );
  end

  // The tag compare is cut in four chains to keep the path from the slow
  // EBR output short.
  localparam int PARTS     = 4;
  localparam int PART_BITS = TAG_BITS / PARTS;

  if (PARTS * PART_BITS != TAG_BITS) begin : g_part_check
    $error("tag of %0d bits does not split into %0d equal parts", TAG_BITS, PARTS);
  end

  logic [WAYS-1:0][TAG_BITS-1:0] way_tag;
  logic [WAYS-1:0][PARTS-1:0]    read_tag_equal;

  // a copy of the tag for each way
  for (genvar way = 0; way < WAYS; way++) begin : g_tag_copy
    (* keep *)
    always_ff @(posedge clk) way_tag[way] <= input_op.tag;
  end

  for (genvar way = 0; way < WAYS; way++) begin : g_tag
    for (genvar part = 0; part < PARTS; part++) begin : g_part
      table_chain #(
        .STAGES   (PART_BITS),
        .INIT     ({PART_BITS{F_EQUAL}}),
        .CARRY_IN (1'b1)
      ) u_tag_equal (
        .a     (way_tag[way][PART_BITS*part +: PART_BITS]),
        .b     (ram_ways.entries.tag[way][PART_BITS*part +: PART_BITS]),
        .c     (forward_entries.tag[way][PART_BITS*part +: PART_BITS]),
        .d     ('1),
        .carry (read_tag_equal[way][part])
      );
    end
  end

  // stamp order of way pairs, high when the higher way is not older
  localparam int PAIRS = WAYS * (WAYS - 1) / 2;

  function automatic int pair(int high, int low);
    return high * (high - 1) / 2 + low;
  endfunction

  logic [PAIRS-1:0] read_order;

  for (genvar high = 1; high < WAYS; high++) begin : g_order_high
    for (genvar low = 0; low < high; low++) begin : g_order_low
      table_chain #(
        .STAGES   (TS_BITS),
        .INIT     ({TS_BITS{F_ORDER}}),
        .CARRY_IN (1'b1)
      ) u_order (
        .a     (ram_ways.entries.stamp[low]),
        .b     (forward_entries.stamp[low]),
        .c     (ram_ways.entries.stamp[high]),
        .d     (forward_entries.stamp[high]),
        .carry (read_order[pair(high, low)])
      );
    end
  end

  // the inserted entry of the source, against this op's time and window
  logic [15:0] pending_now_next;
  logic        pending_not_after_now_next;
  logic        pending_not_after_lower_next;
  logic        pending_age_ok_next;

  assign pending_now_next             = read_near_one ? compare_op.now : held.now;
  assign pending_not_after_now_next   = pending_now_next <= read_op.now;
  assign pending_not_after_lower_next = pending_now_next <= read_lower;
  assign pending_age_ok_next          = read_wrap ? pending_not_after_now_next || !pending_not_after_lower_next
                                                  : pending_not_after_now_next && !pending_not_after_lower_next;

  // The ram word is zero when a forward applies and the forwarded bucket
  // is zero when none does, so the data path takes their OR.
  entries_t                      base;
  entries_t                      forwarded;
  logic [WAYS-1:0][PARTS-1:0]    tag_equal;
  logic [PAIRS-1:0]              order;
  logic [WAYS-1:0]               stored;
  logic [WAYS-1:0]               not_after;
  logic [WAYS-1:0]               not_above_lower;
  logic [WAYS-1:0]               earlier;
  logic [WAYS-1:0]               pending_result;
  logic [WAYS-1:0]               pending_hold;
  logic [TAG_BITS-1:0]           pending_tag;
  logic [TS_BITS-1:0]            pending_now;
  // the rank chains read pending_not_after of ways 0 to 2 and
  // pending_earlier of ways 1 to 3 only
  /* verilator lint_off UNUSEDSIGNAL */
  logic [WAYS-1:0]               pending_not_after;
  logic [WAYS-1:0]               pending_earlier;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                          pending_not_after_now;
  logic                          pending_earlier_now;
  logic                          pending_age_ok;
  logic                          pending_hit;
  logic                          compare_wrap;

  always_ff @(posedge clk) begin
    compare_op            <= read_op;
    compare_wrap          <= read_wrap;
    not_after             <= read_not_after;
    not_above_lower       <= read_not_above_lower;
    earlier               <= read_earlier;
    stored                <= read_near_one ? next_state.ways.valid : ram_ways.valid | held.ways.valid;
    base                  <= ram_ways.entries;
    forwarded             <= forward_entries;
    tag_equal             <= read_tag_equal;
    order                 <= read_order;
    pending_result        <= read_near_one ? next_state.insert : '0;
    pending_hold          <= read_near_one ? '0 : held.insert;
    pending_tag           <= read_near_one ? compare_op.tag : held.tag;
    pending_now           <= pending_now_next;
    pending_not_after     <= read_near_one ? next_state.not_after : held.not_after;
    pending_earlier       <= read_near_one ? next_state.earlier : held.earlier;
    pending_not_after_now <= pending_not_after_now_next;
    pending_earlier_now   <= pending_now_next < read_op.now;
    pending_age_ok        <= pending_age_ok_next;
    pending_hit           <= (read_near_one ? read_match : hold_match) && pending_age_ok_next;
    if (rst) compare_op.valid <= 1'b0;
  end

  // a second copy of the pending flags for the data path, which fans out
  // to every bit of a way
  logic [WAYS-1:0] resolve_result;
  logic [WAYS-1:0] resolve_hold;

  (* keep *)
  always_ff @(posedge clk) begin
    resolve_result <= read_near_one ? next_state.insert : '0;
    resolve_hold   <= read_near_one ? '0 : held.insert;
  end

  // compare and select loop, edge 2 to edge 3
  logic                      probe;
  logic [WAYS-1:0]           take;
  logic [WAYS-1:0][WAYS-1:0] at_least;

  assign probe = !compare_op.sweep && !compare_op.clear;

  // tag, valid flag and window test of each way in one chain
  for (genvar way = 0; way < WAYS; way++) begin : g_take
    table_chain #(
      .STAGES   (PARTS + 4),
      .INIT     ({F_OVERRIDE, F_OVERRIDE, F_AGE, F_SET, {PARTS{F_SET}}}),
      .CARRY_IN (1'b1)
    ) u_take (
      .a     ({pending_result[way], pending_hold[way], compare_wrap, stored[way], tag_equal[way]}),
      .b     ({pending_hit, pending_hit, not_after[way], {1 + PARTS{1'b0}}}),
      .c     ({1'b0, 1'b0, not_above_lower[way], {1 + PARTS{1'b0}}}),
      .d     ('1),
      .carry (take[way])
    );
  end

  // Victim rank of way pairs: at_least[h][l] is low when way h (higher)
  // is the better victim than way l. The key is {valid, stamp <= now,
  // stamp}, smaller first, two invalid ways tie and a tie keeps the lower
  // way. The last twelve stages redo the key for a way with a pending
  // insert, once for each source of the pending flag.
  for (genvar high = 1; high < WAYS; high++) begin : g_high
    for (genvar low = 0; low < high; low++) begin : g_low
      table_chain #(
        .STAGES   (15),
        .INIT     ({F_OLD_VALID, F_OLD_VALID, F_NEW_FIRST, F_NEW_FIRST, F_OVERRIDE, F_OVERRIDE,
                    F_NEW_VALID, F_NEW_VALID, F_NEW_FIRST, F_NEW_FIRST, F_OVERRIDE, F_OVERRIDE,
                    F_BOTH_VALID, F_NEWER, F_SET}),
        .CARRY_IN (1'b1)
      ) u_rank (
        .a     ({pending_result[low], pending_hold[low], not_after[high], not_after[high],
                 pending_result[low], pending_hold[low],
                 pending_result[high], pending_hold[high], pending_not_after_now, pending_not_after_now,
                 pending_result[high], pending_hold[high],
                 stored[high], not_after[high], order[pair(high, low)]}),
        .b     ({stored[high], stored[high], pending_result[low], pending_hold[low],
                 !pending_earlier[high], !pending_earlier[high],
                 stored[low], stored[low], pending_result[high], pending_hold[high],
                 pending_not_after[low], pending_not_after[low],
                 stored[low], not_after[low], 1'b0}),
        .c     ({1'b0, 1'b0, pending_not_after_now, pending_not_after_now,
                 1'b0, 1'b0,
                 1'b0, 1'b0, not_after[low], not_after[low],
                 1'b0, 1'b0,
                 1'b0, 1'b0, 1'b0}),
        .d     ('1),
        .carry (at_least[high][low])
      );
    end
    for (genvar low = high; low < WAYS; low++) begin : g_unused
      assign at_least[high][low] = 1'b1;
    end
  end

  for (genvar low = 0; low < WAYS; low++) begin : g_first_row
    assign at_least[0][low] = 1'b1;
  end

  // A way is written when it wins every rank and no way takes the probe.
  // The AND runs in a chain that takes the rank outputs as they are,
  // because an inverter between two chains costs a LUT.
  logic [WAYS-1:0] victim;
  logic [WAYS-1:0] insert;

  for (genvar way = 0; way < WAYS; way++) begin : g_insert
    logic [WAYS-2:0] rank;

    always_comb begin
      int slot;
      slot = 0;
      for (int other = 0; other < WAYS; other++) begin
        if (other < way) begin rank[slot] = at_least[way][other]; slot++; end
        if (other > way) begin rank[slot] = at_least[other][way]; slot++; end
      end
    end

    // a way wins against a lower way when at_least is low, against a
    // higher way when it is high
    localparam logic [WAYS-2:0][15:0] RANK_STAGE = way == 0 ? {F_SET, F_SET, F_SET} :
                                                   way == 1 ? {F_SET, F_SET, F_CLEAR} :
                                                   way == 2 ? {F_SET, F_CLEAR, F_CLEAR} :
                                                              {F_CLEAR, F_CLEAR, F_CLEAR};

    assign victim[way] = way == 0 ? &rank :
                         way == 1 ? !rank[0] && rank[1] && rank[2] :
                         way == 2 ? !rank[0] && !rank[1] && rank[2] : !(|rank);

    table_chain #(
      .STAGES   (2 * WAYS),
      .INIT     ({{WAYS{F_CLEAR}}, RANK_STAGE, F_SET}),
      .CARRY_IN (1'b1)
    ) u_insert (
      .a     ({take, rank, probe}),
      .b     ('0),
      .c     ('0),
      .d     ('1),
      .carry (insert[way])
    );
  end

  // bucket as this op leaves it, its own insert pending
  logic [WAYS-1:0] resolve;
  logic [WAYS-1:0] valid_now;
  logic [WAYS-1:0] age_ok;
  logic [WAYS-1:0] live;
  logic            hit;
  logic [2:0]      retire_count;

  assign resolve   = resolve_result | resolve_hold;
  assign valid_now = stored | resolve;
  assign age_ok    = (resolve & {WAYS{pending_age_ok}}) |
                     (~resolve & (compare_wrap ? not_after | ~not_above_lower : not_after & ~not_above_lower));
  assign live      = valid_now & age_ok;
  assign hit       = probe && |take;

  always_comb begin
    retire_count = '0;
    for (int way = 0; way < WAYS; way++) retire_count += 3'(valid_now[way] && !age_ok[way]);
  end

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      next_state.ways.valid[way] = compare_op.clear ? 1'b0 :
                                   compare_op.sweep ? live[way] : valid_now[way];
      next_state.ways.entries.tag[way]   = resolve[way] ? pending_tag : base.tag[way] | forwarded.tag[way];
      next_state.ways.entries.stamp[way] = resolve[way] ? pending_now : base.stamp[way] | forwarded.stamp[way];
      next_state.not_after[way]  = resolve[way] ? pending_not_after_now : not_after[way];
      next_state.earlier[way]    = resolve[way] ? pending_earlier_now : earlier[way];
    end
    next_state.insert = insert;
    next_state.tag    = compare_op.tag;
    next_state.now    = compare_op.now;
  end

  // result register R, edge 3
  logic            result_probe;
  logic            result_full;
  logic [WAYS-1:0] result_victim;
  logic [WAYS-1:0] result_live;
  logic            result_hit_q;
  logic [2:0]      result_retired;

  always_ff @(posedge clk) begin
    result_write   <= compare_op.valid;
    result_sweep   <= compare_op.sweep;
    result_bucket  <= compare_op.bucket;
    result_owner   <= compare_op.user;
    result_state   <= next_state;
    result_probe   <= probe;
    result_full    <= &valid_now;
    result_victim  <= victim;
    result_live    <= live;
    result_hit_q   <= hit;
    result_retired <= retire_count;
    if (rst) result_write <= 1'b0;
  end

  // The write at edge 4 touches only what the op changed: every lane of
  // the inserted way, or lane 0 of each way for a sweep or clear.
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      write_data[72*way +: 72] = pack_way(1'b1, result_state.tag, result_state.now);
      if (!result_probe)
        write_data[72*way +: 9] = {result_state.ways.valid[way], result_state.ways.entries.stamp[way][15:8]};
      write_lane[8*way]        = result_write && (!result_probe || result_state.insert[way]);
      write_lane[8*way+1 +: 7] = {7{result_write && result_probe && result_state.insert[way]}};
    end
  end

  // outputs, edge 4
  always_ff @(posedge clk) begin
    result_valid <= result_write && result_probe;
    result_user  <= result_owner;
    result_hit   <= result_hit_q;
    if (result_hit_q || !result_full) result_evict <= EV_NONE;
    else if (|(result_victim & result_live)) result_evict <= EV_LIVE;
    else result_evict <= EV_EXPIRED;
    sweep_valid  <= result_write && result_sweep;
    retired      <= result_retired;
    if (rst) begin
      result_valid <= 1'b0;
      sweep_valid  <= 1'b0;
    end
  end

endmodule
