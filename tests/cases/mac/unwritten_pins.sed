s/assign start_pins   = rise\[4\] \&\& !captured_rise\[4\];/assign start_pins   = 1'b0;/
