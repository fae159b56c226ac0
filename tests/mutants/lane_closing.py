#!/usr/bin/env python3
"""Write the packer with sign-off's top survivor 25, and a control copy.

The survivor holds bit 0 of the lane state low after a close marks the
window's current lanes as closing. Every lane state the packer writes is
LANE_CLEAN (0), LANE_CUR (1) or LANE_CLOSING (2), and a current lane is
made closing there, so the bit is already low and the copy should match
the RTL. The control holds bit 1 low instead, which turns closing lanes
clean, and must differ.
"""
import argparse
import pathlib
import sys

CLOSE_LOOP = """              for (int r = 0; r < 4; r++) begin
                if (lane_n[r] == LANE_CUR) begin
                  b.close_lanes[r] = 1'b1;
                  lane_n[r] = LANE_CLOSING;
                end
              end
"""


def held_low(bit):
    return CLOSE_LOOP.replace(
        "                end\n              end\n",
        "                end\n                lane_n[r][%d] = 1'b0;\n              end\n" % bit,
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("mutant")
    parser.add_argument("control")
    options = parser.parse_args()
    text = pathlib.Path(options.source).read_text()
    if text.count(CLOSE_LOOP) != 1:
        sys.exit("lane_closing: the close loop of the packer was not found once")
    pathlib.Path(options.mutant).write_text(text.replace(CLOSE_LOOP, held_low(0)))
    pathlib.Path(options.control).write_text(text.replace(CLOSE_LOOP, held_low(1)))


if __name__ == "__main__":
    main()
