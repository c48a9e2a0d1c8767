# Netlist simulation helpers

import pathlib
import re
import shlex
import subprocess
import sys

CELL_PATTERN = re.compile(r"\b(\w+)_ASAP7_75t_(L|SL|R)\b")


def say(tag, text):
    print(f"{tag}: {text}", flush=True)


def model_modules(model_dir):
    names = set()
    for path in sorted(pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v")):
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return names


def map_to_rvt(text, model_dir, tag):
    # Point every LVT and SLVT cell at its RVT model, which is the only Vt the kit models
    available = model_modules(model_dir)
    wanted = {f"{base}_ASAP7_75t_R" for base, _ in CELL_PATTERN.findall(text)}
    missing = sorted(wanted - available)
    if missing:
        raise SystemExit(f"{tag}: FAIL no RVT model for {', '.join(missing[:10])}")
    say(tag, f"{len(wanted)} cell types mapped to their RVT models")
    return CELL_PATTERN.sub(lambda match: f"{match.group(1)}_ASAP7_75t_R", text)


def model_files(model_dir, macro_dir):
    cells = sorted(str(path) for path in pathlib.Path(model_dir).glob("asap7sc7p5t_*_RVT_*.v"))
    macros = sorted(str(path) for path in pathlib.Path(macro_dir).glob("*.sv"))
    return cells + macros


PORT_PATTERN = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", re.M)
INSTANCE_PATTERN = re.compile(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", re.M)


def top_ports(text, top, tag):
    # Read the ports of the top module as (direction, name, width), in declaration order
    header = re.search(r"^\s*module\s+" + top + r"\s*\(([^;]*)\)\s*;", text, re.M)
    if header is None:
        fail(tag, f"netlist has no module {top}")
    end = text.find("endmodule", header.end())
    ports = [(direction, name, abs(int(msb) - int(lsb)) + 1 if msb else 1)
             for direction, msb, lsb, name in PORT_PATTERN.findall(text, header.end(), end)]
    listed = {name.strip() for name in header.group(1).split(",")}
    if not ports or listed != {name for _, name, _ in ports}:
        fail(tag, f"cannot read the port declarations of {top}")
    return ports


def port_connections(ports, inputs, outputs, tag):
    # Connect every port, and stop on an input or output that the testbench does not know
    unknown = [f"{direction} {name}" for direction, name, _ in ports
               if name not in (inputs if direction == "input" else outputs)]
    if unknown:
        fail(tag, f"testbench has no connection for {', '.join(unknown)}")
    return ",\n    ".join(f".{name}({inputs[name] if direction == 'input' else outputs[name]})"
                          for direction, name, _ in ports)


def instance_names(text):
    # Drop the escape, since an escaped name and its plain form are one identifier
    return {name.lstrip("\\") for name in INSTANCE_PATTERN.findall(text)}


def verilog_name(odb_name):
    # The chain list keeps the database's escaped names
    plain = odb_name.replace("\\[", "[").replace("\\]", "]")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", plain):
        return plain
    return "\\" + plain + " "


def instance_span(text, name):
    match = re.search(r"\s" + re.escape(name.rstrip()) + r"\s*\(", text)
    if match is None:
        return None
    return match.start(), text.find(");", match.start()) + 2


def pin_net(text, name, pin):
    span = instance_span(text, name)
    if span is None:
        return None
    match = re.search(r"\." + pin + r"\(([^()]*)\)", text[span[0]:span[1]])
    return match.group(1).strip() if match else None


def set_pin(text, name, pin, net):
    span = instance_span(text, name)
    if span is None:
        return None
    block = text[span[0]:span[1]]
    changed, count = re.subn(r"\." + pin + r"\([^()]*\)", "." + pin + "(" + net + ")", block)
    if count != 1:
        return None
    return text[:span[0]] + changed + text[span[1]:]


def run_simulator(command, files, top, log_path, tag):
    arguments = shlex.split(command) + list(files) + ["--top", top]
    say(tag, f"simulating, log {log_path}")
    lines = []
    with open(log_path, "w") as log:
        process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            lines.append(line.rstrip("\n"))
            if line.startswith(tag) or "rror" in line:
                print(line, end="", flush=True)
        process.wait()
    return process.returncode, lines


def fail(tag, text):
    say(tag, "FAIL " + text)
    sys.exit(1)
