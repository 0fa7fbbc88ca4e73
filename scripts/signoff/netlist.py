"""Final netlist and its simulation"""

import os
import re
import subprocess
import sys
import threading
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
from kit_models import CELL_MODELS, SRAM_MODELS, KitModelError, kit_model_paths  # noqa: E402,F401

LAYOUT = ROOT / (os.environ.get("OWN_LAYOUT") or "build/pce")
BUILD = ROOT / (os.environ.get("OWN_OUT") or "build/own_checks")
SPARE = re.compile(r"spare_")

SRAM_MASTERS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_512x32_c2_bm_bist",
                "RM_IHPSG13_2P_256x32_c2_bm_bist"]
SIM_TIMEOUT_S = 600


class CheckError(Exception):
    """A check that cannot run."""


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def kit_paths(models):
    try:
        return kit_model_paths(models)
    except KitModelError as error:
        raise CheckError(str(error)) from error


def write_netlist_from_def(def_file, netlist, tag):
    """Write a netlist without fill cells from a layout's DEF."""
    script = BUILD / "write_netlist.tcl"
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CheckError("FLOW_HOME is not set")
    lefs = [f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_tech.lef",
            f"{flow_home}/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef"]
    lefs += [f"$::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{master}.lef" for master in SRAM_MASTERS]
    lines = [f"read_lef {lef}" for lef in lefs]
    lines += [f"read_def {def_file}",
              "foreach inst [[ord::get_db_block] getInsts] {",
              "  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {",
              "    odb::dbInst_destroy $inst",
              "  }",
              "}",
              f"write_verilog {netlist}"]
    BUILD.mkdir(parents=True, exist_ok=True)
    script.write_text("\n".join(lines) + "\n")
    say(tag, f"writing {netlist.relative_to(ROOT)} from {def_file.relative_to(ROOT)}")
    result = subprocess.run(["openroad", "-no_splash", "-exit", "-threads", "4", str(script)],
                            cwd=ROOT, capture_output=True, text=True)
    (BUILD / "write_netlist.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not netlist.is_file():
        raise CheckError(f"could not write the netlist, see {BUILD / 'write_netlist.log'}")


def find_netlist(given, tag):
    """The netlist under test: the one given, the final stage's, or one written from the final DEF."""
    if given:
        path = Path(given)
        if not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            raise CheckError(f"no netlist {given}")
        if path != LAYOUT / "final" / "pce.v":
            say(tag, f"note: {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path} "
                     "is not the final netlist")
        return path
    final = LAYOUT / "final" / "pce.v"
    if final.is_file():
        return final
    final_def = LAYOUT / "final" / "pce.def"
    if final_def.is_file():
        written = BUILD / "final" / "pce.v"
        written.parent.mkdir(parents=True, exist_ok=True)
        write_netlist_from_def(final_def, written, tag)
        return written
    raise CheckError(f"the layout has no final stage yet ({final.relative_to(ROOT)} and pce.def are missing)")


def spare_kind(master):
    """The kind of a spare cell, read from its master: sg13g2_nand2_1 is a nand2, sg13g2_sdfrbp_1 a scan flop."""
    found = re.fullmatch(r"sg13g2_([a-z0-9]+?)(_\d+)?", master)
    if not found:
        raise CheckError(f"cannot tell the kind of a spare cell of master {master}")
    return {"sdfrbp": "flop", "dlygate4sd3": "dlygate", "antennanp": "antenna"}.get(found.group(1), found.group(1))


def plain(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_outputs(paths):
    """Output pin names of each module of the kit's models."""
    outputs = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for name, body in re.findall(r"^\s*module\s+(\w+)\s*\((.*?)\bendmodule", text, re.S | re.M):
            pins = set()
            for declared in re.findall(r"^\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]+);", body, re.M):
                pins.update(pin.strip() for pin in declared.split(","))
            outputs[name] = pins
    return outputs


class Netlist:
    """Instances, drivers and aliases of a flat netlist."""

    def __init__(self, path, outputs):
        text = Path(path).read_text()
        top = re.search(r"^module\s+pce\s*\((.*?)^endmodule", text, re.S | re.M)
        if not top:
            raise CheckError(f"{path} holds no module pce")
        body = top.group(1)
        self.instances = {}
        self.drivers = {}
        self.aliases = {}
        unknown = set()
        for master, name, pins in re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.S | re.M):
            connections = {pin: plain(net) for pin, net in re.findall(r"\.(\w+)\(\s*([^()]*?)\s*\)", pins)
                           if net.strip()}
            name = plain(name)
            self.instances[name] = (master, connections)
            if master not in outputs:
                unknown.add(master)
                continue
            for pin in outputs[master] & connections.keys():
                self.drivers[connections[pin]] = (name, pin)
        if unknown:
            raise CheckError("cells without a model: " + ", ".join(sorted(unknown)))
        for left, right in re.findall(r"^\s*assign\s+(\\\S+|[\w\[\]]+)\s*=\s*(\\\S+|[\w\[\]']+)\s*;", body, re.M):
            self.aliases[plain(left)] = plain(right)
        if not self.instances:
            raise CheckError(f"no instances found in {path}")

    def spares(self):
        """The spare cells by name, each with its kind."""
        return {name: spare_kind(master) for name, (master, _) in self.instances.items() if SPARE.match(name)}

    def resolve(self, net):
        seen = set()
        while net in self.aliases and net not in seen:
            seen.add(net)
            net = self.aliases[net]
        return net


def rewire(path, spoiled, instance, pin, net):
    """Copy a netlist with one pin of one instance moved to another net."""
    text = Path(path).read_text()
    written = instance if re.fullmatch(r"[A-Za-z_]\w*", instance) else "\\" + instance + " "
    head = re.search(r"^\s*\w+\s+" + re.escape(written) + r"\s*\(", text, re.M)
    if not head:
        raise CheckError(f"no instance {instance} to spoil")
    connection = re.compile(r"\." + pin + r"\(\s*[^()]*?\s*\)")
    found = connection.search(text, head.end())
    if not found or text.find(";", head.end()) < found.start():
        raise CheckError(f"instance {instance} has no pin {pin} to spoil")
    spoiled.parent.mkdir(parents=True, exist_ok=True)
    spoiled.write_text(text[:found.start()] + f".{pin}({net})" + text[found.end():])


def run_simulation(files, top, arguments, log, tag):
    """Run a bench in the simulator through the make include, showing its own lines as they come."""
    file_list = log.with_suffix(".f")
    file_list.write_text("\n".join(str(item) for item in files) + "\n")
    command = ["make", "--no-print-directory", "own-checks-sim", f"OWN_SIM_FILES={file_list}",
               f"OWN_SIM_TOP={top}", "OWN_SIM_ARGS=" + " ".join(arguments)]
    say(tag, f"simulating {top}, log in {log.relative_to(ROOT)}")
    start = time.time()
    lines = []
    process = subprocess.Popen(command, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)

    # End the run by its own id once it is past its time.
    timer = threading.Timer(SIM_TIMEOUT_S, process.kill)
    timer.start()
    for line in process.stdout:
        lines.append(line)
        if line.startswith(tag + ": "):
            print(line, end="", flush=True)
    code = process.wait()
    timed_out = not timer.is_alive()
    timer.cancel()
    if timed_out:
        lines.append(f"timed out after {SIM_TIMEOUT_S} s\n")
        code = -1
    log.write_text("".join(lines))
    say(tag, f"simulation ended with exit code {code} after {time.time() - start:.0f} s")
    return "".join(lines), code


def finish(tag, misses):
    for miss in misses:
        say(tag, "MISS " + miss)
    say(tag, "PASS" if not misses else f"FAIL, {len(misses)} misses")
    return 1 if misses else 0


def main_guard(tag, body):
    try:
        sys.exit(body())
    except CheckError as error:
        say(tag, f"FAIL, cannot run: {error}")
        sys.exit(2)
