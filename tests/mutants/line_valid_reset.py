#!/usr/bin/env python3
"""Write egress with the top's survivor 99, and a control copy.

The survivor leaves the first stage of the beat line out of the reset, so
its valid bit is kept while rst_n is low. The packer's note is empty from
the second edge of a core reset on and that stage takes it at the third, so
after a reset of at least 4 cycles the kept bit travels with a note that
sends nothing. The control leaves ready_seen out of the reset instead,
which counts credits before ig_ready has risen again, and must differ.
"""
import argparse
import pathlib
import sys

LINE_RESET = """      for (int s = 0; s < LINE; s++) begin
        line_valid[s] <= 1'b0;
"""

READY_SEEN = """    if (!rst_n) begin
      ready_seen <= 1'b0;
    end else begin
      ready_seen <= ready_seen | ig_ready;
    end
"""


def replace_once(text, old, new):
    if text.count(old) != 1:
        sys.exit("line_valid_reset: a part of egress was not found once")
    return text.replace(old, new)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("mutant")
    parser.add_argument("control")
    options = parser.parse_args()
    text = pathlib.Path(options.source).read_text()
    mutant = replace_once(text, LINE_RESET, LINE_RESET.replace("int s = 0", "int s = 1"))
    control = replace_once(text, READY_SEEN, "    ready_seen <= ready_seen | ig_ready;\n")
    pathlib.Path(options.mutant).write_text(mutant)
    pathlib.Path(options.control).write_text(control)


if __name__ == "__main__":
    main()
