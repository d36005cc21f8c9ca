#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

PROOFS = Path(__file__).resolve().parent
RTL = Path(os.environ.get("NUC_PROOF_RTL", PROOFS.parents[1] / "rtl")).resolve()
HARNESS = PROOFS / "read_width.sv"

# READ FIFO CUT
# The FIFO's head, head valid and ready become ports that the harness shares between the
# copies. The mutant proof compares the pops, so one real FIFO would stay exact.
FIFO = """    nuc_fifo #(
        .WIDTH (36),
        .DEPTH (16)
    ) u_fifo (
        .clk        (clk),
        .rst_n      (rst_n),
        .push       (s_axis_tvalid & s_axis_tready),
        .push_data  ({s_axis_tuser[0], s_axis_tlast, s_axis_tdata[33:0]}),
        .push_taken (),
        .pop        (pop),
        .head_data  (head),
        .head_valid (head_valid),
        .ready      (s_axis_tready)
    );
"""
FIFO_CUT = """    assign head          = proof_head;
    assign head_valid    = proof_head_valid;
    assign s_axis_tready = proof_ready;
"""
PORT_END = "    output logic        ev_sync\n);"
PORT_CUT = ("    output logic        ev_sync,\n\n"
            "    input  logic [35:0] proof_head,\n"
            "    input  logic        proof_head_valid,\n"
            "    input  logic        proof_ready\n);")

# CHANGES
MUTANT = ("first_row <= first_row_now & ~in_eol;", "first_row <= first_row_now;")
HUNT_IN_FRAME = ("assign start_at_head = head_valid & head_first & ~in_fv;",
                 "assign start_at_head = head_valid & head_first;")
WIDTH_KNOWN_KEPT = ("            end else if (real_pixel && in_sof) begin\n                width_known <= 1'b0;\n",
                    "            end else if (1'b0) begin\n                width_known <= 1'b0;\n")

TASK = """[options]
mode {mode}
depth {depth}
timeout {timeout}

[engines]
smtbmc z3

[script]
read_slang {names} --top read_width -G MITER={miter}
prep -top read_width

[files]
{paths}
"""


def read_side(work, name, module, changes=()):
    # Imported here and not at the top, so that mutant_proofs can import this file in turn
    if str(PROOFS) not in sys.path:
        sys.path.insert(0, str(PROOFS))
    from mutant_proofs import edit

    return edit(RTL / "nuc_rd_stream.sv", work / f"{name}.sv", rename=[("nuc_rd_stream", module)],
                replace=[(FIFO, FIFO_CUT), (PORT_END, PORT_CUT), *changes])


def sby(work, name, files, miter, mode, depth, timeout=1800):
    """Run one SBY task on smtbmc with z3, return its verdict and a line that tells why."""
    task = work / f"{name}.sby"
    task.write_text(TASK.format(mode=mode, depth=depth, timeout=timeout, miter=int(miter),
                                names=" ".join(f.name for f in files), paths="\n".join(str(f) for f in files)))
    start = time.time()
    try:
        result = subprocess.run(["sby", "-f", "-d", str(work / name), str(task)],
                                capture_output=True, text=True, timeout=timeout + 300)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        partial = expired.stdout or ""
        output = (partial.decode() if isinstance(partial, bytes) else partial) + "\nDONE (TIMEOUT, killed)"
    seconds = time.time() - start
    (work / f"{name}.log").write_text(output)

    status = re.search(r"DONE \((\w+)", output)
    status = status.group(1) if status else "ERROR"
    if status == "PASS":
        steps = re.findall(r"Trying induction in step (\d+)", output)
        closed = depth - int(steps[-1]) if steps else depth
        return "equal", f"k-induction closed at k = {closed} of depth {depth}, {seconds:.0f} s"
    if status == "FAIL":
        failed = re.search(r"failed assertion (\S+) at (\S+) step (\d+)", output)
        where = f"{failed.group(2)} in step {failed.group(3)}" if failed else "an assertion"
        return "different", f"{mode} failed {where}, {seconds:.0f} s"
    return "undecided", f"sby ended {status} at depth {depth}, {seconds:.0f} s"


def expect_sby(name, verdict, wanted):
    seen, line = verdict
    print(f"{name:34s} {seen:10s} (expected {wanted}): {line}", flush=True)
    return seen == wanted


# READ SIDE WIDTH, MUTANT 2
# The read side's first-row flag never clears, so width_last follows every line end.
# The facts are proved first on the RTL's read side, then assumed by the mutant proof.
# The facts' control lets the hunt end while pix_in_fv is high. The mutant's control
# also keeps width_known over a frame start, and only a deep base case reaches it.
def read_width(work: Path, slow: bool = True) -> bool:
    work = Path(work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    pix_in = RTL / "nuc_pix_in.sv"
    gold = read_side(work, "read_gold", "nuc_rd_stream_cut")
    results = []

    hunt_in_frame = read_side(work, "read_hunt_in_frame", "nuc_rd_stream_cut", [HUNT_IN_FRAME])
    for name, copy, wanted in (("read_width_facts", gold, "equal"),
                               ("read_width_facts_control", hunt_in_frame, "different")):
        verdict = sby(work, name, [HARNESS, pix_in, copy], False, "prove", 10)
        results.append(expect_sby(name, verdict, wanted))

    mutant = read_side(work, "read_mutant", "nuc_rd_stream_mutant", [MUTANT])
    width_known_kept = read_side(work, "read_width_known_kept", "nuc_rd_stream_mutant", [MUTANT, WIDTH_KNOWN_KEPT])
    for name, copy, mode, depth, wanted in (("read_width_mutant", mutant, "prove", 10, "equal"),
                                            ("read_width_mutant_control", width_known_kept, "bmc", 32, "different")):
        if mode == "bmc" and not slow:
            print(f"{name:34s} skipped    (about 4 minutes, runs in make signoff)", flush=True)
            continue
        verdict = sby(work, name, [HARNESS, pix_in, gold, copy], True, mode, depth)
        results.append(expect_sby(name, verdict, wanted))
    return all(results)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the copies, tasks and logs")
    args = parser.parse_args()
    if not read_width(Path(args.work)):
        sys.exit("read width proof failed")
    print("read width proof: all parts passed")


if __name__ == "__main__":
    main()
