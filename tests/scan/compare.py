import argparse
import json
import sys
from pathlib import Path

# The first input bits may meet clock gates whose latch has not yet opened.
WARMUP = 8
MINIMUM_WINDOW = 64


def window(bits, start, end):
    return "".join(bits[start:end])


def inverted(text):
    return text.translate(str.maketrans("01", "10"))


def explain(output, stimulus, cycles, length):
    values = set(output[length - 1 + WARMUP:])
    if values <= {"x", "z"}:
        return "shows only x"
    if len(values) == 1:
        return f"is stuck at {values.pop()}"
    for port, bits in stimulus.items():
        text = "".join(str(bit) for bit in bits)
        for delay in range(1, cycles - WARMUP - MINIMUM_WINDOW + 1):
            seen = window(output, delay - 1 + WARMUP, cycles)
            sent = text[WARMUP:cycles - delay + 1]
            if seen == sent:
                return f"shows scan_in[{port}] after {delay} flops, straight"
            if seen == inverted(sent):
                return f"shows scan_in[{port}] after {delay} flops, inverted"
    return "matches no scan input at any length"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--chains", required=True)
    parser.add_argument("--response", required=True)
    parser.add_argument("--table", required=True)
    options = parser.parse_args()

    summary = json.loads(Path(options.chains).read_text())
    width = summary["width"]
    cycles = summary["cycles"]
    stimulus = {int(port): bits for port, bits in summary["stimulus"].items()}
    lines = Path(options.response).read_text().split()
    if len(lines) != cycles or any(len(line) != width for line in lines):
        sys.exit(f"Error: the response holds {len(lines)} lines, not {cycles} of {width} bits")
    outputs = {port: [line[width - 1 - port].lower() for line in lines] for port in stimulus}
    chains = {chain["port"]: chain for chain in summary["chains"]}

    # PER CHAIN
    failures = []
    rows = []
    checked = cycles
    for port in sorted(stimulus):
        expected = summary["expected"][str(port)]
        length = expected["length"]
        sent = "".join(str(bit) for bit in stimulus[port][WARMUP:cycles - length + 1])
        if expected["parity"]:
            sent = inverted(sent)
        seen = window(outputs[port], length - 1 + WARMUP, cycles)
        checked = min(checked, len(sent))
        if seen == sent:
            result = "pass"
        else:
            first = next(index for index, (a, b) in enumerate(zip(seen, sent)) if a != b)
            result = f"fails at cycle {length - 1 + WARMUP + first} and {explain(outputs[port], stimulus, cycles, length)}"
            failures.append(f"scan_out[{port}] {result}")
        chain = chains.get(port)
        rows.append([
            str(port), chain["domain"] if chain else "-", str(length),
            "inverting" if expected["parity"] else "straight",
            chain["first"] if chain else "-", chain["last"] if chain else "-",
            result if expected["traced"] else f"{result} (untraced, report length)",
        ])

    header = ["chain", "domain", "length", "output", "first flop", "last flop", "flush"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    table = [" ".join(cell.ljust(size) for cell, size in zip(row, widths)).rstrip() for row in [header] + rows]
    Path(options.table).write_text("\n".join(table) + "\n")
    print("\n".join(table))
    print(f"Flush: {len(rows) - len(failures)} of {len(rows)} chains shift their pattern, "
          f"at least {checked} bits a chain, {cycles} cycles")
    for message in failures:
        print(f"Error: {message}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
