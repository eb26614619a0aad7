#!/usr/bin/env python3
import argparse
import glob
import math
import os
import re
import sys
from collections import defaultdict


def fail(message):
    sys.exit(f"register_duty: {message}")


# rtl registers

def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", "", text)


def block_after(text, start):
    """Text of the statement that begins at start: a begin/end block or one statement."""
    match = re.compile(r"\b(begin|end)\b|;").search(text, start)
    if match is None:
        return text[start:]
    if match.group(0) == ";":
        return text[start:match.end()]
    depth = 0
    for token in re.finditer(r"\b(begin|end)\b", text[start:]):
        depth += 1 if token.group(1) == "begin" else -1
        if depth == 0:
            return text[start:start + token.end()]
    return text[start:]


def evaluate(expression, names):
    expression = expression.replace("$clog2", "clog2")
    try:
        return int(eval(expression, {"clog2": lambda n: max(1, math.ceil(math.log2(n)))}, dict(names)))
    except Exception:
        return None


def read_rtl(rtl_dir):
    text = ""
    for path in sorted(glob.glob(os.path.join(rtl_dir, "*.sv"))):
        text += strip_comments(open(path).read()) + "\n"
    if not text:
        fail(f"no RTL in {rtl_dir}")

    package = {}
    for name, value in re.findall(r"localparam\s+int\s+(\w+)\s*=\s*([^;]+);", text):
        number = evaluate(value, package)
        if number is not None:
            package[name] = number

    modules = {}
    for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, flags=re.S):
        name, body = match.group(1), match.group(2)
        names = dict(package)
        for param, value in re.findall(r"\b(?:parameter|localparam)\s+int\s+(\w+)\s*=\s*([^;,)]+)", body):
            number = evaluate(value, names)
            if number is not None:
                names[param] = number

        registers = {}
        for always in re.finditer(r"always_ff\s*@\s*\(\s*(posedge|negedge)\s+(\w+)[^)]*\)", body):
            statement = block_after(body, always.end())
            for target in re.finditer(r"(?:^|[;:)]|\bbegin\b|\belse\b)\s*(\w+)\s*(?:\[[^;=]*?\]\s*)*<=", statement, flags=re.M):
                registers[target.group(1)] = (always.group(1), always.group(2))

        element_bits = {}
        for declared in re.finditer(r"\blogic\s*\[([^\]]+)\]\s*\[([^\]]+)\]\s*(\w+)", body):
            high, low = declared.group(2).split(":")
            high, low = evaluate(high, names), evaluate(low, names)
            if high is not None and low is not None:
                element_bits[declared.group(3)] = abs(high - low) + 1

        children = {}
        for instance in re.finditer(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(u_\w+)\s*\(", body, flags=re.M):
            children[instance.group(2)] = instance.group(1)
        modules[name] = {"registers": registers, "element_bits": element_bits, "children": children}
    return modules


# vcd

UNITS_PS = {"fs": 1e-3, "ps": 1.0, "ns": 1e3, "us": 1e6}


def read_header(stream):
    scopes = []
    variables = []
    timescale = None
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "$timescale":
            match = re.match(r"(\d+)\s*(fs|ps|ns|us)$", " ".join(words[1:-1]))
            if match is None:
                fail(f"unparsed timescale: {line.strip()}")
            timescale = int(match.group(1)) * UNITS_PS[match.group(2)]
        elif words[0] == "$scope":
            scopes.append(words[2])
        elif words[0] == "$upscope":
            scopes.pop()
        elif words[0] == "$var":
            variables.append((tuple(scopes), words[4], words[3], int(words[2])))
        elif words[0] == "$enddefinitions":
            if timescale is None:
                fail("the dump has no timescale")
            return variables, timescale
    fail("the dump has no $enddefinitions")


def scope_modules(variables, core_path, modules, top):
    owner = {}
    for scope, *_ in variables:
        if scope in owner or scope[:len(core_path)] != core_path:
            continue
        module = top
        for name in scope[len(core_path):]:
            if module is None:
                break
            if name.startswith("u_"):
                module = modules.get(module, {}).get("children", {}).get(name)
        owner[scope] = module
    return owner


def group_key(scope, name):
    return ".".join([re.sub(r"\[\d+\]", "", part) for part in scope] + [name])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--vcd", required=True)
    parser.add_argument("--log", required=True, help="bench log with the FIGURE window lines")
    parser.add_argument("--rtl", default="rtl")
    parser.add_argument("--core", default="agadez_tb.dut.u_core")
    parser.add_argument("--top", default="agadez_core")
    parser.add_argument("--signoff", help="sign-off level folder, for the gate-level Q activity and flop power")
    parser.add_argument("--sram", action="store_true", help="also print the SRAM enable table")
    args = parser.parse_args()

    window = {}
    for line in open(args.log):
        match = re.match(r"FIGURE (window_start_ns|window_end_ns) (\S+)", line)
        if match:
            window[match.group(1)] = float(match.group(2))
    if len(window) != 2:
        fail(f"{args.log} lacks the FIGURE window lines")

    modules = read_rtl(args.rtl)
    if args.top not in modules:
        fail(f"no module {args.top} in {args.rtl}")

    stream = open(args.vcd)
    variables, timescale_ps = read_header(stream)
    core_path = tuple(args.core.split("."))
    owner = scope_modules(variables, core_path, modules, args.top)

    # registers and their clocks
    by_scope = defaultdict(dict)
    for scope, name, code, width in variables:
        by_scope[scope][name] = (code, width)

    registers = []
    for scope, name, code, width in variables:
        module = owner.get(scope)
        if module not in modules:
            continue
        register = modules[module]["registers"].get(re.sub(r"\[\d+\]$", "", name))
        if register is None:
            continue
        edge, clock = register
        clock_code = None
        for depth in range(len(scope), len(core_path) - 1, -1):
            if clock in by_scope[scope[:depth]]:
                clock_code = by_scope[scope[:depth]][clock][0]
                break
        if clock_code is None:
            fail(f"no clock {clock} above {'.'.join(scope)}.{name}")
        element = modules[module]["element_bits"].get(name)
        registers.append({
            "key": group_key(scope[len(core_path):], re.sub(r"\[\d+\]$", "", name)),
            "code": code, "width": width, "edge": edge, "clock": clock, "clock_code": clock_code,
            "element": element if element and width % element == 0 and width > element else None,
        })

    found = {(module, name) for module in set(owner.values()) if module in modules
             for name in modules[module]["registers"]}
    seen = {(owner[scope], re.sub(r"\[\d+\]$", "", name)) for scope, name, *_ in variables if owner.get(scope) in modules}
    missing = sorted(found - seen)

    core_names = defaultdict(list)
    for scope, name, code, width in variables:
        if scope == core_path:
            core_names[code].append(name)

    # sram enables, sampled before each core clock edge
    core_clock = by_scope[core_path]["clk_core"][0]
    sram_codes = {}
    if args.sram:
        for scope in sorted(owner):
            if owner[scope] not in ("ram_1p", "ram_2p") or len(scope) != len(core_path) + 1:
                continue
            ports = [""] if owner[scope] == "ram_1p" else ["a_", "b_"]
            for port in ports:
                names = {role: by_scope[scope][port + role][0] for role in ("men", "wen", "ren")}
                names["macro"] = by_scope[scope]["macro_" + port + "men"][0]
                sram_codes[(scope[-1], port.rstrip("_").upper() or "A")] = names
    sram_watch = {code for names in sram_codes.values() for code in names.values()}
    sram_counts = defaultdict(lambda: defaultdict(int))
    settled = {}

    watch = defaultdict(list)
    for index, register in enumerate(registers):
        watch[register["code"]].append(index)
    clock_codes = {register["clock_code"] for register in registers}

    start_ps = window["window_start_ns"] * 1000 / timescale_ps
    end_ps = window["window_end_ns"] * 1000 / timescale_ps

    # value changes inside the window
    value = {}
    edges = defaultdict(lambda: {"posedge": 0, "negedge": 0})
    changes = [0] * len(registers)
    element_changes = [None] * len(registers)
    group_last = {}
    group_changes = defaultdict(int)
    time = 0.0
    for line in stream:
        if not line or line[0] in "$ \n":
            continue
        head = line[0]
        if head == "#":
            for code in sram_watch:
                settled[code] = value.get(code)
            time = float(line[1:])
            if time >= end_ps:
                break
            continue
        if head in "01xz":
            bits, code = head, line[1:].strip()
        elif head == "b":
            words = line[1:].split()
            if len(words) != 2:
                fail(f"unparsed dump line: {line.strip()}")
            bits, code = words
        elif head == "r":
            continue
        else:
            fail(f"unparsed dump line: {line.strip()}")

        inside = start_ps <= time < end_ps
        if code in clock_codes and inside:
            old = value.get(code)
            if old == "0" and bits == "1":
                edges[code]["posedge"] += 1
                if code == core_clock:
                    for key, names in sram_codes.items():
                        high = {role: settled.get(names[role]) == "1" for role in names}
                        counts = sram_counts[key]
                        counts["men"] += high["men"]
                        counts["macro"] += high["macro"]
                        counts["access"] += high["men"] and (high["wen"] or high["ren"])
                        counts["write"] += high["men"] and high["wen"]
                        counts["read"] += high["men"] and high["ren"] and not high["wen"]
                        counts["idle"] += high["macro"] and not (high["wen"] or high["ren"])
            elif old == "1" and bits == "0":
                edges[code]["negedge"] += 1
        if code in watch:
            old = value.get(code)
            if inside and old is not None and old != bits:
                for index in watch[code]:
                    register = registers[index]
                    changes[index] += 1
                    if group_last.get(register["key"]) != time:
                        group_last[register["key"]] = time
                        group_changes[register["key"]] += 1
                    if register["element"]:
                        width = register["width"]
                        now = bits.rjust(width, "0" if bits[0] in "01" else bits[0])
                        was = old.rjust(width, "0" if old[0] in "01" else old[0])
                        counts = element_changes[index] or [0] * (width // register["element"])
                        element_changes[index] = counts
                        step = register["element"]
                        for slot in range(width // step):
                            if now[slot * step:(slot + 1) * step] != was[slot * step:(slot + 1) * step]:
                                counts[slot] += 1
        if code in watch or code in clock_codes or code in sram_watch:
            value[code] = bits
    if time < end_ps:
        fail(f"the dump ends at {time / 1000:.0f} ns, before the window end")

    # banks
    banks = {}
    for index, register in enumerate(registers):
        bank = banks.setdefault(register["key"], {
            "bits": 0, "members": 0, "member_changes": 0, "clock": register["clock"],
            "edge": register["edge"], "clock_code": register["clock_code"], "elements": []})
        bank["bits"] += register["width"]
        bank["members"] += 1
        bank["member_changes"] += changes[index]
        if register["element"]:
            bank["elements"] += element_changes[index] or [0] * (register["width"] // register["element"])
        else:
            bank["elements"].append(changes[index])

    gate = read_gate(args.signoff) if args.signoff else {}

    print(f"window {window['window_start_ns']:.0f} to {window['window_end_ns']:.0f} ns")
    clock_label = {}
    for code in sorted(clock_codes):
        names = sorted({register["clock"] for register in registers if register["clock_code"] == code})
        clock_label[code] = "/".join(core_names.get(code, [])) or "/".join(names)
        print(f"clock {clock_label[code]} (as {'/'.join(names)}): "
              f"{edges[code]['posedge']} rising, {edges[code]['negedge']} falling edges")
    header = ["bank", "bits", "clock", "cycles", "load", "elements", "element mean", "element max"]
    if gate:
        header += ["flops", "Q max/cycle", "Q sum/cycle", "flop mW", "enable"]
    print("\t".join(header))
    for key, bank in sorted(banks.items(), key=lambda item: (-item[1]["bits"], item[0])):
        cycles = edges[bank["clock_code"]][bank["edge"]]
        elements = bank["elements"]
        row = [key, str(bank["bits"]), f"{bank['edge'][0:3]} {clock_label[bank['clock_code']]}", str(cycles)]
        if cycles:
            row += [f"{group_changes[key] / cycles:.4f}", str(len(elements)),
                    f"{sum(elements) / len(elements) / cycles:.4f}", f"{max(elements) / cycles:.4f}"]
        else:
            row += ["no clock", str(len(elements)), "-", "-"]
        if gate:
            flops = gate.get(key)
            if flops and cycles:
                period_s = (window["window_end_ns"] - window["window_start_ns"]) * 1e-9 / cycles
                per_cycle = [toggles * period_s for toggles in flops["toggles"]]
                row += [str(len(per_cycle)), f"{max(per_cycle):.4f}", f"{sum(per_cycle):.3f}",
                        f"{flops['power_w'] * 1e3:.4f}", "/".join(sorted(flops["enable"]))]
            elif flops:
                row += [str(len(flops["toggles"])), f"{max(flops['toggles']):.0f}/s", f"{sum(flops['toggles']):.0f}/s",
                        f"{flops['power_w'] * 1e3:.4f}", "/".join(sorted(flops["enable"]))]
            else:
                row += ["-", "-", "-", "-", "-"]
        print("\t".join(row))

    if args.sram:
        cycles = edges[core_clock]["posedge"]
        gate_enables = read_gate_enables(args.signoff) if args.signoff else {}
        print("\t".join(["sram", "port", "cycles", "men", "macro men", "access", "write", "read",
                         "men without access", "gate MEN duty", "gate WEN duty", "gate REN duty"]))
        for (instance, port), counts in sorted(sram_counts.items()):
            gate_port = gate_enables.get((instance, port), {})
            row = [instance, port, str(cycles)] + [f"{counts[name] / cycles:.4f}" for name in
                                                   ("men", "macro", "access", "write", "read", "idle")]
            row += [f"{gate_port[name]:.4f}" if name in gate_port else "-" for name in ("MEN", "WEN", "REN")]
            print("\t".join(row))

    if gate:
        unmatched = sorted(set(gate) - set(banks))
        if unmatched:
            print("gate-level flop groups without an RTL bank: " + " ".join(unmatched))
    if missing:
        print("RTL registers not in the dump: " + " ".join(f"{module}.{name}" for module, name in missing))


def read_gate_enables(folder):
    enables = {}
    pattern = re.compile(r'set "::so::activity\((u_\w+)\.g_macro\.u_macro\.([AB])_(MEN|WEN|REN)\)" \{(\S+) (\S+)\}')
    for line in open(os.path.join(folder, "activity", "activity.tcl")):
        match = pattern.match(line)
        if match:
            enables.setdefault((match.group(1), match.group(2)), {})[match.group(3)] = float(match.group(5))
    return enables


def read_gate(folder):
    flops = {}
    for line in open(os.path.join(folder, "power", "instances.tsv")):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "instance":
            continue
        if len(fields) != 6:
            fail(f"unparsed instances.tsv line: {line.strip()}")
        if re.match(r"sg13g2_s?dfrbpq_\d+$", fields[1]) and not fields[0].startswith("spare_"):
            flops[fields[0].replace("/", ".")] = float(fields[5])

    toggles = {}
    pattern = re.compile(r'set "::so::activity\((.*)\.Q\)" \{(\S+) (\S+)\}')
    for line in open(os.path.join(folder, "activity", "activity.tcl")):
        match = pattern.match(line)
        if match:
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            if name in flops:
                toggles[name] = float(match.group(2))

    groups = {}
    for name, power in flops.items():
        if name not in toggles:
            fail(f"no Q activity for {name}")
        key = re.sub(r"\[\d+\]", "", name.split("$")[0])
        group = groups.setdefault(key, {"toggles": [], "power_w": 0.0, "enable": set()})
        group["toggles"].append(toggles[name])
        group["enable"].add("yes" if re.search(r"\$_S?DFFE", name) else "no")
        group["power_w"] += power
    return groups


if __name__ == "__main__":
    main()
