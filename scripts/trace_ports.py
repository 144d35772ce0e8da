#!/usr/bin/env python3
# ============================================================================
# trace_ports.py   Port traces of the RTL against a reference commit
# ============================================================================

import argparse
import bisect
import concurrent.futures
import hashlib
import io
import json
import re
import subprocess
import sys
import tarfile
import time
import tomllib
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

VERILATOR_FLAGS = [
    "--binary", "--timing", "--trace", "--trace-depth", "2",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-ZERODLY",
    "--x-initial", "unique", "--x-assign", "unique",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]

VCD_PLUSARG = "trace_ports_vcd"
DUT_INSTANCE = "dut"
BUILD_TIMEOUT = 3600
RUN_TIMEOUT = 600


class CheckError(Exception):
    pass


# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", lambda match: re.sub(r"[^\n]", " ", match.group(0)), text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def read_ports(path, module):
    """Ports of an ANSI module header, and the line that closes the header."""
    if not path.is_file():
        raise CheckError(f"{path} is missing")
    text = strip_comments(path.read_text())
    match = re.search(rf"\bmodule\s+{re.escape(module)}\b", text)
    if not match:
        raise CheckError(f"module {module} is not declared in {path}")

    position = match.end()
    while text[position].isspace():
        position += 1
    if text[position] == "#":
        position = skip_parentheses(text, text.index("(", position))
    while text[position].isspace():
        position += 1
    if text[position] != "(":
        raise CheckError(f"no port list after module {module} in {path}")
    end = skip_parentheses(text, position)
    port_text = text[position + 1:end - 1]

    ports, outputs = [], set()
    for item in split_top_level(port_text):
        declaration = re.sub(r"\s+", " ", item).strip()
        if not declaration:
            continue
        without_dims = re.sub(r"\[[^\]]*\]", " ", declaration)
        names = re.findall(r"[A-Za-z_]\w*", without_dims)
        if not names or not re.match(r"(input|output|inout)\b", declaration):
            raise CheckError(f"port declaration not understood in {path}: {declaration}")
        width = 1
        packed = re.search(r"\[\s*(\d+)\s*:\s*(\d+)\s*\]", declaration)
        if packed:
            width = abs(int(packed.group(1)) - int(packed.group(2))) + 1
        ports.append((names[-1], width))
        if declaration.startswith("output"):
            outputs.add(names[-1])
    if not ports:
        raise CheckError(f"module {module} in {path} declares no ports")
    header_end_line = text.count("\n", 0, end) + 1
    return ports, outputs, header_end_line


def skip_parentheses(text, start):
    depth = 0
    for position in range(start, len(text)):
        if text[position] == "(":
            depth += 1
        elif text[position] == ")":
            depth -= 1
            if depth == 0:
                return position + 1
    raise CheckError("unbalanced parentheses in a module header")


def split_top_level(text):
    items, depth, current = [], 0, []
    for char in text:
        if char in "([{":
            depth += 1
        elif char in ")]}":
            depth -= 1
        if char == "," and depth == 0:
            items.append("".join(current))
            current = []
        else:
            current.append(char)
    items.append("".join(current))
    return items


def require_files(paths, what):
    missing = [str(path) for path in paths if not Path(path).is_file()]
    if missing:
        raise CheckError(f"{what}: missing {', '.join(missing)}")


def read_config_benches(config_path):
    """Every [[extra_bench]] of a sign-off configuration and its includes."""
    benches, seen, pending = [], set(), [config_path]
    while pending:
        path = pending.pop(0)
        if path in seen:
            continue
        seen.add(path)
        full = ROOT / path
        if not full.is_file():
            raise CheckError(f"sign-off configuration {path} is missing")
        with open(full, "rb") as handle:
            config = tomllib.load(handle)
        included = config.get("include", [])
        pending.extend([included] if isinstance(included, str) else included)
        for entry in config.get("extra_bench", []):
            benches.append(dict(entry, listed_in=path))
    return benches


# ----------------------------------------------------------------------------
# Reference tree
# ----------------------------------------------------------------------------

def git(*arguments, binary=False):
    result = subprocess.run(["git", *arguments], cwd=ROOT, capture_output=True)
    if result.returncode != 0:
        raise CheckError(f"git {' '.join(arguments)}: {result.stderr.decode().strip()}")
    return result.stdout if binary else result.stdout.decode().strip()


def extract_reference(revision, out_dir):
    commit = git("rev-parse", "--verify", f"{revision}^{{commit}}")
    tree = out_dir / "reference" / commit
    marker = tree / ".extracted"
    if not marker.is_file():
        archive = git("archive", "--format=tar", commit, "rtl", "design.json", binary=True)
        tree.mkdir(parents=True, exist_ok=True)
        with tarfile.open(fileobj=io.BytesIO(archive)) as tar:
            tar.extractall(tree, filter="data")
        marker.write_text(commit + "\n")
    return commit, tree


# ----------------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------------

DUMP_MODULE = """\
module trace_ports_dump;
  string path;
  initial begin
    if ($value$plusargs("{plusarg}=%s", path)) begin
      $dumpfile(path);
      $dumpvars;
    end
  end
endmodule

bind {bench_top} trace_ports_dump u_trace_ports_dump ();
"""


def line_ranges(lines):
    """Ranges a-b that cover the given sorted line numbers."""
    ranges = []
    for number in lines:
        if ranges and ranges[-1][1] == number - 1:
            ranges[-1][1] = number
        else:
            ranges.append([number, number])
    return ranges


def tracing_config(rtl_files, design_file, header_end_line, bench_top, bench_files, dump_file):
    """Verilator configuration that traces the ports of the dut and nothing else."""
    # With --trace, Verilator 5.046 stops with an internal error in V3Localize
    # on the idle bench. Keeping the bench top's variables public avoids it and
    # changes no behaviour, so it is done for every bench on both sides.
    lines = ["`verilator_config", f'public_flat -module "{bench_top}" -var "*"']

    # A cell whose line is left untraced drops its whole subtree, so the line
    # of the dut instance stays on in the bench while its signals are off
    for path in rtl_files:
        if path == design_file:
            total = len(path.read_text().splitlines())
            if total > header_end_line:
                lines.append(f'tracing_off -file "{path}" -lines {header_end_line + 1}-{total}')
        else:
            lines.append(f'tracing_off -file "{path}"')
    for path in bench_files:
        source = path.read_text().splitlines()
        keep = {number for number, text in enumerate(source, 1) if re.search(rf"\b{DUT_INSTANCE}\b", text)}
        others = [number for number in range(1, len(source) + 1) if number not in keep]
        if not keep:
            lines.append(f'tracing_off -file "{path}"')
            continue
        for first, last in line_ranges(others):
            lines.append(f'tracing_off -file "{path}" -lines {first}-{last}')
    lines.append(f'tracing_off -file "{dump_file}"')
    return "\n".join(lines) + "\n"


def verilator_version():
    result = subprocess.run(["verilator", "--version"], capture_output=True, text=True)
    if result.returncode != 0:
        raise CheckError("verilator is not available")
    return result.stdout.strip()


def prepare_build(build_dir, side, bench, rtl_files, design_file, header_end_line):
    build_dir.mkdir(parents=True, exist_ok=True)
    dump_file = build_dir / "trace_ports_dump.sv"
    dump_file.write_text(DUMP_MODULE.format(plusarg=VCD_PLUSARG, bench_top=bench["top"]))
    config_file = build_dir / "trace_ports.vlt"
    config_file.write_text(tracing_config(rtl_files, design_file, header_end_line, bench["top"],
                                         bench["files"], dump_file))

    command = ["verilator", *VERILATOR_FLAGS, "--timescale", bench["timescale"],
               "--top-module", bench["top"], "-Mdir", str(build_dir / "obj"), "-o", "bench"]
    command += [f"+define+{define}" for define in bench["defines"]]
    command += [f"+incdir+{directory}" for directory in bench["inc"]]
    command += [str(config_file), *map(str, rtl_files), *map(str, bench["files"]), str(dump_file)]

    digest = hashlib.sha256()
    digest.update(verilator_version().encode())
    digest.update(" ".join(command).encode())
    for path in [config_file, *rtl_files, *bench["files"], dump_file]:
        digest.update(Path(path).read_bytes())
    return {"side": side, "bench": bench["top"], "dir": build_dir, "command": command,
            "stamp": digest.hexdigest(), "binary": build_dir / "obj" / "bench"}


def is_current(build):
    stamp_file = build["dir"] / "stamp"
    return build["binary"].is_file() and stamp_file.is_file() and stamp_file.read_text().strip() == build["stamp"]


def run_build(build, build_jobs):
    stamp_file = build["dir"] / "stamp"
    stamp_file.unlink(missing_ok=True)
    command = build["command"] + ["--build-jobs", str(build_jobs), "-j", str(build_jobs)]
    log = build["dir"] / "build.log"
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=BUILD_TIMEOUT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = "timeout"
    if status != 0 or not build["binary"].is_file():
        tail = log.read_text(errors="replace").splitlines()[-10:]
        raise CheckError(f"build of {build['bench']} on the {build['side']} RTL failed ({status}), "
                         f"see {log}\n" + "\n".join(tail))
    stamp_file.write_text(build["stamp"] + "\n")
    return build, time.time() - start


# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------

def simulate(binary, plusargs, period_plusarg, vcd, log):
    vcd.unlink(missing_ok=True)
    command = [str(binary), *plusargs.split(), f"+{VCD_PLUSARG}={vcd}", period_plusarg]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=RUN_TIMEOUT)
            status = result.returncode
        except subprocess.TimeoutExpired:
            status = f"timeout after {RUN_TIMEOUT} s"
        except OSError as error:
            status = f"not started ({error.strerror})"
    seconds = time.time() - start

    text = log.read_text(errors="replace")
    printed = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    if status != 0:
        return f"exit {status}", seconds
    if not printed or printed[-1].strip() != "BENCH PASS":
        return f"last line is not BENCH PASS: {printed[-1] if printed else '(no output)'}", seconds
    for marker in ("BENCH FAIL", "%Error", "Assertion failed"):
        if marker in text:
            return f"log holds {marker}", seconds
    if not vcd.is_file():
        return "no trace written", seconds
    return None, seconds


# ----------------------------------------------------------------------------
# Traces
# ----------------------------------------------------------------------------

def read_header(handle, path):
    tokens, line_count = [], 0
    for line in handle:
        line_count += 1
        tokens.extend(line.split())
        if "$enddefinitions" in line:
            return tokens, line_count
    raise CheckError(f"{path}: no $enddefinitions")


def parse_header(tokens, path):
    scopes, stack, timescale = {}, [], None
    codes = set()
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token == "$scope":
            stack.append(tokens[index + 2])
            scopes.setdefault(tuple(stack), {})
            index = tokens.index("$end", index) + 1
        elif token == "$upscope":
            if not stack:
                raise CheckError(f"{path}: $upscope without a scope")
            stack.pop()
            index = tokens.index("$end", index) + 1
        elif token == "$var":
            end = tokens.index("$end", index)
            fields = tokens[index + 1:end]
            if len(fields) < 4 or not fields[1].isdigit():
                raise CheckError(f"{path}: $var not understood: {' '.join(fields)}")
            name = fields[3].split("[")[0]
            scopes.setdefault(tuple(stack), {})[name] = (fields[2], int(fields[1]))
            codes.add(fields[2])
            index = end + 1
        elif token == "$timescale":
            end = tokens.index("$end", index)
            timescale = "".join(tokens[index + 1:end])
            index = end + 1
        elif token in ("$version", "$date", "$comment"):
            index = tokens.index("$end", index) + 1
        elif token == "$enddefinitions":
            break
        else:
            raise CheckError(f"{path}: header token not understood: {token}")
    return scopes, codes, timescale


def find_dut_scope(scopes, bench_top, path):
    exact = (bench_top, DUT_INSTANCE)
    if exact in scopes:
        return scopes[exact]
    named = [scope for scope in scopes if scope[-1] == DUT_INSTANCE]
    if len(named) != 1:
        raise CheckError(f"{path}: no single scope {bench_top}.{DUT_INSTANCE} "
                         f"({len(named)} scopes named {DUT_INSTANCE})")
    return scopes[named[0]]


def read_trace(path, bench_top, ports):
    """Value changes of each port, repeated values dropped."""
    if not path.is_file():
        raise CheckError(f"trace {path} is missing")
    with open(path, errors="replace") as handle:
        tokens, line_number = read_header(handle, path)
        scopes, codes, timescale = parse_header(tokens, path)
        dut = find_dut_scope(scopes, bench_top, path)

        missing = [name for name, _ in ports if name not in dut]
        if missing:
            raise CheckError(f"{path}: port {', '.join(missing)} missing in the trace")
        widths = {}
        for name, width in ports:
            code, traced_width = dut[name]
            if traced_width != width:
                raise CheckError(f"{path}: port {name} is {traced_width} bits wide, declared {width}")
            widths[code] = width
        changes = {code: ([], []) for code in widths}
        last = {}

        now = None
        in_comment = False
        for line in handle:
            line_number += 1
            head = line[:1]
            if in_comment:
                in_comment = "$end" not in line
                continue
            if head == "#":
                try:
                    now = int(line[1:])
                except ValueError:
                    raise CheckError(f"{path}:{line_number}: time not understood: {line.strip()}")
                continue
            if head in "01xzXZ" and head:
                value, code = head.lower(), line[1:].strip()
            elif head in "bB" and head:
                fields = line[1:].split()
                if len(fields) != 2:
                    raise CheckError(f"{path}:{line_number}: vector not understood: {line.strip()}")
                value, code = fields[0].lower(), fields[1]
                if code in widths and len(value) < widths[code]:
                    fill = value[0] if value[0] in "xz" else "0"
                    value = value.rjust(widths[code], fill)
            elif head in "rR" and head:
                fields = line[1:].split()
                if len(fields) != 2:
                    raise CheckError(f"{path}:{line_number}: real not understood: {line.strip()}")
                value, code = fields
            elif head == "$":
                keyword = line.split()[0]
                if keyword == "$comment":
                    in_comment = "$end" not in line
                elif keyword not in ("$dumpvars", "$dumpall", "$dumpon", "$dumpoff", "$end"):
                    raise CheckError(f"{path}:{line_number}: keyword not understood: {line.strip()}")
                continue
            elif not line.strip():
                continue
            else:
                raise CheckError(f"{path}:{line_number}: line not understood: {line.strip()}")

            if code not in codes:
                raise CheckError(f"{path}:{line_number}: value of an undeclared identifier {code}")
            if now is None:
                raise CheckError(f"{path}:{line_number}: value before the first time")
            if code in changes and last.get(code) != value:
                last[code] = value
                times, values = changes[code]
                times.append(now)
                values.append(value)

    if now is None:
        raise CheckError(f"{path}: no time step in the trace")
    by_port = {name: changes[dut[name][0]] for name, _ in ports}
    return {"timescale": timescale, "end": now, "ports": by_port}


def value_at(times, values, moment):
    index = bisect.bisect_right(times, moment) - 1
    return values[index] if index >= 0 else "(none)"


def show_value(value, width):
    if width > 1 and set(value) <= {"0", "1"}:
        return f"{width}'h{int(value, 2):0{(width + 3) // 4}x}"
    return value


def show_time(moment, timescale):
    match = re.fullmatch(r"(\d+)(fs|ps|ns|us)", timescale or "")
    if not match:
        return f"{moment} (timescale {timescale})"
    factor = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}[match.group(2)] * int(match.group(1))
    return f"{moment * factor:.3f} ns"


def first_difference(reference, current, ports):
    """None when every port matches at every time step, else (moment, message) of the first difference."""
    if reference["timescale"] != current["timescale"]:
        return 0, f"timescale {reference['timescale']} against {current['timescale']}"
    first = None
    for name, width in ports:
        ref_times, ref_values = reference["ports"][name]
        cur_times, cur_values = current["ports"][name]
        if ref_times == cur_times and ref_values == cur_values:
            continue
        index = 0
        while (index < len(ref_times) and index < len(cur_times)
               and ref_times[index] == cur_times[index] and ref_values[index] == cur_values[index]):
            index += 1
        candidates = [times[index] for times in (ref_times, cur_times) if index < len(times)]
        moment = min(candidates)
        if first is None or moment < first[0]:
            first = (moment, name, width)
    end = min(reference["end"], current["end"])
    if first is not None and first[0] <= end:
        moment, name, width = first
        ref_value = value_at(*reference["ports"][name], moment)
        cur_value = value_at(*current["ports"][name], moment)
        return moment, (f"first difference at {show_time(moment, reference['timescale'])}, port {name}: "
                        f"reference {show_value(ref_value, width)}, current {show_value(cur_value, width)}")
    if reference["end"] != current["end"]:
        return end, (f"trace ends at {show_time(reference['end'], reference['timescale'])} in the reference, "
                     f"{show_time(current['end'], current['timescale'])} in the current")
    return None


def compare_traces(reference, current, ports):
    """None when every port matches at every time step, else the first difference."""
    difference = first_difference(reference, current, ports)
    return difference[1] if difference else None


def parse_listed(texts):
    """Runs listed as 'NAME=OUTPUT:RESET', each allowed to differ first at OUTPUT while RESET is low."""
    listed = {}
    for text in [item for entry in texts for item in entry.split(",") if item.strip()]:
        match = re.fullmatch(r"(.+)=([A-Za-z_][A-Za-z0-9_]*):([A-Za-z_][A-Za-z0-9_]*)", text.strip())
        if not match:
            raise CheckError(f"--differs {text!r} is not NAME=OUTPUT:RESET")
        listed[match.group(1).strip()] = (match.group(2), match.group(3))
    return listed


def listed_verdict(reference, current, ports, outputs, output, reset):
    """(passed, message) of a listed run: equal up to a first difference at which the reset is low in
    both traces, and the only output that differs is the named one, low in the reference and high in
    the current trace. Inputs may differ with it, where the bench answers the output."""
    for name in (output, reset):
        if name not in current["ports"] or name not in reference["ports"]:
            raise CheckError(f"listed port {name} is not a port of the dut")
    difference = first_difference(reference, current, ports)
    if difference is None:
        return False, f"listed to differ at {output} while {reset} is low, but the traces are equal"
    moment, message = difference
    timescale = current["timescale"]
    if moment > min(reference["end"], current["end"]) or moment == 0 and "timescale" in message:
        return False, f"{message}, not a difference at {output}"
    differing = [name for name, _ in ports if name in outputs
                 and value_at(*reference["ports"][name], moment) != value_at(*current["ports"][name], moment)]
    resets = (value_at(*reference["ports"][reset], moment), value_at(*current["ports"][reset], moment))
    values = (value_at(*reference["ports"][output], moment), value_at(*current["ports"][output], moment))
    if differing != [output]:
        return False, f"{message}; outputs that differ: {', '.join(differing) or 'none'}, not {output} alone"
    if resets != ("0", "0"):
        return False, f"{message}; {reset} is {resets[0]} and {resets[1]} there, not low in both"
    if values != ("0", "1"):
        return False, f"{message}; {output} is not low in the reference and high in the current trace"
    return True, (f"equal up to {show_time(moment, timescale)}, where {output} is high in the current trace "
                  f"and low in the reference while {reset} is low; not compared after it")


def count_changes(trace):
    return sum(len(times) for times, _ in trace["ports"].values())


# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

def run_name(bench_top, plusargs):
    words = ",".join(word.lstrip("+") for word in plusargs.split())
    return f"{bench_top} {words}" if words else bench_top


def file_stem(plusargs):
    words = "_".join(word.lstrip("+") for word in plusargs.split()) or "default"
    return re.sub(r"[^A-Za-z0-9_.-]", "_", words)


def run_pair(job):
    """Both simulations of one run and the comparison of their port traces."""
    result = {"name": job["name"], "ok": False, "message": "", "ports": len(job["ports"]), "changes": 0,
              "seconds": {}}
    traces = {}
    reference_failure = None
    for side in ("reference", "current"):
        directory = Path(job["dir"]) / side
        directory.mkdir(parents=True, exist_ok=True)
        vcd = directory / f"{job['stem']}.vcd"
        log = directory / f"{job['stem']}.log"
        failure, seconds = simulate(job["binary"][side], job["plusargs"], job["period"], vcd, log)
        result["seconds"][side] = seconds
        # A listed run may fail on the reference RTL, where it differs; its trace is still compared
        if failure and side == "reference" and job["listed"] and vcd.is_file():
            reference_failure = failure
        elif failure:
            result["message"] = f"{side} simulation failed: {failure}, see {log}"
            return result
        traces[side] = vcd

    start = time.time()
    try:
        reference = read_trace(traces["reference"], job["bench_top"], job["ports"])
        current = read_trace(traces["current"], job["bench_top"], job["ports"])
    except CheckError as error:
        result["message"] = str(error)
        return result
    result["seconds"]["compare"] = time.time() - start
    result["changes"] = count_changes(reference)
    if job["listed"]:
        output, reset = job["listed"]
        try:
            passed, message = listed_verdict(reference, current, job["ports"], job["outputs"], output, reset)
        except CheckError as error:
            result["message"] = str(error)
            return result
        if reference_failure:
            message += f"; the reference simulation failed: {reference_failure}"
        result["message"] = message
        result["ok"] = passed
        result["listed"] = True
        result["traces"] = {side: str(path) for side, path in traces.items()}
        return result
    difference = compare_traces(reference, current, job["ports"])
    if difference:
        result["message"] = difference
    elif result["changes"] == 0:
        result["message"] = "no value change to compare"
    else:
        result["ok"] = True
    result["traces"] = {side: str(path) for side, path in traces.items()}
    return result


def summary_line(result):
    verdict = "PASS" if result["ok"] else "FAIL"
    seconds = result["seconds"]
    timing = "  ".join(f"{side} {seconds[side]:.1f} s" for side in ("reference", "current", "compare")
                       if side in seconds)
    line = f"{verdict}  {result['name']:<40} ports {result['ports']:>3}  changes {result['changes']:>9}  {timing}"
    if not result["ok"] or result.get("listed"):
        line += f"\n      {'listed: ' if result.get('listed') else ''}{result['message']}"
    return line


# ----------------------------------------------------------------------------
# Self-test
# ----------------------------------------------------------------------------

def perturb_value(source, target, code, moment):
    """Copy of a trace with one value of one identifier flipped at one time."""
    now, done = None, False
    with open(source) as reader, open(target, "w") as writer:
        header = True
        for line in reader:
            if header:
                header = "$enddefinitions" not in line
            elif line.startswith("#"):
                now = int(line[1:])
            elif not done and now == moment:
                if line[:1] in "01" and line[1:].strip() == code:
                    line = ("1" if line[0] == "0" else "0") + line[1:]
                    done = True
                elif line[:1] == "b" and line.split()[1] == code:
                    bits, name = line[1:].split()
                    line = f"b{bits[:-1]}{'1' if bits[-1] == '0' else '0'} {name}\n"
                    done = True
            writer.write(line)
    if not done:
        raise CheckError(f"no value of {code} at {moment} to perturb in {source}")


def perturb_line(source, target):
    """Copy of a trace with one line that no trace holds."""
    with open(source) as reader, open(target, "w") as writer:
        lines = reader.readlines()
        middle = len(lines) // 2
        writer.writelines(lines[:middle] + ["?? 1\n"] + lines[middle:])


def perturb_port(source, target, name):
    """Copy of a trace whose dut scope lacks one port."""
    with open(source) as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if len(fields) >= 5 and fields[0] == "$var" and fields[4] == name:
                continue
            writer.write(line)
            if "$enddefinitions" in line:
                break
        for line in reader:
            writer.write(line)


def self_test(result, job, out_dir):
    reference_vcd = Path(result["traces"]["reference"])
    current_vcd = Path(result["traces"]["current"])
    reference = read_trace(reference_vcd, job["bench_top"], job["ports"])
    current = read_trace(current_vcd, job["bench_top"], job["ports"])

    # The output port with the most changes, perturbed near the middle of the run
    with open(current_vcd) as handle:
        tokens, _ = read_header(handle, current_vcd)
    scopes, _, _ = parse_header(tokens, current_vcd)
    dut = find_dut_scope(scopes, job["bench_top"], current_vcd)
    outputs = [name for name, _ in job["ports"] if name in job["outputs"]]
    name = max(outputs, key=lambda port: len(current["ports"][port][0]))
    times = current["ports"][name][0]
    if len(times) < 2:
        raise CheckError(f"output {name} changes fewer than twice, nothing to perturb")
    moment = times[len(times) // 2]

    cases = []
    value_copy = out_dir / "perturbed_value.vcd"
    perturb_value(current_vcd, value_copy, dut[name][0], moment)
    cases.append((f"value of {name} flipped at {show_time(moment, current['timescale'])}", value_copy,
                  lambda message: f"port {name}:" in message
                  and f"at {show_time(moment, current['timescale'])}," in message))
    line_copy = out_dir / "perturbed_line.vcd"
    perturb_line(current_vcd, line_copy)
    cases.append(("line that is not VCD inserted", line_copy, lambda message: "not understood" in message))
    port_copy = out_dir / "perturbed_port.vcd"
    missing_port = job["ports"][0][0]
    perturb_port(current_vcd, port_copy, missing_port)
    cases.append((f"port {missing_port} removed from the dut scope", port_copy,
                  lambda message: f"port {missing_port} missing" in message))

    caught = 0
    for what, copy, expected in cases:
        try:
            perturbed = read_trace(copy, job["bench_top"], job["ports"])
            message = compare_traces(reference, perturbed, job["ports"])
        except CheckError as error:
            message = str(error)
        if message and expected(message):
            caught += 1
            print(f"caught  {what}\n        FAIL  {job['name']}  {message}")
        else:
            print(f"missed  {what}: {message or 'comparison passed'}")

    # A listed run fails when its first difference is at another output, at the
    # listed output while the reset is high, or when its traces are equal
    listed_cases = [(f"listed run whose first difference is at {name}", value_copy, "not hreadyout alone")]
    ready_times = current["ports"]["hreadyout"][0] if "hreadyout" in current["ports"] else []
    ready_moments = [time for time in ready_times[1:]
                     if value_at(*current["ports"]["hresetn"], time) == "1"] if "hresetn" in current["ports"] else []
    if name != "hreadyout" and ready_moments:
        ready_moment = ready_moments[len(ready_moments) // 2]
        ready_copy = out_dir / "perturbed_hreadyout.vcd"
        perturb_value(current_vcd, ready_copy, dut["hreadyout"][0], ready_moment)
        listed_cases.append(("listed run that differs at hreadyout while hresetn is high", ready_copy,
                             "not low in both"))
    else:
        raise CheckError("no change of hreadyout while hresetn is high to perturb")
    listed_cases.append(("listed run with equal traces", current_vcd, "traces are equal"))
    for what, copy, expected in listed_cases:
        trace = read_trace(copy, job["bench_top"], job["ports"])
        passed, message = listed_verdict(reference, trace, job["ports"], job["outputs"], "hreadyout", "hresetn")
        if not passed and expected in message:
            caught += 1
            print(f"caught  {what}\n        FAIL  {job['name']}  {message}")
        else:
            print(f"missed  {what}: {message}")
    return caught, len(cases) + len(listed_cases)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def bench_entry(entry, default_timescale, source):
    for key in ("top", "files"):
        if key not in entry:
            raise CheckError(f"bench in {source} has no {key}")
    files = [ROOT / path for path in entry["files"]]
    require_files(files, f"bench {entry['top']} of {source}")
    plusargs = entry.get("plusargs") or [""]
    return {"top": entry["top"], "files": files, "plusargs": plusargs,
            "timescale": entry.get("timescale") or default_timescale,
            "defines": entry.get("defines", []), "inc": [str(ROOT / path) for path in entry.get("inc", [])]}


def main():
    parser = argparse.ArgumentParser(description="Compare the port traces of the RTL with a reference commit.")
    parser.add_argument("--reference", default="6f3b12b")
    parser.add_argument("--config", default="signoff/genzano_dve.toml")
    parser.add_argument("--out", default="build/trace")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--self-test", action="store_true")
    parser.add_argument("--differs", action="append", default=[],
                        help="NAME=OUTPUT:RESET[,...], runs whose first difference may be OUTPUT high while RESET is low")
    arguments = parser.parse_args()
    listed = parse_listed(arguments.differs)
    jobs = max(1, min(arguments.jobs, 4))
    out_dir = (ROOT / arguments.out).resolve()
    out_dir.mkdir(parents=True, exist_ok=True)
    start = time.time()

    # Design and benches
    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    period = f"+period_ns={design['clocks'][0]['period_ns']}"
    current_files = [ROOT / path for path in design["files"]]
    require_files(current_files, "design.json files")
    default_timescale = design["bench"].get("timescale", "1ns/1ps")

    bench = dict(design["bench"])
    bench["defines"] = design.get("defines", []) + bench.get("defines", [])
    benches = [bench_entry(bench, default_timescale, "design.json")]
    if not arguments.self_test:
        extra = read_config_benches(arguments.config)
        if not extra:
            print(f"note: no extra bench is listed in {arguments.config} or its includes")
        for entry in extra:
            entry = dict(entry)
            entry["defines"] = design.get("defines", []) + entry.get("defines", [])
            benches.append(bench_entry(entry, default_timescale, entry["listed_in"]))
    if len({entry["top"] for entry in benches}) != len(benches):
        raise CheckError("two benches share a top module")

    # Reference RTL and ports
    commit, reference_tree = extract_reference(arguments.reference, out_dir)
    reference_design = json.loads((reference_tree / "design.json").read_text())
    if reference_design["top"] != top:
        raise CheckError(f"reference top is {reference_design['top']}, current {top}")
    reference_files = [reference_tree / path for path in reference_design["files"]]
    require_files(reference_files, f"reference {commit[:7]} files (only rtl/ is taken)")

    design_file = ROOT / "rtl" / f"{top}.sv"
    ports, outputs, current_header_end = read_ports(design_file, top)
    reference_design_file = reference_tree / "rtl" / f"{top}.sv"
    reference_ports, _, reference_header_end = read_ports(reference_design_file, top)
    if reference_ports != ports:
        raise CheckError(f"ports of {top} differ between {commit[:7]} and the working tree")
    print(f"reference {commit[:7]}, {len(ports)} ports of {top}, "
          f"{len(benches)} bench{'es' if len(benches) > 1 else ''}: {', '.join(entry['top'] for entry in benches)}")

    # Two builds of every bench, the cores shared by those that are out of date
    builds = []
    for entry in benches:
        builds.append(prepare_build(out_dir / "build" / entry["top"] / "reference", "reference", entry,
                                    reference_files, reference_design_file, reference_header_end))
        builds.append(prepare_build(out_dir / "build" / entry["top"] / "current", "current", entry,
                                    current_files, design_file, current_header_end))
    stale = [build for build in builds if not is_current(build)]
    for build in builds:
        if build not in stale:
            print(f"reused  {build['bench']} on the {build['side']} RTL")
    if stale:
        parallel = min(jobs, len(stale))
        build_jobs = max(1, jobs // parallel)
        with concurrent.futures.ThreadPoolExecutor(max_workers=parallel) as pool:
            for build, seconds in pool.map(run_build, stale, [build_jobs] * len(stale)):
                print(f"built   {build['bench']} on the {build['side']} RTL in {seconds:.0f} s")
    binaries = {(build["bench"], build["side"]): str(build["binary"]) for build in builds}
    build_seconds = time.time() - start

    # Runs
    run_jobs = []
    for entry in benches:
        plusarg_list = entry["plusargs"][:1] if arguments.self_test else entry["plusargs"]
        for plusargs in plusarg_list:
            run_jobs.append({
                "name": run_name(entry["top"], plusargs), "bench_top": entry["top"], "plusargs": plusargs,
                "period": period, "ports": ports, "outputs": outputs,
                "dir": str(out_dir / "runs" / entry["top"]), "stem": file_stem(plusargs),
                "binary": {side: binaries[(entry["top"], side)] for side in ("reference", "current")},
                "listed": None if arguments.self_test else listed.get(run_name(entry["top"], plusargs)),
            })
    unknown = sorted(set(listed) - {job["name"] for job in run_jobs})
    if unknown and not arguments.self_test:
        raise CheckError(f"--differs names no run: {', '.join(unknown)}")
    run_start = time.time()
    with concurrent.futures.ProcessPoolExecutor(max_workers=jobs) as pool:
        results = list(pool.map(run_pair, run_jobs))
    run_seconds = time.time() - run_start

    for result in results:
        print(summary_line(result))

    if arguments.self_test:
        result, job = results[0], run_jobs[0]
        if not result["ok"]:
            print(f"TRACE SELF-TEST FAIL  the unperturbed comparison of {job['name']} failed, "
                  "so the perturbed ones show nothing")
            return 1
        caught, total = self_test(result, job, out_dir / "runs" / job["bench_top"])
        verdict = "PASS" if caught == total else "FAIL"
        print(f"TRACE SELF-TEST {verdict}  {caught} of {total} perturbed traces failed the comparison "
              f"({time.time() - start:.0f} s)")
        return 0 if caught == total else 1

    passed = sum(result["ok"] for result in results)
    changes = sum(result["changes"] for result in results)
    verdict = "PASS" if passed == len(results) else "FAIL"
    listed_runs = [result for result in results if result.get("listed")]
    listed_text = (f"; {sum(result['ok'] for result in listed_runs)} of {len(listed_runs)} listed runs equal up "
                   "to a first difference at an output in reset, and not compared after it" if listed_runs else "")
    plain = [result for result in results if not result.get("listed")]
    print(f"TRACE {verdict}  {sum(result['ok'] for result in plain)} of {len(plain)} runs match {commit[:7]} "
          f"at every port and time step{listed_text}, {len(ports)} ports, {changes} value changes compared "
          f"(builds {build_seconds:.0f} s, runs {run_seconds:.0f} s)")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"TRACE FAIL  {error}")
        sys.exit(1)
