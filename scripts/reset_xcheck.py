#!/usr/bin/env python3
# Four-state reset check

import argparse
import json
import shlex
import sys
import time
from pathlib import Path

import simulation


def main():
    parser = argparse.ArgumentParser(description="Four-state simulation of both resets from an unknown start")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--bench", default="tb/reset_xcheck_tb.sv")
    parser.add_argument("--build", required=True)
    parser.add_argument("--simulator", default="",
                        help="simulator command with {files} for the file list and {top} for the bench")
    parser.add_argument("--substitute", action="append", default=[], metavar="FILE=COPY",
                        help="simulate COPY in place of the design file FILE")
    arguments = parser.parse_args()
    started = time.time()

    # Collect the bench, the macro and clock-gate models, and the RTL
    design = json.loads(Path(arguments.design).read_text())
    substitutes = dict(item.split("=", 1) for item in arguments.substitute)
    faults = [f"{path} is no design file" for path in substitutes if path not in design["files"]]
    for path, copy in substitutes.items():
        print(f"reset-xcheck: {copy} in place of {path}")
    models = [path for path in design["bench"]["files"] if path.startswith("tb/models/")]
    sources = [arguments.bench] + models + [substitutes.get(path, path) for path in design["files"]]
    faults += [f"missing {path}" for path in sources if not Path(path).is_file()]
    if not arguments.simulator.strip():
        faults.append("no simulator command given (SIM_RUN)")
    if faults:
        for fault in faults:
            print(f"reset-xcheck: {fault}")
        print("reset-xcheck: FAIL")
        return 1

    # Write the file list and simulate
    build = Path(arguments.build)
    build.mkdir(parents=True, exist_ok=True)
    file_list = build / "files.f"
    file_list.write_text("".join(f"{Path(path).resolve()}\n" for path in sources))
    command = arguments.simulator.format(files=shlex.quote(str(file_list)), top="reset_xcheck_tb")
    print(f"reset-xcheck: {len(sources)} files, simulating: {command}", flush=True)
    status, verdict = simulation.run(command, build / "simulation.log", "reset xcheck")
    elapsed = time.time() - started
    print(f"reset-xcheck: simulation took {elapsed:.0f} s, exit {status}, log in {build / 'simulation.log'}")
    if status != 0:
        faults.append(f"simulator exit {status}")
    if verdict is not True:
        faults.append("the bench did not pass" if verdict is False else "the bench gave no verdict")

    # Report the verdict
    for fault in faults:
        print(f"reset-xcheck: fault: {fault}")
    print(f"reset-xcheck: {'FAIL' if faults else 'PASS'} ({elapsed:.0f} s)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
