#!/usr/bin/env python3
# ============================================================================
# groute_overflow.py
# Gate before detailed routing: the last global route must end without overflow
# ============================================================================

import re
import sys

# The global router prints a congestion table after every run. The last one
# in the log is the one that the saved database carries.
TOTAL_LINE = re.compile(r"^Total\s+(\d+)\s+(\d+)\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$")


def last_overflow(text):
    """Total overflow of the last congestion table, or None without one."""
    tables = text.split("Final congestion report")
    if len(tables) < 2:
        return None
    for line in tables[-1].splitlines():
        match = TOTAL_LINE.match(line.strip())
        if match:
            return int(match.group(5))
    return None


def main(argv):
    if len(argv) != 2:
        print("usage: groute_overflow.py LOG", file=sys.stderr)
        return 2
    try:
        with open(argv[1], encoding="utf-8", errors="replace") as handle:
            text = handle.read()
    except OSError as error:
        print(f"groute_overflow: FAIL: {error}")
        return 1
    overflow = last_overflow(text)
    if overflow is None:
        print(f"groute_overflow: FAIL: no congestion table with a total in {argv[1]}")
        return 1
    if overflow > 0:
        print(f"groute_overflow: FAIL: global route ends with an overflow of {overflow}; "
              "detailed routing is not started")
        return 1
    print("groute_overflow: PASS: global route ends without overflow")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
