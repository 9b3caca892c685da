# ==============================================================================
# scan_chains.py  Scan chains traced through a gate-level netlist
# ==============================================================================
#
# python3 scripts/scan_chains.py NETLIST MODEL.v... --args OUT
#
# Writes the shift latency and polarity of each chain as plusargs for the scan
# shift testbench. Any problem ends the run with a SCAN SHIFT FAIL line.

import argparse
import re
import sys

CHAINS       = 8
CHAIN_CLOCKS = ["clk_core"] * 7 + ["clk_ring"]

SCAN_FLOP  = re.compile(r"__s(e)?df")
BUFFER     = re.compile(r"__(buf|clkbuf|bufbuf|dlygate4sd\d|dlymetal6s\d+s|clkdlybuf4s\d+)_\d+$")
INVERTER   = re.compile(r"__(inv|clkinv|clkinvlp|bufinv)_\d+$")
CLOCK_GATE = re.compile(r"__s?dlclkp_\d+$")
TOKEN      = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\[\s*\d+\s*(?::\s*\d+\s*)?\]|[.(){},=]")


def fail(reason):
    print(f"SCAN SHIFT FAIL: {reason}")
    sys.exit(1)


# ------------------------------------------------------------------------------
# Cell pin directions from the kit's models
# ------------------------------------------------------------------------------

def read_outputs(model_files):
    outputs = {}
    for path in model_files:
        try:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        except OSError as error:
            fail(f"cell models {path}: {error.strerror}")
        for match in re.finditer(r"\bmodule\s+(\S+)\s*\((.*?)\bendmodule", text, re.S):
            names = re.findall(r"^\s*output\s+(?:reg\s+)?(?:\[[^\]]*\]\s*)?(\w+)", match.group(2), re.M)
            outputs.setdefault(match.group(1), set()).update(names)
    return outputs


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------

def tokens(text):
    words = []
    for token in TOKEN.findall(text):
        if token.startswith("["):
            if not words:
                fail(f"netlist: bit select without a name: {token}")
            words[-1] += token.replace(" ", "")
        else:
            words.append(token.rstrip() if token.startswith("\\") else token)
    return words


def read_netlist(path, outputs):
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"netlist {path}: {error.strerror}")
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = re.findall(r"\bmodule\s+(\S+)", text)
    if modules != ["wmp"]:
        fail(f"netlist {path}: expected one flat module wmp, found {modules}")
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]

    cells = {}
    loads = {}
    driver = {}
    for statement in body.split(";"):
        if re.match(r"\s*(input|output|inout|wire)\b", statement):
            continue
        words = tokens(statement)
        if not words:
            continue
        if words[0] == "assign":
            if len(words) != 4 or words[2] != "=":
                fail(f"netlist: unparsed assign: {statement.strip()}")
            cells[f"assign {words[1]}"] = ("assign", {"A": [words[3]], "X": [words[1]]})
            loads.setdefault(words[3], []).append((f"assign {words[1]}", "A"))
            driver[words[1]] = (f"assign {words[1]}", "X")
            continue
        if len(words) < 3 or words[2] != "(" or words[-1] != ")" or words[0] not in outputs:
            fail(f"netlist: unparsed statement or cell without a model: {' '.join(words[:3])}")
        master, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != "." or words[position + 2] != "(":
                fail(f"netlist: unparsed pin list of {name}")
            pin = words[position + 1]
            end = words.index(")", position + 3)
            pins[pin] = [word for word in words[position + 3:end] if word not in "{},"]
            position = end + 1
        cells[name] = (master, pins)
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = (name, pin)
                else:
                    loads.setdefault(net, []).append((name, pin))
    return cells, loads, driver


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------

def pass_through(master):
    if master == "assign" or BUFFER.search(master):
        return "X", False
    if INVERTER.search(master):
        return "Y", True
    return None, False


# Scan inputs and scan_out ports reached from a net through buffers and
# inverters, each with its polarity.
def scan_sinks(net, cells, loads):
    sinks = []
    queue = [(net, False)]
    seen = set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(r"scan_out\[\d+\]", net):
            sinks.append((net, inverted))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            if SCAN_FLOP.search(master) and pin == "SCD":
                sinks.append((name, inverted))
            output, flips = pass_through(master)
            if output:
                queue.extend((out, inverted != flips) for out in pins.get(output, []))
    return sinks


# Root clock and active edge of a flop, back through the clock tree.
def clock_of(name, cells, driver):
    master, pins = cells[name]
    inverted = "CLK_N" in pins
    net = (pins.get("CLK") or pins.get("CLK_N") or [None])[0]
    for _ in range(100):
        if net in ("clk_core", "clk_ring"):
            return net, "fall" if inverted else "rise"
        if net not in driver:
            break
        source, _pin = driver[net]
        source_master, source_pins = cells[source]
        if CLOCK_GATE.search(source_master):
            net = source_pins["CLK"][0]
            continue
        output, flips = pass_through(source_master)
        if not output:
            break
        inverted ^= flips
        net = source_pins["A"][0]
    fail(f"clock of {name} not traced to clk_core or clk_ring (stopped at {net})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("models", nargs="+")
    parser.add_argument("--args", required=True)
    options = parser.parse_args()

    outputs = read_outputs(options.models)
    cells, loads, driver = read_netlist(options.netlist, outputs)
    flops = {name for name, (master, _pins) in cells.items() if SCAN_FLOP.search(master)}
    if not flops:
        fail("netlist has no scan flops")

    # Walk each chain
    placed = {}
    plusargs = []
    for chain in range(CHAINS):
        members = []
        inverted = False
        net = f"scan_in[{chain}]"
        while True:
            sinks = scan_sinks(net, cells, loads)
            where = members[-1] if members else f"scan_in[{chain}]"
            if not sinks:
                fail(f"chain {chain} ends at {where}, which reaches no scan input or scan_out")
            if len(sinks) > 1:
                fail(f"chain {chain} forks after {where} into {', '.join(sink for sink, _ in sinks[:4])}")
            sink, flips = sinks[0]
            inverted ^= flips
            if sink.startswith("scan_out"):
                if sink != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends on {sink}")
                break
            if sink in placed:
                fail(f"{sink} is in chain {placed[sink]} and chain {chain}")
            placed[sink] = chain
            members.append(sink)
            pins = cells[sink][1]
            if "Q" in pins:
                net = pins["Q"][0]
            elif "Q_N" in pins:
                net = pins["Q_N"][0]
                inverted = not inverted
            else:
                fail(f"chain {chain}: {sink} has no output connected")
        if not members:
            fail(f"chain {chain} holds no flops")

        # Shift latency, in half periods from scan_in driven after a rising edge
        # until scan_out is sampled before a rising edge.
        clocks = [clock_of(name, cells, driver) for name in members]
        capture = 0.5
        for _clock, edge in clocks:
            capture = int(capture) + 1
            if capture % 2 != (edge == "fall"):
                capture += 1
        roots = {clock for clock, _edge in clocks}
        if roots != {CHAIN_CLOCKS[chain]}:
            fail(f"chain {chain} is clocked by {sorted(roots)}, expected {CHAIN_CLOCKS[chain]}")
        latency = capture // 2
        falling = sum(edge == "fall" for _clock, edge in clocks)
        print(f"scan_chains: chain {chain} {len(members):5d} flops ({falling} on the falling edge), "
              f"latency {latency} cycles, {'inverted' if inverted else 'true'} at {sink}, on {CHAIN_CLOCKS[chain]}")
        plusargs += [f"+latency_{chain}={latency}", f"+inverted_{chain}={int(inverted)}"]

    missing = sorted(flops - set(placed))
    if missing:
        fail(f"{len(missing)} of {len(flops)} scan flops are in no chain, first {missing[0]}")
    print(f"scan_chains: {len(placed)} scan flops, each in exactly one chain")
    with open(options.args, "w") as file:
        file.write(" ".join(plusargs) + "\n")


if __name__ == "__main__":
    main()
