#!/usr/bin/env python3
"""Write the partition with its survivor 9, and a control copy.

Sign-off names the survivor after the net u_lane.u_held_gate.test_enable,
but its netlist inverts that net at pin SE of u_load_gate.u_gate, so the
registers that hold a key load are clocked in every functional cycle. The
spine changes the key-load fields only in the edge that raises kl_valid,
so the held load should not change. The control inverts the gate's enable
instead, which keeps the previous load's fields under a new kl_valid, and
must differ.
"""
import argparse
import pathlib
import sys

LOAD_GATE = """  tlee_icg u_load_gate (
    .clk         (clk),
    .enable      (kl_valid),
    .test_enable (scan_en),
"""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("mutant")
    parser.add_argument("control")
    options = parser.parse_args()
    text = pathlib.Path(options.source).read_text()
    if text.count(LOAD_GATE) != 1:
        sys.exit("load_gate_test_enable: the key-load gate of the partition was not found once")
    mutant = LOAD_GATE.replace("(scan_en)", "(!scan_en)")
    control = LOAD_GATE.replace("(kl_valid)", "(!kl_valid)")
    pathlib.Path(options.mutant).write_text(text.replace(LOAD_GATE, mutant))
    pathlib.Path(options.control).write_text(text.replace(LOAD_GATE, control))


if __name__ == "__main__":
    main()
