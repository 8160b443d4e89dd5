#!/usr/bin/env python3
"""Known misses of a failed own check"""

import re
import sys


def main():
    if len(sys.argv) != 3:
        print("open_misses: usage: open_misses.py CHECK_LOG PENDING")
        return 1
    log_path, pending_path = sys.argv[1:]
    try:
        log = open(log_path).read().splitlines()
        pending = open(pending_path).read().splitlines()
    except OSError as error:
        print(f"open_misses: FAIL {error}")
        return 1

    # Own keys have no colon
    listed = {}
    for line in pending:
        fields = line.split(None, 1)
        if fields and ":" not in fields[0]:
            listed[fields[0]] = fields[1] if len(fields) > 1 else ""

    # Every failure must be listed, and the check must have finished
    if not any(re.match(r"^check: \d+ failures", line) for line in log):
        print(f"open_misses: FAIL {log_path} has no summary line, so the check did not finish")
        return 1
    failures = [line.split()[1] for line in log if re.match(r"^check \S+\s+FAIL", line)]
    if not failures:
        print(f"open_misses: FAIL {log_path} reports failures but names none")
        return 1
    status = 0
    for name in failures:
        if name in listed:
            print(f"open_misses: {name} is open: {listed[name][:100]}")
        else:
            print(f"open_misses: FAIL {name} is not on the pending list")
            status = 1
    return status


if __name__ == "__main__":
    sys.exit(main())
