#!/usr/bin/env python3
# ==============================================================================
# power_groups.py   Power of a sign-off run by group and unit
# ==============================================================================

import argparse
import gzip
import re
import sys
from collections import defaultdict

SRAM_CELL = "fakeram_256x64"
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCK_TREE = re.compile(r"^(clkbuf_|clkload|sram_clock_|write_data_|\w*_balance)")

UNITS = {
    "u_ingest": "ingest",
    "u_ratio": "ratio unit",
    "u_history": "history buffer",
    "u_sweep": "sweep control",
    "gen_lane": "lanes",
    "u_combiner": "combiner",
    "u_peak": "peak and tracker",
    "u_result": "result stream",
    "u_regs": "AHB registers",
    "u_config_sync": "configuration crossing",
    "u_profile_sync": "profile crossing",
}


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(1)


def unit_of(instance):
    head = re.split(r"[.\[]", instance, maxsplit=1)[0]
    return UNITS.get(head, "other")


# Energy in pJ of one transition at the SRAM's clock pin, from its Liberty view
def clock_pin_energy(liberty):
    opener = gzip.open if liberty.endswith(".gz") else open
    with opener(liberty, "rt") as handle:
        text = handle.read()
    pin = re.search(r"pin\s*\(\s*clk\s*\)\s*\{(.*?)\n    \}", text, re.S)
    if not pin:
        fail(f"no clk pin in {liberty}")
    energies = []
    for kind in ("rise_power", "fall_power"):
        table = re.search(kind + r"\s*\([^)]*\)\s*\{[^}]*values\s*\(\s*\"([^\"]+)\"", pin.group(1))
        if not table:
            fail(f"no {kind} of clk in {liberty}")
        values = {float(value) for value in table.group(1).split(",")}
        if len(values) != 1:
            fail(f"{kind} of clk depends on slew in {liberty}: {sorted(values)}")
        energies.append(values.pop())
    if energies[0] != energies[1]:
        fail(f"clk rise and fall energies differ in {liberty}")
    return energies[0]


# Transitions per second at each SRAM clock pin, from a sign-off run's
# activity or from a table of pin and rate
def sram_clock_rates(path):
    signoff = re.compile(r'^set "::so::activity\((.*\.u_macro\.clk)\)" \{([-0-9.e+]+) ([-0-9.e+]+)\}$')
    table = re.compile(r'^(\S*\.u_macro/clk)\t([-0-9.e+]+)$')
    rates = {}
    with open(path) as handle:
        for line in handle:
            match = signoff.match(line.strip()) or table.match(line.rstrip("\n"))
            if match:
                name = match.group(1).replace("\\", "")
                rates[re.sub(r"[./]clk$", "", name)] = float(match.group(2))
    if not rates:
        fail(f"no SRAM clock pin activity in {path}")
    return rates


def read_instances(table):
    rows = []
    with open(table) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"unexpected header in {table}: {header}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{table} line {number} has {len(fields)} fields")
            try:
                values = [float(value) for value in fields[2:]]
            except ValueError:
                fail(f"{table} line {number} is not numeric: {line.strip()}")
            rows.append((fields[0], fields[1], *values))
    if not rows:
        fail(f"{table} holds no instance")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("instances", help="power by instance (instances.tsv)")
    parser.add_argument("rates", help="activity at the SRAM clock pins")
    parser.add_argument("--liberty", required=True, help="Liberty view of the SRAM")
    parser.add_argument("--macro-mw", type=float, default=4.0, help="per-macro estimate for the IR analysis")
    parser.add_argument("--label", default="", help="name of the run, printed with the table")
    parser.add_argument("--idle-target", action="store_true",
                        help="fail unless the power other than leakage is below the leakage")
    args = parser.parse_args()

    rows = read_instances(args.instances)
    rates = sram_clock_rates(args.rates)
    energy = clock_pin_energy(args.liberty)

    groups = defaultdict(float)
    registers = defaultdict(float)
    logic = defaultdict(float)
    srams = 0
    for instance, cell, internal, switching, leakage, total in rows:
        dynamic = (internal + switching) * 1e3
        if cell == SRAM_CELL:
            srams += 1
            if instance not in rates:
                fail(f"no activity at the clock pin of {instance}")
            clock = energy * 1e-12 * rates[instance] * 1e3
            groups["SRAM clock pins"] += clock
            groups["SRAM other"] += dynamic - clock
            groups["leakage, SRAMs"] += leakage * 1e3
            continue
        groups["leakage, cells"] += leakage * 1e3
        if CLOCK_GATE.match(cell) or CLOCK_TREE.match(instance):
            groups["clock tree and gates"] += dynamic
        elif SEQUENTIAL.match(cell):
            groups["registers"] += dynamic
            registers[unit_of(instance)] += dynamic
        else:
            groups["combinational"] += dynamic
            logic[unit_of(instance)] += dynamic
    if srams != 16:
        fail(f"found {srams} SRAMs, the block holds 16")

    dynamic_total = sum(value for key, value in groups.items() if not key.startswith("leakage"))
    leakage_total = groups["leakage, cells"] + groups["leakage, SRAMs"]

    print(f"power by group{(' of ' + args.label) if args.label else ''}, mW, from {args.instances}")
    order = ["SRAM clock pins", "SRAM other", "clock tree and gates", "registers", "combinational",
             "leakage, cells", "leakage, SRAMs"]
    for key in order:
        print(f"  {key:<28} {groups[key]:10.4f}")
    print(f"  {'other than leakage':<28} {dynamic_total:10.4f}")
    print(f"  {'leakage':<28} {leakage_total:10.4f}")
    print(f"  {'total':<28} {dynamic_total + leakage_total:10.4f}")
    print(f"  {'IR estimate, apart':<28} {args.macro_mw * srams:10.4f}")
    print("registers by unit, mW")
    for unit, value in sorted(registers.items(), key=lambda item: -item[1]):
        print(f"  {unit:<28} {value:10.4f}")
    print("combinational by unit, mW")
    for unit, value in sorted(logic.items(), key=lambda item: -item[1]):
        print(f"  {unit:<28} {value:10.4f}")
    if args.idle_target:
        verdict = "met" if dynamic_total < leakage_total else "missed"
        print(f"idle target {verdict}: {dynamic_total:.4f} mW other than leakage against {leakage_total:.4f} mW of leakage")
        if verdict != "met":
            sys.exit(1)


if __name__ == "__main__":
    main()
