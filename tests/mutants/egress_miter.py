#!/usr/bin/env python3
"""Write egress twice for the miter of survivor 99: as it is, and with the
survivor or its control (line_valid_reset.py). Both copies take mask_mem's
pins to ports in the same way, so the miter compares them at the macro and
gives both the same read data.
"""
import argparse
import pathlib
import sys

HEADER_END = """  output logic [255:0]         eg_data
);
"""

PORTS = """  output logic [255:0]         eg_data,

  output logic                 mem_enable,
  output logic                 mem_write_pin,
  output logic [PEER_BITS-1:0] mem_address,
  output logic [255:0]         mem_write_data,
  input  logic [255:0]         mem_read_data
);
"""

MACRO = """  tlee_ram7_64x256 u_mask_mem (
    .clk        (clk),
    .enable     (tag_read | mem_write),
    .write      (mem_write),
    .address    (tag_read ? at_read.peer : (held_valid ? held_peer : at_out.peer)),
    .write_data ({128'd0, held_valid ? held_mask : out_data[0]}),
    .read_data  (mask_read_data)
  );
"""

PINS = """  assign mem_enable = tag_read | mem_write;
  assign mem_write_pin = mem_write;
  assign mem_address = tag_read ? at_read.peer : (held_valid ? held_peer : at_out.peer);
  assign mem_write_data = {128'd0, held_valid ? held_mask : out_data[0]};
  assign mask_read_data = mem_read_data;
"""


def with_pins(text, name):
    for old in (HEADER_END, MACRO, "module tlee_egress\n"):
        if text.count(old) != 1:
            sys.exit("egress_miter: a part of egress was not found once")
    text = text.replace(HEADER_END, PORTS).replace(MACRO, PINS)
    return text.replace("module tlee_egress\n", "module %s\n" % name)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("changed")
    parser.add_argument("output")
    options = parser.parse_args()
    golden = with_pins(pathlib.Path(options.source).read_text(), "tlee_egress_golden")
    changed = with_pins(pathlib.Path(options.changed).read_text(), "tlee_egress_changed")
    pathlib.Path(options.output).write_text(golden + "\n" + changed)


if __name__ == "__main__":
    main()
