#!/usr/bin/env python3
"""Plant a row check fault in a copy of the key assembler."""

import argparse
import pathlib
import sys

SOURCE = "rtl/rp_key_asm.sv"

# name: (text, replacement)
PLANTS = {
    # the check comes a cycle late, when the next row's header may have landed
    "late-check": (
        "  assign prep_launch = buf_state[prep_ptr] == FULL;\n",
        "  logic prep_held;\n"
        "\n"
        "  always_ff @(posedge core_clk) prep_held <= buf_state[prep_ptr] == FULL;\n"
        "\n"
        "  assign prep_launch = buf_state[prep_ptr] == FULL && prep_held;\n",
    ),
    # last_columns taken from the buffer's header at row_done, which misses a
    # header written in the row_done cycle
    "stale-columns": (
        "    if (row_we && row_waddr == 5'd0) begin\n"
        "      last_columns <= row_wdata[23:16];\n",
        "    if (row_done) last_columns <= head_columns[wbuf];\n"
        "    if (row_we && row_waddr == 5'd0) begin\n",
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

    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text(source.replace(text, replacement))
    print(f"plant: {args.plant} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
