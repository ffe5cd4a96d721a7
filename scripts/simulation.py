# Simulator run with echoed progress

import collections
import subprocess

ERROR_ECHO = 10
TAIL_LINES = 5


def run(command, log_path, prefix):
    """Run a simulation command, echo the bench's own lines, and return the exit code and the bench's verdict"""
    verdict = None
    errors = 0
    last = collections.deque(maxlen=TAIL_LINES)
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(command, shell=True, stdout=subprocess.PIPE,
                                       stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"{prefix}: the simulator did not start: {error}", flush=True)
            return 127, None
        for line in process.stdout:
            log.write(line)
            text = line.rstrip()
            last.append(text)
            if text.startswith(prefix + ":"):
                print(text, flush=True)
                if text.endswith("BENCH PASS"):
                    verdict = True
                elif "BENCH FAIL" in text:
                    verdict = False
            elif "error" in text.lower() or "fatal" in text.lower():
                errors += 1
                if errors <= ERROR_ECHO:
                    print(text, flush=True)
        status = process.wait()
    if errors > ERROR_ECHO:
        print(f"{prefix}: {errors} error lines in all, see {log_path}", flush=True)

    # Show how a run without a verdict ended
    if verdict is None:
        for text in last:
            print(f"{prefix}: | {text}", flush=True)
    return status, verdict
