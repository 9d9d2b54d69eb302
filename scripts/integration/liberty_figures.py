import re
import sys
from pathlib import Path

def parse_liberty(text):
    tokens = re.findall(r'"[^"]*"|[A-Za-z_][\w.\[\]]*|-?[0-9.]+(?:e-?[0-9]+)?|[{}();:,]', re.sub(r"/\*.*?\*/|\\\n", " ", text, flags=re.S))
    position = 0

    def group():
        nonlocal position
        entries = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = tokens[position + 1]
                position += 2
                while tokens[position] != ";":
                    value += " " + tokens[position]
                    position += 1
                position += 1
                entries.append((name, "attribute", value.strip('"')))
            elif tokens[position] == "(":
                close = tokens.index(")", position)
                arguments = [token.strip('"') for token in tokens[position + 1:close] if token != ","]
                position = close + 1
                if tokens[position] == "{":
                    position += 1
                    body = group()
                    position += 1
                    entries.append((name, arguments, body))
                else:
                    if tokens[position] == ";":
                        position += 1
                    entries.append((name, "complex", arguments))
            else:
                raise ValueError(f"unread Liberty token {tokens[position]} after {name}")
        return entries

    entries = group()
    if position != len(tokens):
        raise ValueError("unbalanced Liberty groups")
    return entries


def values_of(table_body, key):
    for name, kind, value in table_body:
        if name == key and kind == "complex":
            return [float(item) for argument in value for item in argument.split(",") if item.strip()]
    raise ValueError(f"no {key} in a table")


def lookup(table_body, load):
    values = values_of(table_body, "values")
    if len(values) == 1:
        return values[0]
    index = values_of(table_body, "index_1")
    for low in range(len(index) - 1):
        if load <= index[low + 1] or low == len(index) - 2:
            fraction = (load - index[low]) / (index[low + 1] - index[low])
            return values[low] + fraction * (values[low + 1] - values[low])


def need(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise SystemExit(f"FAIL missing input {path}")
    return path


def port_timing(handoff, checkout, pins, record, fail):
    sdc = need(checkout / "constraints/func.sdc").read_text()
    loads = {}
    for match in re.finditer(r"^set_load ([0-9.]+) \[(all_outputs|get_ports \{([^}]*)\})\]", sdc, re.M):
        if match.group(2) == "all_outputs":
            loads["*"] = float(match.group(1))
        else:
            for pattern in match.group(3).split():
                loads[pattern] = float(match.group(1))
    if "*" not in loads:
        fail("func.sdc has no set_load on all_outputs")


    def load_of(port):
        for pattern, value in loads.items():
            if pattern != "*" and re.fullmatch(re.escape(pattern).replace(r"\*", ".*"), port):
                value_found = value
                break
        else:
            value_found = loads.get("*", 0.0)
        return value_found


    port_groups = [
        ("in", lambda name: name == "in_valid" or name.startswith("in_data[")),
        ("in_ready", lambda name: name == "in_ready"),
        ("out", lambda name: name == "out_valid" or name.startswith("out_data[")),
        ("ring", lambda name: name in ("ring_in", "ring_capture", "ring_shift", "ring_update")),
        ("ring_out", lambda name: name == "ring_out"),
        ("scan_in[7:0]", lambda name: re.fullmatch(r"scan_in\[[0-7]\]", name) is not None),
        ("scan_out[7:0]", lambda name: re.fullmatch(r"scan_out\[[0-7]\]", name) is not None),
        ("scan_in[8]", lambda name: name == "scan_in[8]"),
        ("scan_out[8]", lambda name: name == "scan_out[8]"),
        ("rst_n", lambda name: name == "rst_n"),
        ("ring_rst_n", lambda name: name == "ring_rst_n"),
    ]

    for corner in ("ss", "ff"):
        path = need(handoff / f"rebinner_{corner}.lib")
        try:
            library = parse_liberty(path.read_text())
            (_, _, body), = [entry for entry in library if entry[0] == "library"]
            (_, _, cell), = [entry for entry in body if entry[0] == "cell"]
        except ValueError as error:
            fail(f"{path}: {error}")
            continue
        arcs = {}
        pin_groups = [entry for entry in cell if entry[0] == "pin"]
        pin_groups += [entry for bus in cell if bus[0] == "bus" for entry in bus[2] if entry[0] == "pin"]
        signal_pins = {entry[1][0] for entry in pin_groups} - {"VDD", "VSS"}
        if signal_pins != set(pins):
            fail(f"{path}: pins differ from the database: {sorted(signal_pins ^ set(pins))}")
        for name, arguments, pin_body in pin_groups:
            pin = arguments[0]
            capacitance = float(next(value for key, kind, value in pin_body if key == "capacitance"))
            for key, kind, timing in pin_body:
                if key != "timing":
                    continue
                attributes = {k: v for k, t, v in timing if t == "attribute"}
                kind_name = attributes["timing_type"]
                tables = {k: v for k, t, v in timing if isinstance(t, list)}
                if kind_name in ("setup_rising", "hold_rising"):
                    values = [lookup(tables[edge], 0) for edge in ("rise_constraint", "fall_constraint") if edge in tables]
                elif kind_name == "rising_edge":
                    load = load_of(pin) + capacitance
                    values = [lookup(tables[edge], load) for edge in ("cell_rise", "cell_fall") if edge in tables]
                elif kind_name in ("min_clock_tree_path", "max_clock_tree_path"):
                    values = [lookup(tables[edge], 0) for edge in ("cell_rise", "cell_fall") if edge in tables]
                else:
                    fail(f"{path}: {pin} has a timing arc of type {kind_name}")
                    continue
                if not values:
                    fail(f"{path}: {pin} {kind_name} has no table")
                    continue
                arcs.setdefault((pin, kind_name), []).extend(values)
                arcs.setdefault(("related", pin), set()).add(attributes.get("related_pin", pin))
        for clock in ("clk", "ring_clk"):
            low = min(arcs[(clock, "min_clock_tree_path")])
            high = max(arcs[(clock, "max_clock_tree_path")])
            record(f"liberty {corner} {clock} clock tree path", [low, high], f"{low:.3f} to {high:.3f} ns")
        timed = {pin for pin, kind_name in arcs if pin != "related" and kind_name not in ("min_clock_tree_path", "max_clock_tree_path")}
        covered = set()
        for label, member in port_groups:
            members = sorted(pin for pin in timed if member(pin))
            covered.update(members)
            if not members:
                fail(f"{path}: no arcs for {label}")
                continue
            related = set().union(*(arcs[("related", pin)] for pin in members))
            for kind_name, text in (("setup_rising", "setup"), ("hold_rising", "hold"), ("rising_edge", "clock-to-output")):
                values = [value for pin in members for value in arcs.get((pin, kind_name), [])]
                if values:
                    record(f"liberty {corner} {label} {text}", [min(values), max(values)],
                           f"{min(values):.3f} to {max(values):.3f} ns from {'/'.join(sorted(related))}, {len(members)} pins")
        if timed - covered:
            fail(f"{path}: arcs outside the port groups: {sorted(timed - covered)}")



if __name__ == "__main__":
    failures = []

    def record(key, value, text=None):
        print(f"{key}: {text if text is not None else value}")

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    handoff, checkout = Path(sys.argv[1]), Path(sys.argv[2])
    order = need(checkout / "constraints/pin_order.csv").read_text().splitlines()
    pins = {line.split(",")[0] for line in order if line and not line.startswith(("#", "pin,"))}
    port_timing(handoff, checkout, pins, record, fail)
    print(f"{'FAIL' if failures else 'PASS'} liberty figures, {len(failures)} failures")
    sys.exit(1 if failures else 0)
