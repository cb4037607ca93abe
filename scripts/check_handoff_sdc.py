#!/usr/bin/env python3
"""Holds hand-off SDC files to what an integrator's tools can read alone.

Usage: scripts/check_handoff_sdc.py LEF SDC..., where LEF is the block's
abstract (build/kafue_corr/6_final.lef), which gives the ports.
"""
import re
import sys
from pathlib import Path

COMMANDS = {
    "create_clock", "create_generated_clock", "set_units", "set_clock_uncertainty",
    "set_clock_latency", "set_clock_transition", "set_propagated_clock", "set_clock_groups",
    "set_case_analysis", "set_driving_cell", "set_load", "set_input_transition",
    "set_timing_derate", "set_false_path", "set_multicycle_path", "set_max_delay",
    "set_min_delay", "set_disable_timing", "set_max_transition", "set_max_capacitance",
    "set_max_fanout", "set_clock_gating_check", "group_path", "set_input_delay",
    "set_output_delay",
}
QUERIES = {
    "get_ports", "get_pins", "get_cells", "get_nets", "get_clocks", "get_lib_cells",
    "get_lib_pins", "all_inputs", "all_outputs", "all_clocks", "all_registers",
}
# The -source option of a generated clock is plain SDC; reading another file is not.
FORBIDDEN = [
    ("source", re.compile(r"(?<![-\w])source\b")),
    ("/opt/", re.compile(re.escape("/opt/"))),
    ("-reference_pin", re.compile(re.escape("-reference_pin"))),
    ("$", re.compile(re.escape("$"))),
    ("{*}", re.compile(re.escape("{*}"))),
]
DELAY_FLAGS = {"-max", "-min", "-rise", "-fall", "-add_delay", "-clock_fall",
               "-network_latency_included", "-source_latency_included"}

failures = 0


def report(passed, name, detail):
    global failures
    print(f"{'PASS' if passed else 'FAIL'}  {name:<24} {detail}")
    if not passed:
        failures += 1


def lef_ports(path):
    ports = {}
    name = None
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "PIN" and len(words) > 1:
            name = words[1]
            ports[name] = {"direction": None, "use": "SIGNAL"}
        elif name and words[0] == "DIRECTION":
            ports[name]["direction"] = words[1].rstrip(";")
        elif name and words[0] == "USE":
            ports[name]["use"] = words[1].rstrip(";")
        elif name and words[0] == "END" and words[1:] == [name]:
            name = None
    signals = {pin: port["direction"] for pin, port in ports.items()
               if port["use"] not in ("POWER", "GROUND")}
    if not signals:
        raise ValueError(f"{path} has no signal pins")
    return signals


def tcl_words(text):
    """Splits one command into Tcl words; a bracketed word stays whole."""
    words = []
    position = 0
    while position < len(text):
        if text[position].isspace():
            position += 1
            continue
        start = position
        if text[position] in "{[":
            opening = text[position]
            closing = "}" if opening == "{" else "]"
            depth = 0
            while position < len(text):
                if text[position] == "\\":
                    position += 2
                    continue
                if text[position] == opening:
                    depth += 1
                elif text[position] == closing:
                    depth -= 1
                    if depth == 0:
                        break
                position += 1
            if depth:
                raise ValueError(f"unbalanced '{opening}'")
            position += 1
            if position < len(text) and not text[position].isspace():
                raise ValueError(f"text right after '{closing}'")
            words.append(text[start:position])
        elif text[position] == '"':
            end = text.find('"', position + 1)
            if end < 0:
                raise ValueError("unbalanced '\"'")
            words.append(text[start:end + 1])
            position = end + 1
        else:
            while position < len(text) and not text[position].isspace():
                if text[position] in "[]{}\"":
                    raise ValueError(f"'{text[position]}' inside a bare word")
                position += 1
            words.append(text[start:position])
    return words


def plain(word):
    if word.startswith("{") and word.endswith("}"):
        return word[1:-1]
    if word.startswith('"') and word.endswith('"'):
        return word[1:-1]
    return word


def glob(pattern):
    # bus brackets are literal in SDC object names
    return re.compile("".join(".*" if c == "*" else "." if c == "?" else re.escape(c) for c in pattern))


class Objects:
    def __init__(self, query, names, patterns):
        self.query = query
        self.names = names
        self.patterns = patterns


def evaluate_query(word, ports, clocks):
    inner = tcl_words(word[1:-1])
    if not inner or inner[0] not in QUERIES:
        raise ValueError(f"{word} is no object query of SDC")
    query = inner[0]
    patterns = [pattern for item in inner[1:] for pattern in plain(item).split()]
    if query == "all_inputs":
        return Objects(query, {p for p, d in ports.items() if d == "INPUT"}, patterns)
    if query == "all_outputs":
        return Objects(query, {p for p, d in ports.items() if d == "OUTPUT"}, patterns)
    if query == "all_clocks":
        return Objects(query, set(clocks), patterns)
    if any(p.startswith("-") for p in patterns):
        raise ValueError(f"{word}: options of {query} are not checked")
    if query == "get_ports":
        names = set()
        for pattern in patterns:
            matched = {p for p in ports if glob(pattern).fullmatch(p)}
            if not matched:
                raise ValueError(f"'{pattern}' matches no port")
            names |= matched
        return Objects(query, names, patterns)
    if query == "get_clocks":
        missing = [p for p in patterns if not any(glob(p).fullmatch(c) for c in clocks)]
        if missing:
            raise ValueError(f"{word}: no clock {' '.join(missing)}")
        return Objects(query, {c for c in clocks for p in patterns if glob(p).fullmatch(c)}, patterns)
    return Objects(query, set(), patterns)


def depth(text):
    level = 0
    escaped = False
    for character in text:
        if escaped:
            escaped = False
        elif character == "\\":
            escaped = True
        elif character in "{[":
            level += 1
        elif character in "}]":
            level -= 1
    return level


def commands(text):
    """Yields (line number, command text) for every command, joining continued
    lines and lines inside braces or brackets."""
    pending = ""
    first = 0
    for number, line in enumerate(text.splitlines(), 1):
        if not pending:
            first = number
            if not line.strip() or line.lstrip().startswith("#"):
                continue
        if line.endswith("\\"):
            pending += line[:-1] + " "
            continue
        pending += line
        if depth(pending) > 0:
            pending += "\n"
            continue
        yield first, pending
        pending = ""
    if pending:
        yield first, pending


def check_file(path, ports):
    name = path.name
    try:
        text = path.read_text()
    except OSError as error:
        report(False, name, f"cannot be read ({error.strerror})")
        return
    lines = text.splitlines()

    found = [f"'{label}' in line {number}" for number, line in enumerate(lines, 1)
             for label, pattern in FORBIDDEN if pattern.search(line)]
    report(not found, f"{name}: stands alone", "; ".join(found[:8]) or "no file, variable, expansion or reference pin")

    header = lines[0] if lines else ""
    report(header.startswith("#") and "generated by" in header, f"{name}: header",
           header or "empty file")

    clocks = {}
    propagated = set()
    delays = {"set_input_delay": {}, "set_output_delay": {}}
    unparsed = []
    for number, command in commands(text):
        try:
            words = tcl_words(command)
            verb = words[0]
            if verb not in COMMANDS:
                raise ValueError(f"'{verb}' is no SDC command")
            queries = [evaluate_query(word, ports, clocks) for word in words[1:] if word.startswith("[")]
            options = [plain(word) for word in words[1:] if not word.startswith("[")]
            if verb == "create_clock":
                clock = options[options.index("-name") + 1]
                port_names = [q.names for q in queries if q.query == "get_ports"]
                if len(port_names) != 1:
                    raise ValueError("create_clock without exactly one port list")
                clocks[clock] = port_names[0]
            elif verb == "create_generated_clock":
                clocks[options[options.index("-name") + 1]] = set()
            elif verb == "set_propagated_clock":
                for query in queries:
                    propagated |= query.names
            elif verb in delays:
                clock = options[options.index("-clock") + 1] if "-clock" in options else None
                if clock not in clocks:
                    raise ValueError(f"{verb} against no created clock")
                values = [o for o in options if o not in DELAY_FLAGS and o not in ("-clock", clock)]
                if len(values) != 1:
                    raise ValueError(f"{verb} needs exactly one delay, has {values}")
                float(values[0])
                if len(queries) != 1 or queries[0].query != "get_ports":
                    raise ValueError(f"{verb} on anything but one get_ports list")
                sides = [o[1:] for o in options if o in ("-max", "-min")] or ["max", "min"]
                for port in queries[0].names:
                    for side in sides:
                        delays[verb].setdefault(port, set()).add(side)
        except (ValueError, IndexError) as error:
            unparsed.append(f"line {number}: {error}")
    report(not unparsed, f"{name}: plain SDC", "; ".join(unparsed[:5]) or "every command read")

    report(bool(clocks) and set(clocks) <= propagated, f"{name}: propagated clocks",
           f"{len(propagated & set(clocks))} of {len(clocks)} clocks propagated")

    clock_ports = set().union(*clocks.values()) if clocks else set()
    missing = []
    for port, direction in sorted(ports.items()):
        if port in clock_ports:
            continue
        verb = "set_input_delay" if direction == "INPUT" else "set_output_delay"
        sides = delays[verb].get(port, set())
        if sides != {"max", "min"}:
            missing.append(f"{port} ({verb} {' '.join(sorted({'max', 'min'} - sides))})")
    report(not missing, f"{name}: every port",
           "; ".join(missing[:6]) + (f" and {len(missing) - 6} more" if len(missing) > 6 else "")
           or f"{len(ports)} ports, {len(clock_ports)} of them clocks, every other one with -max and -min")


def main(arguments):
    if len(arguments) < 2:
        print(__doc__)
        return 1
    try:
        ports = lef_ports(Path(arguments[0]))
    except (OSError, ValueError) as error:
        report(False, "ports", str(error))
        return 1
    for sdc in arguments[1:]:
        check_file(Path(sdc), ports)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
