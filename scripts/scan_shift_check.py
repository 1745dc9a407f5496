#!/usr/bin/env python3
"""Scan shift check: a random pattern through every chain of the stitched netlist."""
import argparse
import os
import random
import re
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CELL_MODELS = "/opt/orfs/flow/platforms/asap7/verilog/stdcell"
COMBINATIONAL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
PROJECT_MODELS = [
    "scripts/scan_shift_check_cells.v",
    "tb/ICGx1_ASAP7_75t_R.sv",
    "tb/fakeram_256x128.sv",
    "tb/fakeram_256x64.sv",
]
CHAIN_CLOCKS = ["core_clk"] * 5 + ["rx_clk0", "rx_clk1", "rx_clk2", "rx_clk3", "hclk"]
OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rd_out"}
# Cycles compared on the longest chain
MARGIN = 256


class CheckError(Exception):
    pass


def plain(name):
    """One spelling for database and Verilog names."""
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\[", "[").replace("\\]", "]")


# Netlist
def read_netlist(path):
    text = open(path).read()
    match = re.search(r"\bmodule\s+kerkrade_cmp\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise CheckError(f"no module kerkrade_cmp in {path}")
    ports = []
    instances = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output"):
            declared = re.match(r"(input|output)\s*(\[(\d+):(\d+)\])?\s*(\S+)$", statement)
            if not declared:
                raise CheckError(f"unparsed port declaration: {statement[:80]}")
            width = int(declared.group(3)) + 1 if declared.group(2) else 0
            ports.append((declared.group(1), declared.group(5), width))
            continue
        if head in ("wire", "(") or head.startswith("("):
            continue
        cell = re.match(r"(\S+)\s+(\\\S+|[^\s(]+)\s*\((.*)\)$", statement, re.S)
        if not cell:
            raise CheckError(f"unparsed statement: {statement[:80]}")
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", cell.group(3)):
            pins[pin] = plain(net)
        instances[plain(cell.group(2))] = (cell.group(1), pins)
    return text, ports, instances


def connectivity(instances):
    drivers = {}
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (name, pin)
            else:
                loads.setdefault(net, []).append((name, pin))
    return drivers, loads


def clock_root(net, instances, drivers):
    for _ in range(64):
        if net not in drivers:
            return net
        name, pin = drivers[net]
        cell = instances[name][0]
        if cell.startswith("ICG"):
            net = instances[name][1]["CLK"]
        elif re.match(r"(BUF|HB)", cell):
            net = instances[name][1]["A"]
        else:
            raise CheckError(f"clock net {net} is driven by {cell} {name}")
    raise CheckError(f"clock trace from {net} does not end")


def chain_step(net, instances, loads):
    """Next scan input or scan_out port reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    while pending:
        current, inversions = pending.pop()
        if re.fullmatch(r"scan_out\[\d+\]", current):
            found.append(("port", current, inversions))
        for name, pin in loads.get(current, []):
            cell, pins = instances[name]
            if cell.startswith("SDFH") and pin == "SI":
                found.append(("register", name, inversions))
            elif re.match(r"(BUF|HB|INV)", cell) and pin == "A":
                pending.append((pins["Y"], inversions + cell.startswith("INV")))
    return found


# Chain definition from the stitch
def read_chains(path):
    chains = {}
    registers = {}
    for line in open(path):
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "chain" and len(fields) == 8:
            chains[int(fields[1])] = {"clock": fields[2], "length": int(fields[3]), "wire": fields[5]}
        elif fields[0] == "register" and len(fields) == 3:
            registers.setdefault(int(fields[1]), []).append(plain(fields[2]))
        else:
            raise CheckError(f"unparsed line in {path}: {line.strip()}")
    if sorted(chains) != list(range(10)):
        raise CheckError(f"{path} lists chains {sorted(chains)}, not 0 to 9")
    for chain, info in chains.items():
        info["registers"] = registers.get(chain, [])
        if len(info["registers"]) != info["length"]:
            raise CheckError(f"chain {chain}: {info['length']} in the summary, {len(info['registers'])} listed")
    return chains


def structure(chains, instances, drivers, loads):
    """Walk each chain from scan_in to scan_out and hold it to the stitch's listing."""
    problems = []
    inversions = {}
    registers = {name for name, (cell, _) in instances.items() if cell.startswith("SDFH")}
    seen = set()
    for chain in range(10):
        info = chains[chain]
        net = f"scan_in[{chain}]"
        walked = []
        inverters = 0
        while True:
            steps = chain_step(net, instances, loads)
            if len(steps) != 1:
                problems.append(f"chain {chain}: after {len(walked)} registers the chain reaches {len(steps)} scan inputs")
                break
            kind, name, step_inversions = steps[0]
            inverters += step_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    problems.append(f"chain {chain} ends on {name}")
                break
            if name in seen or len(walked) > len(registers):
                problems.append(f"chain {chain}: register {name} is reached twice")
                break
            seen.add(name)
            walked.append(name)
            net = instances[name][1].get("QN")
            if net is None:
                problems.append(f"chain {chain}: {name} has no QN net")
                break
        inversions[chain] = inverters
        if walked != info["registers"]:
            first = next((i for i, (a, b) in enumerate(zip(walked, info["registers"])) if a != b),
                         min(len(walked), len(info["registers"])))
            problems.append(f"chain {chain}: netlist order departs from the listing at register {first} "
                            f"({len(walked)} walked, {len(info['registers'])} listed)")
        for name in walked:
            clock = clock_root(instances[name][1]["CLK"], instances, drivers)
            if clock != CHAIN_CLOCKS[chain]:
                problems.append(f"chain {chain}: {name} is clocked by {clock}, not {CHAIN_CLOCKS[chain]}")
        for position, name in enumerate(walked):
            if re.search(r"/u_\w+_sync/stage1_q", name):
                following = walked[position + 1] if position + 1 < len(walked) else None
                prefix = name.split("/stage1_q")[0] + "/"
                if position == 0 or following is None or not following.startswith(prefix):
                    problems.append(f"chain {chain}: synchronizer first stage {name} at position {position} "
                                    f"is not followed by its second stage")
    missing = registers - seen
    if missing:
        problems.append(f"{len(missing)} scan registers are on no chain, e.g. {sorted(missing)[0]}")
    return problems, inversions, len(registers)


# Simulation
def break_chain(text, chains, instances, chain, position):
    """Rewire one scan input to skip the register before it."""
    names = chains[chain]["registers"]
    if position is None:
        position = len(names) // 2
    if not 2 <= position < len(names):
        raise CheckError(f"no register {position} in chain {chain} to rewire")
    victim = names[position]
    source = instances[names[position - 2]][1]["QN"]
    found = re.search(r"\n\s*\S+\s+" + re.escape(f"\\{victim}") + r"\s+\(", text)
    if not found:
        found = re.search(r"\n\s*\S+\s+" + re.escape(victim) + r"\s*\(", text)
    if not found:
        raise CheckError(f"register {victim} not found in the netlist text")
    start = found.start()
    end = text.index(";", start)
    statement = text[start:end]
    rewired = re.sub(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", lambda _: f".SI(\\{source} )", statement)
    if rewired == statement:
        raise CheckError(f"no SI connection on {victim}")
    return text[:start] + rewired + text[end:], victim, names[position - 1]


def testbench(ports, cycles):
    connections = []
    for direction, name, width in ports:
        if direction == "output":
            connections.append(f".{name}({name})" if name == "scan_out" else f".{name}()")
        elif name in ("core_clk", "hclk") or re.fullmatch(r"rx_clk\d", name):
            connections.append(f".{name}(clock)")
        elif name in ("test_mode", "scan_en") or re.fullmatch(r"(core_rst_n|hresetn|rx_rst\d_n)", name):
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(scan_in)")
        else:
            connections.append(f".{name}('0)")
    joined = ",\n    ".join(connections)
    return f"""// Shift mode: test_mode and scan_en high, every clock at 100 MHz in phase
`timescale 1ns/10ps
module scan_shift_tb;
  logic clock = 1'b0;
  logic [9:0] scan_in;
  wire  [9:0] scan_out;
  logic [9:0] pattern [0:{cycles - 1}];
  integer log;

  kerkrade_cmp dut (
    {joined}
  );

  always #5 clock = ~clock;

  initial begin
    $readmemb("pattern.txt", pattern);
    log = $fopen("shift.log", "w");
    scan_in = pattern[0];
    for (int cycle = 0; cycle < {cycles}; cycle++) begin
      @(posedge clock);
      #2;
      $fdisplay(log, "%0d %b %b", cycle, scan_in, scan_out);
      if (cycle + 1 < {cycles}) scan_in = pattern[cycle + 1];
    end
    $fdisplay(log, "end");
    $fclose(log);
    $finish;
  end
endmodule
"""


def simulate(netlist_text, ports, cycles, work, seed, jobs, timeout):
    os.makedirs(work, exist_ok=True)
    # Every Vt flavour has the same function, and the kit's models are RVT
    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL|SRAM)\b", r"\1_ASAP7_75t_R", netlist_text)
    open(os.path.join(work, "netlist.v"), "w").write(text)
    open(os.path.join(work, "scan_shift_tb.sv"), "w").write(testbench(ports, cycles))
    generator = random.Random(seed)
    pattern = [generator.getrandbits(10) for _ in range(cycles)]
    open(os.path.join(work, "pattern.txt"), "w").write("".join(f"{word:010b}\n" for word in pattern))

    sources = ["scan_shift_tb.sv", "netlist.v"]
    sources += [os.path.join(ROOT, path) for path in PROJECT_MODELS]
    sources += [os.path.join(CELL_MODELS, path) for path in COMBINATIONAL_MODELS]
    for path in sources:
        if not os.path.exists(os.path.join(work, path)):
            raise CheckError(f"missing model or source {path}")
    command = ["verilator", "--binary", "--timing", "--top-module", "scan_shift_tb",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-SPECIFYIGN", "-Wno-MULTIDRIVEN",
               "--x-initial", "unique", "--x-assign", "unique",
               "-j", str(jobs), "--build-jobs", str(jobs), "-o", "scan_shift_sim", "--Mdir", "obj"] + sources
    run(command, work, "verilator.log", timeout)
    if os.path.exists(os.path.join(work, "shift.log")):
        os.remove(os.path.join(work, "shift.log"))
    run([os.path.join(work, "obj", "scan_shift_sim"), "+verilator+seed+" + str(seed), "+verilator+rand+reset+2"],
        work, "simulation.log", timeout)

    lines = open(os.path.join(work, "shift.log")).read().split("\n")
    if "end" not in lines:
        raise CheckError("the simulation log ends early")
    inputs = [0] * 10
    outputs = [0] * 10
    known = [0] * 10
    rows = 0
    for line in lines[:lines.index("end")]:
        fields = line.split()
        if len(fields) != 3 or int(fields[0]) != rows or len(fields[1]) != 10 or len(fields[2]) != 10:
            raise CheckError(f"unparsed simulation line: {line}")
        for chain in range(10):
            bit_in = fields[1][9 - chain]
            bit_out = fields[2][9 - chain]
            inputs[chain] |= int(bit_in) << rows
            if bit_out in "01":
                outputs[chain] |= int(bit_out) << rows
                known[chain] |= 1 << rows
        rows += 1
    if rows != cycles:
        raise CheckError(f"the simulation logged {rows} cycles of {cycles}")
    return inputs, outputs, known


def run(command, work, log_name, timeout):
    with open(os.path.join(work, log_name), "w") as log:
        try:
            result = subprocess.run(command, cwd=work, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except subprocess.TimeoutExpired:
            raise CheckError(f"{command[0]} timed out after {timeout} s (see {log_name})")
        except FileNotFoundError:
            raise CheckError(f"{command[0]} is not installed")
    if result.returncode:
        raise CheckError(f"{os.path.basename(command[0])} failed with code {result.returncode} (see {work}/{log_name})")


def measure(inputs, outputs, known, cycles):
    """Shortest delay and polarity at which scan_out repeats scan_in, over at least MARGIN cycles."""
    full = (1 << cycles) - 1
    for delay in range(1, cycles - MARGIN + 1):
        # scan_out after edge c repeats the scan input applied before edge c - delay + 1
        window = full & ~((1 << (delay - 1)) - 1)
        shifted = (inputs << (delay - 1)) & full
        for inverted in (0, 1):
            expected = shifted ^ (full if inverted else 0)
            if ((expected ^ outputs) | ~known) & window == 0:
                return delay, inverted
    return None, None


def check(args, netlist_path, work, broken=None):
    text, ports, instances = read_netlist(netlist_path)
    chains = read_chains(args.chains)
    drivers, loads = connectivity(instances)
    note = ""
    if broken is not None:
        text, victim, skipped = break_chain(text, chains, instances, *broken)
        note = f"broken copy: SI of {victim} (chain {broken[0]}) rewired past {skipped}"
        os.makedirs(work, exist_ok=True)
        broken_path = os.path.join(work, "broken_netlist.v")
        open(broken_path, "w").write(text)
        text, ports, instances = read_netlist(broken_path)
        drivers, loads = connectivity(instances)

    problems, inversions, register_count = structure(chains, instances, drivers, loads)
    cycles = max(info["length"] for info in chains.values()) + MARGIN + 2
    inputs, outputs, known = simulate(text, ports, cycles, work, args.seed, args.jobs, args.timeout)

    report = []
    if note:
        report.append(note)
    report.append(f"netlist {netlist_path}, {register_count} scan registers, {cycles} shift cycles at 100 MHz, seed {args.seed}")
    report.append(f"{'chain':>5} {'clock':9} {'length':>6} {'expected':>16} {'measured':>16} {'compared':>8}  result")
    failed_chains = []
    for chain in range(10):
        info = chains[chain]
        expected = (info["length"], (info["length"] + inversions[chain]) % 2)
        measured = measure(inputs[chain], outputs[chain], known[chain], cycles)
        compared = cycles - info["length"] + 1
        result = "pass" if measured == expected else "FAIL"
        if result == "FAIL":
            failed_chains.append(chain)

        def spell(value):
            delay, inverted = value
            if delay is None:
                return "no match"
            return f"{delay} {'inverted' if inverted else 'true'}"
        report.append(f"{chain:5d} {info['clock']:9} {info['length']:6d} {spell(expected):>16} {spell(measured):>16} "
                      f"{compared:8d}  {result}")
    if sum(info["length"] for info in chains.values()) != register_count:
        problems.append("chain lengths do not add up to the scan registers")
    for problem in problems:
        report.append("structure: " + problem)
    passed = not failed_chains and not problems
    report.append(f"scan shift check: {'PASS' if passed else 'FAIL'} "
                  f"({10 - len(failed_chains)} of 10 chains shift, {len(problems)} structural problems)")
    text = "\n".join(report)
    print(text)
    open(os.path.join(work, "report.txt"), "w").write(text + "\n")
    return passed, failed_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist", help="stitched gate-level netlist")
    source.add_argument("--odb", help="stitched database, written out as a netlist first")
    parser.add_argument("--chains", required=True, help="scan_chains.txt written by flow/scan_stitch.tcl")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "scan", "shift_check"))
    parser.add_argument("--break", dest="break_at", metavar="CHAIN[:POSITION]",
                        help="check a copy with one SI rewired past the register before it; the check must fail")
    parser.add_argument("--self-test", action="store_true",
                        help="check the netlist (must pass), then a copy broken in chain 3 (must fail there)")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    args.work = os.path.abspath(args.work)

    try:
        os.makedirs(args.work, exist_ok=True)
        netlist = args.netlist
        if args.odb:
            netlist = os.path.join(args.work, "stitched.v")
            environment = dict(os.environ, KCMP_ODB=os.path.abspath(args.odb), KCMP_NETLIST=netlist)
            with open(os.path.join(args.work, "write_netlist.log"), "w") as log:
                result = subprocess.run(["openroad", "-threads", str(args.jobs), "-exit", "-no_splash",
                                         os.path.join(ROOT, "scripts", "scan_shift_check.tcl")],
                                        env=environment, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
            if result.returncode or not os.path.exists(netlist):
                raise CheckError("openroad could not write the netlist (see write_netlist.log)")

        if args.self_test:
            good, _ = check(args, netlist, os.path.join(args.work, "clean"))
            bad, failed = check(args, netlist, os.path.join(args.work, "broken"), (3, None))
            print(f"self-test: clean netlist {'passes' if good else 'FAILS'}, "
                  f"broken copy {'fails in chains ' + str(failed) if not bad else 'PASSES'}")
            return 0 if good and not bad and failed == [3] else 1

        broken = None
        if args.break_at:
            chain, _, position = args.break_at.partition(":")
            broken = (int(chain), int(position) if position else None)
        passed, _ = check(args, netlist, args.work, broken)
        return 0 if passed else 1
    except (CheckError, OSError) as error:
        print(f"scan shift check: FAIL ({error})")
        return 1


if __name__ == "__main__":
    sys.exit(main())
