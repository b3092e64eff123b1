import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

here = Path(__file__).parent
job = here / "mutant_103.sby"
miter = here / "lane_miter.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", required=True, help="patched sources of the four-lane copy with the mutant")
parser.add_argument("--work", required=True)
parser.add_argument("--label", default="mutant 103 induction")
parser.add_argument("--timeout", type=int, default=300)
arguments = parser.parse_args()

work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
log_path = work / "sby.log"
verdict_path = work / "verdict.txt"
verdict_path.unlink(missing_ok=True)


def finish(passed, text):
    line = f"{arguments.label}: {'PASS' if passed else 'FAIL'}, {text}"
    verdict_path.write_text(line + "\n")
    print(line)
    sys.exit(0 if passed else 1)


def assertion_text(line_number):
    lines = miter.read_text().splitlines()
    return " ".join(lines[line_number - 1].split())


missing = [tool for tool in ("sby", "yosys", "yosys-smtbmc", "z3") if shutil.which(tool) is None]
if missing:
    finish(False, f"{' '.join(missing)} not installed")

depth = re.search(r"^depth\s+(\d+)", job.read_text(), re.M).group(1)

# sby and its solvers run in a process group of their own, so that a time-out ends all of them
environment = dict(os.environ, LANE_RTL=str(Path(arguments.rtl).resolve()), TMPDIR="/tmp")
command = ["sby", "-f", "-j", "2", "-d", str(work / "proof"), str(job)]
start = time.monotonic()
with open(log_path, "w") as log:
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, env=environment,
                               start_new_session=True)
    try:
        process.wait(timeout=arguments.timeout)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        finish(False, f"no answer within {arguments.timeout} s")
seconds = round(time.monotonic() - start)

log_text = log_path.read_text()
status_path = work / "proof" / "status"
status = status_path.read_text().split()[0] if status_path.exists() else "ERROR"
failed = re.search(r"failed assertion \S+ at lane_miter\.sv:(\d+)\.\S+(?: step (\d+))?", log_text)

if status == "PASS" and process.returncode == 0 and "successful proof by k-induction" in log_text:
    finish(True, f"lane 3's outputs equal with scan_en at 0 (k-induction depth {depth}, {seconds} s)")

if status == "FAIL" and failed and "returned FAIL for basecase" in log_text:
    line_number = int(failed.group(1))
    finish(False, f"a state reached from zeros breaks lane_miter.sv line {line_number} in step {failed.group(2)} "
                  f"({assertion_text(line_number)})")

if status == "UNKNOWN" and failed and "returned FAIL for induction" in log_text:
    line_number = int(failed.group(1))
    finish(False, f"the induction step breaks lane_miter.sv line {line_number}, so the invariants are too weak "
                  f"({assertion_text(line_number)})")

# a parse or elaboration error stands in the model's log, other errors in sby's own
model_log = work / "proof" / "model" / "design.log"
model_errors = re.findall(r"^.*error: .*$", model_log.read_text(), re.M) if model_log.exists() else []
sby_errors = re.findall(r"ERROR: .*$", log_text, re.M)
if model_errors:
    cause = model_errors[0].strip()
elif sby_errors:
    cause = sby_errors[0]
else:
    cause = f"sby ended as {status} (exit {process.returncode})"
finish(False, f"{cause}, see {log_path}")
