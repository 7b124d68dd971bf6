#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# mutate.py
# Copies of the RTL with one mutant applied
# -----------------------------------------------------------------------------

import argparse
import os
import shutil
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

# =============================================================================
# Mutants
# =============================================================================

# Each mutant is one edit of one RTL file: the text to find, exactly once, and
# its replacement. An inverted register output also feeds the register's own
# hold path, as when the inversion sits on the flip-flop's Q pin.
D_BLOCK_INSTRUMENT = "      d_instrument <= c_instrument;\n"
D_BLOCK_STATUS     = "      d_status     <= c_status;\n"
D_BLOCK_DELAY      = "      d_delay      <= c_delay;\n"
C_BLOCK_INSERT     = "      c_insert     <= b_insert;\n"
D_BLOCK_END        = "  // ===========================================================================\n  // Stage D: cycles 12 to 15\n"
D_GATE             = "  clock_gate u_stage_d_gate (\n"


def inverted_output(name, width, bit, source, enable):
    mask = f"{width}'d{1 << bit}"
    return (f"  logic [{width - 1}:0] {name}_q;\n\n"
            f"  always_ff @(posedge clk) begin\n"
            f"    {name}_q <= ({enable}) ? {source} : {name};\n"
            f"  end\n\n"
            f"  assign {name} = {name}_q ^ {mask};\n\n")


MUTANTS = {
    "d_instrument_q3": {
        "text": "d_instrument[3] inverted at its flip-flop output",
        "file": "rtl/ingress_decoder.sv",
        "edits": [
            (D_BLOCK_INSTRUMENT, ""),
            (D_GATE, inverted_output("d_instrument", 6, 3, "c_instrument", "phase == 2'd3") + D_GATE),
        ],
    },
    "d_status_q2": {
        "text": "d_status[2] inverted at its flip-flop output",
        "file": "rtl/ingress_decoder.sv",
        "edits": [
            (D_BLOCK_STATUS, ""),
            (D_GATE, inverted_output("d_status", 3, 2, "c_status", "phase == 2'd3") + D_GATE),
        ],
    },
    "d_delay_phase2": {
        "text": "d_delay loaded in phase 2 instead of phase 3",
        "file": "rtl/ingress_decoder.sv",
        "edits": [
            (D_BLOCK_DELAY, ""),
            (D_GATE, "  always_ff @(posedge clk) begin\n    if (phase == 2'd2) begin\n"
                     "      d_delay <= c_delay;\n    end\n  end\n\n" + D_GATE),
        ],
    },
    "c_insert_q": {
        "text": "c_insert inverted at its flip-flop output",
        "file": "rtl/ingress_decoder.sv",
        "edits": [
            (C_BLOCK_INSERT, ""),
            ("  clock_gate u_stage_c_gate (\n",
             "  logic c_insert_q;\n\n"
             "  always_ff @(posedge clk) begin\n"
             "    c_insert_q <= (phase == 2'd3) ? b_insert : c_insert;\n"
             "  end\n\n"
             "  assign c_insert = ~c_insert_q;\n\n"
             "  clock_gate u_stage_c_gate (\n"),
        ],
    },
    "root_found_phase2": {
        "text": "root_found_q loaded in phase 2 instead of phase 3",
        "file": "rtl/best_price_descender.sv",
        "edits": [
            ("    end else if (phase == 2'd3) begin\n      root_found_q <= root_found;\n",
             "    end else if ({phase[1], ~phase[0]} == 2'd3) begin\n      root_found_q <= root_found;\n"),
        ],
    },
    "mid_fresh_reset": {
        "text": "mid_fresh set instead of cleared by reset",
        "file": "rtl/update_walker.sv",
        "edits": [
            ("      mid_fresh   <= 1'b0;\n      root_reject <= 1'b0;\n",
             "      mid_fresh   <= 1'b1;\n      root_reject <= 1'b0;\n"),
        ],
    },

    # Seen at the ports: the proof must fail on it
    "d_instrument_out3": {
        "text": "d_instrument[3] inverted after its flip-flop, hold path intact",
        "file": "rtl/ingress_decoder.sv",
        "edits": [
            (D_BLOCK_INSTRUMENT, "      d_instrument_q <= c_instrument;\n"),
            ("  logic stage_d_clk;\n",
             "  logic stage_d_clk;\n  logic [5:0] d_instrument_q;\n\n"
             "  assign d_instrument = d_instrument_q ^ 6'd8;\n\n"),
        ],
    },
}

# =============================================================================
# Main
# =============================================================================


def main():
    parser = argparse.ArgumentParser(description="Writes a copy of the RTL with one mutant.")
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", default="rtl", help="folder of the RTL, from the repository root")
    arguments = parser.parse_args()

    mutant = MUTANTS[arguments.mutant]
    source = os.path.join(ROOT, arguments.rtl)
    os.makedirs(arguments.out, exist_ok=True)
    for name in sorted(os.listdir(source)):
        if name.endswith(".sv"):
            shutil.copy(os.path.join(source, name), os.path.join(arguments.out, name))

    path = os.path.join(arguments.out, os.path.basename(mutant["file"]))
    with open(path) as handle:
        text = handle.read()
    for old, new in mutant["edits"]:
        if text.count(old) != 1:
            sys.exit(f"{arguments.mutant}: edit target found {text.count(old)} times in {mutant['file']}")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)
    print(f"{arguments.mutant}: {mutant['text']} ({mutant['file']})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
