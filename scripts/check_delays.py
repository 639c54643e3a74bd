#!/usr/bin/env python3
"""Read back the receive input delays from a routed configuration."""

import re
import sys
from pathlib import Path

# eight taps of RXD[3:0] and RX_CTL, each with DELAYG at 39 taps (SCLK_CENTERED)
EXPECTED_INPUTS = 40
CENTERED = "0100111"


def main():
    if len(sys.argv) != 2:
        print("usage: check_delays.py CONFIG")
        return 2
    path = Path(sys.argv[1])
    if not path.is_file():
        print(f"delays: {path} not found")
        return 2
    values = re.findall(r"^word: IOLOGIC[A-D]\.DELAY\.DEL_VALUE ([01]{7})$",
                        path.read_text(), re.M)
    if not values:
        print(f"delays: no DEL_VALUE words in {path}")
        return 2
    centered = values.count(CENTERED)
    other = sorted(set(v for v in values if v not in (CENTERED, "0000000")))
    print(f"delays: {centered} inputs at {int(CENTERED, 2)} taps, "
          f"{values.count('0000000')} at 0, others {other or 'none'}")
    if centered != EXPECTED_INPUTS or other:
        print("delays: 0 passed, 1 failed")
        return 1
    print("delays: 1 passed, 0 failed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
