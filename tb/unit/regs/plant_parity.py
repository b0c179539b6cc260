#!/usr/bin/env python3
"""Plant a collation write fault in a copy of the core registers."""

import argparse
import pathlib
import sys

SOURCE = "rtl/rp_core_regs.sv"

# name: (text, replacement)
PLANTS = {
    # the parity bits of the two weight bytes exchanged
    "swapped-write-parity": (
        "  assign clean_word = {^op_wdata[15:8], ^op_wdata[7:0], op_wdata[15:0]};\n",
        "  assign clean_word = {^op_wdata[7:0], ^op_wdata[15:8], op_wdata[15:0]};\n",
    ),
    # the weight written without its parity bits
    "no-write-parity": (
        "  assign clean_word = {^op_wdata[15:8], ^op_wdata[7:0], op_wdata[15:0]};\n",
        "  assign clean_word = {2'b00, op_wdata[15:0]};\n",
    ),
    # a lane injection written to every lane in one cycle
    "flip-every-lane": (
        "              col_we   <= col_armed;\n",
        "              col_we   <= '1;\n",
    ),
    # the clean word never reaches the lanes left out of a lane injection
    "no-spread": (
        "              if (~col_armed != '0) state <= STATE_SPREAD;\n",
        "",
    ),
}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    text, replacement = PLANTS[args.plant]
    source = pathlib.Path(SOURCE).read_text()
    count = source.count(text)
    if count != 1:
        print(f"plant: {args.plant}: the text occurs {count} times in {SOURCE}, expected once")
        return 1
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / pathlib.Path(SOURCE).name).write_text(source.replace(text, replacement))
    print(f"plant: {args.plant} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
