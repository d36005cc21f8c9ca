#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# The derivative's patched RTL, which make d640-src writes
RTL = Path(os.environ.get("NUC_PROOF_RTL", ROOT / "build" / "640" / "src" / "rtl")).resolve()

# Every register starts free unless it has an init value; each model holds rst_n low in
# its first cycle, so the registers with a reset start from it and the others stay free.
# Don't-care bits that proc leaves in if-else chains are set to zero, as in the project's mutant proofs.
TO_AIGER = ("hierarchy -top {top}; proc; {early} memory; async2sync; flatten; {late} opt_clean; "
            "opt_expr -mux_undef; setundef -zero; techmap; opt -fast; "
            "dffunmap; aigmap; opt_clean; stat; write_aiger -zinit {aiger}")

BOXES = """
(* blackbox *)
module nuc_sram_512x32 (input logic clk, input logic enable, input logic write, input logic [8:0] address,
                        input logic [31:0] write_data, output logic [31:0] read_data);
endmodule

(* blackbox *)
module nuc_sram_512x64 (input logic clk, input logic enable, input logic write, input logic [8:0] address,
                        input logic [63:0] write_data, output logic [63:0] read_data);
endmodule
"""

# Environment latch: the model starts in rst_n, and proof_bad counts only while every
# assumption has held from the first cycle on.
ENVIRONMENT = """
    logic proof_started = 1'b0;
    logic proof_kept = 1'b1;
    logic proof_keep_now;

    assign proof_keep_now = proof_kept & (proof_started | ~{reset}) & ({assume});

    always_ff @(posedge clk) begin
        proof_started <= 1'b1;
        proof_kept    <= proof_keep_now;
    end

    assign proof_bad = proof_keep_now & ({fail});
"""


def edit(source, target, replace=(), rename=(), regex=()):
    text = Path(source).read_text()
    for old, new in replace:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{source}: '{old.strip()[:60]}' occurs {count} times, expected once")
        text = text.replace(old, new)
    for pattern, new in regex:
        text, count = re.subn(pattern, new, text, flags=re.S)
        if count != 1:
            sys.exit(f"{source}: pattern '{pattern[:60]}' matched {count} times, expected once")
    for old, new in rename:
        text, count = re.subn(rf"\b{re.escape(old)}\b", new, text)
        if count == 0:
            sys.exit(f"{source}: no '{old}' to rename")
    Path(target).write_text(text)
    return Path(target)


def aiger(work, name, files, top, early="", late=""):
    target = work / f"{name}.aig"
    script = TO_AIGER.format(top=top, early=early, late=late, aiger=target)
    command = ["yosys", "-q", "-l", str(work / f"{name}.yosys.log"), "-p",
               f"read_slang {' '.join(str(f) for f in files)} --top {top}; {script}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        sys.exit(f"{name}: yosys failed\n{result.stdout[-3000:]}{result.stderr[-3000:]}")
    return target


def abc(work, name, aig, engine):
    start = time.time()
    result = subprocess.run(["yosys-abc", "-c", f"read {aig}; print_stats; {engine}"], capture_output=True,
                            text=True, timeout=1800)
    seconds = time.time() - start
    (work / f"{name}.abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"{name}: yosys-abc failed\n{result.stdout}{result.stderr}")
    return result.stdout, seconds


def verdict(output):
    if "was asserted" in output or "NOT EQUIVALENT" in output:
        return "fails"
    if "Property proved" in output or "Networks are equivalent" in output:
        return "holds"
    return "undecided"


def expect(name, output, seconds, wanted):
    seen = verdict(output)
    line = " / ".join(l.strip() for l in output.splitlines() if "roved" in l or "asserted" in l or "quivalent" in l
                      or "UNDECIDED" in l) or "no verdict line"
    stats = next((l for l in output.splitlines() if "lat =" in l), "").strip()
    print(f"{name:28s} {seen:9s} (expected {wanted}) {seconds:7.1f} s  {line.strip()}\n{'':28s} {stats}",
          flush=True)
    return seen == wanted


# CHAIN MODEL
# The top with its line memories as empty boxes, so that only the control of the stream stays
# in the cone of proof_bad. The APB side and the registers drop out of that cone.
def chain(work, name, fail, wanted, engine="pdr -T 1200"):
    files = sorted(p for p in RTL.glob("*.sv") if not p.name.startswith("nuc_sram_") and p.name != "nuc.sv")
    boxes = work / "boxes.sv"
    boxes.write_text(BOXES)
    monitor = """
    // PROOF MONITOR
    logic proof_seen;

    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            proof_seen <= 1'b0;
        end else if (read_valid && read_sol) begin
            proof_seen <= 1'b1;
        end
    end
""" + ENVIRONMENT.format(reset="rst_n", assume="1'b1", fail=fail)
    copy = edit(RTL / "nuc.sv", work / f"{name}.sv", replace=[
        ("    output logic [15:0] scan_out\n);", "    output logic [15:0] scan_out,\n    output logic        proof_bad\n);"),
        ("    assign scan_out = '0;\n", "    assign scan_out = '0;\n" + monitor)])
    model = aiger(work, name, [boxes] + files + [copy], "nuc",
                  late="expose -evert t:nuc_sram_512x32 t:nuc_sram_512x64; delete -port o:* w:proof_bad %d;")
    output, seconds = abc(work, name, model, engine)
    return expect(name, output, seconds, wanted)


# FRONT END MITER (mutant 94)
# Both copies get the same inputs and the same read data. The mutant's addresses must be the
# RTL's plus 16 words in every access, every other memory pin and every output equal.
def front_copy(work, name, module, start):
    pins = []
    for ram in ("ram1", "ram2"):
        pins.append(f"    output logic         {ram}_enable_pin,\n    output logic         {ram}_write_pin,\n"
                    f"    output logic [8:0]   {ram}_address_pin,\n    output logic [31:0]  {ram}_write_data_pin,\n"
                    f"    input  logic [31:0]  {ram}_read_data_pin")
    regex = []
    for ram, index in (("ram1", "1"), ("ram2", "2")):
        regex.append((rf"    nuc_sram_512x32 u_ram{index} \(.*?\);\n",
                      f"    assign {ram}_enable_pin     = {ram}_enable;\n"
                      f"    assign {ram}_write_pin      = {ram}_write;\n"
                      f"    assign {ram}_address_pin    = {ram}_address;\n"
                      f"    assign {ram}_write_data_pin = {ram}_write_data;\n"
                      f"    assign {ram}_read_data      = {ram}_read_data_pin;\n"))
    return edit(RTL / "nuc_front.sv", work / f"{name}.sv", rename=[("nuc_front", module)], regex=regex, replace=[
        ("    output logic [8:0]   out_side\n);", "    output logic [8:0]   out_side,\n" + ",\n".join(pins) + "\n);"),
        ("    assign x_now       = in_sol ? 10'd0 : x + 10'd1;\n",
         f"    assign x_now       = in_sol ? 10'd{start} : x + 10'd1;\n")])


FRONT_MITER = """
module front_miter (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [13:0]  cfg_motion_thr,
    input  logic [3:0]   cfg_td_shift,
    input  logic [3:0]   cfg_hist_min,
    input  logic [148:0] cfg_stage,
    input  logic         in_valid,
    input  logic         in_sof,
    input  logic         in_sol,
    input  logic         in_eol,
    input  logic         in_flush,
    input  logic         in_frozen,
    input  logic [13:0]  in_raw,
    input  logic [15:0]  in_offset,
    input  logic [13:0]  in_prev_raw,
    input  logic [3:0]   in_hist,
    input  logic         in_nobeat,
    input  logic [31:0]  ram1_read_data,
    input  logic [31:0]  ram2_read_data,
    output logic         proof_bad
);

    logic [148:0] gold_cfg, gate_cfg;
    logic [13:0]  gold_raw, gate_raw;
    logic [15:0]  gold_offset, gate_offset;
    logic [8:0]   gold_side, gate_side;
    logic [6:0]   gold_flags, gate_flags;
    logic         gold_en1, gate_en1, gold_we1, gate_we1, gold_en2, gate_en2, gold_we2, gate_we2;
    logic [8:0]   gold_ad1, gate_ad1, gold_ad2, gate_ad2;
    logic [31:0]  gold_wd1, gate_wd1, gold_wd2, gate_wd2;

    front_gold u_gold (.*, .out_cfg_stage (gold_cfg), .out_valid (gold_flags[0]), .out_sof (gold_flags[1]),
        .out_sol (gold_flags[2]), .out_eol (gold_flags[3]), .out_flush (gold_flags[4]), .out_lastrow (gold_flags[5]),
        .out_frozen (gold_flags[6]), .out_raw (gold_raw), .out_offset (gold_offset), .out_side (gold_side),
        .ram1_enable_pin (gold_en1), .ram1_write_pin (gold_we1), .ram1_address_pin (gold_ad1),
        .ram1_write_data_pin (gold_wd1), .ram1_read_data_pin (ram1_read_data),
        .ram2_enable_pin (gold_en2), .ram2_write_pin (gold_we2), .ram2_address_pin (gold_ad2),
        .ram2_write_data_pin (gold_wd2), .ram2_read_data_pin (ram2_read_data));

    front_gate u_gate (.*, .out_cfg_stage (gate_cfg), .out_valid (gate_flags[0]), .out_sof (gate_flags[1]),
        .out_sol (gate_flags[2]), .out_eol (gate_flags[3]), .out_flush (gate_flags[4]), .out_lastrow (gate_flags[5]),
        .out_frozen (gate_flags[6]), .out_raw (gate_raw), .out_offset (gate_offset), .out_side (gate_side),
        .ram1_enable_pin (gate_en1), .ram1_write_pin (gate_we1), .ram1_address_pin (gate_ad1),
        .ram1_write_data_pin (gate_wd1), .ram1_read_data_pin (ram1_read_data),
        .ram2_enable_pin (gate_en2), .ram2_write_pin (gate_we2), .ram2_address_pin (gate_ad2),
        .ram2_write_data_pin (gate_wd2), .ram2_read_data_pin (ram2_read_data));

    // The block's first pixel after rst_n starts a line (chain proof front_first_sol)
    logic proof_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proof_seen <= 1'b0;
        end else if (in_valid && in_sol) begin
            proof_seen <= 1'b1;
        end
    end

    logic outputs_equal;
    logic pins_related;

    // Raw and offset pass through registers without reset, which start apart in the two copies,
    // so they are compared with the slot valid that every reader takes them with.
    assign outputs_equal = (gold_cfg == gate_cfg) && (gold_flags == gate_flags) && (gold_side == gate_side)
                        && (!gold_flags[0] || (gold_raw == gate_raw && gold_offset == gate_offset));
    assign pins_related  = (gold_en1 == gate_en1) && (gold_we1 == gate_we1)
                        && (!gold_en1 || gate_ad1 == gold_ad1 + 9'd@SHIFT@)
                        && (!(gold_en1 && gold_we1) || gate_wd1 == gold_wd1)
                        && (gold_en2 == gate_en2) && (gold_we2 == gate_we2)
                        && (!gold_en2 || gate_ad2 == gold_ad2 + 9'd@SHIFT@)
                        && (!(gold_en2 && gold_we2) || gate_wd2 == gold_wd2);
@ENVIRONMENT@
endmodule
"""


def front(work, name, start, assume, wanted):
    gold = front_copy(work, f"{name}_gold", "front_gold", 0)
    gate = front_copy(work, f"{name}_gate", "front_gate", start)
    miter = work / f"{name}_miter.sv"
    shift = (start // 2) % 512
    environment = ENVIRONMENT.format(reset="rst_n", assume=assume, fail="!(outputs_equal && pins_related)")
    miter.write_text(FRONT_MITER.replace("@SHIFT@", str(shift)).replace("@ENVIRONMENT@", environment))
    model = aiger(work, name, [gold, gate, miter], "front_miter")
    output, seconds = abc(work, name, model, "pdr -T 1200")
    return expect(name, output, seconds, wanted)


# OUTPUT UNIT MITER (mutant 101)
OUT_PORTS = ["start_taken", "start_width_last", "start_height", "in_valid", "in_sof", "in_sol", "in_eol",
             "in_flush", "in_lastrow", "in_frozen", "in_raw", "in_offset", "in_side_live", "m_axis_tready"]
OUT_MITER = """
module out_miter (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        start_taken,
    input  logic [11:0] start_width_last,
    input  logic [11:0] start_height,
    input  logic        in_valid,
    input  logic        in_sof,
    input  logic        in_sol,
    input  logic        in_eol,
    input  logic        in_flush,
    input  logic        in_lastrow,
    input  logic        in_frozen,
    input  logic [13:0] in_raw,
    input  logic [15:0] in_offset,
    input  logic [8:0]  in_side_live,
    input  logic        m_axis_tready,
    output logic        proof_bad
);

    logic [15:0] gold_pix, gate_pix;
    logic [63:0] gold_data, gate_data;
    logic [1:0]  gold_user, gate_user;
    logic [6:0]  gold_flags, gate_flags;

    nuc_out u_gold (.*, .pix_out_data (gold_pix), .pix_out_fv (gold_flags[0]), .pix_out_lv (gold_flags[1]),
        .m_axis_tdata (gold_data), .m_axis_tvalid (gold_flags[2]), .m_axis_tlast (gold_flags[3]),
        .m_axis_tuser (gold_user), .ev_overflow (gold_flags[4]), .frame_done (gold_flags[5]),
        .frame_committed (gold_flags[6]));

    out_gate u_gate (.*, .pix_out_data (gate_pix), .pix_out_fv (gate_flags[0]), .pix_out_lv (gate_flags[1]),
        .m_axis_tdata (gate_data), .m_axis_tvalid (gate_flags[2]), .m_axis_tlast (gate_flags[3]),
        .m_axis_tuser (gate_user), .ev_overflow (gate_flags[4]), .frame_done (gate_flags[5]),
        .frame_committed (gate_flags[6]));

    logic outputs_equal;

    assign outputs_equal = (gold_pix == gate_pix) && (gold_data == gate_data) && (gold_user == gate_user)
                        && (gold_flags == gate_flags);
@ENVIRONMENT@
endmodule
"""


def out(work, name, assume, wanted):
    gate = edit(RTL / "nuc_out.sv", work / f"{name}_gate.sv", rename=[("nuc_out", "out_gate")], replace=[
        ("            if (row_start) begin\n                row_open <= row_open_now;\n",
         "            if (1'b1) begin\n                row_open <= row_open_now;\n")])
    miter = work / f"{name}_miter.sv"
    miter.write_text(OUT_MITER.replace("@ENVIRONMENT@", ENVIRONMENT.format(reset="rst_n", assume=assume,
                                                                          fail="!outputs_equal")))
    model = aiger(work, name, [RTL / "nuc_fifo.sv", RTL / "nuc_out.sv", gate, miter], "out_miter")
    output, seconds = abc(work, name, model, "pdr -T 1200")
    return expect(name, output, seconds, wanted)


# STAGE RAM A (mutant 97)
# The mutant adds write commands to RAM A, on odd pixels of rows that the RTL does not store,
# with the same address and data as the RTL's registers hold. Its memory can then differ from
# the RTL's only at a word so written, until the RTL writes that word again. proof_dirty
# tracks one word, at any constant address; a read of it while dirty, by a pixel of a frame
# that so far keeps one even width of at most 1024 pixels, is the failure.
STAGE_MONITOR = """
    // PROOF MONITOR
    // Commands are watched where the stage decides them, one clock before they reach the pins.
    logic [8:0] proof_address_held;
    logic       proof_dirty = 1'b0;
    logic [9:0] proof_width_last;  // last column of the frame's first row
    logic       proof_known;
    logic       proof_in_first;
    logic       proof_open;
    logic       proof_ok;
    logic       proof_first_now;
    logic       proof_wrong;
    logic       proof_ok_now;
    logic       proof_legal;
    logic       proof_here;
    logic       proof_extra;
    logic       proof_store;
    logic       proof_read;

    assign proof_first_now = capture_sof | proof_in_first;
    assign proof_wrong     = (capture_sof & (~capture_sol | capture_flush))
                           | (capture_sol & proof_open)
                           | (~capture_sol & ~proof_open)
                           | (~capture_sol & (column_previous == 10'd1023))
                           | (~capture_sof & proof_known & (column > proof_width_last))
                           | (capture_eol & proof_first_now & ~column[0])
                           | (capture_eol & ~proof_first_now & (column != proof_width_last))
                           | (~capture_sof & capture_sol & proof_in_first);
    assign proof_ok_now    = (capture_sof | proof_ok) & ~proof_wrong;
    assign proof_legal     = capture_valid & proof_ok_now;
    assign proof_here      = capture_valid & (column[9:1] == proof_address);
    assign proof_extra     = proof_here & column[0] & ~kind_store;
    assign proof_store     = proof_here & column[0] & kind_store;
    assign proof_read      = proof_here & ~column[0] & kind_compute;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            proof_width_last <= '0;
            proof_known      <= 1'b0;
            proof_in_first   <= 1'b0;
            proof_open       <= 1'b0;
            proof_ok         <= 1'b0;
        end else if (capture_valid) begin
            proof_open     <= ~capture_eol;
            proof_in_first <= proof_first_now & ~capture_eol;
            proof_ok       <= proof_ok_now;
            if (capture_sof) begin
                proof_known <= 1'b0;
            end
            if (proof_first_now && capture_eol) begin
                proof_known      <= 1'b1;
                proof_width_last <= column;
            end
        end
    end

    // STRENGTHENING
    // Each line below holds in every reachable state, and together with the claim they are
    // inductive. They say which words the rows of a frame that keeps one width have written.
    logic [9:0] proof_pair_even;
    logic [9:0] proof_pair_odd;
    logic       proof_frame;
    logic       proof_invariant;

    assign proof_pair_even = {proof_address, 1'b0};
    assign proof_pair_odd  = {proof_address, 1'b1};
    assign proof_frame     = proof_ok & proof_known;
    assign proof_invariant =
          (~(proof_ok & proof_in_first) | (proof_open & ~proof_known & row_store & ~row_compute))
        & (~(proof_ok & proof_in_first & proof_dirty) | (proof_pair_odd > column_previous))
        & (~proof_ok | proof_in_first | proof_known)
        & (~proof_frame | proof_width_last[0])
        & (~proof_frame | (proof_open ? (column_previous <= proof_width_last) : (column_previous == proof_width_last)))
        & (~(proof_frame & ~proof_open & row_store & proof_dirty) | (proof_pair_even > proof_width_last))
        & (~(proof_frame & proof_open & row_store & row_compute & proof_dirty) | (proof_pair_even > proof_width_last))
        & (~(proof_frame & proof_open & row_store & ~row_compute & proof_dirty)
           | (proof_pair_odd > column_previous) | (proof_pair_even > proof_width_last))
        & (~(proof_frame & proof_open & ~row_store & row_compute & proof_dirty)
           | (proof_pair_odd <= column_previous) | (proof_pair_even > proof_width_last));

    // The memory keeps its words through rst_n, so the tracked word does too
    always_ff @(posedge clk) begin
        proof_address_held <= proof_address;
        if (proof_extra) begin
            proof_dirty <= 1'b1;
        end else if (proof_store) begin
            proof_dirty <= 1'b0;
        end
    end
"""


def stage(work, name, reads, wanted, strengthen="1'b1", engine="bmc3 -F 16 -T 300; ind -F 8 -T 300", relax=None):
    files = [RTL / f"{n}.sv" for n in ("nuc_multiplier", "nuc_rsqrt_rom", "nuc_rsqrt", "nuc_normalize")]
    boxes = work / "boxes.sv"
    boxes.write_text(BOXES)
    fail = f"(proof_read & proof_dirty & ({reads})) | ({strengthen} & ~proof_invariant)"
    assume = "!proof_started || proof_address == proof_address_held"
    monitor = STAGE_MONITOR
    if relax:
        if monitor.count(relax) != 1:
            sys.exit(f"{name}: '{relax}' is not one legality term")
        monitor = monitor.replace(relax, "1'b0")
    copy = edit(RTL / "nuc_stage.sv", work / f"{name}.sv", replace=[
        ("    output logic [148:0] out_cfg_stage\n);",
         "    output logic [148:0] out_cfg_stage,\n    input  logic [8:0]   proof_address,\n"
         "    output logic         proof_bad\n);"),
        ("\nendmodule", monitor + ENVIRONMENT.format(reset="rst_n", assume=assume, fail=fail) + "\nendmodule")])
    model = aiger(work, name, [boxes] + files + [copy], "nuc_stage",
                  late="expose -evert t:nuc_sram_512x64; delete -port o:* w:proof_bad %d;")
    output, seconds = abc(work, name, model, engine)
    return expect(name, output, seconds, wanted)


# FLUSH ROWS ALONG THE CHAIN (mutant 101)
# A run is the number of flush rows that a stream has begun since its last real row; it
# counts as 7 from rst_n until the first real row. The front end's output keeps runs of at
# most STAGES (pix_runs and feed_runs below), and a stage whose input keeps runs of at most n
# keeps them at most n-1 on its output, where runs of 0 mean no flush row at all. Chained over
# the four stages, no flush row reaches u_out, and every line start there is a real pixel.
RUN_MONITOR = """
    logic [2:0] proof_run_{side} = 3'd7;
    logic       proof_start_{side};

    assign proof_start_{side} = {valid} & {sol};

    always_ff @(posedge clk or negedge {reset}) begin
        if (!{reset}) begin
            proof_run_{side} <= 3'd7;
        end else if (proof_start_{side}) begin
            proof_run_{side} <= !{flush} ? 3'd0 : (proof_run_{side} == 3'd7) ? 3'd7 : proof_run_{side} + 3'd1;
        end
    end
"""


def run_monitor(side, valid, sol, flush, reset):
    return RUN_MONITOR.format(side=side, valid=valid, sol=sol, flush=flush, reset=reset)


def run_kept(side, flush, limit):
    """A flush row that would make the run longer than limit."""
    return f"(proof_start_{side} & {flush} & (proof_run_{side} >= 3'd{limit}))"


def stage_runs(work, name, limit_in, limit_out, wanted, engine="pdr -T 1200"):
    files = [RTL / f"{n}.sv" for n in ("nuc_multiplier", "nuc_rsqrt_rom", "nuc_rsqrt", "nuc_normalize")]
    boxes = work / "boxes.sv"
    boxes.write_text(BOXES)
    assume = f"!{run_kept('in', 'in_flush', limit_in)}"
    fail = run_kept("out", "out_flush", limit_out) + " | (out_sol & ~out_valid)"
    monitor = ("\n    // PROOF MONITOR" + run_monitor("in", "in_valid", "in_sol", "in_flush", "rst_n")
               + run_monitor("out", "out_valid", "out_sol", "out_flush", "rst_n")
               + ENVIRONMENT.format(reset="rst_n", assume=assume, fail=fail))
    copy = edit(RTL / "nuc_stage.sv", work / f"{name}.sv", replace=[
        ("    output logic [148:0] out_cfg_stage\n);",
         "    output logic [148:0] out_cfg_stage,\n    output logic         proof_bad\n);"),
        ("\nendmodule", monitor + "\nendmodule")])
    model = aiger(work, name, [boxes] + files + [copy], "nuc_stage",
                  late="expose -evert t:nuc_sram_512x64; delete -port o:* w:proof_bad %d;")
    output, seconds = abc(work, name, model, engine)
    return expect(name, output, seconds, wanted)


# The front end's claim in two parts, as pdr left the whole of it undecided after 20 minutes:
# u_pix_in keeps runs of at most STAGES, and u_rd_stream with u_front, a pure delay of the
# row flags, keeps the runs of its input.
# Strengthening for induction: a frame and its flush are never active together, and the run
# that the outputs show, counting the line start on them now, is the flush count since the frame
# start. Before the first frame after rst_n nothing leaves at all.
PIX_INVARIANT = """
    logic       proof_pending_real;
    logic [2:0] proof_effective;
    logic       proof_invariant;

    assign proof_pending_real = out_valid & out_sol & ~out_flush;
    assign proof_effective    = !(out_valid && out_sol) ? proof_run_out : out_flush ? proof_run_out + 3'd1 : 3'd0;
    assign proof_invariant    = ~(active & flushing) & (~flush_run | flushing) & (flush_count <= 3'd4)
                              & (~active | (flush_count == 3'd0))
                              & (~out_flush | out_valid) & (~out_sol | out_valid)
                              & ((proof_run_out == 3'd7 && !proof_pending_real)
                                 ? (~active & ~flushing & ~flush_run & ~in_line & ~out_valid & (flush_count == 3'd0))
                                 : (proof_effective == flush_count));
"""


def pix_runs(work, name, limit, wanted, engine="bmc3 -F 16 -T 300; ind -F 8 -T 600", strengthen="1'b1"):
    fail = run_kept("out", "out_flush", limit) + f" | ({strengthen} & ~proof_invariant)"
    monitor = ("\n    // PROOF MONITOR" + run_monitor("out", "out_valid", "out_sol", "out_flush", "rst_n") + PIX_INVARIANT
               + ENVIRONMENT.format(reset="rst_n", assume="1'b1", fail=fail))
    copy = edit(RTL / "nuc_pix_in.sv", work / f"{name}.sv", replace=[
        ("    output logic        meas_valid\n);", "    output logic        meas_valid,\n    output logic        proof_bad\n);"),
        ("\nendmodule", monitor + "\nendmodule")])
    model = aiger(work, name, [copy], "nuc_pix_in", late="delete -port o:* w:proof_bad %d;")
    output, seconds = abc(work, name, model, engine)
    return expect(name, output, seconds, wanted)


FEED = """
module proof_feed (
    input  logic         clk,
    input  logic         rst_n,
    input  logic [63:0]  s_axis_tdata,
    input  logic         s_axis_tvalid,
    input  logic         s_axis_tlast,
    input  logic [0:0]   s_axis_tuser,
    input  logic         pix_valid,
    input  logic         pix_sof,
    input  logic         pix_sol,
    input  logic         pix_eol,
    input  logic         pix_flush,
    input  logic         pix_frozen,
    input  logic [13:0]  pix_raw,
    input  logic         pix_fv,
    input  logic         pix_resync,
    input  logic [13:0]  cfg_motion_thr,
    input  logic [3:0]   cfg_td_shift,
    input  logic [3:0]   cfg_hist_min,
    input  logic [148:0] cfg_stage,
    input  logic [31:0]  ram1_read_data,
    input  logic [31:0]  ram2_read_data,
    output logic         proof_bad
);

    logic        read_valid, read_sof, read_sol, read_eol, read_flush, read_frozen, read_nobeat;
    logic [13:0] read_raw, read_prev_raw;
    logic [15:0] read_offset;
    logic [3:0]  read_hist;
    logic        chain_valid, chain_sol, chain_flush;

    nuc_rd_stream u_rd_stream (.clk, .rst_n, .s_axis_tdata, .s_axis_tvalid, .s_axis_tready (), .s_axis_tlast,
        .s_axis_tuser, .in_valid (pix_valid), .in_sof (pix_sof), .in_sol (pix_sol), .in_eol (pix_eol),
        .in_flush (pix_flush), .in_frozen (pix_frozen), .in_raw (pix_raw), .in_fv (pix_fv), .in_resync (pix_resync),
        .out_valid (read_valid), .out_sof (read_sof), .out_sol (read_sol), .out_eol (read_eol),
        .out_flush (read_flush), .out_frozen (read_frozen), .out_raw (read_raw), .out_offset (read_offset),
        .out_prev_raw (read_prev_raw), .out_hist (read_hist), .out_nobeat (read_nobeat), .ev_underrun (),
        .ev_sync ());

    front_feed u_front (.clk, .rst_n, .cfg_motion_thr, .cfg_td_shift, .cfg_hist_min, .cfg_stage,
        .in_valid (read_valid), .in_sof (read_sof), .in_sol (read_sol), .in_eol (read_eol), .in_flush (read_flush),
        .in_frozen (read_frozen), .in_raw (read_raw), .in_offset (read_offset), .in_prev_raw (read_prev_raw),
        .in_hist (read_hist), .in_nobeat (read_nobeat), .out_cfg_stage (), .out_valid (chain_valid), .out_sof (),
        .out_sol (chain_sol), .out_eol (), .out_flush (chain_flush), .out_lastrow (), .out_frozen (), .out_raw (),
        .out_offset (), .out_side (),
        .ram1_enable_pin (), .ram1_write_pin (), .ram1_address_pin (), .ram1_write_data_pin (),
        .ram1_read_data_pin (ram1_read_data),
        .ram2_enable_pin (), .ram2_write_pin (), .ram2_address_pin (), .ram2_write_data_pin (),
        .ram2_read_data_pin (ram2_read_data));
@MONITOR@
endmodule
"""


def feed_runs(work, name, limit_in, limit_out, wanted, engine="pdr -T 1200"):
    front = front_copy(work, f"{name}_front", "front_feed", 0)
    monitor = ("\n    // PROOF MONITOR" + run_monitor("in", "pix_valid", "pix_sol", "pix_flush", "rst_n")
               + run_monitor("out", "chain_valid", "chain_sol", "chain_flush", "rst_n")
               + ENVIRONMENT.format(reset="rst_n", assume=f"!{run_kept('in', 'pix_flush', limit_in)}",
                                    fail=run_kept("out", "chain_flush", limit_out)))
    feed = work / f"{name}_feed.sv"
    feed.write_text(FEED.replace("@MONITOR@", monitor))
    model = aiger(work, name, [RTL / "nuc_fifo.sv", RTL / "nuc_rd_stream.sv", front, feed], "proof_feed")
    output, seconds = abc(work, name, model, engine)
    return expect(name, output, seconds, wanted)


PROOFS = {
    # Mutant 94 needs the first pixel after rst_n at the front end to start a line
    "front_first_sol": lambda w: chain(w, "front_first_sol", "read_valid & ~read_sol & ~proof_seen", "holds"),
    "front_first_sol_control": lambda w: chain(w, "front_first_sol_control", "read_valid & ~read_sol", "fails",
                                               "bmc3 -F 200 -T 600"),
    "front_rotation": lambda w: front(w, "front_rotation", 32, "!(in_valid && !in_sol && !proof_seen)", "holds"),
    "front_rotation_any_start": lambda w: front(w, "front_rotation_any_start", 32, "1'b1", "fails"),
    "front_rotation_odd": lambda w: front(w, "front_rotation_odd", 1, "!(in_valid && !in_sol && !proof_seen)",
                                          "fails"),
    # Mutant 97
    "stage_ram_a": lambda w: stage(w, "stage_ram_a", "proof_legal", "holds"),
    "stage_ram_a_control": lambda w: stage(w, "stage_ram_a_control", "1'b1", "fails", "1'b0", "bmc3 -F 40 -T 300"),
    "stage_ram_a_odd": lambda w: stage(w, "stage_ram_a_odd", "proof_legal", "fails", "1'b0", "bmc3 -F 60 -T 600",
                                       "(capture_eol & proof_first_now & ~column[0])"),
    "stage_ram_a_longer": lambda w: stage(w, "stage_ram_a_longer", "proof_legal", "fails", "1'b0",
                                          "bmc3 -F 60 -T 600",
                                          "(~capture_sof & proof_known & (column > proof_width_last))"),
    # Mutant 101 needs every line start at the output unit to be a real pixel
    "pix_runs": lambda w: pix_runs(w, "pix_runs", 4, "holds"),
    "pix_runs_control": lambda w: pix_runs(w, "pix_runs_control", 3, "fails", "pdr -T 600", "1'b0"),
    "feed_runs": lambda w: feed_runs(w, "feed_runs", 4, 4, "holds"),
    "feed_runs_control": lambda w: feed_runs(w, "feed_runs_control", 4, 3, "fails"),
    "stage_runs_4": lambda w: stage_runs(w, "stage_runs_4", 4, 3, "holds"),
    "stage_runs_3": lambda w: stage_runs(w, "stage_runs_3", 3, 2, "holds"),
    "stage_runs_2": lambda w: stage_runs(w, "stage_runs_2", 2, 1, "holds"),
    "stage_runs_1": lambda w: stage_runs(w, "stage_runs_1", 1, 0, "holds"),
    "stage_runs_control": lambda w: stage_runs(w, "stage_runs_control", 2, 0, "fails"),
    "out_row_open": lambda w: out(w, "out_row_open", "!(in_sol && !(in_valid && !in_flush))", "holds"),
    "out_row_open_control": lambda w: out(w, "out_row_open_control", "1'b1", "fails"),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("names", nargs="*")
    args = parser.parse_args()
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    names = args.names or list(PROOFS)
    results = {name: PROOFS[name](work) for name in names}
    missed = [name for name, good in results.items() if not good]
    print("CONTROL PROOFS " + ("PASS" if not missed else "FAIL: " + " ".join(missed)))
    return 1 if missed else 0


if __name__ == "__main__":
    sys.exit(main())
