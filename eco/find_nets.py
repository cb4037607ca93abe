#!/usr/bin/env python3
"""Find the nets of the A-stepping netlist that the B-stepping changes connect to.

Every flop, macro output and block input of the final netlist is given random
values for a few thousand vectors at once (one bit of a Python integer each),
the combinational cells are evaluated from their Liberty functions, and each
net is compared with the RTL functions that the clamp flag needs. A function
with no matching net, in either polarity, has to be built from spare gates.
"""

import argparse
import glob
import gzip
import os
import random
import re
import sys

VECTORS = 4096
OPEN = "(unconnected)"
MASK = (1 << VECTORS) - 1


def read_liberty(folder):
    """Output functions of every combinational cell, and the names of state cells."""
    functions = {}
    sequential = set()
    paths = sorted(glob.glob(os.path.join(folder, "*_TT_*.lib*")))
    if not paths:
        sys.exit("find_nets: no Liberty files in %s" % folder)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        cells = list(re.finditer(r"\n\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for number, match in enumerate(cells):
            name = match.group(1)
            end = cells[number + 1].start() if number + 1 < len(cells) else len(text)
            body = text[match.end():end]
            if re.search(r"\n\s*(ff|latch)\s*\(|clock_gating_integrated_cell", body):
                sequential.add(name)
                continue
            pins = {}
            parts = re.split(r"\n\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", body)
            for pin, pin_body in zip(parts[1::2], parts[2::2]):
                direction = re.search(r"\bdirection\s*:\s*(\w+)", pin_body)
                found = re.search(r"\bfunction\s*:\s*\"([^\"]+)\"", pin_body)
                if found and direction and direction.group(1) == "output":
                    pins[pin] = found.group(1)
            if pins:
                functions[name] = pins
    return functions, sequential


def compile_function(text):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)))
    return names, compile(expression, "<liberty>", "eval")


def read_netlist(path):
    """Instances as (cell, name, {pin: net}) and the block's input ports."""
    with open(path) as handle:
        text = handle.read()
    inputs = []
    for match in re.finditer(r"\binput\s+(\[\d+:\d+\]\s*)?([^;]+);", text):
        width = match.group(1)
        for port in match.group(2).split(","):
            port = port.strip()
            if width:
                high, low = map(int, re.findall(r"\d+", width))
                inputs += ["%s[%d]" % (port, bit) for bit in range(low, high + 1)]
            else:
                inputs.append(port)
    instances = []
    pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    for match in pattern.finditer(text):
        cell, name, body = match.groups()
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+\s|[\w\[\]']+)\s*\)", body):
            pins[pin.group(1)] = pin.group(2).strip().lstrip("\\")
        instances.append((cell, name.lstrip("\\"), pins))
    for match in re.finditer(r"^\s*assign\s+(\\\S+\s|[\w\[\]]+)\s*=\s*(\\\S+\s|[\w\[\]']+)\s*;", text, re.M):
        instances.append(("assign", "assign", {"Y": match.group(1).strip().lstrip("\\"),
                                               "A": match.group(2).strip().lstrip("\\")}))
    return instances, inputs


class Netlist:
    def __init__(self, instances, inputs, functions, sequential, seed):
        self.rng = random.Random(seed)
        self.value = {}
        self.driver = {}
        self.state = {}
        self.data = {}
        self.compiled = {}
        for port in inputs:
            self.value[port] = self.rng.getrandbits(VECTORS)
        for constant, value in (("1'b0", 0), ("1'b1", MASK)):
            self.value[constant] = value
        for cell, name, pins in instances:
            if cell in functions:
                for pin, function in functions[cell].items():
                    if pin in pins:
                        self.driver[pins[pin]] = (cell, pin, pins)
                        if (cell, pin) not in self.compiled:
                            self.compiled[(cell, pin)] = compile_function(function)
            elif cell.startswith("SDFH") and "QN" in pins:
                register = re.sub(r"\$_\w+$", "", name)
                self.state[register] = pins["QN"]
                self.data[register] = pins.get("D", OPEN)
                self.value[pins["QN"]] = self.rng.getrandbits(VECTORS)
            elif cell in sequential or not cell.startswith(("TAP", "FILL", "DECAP")):
                for pin, net in pins.items():
                    if net not in self.value:
                        self.driver.setdefault(net, None)

    def set_register(self, register, bits):
        """Sets a flop to a vector of values; its QN net carries the inverse."""
        if register not in self.state:
            sys.exit("find_nets: no flop %s in the netlist" % register)
        self.value[self.state[register]] = ~bits & MASK

    def register(self, register):
        if register not in self.state:
            sys.exit("find_nets: no flop %s in the netlist" % register)
        return ~self.value[self.state[register]] & MASK

    def net(self, net):
        stack = [net]
        while stack:
            top = stack[-1]
            if top in self.value:
                stack.pop()
                continue
            source = self.driver.get(top)
            if source is None:
                self.value[top] = self.rng.getrandbits(VECTORS)
                stack.pop()
                continue
            cell, pin, pins = source
            names, code = self.compiled[(cell, pin)]
            names = [name for name in names if name not in ("MASK", "ZERO")]
            missing = [pins.get(name, OPEN) for name in names if pins.get(name, OPEN) not in self.value]
            if missing:
                stack += missing
                continue
            local = {name: self.value[pins.get(name, OPEN)] for name in names}
            local.update(MASK=MASK, ZERO=0)
            self.value[top] = eval(code, {}, local) & MASK
            stack.pop()
        return self.value[net]

    def nets(self):
        return [net for net, source in self.driver.items() if source is not None]


def bits_of(values, bit):
    word = 0
    for index, value in enumerate(values):
        word |= ((value >> bit) & 1) << index
    return word


def vector(values):
    return [values & (1 << index) != 0 for index in range(VECTORS)]


def word_values(net_list, registers, width):
    return [sum(((net_list.register("%s[%d]" % (registers, bit)) >> index) & 1) << bit for bit in range(width))
            for index in range(VECTORS)]


def port_values(net_list, port, width):
    return [sum(((net_list.value["%s[%d]" % (port, bit)] >> index) & 1) << bit for bit in range(width))
            for index in range(VECTORS)]


def pack(flags):
    word = 0
    for index, flag in enumerate(flags):
        word |= int(bool(flag)) << index
    return word


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def flow_vectors(rng):
    """Flow values around the clamp bounds of both axes, and some anywhere."""
    values = []
    for _ in range(VECTORS):
        roll = rng.random()
        if roll < 0.3:
            value = rng.choice([1, -1]) * 768 + rng.randint(-6, 6)
        elif roll < 0.6:
            value = rng.choice([1, -1]) * 256 + rng.randint(-6, 6)
        else:
            value = rng.randint(-65536, 65535)
        values.append(value & 0x1FFFF)
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="?", default="build/kafue_corr/6_final.v")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms/asap7/lib/NLDM"))
    parser.add_argument("--ties-as-built", action="store_true",
                        help="leave the rounding ties at 0 in the netlist, which the coordinate check must reject")
    arguments = parser.parse_args()

    functions, sequential = read_liberty(arguments.liberty)
    functions["assign"] = {"Y": "A"}
    instances, inputs = read_netlist(arguments.netlist)
    rng = random.Random(7)
    net_list = Netlist(instances, inputs, functions, sequential, 11)
    print("netlist: %d instances, %d flops, %d combinational outputs"
          % (len(instances), len(net_list.state), len(net_list.nets())))

    # warp address unit: flow registers near the bounds, the rounding ties free
    flow = {}
    for axis in ("x", "y"):
        flow[axis] = flow_vectors(rng)
        for bit in range(17):
            net_list.set_register("u_warp/u_upsample/flow_%s[%d]" % (axis, bit), bits_of(flow[axis], bit))
    rounding = {}
    for axis in ("x", "y"):
        net = "u_warp/u_addr/round_%s" % axis
        if net not in net_list.driver:
            sys.exit("find_nets: no net %s" % net)
        rounding[axis] = [rng.getrandbits(1) for _ in range(VECTORS)]
        if not arguments.ties_as_built:
            net_list.value[net] = pack(rounding[axis])

    def shift(axis, index):
        value = signed(flow[axis][index], 17)
        return (value >> 1) + (value & 1 & rounding[axis][index])

    targets = {}
    low_x = [shift("x", i) < -384 for i in range(VECTORS)]
    high_x = [shift("x", i) > 383 for i in range(VECTORS)]
    low_y = [shift("y", i) < -128 for i in range(VECTORS)]
    high_y = [shift("y", i) > 127 for i in range(VECTORS)]
    targets["x below -384"] = pack(low_x)
    targets["x above 383"] = pack(high_x)
    targets["y below -128"] = pack(low_y)
    targets["y above 127"] = pack(high_y)
    targets["x clamped"] = pack(a or b for a, b in zip(low_x, high_x))
    targets["y clamped"] = pack(a or b for a, b in zip(low_y, high_y))
    targets["clamped"] = pack(a or b or c or d for a, b, c, d in zip(low_x, high_x, low_y, high_y))

    # register slave: write decode, write data and read decode, the addresses mostly at IRQ_STATUS
    def addresses(shift):
        return [(4 if rng.random() < 0.5 else rng.choice([0, 5, 6, 12, 516, rng.getrandbits(10)])) << shift
                | rng.getrandbits(shift) for _ in range(VECTORS)]

    for port in ("s_axil_awaddr", "s_axil_araddr"):
        values = addresses(2)
        for bit in range(12):
            net_list.value["%s[%d]" % (port, bit)] = bits_of(values, bit)
    values = addresses(0)
    for bit in range(10):
        net_list.set_register("u_regs/held_address[%d]" % bit, bits_of(values, bit))
    address_held = net_list.register("u_regs/address_held")
    data_held = net_list.register("u_regs/data_held")
    write = ((address_held | (net_list.value["s_axil_awvalid"] & net_list.register("u_regs/awready")))
             & (data_held | (net_list.value["s_axil_wvalid"] & net_list.register("u_regs/wready"))))
    held_word = word_values(net_list, "u_regs/held_address", 10)
    port_word = [value >> 2 for value in port_values(net_list, "s_axil_awaddr", 12)]
    held = vector(address_held)
    word = [h if flag else p for flag, h, p in zip(held, held_word, port_word)]
    data_flags = vector(data_held)

    def write_bit(bit):
        return pack(h if flag else p for flag, h, p in
                    zip(data_flags, vector(net_list.register("u_regs/held_data[%d]" % bit)),
                        vector(net_list.value["s_axil_wdata[%d]" % bit])))

    strobe = pack(h if flag else p for flag, h, p in
                  zip(data_flags, vector(net_list.register("u_regs/held_strobe[0]")),
                      vector(net_list.value["s_axil_wstrb[0]"])))
    status_write = write & pack(w == 4 for w in word) & strobe
    targets["write"] = write
    targets["IRQ_STATUS write"] = status_write
    targets["write data bit 1"] = write_bit(1)
    targets["IRQ_STATUS write of bit 0"] = status_write & write_bit(0)
    targets["IRQ_STATUS write of bit 1"] = status_write & write_bit(1)
    targets["IRQ_STATUS write of bit 2"] = status_write & write_bit(2)
    read_word = [value >> 2 for value in port_values(net_list, "s_axil_araddr", 12)]
    targets["read address IRQ_STATUS"] = pack(w == 4 for w in read_word)
    targets["read address bits 11:5 zero"] = pack(w >> 3 == 0 for w in read_word)
    targets["read address bits 4:2 = 4"] = pack(w & 7 == 4 for w in read_word)
    targets["read address 4 or 5"] = pack(w >> 1 == 2 for w in read_word)
    targets["read of DONE"] = pack(w == 4 for w in read_word) & net_list.register("u_regs/done_status")
    targets["read"] = net_list.value["s_axil_arvalid"] & net_list.register("u_regs/arready")

    # flops the set and the reset of the flag are taken from, in true polarity
    for register in ("u_warp/u_upsample/flow_valid", "u_warp/u_addr/coordinate_valid",
                     "u_warp/u_addr/held_in_frame", "u_warp/u_addr/tap_in_frame", "u_regs/axil_reset_n"):
        targets[register.split("/")[-1]] = net_list.register(register)

    # With the ties free, the rounded and clamped displacement must reach the coordinate registers
    # as the RTL has it, so the tie-high alone makes the B rounding.
    def offset(axis, index, low, high):
        return min(max(shift(axis, index), low), high)

    column = word_values(net_list, "u_warp/u_addr/held_column", 6)
    coordinates = {}
    for bit in range(4):
        coordinates["u_warp/u_addr/fraction_x[%d]" % bit] = [offset("x", i, -384, 383) >> bit & 1 for i in range(VECTORS)]
        coordinates["u_warp/u_addr/fraction_y[%d]" % bit] = [offset("y", i, -128, 127) >> bit & 1 for i in range(VECTORS)]
        coordinates["u_warp/u_addr/tap_row[%d]" % bit] = [offset("y", i, -128, 127) >> (bit + 4) & 1 for i in range(VECTORS)]
    for bit in range(7):
        coordinates["u_warp/u_addr/tap_column[%d]" % bit] = [
            (column[i] + 24 + (offset("x", i, -384, 383) >> 4)) >> bit & 1 for i in range(VECTORS)]
    wrong = []
    for register, values in coordinates.items():
        if register not in net_list.data:
            sys.exit("find_nets: no flop %s in the netlist" % register)
        if net_list.net(net_list.data[register]) != pack(values):
            wrong.append(register)
    print("rounded displacement at %d coordinate flops: %s"
          % (len(coordinates), "as the RTL, with the ties at 0 and at 1" if not wrong else "DIFFERS at " + ", ".join(wrong)))

    found = {label: [] for label in targets}
    for net in net_list.nets():
        value = net_list.net(net)
        for label, target in targets.items():
            if value == target:
                found[label].append(net)
            elif value == ~target & MASK:
                found[label].append("~" + net)

    for label in targets:
        nets = found[label]
        shown = ", ".join(sorted(nets)[:4]) + (" and %d more" % (len(nets) - 4) if len(nets) > 4 else "")
        print("%-28s %s" % (label, shown if nets else "NONE"))
    status = 0 if not wrong else 1
    for label in ("clamped", "IRQ_STATUS write of bit 1", "read address IRQ_STATUS"):
        if not found[label]:
            print("note: no net computes '%s'; the change builds it from spare gates" % label)
    return status


if __name__ == "__main__":
    sys.exit(main())
