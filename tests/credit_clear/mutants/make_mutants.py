#!/usr/bin/env python3
"""Writes the mutant patches of the CREDIT_ERROR clear in this folder, each against rtl/."""
import os
import shutil
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, "..", "..", ".."))

APB = "apb_regs.sv"
COUNTERS = "credit_counters.sv"
EMITTER = "emitter.sv"
TOP = "biskra_cpe.sv"

DECODE = ("  assign credit_clear = write_access & (word_address == ADDR_IRQ_STATUS)"
          " & apb_pstrb[0] & apb_pwdata[1];\n")
SYNC = ("  sync_bit u_clear_sync (\n    .clk (port_clock),\n    .d   (clear_toggle),\n"
        "    .q   (clear_toggle_core)\n  );\n")
STICKY = "      if (|overflow)\n        credit_error <= 1'b1;\n      else if (clear)\n        credit_error <= 1'b0;\n"

# name, description, file, text, replacement
MUTANTS = [
    ("decode_read", "the clear decoded from a read access",
     APB, DECODE, DECODE.replace("write_access", "read_access")),
    ("decode_any_access", "the clear decoded from any access",
     APB, DECODE, DECODE.replace("write_access", "access")),
    ("decode_pwrite", "the clear decoded from pwrite at every selected edge, not once per access",
     APB, DECODE, DECODE.replace("write_access", "apb_pwrite")),
    ("decode_no_address", "the address term dropped",
     APB, DECODE, DECODE.replace("(word_address == ADDR_IRQ_STATUS) & ", "")),
    ("decode_wrong_address", "the address of DONE in place of IRQ_STATUS",
     APB, DECODE, DECODE.replace("ADDR_IRQ_STATUS", "ADDR_DONE")),
    ("strobe_dropped", "the strobe term dropped",
     APB, DECODE, DECODE.replace("apb_pstrb[0] & ", "")),
    ("strobe_wrong_lane", "strobe 1 in place of strobe 0",
     APB, DECODE, DECODE.replace("apb_pstrb[0]", "apb_pstrb[1]")),
    ("data_dropped", "the write data term dropped",
     APB, DECODE, DECODE.replace(" & apb_pwdata[1]", "")),
    ("data_merged", "bit 1 of the byte-merged value in place of strobe 0 and write data bit 1",
     APB, DECODE, DECODE.replace("apb_pstrb[0] & apb_pwdata[1]", "written[1]")),
    ("data_wrong_bit", "write data bit 0 in place of bit 1",
     APB, DECODE, DECODE.replace("apb_pwdata[1]", "apb_pwdata[0]")),
    ("toggle_set", "the toggle set in place of flipped",
     APB, "      credit_clear_toggle <= !credit_clear_toggle;\n",
     "      credit_clear_toggle <= 1'b1;\n"),
    ("toggle_enable_stuck", "the toggle's enable stuck low",
     APB, "    end else if (credit_clear) begin\n",
     "    end else if (1'b0) begin\n"),
    ("toggle_lost_reset", "the toggle's reset lost",
     APB, "    if (reset) begin\n      credit_clear_toggle <= 1'b0;\n    end else if (credit_clear) begin\n",
     "    if (credit_clear) begin\n"),
    ("toggle_output_open", "the toggle output left open at the top",
     TOP, "    .credit_clear_toggle (credit_clear_toggle),\n    .gate_open",
     "    .credit_clear_toggle (),\n    .gate_open"),
    ("toggle_input_tied", "the toggle input of the credit counters tied low",
     EMITTER, "    .clear_toggle   (credit_clear_toggle),\n", "    .clear_toggle   (1'b0),\n"),
    ("sync_bypassed", "both synchronizer stages bypassed",
     COUNTERS, SYNC, "  assign clear_toggle_core = clear_toggle;\n"),
    ("sync_one_stage", "one synchronizer stage in place of two",
     COUNTERS, SYNC, "  always_ff @(posedge port_clock)\n    clear_toggle_core <= clear_toggle;\n"),
    ("edge_from_apb", "the edge register fed from the APB toggle",
     COUNTERS, "    clear_toggle_seen <= clear_toggle_core;\n", "    clear_toggle_seen <= clear_toggle;\n"),
    ("edge_held", "the edge register holding its value",
     COUNTERS, "    clear_toggle_seen <= clear_toggle_core;\n", "    clear_toggle_seen <= clear_toggle_seen;\n"),
    ("pulse_inverted", "the pulse's compare inverted",
     COUNTERS, "(clear_toggle_core != clear_toggle_seen)", "(clear_toggle_core == clear_toggle_seen)"),
    ("pulse_level", "the synchronized toggle level in place of the pulse",
     COUNTERS, "(clear_toggle_core != clear_toggle_seen)", "clear_toggle_core"),
    ("reset_block_dropped", "the pulse not held off in the APB reset",
     COUNTERS, " & !apb_reset_seen;\n", ";\n"),
    ("reset_block_inverted", "the pulse passed only in the APB reset",
     COUNTERS, " & !apb_reset_seen;\n", " & apb_reset_seen;\n"),
    ("reset_block_core_reset", "the core reset in place of the APB reset seen in the core domain",
     TOP, "    .apb_reset_seen (apb_reset_in_core)\n", "    .apb_reset_seen (core_reset)\n"),
    ("reset_block_tied", "the APB reset input of the credit counters tied low",
     EMITTER, "    .apb_reset_seen (apb_reset_seen),\n", "    .apb_reset_seen (1'b0),\n"),
    ("gate_not_widened", "the status clock gate's enable without the pulse",
     COUNTERS, "    .enable      (~credit_ready | (|overflow) | clear),\n",
     "    .enable      (~credit_ready | (|overflow)),\n"),
    ("priority_lost", "the clear no longer under the overflow's else",
     COUNTERS, STICKY, STICKY.replace("      else if (clear)", "      if (clear)")),
    ("priority_swapped", "the clear ahead of the overflow",
     COUNTERS, STICKY,
     "      if (clear)\n        credit_error <= 1'b0;\n      else if (|overflow)\n        credit_error <= 1'b1;\n"),
    ("clear_value_stuck", "the pulse setting CREDIT_ERROR",
     COUNTERS, STICKY, STICKY.replace("credit_error <= 1'b0", "credit_error <= 1'b1")),
]


def main():
    with tempfile.TemporaryDirectory() as temp:
        base = os.path.join(temp, "base")
        shutil.copytree(os.path.join(ROOT, "rtl"), os.path.join(base, "rtl"))

        for name in os.listdir(HERE):
            if name.endswith(".patch"):
                os.remove(os.path.join(HERE, name))

        for number, (name, description, file_name, text, replacement) in enumerate(MUTANTS, 1):
            original = os.path.join(base, "rtl", file_name)
            with open(original) as handle:
                source = handle.read()
            if source.count(text) != 1:
                sys.exit(f"make_mutants: {name}: text found {source.count(text)} times in {file_name}")
            mutated = os.path.join(temp, file_name)
            with open(mutated, "w") as handle:
                handle.write(source.replace(text, replacement))
            label = f"rtl/{file_name}"
            diff = subprocess.run(["diff", "-u", "--label", f"a/{label}", "--label", f"b/{label}",
                                   original, mutated], capture_output=True, text=True).stdout
            with open(os.path.join(HERE, f"{number:02d}_{name}.patch"), "w") as handle:
                handle.write(f"Mutant {number} (written by tests/credit_clear/mutants/make_mutants.py): {description}\n")
                handle.write(f"diff -u a/{label} b/{label}\n")
                handle.write(diff)
    print(f"{len(MUTANTS)} mutants written")


if __name__ == "__main__":
    main()
