#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# run_formal.py
# Builds and runs the mutant proofs of the slice and the top
# ----------------------------------------------------------------------------

import argparse
import pathlib
import shutil
import subprocess
import sys

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
RTL = ROOT / "rtl"

SLICE_FILES = [
    "cmb_pkg.sv",
    "cmb_slice.sv",
    "cmb_slice_inq.sv",
    "cmb_slice_tags.sv",
    "cmb_slice_miss.sv",
    "cmb_slice_pipe.sv",
    "cmb_slice_ret.sv",
    "cmb_clock_gate.sv",
]

CUT_FILES = [
    "cmb_slice_fill_cut.sv",
    "cmb_slice_mreq_cut.sv",
    "icg_blackbox.sv",
]

PROBES = [
    "queue_empty",
    "ret_empty",
    "pipe_idle",
    "u_miss.merge_sel",
    "u_pipe.start_fill",
    "u_pipe.start_lookup",
    "alloc",
    "merge",
    "ret_reserve",
]

# Job file, task and the status that it must end with
RUNS = [
    ("slice_monitor.sby", "m15_prove",           "PASS"),
    ("slice_monitor.sby", "m15_no_fill_rule",    "FAIL"),
    ("slice_monitor.sby", "m15_witness_differs", "FAIL"),
    ("slice_monitor.sby", "m15_witness_read",    "FAIL"),
    ("slice_monitor.sby", "m27_prove",           "PASS"),
    ("slice_monitor.sby", "m27_no_fill_rule",    "FAIL"),
    ("slice_miter.sby",   "m27_no_fill_rule",    "FAIL"),
    ("holdoff_unit.sby",  "m93_unit_prove",      "PASS"),
    ("holdoff_unit.sby",  "m93_unit_no_rule",    "FAIL"),
    ("holdoff_unit.sby",  "m93_unit_witness",    "FAIL"),
    ("holdoff_miter.sby", "m93_witness",         "FAIL"),
    ("holdoff_miter.sby", "m93_fast_host",       "FAIL"),
    ("holdoff_miter.sby", "m93_empty_bmc",       "PASS"),
]

# RTL of the top's command path, read as written by the proof of mutant 93
HOLDOFF_FILES = [
    "cmb_pkg.sv",
    "cmb_sync.sv",
    "cmb_reset_ctrl.sv",
    "cmb_clock_gate.sv",
    "cmb_async_fifo.sv",
    "cmb_cmd_fifo.sv",
    "cmb_host_if.sv",
    "cmb_splitter.sv",
]


def run(command, log, folder=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=folder).returncode


def build_unit(build, name, mutant_dir, module, probes):
    files = []
    for file in SLICE_FILES:
        mutated = mutant_dir / file if mutant_dir else None
        files.append(str(mutated if mutated and mutated.exists() else RTL / file))
    files += [str(HERE / file) for file in CUT_FILES]

    flat = build / "units" / f"{name}.flat.il"
    script = (f"read_slang --ignore-assertions --no-implicit-memories --top cmb_slice {' '.join(files)}; "
              f"hierarchy -top cmb_slice; proc; opt_clean; write_rtlil {flat}")
    if run(["yosys", "-q", "-p", script], build / "units" / f"{name}.log") != 0:
        sys.exit(f"elaboration of {name} failed")

    command = [sys.executable, str(HERE / "prepare_unit.py"), str(flat),
               str(build / "units" / f"cmb_slice_{name}.il"), module,
               str(build / "units" / f"{name}.map.svh")]
    for probe in probes:
        command += ["--probe", probe]
    if subprocess.run(command).returncode != 0:
        sys.exit(f"preparation of {name} failed")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("build", nargs="?", default="build/formal", type=pathlib.Path)
    args = parser.parse_args()
    build = args.build.resolve()

    # Units
    for folder in ("units", "src", "mutants"):
        (build / folder).mkdir(parents=True, exist_ok=True)
    build_unit(build, "orig", None, "cmb_slice_orig", PROBES)
    shutil.copy(build / "units" / "orig.map.svh", build / "units" / "state_map.svh")
    for mutant in ("m27",):
        mutant_dir = build / "mutants" / mutant
        if subprocess.run([sys.executable, str(HERE / "mutate.py"), mutant, str(RTL), str(mutant_dir)]).returncode != 0:
            sys.exit(f"mutation {mutant} failed")
        build_unit(build, mutant, mutant_dir, "cmb_slice_mut", [])

    # Top mutant 93 beside the splitter, as a module of its own
    if subprocess.run([sys.executable, str(HERE / "mutate.py"), "m93", str(RTL), str(build / "src")]).returncode != 0:
        sys.exit("mutation m93 failed")

    # Job files and sources
    for file in HOLDOFF_FILES:
        shutil.copy(RTL / file, build / "src")
    for file in ("slice_monitor.sv", "slice_miter.sv", "slice_monitor.sby", "slice_miter.sby",
                 "icg_model.sv", "holdoff_core.sv", "holdoff_check.sv", "holdoff_unit.sv",
                 "holdoff_miter.sby", "holdoff_unit.sby"):
        shutil.copy(HERE / file, build / ("src" if file.endswith(".sv") else "."))

    # Runs, one solver at a time
    failures = 0
    for job, task, expected in RUNS:
        folder = build / f"{pathlib.Path(job).stem}_{task}"
        run(["sby", "-f", job, task], build / f"{pathlib.Path(job).stem}_{task}.log", build)
        status_file = folder / "status"
        status = status_file.read_text().split()[0] if status_file.exists() else "ERROR"
        verdict = "ok" if status == expected else "UNEXPECTED"
        if status != expected:
            failures += 1
        print(f"{job:18} {task:20} {status:6} expected {expected:5} {verdict}")

    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
