#!/usr/bin/env python3
import argparse
import os
import re
import signal
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

HERE = Path(__file__).resolve().parent
CHECKS = HERE / "stage_weights.sv"
LANES = 2

SBY = """[options]
mode {mode}
{depth}

[engines]
{engine}

[script]
read_slang {reads} --top {top} {parameters}
hierarchy -top {top}
expose -evert {boxes}
prep -top {top}
memory_map
opt -fast
flatten
opt_clean
async2sync

[files]
{files}
"""


def sby(work, name, files, top, parameters, mode, engine, depth=None, limit=900, wrappers=()):
    """Run one SBY task on copies of files and return its verdict and a line to show for it."""
    text = SBY.format(mode=mode, depth=f"depth {depth}" if depth else "", engine=engine, top=top,
                      boxes=" ".join(f"t:{name}" for name in sorted(wrappers, reverse=True)),
                      reads=" ".join(Path(f).name for f in files if Path(f).suffix == ".sv"),
                      parameters=" ".join(f"-G {key}={value}" for key, value in parameters.items()),
                      files="\n".join(str(f) for f in files))
    job = work / f"{name}.sby"
    job.write_text(text)
    start = time.monotonic()
    # SBY runs in a session of its own, so that a time-out also ends its solver.
    process = subprocess.Popen(["sby", "-f", "-d", str(work / name), str(job)], stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True, start_new_session=True)
    try:
        output, _ = process.communicate(timeout=limit)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGTERM)
        output, _ = process.communicate()
        output += f"\nUNDECIDED: time limit of {limit} s reached"
    seconds = time.monotonic() - start
    (work / f"{name}.log").write_text(output)

    done = re.search(r"DONE \((\w+)", output)
    status = done.group(1) if done else "NONE"
    if status == "PASS" and mode == "prove":
        seen = "equal"
    elif status == "FAIL":
        seen = "different"
    else:
        seen = "undecided"
    failed = re.search(r"failed assertion .*", output)
    if seen == "different" and failed:
        line = failed.group(0)
    elif "UNDECIDED" in output:
        line = f"time limit of {limit} s reached"
    else:
        line = f"{mode} {status}"
    return seen, f"{line}, {seconds:.0f} s"


def show(name, seen, line, wanted):
    print(f"{name:34s} {seen:10s} (expected {wanted}): {line}", flush=True)
    return seen == wanted


def stage_weights(work: Path, only=()) -> bool:
    from mutant_proofs import RTL, edit, line_memories

    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    boxes, wrappers = line_memories()
    stage_files = [boxes] + [RTL / f"{n}.sv" for n in ("nuc_multiplier", "nuc_rsqrt_rom", "nuc_rsqrt", "nuc_normalize")]

    # COPIES
    # The pixel input and the stage get the checks at their end, where every signal is declared.
    pix = edit(RTL / "nuc_pix_in.sv", work / "nuc_pix_in_gap.sv", rename=[("nuc_pix_in", "nuc_pix_in_gap")], replace=[
        ("    parameter int STAGES = 4\n) (",
         "    parameter int STAGES     = 4,\n    parameter int GAP        = 51,\n"
         "    parameter bit FIRST_ROWS = 1'b0,\n    parameter bit INVARIANTS = 1'b1\n) ("),
        ("\nendmodule", '\n`include "stage_weights_gap.svh"\n\nendmodule')])

    # The read side's own abort is cut to a free input: it only adds frozen pixels.
    read = edit(RTL / "nuc_rd_stream.sv", work / "nuc_rd_stream_cut.sv", rename=[("nuc_rd_stream", "nuc_rd_stream_cut")],
                replace=[("    input  logic        clk,\n", "    input  logic        clk,\n    input  logic        proof_frozen,\n"),
                         ("out_frozen  <= in_frozen | aborted_next;", "out_frozen  <= in_frozen | proof_frozen;")])

    low = edit(RTL / "nuc_stage.sv", work / "nuc_stage_low.sv", replace=[
        ("module nuc_stage (", "module nuc_stage_low #(\n    parameter bit FOLLOW = 1'b0,\n    parameter bit FLOW   = 1'b0\n) ("),
        ("    output logic [148:0] out_cfg_stage\n);",
         "    output logic [148:0] out_cfg_stage,\n    input  logic [59:0]  proof_mutant_in,\n"
         "    output logic [59:0]  proof_mutant_low,\n    output logic         proof_differ,\n"
         "    input  logic         proof_in_past_first,\n    input  logic         proof_in_flushed,\n"
         "    input  logic         proof_out_flushed\n);"),
        ("\nendmodule", '\n`include "stage_weights_low.svh"\n`include "stage_weights_flow.svh"\n\nendmodule')])

    # Divergence and the edge flag are cut to free inputs: both copies read the same registers.
    step = edit(RTL / "nuc_stage.sv", work / "nuc_stage_step.sv", replace=[
        ("module nuc_stage (", "module nuc_stage_step #(\n    parameter bit SKIP_ROW_START = 1'b0\n) ("),
        ("    output logic [148:0] out_cfg_stage\n);",
         "    output logic [148:0] out_cfg_stage,\n    input  logic [59:0]  proof_mutant_low,\n"
         "    input  logic [21:0]  proof_weighted,\n    input  logic [25:0]  proof_stepped,\n"
         "    input  logic [13:0]  proof_divergence,\n    input  logic         proof_edge\n);"),
        ("edge_flag[STEP_EDGE] <= square[31:10] > {6'd0, config_edge_thr};", "edge_flag[STEP_EDGE] <= proof_edge;"),
        ("divergence <= 14'(normal_x) - left_normal_x + 14'(normal_y) - 14'(above_normal_y);",
         "divergence <= proof_divergence;"),
        ("\nendmodule", '\n`include "stage_weights_step.svh"\n\nendmodule')])

    # PARTS
    # Each part runs beside a control that the same proof must reject. The stream parts close
    # by k-induction on the invariants that they assert, and run on yices because z3 is many
    # times slower on them and none of their checks depends on a sum.
    gap_files = [CHECKS, HERE / "stage_weights_gap.svh", pix]
    low_files = [low, HERE / "stage_weights_low.svh", HERE / "stage_weights_flow.svh"]
    link_files = stage_files + [RTL / "nuc_fifo.sv", RTL / "nuc_front.sv", read] + low_files + [CHECKS]
    stage_files_low = stage_files + low_files + [CHECKS]
    step_files = stage_files + [step, HERE / "stage_weights_step.svh"]
    parts = [
        ("weights_gap", gap_files, "nuc_pix_in_gap", {}, "prove", "smtbmc z3", 4, 900, "equal"),
        ("weights_gap_control", gap_files, "nuc_pix_in_gap", {"FIRST_ROWS": 1, "INVARIANTS": 0},
         "bmc", "abc bmc3", 40, 600, "different"),
        ("weights_link", link_files, "stage_weights_link", {"FLOW": 1}, "prove", "smtbmc yices", 56, 600, "equal"),
        ("weights_link_control", link_files, "stage_weights_link", {"FLOW": 1, "INPUT_GAP": 40},
         "prove", "smtbmc yices", 56, 600, "different"),
        ("weights_stage1", stage_files_low, "stage_weights_one", {"FOLLOW": 1, "IN_START": 51, "IN_CHANGE": 29},
         "prove", "abc pdr", None, 1800, "equal"),
        ("weights_stage1_control", stage_files_low, "stage_weights_one", {"FOLLOW": 1, "IN_START": 51, "IN_CHANGE": 10},
         "bmc", "abc bmc3", 60, 900, "different"),
        ("weights_stage1_stream", stage_files_low, "stage_weights_one",
         {"FOLLOW": 1, "IN_START": 51, "IN_CHANGE": 29, "CHECK_READS": 0, "FLOW": 1},
         "prove", "smtbmc yices", 32, 600, "equal"),
        ("weights_stage1_stream_control", stage_files_low, "stage_weights_one",
         {"FOLLOW": 1, "IN_START": 20, "IN_CHANGE": 10, "CHECK_READS": 0, "FLOW": 1},
         "prove", "smtbmc yices", 32, 600, "different"),
        ("weights_later", stage_files_low, "stage_weights_one", {}, "prove", "abc pdr", None, 1800, "equal"),
        ("weights_later_control", stage_files_low, "stage_weights_one", {"IN_START": 5},
         "bmc", "abc bmc3", 60, 900, "different"),
        ("weights_later_stream", stage_files_low, "stage_weights_one", {"CHECK_READS": 0, "FLOW": 1},
         "prove", "smtbmc yices", 32, 600, "equal"),
        ("weights_later_stream_control", stage_files_low, "stage_weights_one", {"IN_START": 10, "CHECK_READS": 0, "FLOW": 1},
         "prove", "smtbmc yices", 32, 600, "different"),
        ("weights_step", step_files, "nuc_stage_step", {}, "prove", "abc pdr", None, 600, "equal"),
        ("weights_step_control", step_files, "nuc_stage_step", {"SKIP_ROW_START": 1},
         "bmc", "abc bmc3", 30, 600, "different"),
    ]

    parts = [part for part in parts if not only or part[0] in only]

    def run(part):
        name, files, top, parameters, mode, engine, depth, limit, wanted = part
        return sby(work, name, files, top, parameters, mode, engine, depth, limit, wrappers)

    with ThreadPoolExecutor(max_workers=LANES) as pool:
        verdicts = list(pool.map(run, parts))
    results = [show(part[0], seen, line, part[-1]) for part, (seen, line) in zip(parts, verdicts)]
    return all(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the copies, tasks and logs")
    parser.add_argument("parts", nargs="*", help="names of the parts to run, all by default")
    args = parser.parse_args()
    if not stage_weights(Path(args.work), args.parts):
        sys.exit("stage weight proofs failed")
    print("stage weight proofs: all passed")


if __name__ == "__main__":
    main()
