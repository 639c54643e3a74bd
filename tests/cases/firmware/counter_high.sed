s/<< 32 | low;/<< 31 | low;/
