#!/usr/bin/env python3
"""Plant a collation parity fault in copies of the key assembler."""

import argparse
import pathlib
import sys

SOURCES = ["rtl/rp_key_asm.sv", "rtl/rp_key_coll.sv"]

# name: (file, text, replacement)
PLANTS = {
    # every operation's first character counts, numeric ones included
    "any-operation": (
        "rtl/rp_key_asm.sv",
        "  assign first_counted  = frag_op.kind == OP_STRING && frag_op.chars != 2'd0;\n",
        "  assign first_counted  = frag_op.valid;\n",
    ),
    # the second port counts past the end of an odd string
    "second-past-end": (
        "rtl/rp_key_asm.sv",
        "  assign second_counted = frag_op.kind == OP_STRING && frag_op.chars == 2'd2;\n",
        "  assign second_counted = frag_op.kind == OP_STRING && frag_op.chars != 2'd0;\n",
    ),
    # only the row's last operation reaches key_error
    "last-operation-only": (
        "rtl/rp_key_asm.sv",
        "      key_error <= row_error;\n",
        "      key_error <= place_error;\n",
    ),
    # the check taken from the EBR outputs in the lookup stage in every
    # cycle, where a stall holds the next row's first operation
    "check-at-lookup": (
        "rtl/rp_key_asm.sv",
        "  always_ff @(posedge core_clk or posedge core_rst)\n"
        "    if (core_rst) coll_error <= 1'b0;\n"
        "    else coll_error <= advance && entry_failed;\n"
        "\n"
        "  always_ff @(posedge core_clk)\n"
        "    if (advance)\n"
        "      coll_error_addr <= {frag_op.collation, first_failed ? frag_chars[1] : frag_chars[0]};\n",
        "  logic look_first_failed, look_second_failed;\n"
        "\n"
        "  assign look_first_failed  = look_op.kind == OP_STRING && look_op.chars != 2'd0\n"
        "                           && (^{first_word[16], first_word[7:0]} || ^{first_word[17], first_word[15:8]});\n"
        "  assign look_second_failed = look_op.kind == OP_STRING && look_op.chars == 2'd2\n"
        "                           && (^{second_word[16], second_word[7:0]} || ^{second_word[17], second_word[15:8]});\n"
        "\n"
        "  always_ff @(posedge core_clk or posedge core_rst)\n"
        "    if (core_rst) coll_error <= 1'b0;\n"
        "    else coll_error <= look_first_failed || look_second_failed;\n"
        "\n"
        "  always_ff @(posedge core_clk)\n"
        "    coll_error_addr <= {look_op.collation, look_first_failed ? look_chars[1] : look_chars[0]};\n",
    ),
    # the configuration image without parity bits
    "no-image-parity": (
        "rtl/rp_key_coll.sv",
        "      bits[20*word +: 18] = stored_word(16'((16*row + word) % 256 + 1));\n",
        "      bits[20*word +: 18] = 18'((16*row + word) % 256 + 1);\n",
    ),
}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("plant", choices=sorted(PLANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()

    target, text, replacement = PLANTS[args.plant]
    args.out.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        source = pathlib.Path(name).read_text()
        if name == target:
            count = source.count(text)
            if count != 1:
                print(f"plant: {args.plant}: the text occurs {count} times in {name}, expected once")
                return 1
            source = source.replace(text, replacement)
        (args.out / pathlib.Path(name).name).write_text(source)
    print(f"plant: {args.plant} written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
