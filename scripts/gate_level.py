# ==============================================================================
#  gate_level.py : cell models and netlists for gate-level simulation
# ==============================================================================

import glob
import os
import re
import subprocess
import sys

FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
MACRO_MODELS = sorted(glob.glob(os.path.join(PROJECT, "rtl", "models", "*.v")))


def fail(tool, message):
    print(f"{tool}: FAIL {message}")
    sys.exit(1)


# The kit ships RVT models only, so the LVT set is a renamed copy, and
# empty.v gives the taps, fill and decap. Flop and
# latch outputs get 20 ps of delay, because with zero delay a flop behind a
# clock gate or tree buffer sees its neighbour's new output in the same step.
def cell_models(scratch, tool):
    source = os.path.join(FLOW_HOME, "platforms", "asap7", "verilog", "stdcell")
    files = sorted(glob.glob(os.path.join(source, "asap7sc7p5t_*_RVT_*.v")))
    files.append(os.path.join(source, "empty.v"))
    if len(files) < 2 or not os.path.exists(files[-1]):
        fail(tool, f"no ASAP7 cell models under {source}")
    os.makedirs(scratch, exist_ok=True)
    models = []
    for path in files:
        with open(path) as model:
            text = model.read()
        text = re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #(0.02) (\1, \2);", text)
        for flavor in ("R", "L"):
            copy = os.path.join(scratch, f"{flavor}VT_{os.path.basename(path)}")
            with open(copy, "w") as out:
                out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", text))
            models.append(copy)
    return models


# A database is written out as a netlist first.
def netlist(path, scratch, tool):
    if not os.path.exists(path):
        fail(tool, f"{path} does not exist")
    if not path.endswith(".odb"):
        return os.path.abspath(path)
    os.makedirs(scratch, exist_ok=True)
    # Both levels' databases are called 6_final.odb, so the folder goes into
    # the name.
    folder = os.path.basename(os.path.dirname(os.path.abspath(path)))
    name = folder + "_" + os.path.splitext(os.path.basename(path))[0]
    written = os.path.join(scratch, f"{name}.v")
    script = os.path.join(scratch, f"{name}_write.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {{{os.path.abspath(path)}}}\nwrite_verilog {{{written}}}\n")
    run = subprocess.run(["openroad", "-exit", "-no_init", script], capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(written):
        fail(tool, f"cannot write a netlist from {path}\n{run.stdout}{run.stderr}")
    return written


def top_module(path):
    with open(path) as source:
        names = re.findall(r"^\s*module\s+(\w+)", source.read(), re.M)
    return names[-1] if names else None


# Port declarations of one module: name to (direction, width).
def ports(path, module):
    with open(path) as source:
        text = source.read()
    match = re.search(r"^\s*module\s+" + module + r"\b(.*?)^\s*endmodule", text, re.M | re.S)
    if not match:
        return {}
    found = {}
    body = re.sub(r"//.*", "", match.group(1))
    for direction, msb, lsb, names in re.findall(
            r"\b(input|output)\s+(?:wire\s+|reg\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;()]+);", body):
        width = int(msb) - int(lsb) + 1 if msb else 1
        for name in names.split(","):
            name = name.strip()
            if re.match(r"^\w+$", name):
                found[name] = (direction, width)
    return found


def icarus(sources, top, scratch, tool, defines=()):
    binary = os.path.join(scratch, f"{top}.vvp")
    command = ["iverilog", "-g2005", "-o", binary, "-s", top]
    command += [f"-D{item}" for item in defines]
    command += sources
    build = subprocess.run(command, capture_output=True, text=True)
    errors = [line for line in build.stderr.splitlines() if "sorry" not in line]
    if build.returncode != 0:
        fail(tool, "icarus compile failed\n" + "\n".join(errors[:20]))
    run = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, cwd=scratch)
    if run.returncode != 0:
        fail(tool, "simulation stopped\n" + run.stdout[-2000:] + run.stderr[-2000:])
    return run.stdout
