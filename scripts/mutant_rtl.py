#!/usr/bin/env python3
# ============================================================================
# mutant_rtl.py : RTL copy with one sign-off mutant written in by hand
# ============================================================================
"""Writes a copy of the RTL folder SRC into OUT with one mutant of the
sign-off draw made in the source text, for the sequential equivalence proofs
of tools/mutant_proof.mk.

A mutant that the draw places in one instance is made in that instance
alone: the module gains a parameter, MUTANT, whose default leaves it as it
is, and the top sets it on that instance. Every hierarchical name stays.

    python3 scripts/mutant_rtl.py --mutant 106 --src build/eco3/rtl --out DIR

Mutants:
  7    u_coef0.read_pending stuck at 1
  105  u_coef2.access stuck at 1 in 'access & !write_enable' (read_pending)
  106  u_pass_sequencer.take_start stuck at 1 as the condition of
       'if (take_start) begin' (state IDLE), in the logic of shift alone
  30   '!rst_n' inverted in the enable of g_cluster[1].u_cluster.u_stall_gate
  9    '!started' stuck at 0 in 'rst_n && !started', in the logic of
       u_clock_divider.axi_phase (a mutant that the bench catches, the bad
       input of the proof)
"""

import argparse
import pathlib
import shutil
import sys


def replace(text, old, new, name):
    if text.count(old) != 1:
        sys.exit(f"mutant_rtl: the text to change occurs {text.count(old)} times in {name}, not once:\n{old}")
    return text.replace(old, new)


def instance_parameter(files, module, instance, number):
    """Give MODULE a parameter MUTANT and set it to NUMBER on INSTANCE of the top."""
    text = files[f"{module}.sv"]
    files[f"{module}.sv"] = replace(text, f"module {module} (", f"module {module} #(\n  parameter int MUTANT = 0\n) (",
                                    f"{module}.sv")
    top = files["xei.sv"]
    files["xei.sv"] = replace(top, f"  {module} {instance} (", f"  {module} #(\n    .MUTANT ({number})\n  ) {instance} (",
                              "xei.sv")


def mutate(files, number):
    if number == 7:
        instance_parameter(files, "xei_sram_256x64", "u_coef0", 7)
        files["xei_sram_256x64.sv"] = replace(
            files["xei_sram_256x64.sv"],
            "  always_ff @(posedge clk) begin\n    read_pending <= access & !write_enable;\n  end\n",
            "  if (MUTANT == 7) begin : g_mutant\n"
            "    assign read_pending = 1'b1;\n"
            "  end else begin : g_design\n"
            "    always_ff @(posedge clk) begin\n      read_pending <= access & !write_enable;\n    end\n"
            "  end\n",
            "xei_sram_256x64.sv")
    elif number == 105:
        instance_parameter(files, "xei_sram_256x64", "u_coef2", 105)
        files["xei_sram_256x64.sv"] = replace(
            files["xei_sram_256x64.sv"],
            "    read_pending <= access & !write_enable;\n",
            "    read_pending <= (MUTANT == 105 ? 1'b1 : access) & !write_enable;\n",
            "xei_sram_256x64.sv")
    elif number == 106:
        files["xei_pass_sequencer.sv"] = replace(
            files["xei_pass_sequencer.sv"],
            "          IDLE: begin\n            if (take_start) begin\n",
            "          IDLE: begin\n            shift <= command_shift;\n            if (take_start) begin\n",
            "xei_pass_sequencer.sv")
    elif number == 30:
        text = files["xei_lane_cluster.sv"]
        files["xei_lane_cluster.sv"] = replace(text, "module xei_lane_cluster (",
                                               "module xei_lane_cluster #(\n  parameter int MUTANT = 0\n) (",
                                               "xei_lane_cluster.sv")
        files["xei_lane_cluster.sv"] = replace(files["xei_lane_cluster.sv"], "    .enable    (busy | !rst_n),\n",
                                               "    .enable    (busy | (MUTANT == 30 ? rst_n : !rst_n)),\n",
                                               "xei_lane_cluster.sv")
        files["xei.sv"] = replace(files["xei.sv"], "    xei_lane_cluster u_cluster (\n",
                                  "    xei_lane_cluster #(\n      .MUTANT (c == 1 ? 30 : 0)\n    ) u_cluster (\n", "xei.sv")
    elif number == 9:
        files["xei_clock_divider.sv"] = replace(
            files["xei_clock_divider.sv"],
            "    if (rst_n && !started) begin\n      axi_phase <= 1'b0;\n",
            "    if (rst_n && 1'b0) begin\n      axi_phase <= 1'b0;\n",
            "xei_clock_divider.sv")
    else:
        sys.exit(f"mutant_rtl: no mutant {number}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--mutant", type=int, required=True)
    parser.add_argument("--src", type=pathlib.Path, required=True)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()
    files = {path.name: path.read_text() for path in sorted(args.src.glob("*.sv"))}
    mutate(files, args.mutant)
    if args.out.exists():
        shutil.rmtree(args.out)
    args.out.mkdir(parents=True)
    for name, text in files.items():
        (args.out / name).write_text(text)
    print(f"mutant {args.mutant}: {len(files)} files in {args.out}")


if __name__ == "__main__":
    main()
