#!/usr/bin/env python3
"""Checks a metal-only respin against its base, from the DEF files that the
final stage writes for each, and its netlist against the B-stepping RTL.

Usage: scripts/respin_check.py BASE.def RESPIN.def [--limit N]
       scripts/respin_check.py --cones NETLIST [--mutants FILE]
       scripts/respin_check.py --bench NETLIST [--work DIR] [--jobs N]
       scripts/respin_check.py --cases tests/cases/respin_check
       scripts/respin_check.py --write-cases tests/cases/respin_check

The exit status is 0 when every check passes, 1 when one fails and 2 when a
file cannot be read.
"""
import argparse
import contextlib
import glob
import io
import os
import random
import re
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_compare import ParseError, parse_component, parse_net, plain, statements  # noqa: E402

CLOCK_PORTS = ("clk", "axil_clk")
CLOCK_NAMES = re.compile(r"^(clock_|clkbuf|clknet)")
CLOCK_CELLS = re.compile(r"^(BUF|INV|ICG|CKINV)")
LIMIT = 30


def read_def(path):
    cells = {}
    nets = {}
    for section, tokens, line in statements(path):
        where = f"{path}:{line}"
        if section == "COMPONENTS":
            name, record = parse_component(tokens, where)
            cells[name] = record
        elif section == "NETS":
            name, record = parse_net(tokens, where, False)
            nets[name] = record
    return cells, nets


def read_directions(lef_files):
    """Pin directions of every cell, from the platform's LEF files."""
    directions = {}
    macro = pin = None
    for path in lef_files:
        with open(path, encoding="ascii", errors="replace") as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    if not directions:
        raise ParseError("no pin directions in the LEF files")
    return directions


def connections(nets):
    """Each cell's pins and the nets that they are on."""
    pins = defaultdict(dict)
    for net, record in nets.items():
        for pin in record[0]:
            parts = pin.split()
            if parts[0] != "PIN":
                pins[plain(parts[0])][parts[1]] = net
    return pins


def clock_nets(cells, nets, directions):
    """Nets of the clock trees: marked as clock, named by the tree builder,
    or reached from a clock port through buffers, inverters and clock gates."""
    found = {name for name, record in nets.items()
             if "USE CLOCK" in record[1] or CLOCK_NAMES.match(name)}
    pending = [name for name, record in nets.items()
               if any(pin in (f"PIN {port}" for port in CLOCK_PORTS) for pin in record[0])]
    loads = defaultdict(list)
    for name, record in nets.items():
        for pin in record[0]:
            parts = pin.split()
            if parts[0] != "PIN":
                loads[plain(parts[0])].append((parts[1], name))
    seen = set()
    while pending:
        name = pending.pop()
        if name in seen:
            continue
        seen.add(name)
        found.add(name)
        for pin in nets[name][0]:
            parts = pin.split()
            cell = plain(parts[0])
            if parts[0] == "PIN" or cell not in cells:
                continue
            master = cells[cell][0]
            if not CLOCK_CELLS.match(master) or directions.get((master, parts[1])) != "INPUT":
                continue
            for out_pin, out_net in loads[cell]:
                if directions.get((master, out_pin)) == "OUTPUT":
                    pending.append(out_net)
    return found


# no cell added, removed, moved or resized, fillers included
def check_placement(base_cells, respin_cells):
    kinds = defaultdict(list)
    for name in base_cells.keys() | respin_cells.keys():
        if name not in respin_cells:
            kinds["removed"].append(name)
        elif name not in base_cells:
            kinds["added"].append(f"{name} ({respin_cells[name][0]})")
        elif base_cells[name][0] != respin_cells[name][0]:
            kinds["resized"].append(f"{name} ({base_cells[name][0]} -> {respin_cells[name][0]})")
        elif base_cells[name][1] != respin_cells[name][1]:
            kinds["moved"].append(name)
    failed = any(kinds.values())
    print(f"{'FAIL' if failed else 'PASS'} placement: {len(base_cells)} cells, "
          + ", ".join(f"{len(kinds[kind])} {kind}" for kind in ("added", "removed", "moved", "resized")))
    for kind in ("added", "removed", "moved", "resized"):
        for name in sorted(kinds[kind])[:10]:
            print(f"  {kind} {name}")
    return not failed


# Cells whose connections changed, grouped into changes by the nets that
# they were rewired on; a change with a tie cell is the rounding.
def check_gates(base_cells, base_nets, respin_cells, respin_nets, limit):
    base_pins = connections(base_nets)
    respin_pins = connections(respin_nets)
    changed = {cell for cell in base_pins.keys() | respin_pins.keys()
               if base_pins.get(cell, {}) != respin_pins.get(cell, {})}

    # Cells rewired onto one net belong to one change. A net that only lost
    # pins links nothing, since the spare inputs leave their cluster's shared
    # tie net.
    parent = {cell: cell for cell in changed}

    def root(cell):
        while parent[cell] != cell:
            parent[cell] = parent[parent[cell]]
            cell = parent[cell]
        return cell

    for net in base_nets.keys() | respin_nets.keys():
        before = Counter(base_nets[net][0]) if net in base_nets else Counter()
        after = Counter(respin_nets[net][0]) if net in respin_nets else Counter()
        added = after - before
        removed = before - after
        if not added:
            continue
        members = [plain(pin.split()[0]) for pin in (added + removed) if not pin.startswith("PIN ")]
        members = [cell for cell in members if cell in parent]
        for cell in members[1:]:
            parent[root(cell)] = root(members[0])

    groups = defaultdict(set)
    for cell in changed:
        groups[root(cell)].add(cell)
    master = {**base_cells, **respin_cells}
    changes = defaultdict(set)
    for cells in groups.values():
        tie = any(master.get(cell, ("",))[0].startswith("TIE") for cell in cells)
        changes["rounding" if tie else "clamp flag"] |= cells

    failed = False
    for change in sorted(changes):
        cells = changes[change]
        spares = sum(1 for cell in cells if cell.startswith("spare_"))
        over = len(cells) > limit
        failed |= over
        print(f"  change {change}: {len(cells)} cells ({spares} spare){' over the limit' if over else ''}")
        for cell in sorted(cells):
            print(f"    {cell} {master.get(cell, ('?',))[0]}")
    counts = ", ".join(f"{change} {len(cells)}" for change, cells in sorted(changes.items())) or "no change"
    print(f"{'FAIL' if failed else 'PASS'} gates: {counts}, limit {limit}")
    return not failed


# every net of the clock trees with the same pins, options and wires
def check_clock(base_cells, base_nets, respin_nets, directions):
    clocks = clock_nets(base_cells, base_nets, directions)
    differ = []
    for name in sorted(clocks):
        if name not in respin_nets:
            differ.append(f"{name}: removed")
            continue
        kinds = [kind for kind, index in (("pins", 0), ("options", 1), ("wires", 2))
                 if base_nets[name][index] != respin_nets[name][index]]
        if kinds:
            differ.append(f"{name}: {', '.join(kinds)}")
    failed = bool(differ) or not clocks
    print(f"{'FAIL' if failed else 'PASS'} clock: {len(clocks)} clock nets, {len(differ)} differ")
    for line in differ[:20]:
        print(f"  {line}")
    return not failed


def check(base, respin, limit, lef_files):
    try:
        directions = read_directions(lef_files)
        base_cells, base_nets = read_def(base)
        respin_cells, respin_nets = read_def(respin)
    except (ParseError, OSError) as error:
        print(f"ERROR {error}")
        print("FAIL respin_check: the inputs could not be read")
        return 2
    results = {
        "gates": check_gates(base_cells, base_nets, respin_cells, respin_nets, limit),
        "placement": check_placement(base_cells, respin_cells),
        "clock": check_clock(base_cells, base_nets, respin_nets, directions),
    }
    failed = [name for name, passed in results.items() if not passed]
    print(f"{'FAIL' if failed else 'PASS'} respin_check" + (f": {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


# The changed cones against the B-stepping RTL functions, with the cells'
# Liberty functions and random vectors as eco/find_nets.py does: the
# coordinate flops of warp_addr with the ties as built, the next state of the
# flag's spare flop in either polarity, and that of read data bit 1.
def check_cones(netlist, liberty):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
    import find_nets as sim

    functions, sequential = sim.read_liberty(liberty)
    functions["assign"] = {"Y": "A"}
    try:
        instances, inputs = sim.read_netlist(netlist)
    except OSError as error:
        print(f"ERROR {netlist} cannot be read ({error.strerror})")
        return {"netlist": False}
    net_list = sim.Netlist(instances, inputs, functions, sequential, 11)
    rng = random.Random(5)
    count = sim.VECTORS
    mask = sim.MASK
    results = {}

    def register(name):
        if name not in net_list.state:
            raise KeyError(name)
        return net_list.register(name)

    # stimuli first, since evaluated nets keep their values
    flow = {}
    for axis in ("x", "y"):
        flow[axis] = sim.flow_vectors(rng)
        for bit in range(17):
            net_list.set_register(f"u_warp/u_upsample/flow_{axis}[{bit}]", sim.bits_of(flow[axis], bit))

    def addresses(shift):
        return [(rng.choice([4, 4, 4, 0, 1, 2, 3, 5, 6, 12, 516, rng.getrandbits(10)]) << shift)
                | rng.getrandbits(shift) for _ in range(count)]

    for port in ("s_axil_awaddr", "s_axil_araddr"):
        values = addresses(2)
        for bit in range(12):
            net_list.value[f"{port}[{bit}]"] = sim.bits_of(values, bit)
    values = addresses(0)
    for bit in range(10):
        net_list.set_register(f"u_regs/held_address[{bit}]", sim.bits_of(values, bit))

    def shift(axis, index):
        value = sim.signed(flow[axis][index], 17)
        return (value >> 1) + (value & 1)

    def offset(axis, index, low, high):
        return min(max(shift(axis, index), low), high)

    # rounding, with the round_enable nets driven as built
    try:
        column = sim.word_values(net_list, "u_warp/u_addr/held_column", 6)
        wanted = {}
        for bit in range(4):
            wanted[f"u_warp/u_addr/fraction_x[{bit}]"] = [offset("x", i, -384, 383) >> bit & 1 for i in range(count)]
            wanted[f"u_warp/u_addr/fraction_y[{bit}]"] = [offset("y", i, -128, 127) >> bit & 1 for i in range(count)]
            wanted[f"u_warp/u_addr/tap_row[{bit}]"] = [offset("y", i, -128, 127) >> (bit + 4) & 1 for i in range(count)]
        for bit in range(7):
            wanted[f"u_warp/u_addr/tap_column[{bit}]"] = [
                (column[i] + 24 + (offset("x", i, -384, 383) >> 4)) >> bit & 1 for i in range(count)]
        wrong = [name for name, bits in wanted.items() if net_list.net(net_list.data[name]) != sim.pack(bits)]
        results["rounding"] = not wrong
        print(f"{'FAIL' if wrong else 'PASS'} rounding: {len(wanted) - len(wrong)} of {len(wanted)} coordinate "
              f"flops as the RTL with the ties as built" + (f", differ: {', '.join(wrong[:4])}" if wrong else ""))
    except (KeyError, SystemExit) as error:
        results["rounding"] = False
        print(f"FAIL rounding: no flop {error}")

    # the flag: a spare flop whose data input left its tie
    flags = [name for name, data in net_list.data.items() if name.startswith("spare_")
             and not (net_list.driver.get(data) or ("",))[0].startswith("TIE")]
    status = None
    if len(flags) != 1:
        results["flag"] = False
        print(f"FAIL flag: {len(flags)} spare flops in use, one expected")
    else:
        flag = flags[0]
        try:
            address_held = register("u_regs/address_held")
            data_held = register("u_regs/data_held")
            write = ((address_held | (net_list.value["s_axil_awvalid"] & register("u_regs/awready")))
                     & (data_held | (net_list.value["s_axil_wvalid"] & register("u_regs/wready"))))
            held_word = sim.word_values(net_list, "u_regs/held_address", 10)
            port_word = [value >> 2 for value in sim.port_values(net_list, "s_axil_awaddr", 12)]
            word = [h if flag_bit else p for flag_bit, h, p in zip(sim.vector(address_held), held_word, port_word)]
            from_held = sim.vector(data_held)

            def written(held, port):
                return sim.pack(h if flag_bit else p for flag_bit, h, p in
                                zip(from_held, sim.vector(held), sim.vector(port)))

            strobe = written(register("u_regs/held_strobe[0]"), net_list.value["s_axil_wstrb[0]"])
            data_bit = written(register("u_regs/held_data[1]"), net_list.value["s_axil_wdata[1]"])
            status_write = write & sim.pack(w == 4 for w in word) & strobe
            clamped = sim.pack(shift("x", i) < -384 or shift("x", i) > 383 or shift("y", i) < -128
                               or shift("y", i) > 127 for i in range(count))
            counted = ((register("u_warp/u_upsample/flow_valid") & register("u_warp/u_addr/held_in_frame"))
                       | (register("u_warp/u_addr/coordinate_valid") & register("u_warp/u_addr/tap_in_frame")))
            event = clamped & counted
            reset_n = register("u_regs/axil_reset_n")
            output = net_list.state[flag]
            data = net_list.net(net_list.data[flag])
            for polarity, state in (("QN", net_list.value[output]), ("Q", ~net_list.value[output] & mask)):
                following = reset_n & (event | (state & ~(status_write & data_bit))) & mask
                if data == (following if polarity == "Q" else ~following & mask):
                    status = state
                    break
            results["flag"] = status is not None
            sets = bin(event & reset_n).count("1")
            clears = bin(status_write & data_bit & reset_n & ~event & mask).count("1")
            print(f"{'PASS' if status is not None else 'FAIL'} flag: {flag} "
                  + (f"holds the flag on {polarity}" if status is not None else "matches the next state in neither polarity")
                  + f", {count} vectors with {sets} sets and {clears} clears")
        except KeyError as error:
            results["flag"] = False
            print(f"FAIL flag: no flop {error}")

    # read data bit 1
    if status is None:
        results["read"] = False
        print("FAIL read: no flag to read")
    else:
        try:
            read = net_list.value["s_axil_arvalid"] & register("u_regs/arready")
            in_reset = ~(register("core_reset_n") & register("core_reset_held")) & mask
            sources = {0: register("u_regs/ctrl_coarsest"), 1: register("u_regs/frame_width[1]"),
                       2: register("u_regs/quant_scale[1]"), 3: in_reset, 4: status}
            read_word = [value >> 2 for value in sim.port_values(net_list, "s_axil_araddr", 12)]
            value = sim.pack((sources[w] >> i) & 1 if w in sources else 0 for i, w in enumerate(read_word))
            following = (read & value) | (~read & register("u_regs/rdata[1]"))
            data = net_list.net(net_list.data["u_regs/rdata[1]"])
            wrong = bin(data ^ following).count("1")
            reads = bin(read & sim.pack(w == 4 for w in read_word)).count("1")
            results["read"] = wrong == 0
            print(f"{'PASS' if wrong == 0 else 'FAIL'} read: u_regs/rdata[1] as the RTL in {count - wrong} of "
                  f"{count} vectors, {reads} reads of IRQ_STATUS")
        except KeyError as error:
            results["read"] = False
            print(f"FAIL read: no flop {error}")
    return results


def run_cones(netlist, liberty, mutants):
    results = check_cones(netlist, liberty)
    failed = [name for name, passed in results.items() if not passed]
    print(f"{'FAIL' if failed else 'PASS'} cones" + (f": {', '.join(failed)}" if failed else ""))
    if not mutants or failed:
        return 1 if failed else 0
    try:
        rows = [line.split("\t") for line in Path(mutants).read_text().splitlines()
                if line.strip() and not line.startswith("#")]
        text = Path(netlist).read_text()
    except OSError as error:
        print(f"ERROR {error.filename} cannot be read ({error.strerror})")
        return 2
    wrong = 0
    for row in rows:
        name, pattern, replacement, part = row
        changed, replaced = re.subn(pattern, replacement, text)
        if replaced == 0:
            print(f"FAIL  mutant {name}: the pattern matches nothing")
            wrong += 1
            continue
        with tempfile.NamedTemporaryFile("w", suffix=".v") as copy:
            copy.write(changed)
            copy.flush()
            with contextlib.redirect_stdout(io.StringIO()) as output:
                results = check_cones(copy.name, liberty)
        failed = sorted(key for key, passed in results.items() if not passed)
        right = part in failed
        wrong += not right
        first = next((line for line in output.getvalue().splitlines() if line.startswith("FAIL")), "no failure")
        print(f"{'PASS' if right else 'FAIL'}  mutant {name}: {replaced} substitutions, failed "
              f"{','.join(failed) or '-'}, expected {part}: {first}")
    print(f"{'PASS' if wrong == 0 else 'FAIL'} mutants: {wrong} of {len(rows)} wrong")
    return 1 if wrong else 0


# The B bench on a gate-level netlist. The cells get models from their
# Liberty functions, the macros the bench's own, and the netlist a copy of
# the probes that the bench reads inside warp_addr, built from the flow
# registers, which the netlist keeps under their RTL names.
BENCH_TESTS = (("b", "kafue_corr_b_tb", ("round", "no_clamp", "clamp_phase", "clamp_clear", "core_reset",
                                         "axil_reset")),
               ("main", "kafue_corr_tb", ("registers", "coarsest")))
PROBES = """
module respin_probe_warp (input [16:0] flow_x_n, input [16:0] flow_y_n, input flow_valid_n,
                          input held_in_frame_n);
  respin_probe_addr u_addr (.flow_x_n(flow_x_n), .flow_y_n(flow_y_n), .flow_valid_n(flow_valid_n),
                            .held_in_frame_n(held_in_frame_n));
endmodule

module respin_probe_addr (input [16:0] flow_x_n, input [16:0] flow_y_n, input flow_valid_n,
                          input held_in_frame_n);
  wire signed [16:0] flow_x = ~flow_x_n;
  wire signed [16:0] flow_y = ~flow_y_n;
  wire signed [16:0] shift_x = (flow_x >>> 1) + $signed({16'd0, flow_x[0]});
  wire signed [16:0] shift_y = (flow_y >>> 1) + $signed({16'd0, flow_y[0]});
  wire flow_valid = ~flow_valid_n;
  wire held_in_frame = ~held_in_frame_n;
endmodule
"""


def write_bench_sources(netlist, work, liberty):
    sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "eco"))
    import find_nets as sim

    functions, sequential = sim.read_liberty(liberty)
    text = Path(netlist).read_text()
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)

    # cells without pins (fill, taps, open spares) are left out
    kept = []
    position = 0
    cells = set()
    outputs = {}
    for match in instance.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        if not body.strip():
            kept.append(text[position:match.start()])
            position = match.end()
            continue
        cells.add(cell)
        if cell.startswith("SDFH"):
            found = re.search(r"\.QN\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body)
            if found:
                outputs[re.sub(r"\$_\w+$", "", name.lstrip("\\"))] = found.group(1)
    kept.append(text[position:])
    text = "".join(kept)

    models = []
    for cell in sorted(cells):
        if cell.startswith("fake"):
            continue
        if cell.startswith("SDFH"):
            models += [f"module {cell} (output QN, input D, input SE, input SI, input CLK);",
                       "  reg state;", "  always @(posedge CLK) state <= SE ? SI : D;",
                       "  assign QN = ~state;", "endmodule", ""]
        elif cell.startswith("ICG"):
            models += [f"module {cell} (output GCLK, input ENA, input SE, input CLK);",
                       "  reg latched;", "  always @(CLK or ENA or SE)", "    if (!CLK)",
                       "      latched <= ENA | SE;", "  assign GCLK = CLK & latched;", "endmodule", ""]
        elif cell in functions:
            pins = set()
            for expression in functions[cell].values():
                pins |= set(re.findall(r"[A-Za-z_]\w*", expression))
            ports = [f"output {pin}" for pin in sorted(functions[cell])] + [f"input {pin}" for pin in sorted(pins)]
            models.append(f"module {cell} ({', '.join(ports)});")
            for pin, expression in sorted(functions[cell].items()):
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                expression = re.sub(r"\b[01]\b", lambda bit: "1'b" + bit.group(0), expression)
                models.append(f"  assign {pin} = {expression};")
            models += ["endmodule", ""]
        else:
            raise ParseError(f"no model for {cell}")

    def state(register):
        if register not in outputs:
            raise ParseError(f"no flop {register} in {netlist}")
        return outputs[register]

    flow = {axis: ", ".join(state(f"u_warp/u_upsample/flow_{axis}[{bit}]") for bit in range(16, -1, -1))
            for axis in "xy"}
    probe = (f"  respin_probe_warp u_warp (.flow_x_n({{{flow['x']}}}), .flow_y_n({{{flow['y']}}}),\n"
             f"    .flow_valid_n({state('u_warp/u_upsample/flow_valid')}),"
             f" .held_in_frame_n({state('u_warp/u_addr/held_in_frame')}));\n")
    end = text.rindex("endmodule")
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text("\n".join(models))
    (work / "netlist.v").write_text(text[:end] + probe + text[end:] + PROBES)
    return len(cells)


def run_bench(netlist, work, liberty, jobs):
    import subprocess

    root = Path(__file__).resolve().parent.parent
    work = Path(work).resolve()
    try:
        count = write_bench_sources(netlist, work, liberty)
    except (ParseError, OSError) as error:
        print(f"ERROR {error}")
        print("FAIL bench: the netlist could not be prepared")
        return 2
    print(f"netlist {netlist}: {count} cell kinds modelled")
    passed = failed = 0
    for variant, top, tests in BENCH_TESTS:
        objects = work / variant
        command = ["verilator", "--timing", "--timescale", "1ns/1ps", "-Wno-fatal", "-Wno-lint", "-Wno-style",
                   "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique",
                   "--x-assign", "unique", "--cc", "--main", "--exe", "--prefix", "Vbench", "--top-module", top,
                   "-o", "bench", "--Mdir", str(objects)] + sorted(str(path) for path in (root / "tb/models")
                                                                 .glob("fake*.v")) + \
                  [str(work / "cells.v"), str(work / "netlist.v"), str(root / f"tb/{top}.sv")]
        with open(work / f"{variant}.build.log", "w") as log:
            built = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode == 0 and \
                subprocess.run(["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1",
                                "OPT_GLOBAL=-O1"], stdout=log, stderr=subprocess.STDOUT).returncode == 0
        if not built:
            print(f"FAIL bench {variant}: the build failed, see {work / f'{variant}.build.log'}")
            failed += len(tests)
            continue
        for test in tests:
            log_path = work / f"{variant}.{test}.log"
            with open(log_path, "w") as log:
                try:
                    status = subprocess.run([str(objects / "bench"), "+verilator+seed+1", f"+test={test}"],
                                            cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=1800).returncode
                except subprocess.TimeoutExpired:
                    status = "time-out"
            text = log_path.read_text(errors="replace")
            failure = re.search(r"^BENCH FAIL.*$", text, re.M)
            if re.search(r"^BENCH PASS", text, re.M) and status == 0:
                verdict = "pass"
                passed += 1
            else:
                verdict = "fail" if failure else f"no verdict (status {status})"
                failed += 1
            print(f"{variant:<6} {test:<12} {verdict:<6} {failure.group(0)[:140] if failure else ''}".rstrip())
    print(f"{passed} passed, {failed} failed")
    print(f"{'FAIL' if failed else 'PASS'} bench")
    return 1 if failed else 0


# Test cases: a base with a clock tree, a spare cluster and a tie net, and
# respins that each break one check. The gated clock is found only by
# tracing through its clock gate.
def case_files():
    cells = {"clkbuf_0_clk": "BUFx12f_ASAP7_75t_L", "u_round/u_tie": "TIELOx1_ASAP7_75t_R",
             "spare_0_tie": "TIELOx1_ASAP7_75t_L", "spare_0_tiehix1_0": "TIEHIx1_ASAP7_75t_L",
             "spare_0_sdfhx1_0": "SDFHx1_ASAP7_75t_L", "u_add": "FAx1_ASAP7_75t_R",
             "u_gate": "ICGx1_ASAP7_75t_R", "FILLER_0_0": "FILLER_ASAP7_75t_R"}
    for index in range(4):
        cells[f"u_regs/flop_{index}"] = "SDFHx1_ASAP7_75t_L"
    for index in range(40):
        cells[f"spare_0_nand2x1_{index}"] = "NAND2x1_ASAP7_75t_L"
    places = {name: [1080 + 540 * number, 270 * (number % 20)] for number, name in enumerate(sorted(cells))}
    nets = {
        "clk": ["( PIN clk ) ( clkbuf_0_clk A ) + USE CLOCK", "M5 ( 100 0 ) ( 100 2000 )"],
        "clknet_0_clk": [" ".join(["( clkbuf_0_clk Y )", "( spare_0_sdfhx1_0 CLK )", "( u_gate CLK )"]
                                  + [f"( u_regs/flop_{index} CLK )" for index in range(3)]) + " + USE CLOCK",
                         "M4 ( 200 0 ) ( 200 5000 )"],
        "gated": ["( u_gate GCLK ) ( u_regs/flop_3 CLK ) + USE SIGNAL", "M4 ( 400 0 ) ( 400 3000 )"],
        "round": ["( u_round/u_tie L ) ( u_add CI ) + USE SIGNAL", "M2 ( 0 300 ) ( 900 * )"],
        "spare_0_low": [" ".join(["( spare_0_tie L )", "( spare_0_sdfhx1_0 D )"]
                                 + [f"( spare_0_nand2x1_{index} {pin} )" for index in range(40) for pin in "AB"])
                        + " + USE SIGNAL", "M2 ( 0 600 ) ( 20000 * )"],
        "spare_0_sdfhx1_0_q": ["( spare_0_sdfhx1_0 QN ) + USE SIGNAL", ""],
    }
    for index in range(4):
        nets[f"data_{index}"] = [f"( u_regs/flop_{index} QN ) ( u_add {'ABC'[index % 3]} ) + USE SIGNAL",
                                 f"M3 ( {300 * index} 0 ) ( * 900 )"]

    def write(cells, nets, places):
        lines = ["# written by scripts/respin_check.py --write-cases", "VERSION 5.8 ;", "DESIGN case ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"COMPONENTS {len(cells)} ;"]
        for name in sorted(cells):
            x, y = places[name]
            lines.append(f"    - {name} {cells[name]} + PLACED ( {x} {y} ) N ;")
        lines += ["END COMPONENTS", "SPECIALNETS 0 ;", "END SPECIALNETS", f"NETS {len(nets)} ;"]
        for name in sorted(nets):
            pins, wire = nets[name]
            lines.append(f"    - {name} {pins}" + (f"\n      + ROUTED {wire}" if wire else "") + " ;")
        lines += ["END NETS", "END DESIGN", ""]
        return "\n".join(lines)

    def respin(gates, **faults):
        """The rounding tie moved to the spare tie-high, and a chain of
        spare NANDs that ends in the spare flop and adds gates - 1 cells."""
        new_cells = dict(cells)
        new_nets = {name: list(record) for name, record in nets.items()}
        new_places = {name: list(place) for name, place in places.items()}
        new_nets["round"] = ["( spare_0_tiehix1_0 H ) ( u_add CI ) + USE SIGNAL", "M2 ( 0 350 ) ( 900 * )"]
        used = {f"spare_0_nand2x1_{index}" for index in range(gates - 1)}
        low = ["( spare_0_tie L )"] + [f"( spare_0_nand2x1_{index} {pin} )" for index in range(40)
                                       for pin in "AB" if f"spare_0_nand2x1_{index}" not in used]
        new_nets["spare_0_low"] = [" ".join(low) + " + USE SIGNAL", "M2 ( 0 600 ) ( 9000 * )"]
        previous = "data_0"
        for index in range(gates - 1):
            name = f"chain_{index}"
            new_nets[previous][0] = new_nets[previous][0].replace(" + USE", f" ( spare_0_nand2x1_{index} A ) + USE")
            new_nets["data_1"][0] = new_nets["data_1"][0].replace(" + USE", f" ( spare_0_nand2x1_{index} B ) + USE")
            new_nets[name] = [f"( spare_0_nand2x1_{index} Y ) + USE SIGNAL", f"M3 ( {index} 0 ) ( * 500 )"]
            previous = name
        new_nets[previous][0] = new_nets[previous][0].replace(" + USE", " ( spare_0_sdfhx1_0 D ) + USE")
        if "move" in faults:
            new_places["u_regs/flop_2"][0] += 540
        if "extra" in faults:
            new_cells["eco_buffer"] = "BUFx2_ASAP7_75t_R"
            new_places["eco_buffer"] = [0, 0]
        if "resize" in faults:
            new_cells["u_add"] = "FAx1_ASAP7_75t_SL"
        if "remove" in faults:
            del new_cells["FILLER_0_0"]
        if "clock_pin" in faults:
            new_nets["clknet_0_clk"][0] = new_nets["clknet_0_clk"][0].replace(
                "( u_regs/flop_2 CLK )", "( u_regs/flop_2 CLK ) ( spare_0_nand2x1_39 A )")
            new_nets["spare_0_low"][0] = new_nets["spare_0_low"][0].replace(" ( spare_0_nand2x1_39 A )", "")
        if "clock_wire" in faults:
            new_nets["gated"][1] = "M4 ( 400 0 ) ( 400 3200 )"
        return write(new_cells, new_nets, new_places)

    files = {"base.def": write(cells, nets, places)}
    files["good.def"] = respin(12)
    files["gates_30.def"] = respin(30)
    files["gates_31.def"] = respin(31)
    files["moved_cell.def"] = respin(12, move=True)
    files["extra_cell.def"] = respin(12, extra=True)
    files["resized_cell.def"] = respin(12, resize=True)
    files["removed_filler.def"] = respin(12, remove=True)
    files["clock_pins.def"] = respin(12, clock_pin=True)
    files["clock_wire.def"] = respin(12, clock_wire=True)
    files["truncated.def"] = respin(12)[:1500]
    files["cases.txt"] = "\n".join([
        "# written by scripts/respin_check.py --write-cases",
        "# case            exit  failed checks",
        "good              0     -",
        "gates_30          0     -",
        "gates_31          1     gates",
        "moved_cell        1     placement",
        "extra_cell        1     placement",
        "resized_cell      1     placement",
        "removed_filler    1     placement",
        "clock_pins        1     clock",
        "clock_wire        1     clock",
        "truncated         2     -",
        ""])
    return files


def run_cases(folder, lef_files):
    folder = Path(folder)
    try:
        listing = (folder / "cases.txt").read_text().splitlines()
    except OSError as error:
        print(f"ERROR {folder / 'cases.txt'} cannot be read ({error.strerror})")
        return 2
    wrong = 0
    count = 0
    for line in listing:
        if not line.strip() or line.startswith("#"):
            continue
        name, expected, checks = line.split()
        count += 1
        with contextlib.redirect_stdout(io.StringIO()) as output:
            status = check(folder / "base.def", folder / f"{name}.def", LIMIT, lef_files)
        text = output.getvalue()
        failed = sorted(re.findall(r"^FAIL (\w+):", text, re.M))
        failed = [check_name for check_name in failed if check_name != "respin_check"]
        wanted = [] if checks == "-" else sorted(checks.split(","))
        right = status == int(expected) and failed == wanted
        wrong += not right
        last = text.strip().splitlines()[-1] if text.strip() else "(no output)"
        print(f"{'PASS' if right else 'FAIL'}  {name:<16} exit {status}, expected {expected}, "
              f"failed {','.join(failed) or '-'}: {last}")
    print(f"{'PASS' if wrong == 0 and count else 'FAIL'} cases: {wrong} of {count} wrong")
    return 0 if wrong == 0 and count else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("base", nargs="?")
    parser.add_argument("respin", nargs="?")
    parser.add_argument("--limit", type=int, default=LIMIT, help="cells that a change may rewire")
    parser.add_argument("--lef", nargs="*", help="LEF files with the cells' pin directions")
    parser.add_argument("--cones", help="simulate the rounding, the flag register and read data bit 1 of a "
                                         "respin netlist against the RTL functions")
    parser.add_argument("--mutants", help="substitutions on the netlist, one a line, each of which must fail "
                                          "the part of the cones listed for it")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"), help="the Liberty folder")
    parser.add_argument("--bench", help="run the B bench and the main bench's register and coarsest tests on "
                                         "a gate-level netlist")
    parser.add_argument("--work", default="build/respin_bench", help="the bench's work folder")
    parser.add_argument("--jobs", type=int, default=4, help="compile jobs of the bench")
    parser.add_argument("--cases", help="run each case of a folder's cases.txt against its base.def")
    parser.add_argument("--write-cases", help="write the cases into a folder")
    options = parser.parse_args()
    lef_files = options.lef or sorted(glob.glob(os.path.join(
        os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/asap7sc7p5t_28_*_1x_*.lef")))
    if options.write_cases:
        folder = Path(options.write_cases)
        folder.mkdir(parents=True, exist_ok=True)
        for name, text in case_files().items():
            (folder / name).write_text(text)
        return 0
    if options.cases:
        return run_cases(options.cases, lef_files)
    if options.cones:
        return run_cones(options.cones, options.liberty, options.mutants)
    if options.bench:
        return run_bench(options.bench, options.work, options.liberty, options.jobs)
    if options.base is None or options.respin is None:
        parser.error("BASE and RESPIN are needed")
    return check(options.base, options.respin, options.limit, lef_files)


if __name__ == "__main__":
    sys.exit(main())
