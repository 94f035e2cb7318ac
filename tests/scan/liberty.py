import argparse
import gzip
import re
import sys


def liberty_cells(paths):
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r"\bcell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)\s*\{", text)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            yield match.group(1), text[match.end():end]


def expression(function):
    return function.replace("!", "~").replace("*", " & ").replace("+", " | ")


def evaluate(function, values):
    text = re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: str(values[match.group(0)]), function)
    text = text.replace("!", " not ").replace("*", " and ").replace("&", " and ")
    text = text.replace("+", " or ").replace("|", " or ").replace("^", " != ")
    if "'" in text:
        raise ValueError(f"postfix negation in {function} has no reading here")
    return int(bool(eval(text, {"__builtins__": {}})))


def pin_attribute(body, pin, attribute):
    match = re.search(r"\bpin\s*\(\s*\"?" + pin + r"\"?\s*\)\s*\{[^{}]*?\b" + attribute + r"\s*:\s*\"?([^\";]+)", body)
    return match.group(1).strip() if match else None


# Whether each output of a scan flop shows its scan input straight or
# inverted, from the next state with SE high and the output functions.
def scan_polarity(paths):
    polarity = {}
    for name, body in liberty_cells(paths):
        flop = re.search(r"\bff\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^{}]*)\}", body)
        if flop is None or pin_attribute(body, "SI", "direction") != "input" or pin_attribute(body, "SE", "direction") != "input":
            continue
        state, complement, group = flop.groups()
        next_state = re.search(r"next_state\s*:\s*\"([^\"]+)\"", group).group(1)
        inputs = set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", next_state))
        outputs = {}
        for pin in re.findall(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)", body):
            function = pin_attribute(body, pin, "function")
            if pin_attribute(body, pin, "direction") != "output" or function is None:
                continue
            seen = set()
            for scan_in in (0, 1):
                for data in (0, 1):
                    values = {input_pin: 0 for input_pin in inputs}
                    values.update({"SE": 1, "SI": scan_in, "D": data})
                    stored = evaluate(next_state, values)
                    shown = evaluate(function, {state: stored, complement: 1 - stored})
                    seen.add(shown ^ scan_in)
            if len(seen) != 1:
                raise ValueError(f"{name}/{pin} does not follow SI with SE high")
            outputs[pin] = seen.pop()
        polarity[name] = outputs
    return polarity


def clock_gate_model(name, body):
    kind = re.search(r"clock_gating_integrated_cell\s*:\s*\"?(\w+)", body).group(1)
    if kind not in ("latch_posedge", "latch_posedge_precontrol"):
        raise ValueError(f"{name}: clock gate of kind {kind} has no model")
    table = re.search(r"statetable\s*\(\s*\"([^\"]+)\"\s*,\s*\"(\w+)\"\s*\)\s*\{\s*\\?\s*table\s*:\s*\"([^\"]+)\"", body)
    inputs = table.group(1).split()
    state = table.group(2)
    rows = [row.replace("\\", " ").split() for row in table.group(3).split(",")]
    output = re.search(r"pin\s*\(\s*(\w+)\s*\)\s*\{[^{}]*?clock_gate_out_pin\s*:\s*true[^{}]*?state_function\s*:\s*\"([^\"]+)\"", body)
    if output is None:
        raise ValueError(f"{name}: no gated clock output")

    cases = []
    for row in rows:
        if not row:
            continue
        levels, current, following = row[:len(inputs)], row[len(inputs) + 1], row[len(inputs) + 3]
        if current != "-":
            raise ValueError(f"{name}: statetable row {' '.join(row)} depends on the state")
        pattern = "".join({"L": "0", "H": "1", "-": "?"}[level] for level in levels)
        if following in ("L", "H"):
            cases.append(f"      {len(inputs)}'b{pattern}: {state} = 1'b{'1' if following == 'H' else '0'};")
        elif following == "N":
            cases.append(f"      {len(inputs)}'b{pattern}: ;")
        else:
            raise ValueError(f"{name}: statetable value {following} has no model")

    lines = [
        f"module {name} ({', '.join(inputs)}, {output.group(1)});",
        *[f"  input {pin};" for pin in inputs],
        f"  output {output.group(1)};",
        f"  reg {state};",
        "",
        f"  always @({' or '.join(inputs)})",
        f"    casez ({{{', '.join(inputs)}}})",
        *cases,
        "      default: ;",
        "    endcase",
        "",
        f"  assign {output.group(1)} = {expression(output.group(2))};",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--clock-gates", required=True, help="Verilog models to write")
    parser.add_argument("liberty", nargs="+")
    options = parser.parse_args()

    models = []
    for name, body in liberty_cells(options.liberty):
        if "clock_gating_integrated_cell" in body:
            models.append(clock_gate_model(name, body))
    if not models:
        sys.exit("Error: no clock gates in the Liberty files")
    with open(options.clock_gates, "w") as handle:
        handle.write("// Written by tests/scan/liberty.py from the kit's Liberty statetables\n")
        handle.write("\n".join(models))
    print(f"Clock gates: {len(models)} models")


if __name__ == "__main__":
    main()
