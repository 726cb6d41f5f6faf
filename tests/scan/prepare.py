import argparse
import csv
import re
import sys
from pathlib import Path

PHASES = {"shift_clk0": 0, "shift_clk1": 1, "shift_clk2": 2, "shift_clk3": 3, "clk": 0}


def read_map(path):
    chains = {}
    with open(path) as handle:
        rows = csv.DictReader(line for line in handle if not line.startswith("#"))
        for row in rows:
            chains.setdefault(int(row["chain"]), []).append(row)
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["order"]))
    return chains


def latency(rows):
    # Time is counted in quarters of the shift period from the edge of shift_clk_out after which a
    # bit enters scan_in. A lockup latch on the launching phase holds its old value while that
    # phase is high, so a capture in the first half of the period gets the previous bit.
    quarters = 0
    launch = 0
    latch = None
    for row in rows:
        phase = PHASES.get(row["phase"])
        if phase is None:
            raise ValueError(f"chain {row['chain']}: phase {row['phase']} of {row['instance']}")
        if row["kind"] == "lockup":
            latch = phase
            continue
        step = (phase - launch) % 4 or 4
        if latch is not None:
            if latch != launch:
                raise ValueError(f"chain {row['chain']}: lockup before {row['instance']} is not on the launching phase")
            if step == 2:
                raise ValueError(f"chain {row['chain']}: {row['instance']} captures as its lockup opens")
            if step < 2:
                step += 4
        quarters += step
        launch = phase
        latch = None
    return -(-quarters // 4)


def expectations(arguments):
    chains = read_map(arguments.map)
    if not chains:
        sys.exit(f"prepare: no chains in {arguments.map}")
    words = []
    for index in range(arguments.chains):
        rows = chains.get(index)
        if not rows:
            words.append("00000000")
            continue
        cycles = latency(rows)
        inversion = int(rows[-1]["inversion"])
        words.append(f"{(1 << 31) | (inversion << 16) | cycles:08x}")
    Path(arguments.output).write_text("\n".join(words) + "\n")
    lengths = [latency(rows) for rows in chains.values()]
    print(f"prepare: {len(chains)} chains in {arguments.map}, {min(lengths)} to {max(lengths)} shift cycles")


def instance_pattern(name):
    escaped = re.escape("\\" + name + " ") if re.search(r"[^A-Za-z0-9_]", name) else re.escape(name) + r"\s"
    return re.compile(r"^\s*(\w+)\s+" + escaped + r"\s*\((.*?)\);", re.MULTILINE | re.DOTALL)


def pin_net(body, pin):
    match = re.search(r"\." + pin + r"\(([^()]*)\)", body)
    return match.group(1).strip() if match else None


def break_chain(arguments):
    # The SI pin of a top flop in the middle of one chain is moved to the QN net of the flop at the
    # same place in the next chain, so the first chain shifts the second one's bits from there on.
    chains = read_map(arguments.map)
    netlist = Path(arguments.netlist).read_text()
    victim_chain = arguments.chains // 2
    donor_chain = victim_chain + 1

    def top_flops(index):
        return [row["instance"] for row in chains.get(index, []) if row["kind"] == "flop" and "/" not in row["instance"]]

    victims = top_flops(victim_chain)
    donors = top_flops(donor_chain)
    if len(victims) < 3 or len(donors) < 3:
        sys.exit(f"prepare: chains {victim_chain} and {donor_chain} have too few top flops to break")
    position = min(len(victims), len(donors)) // 2
    victim = instance_pattern(victims[position]).search(netlist)
    donor = instance_pattern(donors[position]).search(netlist)
    if not victim or not donor:
        sys.exit(f"prepare: {victims[position]} or {donors[position]} not found in {arguments.netlist}")
    donor_net = pin_net(donor.group(2), "QN")
    old_net = pin_net(victim.group(2), "SI")
    if donor_net is None or old_net is None:
        sys.exit("prepare: SI or QN pin not found")
    body = victim.group(2).replace(f".SI({old_net})", f".SI({donor_net})", 1)
    start, end = victim.span(2)
    Path(arguments.output).write_text(netlist[:start] + body + netlist[end:])
    print(f"prepare: chain {victim_chain} broken at {victims[position]}: SI moved from {old_net} to {donor_net} "
          f"(QN of {donors[position]} on chain {donor_chain})")


SHIFT_FLOP = """module {name} (
  input  wire CLK,
  input  wire D,
  input  wire SE,
  input  wire SI,
  output reg  QN
);

  always @(posedge CLK) begin
    QN <= SE ? ~SI : 1'bx;
  end

endmodule

"""


def models(arguments):
    # Scan flops take a shift-only model: SI when SE is high, and X otherwise. Capture is not part
    # of a flush, and without it the functional logic is dead, so Verilator drops it and the top
    # builds in minutes. A flop whose SE is low at a shift edge takes X and fails the flush.
    text = Path(arguments.liberty_models).read_text()
    kept = []
    replaced = []
    for match in re.finditer(r"^module\s+(\w+).*?^endmodule\n", text, re.MULTILINE | re.DOTALL):
        if match.group(1).startswith("SDFH"):
            replaced.append(match.group(1))
        else:
            kept.append(match.group(0))
    if not replaced:
        sys.exit(f"prepare: no scan flop in {arguments.liberty_models}")
    shift = "".join(SHIFT_FLOP.format(name=name) for name in replaced)
    Path(arguments.output).write_text("\n".join(kept) + "\n" + shift)


PORT = re.compile(r"\b(input|output|inout)\s+(?:wire\s+|reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?"
                  r"([A-Za-z_]\w*(?:\s*,\s*(?!input\b|output\b|inout\b)[A-Za-z_]\w*)*)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*")
MODULE = re.compile(r"^module\s+(\w+)\s*(.*?)^endmodule", re.MULTILINE | re.DOTALL)
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\((.*?)\)\s*(?:,|$)", re.DOTALL)


def port_directions(text):
    directions = {}
    for name, body in MODULE.findall(text):
        pins = directions.setdefault(name, {})
        for direction, names in PORT.findall(body):
            for pin in re.split(r"\s*,\s*", names):
                pins[pin] = direction
    return directions


def nets(expression):
    # Bus bits are taken as their whole bus, which can only keep more logic than needed.
    constants = re.sub(r"\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+", " ", expression)
    return {token.rstrip() for token in NET.findall(constants)}


def prune(arguments):
    # Only the cone of influence of the kept outputs is simulated: a cell stays if one of its
    # outputs is live, and then its inputs are live, except a scan flop's D, which the shift model
    # never reads. A tile instance passes liveness to the tile inputs that its own cone reached.
    directions = {}
    for path in arguments.models + arguments.netlists:
        directions.update(port_directions(Path(path).read_text()))
    live_inputs = {}
    for source, target in zip(arguments.netlists, arguments.outputs):
        text = Path(source).read_text()
        pieces = []
        for module_match in MODULE.finditer(text):
            module = module_match.group(1)
            header, _, body = module_match.group(2).partition(";")
            statements = body.split(";")
            instances = []
            for index, statement in enumerate(statements):
                stripped = statement.strip()
                if not stripped or re.match(r"(input|output|inout|wire)\b", stripped):
                    continue
                if stripped.startswith("assign"):
                    left, _, right = stripped[len("assign"):].partition("=")
                    instances.append((index, "assign", nets(left), {"": nets(right)}))
                    continue
                match = INSTANCE.match(stripped)
                if not match:
                    sys.exit(f"prepare: cannot read statement in {module}: {stripped[:80]}")
                cell = match.group(1)
                pins = directions.get(cell)
                if pins is None:
                    sys.exit(f"prepare: no port list for {cell}")
                outputs = set()
                inputs = {}
                for pin, expression in CONNECTION.findall(match.group(3)):
                    if pin not in pins:
                        sys.exit(f"prepare: {cell} has no pin {pin}")
                    if pins[pin] == "output":
                        outputs |= nets(expression)
                    else:
                        inputs[pin] = nets(expression)
                if cell.startswith("SDFH"):
                    inputs.pop("D", None)
                if cell in live_inputs:
                    inputs = {pin: value for pin, value in inputs.items() if pin in live_inputs[cell]}
                instances.append((index, cell, outputs, inputs))

            live = {name for name in arguments.keep if directions.get(module, {}).get(name) == "output"}
            kept = set()
            changed = True
            while changed:
                changed = False
                for index, cell, outputs, inputs in instances:
                    if index not in kept and outputs & live:
                        kept.add(index)
                        for value in inputs.values():
                            live |= value
                        changed = True
            live_inputs[module] = {name for name, direction in directions.get(module, {}).items()
                                   if direction == "input" and name in live}

            # every live net still has its driver
            driven = {name for name, direction in directions.get(module, {}).items() if direction == "input"}
            for index, cell, outputs, inputs in instances:
                if index in kept:
                    driven |= outputs
            undriven = sorted(live - driven)
            if undriven:
                sys.exit(f"prepare: {module} has {len(undriven)} live nets without a driver, first {undriven[0]}")
            dropped = {index for index, *_ in instances} - kept
            body = ";".join(statement for index, statement in enumerate(statements) if index not in dropped)
            pieces.append(f"module {module} {header};{body}endmodule\n")
            print(f"prepare: {module} keeps {len(kept)} of {len(instances)} cells for the shift")
        Path(target).write_text("\n".join(pieces))


def stubs(arguments):
    # Tap cells have no signal pins and no Liberty function, so they get empty modules.
    defined = set()
    for path in arguments.models:
        defined.update(re.findall(r"^\s*module\s+(\w+)", Path(path).read_text(), re.MULTILINE))
    used = set()
    for path in arguments.netlists:
        used.update(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s", Path(path).read_text(), re.MULTILINE))
    missing = sorted(used - defined)
    physical = [name for name in missing if re.match(r"(TAPCELL|FILLER|DECAP)", name)]
    other = [name for name in missing if name not in physical]
    if other:
        sys.exit(f"prepare: no model for {', '.join(other)}")
    Path(arguments.output).write_text("".join(f"module {name} ();\nendmodule\n\n" for name in physical))


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("expect")
command.add_argument("map")
command.add_argument("output")
command.add_argument("--chains", type=int, required=True)
command.set_defaults(run=expectations)
command = commands.add_parser("break")
command.add_argument("netlist")
command.add_argument("map")
command.add_argument("output")
command.add_argument("--chains", type=int, required=True)
command.set_defaults(run=break_chain)
command = commands.add_parser("models")
command.add_argument("liberty_models")
command.add_argument("output")
command.set_defaults(run=models)
command = commands.add_parser("prune")
command.add_argument("--models", nargs="+", required=True)
command.add_argument("--netlists", nargs="+", required=True)
command.add_argument("--outputs", nargs="+", required=True)
command.add_argument("--keep", nargs="+", required=True)
command.set_defaults(run=prune)
command = commands.add_parser("stubs")
command.add_argument("output")
command.add_argument("--models", nargs="+", required=True)
command.add_argument("--netlists", nargs="+", required=True)
command.set_defaults(run=stubs)
arguments = parser.parse_args()
arguments.run(arguments)
