import argparse
import json
import re
import sys
from pathlib import Path


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) else f"\\{name} "


# The text of one instance, from its name to the closing ");".
def instance_span(text, name):
    match = re.search(r"(?m)^\s*\S+\s+" + re.escape(escaped(name)) + r"\s*\(", text)
    if match is None:
        sys.exit(f"Error: {name} is not in the netlist")
    return match.start(), text.index(");", match.end()) + 2


def scan_input(text, name):
    start, end = instance_span(text, name)
    pin = re.search(r"\.SI\((.*?)\)(?=,|\)\s*;|\s*\)$)", text[start:end], re.S)
    if pin is None:
        sys.exit(f"Error: {name} has no SI connection")
    return start + pin.start(1), start + pin.end(1), pin.group(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--fault", choices=("swap", "cut"), required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    text = Path(options.netlist).read_text()
    chains = [chain for chain in json.loads(Path(options.chains).read_text())["chains"] if chain["own"] == chain["length"]]
    if len(chains) < 2:
        sys.exit("Error: the netlist needs two chains of its own flops")

    # Two chains of one length and domain swap the scan inputs of their middle
    # flops. Lengths stay as they were, so only the patterns tell them apart.
    pairs = [(a, b) for a in chains for b in chains if a["port"] < b["port"] and
             a["length"] == b["length"] and a["domain"] == b["domain"]]
    first, second = pairs[0] if pairs else (chains[0], chains[1])
    position = min(first["length"], second["length"]) // 2
    victims = [first["flops"][position], second["flops"][position]]

    if options.fault == "swap":
        inputs = sorted((scan_input(text, name) + (name,) for name in victims), reverse=True)
        nets = {name: net for _, _, net, name in inputs}
        for start, end, _, name in inputs:
            other = victims[1] if name == victims[0] else victims[0]
            text = text[:start] + nets[other] + text[end:]
        message = (f"{victims[0]} (chain {first['port']}) and {victims[1]} (chain {second['port']}) "
                   f"swap their SI nets, flop {position + 1} of each")
    else:
        start, end, net = scan_input(text, victims[0])
        source = net.strip().lstrip("\\")
        text = text[:start] + "scan_cut" + text[end:]
        text = re.sub(r"(?m)^(\s*)wire ", r"\1wire scan_cut;\n\1wire ", text, count=1)
        message = f"{victims[0]} (chain {first['port']}, flop {position + 1}) has its SI cut from {source}"

    out = Path(options.out)
    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text(text)
    print(f"Bad copy: {message}")


if __name__ == "__main__":
    main()
