#!/usr/bin/env python3
"""Equivalence proofs for mutants that the bench cannot kill.

    tests/mutants/prove.py [--jobs N] [--keep DIR] [NAME ...]

Exit status 0 only when every proof passes and every control fails.
"""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
RTL = os.path.join(ROOT, "rtl")
ICG = "ICGx1_ASAP7_75t_R"

# Mutated copies, made by exact substitutions in the RTL, as the campaign's netlist has them. Every
# register starts at zero and scan_en is 0. Where both copies own a macro, one free input stands for
# its read data in both, which holds because the mutated logic does not reach the macro pins.
MUTANTS = {
    # row_odd inverted at its output, which also feeds its own hold path
    "flow_upsample_mutant": ("flow_upsample.sv", [
        ("module flow_upsample (", "module flow_upsample_mutant ("),
        ("      row_odd <= sample_row_odd;\n    end\n", "      row_odd <= sample_row_odd;\n    end else begin\n"
                                                      "      row_odd <= !row_odd;\n    end\n"),
        ("    x_row_odd <= row_odd;", "    x_row_odd <= !row_odd;"),
        ("    y_row_odd <= row_odd;", "    y_row_odd <= !row_odd;"),
    ]),
    # low_load <= !(reset_n && bank_load), which is how the campaign simulates an inverted reset value
    "tile_cache_mutant": ("tile_cache.sv", [
        ("module tile_cache (", "module tile_cache_mutant ("),
        ("      low_load <= 1'b0;\n", "      low_load <= 1'b1;\n"),
        ("      low_load <= bank_load;", "      low_load <= !bank_load;"),
    ]),
    # advance inverted as the condition that updates width_last, in the pacing walker only
    "window_walk_mutant": ("window_walk.sv", [
        ("module window_walk (", "module window_walk_mutant ("),
        ("      width_last <= (cfg_width >= 12'd58) ? 6'd57 : cfg_width[5:0] - 6'd1;\n", ""),
        ("        width_last <= next_width_last;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (level_start)\n"
                       "      width_last <= (cfg_width >= 12'd58) ? 6'd57 : cfg_width[5:0] - 6'd1;\n"
                       "    else if (!advance && row_end && bottom)\n      width_last <= next_width_last;\n  end\n"
                       "\nendmodule"),
    ]),
    # a control: width_last takes the next strip's value whenever the walker does not step
    "window_walk_early_mutant": ("window_walk.sv", [
        ("module window_walk (", "module window_walk_mutant ("),
        ("      width_last <= (cfg_width >= 12'd58) ? 6'd57 : cfg_width[5:0] - 6'd1;\n", ""),
        ("        width_last <= next_width_last;\n", ""),
        ("\nendmodule", "\n  always_ff @(posedge clk) begin\n    if (level_start)\n"
                       "      width_last <= (cfg_width >= 12'd58) ? 6'd57 : cfg_width[5:0] - 6'd1;\n"
                       "    else if (!advance)\n      width_last <= next_width_last;\n  end\n"
                       "\nendmodule"),
    ]),
    # the reset value alone inverted, as the mutant is described
    "tile_cache_reset_mutant": ("tile_cache.sv", [
        ("module tile_cache (", "module tile_cache_mutant ("),
        ("      low_load <= 1'b0;\n", "      low_load <= 1'b1;\n"),
    ]),
}

MACRO_CUT = [
    "select -assert-none w:gate_cache.low_load %co* t:fakeram_256x128 %i",
    "delete t:fakeram_256x128",
] + ["connect -set gate_cache.g_macro[%d].u_ram.read_data gold_cache.g_macro[%d].u_ram.read_data" % (m, m)
     for m in range(8)]

TAPS_SOURCES = ["tile_cache.sv", "tile_ram.sv", "warp_interp.sv", "clock_gate.sv"]

PROOFS = [
    dict(name="spacing", top="spacing", files=["spacing.sv", "warp_seq.sv", "window_walk.sv", "flow_upsample.sv",
                                               "warp_addr.sv", "clock_gate.sv", "tie_low.sv"],
         engine="abc", expect="pass"),
    dict(name="spacing_control", top="spacing", files=["spacing.sv", "warp_seq.sv", "window_walk.sv",
                                                       "flow_upsample.sv", "warp_addr.sv", "clock_gate.sv",
                                                       "tie_low.sv"],
         defines=["CONTROL"], engine="abc", expect="fail"),
    dict(name="mutant_row_odd", top="upsample_miter",
         files=["upsample_miter.sv", "flow_upsample.sv", "clock_gate.sv"], mutant="flow_upsample_mutant",
         engine="abc", expect="pass"),
    dict(name="mutant_row_odd_control", top="upsample_miter",
         files=["upsample_miter.sv", "flow_upsample.sv", "clock_gate.sv"], mutant="flow_upsample_mutant",
         defines=["FREE_ISSUE"], engine="abc", expect="fail"),
    dict(name="walk_count", top="walk_count", files=["walk_count.sv", "window_walk.sv"], engine="sby", depth=3,
         expect="pass"),
    dict(name="walk_count_control", top="walk_count", files=["walk_count.sv", "window_walk.sv"],
         defines=["CONTROL"], engine="sby", depth=8, expect="fail"),
    dict(name="pace_wait", top="pace_wait", files=["pace_wait.sv", "corr_sched.sv", "window_walk.sv", "stream_in.sv"],
         engine="sby", depth=6, expect="pass"),
    dict(name="pace_wait_control", top="pace_wait",
         files=["pace_wait.sv", "corr_sched.sv", "window_walk.sv", "stream_in.sv"], defines=["CONTROL"],
         engine="sby", depth=16, expect="fail"),
    dict(name="mutant_width_last", top="walk_miter", files=["walk_miter.sv", "window_walk.sv"],
         mutant="window_walk_mutant", engine="sby", depth=5, expect="pass"),
    dict(name="mutant_width_last_control", top="walk_miter", files=["walk_miter.sv", "window_walk.sv"],
         mutant="window_walk_early_mutant", engine="sby", depth=14, expect="fail"),
    dict(name="mutant_low_load", top="taps_miter", files=["taps_miter.sv"] + TAPS_SOURCES,
         mutant="tile_cache_mutant", cut=MACRO_CUT, engine="sby", depth=6, expect="pass"),
    dict(name="mutant_low_load_reset", top="taps_miter", files=["taps_miter.sv"] + TAPS_SOURCES,
         mutant="tile_cache_reset_mutant", cut=MACRO_CUT, engine="sby", depth=6, expect="pass"),
    dict(name="mutant_low_load_control", top="taps_miter", files=["taps_miter.sv"] + TAPS_SOURCES,
         mutant="tile_cache_mutant", cut=MACRO_CUT, defines=["FREE_READS"], engine="sby", depth=6,
         expect="fail"),
]


def make_mutant(name, folder):
    source, edits = MUTANTS[name]
    with open(os.path.join(RTL, source)) as handle:
        text = handle.read()
    for old, new in edits:
        if text.count(old) != 1:
            raise RuntimeError("%s: %r found %d times in rtl/%s" % (name, old, text.count(old), source))
        text = text.replace(old, new)
    path = os.path.join(folder, name + ".sv")
    with open(path, "w") as handle:
        handle.write(text)
    return path


def ungate(source, target, top):
    """Move every register behind an ICG cell onto the cell's clock with the cell's
    enable. The ICG opens on its enable as sampled at the rising edge, which is when
    an enable register samples its enable."""
    with open(source) as handle:
        design = json.load(handle)
    module = design["modules"][top]
    cells = module["cells"]
    if any(cell["type"][0] != "$" and cell["type"] != ICG for cell in cells.values()):
        raise RuntimeError("ungate: %s is not flat" % top)
    next_bit = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))

    gates = {}
    for name, cell in list(cells.items()):
        if cell["type"] == ICG:
            pins = cell["connections"]
            if pins["SE"] != ["0"]:
                raise RuntimeError("ungate: %s has its test enable not tied to 0" % name)
            gates[pins["GCLK"][0]] = (pins["CLK"][0], pins["ENA"][0])
            del cells[name]
    if any(clock in gates for clock, enable in gates.values()):
        raise RuntimeError("ungate: a clock gate on a gated clock")

    moved = 0
    for name, cell in list(cells.items()):
        pins = cell.get("connections", {})
        if not any(bit in gates for bits in pins.values() for bit in bits):
            continue
        params = cell["parameters"]
        if (cell["type"] not in ("$dff", "$dffe") or len(pins["CLK"]) != 1 or pins["CLK"][0] not in gates
                or any(bit in gates for port, bits in pins.items() if port != "CLK" for bit in bits)
                or int(params["CLK_POLARITY"], 2) != 1):
            raise RuntimeError("ungate: %s (%s) uses a gated clock other than as its rising clock" % (name, cell["type"]))
        clock, enable = gates[pins["CLK"][0]]
        if cell["type"] == "$dffe":
            if int(params["EN_POLARITY"], 2) != 1:
                raise RuntimeError("ungate: %s has an active-low enable" % name)
            cells[name + "$ungate"] = {
                "hide_name": 1, "type": "$_AND_", "parameters": {}, "attributes": {},
                "port_directions": {"A": "input", "B": "input", "Y": "output"},
                "connections": {"A": pins["EN"], "B": [enable], "Y": [next_bit]},
            }
            enable = next_bit
            next_bit += 1
        cell["type"] = "$dffe"
        params["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        pins["CLK"] = [clock]
        pins["EN"] = [enable]
        moved += 1

    with open(target, "w") as handle:
        json.dump(design, handle)
    return len(gates), moved


def run(command, folder, log):
    with open(os.path.join(folder, log), "w") as handle:
        result = subprocess.run(command, cwd=folder, stdout=handle, stderr=subprocess.STDOUT)
    with open(os.path.join(folder, log)) as handle:
        return result.returncode, handle.read()


def prove(proof, base):
    folder = os.path.join(base, proof["name"])
    os.makedirs(folder)
    start = time.time()
    files = [os.path.join(HERE, name) if os.path.exists(os.path.join(HERE, name)) else os.path.join(RTL, name)
             for name in proof["files"]]
    if "mutant" in proof:
        files.append(make_mutant(proof["mutant"], folder))
    defines = " ".join("-D %s" % name for name in proof.get("defines", []))

    # elaborate, flatten and cut the macros
    script = [
        "read_verilog -sv %s" % os.path.join(HERE, "cells.v"),
        "read_slang %s --top %s %s" % (defines, proof["top"], " ".join(files)),
        "prep -top %s" % proof["top"],
        "flatten",
        "memory_map",
        "opt_clean",
    ] + proof.get("cut", []) + [
        "chformal -lower",
        "write_json flat.json",
    ]
    with open(os.path.join(folder, "flat.ys"), "w") as handle:
        handle.write("\n".join(script) + "\n")
    code, text = run(["yosys", "-q", "flat.ys"], folder, "flat.log")
    if code:
        return proof, "error", "yosys failed, see %s/flat.log" % folder, time.time() - start
    gates, moved = ungate(os.path.join(folder, "flat.json"), os.path.join(folder, "model.json"), proof["top"])
    note = "%d clock gates, %d registers on enables" % (gates, moved)

    if proof["engine"] == "abc":
        script = [
            "read_json model.json",
            "hierarchy -top %s" % proof["top"],
            "zinit -all",
            "setundef -undriven -anyseq",
            "opt -full",
            "techmap",
            "opt -fast",
            "simplemap",
            "dffunmap",
            "aigmap",
            "opt_clean",
            "write_aiger -I -B -zinit -no-startoffset model.aig",
        ]
        with open(os.path.join(folder, "aiger.ys"), "w") as handle:
            handle.write("\n".join(script) + "\n")
        code, text = run(["yosys", "-q", "aiger.ys"], folder, "aiger.log")
        if code:
            return proof, "error", "yosys failed, see %s/aiger.log" % folder, time.time() - start
        # constraints are folded into the property before the outputs are joined
        code, text = run(["yosys-abc", "-c", "read_aiger model.aig; fold; orpos; strash; &get; &scorr; &put; "
                          "dprove -r -m -j -F 2 -V 0 -A 8 -E 500"], folder, "abc.log")
        if "Networks are equivalent" in text:
            verdict = "pass"
        elif "NOT EQUIVALENT" in text or re.search(r"was asserted in frame", text):
            verdict = "fail"
        else:
            verdict = "undecided"
    else:
        sby = [
            "[options]",
            "mode prove",
            "depth %d" % proof["depth"],
            "",
            "[engines]",
            "smtbmc yices",
            "",
            "[script]",
            "read_json model.json",
            "hierarchy -top %s" % proof["top"],
            "zinit -all",
            "",
            "[files]",
            "model.json",
        ]
        with open(os.path.join(folder, "model.sby"), "w") as handle:
            handle.write("\n".join(sby) + "\n")
        code, text = run(["sby", "-f", "model.sby"], folder, "sby.log")
        if "DONE (PASS" in text:
            verdict = "pass"
        elif "DONE (FAIL" in text:
            verdict = "fail"
        else:
            verdict = "undecided"
    return proof, verdict, note, time.time() - start


def main():
    parser = argparse.ArgumentParser(description="equivalence proofs for surviving mutants")
    parser.add_argument("names", nargs="*", help="proofs to run (default: all)")
    parser.add_argument("--jobs", type=int, default=1)
    parser.add_argument("--keep", help="work folder to keep (default: a temporary one, removed afterwards)")
    args = parser.parse_args()

    chosen = [proof for proof in PROOFS if not args.names or proof["name"] in args.names]
    unknown = set(args.names) - {proof["name"] for proof in PROOFS}
    if unknown or not chosen:
        sys.exit("unknown proof: %s" % " ".join(sorted(unknown)))
    base = os.path.abspath(args.keep) if args.keep else tempfile.mkdtemp(prefix="mutant_proofs_")
    if args.keep:
        shutil.rmtree(base, ignore_errors=True)
        os.makedirs(base)

    good = True
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for proof, verdict, note, seconds in pool.map(lambda proof: prove(proof, base), chosen):
            ok = verdict == proof["expect"]
            good = good and ok
            print("%-26s %-9s expected %-4s %-4s %6.1f s  %s" % (proof["name"], verdict, proof["expect"],
                                                             "ok" if ok else "MISS", seconds, note), flush=True)
    if not args.keep and good:
        shutil.rmtree(base)
    elif not good:
        print("work folder: %s" % base)
    sys.exit(0 if good else 1)


if __name__ == "__main__":
    main()
