module egress_check
  import dedup_pkg::*;
(
  input logic                                    clk,
  input logic                                    rst,

  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      req,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      req_wait,
  input logic [NUM_TAPS-1:0][8:0]                req_last,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      burst_valid,
  input fifo_word_t [NUM_TAPS-1:0][NUM_PORTS-1:0] burst_word,

  input logic [NUM_PORTS-1:0]                    link_up,
  input logic [NUM_PORTS-1:0]                    tx_hold,
  input logic [NUM_PORTS-1:0]                    tx_ready,
  input logic [NUM_PORTS-1:0]                    tx_sent,
  input logic [NUM_PORTS-1:0]                    tx_cut,
  input logic [NUM_PORTS-1:0]                    tx_abort,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      lane_offered,
  input logic [NUM_TAPS-1:0][NUM_PORTS-1:0]      lane_reset_drop,

  input logic [NUM_PORTS-1:0]                    watch
);

  localparam int QUEUE_WORDS = 4096;

  // The lane proof fixes a burst word's place in the frame, not its byte count.
  function automatic logic [1:0] place(word_type_t kind);
    if (kind == WT_START) return 2'd0;
    if (kind == WT_MID) return 2'd1;
    if (is_end(kind)) return 2'd2;
    return 2'd3;
  endfunction

  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    grant;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0]    accept;
  logic [NUM_PORTS-1:0]                  tx_valid;
  fifo_word_t [NUM_PORTS-1:0]            tx_word;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] events;

  egress dut (
    .clk             (clk),
    .rst             (rst),
    .req             (req),
    .req_wait        (req_wait),
    .req_last        (req_last),
    .grant           (grant),
    .accept          (accept),
    .burst_valid     (burst_valid),
    .burst_word      (burst_word),
    .link_up         (link_up),
    .tx_hold         (tx_hold),
    .tx_valid        (tx_valid),
    .tx_word         (tx_word),
    .tx_ready        (tx_ready),
    .tx_sent         (tx_sent),
    .tx_cut          (tx_cut),
    .tx_abort        (tx_abort),
    .lane_offered    (lane_offered),
    .lane_reset_drop (lane_reset_drop),
    .events          (events)
  );

  logic started = 1'b0;

  always_ff @(posedge clk) started <= 1'b1;

  always_comb begin
    if (!started) assume (rst);
  end

  // lane rules, as the grant proof takes them
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] grant_arrived;
  logic [NUM_TAPS-1:0][NUM_PORTS-1:0] grant_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      grant_arrived <= '0;
      grant_taken   <= '0;
    end else begin
      grant_arrived <= grant;
      grant_taken   <= grant_arrived;
    end
  end

  for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : rules
    for (genvar port = 0; port < NUM_PORTS; port++) begin : ports
      logic [3:0] low;

      always_ff @(posedge clk) begin
        if (rst || !req_wait[lane][port] || req[lane][port]) low <= '0;
        else if (low != 4'd15) low <= low + 4'd1;
      end

      always_comb begin
        if (!rst) begin
          assume (!req[lane][port] || req_wait[lane][port]);
          assume (!req_wait[lane][port] || req[lane][port] || low < 4'd8);
          assume (!grant_taken[lane][port] || !req_wait[lane][port]);
        end
      end
    end
  end

  // req_last as registered for a decision
  logic [NUM_TAPS-1:0][8:0] last_seen;
  logic [NUM_TAPS-1:0][8:0] last_decided;

  always_ff @(posedge clk) begin
    last_seen    <= req_last;
    last_decided <= last_seen;
  end

  for (genvar port = 0; port < NUM_PORTS; port++) begin : ports

    // accepted grant
    logic [NUM_TAPS-1:0] granted;
    logic                taken;
    logic [2:0]          taken_lane;
    logic [8:0]          taken_last;

    always_comb begin
      taken      = 1'b0;
      taken_lane = '0;
      taken_last = '0;
      for (int lane = 0; lane < NUM_TAPS; lane++) begin
        granted[lane] = grant[lane][port];
        if (grant[lane][port] && accept[lane][port]) begin
          taken      = 1'b1;
          taken_lane = 3'(lane);
          taken_last = last_decided[lane];
        end
      end
    end

    // lane burst contract, as the burst proof shows it
    logic       due_first;
    logic       due_second;
    logic       active;
    logic [8:0] due_first_last;
    logic [8:0] due_second_last;
    logic [2:0] due_first_lane;
    logic [2:0] due_second_lane;
    logic [8:0] count;
    logic [8:0] length;
    logic [2:0] lane_sending;
    logic       expected;
    logic [8:0] index;
    logic [8:0] index_last;
    logic [2:0] sender;

    assign expected   = due_second || active;
    assign index      = due_second ? 9'd0 : count;
    assign index_last = due_second ? due_second_last : length;
    assign sender     = due_second ? due_second_lane : lane_sending;

    always_ff @(posedge clk) begin
      due_first_last  <= taken_last;
      due_first_lane  <= taken_lane;
      due_second_last <= due_first_last;
      due_second_lane <= due_first_lane;
      count           <= index + 9'd1;
      length          <= index_last;
      lane_sending    <= sender;

      if (rst) begin
        due_first  <= 1'b0;
        due_second <= 1'b0;
        active     <= 1'b0;
      end else begin
        due_first  <= taken;
        due_second <= due_first;
        active     <= expected && index != index_last;
      end
    end

    for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : lanes
      word_type_t kind;

      assign kind = burst_word[lane][port].kind;

      always_comb begin
        if (started && !rst) begin
          assume (burst_valid[lane][port] == (expected && sender == 3'(lane)));
          if (expected && sender == 3'(lane)) begin
            if (index == 9'd0) assume (kind == WT_START);
            if (index != 9'd0 && index != index_last) assume (kind == WT_MID);
            if (index == index_last) assume (is_end(kind));
          end
        end
      end
    end

    // the egress's own queue side
    logic                busy;
    logic                reserving;
    logic [NUM_TAPS-1:0] owner;
    logic                select_valid;
    logic                write_valid;
    word_type_t          write_kind;
    logic                read_issue;
    logic [12:0]         write_pointer;
    logic [12:0]         read_pointer;
    logic [12:0]         free_words;
    logic [12:0]         reserved;
    logic [NUM_TAPS-1:0] arrived;

    assign busy          = dut.ports[port].busy;
    assign reserving     = dut.ports[port].reserving;
    assign owner         = dut.ports[port].owner;
    assign select_valid  = dut.ports[port].select_valid;
    assign write_valid   = dut.ports[port].write_valid;
    assign write_kind    = dut.ports[port].write_word.kind;
    assign read_issue    = dut.ports[port].read_issue;
    assign write_pointer = dut.ports[port].write_pointer;
    assign read_pointer  = dut.ports[port].read_pointer;
    assign free_words    = dut.ports[port].free_words;
    assign reserved      = 13'd0 - dut.ports[port].taken_words;

    for (genvar lane = 0; lane < NUM_TAPS; lane++) begin : inputs
      assign arrived[lane] = dut.burst_valid_in[lane][port];
    end

    // The reservations are laid end to end from the first queue word. claim
    // is the word after the latest one and size its length.
    logic [12:0] claim;
    logic [12:0] size;
    logic [12:0] sent;
    logic [12:0] owed;
    logic [12:0] queued;
    logic [12:0] held;

    assign owed   = claim - write_pointer;
    assign queued = write_pointer - read_pointer;
    assign held   = claim - read_pointer;

    always_ff @(posedge clk) begin
      if (rst) begin
        claim <= '0;
        size  <= '0;
      end else if (reserving) begin
        claim <= claim + reserved;
        size  <= reserved;
      end

      if (rst || taken) sent <= '0;
      else if (expected) sent <= sent + 13'd1;
    end

    always_comb begin
      if (started && !rst) begin
        reserved_once: assert (reserving == taken);
        reserved_length: assert (!reserving || reserved == 13'(taken_last) + 13'd1);
        contained: assert (!write_valid || (owed != 13'd0 && owed <= size));
        room: assert (held <= 13'(QUEUE_WORDS));
        apart: assert (!(write_valid && read_issue
                         && write_pointer[11:0] == read_pointer[11:0]));
        ends: assert (!write_valid
                      || ((is_end(write_kind) || write_kind == WT_ERR) == (owed == 13'd1)));
        released: assert (busy == (reserving || owed > 13'(write_valid)));
        balance: assert (14'(free_words) + 14'(held) == 14'(QUEUE_WORDS));
      end
    end

    // pipeline from the grant to the queue write, which induction needs
    logic [2:0] stage;
    logic [2:0] current;

    assign stage   = 3'(reserving) + 3'(due_first) + 3'(due_second) + 3'(active);
    assign current = due_first ? due_first_lane : sender;

    always_comb begin
      if (started && !rst) begin
        link_grant: assert ((granted & (granted - 1'b1)) == '0);
        link_stage: assert (stage <= 3'd1);
        link_owner: assert (!(due_first || expected) || (busy && owner == NUM_TAPS'(1) << current));
        link_taken: assert (!reserving || (busy && owner == granted && owed == 13'd0
                                           && !write_valid && arrived == '0));
        link_lanes: assert ((arrived & ~(busy ? owner : '0)) == '0);
        link_first: assert (!due_first || (sent == 13'd0 && size == 13'(due_first_last) + 13'd1));
        link_burst: assert (!expected || (sent == 13'(index) && size == 13'(index_last) + 13'd1
                                          && index <= index_last));
        link_tail: assert (!(busy && stage == 3'd0) || sent == size);
        link_owed: assert (!busy || reserving
                           || owed == size - sent + 13'(select_valid) + 13'(write_valid));
        link_order: assert (14'(owed) + 14'(queued) == 14'(held));
      end
    end

    // A watched reservation, chosen freely, follows the free count until its
    // last word has been read. The words queued ahead of it have then left too.
    logic        watching;
    logic        drained;
    logic [12:0] free_before;
    logic [12:0] ahead;
    logic [12:0] finish;
    logic [13:0] later;
    logic [12:0] remaining;

    assign remaining = finish - read_pointer;
    assign drained   = watching && remaining == 13'd0;

    always_ff @(posedge clk) begin
      if (rst || drained) begin
        watching <= 1'b0;
      end else if (reserving && !watching && watch[port]) begin
        watching <= 1'b1;
        free_before   <= free_words;
        ahead    <= held;
        finish   <= claim + reserved;
        later    <= '0;
      end else if (reserving) begin
        later <= later + 14'(reserved);
      end
    end

    always_comb begin
      if (started && !rst) begin
        if (drained) returns: assert (14'(free_words) == 14'(free_before) + 14'(ahead) - later);
        watch_sum: assert (!watching || 14'(free_before) + 14'(ahead) == 14'(QUEUE_WORDS));
        watch_order: assert (!watching || 14'(remaining) + later == 14'(held));
      end
    end

    always_comb begin
      if (started && !rst) begin
        burst_ended: cover (write_valid && owed == 13'd1 && size >= 13'd16);
        returned: cover (drained && ahead != 13'd0 && later != 14'd0);
      end
    end

  end

  // A mirrored frame is granted with accept by both ports in one cycle, and
  // the pair lasts while either port still owes words of it.
  logic mirror;
  logic paired;
  logic pairing;

  always_comb begin
    mirror = 1'b0;
    for (int lane = 0; lane < NUM_TAPS; lane++) begin
      mirror = mirror || (&(grant[lane] & accept[lane]));
    end
  end

  assign pairing = paired && (ports[0].owed != 13'd0 || ports[1].owed != 13'd0);

  always_ff @(posedge clk) begin
    if (rst) paired <= 1'b0;
    else     paired <= mirror || pairing;
  end

  always_comb begin
    if (started && !rst && pairing) begin
      aligned: assert (ports[0].write_valid == ports[1].write_valid
                       && ports[0].owed == ports[1].owed
                       && (!ports[0].write_valid || place(ports[0].write_kind) == place(ports[1].write_kind)));
      pair_stage: assert (ports[0].due_first == ports[1].due_first
                          && ports[0].due_second == ports[1].due_second
                          && ports[0].active == ports[1].active
                          && ports[0].sent == ports[1].sent
                          && ports[0].size == ports[1].size
                          && ports[0].select_valid == ports[1].select_valid
                          && ports[0].owner == ports[1].owner);
      pair_burst: assert (!ports[0].expected || (ports[0].index == ports[1].index
                                                 && ports[0].index_last == ports[1].index_last));
    end
  end

  always_comb begin
    if (started && !rst) mirrored_end: cover (pairing && ports[0].write_valid && ports[0].owed == 13'd1
                                              && ports[0].size >= 13'd16);
  end

endmodule
