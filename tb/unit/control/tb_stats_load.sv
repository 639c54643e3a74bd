// every counter pulses in every cycle while host reads arrive every +interval
// cycles. At the qspi rate (about 90 cycles) no pending count may saturate; at
// an interval of 3 the fold never runs and the saturation assertion must fire.
module tb_stats_load;
  import dedup_pkg::*;

  logic clk = 1'b0;
  logic rst = 1'b1;
  int   interval;
  int   cycles;
  int   reads = 0;
  int   wrong = 0;

  logic [NUM_TAPS-1:0][LANE_EVENTS-1:0]  lane_events = '1;
  logic [NUM_PORTS-1:0][PORT_EVENTS-1:0] port_events = '1;
  logic [TABLE_EVENTS-1:0]               table_events = '1;
  logic                                  read_start = 1'b0;
  logic [7:0]                            read_index = '0;
  logic                                  read_done;
  logic [47:0]                           read_value;
  longint                                events_seen = 0;

  always #5.333 clk = ~clk;

  stats_counters dut (
    .clk          (clk),
    .rst          (rst),
    .lane_events  (lane_events),
    .port_events  (port_events),
    .table_events (table_events),
    .read_start   (read_start),
    .read_index   (read_index),
    .read_done    (read_done),
    .read_value   (read_value)
  );

  // each counter has seen one event per cycle since reset ended
  always @(posedge clk) begin
    if (rst) events_seen <= 0;
    else     events_seen <= events_seen + 1;
    if (read_done) begin
      reads <= reads + 1;
      if (read_value + 48'd8 < 48'(events_seen) || read_value > 48'(events_seen)) wrong <= wrong + 1;
    end
  end

  initial begin
    if (!$value$plusargs("interval=%d", interval)) interval = 90;
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 20000;
    repeat (4) @(posedge clk);
    #1 rst = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      read_start = cycle % interval == 0;
      read_index = 8'($urandom_range(TABLE_COUNTER_BASE + TABLE_EVENTS - 1));
      if (int'(read_index[3:0]) >= (int'(read_index) < PORT_COUNTER_BASE ? LANE_EVENTS : PORT_EVENTS))
        read_index = 8'd0;
    end
    $display("stats load: interval %0d, %0d reads, %0d wrong", interval, reads, wrong);
    if (wrong != 0) $fatal(1, "stats load: wrong counter values");
    $finish;
  end
endmodule
