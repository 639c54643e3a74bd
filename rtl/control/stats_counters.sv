module stats_counters
  import dedup_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst,

  input  logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]  lane_events,
  input  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_events,
  input  logic [TABLE_EVENTS-1:0]               table_events,

  input  logic                                  read_start,
  input  logic [7:0]                            read_index,
  output logic                                  read_done,
  output logic [47:0]                           read_value
);

  localparam int LAST_INDEX   = TABLE_COUNTER_BASE + TABLE_EVENTS - 1;
  localparam int PENDING_BITS = 8;
  localparam int PENDING_MAX  = 254;

  // xnor lfsr with taps 8, 6, 5 and 4: 255 states from zero, all ones never
  // reached. Seven bits no longer cover a fold of 122 counters between host
  // reads.
  function automatic logic [PENDING_BITS-1:0] lfsr_step(logic [PENDING_BITS-1:0] state);
    return {state[6:0], ~(state[7] ^ state[5] ^ state[4] ^ state[3])};
  endfunction

  function automatic logic counter_used(int index);
    if (index < PORT_COUNTER_BASE)  return index % 16 < LANE_EVENTS;
    if (index < TABLE_COUNTER_BASE) return index % 16 < PORT_EVENTS && index < PORT_COUNTER_BASE + 16 * NUM_PORTS;
    return index % 16 < TABLE_EVENTS && index < TABLE_COUNTER_BASE + 16;
  endfunction

  // fold order: the used counters, lanes, then ports, then table
  function automatic logic [7:0] next_index(logic [7:0] index);
    logic last;
    last = index < 8'(PORT_COUNTER_BASE) ? index[3:0] == 4'(LANE_EVENTS - 1)
                                          : index[3:0] == 4'(PORT_EVENTS - 1);
    if (!last)                    return index + 8'd1;
    if (index == 8'(LAST_INDEX))  return 8'd0;
    return {index[7:4] + 4'd1, 4'd0};
  endfunction

  // events by counter index
  wire [NUM_COUNTERS-1:0] event_pulse;

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : pulses
    if (index < PORT_COUNTER_BASE && counter_used(index)) begin : lane
      assign event_pulse[index] = lane_events[index / 16][index % 16];
    end else if (index < TABLE_COUNTER_BASE && counter_used(index)) begin : port
      assign event_pulse[index] = port_events[(index - PORT_COUNTER_BASE) / 16][index % 16];
    end else if (counter_used(index)) begin : table_cause
      assign event_pulse[index] = table_events[index - TABLE_COUNTER_BASE];
    end else begin : unused
      assign event_pulse[index] = 1'b0;
    end
  end

  // host read request, registered off the register decode
  logic       read_request;
  logic [7:0] request_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_request  <= 1'b0;
      request_index <= '0;
    end else begin
      read_request  <= read_start;
      request_index <= read_index;
    end
  end

  // issue: the fold pointer, or a host read after two quiet cycles
  // A fold issued at cycle t writes its sum at the edge ending cycle t + 2. The
  // two cycles without a fold keep a host read from seeing a sum still in flight.
  logic [7:0] fold_index;
  logic [7:0] fold_index_next;
  logic       first_pass;
  logic       host_pending;
  logic       host_pending_next;
  logic       host_hold;
  logic [7:0] host_index;
  logic [7:0] host_index_next;
  logic       issue_fold;
  logic       issue_host;
  logic [7:0] select_index;
  logic [7:0] select_index_next;

  assign issue_host   = host_pending && !host_hold;
  assign issue_fold   = !host_pending && !read_request;
  assign select_index = host_pending ? host_index : fold_index;

  always_comb begin
    fold_index_next   = issue_fold ? next_index(fold_index) : fold_index;
    host_pending_next = read_request || (host_pending && !issue_host);
    host_index_next   = read_request ? request_index : host_index;
    select_index_next = host_pending_next ? host_index_next : fold_index_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fold_index   <= '0;
      first_pass   <= 1'b1;
      host_pending <= 1'b0;
      host_hold    <= 1'b0;
      host_index   <= '0;
    end else begin
      fold_index   <= fold_index_next;
      host_pending <= host_pending_next;
      host_hold    <= read_request;
      host_index   <= host_index_next;
      if (issue_fold && fold_index == 8'(LAST_INDEX)) first_pass <= 1'b0;
    end
  end

  // one-hot select, registered from the next index
  // The mux below is an and-or over the counters, and a single select flop per
  // counter lets one LUT take two counters' bits.
  logic [NUM_COUNTERS-1:0] selected;

  always_ff @(posedge clk) begin
    if (rst) begin
      selected    <= '0;
      selected[0] <= 1'b1;
    end else begin
      for (int index = 0; index < NUM_COUNTERS; index++)
        selected[index] <= counter_used(index) && select_index_next == 8'(index);
    end
  end

  // lfsr state to count, a table in block ram
  (* ram_style = "block" *)
  logic [PENDING_BITS-1:0] count_rom [2**PENDING_BITS];

  initial begin
    logic [PENDING_BITS-1:0] state;
    state = '0;
    count_rom[2**PENDING_BITS-1] = '1;
    for (int step = 0; step <= PENDING_MAX; step++) begin
      count_rom[state] = PENDING_BITS'(step);
      state            = lfsr_step(state);
    end
  end

  // pending counts are lfsr counters
  // A step is a shift and one xnor, about one LUT per counter where a binary
  // increment would take seven. A take clears the state with the flops'
  // synchronous reset and hands over the event of the same cycle on its own, and
  // the fold turns the state back into a number through a table.
  wire  [NUM_COUNTERS-1:0][PENDING_BITS-1:0] pending;
  logic [PENDING_BITS-1:0]                   pending_select;
  logic                                      event_select;

  for (genvar index = 0; index < NUM_COUNTERS; index++) begin : counts
    if (counter_used(index)) begin : used
      logic                    take;
      logic                    step;
      logic [PENDING_BITS-1:0] state;

      assign take           = issue_fold && selected[index];
      assign step           = event_pulse[index];
      assign pending[index] = state;

      always_ff @(posedge clk) begin
        if (rst || take) state <= '0;
        else if (step)   state <= lfsr_step(state);
      end

`ifndef SYNTHESIS
      always_ff @(posedge clk) begin
        if (!rst && !take && step)
          assert (count_rom[state] < PENDING_BITS'(PENDING_MAX))
            else $error("stats: pending count of counter %0d saturated", index);
      end
`endif
    end else begin : unused
      assign pending[index] = '0;
    end
  end

  always_comb begin
    pending_select = '0;
    event_select   = 1'b0;
    for (int index = 0; index < NUM_COUNTERS; index++) begin
      pending_select |= selected[index] ? pending[index] : '0;
      event_select   |= selected[index] && event_pulse[index];
    end
  end

  // pipeline: select, ram read, ram output register, add and write
  logic [47:0]             memory [NUM_COUNTERS];
  logic [47:0]             memory_q;
  logic [47:0]             base;
  logic                    stage1_valid;
  logic                    stage1_host;
  logic                    stage1_fresh;
  logic [7:0]              stage1_index;
  logic [PENDING_BITS-1:0] stage1_pending;
  logic                    stage1_event;
  logic                    stage2_valid;
  logic                    stage2_host;
  logic [7:0]              stage2_index;
  logic [PENDING_BITS-1:0] stage2_count;
  logic                    stage2_event;
  logic [47:0]             sum;

  always_ff @(posedge clk) begin
    memory_q     <= memory[select_index];
    stage2_count <= count_rom[stage1_pending];
  end

  // first pass after reset: the ram still holds old counts, so a counter not yet
  // visited counts from zero
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= issue_fold || issue_host;
      stage2_valid <= stage1_valid;
    end
    stage1_host    <= issue_host;
    stage1_fresh   <= first_pass && (issue_fold || host_index >= fold_index);
    stage1_index   <= select_index;
    stage1_pending <= pending_select;
    stage1_event   <= event_select;
    stage2_host    <= stage1_host;
    stage2_index   <= stage1_index;
    stage2_event   <= stage1_event;
    base           <= stage1_fresh ? '0 : memory_q;
  end

  assign sum = base + 48'(stage2_count) + 48'(stage2_event);

  always_ff @(posedge clk) begin
    if (stage2_valid && !stage2_host) memory[stage2_index] <= sum;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_done  <= 1'b0;
      read_value <= '0;
    end else begin
      read_done <= stage2_valid && stage2_host;
      if (stage2_valid && stage2_host) read_value <= sum;
    end
  end

endmodule
