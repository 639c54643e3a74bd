s/WINDOW_MAX = 16'd30000;/WINDOW_MAX = 16'd30000;\n  localparam logic [15:0] WINDOW_STEP = 16'd10;\n  localparam logic [15:0] REG_DEBUG = 16'h0010;/
