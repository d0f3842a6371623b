#!/usr/bin/env python3
# ===========================================================================
# mutant_open_proof.py  Sequential proof of a mutant with Yosys and ABC
# ===========================================================================

import argparse
import collections
import itertools
import json
import os
import pathlib
import shutil
import subprocess
import sys
import time

REPOSITORY = pathlib.Path(__file__).resolve().parent.parent
KIT = pathlib.Path(os.environ["PDK_ROOT"]) / "sky130A/libs.ref"
SRAM_LIB = KIT / "sky130_sram_macros/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
CELL_LIB = KIT / "sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
CLOCK_GATE = "sky130_fd_sc_hd__sdlclkp_1"
RESET_CYCLES = 16

HOST_SOURCES = ["rtl/reset_sync.sv", "rtl/clock_gate.sv", "rtl/sram_512x32.sv", "rtl/rmw_slice.sv",
                "rtl/dispatch.sv", "rtl/host_port.sv", "rtl/dwr_port.sv", "rtl/buffer_manager.sv",
                "tools/mutants/host_scope.sv"]
UNIT_SOURCES = ["rtl/clock_gate.sv", "rtl/sram_512x32.sv", "rtl/rmw_slice.sv", "rtl/buffer_manager.sv"]

Case = collections.namedtuple("Case", "top sources legal directed expected patch guard revision")

# The host scope takes any descriptor. With first + count above 7 the
# start mask is empty, so the slot can be released before its host sector
# ends, and the directed run below reaches the mutated branch from there.
PATCH_95 = "tools/mutants/mutant_95.patch"
PATCH_ESCAPE = "tools/mutants/mutant_drd_escape.patch"
PORT_SOURCES = ["rtl/clock_gate.sv", "rtl/drd_port.sv"]

# The drive read port's escape term is compared in the port alone, with
# every input free, in both revisions.
CASES = {
    "95_host": Case("host_scope", HOST_SOURCES, False, True, "differ", PATCH_95, "host", "base"),
    "95_host_legal": Case("host_scope", HOST_SOURCES, True, False, "equivalent", PATCH_95, "host", "base"),
    "95_unit": Case("buffer_manager", UNIT_SOURCES, False, False, "differ", PATCH_95, "host", "base"),
    "drd_escape": Case("drd_port", PORT_SOURCES, False, False, "equivalent", PATCH_ESCAPE, "escape", "base"),
    "q_drd_escape": Case("drd_port", PORT_SOURCES, False, False, "equivalent", PATCH_ESCAPE, "escape", "final"),
    "drd_escape_reach": Case("drd_port", PORT_SOURCES, False, False, "differ", PATCH_ESCAPE, "escape_reach",
                             "base"),
}

PORT_DIRECTIONS = {"$dff": "CLK D Q", "$and": "A B Y", "$or": "A B Y", "$not": "A Y",
                   "$gt": "A B Y", "$eq": "A B Y", "$mux": "A B S Y", "$assert": "A EN"}


# ---------------------------------------------------------------------------
# Netlist edits on the elaborated JSON
# ---------------------------------------------------------------------------

def add_net(module, name, width, init=None):
    used = [bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int)]
    bits = list(range(max(used) + 1, max(used) + 1 + width))
    attributes = {"init": "0" * width} if init == 0 else {}
    module["netnames"][name] = {"hide_name": 0, "bits": bits, "attributes": attributes}
    return bits


def add_cell(module, name, kind, parameters, connections):
    outputs = {"Y", "Q"}
    # cells are named after their output net and their kind
    module["cells"][f"{name}_{kind[1:]}"] = {
        "hide_name": 0, "type": kind, "attributes": {},
        "parameters": {key: format(value, "032b") for key, value in parameters.items()},
        "port_directions": {pin: "output" if pin in outputs else "input"
                            for pin in PORT_DIRECTIONS[kind].split()},
        "connections": connections}


def detach_input(module, port):
    # The port gets new bits, and its old bits are left for a new driver.
    inner = module["ports"][port]["bits"]
    module["netnames"][f"{port}.inner"] = {"hide_name": 0, "bits": inner, "attributes": {}}
    free = add_net(module, f"{port}.free", len(inner))
    module["ports"][port]["bits"] = free
    module["netnames"][port]["bits"] = free
    return free, inner


def ungate_clocks(module):
    # Flops behind an integrated clock gate take its enable, or'ed with its
    # test enable, and the gate's own clock.
    cells = module["cells"]
    gates = {name: cell for name, cell in cells.items() if cell["type"] == CLOCK_GATE}
    enables = {}
    for name, gate in gates.items():
        pins = gate["connections"]
        enables[pins["GCLK"][0]] = (pins["GATE"], pins["CLK"])
        if pins["SCE"] != ["0"]:
            enable = add_net(module, f"{name}.enable", 1)
            add_cell(module, f"{name}.test_or", "$or", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1,
                     "B_WIDTH": 1, "Y_WIDTH": 1}, {"A": pins["GATE"], "B": pins["SCE"], "Y": enable})
            enables[pins["GCLK"][0]] = (enable, pins["CLK"])
    for name in gates:
        del cells[name]

    moved = 0
    for cell in cells.values():
        clock = cell["connections"].get("CLK", [None])[0]
        if clock not in enables:
            continue
        if cell["type"] not in ("$dff", "$aldff"):
            sys.exit(f"a gated clock drives a {cell['type']} cell")
        cell["type"] += "e"
        cell["parameters"]["EN_POLARITY"] = "1"
        cell["port_directions"]["EN"] = "input"
        cell["connections"]["EN"], cell["connections"]["CLK"] = enables[clock]
        moved += 1
    if any(bit in enables for cell in cells.values() for bits in cell["connections"].values() for bit in bits):
        sys.exit("a gated clock still drives a cell")
    return len(gates), moved


def hold_reset(module):
    # rst_n is held low through the first 16 edges by a shift register of
    # ones, then follows the free input.
    free, held = detach_input(module, "rst_n")
    shift = add_net(module, "reset_hold.cycles", RESET_CYCLES, init=0)
    add_cell(module, "reset_hold.shift", "$dff", {"CLK_POLARITY": 1, "WIDTH": RESET_CYCLES},
             {"CLK": module["ports"]["clk"]["bits"], "D": ["1"] + shift[:-1], "Q": shift})
    add_cell(module, "reset_hold.release", "$and", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1,
             "B_WIDTH": 1, "Y_WIDTH": 1}, {"A": free, "B": shift[-1:], "Y": held})


def legal_descriptors(module):
    # A count that runs past sub-sector 7 is cut to 7 - first, the largest
    # legal count, so every legal descriptor still passes unchanged.
    free, inner = detach_input(module, "read_count")
    first = module["ports"]["read_first"]["bits"]
    room = add_net(module, "legal.room", 3)
    over = add_net(module, "legal.over", 1)
    add_cell(module, "legal.room", "$not", {"A_SIGNED": 0, "A_WIDTH": 3, "Y_WIDTH": 3},
             {"A": first, "Y": room})
    add_cell(module, "legal.over", "$gt", {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 3, "B_WIDTH": 3,
             "Y_WIDTH": 1}, {"A": free, "B": room, "Y": over})
    add_cell(module, "legal.count", "$mux", {"WIDTH": 3}, {"A": free, "B": room, "S": over, "Y": inner})


def guard_activation(module):
    # The mutated branch changes the next head only when a start meets the
    # end of the head's host sector with one entry queued and takes the
    # head's own slot. While the golden copy never reaches such a cycle the
    # mutant runs in lockstep with it.
    prefix = "u_buffer_manager." if "u_buffer_manager.busy" in module["netnames"] else ""
    net = {name: module["netnames"][prefix + name]["bits"] for name in
           ("start_valid", "start_slot", "host_sector_end", "host_queue_count", "host_queue_head")}
    one_bit = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
    single = add_net(module, "activation.single", 1)
    same = add_net(module, "activation.same", 1)
    meet = add_net(module, "activation.meet", 1)
    queued = add_net(module, "activation.queued", 1)
    hit = add_net(module, "activation.hit", 1)
    safe = add_net(module, "activation.safe", 1)
    add_cell(module, "activation.single", "$eq", {**one_bit, "A_WIDTH": 2, "B_WIDTH": 2},
             {"A": net["host_queue_count"], "B": ["1", "0"], "Y": single})
    add_cell(module, "activation.same", "$eq", one_bit,
             {"A": net["start_slot"], "B": net["host_queue_head"], "Y": same})
    add_cell(module, "activation.meet", "$and", one_bit,
             {"A": net["start_valid"], "B": net["host_sector_end"], "Y": meet})
    add_cell(module, "activation.queued", "$and", one_bit, {"A": meet, "B": single, "Y": queued})
    add_cell(module, "activation.hit", "$and", one_bit, {"A": queued, "B": same, "Y": hit})
    add_cell(module, "activation.safe", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": hit, "Y": safe})
    add_cell(module, "activation.check", "$assert", {}, {"A": safe, "EN": ["1"]})


def guard_escape(module, other=True):
    # The mutated term decides only when the head beat has the discard's
    # TID and TUSER and the first expected sector matches it. While the
    # golden copy never reaches such a cycle the mutant runs in lockstep
    # with it. Without the TID and TUSER term the cycle is reachable, which
    # the solvers must show.
    net = {name: module["netnames"][name]["bits"] for name in
           ("discarding", "head_valid", "spent", "idle", "match_first", "other_hits", "read_pointer")}
    one_bit = {"A_SIGNED": 0, "B_SIGNED": 0, "A_WIDTH": 1, "B_WIDTH": 1, "Y_WIDTH": 1}
    low = add_net(module, "activation.low", 1)
    high = add_net(module, "activation.high", 1)
    other_at_head = add_net(module, "activation.other", 1)
    add_cell(module, "activation.low", "$mux", {"WIDTH": 1}, {"A": net["other_hits"][0:1],
             "B": net["other_hits"][1:2], "S": net["read_pointer"][0:1], "Y": low})
    add_cell(module, "activation.high", "$mux", {"WIDTH": 1}, {"A": net["other_hits"][2:3],
             "B": net["other_hits"][3:4], "S": net["read_pointer"][0:1], "Y": high})
    add_cell(module, "activation.other", "$mux", {"WIDTH": 1}, {"A": low, "B": high,
             "S": net["read_pointer"][1:2], "Y": other_at_head})
    terms = [net["discarding"], net["head_valid"], net["match_first"]]
    inverted = [("spent", net["spent"]), ("idle", net["idle"])] + [("other", other_at_head)] * other
    for name, bits in inverted:
        inverse = add_net(module, f"activation.not_{name}", 1)
        add_cell(module, f"activation.not_{name}", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
                 {"A": bits, "Y": inverse})
        terms.append(inverse)
    hit = terms[0]
    for index, term in enumerate(terms[1:]):
        joined = add_net(module, f"activation.term{index}", 1)
        add_cell(module, f"activation.term{index}", "$and", one_bit, {"A": hit, "B": term, "Y": joined})
        hit = joined
    safe = add_net(module, "activation.safe", 1)
    add_cell(module, "activation.safe", "$not", {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1},
             {"A": hit, "Y": safe})
    add_cell(module, "activation.check", "$assert", {}, {"A": safe, "EN": ["1"]})


GUARDS = {"host": guard_activation, "escape": guard_escape,
          "escape_reach": lambda module: guard_escape(module, other=False)}


# ---------------------------------------------------------------------------
# Yosys and ABC steps
# ---------------------------------------------------------------------------

def run_logged(command, log, budget=None):
    start = time.monotonic()
    with open(log, "w") as out:
        try:
            status = subprocess.run(["nice", "-n", "19"] + command, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=budget).returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.monotonic() - start


def prepare(work, case):
    if work.exists():
        shutil.rmtree(work)
    for side in ("golden", "mutant"):
        (work / side / "tools").mkdir(parents=True)
        shutil.copytree(REPOSITORY / "rtl", work / side / "rtl")
        shutil.copytree(REPOSITORY / "tools/mutants", work / side / "tools/mutants")
        if case.revision == "final":
            subprocess.run(["patch", "-d", str(work / side), "-p1", "--forward", "--batch", "--quiet",
                            "-i", str(REPOSITORY / "eco/rtl.patch")], check=True)
    subprocess.run(["patch", "-d", str(work / "mutant"), "-p1", "--forward", "--batch", "--quiet",
                    "-i", str(REPOSITORY / case.patch)], check=True)


def read_script(work, case, entries):
    lines = [f"read_liberty -lib {SRAM_LIB}", f"read_liberty -lib {CELL_LIB}"]
    parameters = f"-G ENTRIES={entries}" if case.top == "host_scope" else ""
    for side in ("golden", "mutant"):
        files = " ".join(str(work / side / source) for source in case.sources)
        lines += [f"read_slang {parameters} --top {case.top} {files}", f"rename {case.top} {side}"]
    lines += ["opt_clean", f"write_json {work / 'elaborated.json'}"]
    return lines


def model_script(work, model):
    # The macros are cut at their pins: their inputs become compared
    # outputs, their read data inputs shared by both copies.
    lines = [
        f"read_json {work / model}.json",
        f"select -set macros golden/t:{MACRO} mutant/t:{MACRO}",
        "expose -evert @macros",
        f"tee -q -o {work / model}.ports select -list golden/x:*",
        "async2sync",
    ]
    if model == "miter":
        lines += ["miter -equiv -flatten -make_assert golden mutant miter", "hierarchy -top miter"]
    else:
        lines += ["hierarchy -top golden", "delete -port golden/o:*"]
    return lines + [
        "flatten",
        "delete t:$scopeinfo",
        "opt_clean",
        # Registers without a reset start at zero in both copies, which
        # bounds what a proof covers.
        "setundef -undriven -zero",
        "setundef -zero -init",
        f"write_rtlil {work / model}.il",
        "opt -fast",
        "techmap",
        "opt -fast",
        "dffunmap",
        "aigmap",
        "opt_clean",
        "stat",
        f"write_aiger -zinit -map {work / model}.aim {work / model}.aig",
    ]


def prove_script(work, model, engine, seconds):
    commands = {"dprove": f"dprove -v -T {seconds}", "pdr": "scorr -v; dc2; pdr -v"}[engine]
    return (f"read_aiger {work / model}.aig; print_stats; {commands}; "
            f"write_cex -a {work / model}_{engine}.cex")


def verdict(log):
    text = log.read_text(errors="replace")
    if "was asserted in frame" in text or "Networks are not equivalent" in text:
        return "differ"
    if "Property proved" in text or "Networks are equivalent" in text:
        return "equivalent"
    return "undecided"


# ---------------------------------------------------------------------------
# Counterexample replay
# ---------------------------------------------------------------------------

def model_inputs(work, model):
    inputs = {}
    latches = 0
    for line in (work / f"{model}.aim").read_text().splitlines():
        kind, index, bit, name = line.split()[:4]
        if kind == "input":
            inputs[int(index)] = (name.removeprefix("in_"), int(bit))
        elif kind == "latch":
            latches = max(latches, int(index) + 1)
    return [inputs[index] for index in range(len(inputs))], latches


def directed_frames(inputs):
    # Entry 0 starts with first 4 and count 5, its old data and old parity
    # arrive at once, and its slot is released after 512 reads with no host
    # data. Entry 1 then starts into the same slot in the cycle in which a
    # one-beat sector for entry 0 ends, and its first host beat follows.
    frames = []
    for cycle in range(730):
        value = collections.defaultdict(int, rst_n=1, start_free=1, dwr_tready=1, read_first=4, read_count=5)
        if 20 <= cycle < 24:
            value["ready"] = 1
        if 700 <= cycle < 704:
            value["ready"] = 2
        if cycle >= 700:
            value["read_first"] = 0
            value["read_count"] = 0
        if cycle in (40, 44):
            value["drd_sector_end"] = 1
            value["drd_sector_parity"] = int(cycle == 44)
        if cycle == 42:
            value["drd_parity_bind"] = 1
        if cycle in (702, 710):
            value["host_tvalid"] = 1
            value["host_tlast"] = int(cycle == 702)
            value["host_tid"] = int(cycle == 710)
        frames.append("".join(str((value[name] >> bit) & 1) for name, bit in inputs))
    return frames


def first_differences(vcd_path):
    # outputs where the copies part, at the first two cycles with new ones
    names = {}
    scope = []
    values = {}
    parted = {}
    cycle = 0
    with open(vcd_path) as vcd:
        for stamp, lines in itertools.groupby(vcd, key=lambda line: line.startswith("#")):
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "$scope":
                    scope.append(words[2])
                elif words[0] == "$upscope":
                    scope.pop()
                elif words[0] == "$var" and len(scope) == 1 and words[4].startswith(("gold_", "gate_")):
                    names.setdefault(words[3], []).append(words[4])
                elif stamp:
                    cycle = int(words[0][1:]) // 10
                elif words[0][0] == "b" and words[1] in names:
                    values.update((name, words[0][1:]) for name in names[words[1]])
                elif words[0][0] in "01xz" and words[0][1:] in names:
                    values.update((name, words[0][0]) for name in names[words[0][1:]])
            if stamp:
                continue
            for name in values:
                if name.startswith("gold_") and values[name] != values.get("gate_" + name[5:]):
                    parted.setdefault(name[5:], cycle)
            if len(set(parted.values())) >= 2:
                break
    return [f"cycle {cycle}: " + " ".join(sorted(name for name in parted if parted[name] == cycle))
            for cycle in sorted(set(parted.values()))[:2]]


def replay(work, model, frames, label):
    # Replay the inputs on the word-level model, before bit-blasting.
    latches = model_inputs(work, model)[1]
    witness = work / f"{label}.aiw"
    witness.write_text("1\nb0\n" + "0" * latches + "\n" + "\n".join(frames) + "\n.\n")
    command = (f"read_rtlil {work / model}.il; sim -r {witness} -map {work / model}.aim "
               f"-clock clk -w -vcd {work / label}.vcd")
    if model == "miter":
        command = command.replace("-clock clk", "-clock in_clk")
    status, _ = run_logged(["yosys", "-q", "-p", command], work / f"{label}.log")
    failed = status == 0 and "failed" in (work / f"{label}.log").read_text()
    print(f"{work.name}: {label} replay of {len(frames)} cycles: "
          f"{'assertion failed' if failed else 'NO FAILURE'}")
    if model == "miter":
        for line in first_differences(work / f"{label}.vcd"):
            print(f"    {line}")
    return failed


# ---------------------------------------------------------------------------
# Cases
# ---------------------------------------------------------------------------

def build(work, name, case, entries):
    # elaborate both copies
    (work / "read.ys").write_text("\n".join(read_script(work, case, entries)) + "\n")
    status, _ = run_logged(["yosys", "-q", "-s", str(work / "read.ys")], work / "read.log")
    if status != 0:
        sys.exit(f"{name}: elaboration failed, see {work / 'read.log'}")

    # ungate, hold reset, bound descriptors
    design = json.loads((work / "elaborated.json").read_text())
    design["modules"] = {key: module for key, module in design["modules"].items()
                         if key in ("golden", "mutant", MACRO)}
    for side in ("golden", "mutant"):
        gates, moved = ungate_clocks(design["modules"][side])
        hold_reset(design["modules"][side])
        if case.legal:
            legal_descriptors(design["modules"][side])
    print(f"{name}: {gates} clock gates replaced by enables on {moved} flop cells in each copy")
    (work / "miter.json").write_text(json.dumps(design))
    models = ["miter"]
    if case.guard:
        del design["modules"]["mutant"]
        GUARDS[case.guard](design["modules"]["golden"])
        (work / "activation.json").write_text(json.dumps(design))
        models.append("activation")

    # cut macros, write the models
    for model in models:
        (work / f"{model}.ys").write_text("\n".join(model_script(work, model)) + "\n")
        status, _ = run_logged(["yosys", "-s", str(work / f"{model}.ys")], work / f"{model}.log")
        if status != 0:
            sys.exit(f"{name}: {model} model failed, see {work / model}.log")
    ports = [line.split("/", 1)[1] for line in (work / "miter.ports").read_text().split() if "/" in line]
    pins = [port for port in ports if ".u_macro." in port]
    macros = {pin.rsplit(".", 1)[0] for pin in pins}
    print(f"{name}: {len(macros)} macros cut at {len(pins)} pins")


def solve(work, runs, budget):
    processes = {}
    for run in runs:
        model, engine = run.split(":")
        log = open(work / f"{model}_{engine}.log", "w")
        command = ["timeout", str(budget), "nice", "-n", "19", "yosys-abc", "-c",
                   prove_script(work, model, engine, budget)]
        processes[run] = (subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT), time.monotonic())
    results = {}
    for run, (process, start) in processes.items():
        model, engine = run.split(":")
        status = process.wait()
        log = work / f"{model}_{engine}.log"
        results[run] = "undecided" if status == 124 else verdict(log)
        print(f"{work.name}: {model} {engine} exit {status} in {time.monotonic() - start:.0f} s: {results[run]}")
        for line in log.read_text(errors="replace").strip().splitlines()[-3:]:
            print(f"    {line}")
    return results


def check(name, case, arguments):
    work = arguments.folder.resolve() / f"mutant_{name}"
    prepare(work, case)
    build(work, name, case, arguments.entries)

    if case.directed:
        inputs = model_inputs(work, "miter")[0]
        parted = replay(work, "miter", directed_frames(inputs), "directed_miter")
        inputs = model_inputs(work, "activation")[0]
        reached = replay(work, "activation", directed_frames(inputs), "directed_activation")
        return "differ" if parted and reached else "undecided"

    runs = [run for run in arguments.runs.split(",") if case.guard or not run.startswith("activation:")]
    results = solve(work, runs, arguments.budget)
    ends = set(results.values())
    if "equivalent" in ends:
        return "conflict" if "differ" in ends else "equivalent"
    if ends == {"undecided"}:
        return "undecided"

    # Every counterexample is replayed before it counts.
    for run, end in results.items():
        model, engine = run.split(":")
        if end != "differ":
            continue
        inputs = model_inputs(work, model)[0]
        frames = [line for line in (work / f"{model}_{engine}.cex").read_text().splitlines()[1:]
                  if len(line) == len(inputs)]
        if not replay(work, model, frames, f"{model}_{engine}"):
            return "failed"
    return "differ"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=pathlib.Path)
    parser.add_argument("entries")
    parser.add_argument("cases", nargs="+", choices=sorted(CASES))
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--runs", default="miter:pdr,activation:pdr")
    arguments = parser.parse_args()

    failed = False
    for name in arguments.cases:
        case = CASES[name]
        outcome = check(name, case, arguments)
        if outcome == case.expected:
            print(f"{name}: as expected ({case.expected})")
        else:
            print(f"{name}: NOT as expected ({case.expected}, got {outcome})")
            failed = True
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
