#!/usr/bin/env python3
# ==============================================================================
# vcd_activity.py   Pin activity of a dumped window for power analysis
# ==============================================================================

import argparse
import re
import sys

VAR = re.compile(r"^\$var\s+\S+\s+(\d+)\s+(\S+)\s+(\S+)(?:\s+\[(\d+)(?::(\d+))?\])?\s+\$end$")


def fail(message):
    print(f"vcd_activity: {message}", file=sys.stderr)
    sys.exit(1)


# Cell pins of the design's scope: instance scopes directly below it, and
# their port variables, one entry per bit
UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def read_header(handle, scope):
    path = []
    pins = {}
    step_ps = None
    timescale = ""
    for line in handle:
        line = line.strip()
        if line.startswith("$timescale") or (timescale and "$end" not in timescale):
            timescale += " " + line
            match = re.search(r"\$timescale\s+(\d+)\s*(fs|ps|ns|us)\s+\$end", timescale)
            if match:
                step_ps = int(match.group(1)) * UNITS_PS[match.group(2)]
            elif "$end" in timescale:
                fail(f"time scale not understood: {timescale.strip()}")
            continue
        if line.startswith("$scope"):
            path.append(line.split()[2])
        elif line.startswith("$upscope"):
            path.pop()
        elif line.startswith("$var"):
            match = VAR.match(line)
            if not match:
                fail(f"variable not understood: {line}")
            width, code, name, high, low = match.groups()
            if len(path) != len(scope) + 1 or path[: len(scope)] != scope:
                continue
            instance = path[-1]
            width = int(width)
            if width == 1:
                bits = [f"{instance}/{name}" + (f"[{high}]" if high is not None and low is None else "")]
            else:
                if high is None or low is None:
                    fail(f"vector without a range: {line}")
                step = -1 if int(high) >= int(low) else 1
                bits = [f"{instance}/{name}[{index}]" for index in range(int(high), int(low) + step, step)]
                if len(bits) != width:
                    fail(f"range and width differ: {line}")
            pins.setdefault(code, []).append(bits)
        elif line.startswith("$enddefinitions"):
            if step_ps is None:
                fail("no $timescale")
            return pins, step_ps
    fail("no $enddefinitions")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("vcd")
    parser.add_argument("--scope", required=True, help="design scope, with dots")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--output", required=True, help="Tcl file that sets each pin's activity")
    args = parser.parse_args()

    with open(args.vcd) as handle:
        pins, step_ps = read_header(handle, args.scope.split("."))
        begin = args.from_ns * 1000.0 / step_ps
        end = args.to_ns * 1000.0 / step_ps
        if not pins:
            fail(f"no cell pin below scope {args.scope}")
        widths = {code: len(entries[0]) for code, entries in pins.items()}
        value = {}
        since = {}
        toggles = {code: [0] * width for code, width in widths.items()}
        high = {code: [0.0] * width for code, width in widths.items()}
        now = None

        def settle(code, bits, time):
            old = value.get(code)
            start = since.get(code, begin)
            if old is not None:
                span = max(0.0, min(time, end) - max(start, begin))
                for index, bit in enumerate(old):
                    if bit == "1":
                        high[code][index] += span
                    if bits is not None and begin <= time <= end and bit in "01" and bits[index] in "01" \
                            and bit != bits[index]:
                        toggles[code][index] += 1
            if bits is not None:
                value[code] = bits
                since[code] = time

        for line in handle:
            line = line.strip()
            if not line or line.startswith("$"):
                continue
            head = line[0]
            if head == "#":
                now = float(line[1:])
                if now > end:
                    break
                continue
            if head in "01xXzZ":
                code, bits = line[1:], head.lower()
            elif head in "bB":
                digits, code = line[1:].split()
                bits = digits.lower()
            elif head in "rR":
                continue
            else:
                fail(f"line not understood: {line}")
            if now is None:
                fail("value change before the first time")
            if code not in widths:
                continue
            bits = bits.rjust(widths[code], "0" if bits[0] in "01" else bits[0])[-widths[code]:]
            settle(code, bits, now)
        for code in list(value):
            settle(code, None, end)

    span_ns = args.to_ns - args.from_ns
    count = 0
    with open(args.output, "w") as out:
        out.write("set_cmd_units -time ns\n"
                  "proc pin_activity {name density duty} {\n"
                  "  set pins [get_pins -quiet $name]\n"
                  "  if {[llength $pins]} { set_power_activity -pins $pins -density $density -duty $duty }\n"
                  "}\n")
        for code, entries in pins.items():
            for index in range(widths[code]):
                density = toggles[code][index] / span_ns
                duty = high[code][index] / (end - begin)
                for bits in entries:
                    out.write(f"pin_activity {{{bits[index]}}} {density:.6g} {min(1.0, duty):.4f}\n")
                    count += 1
    print(f"vcd_activity: {count} pins from {args.from_ns} to {args.to_ns} ns below {args.scope}")


if __name__ == "__main__":
    main()
