"""Elaboration at each lane count"""

import argparse
import os
import re
import subprocess
import sys
import time

GUARD = re.compile(r"\$(?:error|fatal)\s*\((?:\s*\d+\s*,)?\s*\"([^\"]*LANES[^\"]*)\"")


def guard_messages(file_list):
    """Fixed text of each elaboration error in the RTL that names LANES"""
    messages = []
    with open(file_list) as handle:
        sources = [line.strip() for line in handle if line.strip() and not line.startswith(("#", "//"))]
    for source in sources:
        with open(source) as handle:
            for text in GUARD.findall(handle.read()):
                fixed = text.split("%")[0].strip()
                if len(fixed) >= 8:
                    messages.append(fixed)
    return messages


def run(name, command, log):
    start = time.time()
    with open(log, "w") as handle:
        status = subprocess.run(command, shell=True, stdout=handle, stderr=subprocess.STDOUT).returncode
    with open(log) as handle:
        output = handle.read()
    return status, output, time.time() - start


def first_lines(output, count=3):
    lines = [line for line in output.splitlines() if re.search(r"error|warning", line, re.I)]
    return lines[:count] or output.splitlines()[-count:]


def main():
    parser = argparse.ArgumentParser(description="Elaborate the RTL at legal and illegal lane counts")
    parser.add_argument("--files", required=True, help="RTL file list")
    parser.add_argument("--work", required=True, help="folder for logs and outputs")
    parser.add_argument("--good", nargs="+", default=["8", "4"], help="lane counts that must elaborate")
    parser.add_argument("--bad", nargs="+", default=["6"], help="lane counts that must be refused")
    args = parser.parse_args()

    tools = {}
    for step, variable in (("synthesis", "LANES_ELABORATE"), ("lint", "LANES_LINT")):
        template = os.environ.get(variable, "")
        if "{lanes}" not in template:
            print(f"lanes: FAIL: {variable} gives no {step} command with {{lanes}}")
            return 1
        tools[step] = template
    os.makedirs(args.work, exist_ok=True)

    try:
        messages = guard_messages(args.files)
    except OSError as error:
        print(f"lanes: FAIL: {error}")
        return 1
    if not messages:
        print(f"lanes: FAIL: no source of {args.files} stops elaboration with a message that names LANES")
        return 1
    print(f"lanes: the RTL refuses other lane counts with {len(messages)} messages, such as \"{messages[0]}\"")

    failures = []
    for lanes in args.good + args.bad:
        legal = lanes in args.good
        for step, template in tools.items():
            log = os.path.join(args.work, f"{step}_{lanes}.log")
            command = template.replace("{lanes}", lanes)
            status, output, seconds = run(step, command, log)
            refused = status != 0
            at_guard = [message for message in messages if message in output]
            if legal and not refused:
                print(f"lanes: LANES={lanes}, {step}: elaborates ({seconds:.1f} s)")
            elif legal:
                print(f"lanes: LANES={lanes}, {step}: refused (exit {status}), see {log}")
                for line in first_lines(output):
                    print(f"lanes:     {line.strip()}")
                failures.append(f"LANES={lanes} does not pass {step}")
            elif refused and at_guard:
                print(f"lanes: LANES={lanes}, {step}: refused as it should be, with \"{at_guard[0]}\"")
            elif refused:
                print(f"lanes: LANES={lanes}, {step}: refused (exit {status}), but not by the LANES check, see {log}")
                for line in first_lines(output):
                    print(f"lanes:     {line.strip()}")
                failures.append(f"LANES={lanes} is refused by {step} for another reason than its lane count")
            else:
                print(f"lanes: LANES={lanes}, {step}: elaborates, but it should be refused")
                failures.append(f"LANES={lanes} elaborates in {step}")

    for failure in failures:
        print(f"lanes: {failure}")
    print(f"lanes: {'FAIL' if failures else 'PASS'}, {len(failures)} faults")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
