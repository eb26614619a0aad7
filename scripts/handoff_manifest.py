import argparse
import hashlib
import json
import os
import shutil
import subprocess
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
VIEW_CORNERS = ["slow", "typ", "fast"]
CORE_SDC = ["agadez_core.sdc", "agadez_core_shift.sdc", "agadez_core_mbist.sdc", "clocks.tcl", "core_control.tcl",
            "core_cells.tcl", "core_link.tcl", "core_spi.tcl", "core_scan.tcl", "core_crossings.tcl"]
CHIP_SDC = ["agadez_chip.sdc", "agadez_chip_shift.sdc", "agadez_chip_mbist.sdc", "clocks.tcl", "chip_control.tcl",
            "chip_link.tcl", "chip_spi.tcl", "chip_scan.tcl"]
OWN_CHECKS = ["utilization", "clock_insertion", "port_skew", "ir_drop", "current_density", "hold_buffers", "decap",
              "spare_cells", "clock_slew", "four_state", "scan_shift", "mbist_ixt", "flat_timing"]


def map_names(levels):
    return [f"{kind}_{level}_{rail}.png" for kind in ("ir_drop", "current_density")
            for level in levels for rail in ("VDD", "VSS")]


def fail(text):
    sys.exit(f"handoff: {text}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git(*words):
    return subprocess.run(["git", *words], capture_output=True, text=True, check=True).stdout


def deliverables(options):
    core, chip, signoff, own = options.core, options.chip, options.signoff, options.own
    core_level, chip_level = options.core_level, options.chip_level
    layout_how = "make change: flow/core/change.tcl on the routed layout (flow/core/eco.tcl), the final layout"
    gds_how = ("make gds: scripts/gds.py merges the final DEF with the cells' and macros' GDS, scripts/fill.py "
               "adds the block's fill")
    chip_gds_how = "make chip-fill: flow/chip/gds.py, the kit's seal ring and metal fill, flow/chip/fill.py"
    items = [
        ("core/agadez_core.gds", f"{core}/final.gds", gds_how),
        ("core/agadez_core.def", f"{core}/final.def", layout_how),
        ("core/agadez_core.lef", f"{core}/views/agadez_core.lef", "make views: flow/core/views.tcl"),
        ("core/scan_chains.txt", f"{core}/reports/scan_chains.txt",
         "make place: flow/core/place.tcl, the chains' order after stitching"),
        ("core/agadez_core.v", f"{signoff}/{core_level}/layout/final.v",
         "make signoff: written by the sign-off command from the core's final DEF"),
    ]
    items += [(f"core/agadez_core_{corner}.lib", f"{core}/views/agadez_core_{corner}.lib",
               f"make views: flow/core/views.tcl at the {corner} corner") for corner in VIEW_CORNERS]
    items += [(f"core/spef/agadez_core_{corner}.spef", f"{signoff}/{core_level}/parasitics/{corner}.spef",
               "make signoff: extracted by the sign-off command") for corner in CORNERS]
    items += [(f"core/sdc/{name}", f"constraints/{name}", "committed constraints") for name in CORE_SDC]
    items += [
        ("chip/agadez_chip.gds", options.chip_gds or f"{chip}/final.gds", chip_gds_how),
        ("chip/agadez_chip.def", f"{chip}/final.def", "make chip-route: flow/chip/route.tcl, the routed die"),
        ("chip/agadez_chip.v", f"{signoff}/{chip_level}/layout/final.v",
         "make signoff: written by the sign-off command from the die's final database"),
        ("chip/padlist.txt", options.padlist, "make chip-route: scripts/padlist.tcl on the routed die"),
    ]
    items += [(f"chip/spef/agadez_chip_{corner}.spef", f"{signoff}/{chip_level}/parasitics/{corner}.spef",
               "make signoff: extracted by the sign-off command") for corner in CORNERS]
    items += [(f"chip/sdc/{name}", f"constraints/{name}", "committed constraints") for name in CHIP_SDC]
    items += [
        ("reports/agadez_core_signoff.json", f"{signoff}/{core_level}/report.json", "make signoff: the core's verdict"),
        ("reports/agadez_chip_signoff.json", f"{signoff}/{chip_level}/report.json", "make signoff: the die's verdict"),
        ("maps/spare_cells.png", f"{own}/spare_cells.png", "make own-spare_cells: scripts/own_spare_map.py"),
        ("maps/spare_regions.txt", f"{own}/spare_regions.txt", "make own-spare_cells: scripts/own_spare_report.py"),
        ("maps/spare_trial.txt", f"{own}/spare_trial.txt", "make own-spare_cells: scripts/own_spare_report.py"),
        ("maps/die.png", options.die_png or f"{chip}/reports/die.png", "flow/chip/die_picture.py on the filled die"),
        ("reports/change_record.txt", f"{core}/reports/change_record.txt",
         "make change-record: scripts/change_record.py, the change against the routed core"),
        ("maps/change_record.png", f"{core}/reports/change_record.png",
         "make change-record: scripts/change_record.py, where the core changed"),
        ("reports/change_trial_region.txt", f"{core}/trial/trial_region.txt",
         "make change-trial: flow/core/trial.tcl, one region opened in metal on a copy"),
        ("reports/change_trial_power.txt", f"{core}/trial/trial_power.txt",
         "make change-trial: flow/core/trial_power.tcl"),
        ("reports/change_trial_masks.txt", f"{core}/trial/mask_xor.txt",
         "make change-trial: scripts/mask_xor.py, the trial's GDS against the core's"),
        ("simulations/mbist.log", f"{own}/mbist_ixt.mbist.log",
         "make own-mbist_ixt: the chip testbench's mbist run on the core's final netlist"),
        ("simulations/ixt.log", f"{own}/mbist_ixt.ixt.log",
         "make own-mbist_ixt: the chip testbench's ixt run on the core's final netlist"),
    ]
    items += [(f"maps/{name}", f"{own}/{name}",
               "make own-ir_drop: scripts/own_ir_drop.py" if name.startswith("ir_drop")
               else "make own-current_density: scripts/own_current_density.py")
              for name in map_names((core_level, chip_level))]
    return items


def report_inputs(level, report_path, options):
    """Each input that the sign-off recorded, with its path in this build and whether it still matches."""
    with open(report_path) as stream:
        report = json.load(stream)
    places = {"build/core/": options.core + "/", "build/chip/": options.chip + "/",
              "build/signoff/": options.signoff + "/"}
    found = []
    for recorded, digest in sorted(report.get("inputs", {}).items()):
        path = recorded
        for prefix, place in places.items():
            if recorded.startswith(prefix) and not os.path.isfile(recorded):
                path = place + recorded[len(prefix):]
        state = "missing" if not os.path.isfile(path) else "same" if sha256(path) == digest else "changed"
        found.append((level, recorded, path, state))
    return report, found


def main():
    parser = argparse.ArgumentParser()
    for name in ("out", "core", "chip", "signoff", "own", "padlist"):
        parser.add_argument(f"--{name}", required=True)
    parser.add_argument("--release", default="1.4")
    parser.add_argument("--core-level", default="agadez_core")
    parser.add_argument("--chip-level", default="agadez_chip")
    parser.add_argument("--chip-gds", default="")
    parser.add_argument("--die-png", default="")
    options = parser.parse_args()

    items = deliverables(options)
    missing = [source for _, source, _ in items if not os.path.isfile(source)]
    missing += [f"{options.own}/{check}.txt" for check in OWN_CHECKS if not os.path.isfile(f"{options.own}/{check}.txt")]
    if missing:
        fail("missing input (make signoff builds the layouts, the sign-off's output and the own checks): "
             + ", ".join(missing))

    # The sign-off must have judged exactly the layouts that go out. Its netlists and parasitics come
    # from the same finished run as its report, since the snapshot copies them together.
    problems, sources_changed, verdicts = [], [], []
    for level in (options.core_level, options.chip_level):
        report, inputs = report_inputs(level, f"{options.signoff}/{level}/report.json", options)
        if not inputs:
            problems.append(f"{level}: the sign-off's report lists no inputs")
        for _, recorded, path, state in inputs:
            if state == "same":
                continue
            if recorded.startswith("build/"):
                problems.append(f"{level}: {path} is {state} since the sign-off read it as {recorded}")
            else:
                sources_changed.append(f"{level}: {recorded} {state}")
        failed = sorted(name for name, check in report["checks"].items() if check.get("status") == "fail")
        opened = sorted(name for name, check in report["checks"].items() if check.get("status") == "open")
        passed = sum(check.get("status") == "pass" for check in report["checks"].values())
        text = f"{level} {report.get('verdict')}: {passed} passed"
        if failed:
            text += "; failed: " + ", ".join(failed)
        if opened:
            text += "; open: " + ", ".join(opened)
        verdicts.append(text + f" (sign-off {report.get('version')}, report sha256 "
                        f"{sha256(options.signoff + '/' + level + '/report.json')})")
    with open(options.padlist) as stream:
        pads = sum(1 for line in stream if line[:1].isdigit())
    if pads != 70:
        problems.append(f"{options.padlist} lists {pads} pads, not 70")
    if problems:
        fail("not a consistent set:\n  " + "\n  ".join(problems))

    # copy, then hash the copies
    if os.path.isdir(options.out):
        shutil.rmtree(options.out)
    rows = []
    for target, source, how in items:
        path = os.path.join(options.out, target)
        os.makedirs(os.path.dirname(path), exist_ok=True)
        shutil.copyfile(source, path)
        rows.append((target, source, how))
    own_path = os.path.join(options.out, "reports/own_checks.txt")
    with open(own_path, "w") as stream:
        for check in OWN_CHECKS:
            with open(f"{options.own}/{check}.txt") as verdict:
                stream.write(verdict.read())
    rows.append(("reports/own_checks.txt", f"{options.own}/NAME.txt",
                 "make own-checks: the verdict of each own check, joined"))

    commit = git("rev-parse", "HEAD").strip()
    changes = [line for line in git("status", "--porcelain").splitlines() if line.strip()]
    lines = [f"# Agadez-TM release {options.release} hand-off, written by scripts/handoff_manifest.py (make handoff)",
             f"# commit {commit}" + (f", with {len(changes)} uncommitted changes in the checkout" if changes else ""),
             ]
    lines += [f"#   {change}" for change in changes]
    lines += [f"# sign-off verdict {text}" for text in verdicts]
    lines += ["# every layout input that the sign-off recorded matches the file delivered here"]
    if sources_changed:
        lines += [f"# source changed since the sign-off read it: {text}" for text in sources_changed]
    else:
        lines += ["# every source file that the sign-off recorded matches the checkout (it records the top SDC files"
                  " of each mode, not the parts that they source)"]
    lines += ["#", "# sha256\tbytes\tfile\tsource\tmade by"]
    sums = []
    for target, source, how in rows:
        path = os.path.join(options.out, target)
        digest = sha256(path)
        lines.append(f"{digest}\t{os.path.getsize(path)}\t{target}\t{source}\t{how}")
        sums.append(f"{digest}  {target}")
    with open(os.path.join(options.out, "MANIFEST.tsv"), "w") as stream:
        stream.write("\n".join(lines) + "\n")
    with open(os.path.join(options.out, "SHA256SUMS"), "w") as stream:
        stream.write("\n".join(sums) + "\n")
    for text in verdicts:
        print(f"handoff: {text}")
    if sources_changed:
        print("handoff: sources changed since the sign-off read them: " + "; ".join(sources_changed))
    print(f"handoff: {len(rows)} files in {options.out}, listed in {options.out}/MANIFEST.tsv")


main()
