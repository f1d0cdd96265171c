#!/usr/bin/env python3
"""Writes a bad fast view for check_views.py: the fast view with one output's clock-to-output table taken from the
slow view, as a view written with several corners loaded would have it.

Usage: views_mixed.py SLOW.lib FAST.lib OUTPUT.lib [PIN]
"""
import re
import sys


def table(text, pin):
    """The first cell_rise values line of the pin."""
    start = text.index(f'pin("{pin}")')
    match = re.compile(r'cell_rise\([^)]*\) \{\s*index_1\([^)]*\);\s*(values\([^)]*\);)').search(text, start)
    if not match:
        raise SystemExit(f"no cell_rise table for {pin}")
    return match


def main():
    if len(sys.argv) not in (4, 5):
        raise SystemExit(__doc__.strip().splitlines()[-1])
    slow_path, fast_path, output_path = sys.argv[1:4]
    pin = sys.argv[4] if len(sys.argv) == 5 else "hreadyout"
    slow = open(slow_path).read()
    fast = open(fast_path).read()
    slow_values = table(slow, pin).group(1)
    match = table(fast, pin)
    mixed = fast[:match.start(1)] + slow_values + fast[match.end(1):]
    with open(output_path, "w") as output:
        output.write(mixed)
    print(f"views_mixed: {pin} cell_rise of the fast view replaced by the slow view's {slow_values}")


if __name__ == "__main__":
    main()
