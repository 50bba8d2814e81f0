#!/usr/bin/env python3
"""Scan shift simulation through every chain of a stitched netlist."""

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
STDCELL = "platforms/asap7/verilog/stdcell"
CELL_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
CELL_NAME = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
DECLARATIONS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "supply0", "supply1"}
KEYWORDS = DECLARATIONS | {
    "module", "endmodule", "assign", "always", "always_ff", "always_comb", "initial", "begin",
    "end", "if", "else", "case", "endcase", "for", "integer", "genvar", "generate",
    "endgenerate", "parameter", "localparam", "function", "endfunction", "task", "endtask",
}
NAME = r"\\\S+|[A-Za-z_][\w$]*"
CONSTANT = re.compile(r"\d*\s*'\s*[sS]?[bBoOdDhH]\s*[0-9a-fA-FxXzZ_?]+")

# Sequential cells get behavioural models, about ten times faster in Icarus
# than the kit's gate and UDP models. Their outputs get 10 ps: with zero
# delay, a flop behind a deeper clock tree could take its neighbour's new
# value in the same edge.
SEQUENTIAL = {
    r"SDFH": ("scan", "QN, D, SE, SI, CLK", "output reg QN", "input D, SE, SI, CLK",
              "always @(posedge CLK) QN <= #0.01 CLK === 1'b1 ? ~(SE ? SI : D) : 1'bx;"),
    r"SDFL": ("scan", "QN, D, SE, SI, CLK", "output reg QN", "input D, SE, SI, CLK",
              "always @(negedge CLK) QN <= #0.01 CLK === 1'b0 ? ~(SE ? SI : D) : 1'bx;"),
    r"DFFHQN": ("plain", "QN, D, CLK", "output reg QN", "input D, CLK",
                "always @(posedge CLK) QN <= #0.01 CLK === 1'b1 ? ~D : 1'bx;"),
    r"DFFLQN": ("plain", "QN, D, CLK", "output reg QN", "input D, CLK",
                "always @(negedge CLK) QN <= #0.01 CLK === 1'b0 ? ~D : 1'bx;"),
    r"DFFHQ": ("plain", "Q, D, CLK", "output reg Q", "input D, CLK",
               "always @(posedge CLK) Q <= #0.01 CLK === 1'b1 ? D : 1'bx;"),
    r"DFFLQ": ("plain", "Q, D, CLK", "output reg Q", "input D, CLK",
               "always @(negedge CLK) Q <= #0.01 CLK === 1'b0 ? D : 1'bx;"),
    r"DHL": ("latch", "Q, D, CLK", "output reg Q", "input D, CLK",
             "always @(CLK or D) if (CLK !== 1'b0) Q <= #0.01 CLK === 1'b1 || Q === D ? D : 1'bx;"),
    r"DLL": ("latch", "Q, D, CLK", "output reg Q", "input D, CLK",
             "always @(CLK or D) if (CLK !== 1'b1) Q <= #0.01 CLK === 1'b0 || Q === D ? D : 1'bx;"),
    r"ICG": ("gate", "GCLK, ENA, SE, CLK", "output GCLK", "input ENA, SE, CLK",
             "reg enabled;\n  always @(CLK or ENA or SE) if (CLK !== 1'b1) enabled = CLK === 1'b0 ? ENA | SE : 1'bx;\n"
             "  assign GCLK = CLK & enabled;"),
}


def fail(message):
    print(f"scan_shift: FAIL {message}")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except subprocess.TimeoutExpired:
        fail(f"{command[0]} did not finish in {timeout} s")
    log.write_text(result.stdout + result.stderr)
    return result


# netlist reading

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.DOTALL)
    return re.sub(r"(^|\s)//[^\n]*", r"\1", text)


def net_names(expression):
    return set(re.findall(NAME, CONSTANT.sub(" ", expression)))


def read_modules(path):
    """Ports, statements and instances of each module in a Verilog file."""
    modules = {}
    text = strip_comments(path.read_text())
    for match in re.finditer(rf"\bmodule\s+({NAME})(.*?)\bendmodule\b", text, re.DOTALL):
        name, body = match.group(1), match.group(2)
        statements = body.split(";")
        header = statements[0]
        ports = {}
        items = []
        structural = True

        # ANSI ports in the header, then declarations in the body
        direction = None
        for part in re.sub(r"#\s*\(.*?\)", "", header, flags=re.DOTALL).strip().strip("()").split(","):
            words = re.match(r"^\s*(input|output|inout)?\s*(?:wire|reg|logic)?\s*(\[[^]]*\])?\s*(\S+)?\s*$", part)
            if words and words.group(1):
                direction = words.group(1)
            if words and direction and words.group(3):
                ports[words.group(3)] = (direction, width_of(words.group(2)))

        for index, statement in enumerate(statements[1:], start=1):
            statement = statement.strip()
            if not statement:
                continue
            first = re.match(rf"^({NAME})", statement)
            keyword = first.group(1) if first else ""
            if keyword in ("input", "output", "inout"):
                declaration = re.match(r"^(\w+)\s*(?:wire|reg|logic)?\s*(\[[^]]*\])?\s*(.*)$", statement, re.DOTALL)
                for port in declaration.group(3).split(","):
                    if port.strip():
                        ports[port.strip()] = (keyword, width_of(declaration.group(2)))
            elif keyword in DECLARATIONS:
                pass
            elif keyword == "assign":
                target, _, source = statement[len("assign"):].partition("=")
                items.append({"index": index, "type": None, "pins": {"Y": target, "A": source}})
            else:
                instance = re.match(rf"^({NAME})\s+(?:#\s*\(.*?\)\s*)?({NAME})\s*\((.*)\)$", statement, re.DOTALL)
                if not instance or keyword in KEYWORDS:
                    structural = False
                    continue
                pins = dict(re.findall(r"\.\s*(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)))
                if not pins and instance.group(3).strip():
                    structural = False
                items.append({"index": index, "type": instance.group(1), "pins": pins})
        instances = {}
        for item in items:
            if item["type"]:
                instances[item["type"]] = instances.get(item["type"], 0) + 1
        modules[name] = {"ports": ports, "instances": instances, "items": items,
                         "statements": statements, "structural": structural}
    return modules


def width_of(vector):
    numbers = re.findall(r"\d+", vector or "")
    return abs(int(numbers[0]) - int(numbers[1])) + 1 if len(numbers) == 2 else 1


# cells

def library_text(flow_home):
    cells = {}
    primitives = {}
    for name in CELL_FILES:
        path = flow_home / STDCELL / name
        if not path.is_file():
            fail(f"cell models not found: {path}")
        text = path.read_text()
        for match in re.finditer(r"^module\s+(\w+).*?^endmodule", text, re.DOTALL | re.MULTILINE):
            cells[match.group(1)] = match.group(0)
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.DOTALL | re.MULTILINE):
            primitives.setdefault(match.group(1), match.group(0))
    return cells, primitives


def cell_pins(text):
    pins = {}
    for direction, names in re.findall(r"\b(input|output)\b([^;]*);", text):
        for pin in names.split(","):
            if pin.strip():
                pins[pin.strip()] = direction
    return pins


def write_cells(used, cells, primitives, path):
    """Models for every cell in use, each threshold flavour renamed from RVT."""
    info = {}
    blocks = ["`timescale 1ns/10ps"]
    blocks += primitives.values()
    for cell in sorted(used):
        base, _ = CELL_NAME.match(cell).groups()
        text = cells[f"{base}_ASAP7_75t_R"]
        kind = "logic"
        for prefix, (family, header, output, inputs, body) in SEQUENTIAL.items():
            if re.match(rf"^{prefix}x", base):
                kind = family
                text = f"module {cell} ({header});\n  {output};\n  {inputs};\n  {body}\nendmodule"
                break
        else:
            text = text.replace(f"{base}_ASAP7_75t_R", cell, 1)

            # The timing checks also drive the delayed_ copies of the pins,
            # which Icarus 12 leaves undriven, so plain assignments stand in.
            text = re.sub(r"\bspecify\b.*?\bendspecify\b", "", text, flags=re.DOTALL)
            inputs = [pin for pin, direction in cell_pins(text).items() if direction == "input"]
            assigns = "".join(f"\tassign delayed_{pin} = {pin};\n" for pin in inputs if f"delayed_{pin}" in text)
            text = text.replace("endmodule", assigns + "endmodule")
            if "altos_dff" in text or "altos_latch" in text:
                kind = "other"
        info[cell] = {"kind": kind, "pins": cell_pins(text)}
        blocks.append(text)
    path.write_text("\n\n".join(blocks) + "\n")
    return info


# Only the scan paths are simulated. Scan flops' D pins and clock-gate
# enables are tied to x: with scan_en high the cells ignore them, and if it
# is not, the x reaches scan_out and the chain fails.

def prune(module, modules, info):
    directions = {}
    for item in module["items"]:
        if item["type"] is None:
            directions[id(item)] = {"Y": "output", "A": "input"}
        elif item["type"] in info:
            directions[id(item)] = info[item["type"]]["pins"]
        elif item["type"] in modules:
            directions[id(item)] = {port: value[0] for port, value in modules[item["type"]]["ports"].items()}
        else:
            directions[id(item)] = {}

    drivers = {}
    for item in module["items"]:
        for pin, expression in item["pins"].items():
            if directions[id(item)].get(pin, "inout") != "input":
                for net in net_names(expression):
                    drivers.setdefault(net, []).append(item)

    cut = {}
    wanted = [item for item in module["items"] if info.get(item["type"], {}).get("kind") == "scan"]
    for item in module["items"]:
        kind = info.get(item["type"], {}).get("kind")
        cut[id(item)] = {"scan": "D", "gate": "ENA"}.get(kind)
    kept = set()
    nets = [port for port, value in module["ports"].items() if value[0] != "input"]
    seen = set()
    while nets or wanted:
        for item in wanted:
            if id(item) not in kept:
                kept.add(id(item))
                for pin, expression in item["pins"].items():
                    if directions[id(item)].get(pin, "inout") != "output" and pin != cut[id(item)]:
                        nets += net_names(expression)
        wanted = []
        while nets:
            net = nets.pop()
            if net not in seen:
                seen.add(net)
                wanted += drivers.get(net, [])

    statements = list(module["statements"])
    for item in module["items"]:
        if id(item) not in kept:
            statements[item["index"]] = ""
        elif cut[id(item)]:
            pin = cut[id(item)]
            statements[item["index"]] = re.sub(rf"\.{pin}\s*\(((?:[^()]|\([^()]*\))*)\)", f".{pin}(1'bx)",
                                               statements[item["index"]])
    header = statements[0]
    # escaped names end in white space, so statements keep their ends
    body = "".join(f"{statement.lstrip()};\n" for statement in statements[1:] if statement.strip())
    instances = sum(1 for item in module["items"] if item["type"] and id(item) in kept)
    return f"{header};\n{body}", instances


# harness

def write_harness(top, ports, clocks, chain_clock, hold, bound, seed, path):
    width = ports["scan_in"][1]
    lines = ["`timescale 1ns/1ps", "", "module scan_shift_harness;", ""]
    connections = []
    for port, (direction, port_width) in ports.items():
        vector = f"[{port_width - 1}:0] " if port_width > 1 else ""
        if direction != "input":
            lines.append(f"  wire {vector}{port};")
        elif port in clocks:
            lines.append(f"  reg {port} = 1'b0;")
        elif port in ("scan_en", "scan_mode"):
            lines.append(f"  reg {port} = 1'b0;")
        elif port == "scan_in":
            lines.append(f"  reg {vector}{port} = {port_width}'d0;")
        else:
            lines.append(f"  reg {vector}{port} = {port_width}'d{hold.get(port, 0)};")
        connections.append(f"    .{port} ({port})")
    lines += ["", f"  {top} dut (", ",\n".join(connections), "  );", ""]

    masks = []
    for clock in clocks:
        mask = sum(1 << chain for chain, name in enumerate(chain_clock) if name == clock)
        masks.append(f"    masks[{len(masks)}] = {width}'h{mask:x};")
    pulse = "\n".join(f"        {index}: {clock} = 1'b1;" for index, clock in enumerate(clocks))
    release = "\n".join(f"      {clock} = 1'b0;" for clock in clocks)
    lines += f"""  localparam integer WIDTH = {width};
  localparam integer BOUND = {bound};
  localparam integer SETTLE = 8;

  reg [WIDTH-1:0] masks [0:{len(clocks) - 1}];
  reg [31:0] state [0:WIDTH-1];
  integer known_since [0:WIDTH-1];
  integer step;
  integer longest;
  integer pattern;
  integer clock;
  integer chain;
  reg settled;

  initial begin
{chr(10).join(masks)}
    for (chain = 0; chain < WIDTH; chain = chain + 1)
      state[chain] = 32'h{seed:08x} ^ (32'h9e3779b9 * (chain + 1)) | 32'h1;
  end

  // scan_in set up, clock edge, scan_out sampled
  task cycle;
    begin
      #5;
      case (clock)
{pulse}
      endcase
      step = step + 1;
      #4 $display("S %0d %0d %b %b", clock, step, scan_in, scan_out);
      #1;
{release}
    end
  endtask

  task next_bits;
    begin
      for (chain = 0; chain < WIDTH; chain = chain + 1) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0] & masks[clock][chain];
      end
    end
  endtask

  // Test mode is entered with the clocks low, so that the clock gates'
  // latches see scan_en before the first edge.
  initial begin
    #0.5;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    #0.5;
    for (clock = 0; clock < {len(clocks)}; clock = clock + 1) begin
      step = 0;
      scan_in = {{WIDTH{{1'b0}}}};
      $display("S %0d %0d %b %b", clock, step, scan_in, scan_out);
      for (chain = 0; chain < WIDTH; chain = chain + 1)
        known_since[chain] = ^scan_out[chain] === 1'bx ? -1 : 0;

      // zeros until every chain has been known for a while
      settled = 1'b0;
      while (!settled && step < BOUND + SETTLE) begin
        cycle;
        settled = 1'b1;
        longest = 0;
        for (chain = 0; chain < WIDTH; chain = chain + 1) begin
          if (masks[clock][chain]) begin
            if (^scan_out[chain] === 1'bx)
              known_since[chain] = -1;
            else if (known_since[chain] < 0)
              known_since[chain] = step;
            if (known_since[chain] < 0 || step - known_since[chain] < SETTLE)
              settled = 1'b0;
            if (known_since[chain] > longest)
              longest = known_since[chain];
          end
        end
      end
      $display("F %0d %0d", clock, step);

      // pattern of twice the longest chain
      for (pattern = 0; pattern < 2 * longest + 2 * SETTLE; pattern = pattern + 1) begin
        next_bits;
        cycle;
      end
      $display("E %0d %0d", clock, step);
    end
    $display("DONE");
    $finish;
  end

endmodule
""".splitlines()
    path.write_text("\n".join(lines) + "\n")


# checking

def find_delay(inputs, outputs, start):
    """Delay and inversion with which outputs[start:] repeat inputs, if any."""
    for delay in range(0, start + 1):
        for parity in "01":
            if all(outputs[step] == (inputs[step - delay] if parity == "0" else "10"[int(inputs[step - delay])])
                   for step in range(start, len(outputs))):
                return delay, parity
    return None


def check_chain(chain, chains, samples, flush_end):
    """Length, inversion and a failure text for one chain."""
    inputs = [row[chain] for row in samples]
    outputs = [row[len(row) // 2 + chain] for row in samples]
    unknown = [step for step in range(flush_end, len(outputs)) if outputs[step] not in "01"]
    if unknown:
        return None, None, f"returns {outputs[unknown[0]]} from step {unknown[0]} ({len(unknown)} of {len(outputs) - flush_end} pattern samples)"

    # the length is where the flush of zeros first comes out known
    length = len(outputs)
    while length > 0 and outputs[length - 1] in "01":
        length -= 1
    parity = outputs[flush_end - 1]
    if length == 0:
        return 0, parity, "scan_out is known before the first shift, so no flop drives it"
    if len(outputs) - flush_end < 2 * length:
        return length, parity, f"pattern of {len(outputs) - flush_end} bits is shorter than twice the length"

    # In step s flop 1 takes scan_in, and scan_out shows the bit that
    # entered length - 1 steps earlier, inverted when parity is 1.
    for step in range(flush_end, len(outputs)):
        expected = inputs[step - length + 1] if parity == "0" else "10"[int(inputs[step - length + 1])]
        if outputs[step] != expected:
            fit = find_delay(inputs, outputs, flush_end)
            if fit:
                return length, parity, f"pattern comes out after {fit[0] + 1} shifts, not {length}"
            for other in chains:
                if other != chain and find_delay([row[other] for row in samples], outputs, flush_end):
                    return length, parity, f"broken, scan_out shows the pattern of chain {other}"
            return length, parity, f"broken, scan_out differs from the pattern first at step {step}"
    return length, parity, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="Verilog netlist or OpenROAD database of the level after chain stitching")
    parser.add_argument("--top", help="top module (default: the one module no other instantiates)")
    parser.add_argument("--chains", default="core_clk:8",
                        help="clock and chain count in scan_in bit order, e.g. 'core_clk:14 fab_clk:2'")
    parser.add_argument("--model", action="append", default=[],
                        help="Verilog of a hardened block or macro (sim/*.v are added)")
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE for an input during shift (default 0, resets named *rst_n 1)")
    parser.add_argument("--expect", help="expected lengths: the stitch report (scan_chains.rpt) or a comma separated list")
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the scan paths")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=900, help="seconds for compile and run each")
    parser.add_argument("--work", help="scratch folder (default: build/scripts/scan/NETLIST)")
    args = parser.parse_args()

    # inputs
    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            fail(f"{tool} not found on PATH")
    netlist = Path(args.netlist).resolve()
    models = [Path(name).resolve() for name in args.model]
    missing = [str(path) for path in [netlist] + models if not path.is_file()]
    if missing:
        fail("missing files: " + " ".join(missing))
    flow_home = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    work = Path(args.work) if args.work else ROOT / "build" / "scripts" / "scan" / netlist.stem
    work.mkdir(parents=True, exist_ok=True)

    # a database is written out as Verilog first
    if netlist.suffix == ".odb":
        if shutil.which("openroad") is None:
            fail("openroad not found on PATH")
        written = work / f"{netlist.stem}.v"
        written.unlink(missing_ok=True)
        (work / "write_verilog.tcl").write_text(f"read_db {{{netlist}}}\nwrite_verilog {{{written}}}\n")
        result = run(["openroad", "-no_init", "-exit", "-threads", "4", str(work / "write_verilog.tcl")],
                     args.timeout, work / "write_verilog.log")
        if result.returncode != 0 or not written.is_file():
            fail(f"openroad could not write {netlist.name} as Verilog, log in {work / 'write_verilog.log'}")
        netlist = written

    chain_clock = []
    for entry in args.chains.split():
        match = re.fullmatch(r"(\w+):(\d+)", entry)
        if not match:
            fail(f"cannot read --chains entry '{entry}'")
        chain_clock += [match.group(1)] * int(match.group(2))
    clocks = list(dict.fromkeys(chain_clock))

    # lengths from the stitch report, lines "chain INDEX CLOCK LENGTH"
    expect = {}
    if args.expect and re.fullmatch(r"[\d,\s]+", args.expect):
        expect = dict(enumerate(int(value) for value in args.expect.split(",")))
    elif args.expect:
        try:
            report = Path(args.expect).read_text()
        except OSError as error:
            fail(f"cannot read {args.expect}: {error}")
        for index, clock, length in re.findall(r"^chain\s+(\d+)\s+(\S+)\s+(\d+)\s*$", report, re.MULTILINE):
            if int(index) >= len(chain_clock) or chain_clock[int(index)] != clock:
                fail(f"{args.expect} puts chain {index} on {clock}, --chains does not")
            expect[int(index)] = int(length)
        if not expect:
            fail(f"no chain lines in {args.expect}")
    if any(index >= len(chain_clock) for index in expect):
        fail(f"--expect names more chains than the {len(chain_clock)} of --chains")

    # design
    sources = {netlist: read_modules(netlist)}
    if not sources[netlist]:
        fail(f"no module in {netlist}")
    for path in models:
        sources[path] = read_modules(path)
    modules = {name: module for found in sources.values() for name, module in found.items()}

    # the SRAM models of sim/ stand in for any macro not defined otherwise
    for path in sorted((ROOT / "sim").glob("*.v")):
        found = read_modules(path)
        if not set(found) & set(modules):
            sources[path] = found
            modules.update(found)

    if args.top:
        top = args.top
    else:
        used = {name for module in sources[netlist].values() for name in module["instances"]}
        roots = sorted(set(sources[netlist]) - used)
        if len(roots) != 1:
            fail(f"give --top, the netlist has {len(roots)} top modules: {' '.join(roots)}")
        top = roots[0]
    if top not in sources[netlist]:
        fail(f"module {top} is not in {netlist}")
    ports = modules[top]["ports"]
    for port in clocks + ["scan_en", "scan_mode", "scan_in", "scan_out"]:
        if port not in ports:
            fail(f"{top} has no port {port}")
    if ports["scan_in"][1] != len(chain_clock) or ports["scan_out"][1] != len(chain_clock):
        fail(f"--chains names {len(chain_clock)} chains, scan_in and scan_out have {ports['scan_in'][1]} and {ports['scan_out'][1]} bits")

    hold = {port: 1 for port in ports if port.endswith("rst_n")}
    for entry in args.hold:
        port, _, value = entry.partition("=")
        if port not in ports or ports[port][0] != "input" or not value.isdigit():
            fail(f"cannot hold '{entry}'")
        hold[port] = int(value)

    # cells in use, from the top down
    cells, primitives = library_text(flow_home)
    used_cells = set()
    unknown = set()
    counts = {}

    def visit(name, multiple):
        for child, number in modules[name]["instances"].items():
            if child in modules:
                visit(child, multiple * number)
            elif CELL_NAME.match(child) and f"{CELL_NAME.match(child).group(1)}_ASAP7_75t_R" in cells:
                used_cells.add(child)
                counts[child] = counts.get(child, 0) + multiple * number
            else:
                unknown.add(child)

    visit(top, 1)
    if unknown:
        fail("no model for " + " ".join(sorted(unknown)) + " (give macros and blocks with --model)")
    info = write_cells(used_cells, cells, primitives, work / "cells.v")
    flops = {}
    for cell, number in counts.items():
        flops[info[cell]["kind"]] = flops.get(info[cell]["kind"], 0) + number
    scan_flops = flops.get("scan", 0)
    if scan_flops == 0:
        fail(f"{netlist.name} holds no scan flop")

    # netlists, cut down to the scan paths unless --full
    files = []
    total_cells = 0
    simulated_cells = 0
    for number, (path, found) in enumerate(sources.items()):
        if args.full or not all(module["structural"] for module in found.values()):
            files.append(path)
            continue
        text = []
        for name, module in found.items():
            body, kept = prune(module, modules, info)
            total_cells += sum(1 for item in module["items"] if item["type"])
            simulated_cells += kept
            text.append(f"module {name}{body}endmodule\n")
        # both levels' netlists are named 6_final.v
        files.append(work / f"{number}_{path.stem}.scan.v")
        files[-1].write_text("\n".join(text))

    # simulation
    write_harness(top, ports, clocks, chain_clock, hold, scan_flops + flops.get("plain", 0) + flops.get("other", 0),
                  random.Random(args.seed).getrandbits(32), work / "harness.v")
    image = work / "scan.vvp"
    image.unlink(missing_ok=True)
    compiled = run(["iverilog", "-g2012", "-s", "scan_shift_harness", "-o", str(image), str(work / "harness.v"),
                    str(work / "cells.v")] + [str(path) for path in files], args.timeout, work / "compile.log")
    if compiled.returncode != 0 or not image.is_file():
        errors = [line for line in (compiled.stdout + compiled.stderr).splitlines() if "error" in line.lower()]
        for line in errors[:20]:
            print(f"scan_shift: {line}")
        fail(f"Icarus could not compile the netlist, log in {work / 'compile.log'}")
    simulated = run(["vvp", "-n", str(image)], args.timeout, work / "run.log")
    output = simulated.stdout.splitlines()
    if simulated.returncode != 0 or "DONE" not in output:
        fail(f"simulation did not complete, log in {work / 'run.log'}")

    # results
    samples = {index: [] for index in range(len(clocks))}
    flush_end = {}
    for line in output:
        fields = line.split()
        if fields[:1] == ["S"]:
            clock, step = int(fields[1]), int(fields[2])
            if step != len(samples[clock]):
                fail(f"samples out of order in {work / 'run.log'}")
            # bit strings come MSB first and are kept LSB first
            samples[clock].append(fields[3][::-1].lower() + fields[4][::-1].lower())
        elif fields[:1] == ["F"]:
            flush_end[int(fields[1])] = int(fields[2]) + 1
    if sorted(flush_end) != list(range(len(clocks))):
        fail(f"no flush recorded in {work / 'run.log'}")

    print(f"scan_shift: {netlist.name}, top {top}, {scan_flops} scan flops, "
          f"{flops.get('plain', 0) + flops.get('other', 0)} other flops, seed {args.seed}")
    if total_cells:
        print(f"scan_shift: {simulated_cells} of {total_cells} cells on scan paths simulated")
    print(f"{'chain':>5}  {'clock':<10} {'length':>6}  {'inverts':<7}  result")
    failures = 0
    total = 0
    for chain, clock in enumerate(chain_clock):
        index = clocks.index(clock)
        same_clock = [other for other, name in enumerate(chain_clock) if name == clock]
        length, parity, problem = check_chain(chain, same_clock, samples[index], flush_end[index])
        if not problem and chain in expect and length != expect[chain]:
            problem = f"stitched with {expect[chain]} flops"
        total += length or 0
        failures += bool(problem)
        inverts = {"1": "yes", "0": "no"}.get(parity, "-")
        print(f"{chain:>5}  {clock:<10} {length if length is not None else '-':>6}  {inverts:<7}  {problem or 'ok'}")
    print(f"scan_shift: chains hold {total} of {scan_flops} scan flops")
    if failures:
        fail(f"{failures} of {len(chain_clock)} chains")
    if total != scan_flops:
        fail(f"{scan_flops - total} scan flops are in no chain")
    print("scan_shift: PASS")


if __name__ == "__main__":
    main()
