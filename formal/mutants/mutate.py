#!/usr/bin/env python3
import argparse
import pathlib
import sys

MUTANTS = {
    "25": (
        "lfib_command_port.sv",
        "      if (!core_side_ready_synced) begin\n        core_reset_seen <= 1'b1;\n",
        "      if (1'b1) begin\n        core_reset_seen <= 1'b1;\n",
    ),
    "26": (
        "lfib_update_sequencer.sv",
        "      if (holdoff_count == 4'hF) begin\n        broadcast_enabled <= 1'b1;\n",
        "      if (1'b1) begin\n        broadcast_enabled <= 1'b1;\n",
    ),
    # every read of bit 2 of the holdoff counter inverted, as the draw's Q pin; 28_bit0 inverts bit 0, which is not
    # equivalent and must fail the same proof
    "28": (
        "lfib_update_sequencer.sv",
        "  // lanes clear a few cycles later than the shadow, so hold broadcasts off for 16 more cycles\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      holdoff_count <= 4'd0;\n"
        "      broadcast_enabled <= 1'b0;\n"
        "    end else if (clear_done && !broadcast_enabled) begin\n"
        "      holdoff_count <= holdoff_count + 4'd1;\n",
        "  // lanes clear a few cycles later than the shadow, so hold broadcasts off for 16 more cycles\n"
        "  logic [3:0] holdoff_stored;\n"
        "  assign holdoff_count = holdoff_stored ^ 4'b0100;\n"
        "\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      holdoff_stored <= 4'd0;\n"
        "      broadcast_enabled <= 1'b0;\n"
        "    end else if (clear_done && !broadcast_enabled) begin\n"
        "      holdoff_stored <= holdoff_count + 4'd1;\n",
    ),
    "28_bit0": (
        "lfib_update_sequencer.sv",
        "  // lanes clear a few cycles later than the shadow, so hold broadcasts off for 16 more cycles\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      holdoff_count <= 4'd0;\n"
        "      broadcast_enabled <= 1'b0;\n"
        "    end else if (clear_done && !broadcast_enabled) begin\n"
        "      holdoff_count <= holdoff_count + 4'd1;\n",
        "  // lanes clear a few cycles later than the shadow, so hold broadcasts off for 16 more cycles\n"
        "  logic [3:0] holdoff_stored;\n"
        "  assign holdoff_count = holdoff_stored ^ 4'b0001;\n"
        "\n"
        "  always_ff @(posedge clk) begin\n"
        "    if (!rst_n) begin\n"
        "      holdoff_stored <= 4'd0;\n"
        "      broadcast_enabled <= 1'b0;\n"
        "    end else if (clear_done && !broadcast_enabled) begin\n"
        "      holdoff_stored <= holdoff_count + 4'd1;\n",
    ),
    "101": (
        "lfib_update_sequencer.sv",
        "    if (broadcast_fire) begin\n"
        "      bc_table <= operation_table;\n"
        "      bc_addr <= operation_index;\n"
        "      bc_data <= broadcast_codeword;\n"
        "    end\n",
        "    if (broadcast_fire) begin\n"
        "      bc_table <= operation_table;\n"
        "      bc_data <= broadcast_codeword;\n"
        "    end\n"
        "    bc_addr <= operation_index;\n",
    ),
}


def main():
    parser = argparse.ArgumentParser(description="write one mutated copy of an rtl file")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    name, original, mutated = MUTANTS[args.mutant]
    text = (pathlib.Path(args.rtl) / name).read_text()

    # the pattern must stand exactly once, so that an rtl edit stops the flow instead of moving the mutant
    count = text.count(original)
    if count != 1:
        sys.exit(f"mutant {args.mutant}: pattern found {count} times in {name}, expected once")

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / name).write_text(text.replace(original, mutated))
    print(out / name)


if __name__ == "__main__":
    main()
