s/if (state == RX_IDLE \&\& rx_dv \&\& !captured_rise\[4\]) begin/if (1'b0) begin/
