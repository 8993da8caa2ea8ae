#!/usr/bin/env python3
# ============================================================================
# reset_sync_proof.py : runs and judges the reset synchronizer proof
# ============================================================================
import argparse
import os
import re
import subprocess
import sys
import time

HERE       = os.path.dirname(os.path.abspath(__file__))
ROOT       = os.path.dirname(HERE)
SCRIPT     = os.path.join(HERE, "reset_sync_proof.tcl")
PROPERTIES = ["clear_at_once", "held_first_edge", "released_second_edge", "stages_follow_edges"]
GATE       = "AND2x2_ASAP7_75t"

PASSED     = "RESET SYNC PROOF PASSED"
FAILED     = "RESET SYNC PROOF FAILED"


def fail(message):
    print(f"{FAILED}: {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# Gate model
# ----------------------------------------------------------------------------
# The kit has Verilog for its RVT cells only, and the LVT AND gate has the
# function of its RVT twin. The model is cut from the kit at run time and
# kept under the build folder.
def write_gate_model(kit_file, target):
    try:
        text = open(kit_file).read()
    except OSError as error:
        fail(f"no kit cell models ({error})")
    match = re.search(rf"^module {GATE}_R .*?^endmodule", text, re.S | re.M)
    if not match:
        fail(f"{GATE}_R not found in {kit_file}")
    with open(target, "w") as handle:
        handle.write(f"// Cut from {kit_file} by formal/reset_sync_proof.py, LVT name\n")
        handle.write(match.group(0).replace(f"{GATE}_R", f"{GATE}_L") + "\n")


# ----------------------------------------------------------------------------
# Log
# ----------------------------------------------------------------------------
def last_trace(log):
    steps = {}
    for line in log.splitlines():
        match = re.match(r"\s+(\d+) \\(\w+)\s+\S+\s+\S+\s+(\S+)\s*$", line)
        if match:
            steps.setdefault(int(match.group(1)), {})[match.group(2)] = match.group(3)
    if not steps:
        return None, {}
    last = max(steps)
    return last, steps[last]


def judge(log, status, label, log_file):
    imported = set(re.findall(r"Import proof for assert: \\(\w+) ", log))
    missing = [name for name in PROPERTIES if name not in imported]
    if missing:
        fail(f"{label}, properties not in the proof: {' '.join(missing)} (see {log_file})")

    if "model found for base case: FAIL" in log:
        step, values = last_trace(log)
        broken = [name for name in PROPERTIES if values.get(name) == "0"]
        if not broken:
            fail(f"{label}, base case fails but the trace was not read (see {log_file})")
        for name in broken:
            print(f"{FAILED}: {label}, {name} fails at step {step}, "
                  f"edges since release {int(values.get('edges', '0'), 2)}, "
                  f"rst_pin_n {values.get('rst_pin_n')}, stage_q {values.get('stage_q')}, "
                  f"rst_sync_n {values.get('rst_sync_n')}")
        sys.exit(1)

    if "Reached maximum number of time steps" in log:
        fail(f"{label}, induction not reached within the step limit, bounded only (see {log_file})")

    lengths = re.findall(r"Base case for induction length (\d+) proven", log)
    if status != 0 or "Induction step proven: SUCCESS!" not in log or not lengths:
        fail(f"{label}, no complete proof, exit {status} (see {log_file})")
    return int(lengths[-1])


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Prove the reset synchronizer properties.")
    parser.add_argument("rtl", help="ec_reset_sync source")
    parser.add_argument("--kit", required=True, help="kit Verilog holding the RVT AND gate")
    parser.add_argument("--work", required=True, help="folder for the gate model and the log")
    parser.add_argument("--yosys", default="yosys")
    args = parser.parse_args()

    label = f"ec_reset_sync ({args.rtl}), test_mode=0"
    os.makedirs(args.work, exist_ok=True)
    gate_model = os.path.join(args.work, "and2_cell.v")
    log_file = os.path.join(args.work, "proof.log")
    write_gate_model(args.kit, gate_model)

    environment = dict(os.environ, PROOF_RTL=os.path.abspath(args.rtl), PROOF_CELLS=gate_model)
    start = time.time()
    try:
        run = subprocess.run([args.yosys, "-q", "-l", log_file, "-c", SCRIPT], cwd=ROOT,
                             env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                             text=True, timeout=600)
    except FileNotFoundError:
        fail(f"{args.yosys} is not installed")
    except subprocess.TimeoutExpired:
        fail(f"{label}, no answer within 600 s")
    seconds = time.time() - start

    try:
        log = open(log_file).read()
    except OSError:
        fail(f"{label}, no log, exit {run.returncode}: {run.stdout.strip()[-300:]}")
    length = judge(log, run.returncode, label, log_file)
    print(f"{PASSED}: {label}, clear, hold and release by induction "
          f"(length {length}, {len(PROPERTIES)} assertions, {seconds:.1f} s)")


if __name__ == "__main__":
    main()
