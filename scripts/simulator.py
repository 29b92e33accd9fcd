# Simulator launch

import os
import re
import shlex
import subprocess
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SUMMARY = re.compile(r"\s*(\d+) passed, (\d+) failed\s*")


class SimulatorError(Exception):
    pass


def command(files, top, gate_level):
    # Take the simulator from the make include, so that no script names a tool
    template = os.environ.get("SIM_RUN", "").strip()
    if not template:
        raise SimulatorError("SIM_RUN is not set (it gives the simulator's command, with {files} and {top})")
    if "{files}" not in template or "{top}" not in template:
        raise SimulatorError(f"SIM_RUN has no {{files}} or {{top}} in it: {template}")
    words = shlex.split(template.replace("{files}", str(files)).replace("{top}", top))
    if gate_level:
        words += shlex.split(os.environ.get("SIM_GATE_OPTIONS", ""))
    return words


def run(words, log_path, prefix):
    # Log every line, echo the bench's own lines and errors, and keep its closing count
    summary = None
    with open(log_path, "w") as log:
        process = subprocess.Popen(words, cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            log.write(line)
            if line.startswith(prefix) or "rror" in line:
                print(line.rstrip(), flush=True)
            match = SUMMARY.fullmatch(line)
            if match:
                summary = (int(match.group(1)), int(match.group(2)))
        code = process.wait()
    return code, summary
