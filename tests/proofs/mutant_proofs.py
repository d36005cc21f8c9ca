#!/usr/bin/env python3
import argparse
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
# The RTL under proof, release 1.0's unless NUC_PROOF_RTL names the patched copy of an ECO
RTL = Path(os.environ.get("NUC_PROOF_RTL", ROOT / "rtl")).resolve()
HERE = ROOT / "tests" / "proofs"

# Yosys steps from SystemVerilog to an AIGER file, registers starting at zero
TO_AIGER = ("hierarchy -top {top}; {extra} memory; async2sync; flatten; opt_clean; techmap; opt -fast; "
            "dffunmap; setundef -init -zero; aigmap; opt_clean; write_aiger -zinit {aiger}")


def edit(source, target, replace=(), rename=()):
    """Copy source to target with each text replaced exactly once and whole words renamed."""
    text = Path(source).read_text()
    for old, new in replace:
        count = text.count(old)
        if count != 1:
            sys.exit(f"{source}: '{old.strip()}' occurs {count} times, expected once")
        text = text.replace(old, new)
    for old, new in rename:
        text, count = re.subn(rf"\b{re.escape(old)}\b", new, text)
        if count == 0:
            sys.exit(f"{source}: no '{old}' to rename")
    Path(target).write_text(text)
    return Path(target)


# LINE MEMORY BOXES
# The file of boxes must declare exactly the wrappers of the RTL under proof, each with the
# wrapper's own port list, to avoid a box of another size standing in for a memory.
HEADER = re.compile(r"^module\s+(nuc_sram_\w+)\s*(\(.*?\);)", re.M | re.S)


def headers(path):
    return {name: " ".join(ports.split()) for name, ports in HEADER.findall(Path(path).read_text())}


def line_memories():
    """Return the file of boxes for the RTL's line memory wrappers, and the wrapper names."""
    wrappers = {}
    for path in sorted(RTL.glob("*.sv")):
        wrappers.update(headers(path))
    if not wrappers:
        sys.exit(f"{RTL}: no line memory wrapper found")
    for path in sorted(HERE.glob("sram_boxes*.sv")):
        if headers(path) == wrappers:
            return path, sorted(wrappers)
    sys.exit(f"{RTL}: no file of boxes in {HERE} declares exactly {', '.join(sorted(wrappers))} as written")


def boxed(source):
    """Yosys step that turns the boxes instantiated in source into ports."""
    _, wrappers = line_memories()
    text = Path(source).read_text()
    used = [name for name in wrappers if re.search(rf"^\s*{name}\s+\w+\s*\(", text, re.M)]
    if not used:
        sys.exit(f"{source}: no line memory instantiated")
    return f"expose -evert {' '.join(f't:{name}' for name in used)};"


def aiger(work, name, files, top, extra=""):
    target = work / f"{name}.aig"
    script = TO_AIGER.format(top=top, extra=extra, aiger=target)
    command = ["yosys", "-q", "-l", str(work / f"{name}.yosys.log"), "-p",
               f"read_slang {' '.join(str(f) for f in files)} --top {top}; {script}"]
    result = subprocess.run(command, capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        sys.exit(f"{name}: yosys failed\n{result.stdout}{result.stderr}")
    return target


def abc(work, name, command):
    result = subprocess.run(["yosys-abc", "-c", command], capture_output=True, text=True, timeout=600)
    (work / f"{name}.abc.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"{name}: yosys-abc failed\n{result.stdout}{result.stderr}")
    return result.stdout


def verdict(output):
    if "Networks are equivalent" in output or "Property proved" in output:
        return "equal"
    if "NOT EQUIVALENT" in output or "was asserted" in output:
        return "different"
    return "undecided"


def expect(name, output, wanted):
    seen = verdict(output)
    line = next((l for l in output.splitlines() if "quivalent" in l or "EQUIVALENT" in l or "roved" in l or "asserted" in l
                 or "UNDECIDED" in l), "no verdict line")
    print(f"{name:34s} {seen:10s} (expected {wanted}): {line.strip()}")
    return seen == wanted


# SEED SQUARE
# Bit 3 of y0*y0 stuck at 0 in the second-last stage. A square is never 8 modulo 16,
# so the bit never decides the rounding at bit 15. The control clears bit 14.
def seed_square(work):
    multiplier = [RTL / "nuc_multiplier.sv", RTL / "nuc_rsqrt_rom.sv"]
    gold = aiger(work, "seed_gold", multiplier + [RTL / "nuc_rsqrt.sv"], "nuc_rsqrt")
    results = []
    for name, mask, wanted in (("seed_mutant", "32'h0000_0008", "equal"), ("seed_control", "32'h0000_4000", "different")):
        copy = edit(RTL / "nuc_rsqrt.sv", work / f"{name}.sv", rename=[("nuc_rsqrt", "nuc_rsqrt_gate")], replace=[
            ("    logic [31:0] seed_square;\n",
             "    logic [31:0] seed_square;\n    logic [31:0] seed_square_full;\n\n"
             f"    assign seed_square = seed_square_full & ~{mask};\n"),
            (".product (seed_square)", ".product (seed_square_full)")])
        gate = aiger(work, name, multiplier + [copy], "nuc_rsqrt_gate")
        results.append(expect(name, abc(work, name, f"dsec {gold} {gate}"), wanted))
    return all(results)


# FRONT RAM 2, BIT 31
# The write data register's bit 31 stuck at 1. With a full bit mask the pin reaches only
# column 31 of the memory, so the mutant's copy reads that bit as a free input and its pin
# is compared at the value of the RTL. The control does the same to bit 1, which is read.
PORT_END = "    output logic [8:0]   out_side\n);"
PORT_FREE = "    output logic [8:0]   out_side,\n    input  logic         proof_column\n);"


def front_ram2(work):
    source = RTL / "nuc_front.sv"
    gold_copy = edit(source, work / "front_gold.sv", replace=[(PORT_END, PORT_FREE)])
    boxes, _ = line_memories()
    expose = boxed(source)
    gold = aiger(work, "front_gold", [boxes, gold_copy], "nuc_front", expose)
    results = []
    for name, bit, wanted in (("front_mutant", 31, "equal"), ("front_control", 1, "different")):
        pin = "{1'b0, ram2_write_data[30:0]}" if bit == 31 else "{ram2_write_data[31:2], 1'b0, ram2_write_data[0]}"
        read = ("{proof_column, ram2_read_data[30:0]}" if bit == 31
                else "{ram2_read_data[31:2], proof_column, ram2_read_data[0]}")
        copy = edit(source, work / f"{name}.sv", rename=[("nuc_front", "nuc_front_gate")], replace=[
            (PORT_END, PORT_FREE),
            ("    logic [31:0] ram2_write_data;\n",
             "    logic [31:0] ram2_write_data;\n    logic [31:0] ram2_write_stored;\n\n"
             f"    assign ram2_write_data = ram2_write_stored | (32'd1 << {bit});\n"),
            ("ram2_write_data <= {30'd0", "ram2_write_stored <= {30'd0"),
            (".write_data (ram2_write_data),", f".write_data ({pin}),"),
            ("above2_word <= ram2_read_data;", f"above2_word <= {read};")])
        gate = aiger(work, name, [boxes, copy], "nuc_front_gate", expose)
        results.append(expect(name, abc(work, name, f"dsec {gold} {gate}"), wanted))
    return all(results)


# LAST STAGE, RAW OF A FORWARDED ROW
# Stage 3 with its slot_compute[4] stuck at 1 in the raw multiplexer. A copy of the raw
# pipeline with the mutant runs beside the RTL's and shares its control, and proof_bad
# rises if the copy's raw differs on a pixel that the output unit takes, or its corrected
# value does. The output unit is then shown to ignore the raw of flush slots. The
# controls claim too much: the raw of every slot, and the raw of real pixels ignored.
def last_stage(work):
    boxes, _ = line_memories()
    stage_files = [boxes] + [RTL / f"{n}.sv" for n in ("nuc_multiplier", "nuc_rsqrt_rom", "nuc_rsqrt", "nuc_normalize")]
    expose = boxed(RTL / "nuc_stage.sv")
    results = []
    for name, taken, wanted in (("stage_mutant", "out_valid & ~out_flush", "equal"),
                                ("stage_control", "out_valid", "different")):
        copy = edit(RTL / "nuc_stage.sv", work / f"{name}.sv", replace=[
            ("    output logic [148:0] out_cfg_stage\n);",
             "    output logic [148:0] out_cfg_stage,\n    output logic         proof_bad\n);"),
            ("    assign upper_offset_read = slot_compute[STEP_UPPER-1] ? a_pixel[15:0] : 16'd0;\n",
             "    assign upper_offset_read = slot_compute[STEP_UPPER-1] ? a_pixel[15:0] : 16'd0;\n" + f"""
    // MUTANT COPY OF THE RAW PIPELINE
    logic [13:0]        mutant_raw_read;
    logic [13:0]        mutant_raw [STEP_UPPER:LATENCY-1];
    logic [13:0]        mutant_out_raw;
    logic signed [19:0] mutant_corrected;

    assign mutant_raw_read = 1'b1 ? a_pixel[29:16] : 14'd0;

    always_ff @(posedge clk) begin
        if (slot_valid[STEP_UPPER-1]) begin
            mutant_raw[STEP_UPPER] <= mutant_raw_read;
        end
        if (slot_compute[STEP_UPPER-1]) begin
            mutant_corrected <= $signed({{2'b00, mutant_raw_read, 4'd0}}) - 20'(signed'(upper_offset_read));
        end
        for (int step = STEP_UPPER + 1; step < LATENCY; step++) begin
            if (slot_valid[step-1]) begin
                mutant_raw[step] <= mutant_raw[step-1];
            end
        end
        if (slot_valid[LATENCY-1]) begin
            mutant_out_raw <= mutant_raw[LATENCY-1];
        end
    end

    assign proof_bad = ({taken} & (out_raw != mutant_out_raw))
                     | (mutant_corrected != upper_corrected[STEP_UPPER]);
""")])
        model = aiger(work, name, stage_files + [copy], "nuc_stage",
                      f"{expose} delete -port o:* w:proof_bad %d;")
        results.append(expect(name, abc(work, name, f"read {model}; pdr -T 300"), wanted))

    port_end = "    output logic        frame_committed\n);"
    port_free = "    output logic        frame_committed,\n    input  logic [13:0] proof_raw\n);"
    fifo = RTL / "nuc_fifo.sv"
    gold_copy = edit(RTL / "nuc_out.sv", work / "out_gold.sv", replace=[(port_end, port_free)])
    gold = aiger(work, "out_gold", [fifo, gold_copy], "nuc_out")
    for name, kept, wanted in (("out_flush_raw_free", "real_pixel", "equal"), ("out_control", "in_flush", "different")):
        copy = edit(RTL / "nuc_out.sv", work / f"{name}.sv", rename=[("nuc_out", "nuc_out_gate")], replace=[
            (port_end, port_free),
            ("$signed({2'b00, in_raw, 4'b0000})", f"$signed({{2'b00, {kept} ? in_raw : proof_raw, 4'b0000}})"),
            ("in_side_live[3:0], in_raw, in_offset}", f"in_side_live[3:0], {kept} ? in_raw : proof_raw, in_offset}}")])
        gate = aiger(work, name, [fifo, copy], "nuc_out_gate")
        results.append(expect(name, abc(work, name, f"dsec {gold} {gate}"), wanted))
    return all(results)


# FRAME VALID WITHOUT RESET (mutant 31)
# The decision stage's fv loses its asynchronous reset and loads port_fv on every edge,
# so a reset that holds no clock edge leaves its old value. The model steps finer than
# the clock: a step with clk high ends with an edge, and rst_n acts within its step.
# The fact that both fv agree while rst_n is high is proved under the reset length of
# the specification (Clocks, resets and test), of which one edge is enough. It fails
# with no reset length and on the control, port_fv without its reset. A miter of the
# unit then takes the fact as a constraint and closes by signal correspondence. Its
# control also leaves armed without its reset, which the fact does not cover.
DECISION_END = "            lv_before <= lv;\n        end\n    end\n"
PORT_REGISTERS_END = "            port_lv   <= pix_in_lv;\n        end\n    end\n"
ARMED_NEXT = ("            if (!fv) begin\n                armed <= 1'b1;\n"
              "            end else if (frame_candidate) begin\n                armed <= 1'b0;\n            end\n")
FV_PLAIN = [("            fv        <= 1'b1;\n", ""), ("            fv        <= port_fv;\n", ""),
            (DECISION_END, DECISION_END + "\n    always_ff @(posedge clk) fv <= port_fv;\n")]
PORT_FV_PLAIN = [("            port_fv   <= 1'b1;\n", ""), ("            port_fv   <= pix_in_fv;\n", ""),
                 (PORT_REGISTERS_END, PORT_REGISTERS_END + "\n    always_ff @(posedge clk) port_fv <= pix_in_fv;\n")]
ARMED_PLAIN = [("            armed          <= 1'b0;\n", ""), (ARMED_NEXT + "\n", ""),
               ("    // ROW AND PIXEL COUNTERS\n",
                "    always_ff @(posedge clk) begin\n"
                "        if (!fv) begin\n            armed <= 1'b1;\n"
                "        end else if (frame_candidate) begin\n            armed <= 1'b0;\n        end\n"
                "    end\n\n    // ROW AND PIXEL COUNTERS\n")]

RESET_MODEL = ("read_slang {rtl} --top nuc_pix_in; read_slang {copy} --top nuc_pix_in_gate; "
               "miter -equiv -flatten nuc_pix_in nuc_pix_in_gate proof_miter; "
               "cd proof_miter; rename gold.fv rtl_fv; rename gate.fv mutant_fv; expose w:rtl_fv w:mutant_fv; cd ..; "
               "read_verilog -sv -formal {harness}; chparam -set EDGES {edges} reset_length; "
               "hierarchy -top reset_length; proc; flatten; "
               "select -assert-none t:*ff* t:*dlatch* t:$sr %u %u t:$dff t:$adff t:$aldff t:$ff %u %u %u %d; "
               "techmap -map {steps}; select -assert-none t:$dff t:$adff t:$aldff; "
               "async2sync; opt_clean; techmap; opt -fast; dffunmap; setundef -init -zero; aigmap; {ports} opt_clean; "
               "write_aiger -zinit -map {symbols} {aiger}")


def reset_model(work, name, copy, edges, ports=""):
    target = work / f"{name}.aig"
    script = RESET_MODEL.format(rtl=RTL / "nuc_pix_in.sv", copy=copy, harness=HERE / "reset_length.sv",
                                steps=HERE / "clock_steps.v", edges=edges, ports=ports,
                                symbols=work / f"{name}.map", aiger=target)
    result = subprocess.run(["yosys", "-q", "-l", str(work / f"{name}.yosys.log"), "-p", script],
                            capture_output=True, text=True)
    if result.returncode != 0 or not target.exists():
        sys.exit(f"{name}: yosys failed\n{result.stdout}{result.stderr}")
    outputs = [line.split()[3] for line in (work / f"{name}.map").read_text().splitlines() if line.startswith("output")]
    return target, outputs


def frame_valid(work):
    results = []
    mutant = edit(RTL / "nuc_pix_in.sv", work / "fv_mutant.sv", rename=[("nuc_pix_in", "nuc_pix_in_gate")],
                  replace=FV_PLAIN)
    port_plain = edit(RTL / "nuc_pix_in.sv", work / "fv_fact_control.sv", rename=[("nuc_pix_in", "nuc_pix_in_gate")],
                      replace=PORT_FV_PLAIN)
    for name, copy, edges, wanted in (("fv_fact", mutant, 1, "equal"),
                                      ("fv_fact_edgeless_reset", mutant, 0, "different"),
                                      ("fv_fact_control", port_plain, 1, "different")):
        model, _ = reset_model(work, name, copy, edges, "delete -port o:proof_differ;")
        results.append(expect(name, abc(work, name, f"read {model}; pdr -T 300"), wanted))

    # Constraints are the last outputs for ABC, and one that becomes 1 ends the trace
    armed_plain = edit(mutant, work / "fv_control.sv", replace=ARMED_PLAIN)
    for name, copy, wanted in (("fv_mutant", mutant, "equal"), ("fv_control", armed_plain, "different")):
        model, outputs = reset_model(work, f"{name}_miter", copy, 0)
        if sorted(outputs) != ["proof_differ", "proof_fact"]:
            sys.exit(f"{name}: outputs {', '.join(outputs)} in the model")
        swap = "swappos -N 1; " if outputs[0] == "proof_fact" else ""
        output = abc(work, name, f"read {model}; {swap}constr -N 1; scorr -c; fold; print_stats; dprove")
        results.append(swept(name, output, wanted))
    return all(results)


def swept(name, output, wanted):
    """Print the verdict of dprove after the sweep, which checks a miter left without registers as CEC."""
    size = re.search(r"lat\s*=\s*(\d+)\s+and\s*=\s*(\d+)", output)
    size = f"{size.group(1)} registers and {size.group(2)} gates after the sweep" if size else "no size after the sweep"
    cec = re.search(r"^UNSATISFIABLE.*$", output, re.M) if "Running CEC" in output else None
    line = next((l for l in output.splitlines() if "asserted" in l or "quivalent" in l), cec.group(0) if cec else "")
    if "was asserted" in output or "NOT EQUIVALENT" in output:
        seen = "different"
    elif "Networks are equivalent" in output or cec:
        seen = "equal"
    else:
        seen = "undecided"
    print(f"{name:34s} {seen:10s} (expected {wanted}): {size}, {line.strip() or 'no verdict line'}")
    return seen == wanted


# READ SIDE WIDTH (mutant 2)
def read_width(work, slow):
    from proof_read_width import read_width as prove
    return prove(work / "read_width", slow)


# STAGE 1'S LOW WEIGHTS (mutant 16)
def stage_weights(work, slow):
    if not slow:
        print(f"{'stage_weights':34s} skipped    (14 parts, about 3 minutes, runs in make signoff)", flush=True)
        return True
    from proof_stage_weights import stage_weights as prove
    return prove(work / "stage_weights")


PROOFS = {"seed_square": seed_square, "front_ram2": front_ram2, "last_stage": last_stage, "read_width": read_width,
          "stage_weights": stage_weights, "frame_valid": frame_valid}
SLOW_PARTS = {"read_width", "stage_weights"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder for the copies, netlists and logs")
    parser.add_argument("--quick", action="store_true", help="leave out the parts that take minutes")
    parser.add_argument("proofs", nargs="*", default=list(PROOFS))
    args = parser.parse_args()
    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    sys.path.insert(0, str(Path(__file__).resolve().parent))
    failed = [name for name in args.proofs
              if not (PROOFS[name](work, not args.quick) if name in SLOW_PARTS else PROOFS[name](work))]
    if failed:
        sys.exit(f"mutant proofs failed: {', '.join(failed)}")
    print("mutant proofs: all passed" + (", the slow parts left out" if args.quick else ""))


if __name__ == "__main__":
    main()
