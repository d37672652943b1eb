#!/usr/bin/env python3
# Ring read proof runner

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

PROPERTIES = {
    "p1_no_access_after_read": "P1",
    "p2_capture_second_edge": "P2",
}
COVERS = ["reach_capture", "reach_write_after_read", "reach_reset_after_read"]
BANKS = range(4)
JOB = "formal/ring_read.sby"


def say(message):
    print(f"proof: {message}", flush=True)


def run_sby(rtl, prefix, tasks):
    environment = dict(os.environ, PROOF_RTL=rtl)
    command = ["sby", "-f", "-j", str(len(tasks)), "--prefix", prefix, JOB] + tasks
    say(" ".join(command))
    process = subprocess.Popen(command, env=environment, stdout=subprocess.PIPE,
                               stderr=subprocess.STDOUT, text=True)
    with open(prefix + ".log", "w") as log:
        for line in process.stdout:
            log.write(line)
            # Show the steps and results, not the copies and solver statistics
            if re.search(r"\] (Copy|engine_\d+: +\d+ :|engine_\d+: \S+ += )", line):
                continue
            print(line.rstrip(), flush=True)
    return process.wait()


def statuses(workdir):
    # Read the latest status of every property from the job's database
    result = subprocess.run(["sby", "--statusfmt", "jsonl", "--latest", workdir],
                            capture_output=True, text=True)
    found = {}
    for line in result.stdout.splitlines():
        if not line.startswith("{"):
            continue
        entry = json.loads(line)
        match = re.search(r"g_bank\[(\d)\]\.u_bank \.(\w+)$", entry["name"])
        if match:
            found[(match[2], int(match[1]))] = entry
    return found


def edge(entry):
    # The clock is low at step 0 and rises at every odd step
    return (int(entry["depth"]) + 1) // 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--expect", choices=["pass", "P1", "P2"], required=True)
    arguments = parser.parse_args()

    if shutil.which("sby") is None or shutil.which("yosys") is None:
        say("FAIL: sby and yosys must be installed")
        return 1
    if not os.path.isfile(os.path.join(arguments.rtl, "rpl_ring.sv")):
        say(f"FAIL: no rpl_ring.sv in {arguments.rtl}")
        return 1
    os.makedirs(arguments.work, exist_ok=True)
    prefix = os.path.join(arguments.work, "ring_read")
    tasks = ["proof", "reach"] if arguments.expect == "pass" else ["proof"]

    # Run the proof, and the covers on the good tree
    say(f"sources {arguments.rtl}, expecting {arguments.expect}")
    start = time.monotonic()
    returncode = run_sby(arguments.rtl, prefix, tasks)
    seconds = time.monotonic() - start
    say(f"sby finished with code {returncode} after {seconds:.1f} s (engine abc pdr)")

    # Judge every property of every bank
    say("clock edges count from 1, the first rising edge, which falls in reset")
    proof = statuses(prefix + "_proof")
    errors = []
    failed = set()
    for name, label in PROPERTIES.items():
        wanted = "FAIL" if label == arguments.expect else "PASS"
        for bank in BANKS:
            entry = proof.get((name, bank))
            status = entry["status"] if entry else "missing"
            if status == "PASS":
                say(f"{label} {name} bank {bank}: proved")
            elif status == "FAIL":
                failed.add(label)
                say(f"{label} {name} bank {bank}: FAILED at clock edge {edge(entry)} "
                    f"(step {entry['depth']}), trace {entry['trace']}")
            if status != wanted:
                errors.append(f"{label} bank {bank} is {status}, expected {wanted}")

    # Check that the reads, writes and resets that the properties speak of happen
    if "reach" in tasks:
        reach = statuses(prefix + "_reach")
        for name in COVERS:
            for bank in BANKS:
                entry = reach.get((name, bank))
                if entry is None or entry["status"] != "PASS":
                    errors.append(f"cover {name} bank {bank} not reached")
                else:
                    say(f"cover {name} bank {bank}: reached at clock edge {edge(entry)}")

    if arguments.expect == "pass" and returncode != 0:
        errors.append(f"sby returned {returncode}")
    for error in errors:
        say(f"FAIL: {error}")
    if errors:
        return 1
    if failed:
        say(f"PASS: the proof fails on {', '.join(sorted(failed))} as expected ({seconds:.1f} s)")
    else:
        say(f"PASS: P1 and P2 proved on all four banks ({seconds:.1f} s)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
