"""Simulator command line, kit cell models and bounded runs for the own checks."""

import glob
import os
import re
import shlex
import signal
import subprocess

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
COMMAND_VARIABLE = "FOUR_STATE_SIMULATION"
KIT_CELLS = "platforms/asap7/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v"
FLAVOURS = ["L", "SL"]
TIMEOUT = 1800


def simulator_template(given):
    """The simulator's command line, with {files}, {top} and {plusargs} to fill in."""
    if given:
        return given
    with open(os.path.join(ROOT, "tools", "tools.mk")) as tools:
        for line in tools:
            match = re.match(rf"{COMMAND_VARIABLE}\s*=\s*(.*)", line)
            if match:
                return match.group(1).strip()
    return None


def kit_cells():
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    return sorted(glob.glob(os.path.join(flow_home, KIT_CELLS)))


def cell_models(netlist, folder, given):
    """Kit models, with run-time copies renamed for the LVT and SLVT cells, and empty modules for port-less cells.

    The kit ships behavioural models of its RVT cells only. The other flavours share their function, so a copy with
    the module names changed serves them."""
    if given is not None:
        return [os.path.abspath(name) for name in given], []
    originals = kit_cells()
    if not originals:
        return [], ["no kit cell models found"]
    os.makedirs(folder, exist_ok=True)
    models = []
    known = set()
    for original in originals:
        with open(original) as model:
            text = model.read()
        known.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))
        models.append(original)
        for flavour in FLAVOURS:
            copy = os.path.join(folder, os.path.basename(original).replace("_RVT_", f"_{flavour}VT_"))
            renamed = re.sub(r"(_ASAP7_75t_)R\b", rf"\g<1>{flavour}", text)
            known.update(re.findall(r"^\s*module\s+(\w+)", renamed, re.M))
            with open(copy, "w") as model:
                model.write(renamed)
            models.append(copy)

    # cells of the netlist without a model: only those without pins (taps, fillers) may stand in as empty modules
    with open(netlist) as source:
        text = source.read()
    used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", text, re.M))
    pinless = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(\s*\)\s*;", text, re.M))
    missing = sorted(used - known)
    problems = [f"no model for {cell}" for cell in missing if cell not in pinless]
    stubs = os.path.join(folder, "pinless_cells.v")
    with open(stubs, "w") as model:
        for cell in missing:
            if cell in pinless:
                model.write(f"module {cell} ();\nendmodule\n")
    models.append(stubs)
    return models, problems


def simulate(template, file_list, top, plusargs, folder, timeout):
    """Run the simulator into folder/run.log. Returns its exit code, or None and the reason it has none."""
    words = [word.format(files=file_list, top=top, plusargs=plusargs) for word in shlex.split(template)]
    words = [word for word in words if word]
    log_name = os.path.join(folder, "run.log")
    with open(log_name, "w") as log:
        try:
            run = subprocess.Popen(words, stdout=log, stderr=subprocess.STDOUT, cwd=folder, start_new_session=True)
        except OSError as error:
            return None, f"simulator did not start: {error}"
        try:
            return run.wait(timeout=timeout), None
        except subprocess.TimeoutExpired:
            # The simulator may have started child processes, so its whole process group goes.
            os.killpg(run.pid, signal.SIGKILL)
            run.wait()
            return None, f"simulation stopped after the time-out of {timeout} s, see {log_name}"
