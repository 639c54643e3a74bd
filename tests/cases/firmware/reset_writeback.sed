s/\*held = value \& HELD_FIELDS;/*held = value;/
