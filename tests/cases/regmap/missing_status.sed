/ST_COMMAND  = 8'hE4;/d
