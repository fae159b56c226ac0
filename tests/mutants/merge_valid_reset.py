#!/usr/bin/env python3
"""Write the GHASH lane with the partition's survivor 98, and a control copy.

The survivor takes merge_valid out of the lane's reset, so that it keeps
following fetch_valid while rst_n is low. fetch_valid is cleared by the
first edge of a reset and merge_valid by the second, so a reset of two
cycles or more should leave no trace. The control takes fetch_valid out of
the reset instead, which lets a slot tapped in the last cycle of a reset
through, and must differ.
"""
import argparse
import pathlib
import sys

READ_STAGE = """    if (!rst_n) begin
      fetch_valid <= 1'b0;
      merge_valid <= 1'b0;
    end else begin
      fetch_valid <= access;
      merge_valid <= fetch_valid;
    end
"""

MERGE_FREE = """    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= access;
    end
    merge_valid <= fetch_valid;
"""

FETCH_FREE = """    if (!rst_n) begin
      merge_valid <= 1'b0;
    end else begin
      merge_valid <= fetch_valid;
    end
    fetch_valid <= access;
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("mutant")
    parser.add_argument("control")
    options = parser.parse_args()
    text = pathlib.Path(options.source).read_text()
    if text.count(READ_STAGE) != 1:
        sys.exit("merge_valid_reset: the read stage of the lane was not found once")
    pathlib.Path(options.mutant).write_text(text.replace(READ_STAGE, MERGE_FREE))
    pathlib.Path(options.control).write_text(text.replace(READ_STAGE, FETCH_FREE))


if __name__ == "__main__":
    main()
