module reg_file
  import dedup_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   rst_board,

  input  logic                                   request_toggle,
  input  logic                                   request_write,
  input  logic [15:0]                            request_address,
  input  logic [31:0]                            request_data,
  output logic                                   response_toggle,
  output bus_status_t                            response_status,
  output logic [31:0]                            response_data,
  output logic                                   in_reset,

  output logic                                   counter_read,
  output logic [7:0]                             counter_index,
  input  logic                                   counter_done,
  input  logic [47:0]                            counter_value,

  output logic                                   mdio_start,
  output logic                                   mdio_read,
  output logic [4:0]                             mdio_phy,
  output logic [4:0]                             mdio_register,
  output logic [15:0]                            mdio_data,
  input  logic                                   mdio_busy,
  input  logic [15:0]                            mdio_read_data,

  output logic [1:0]                             phy_reset,
  output logic                                   irq,
  output logic                                   core_reset_req,
  output logic [NUM_TAPS-1:0]                    lane_enable,
  output logic [NUM_TAPS-1:0]                    lane_reset,
  output logic [NUM_TAPS-1:0][MASK_BITS-1:0]     lane_mask,
  output blank_t [NUM_TAPS-1:0][NUM_BLANKS-1:0]  lane_blank,
  output logic [NUM_TAPS-1:0][NUM_PORTS-1:0]     lane_egress,
  output logic [LEN_BITS-1:0]                    max_frame,
  output logic [15:0]                            window,
  output logic                                   clear_req,
  output logic [NUM_PORTS-1:0]                   tx_hold,
  output logic [NUM_PORTS-1:0][1:0]              link_source,
  output logic [NUM_PORTS-1:0][4:0]              tool_phy,
  output logic                                   link_write,

  input  logic                                   pll_lock,
  input  logic [NUM_TAPS-1:0]                    tap_clk_ok,
  input  logic [NUM_TAPS-1:0]                    lane_in_reset,
  input  logic [NUM_PORTS-1:0]                   link_up,
  input  logic                                   clear_busy,
  input  logic [15:0]                            now_us
);

  localparam int EVENT_BITS = NUM_TAPS + NUM_PORTS;

  // board reset in the core clock
  // The crossing flops and the acknowledge side see only the board reset. A core
  // reset of them would make a toggle edge that the slave takes as an acknowledge.
  logic rst_board_core;

  control_sync #(.RESET_VALUE(1'b1)) board_release (
    .clk (clk),
    .rst (rst_board),
    .d   (1'b0),
    .q   (rst_board_core)
  );

  logic request_sync;
  logic pll_lock_sync;

  control_sync toggle_sync (
    .clk (clk),
    .rst (rst_board_core),
    .d   (request_toggle),
    .q   (request_sync)
  );

  control_sync lock_sync (
    .clk (clk),
    .rst (rst_board_core),
    .d   (pll_lock),
    .q   (pll_lock_sync)
  );

  // reset level for the slave, from a flop
  always_ff @(posedge clk) in_reset <= rst | core_reset_req;

  // request intake
  // The seen flop is loaded from the synchronized toggle in every reset cycle, so
  // the end of a reset never looks like a new request.
  typedef enum logic [1:0] {
    IDLE,
    EXECUTE,
    COUNTER_WAIT
  } state_t;

  state_t      state;
  logic        request_seen;
  logic        write;
  logic [15:0] address;
  logic [31:0] data;
  logic        accept;

  assign accept = state == IDLE && request_sync != request_seen && !core_reset_req;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      request_seen <= request_sync;
      write        <= 1'b0;
      address      <= '0;
      data         <= '0;
    end else begin
      if (accept) begin
        state        <= EXECUTE;
        request_seen <= request_sync;
        write        <= request_write;
        address      <= request_address;
        data         <= request_data;
      end else if (state == EXECUTE && counter_read) begin
        state <= COUNTER_WAIT;
      end else if (state == EXECUTE) begin
        state <= IDLE;
      end else if (state == COUNTER_WAIT && counter_done) begin
        state <= IDLE;
      end
    end
  end

  // address decode
  logic       is_lane;
  logic [2:0] lane;
  logic [3:0] lane_offset;
  logic       is_counter;
  logic       counter_used;
  logic       executing;

  assign lane          = address[6:4];
  assign lane_offset   = address[3:0];
  assign is_lane       = address[15:7] == 9'(REG_LANE_BASE >> 7)
                         && lane_offset <= 4'(LANE_REG_APPLIED_B);
  assign counter_index = address[8:1];
  assign is_counter    = address[15:9] == 7'(REG_COUNTER_BASE >> 9) && counter_index < 8'(NUM_COUNTERS);
  assign executing     = state == EXECUTE && !rst;

  always_comb begin
    if (counter_index < 8'(PORT_COUNTER_BASE))
      counter_used = counter_index[3:0] < 4'(LANE_EVENTS);
    else if (counter_index < 8'(TABLE_COUNTER_BASE))
      counter_used = counter_index[3:0] < 4'(PORT_EVENTS);
    else
      counter_used = counter_index[3:0] < 4'(TABLE_EVENTS);
  end

  assign counter_read = executing && !write && is_counter && !address[0] && counter_used;

  // registers
  logic [31:0]           scratch;
  logic [31:0]           mdio_command;
  logic [EVENT_BITS-1:0] events;
  logic [EVENT_BITS-1:0] irq_enable;
  logic [15:0]           snapshot_high;
  logic [NUM_TAPS-1:0]   clk_ok_last;
  logic [NUM_PORTS-1:0]  link_last;
  logic [EVENT_BITS-1:0] event_set;
  logic                  window_ok;
  logic                  max_frame_ok;
  logic                  link_source_ok;
  blank_t                blank_staged [NUM_TAPS][NUM_BLANKS];
  blank_t                blank_applied [NUM_TAPS][NUM_BLANKS];
  bus_status_t           write_status;

  assign window_ok    = data[31:16] == 16'd0 && data[15:0] >= WINDOW_MIN && data[15:0] <= WINDOW_MAX;
  assign max_frame_ok = data[31:11] == 21'd0 && data[10:0] >= 11'(MAX_FRAME_MIN)
                        && data[10:0] <= 11'(MAX_FRAME_MAX);

  always_comb begin
    link_source_ok = 1'b1;
    for (int port = 0; port < NUM_PORTS; port++)
      if (data[2*port +: 2] == 2'd3) link_source_ok = 1'b0;
  end

  always_comb begin
    write_status = BUS_OK;
    if (is_lane) begin
      if (lane_offset >= 4'(LANE_REG_APPLIED_A)) write_status = BUS_ADDRESS;
    end else begin
      case (address)
        REG_RESET, REG_LANE_ENABLE, REG_PHY_RESET, REG_EVENTS, REG_IRQ_ENABLE, REG_SCRATCH,
        REG_TOOL_PHY, REG_BLANK_APPLY: ;
        REG_WINDOW:    if (!window_ok) write_status = BUS_RANGE;
        REG_MAX_FRAME: if (!max_frame_ok) write_status = BUS_RANGE;
        REG_MDIO_CMD:  if (mdio_busy) write_status = BUS_RANGE;
        REG_LINK_SOURCE: if (!link_source_ok) write_status = BUS_RANGE;
        default:       write_status = BUS_ADDRESS;
      endcase
    end
  end

  logic write_ok;

  assign write_ok = executing && write && write_status == BUS_OK;

  // write strobes
  // A write lands in the cycle after it executes, from one strobe flop per
  // register, to keep the address and range decode out of the register enables.
  // data holds until the next request is accepted, which is in that same cycle
  // at the earliest, so the registers still load the written value.
  logic [NUM_TAPS-1:0] write_mask;
  logic [NUM_TAPS-1:0] write_egress;
  logic [NUM_BLANKS-1:0] write_blank [NUM_TAPS];
  logic                write_apply;
  logic                write_reset;
  logic                write_window;
  logic                write_max_frame;
  logic                write_lane_enable;
  logic                write_mdio;
  logic                write_phy_reset;
  logic                write_events;
  logic                write_irq_enable;
  logic                write_scratch;
  logic                write_link_source;
  logic                write_tool_phy;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_mask        <= '0;
      write_egress      <= '0;
      write_apply       <= 1'b0;
      for (int index = 0; index < NUM_TAPS; index++) write_blank[index] <= '0;
      write_reset       <= 1'b0;
      write_window      <= 1'b0;
      write_max_frame   <= 1'b0;
      write_lane_enable <= 1'b0;
      write_mdio        <= 1'b0;
      write_phy_reset   <= 1'b0;
      write_events      <= 1'b0;
      write_irq_enable  <= 1'b0;
      write_scratch     <= 1'b0;
      write_link_source <= 1'b0;
      write_tool_phy    <= 1'b0;
    end else begin
      for (int index = 0; index < NUM_TAPS; index++) begin
        write_mask[index]   <= write_ok && is_lane && lane == 3'(index)
                               && lane_offset == 4'(LANE_REG_MASK);
        write_egress[index] <= write_ok && is_lane && lane == 3'(index)
                               && lane_offset == 4'(LANE_REG_EGRESS);
        for (int range = 0; range < NUM_BLANKS; range++)
          write_blank[index][range] <= write_ok && is_lane && lane == 3'(index)
                                       && lane_offset == 4'(LANE_REG_BLANK_A + range);
      end
      write_apply       <= write_ok && address == REG_BLANK_APPLY;
      write_reset       <= write_ok && address == REG_RESET;
      write_window      <= write_ok && address == REG_WINDOW;
      write_max_frame   <= write_ok && address == REG_MAX_FRAME;
      write_lane_enable <= write_ok && address == REG_LANE_ENABLE;
      write_mdio        <= write_ok && address == REG_MDIO_CMD;
      write_phy_reset   <= write_ok && address == REG_PHY_RESET;
      write_events      <= write_ok && address == REG_EVENTS;
      write_irq_enable  <= write_ok && address == REG_IRQ_ENABLE;
      write_scratch     <= write_ok && address == REG_SCRATCH;
      write_link_source <= write_ok && address == REG_LINK_SOURCE;
      write_tool_phy    <= write_ok && address == REG_TOOL_PHY;
    end
  end

  // tap clock lost and tool link changed
  // The last values follow the inputs during reset, so a reset raises no event.
  assign event_set = {link_up ^ link_last, clk_ok_last & ~tap_clk_ok};

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_enable    <= '1;
      lane_reset     <= '0;
      tx_hold        <= '0;
      clear_req      <= 1'b0;
      core_reset_req <= 1'b0;
      window         <= WINDOW_DEF;
      max_frame      <= LEN_BITS'(MAX_FRAME_DEF);
      mdio_command   <= '0;
      phy_reset      <= '0;
      events         <= '0;
      irq_enable     <= '0;
      scratch        <= '0;
      link_source    <= LINK_SOURCE_DEF;
      clk_ok_last    <= tap_clk_ok;
      link_last      <= link_up;
      irq            <= 1'b0;
      for (int index = 0; index < NUM_TAPS; index++) begin
        lane_mask[index]   <= '1;
        lane_egress[index] <= '1;
        for (int range = 0; range < NUM_BLANKS; range++) begin
          blank_staged[index][range]  <= '0;
          blank_applied[index][range] <= '0;
        end
      end
      for (int port = 0; port < NUM_PORTS; port++) tool_phy[port] <= TOOL_PHY_DEF[8*port +: 5];
    end else begin
      clear_req   <= 1'b0;
      clk_ok_last <= tap_clk_ok;
      link_last   <= link_up;
      events      <= events | event_set;
      irq         <= |(events & irq_enable);

      for (int index = 0; index < NUM_TAPS; index++) begin
        if (write_mask[index])   lane_mask[index]   <= data[MASK_BITS-1:0];
        if (write_egress[index]) lane_egress[index] <= data[NUM_PORTS-1:0];
        for (int range = 0; range < NUM_BLANKS; range++)
          if (write_blank[index][range])
            blank_staged[index][range] <= {data[31], data[26:16], data[10:0]};
        for (int range = 0; range < NUM_BLANKS; range++)
          if (write_apply && data[index]) blank_applied[index][range] <= blank_staged[index][range];
      end

      if (write_reset) begin
        lane_reset     <= data[7:0];
        tx_hold        <= data[9:8];
        clear_req      <= data[16];
        core_reset_req <= data[31];
      end
      if (write_window)      window       <= data[15:0];
      if (write_max_frame)   max_frame    <= data[LEN_BITS-1:0];
      if (write_lane_enable) lane_enable  <= data[NUM_TAPS-1:0];
      if (write_mdio)        mdio_command <= {data[31:16], 5'd0, data[10:0]};
      if (write_phy_reset)   phy_reset    <= data[1:0];
      if (write_events)      events       <= (events & ~data[EVENT_BITS-1:0]) | event_set;
      if (write_irq_enable)  irq_enable   <= data[EVENT_BITS-1:0];
      if (write_scratch)     scratch      <= data;
      if (write_link_source) link_source  <= data[2*NUM_PORTS-1:0];
      if (write_tool_phy)
        for (int port = 0; port < NUM_PORTS; port++) tool_phy[port] <= data[8*port +: 5];
    end
  end

  for (genvar index = 0; index < NUM_TAPS; index++) begin : g_blank
    for (genvar range = 0; range < NUM_BLANKS; range++) begin : g_range
      assign lane_blank[index][range] = blank_applied[index][range];
    end
  end

  assign mdio_start    = write_mdio;
  assign mdio_register = data[4:0];
  assign mdio_phy      = data[9:5];
  assign mdio_read     = data[10];
  assign mdio_data     = data[31:16];

  assign link_write = write_link_source || write_tool_phy;

  // read data
  logic [31:0] read_data;
  logic        read_mapped;
  blank_t      read_blank;

  function automatic logic [31:0] blank_register(blank_t value);
    return {value.anchor, 4'd0, value.length, 5'd0, value.offset};
  endfunction

  always_comb begin
    read_data   = '0;
    read_mapped = 1'b1;
    read_blank  = lane_offset[2] ? blank_applied[lane][lane_offset[0]]
                                 : blank_staged[lane][lane_offset[0]];
    if (is_lane) begin
      case (lane_offset)
        4'(LANE_REG_MASK):   read_data[MASK_BITS-1:0] = lane_mask[lane];
        4'(LANE_REG_EGRESS): read_data[NUM_PORTS-1:0] = lane_egress[lane];
        default:             read_data = blank_register(read_blank);
      endcase
    end else if (is_counter) begin
      if (address[0]) read_data[15:0] = snapshot_high;
    end else begin
      case (address)
        REG_ID:          read_data = ID_VALUE;
        REG_STATUS:      read_data = {lane_in_reset, 6'd0, link_up, tap_clk_ok, 6'd0,
                                      clear_busy, pll_lock_sync};
        REG_RESET:       read_data = {15'd0, clear_req | clear_busy, 6'd0, tx_hold, lane_reset};
        REG_WINDOW:      read_data[15:0] = window;
        REG_MAX_FRAME:   read_data[LEN_BITS-1:0] = max_frame;
        REG_LANE_ENABLE: read_data[NUM_TAPS-1:0] = lane_enable;
        REG_TIME:        read_data[15:0] = now_us;
        REG_BLANK_APPLY: ;
        REG_MDIO_CMD:    read_data = mdio_command;
        REG_MDIO_STATUS: read_data = {mdio_busy, 15'd0, mdio_read_data};
        REG_PHY_RESET:   read_data[1:0] = phy_reset;
        REG_EVENTS:      read_data[EVENT_BITS-1:0] = events;
        REG_IRQ_ENABLE:  read_data[EVENT_BITS-1:0] = irq_enable;
        REG_SCRATCH:     read_data = scratch;
        REG_LINK_SOURCE: read_data[2*NUM_PORTS-1:0] = link_source;
        REG_TOOL_PHY:
          for (int port = 0; port < NUM_PORTS; port++) read_data[8*port +: 5] = tool_phy[port];
        default:         read_mapped = 1'b0;
      endcase
    end
  end

  // counter snapshot
  // The low word goes straight into the response, so only the high word is kept.
  // A read of an unused index latches zero.
  always_ff @(posedge clk) begin
    if (rst)
      snapshot_high <= '0;
    else if (state == COUNTER_WAIT && counter_done)
      snapshot_high <= counter_value[47:32];
    else if (executing && !write && is_counter && !address[0] && !counter_used)
      snapshot_high <= '0;
  end

  // acknowledge, kept through a core reset
  // The response and its toggle change only together, on one edge, and only for a
  // request that was carried out in full.
  logic respond;

  assign respond = (executing && !counter_read)
                || (state == COUNTER_WAIT && counter_done && !rst);

  always_ff @(posedge clk or posedge rst_board_core) begin
    if (rst_board_core) begin
      response_toggle <= 1'b0;
      response_status <= BUS_OK;
      response_data   <= '0;
    end else if (respond) begin
      response_toggle <= ~response_toggle;
      if (state == COUNTER_WAIT) begin
        response_status <= BUS_OK;
        response_data   <= counter_value[31:0];
      end else if (write) begin
        response_status <= write_status;
        response_data   <= '0;
      end else begin
        response_status <= bus_status_t'(read_mapped ? BUS_OK : BUS_ADDRESS);
        response_data   <= read_data;
      end
    end
  end

endmodule
