module link_poller
  import dedup_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [NUM_PORTS-1:0][1:0] link_source,
  input  logic [NUM_PORTS-1:0][4:0] tool_phy,
  input  logic                      config_written,
  output logic [NUM_PORTS-1:0]      polled_link,

  input  logic                      host_start,
  input  logic                      host_read,
  input  logic [4:0]                host_phy,
  input  logic [4:0]                host_register,
  input  logic [15:0]               host_data,
  output logic                      host_busy,
  output logic [15:0]               host_read_data,

  output logic                      mdio_start,
  output logic                      mdio_read,
  output logic [4:0]                mdio_phy,
  output logic [4:0]                mdio_register,
  output logic [15:0]               mdio_data,
  input  logic                      mdio_busy,
  input  logic [15:0]               mdio_read_data
);

  localparam int         ROUND_BITS = 15;
  localparam logic [4:0] BMSR       = 5'd1;

  // ports read in this round
  logic [ROUND_BITS-1:0] round_timer;
  logic [NUM_PORTS-1:0]  polled;
  logic [NUM_PORTS-1:0]  due;
  logic [NUM_PORTS-1:0]  poll_select;
  logic [4:0]            poll_phy;

  always_comb begin
    poll_select = '0;
    poll_phy    = '0;
    for (int port = NUM_PORTS - 1; port >= 0; port--) begin
      polled[port] = link_source[port] == LINK_POLLED;
      if (due[port] && polled[port]) begin
        poll_select       = '0;
        poll_select[port] = 1'b1;
        poll_phy          = tool_phy[port];
      end
    end
  end

  // bus arbitration, host first
  // A host command waits in its own register while a poll is on the bus, so the
  // host sees only its own operation in MDIO_STATUS.
  logic        host_pending;
  logic        pending_read;
  logic [4:0]  pending_phy;
  logic [4:0]  pending_register;
  logic [15:0] pending_data;
  logic        running;
  logic        running_host;
  logic        running_read;
  logic [4:0]  running_phy;
  logic [4:0]  running_register;
  logic        stale;
  logic        issue_host;
  logic        issue_poll;
  logic        finish;
  logic        status_read;
  logic        status_link;

  // Out of a core reset the master can still be busy with a cut operation. Its
  // result is dropped, because running is clear after the reset, and nothing is
  // issued until it ends.
  assign issue_host = !mdio_busy && host_pending;
  assign issue_poll = !mdio_busy && !host_pending && |poll_select;
  assign finish     = running && !mdio_busy;
  assign host_busy  = host_pending || (running && running_host);

  assign mdio_start    = issue_host || issue_poll;
  assign mdio_read     = issue_host ? pending_read : 1'b1;
  assign mdio_phy      = issue_host ? pending_phy : poll_phy;
  assign mdio_register = issue_host ? pending_register : BMSR;
  assign mdio_data     = pending_data;

  // link status bit, latched low in the phy
  // No phy drives a read of an absent or held address, so the pull-up makes it
  // all ones, which no gigabit phy's BMSR reads. That counts as link down.
  assign status_read = finish && running_read && running_register == BMSR && !stale
                       && !config_written;
  assign status_link = mdio_read_data[2] && mdio_read_data != 16'hFFFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      round_timer      <= '0;
      due              <= '0;
      host_pending     <= 1'b0;
      pending_read     <= 1'b0;
      pending_phy      <= '0;
      pending_register <= '0;
      pending_data     <= '0;
      running          <= 1'b0;
      running_host     <= 1'b0;
      running_read     <= 1'b0;
      running_phy      <= '0;
      running_register <= '0;
      stale            <= 1'b0;
      host_read_data   <= '0;
      polled_link      <= '0;
    end else begin
      round_timer <= round_timer + 1'b1;

      for (int port = 0; port < NUM_PORTS; port++) begin
        if (round_timer == '0 || config_written)
          due[port] <= 1'b1;
        else if (!polled[port] || (issue_poll && poll_select[port]))
          due[port] <= 1'b0;
      end

      // host command
      if (issue_host) host_pending <= 1'b0;
      if (host_start) begin
        host_pending     <= 1'b1;
        pending_read     <= host_read;
        pending_phy      <= host_phy;
        pending_register <= host_register;
        pending_data     <= host_data;
      end

      // operation on the bus
      if (mdio_start) begin
        running          <= 1'b1;
        running_host     <= issue_host;
        running_read     <= mdio_read;
        running_phy      <= mdio_phy;
        running_register <= mdio_register;
        stale            <= config_written;
      end else begin
        if (finish) running <= 1'b0;
        if (config_written) stale <= 1'b1;
      end

      if (finish && running_host && running_read) host_read_data <= mdio_read_data;

      // every read of a polled port's BMSR, the host's too, since it clears the latch
      for (int port = 0; port < NUM_PORTS; port++) begin
        if (!polled[port])
          polled_link[port] <= 1'b0;
        else if (status_read && running_phy == tool_phy[port])
          polled_link[port] <= status_link;
      end
    end
  end

endmodule
