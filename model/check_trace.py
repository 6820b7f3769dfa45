#!/usr/bin/env python3
# ==========================================================================
# check_trace.py: replay a testbench trace against the model
# ==========================================================================

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import txe_model  # noqa: E402

TXN = re.compile(r"^TXN (\d+) (WR|ACK|DESC|CPL|RINGIN|RINGOUT) ([0-9a-fA-F]+)$")

# Order of the kinds within one cycle. Descriptors of a cycle are applied
# before its acks, and completions before acks, so a completion in the cycle
# of the ack that retires its last packet is early.
KIND_ORDER = {"RINGOUT": 0, "RINGIN": 1, "WR": 2, "DESC": 3, "CPL": 4, "ACK": 5}


def read_trace(path):
    events = []
    bad = []
    with open(path) as log:
        for number, line in enumerate(log, 1):
            line = line.strip()
            if not line.startswith("TXN"):
                continue
            match = TXN.match(line)
            if not match:
                bad.append(f"line {number}: cannot parse '{line}'")
                continue
            cycle, kind, digits = match.groups()
            if len(digits) * 4 != txe_model.RECORD_WIDTHS[kind]:
                bad.append(f"line {number}: {kind} needs {txe_model.RECORD_WIDTHS[kind] // 4} "
                           f"hex digits, has {len(digits)}")
                continue
            events.append((int(cycle), KIND_ORDER[kind], number, kind, int(digits, 16)))
    events.sort()
    return events, bad


def main():
    if len(sys.argv) != 2:
        print("usage: check_trace.py LOG")
        print("0 passed, 1 failed")
        return 2

    try:
        events, bad = read_trace(sys.argv[1])
    except OSError as error:
        print(f"FAIL cannot read {sys.argv[1]}: {error}")
        print("0 passed, 1 failed")
        return 1

    checker = txe_model.TraceChecker()
    for line in bad:
        checker.expect("record format", False, 0, line)

    handlers = {
        "WR": checker.work_request,
        "ACK": checker.ack,
        "DESC": checker.descriptor,
        "CPL": checker.completion,
        "RINGIN": checker.ring_in,
        "RINGOUT": checker.ring_out,
    }
    for cycle, _, _, kind, value in events:
        handlers[kind](cycle, value)
    checker.latency()

    if not events:
        checker.expect("record format", False, 0, "no TXN line in the log (run with +trace)")

    passed = failed = skipped = 0
    for name in txe_model.CHECK_NAMES:
        check = checker.checks[name]
        if check.failures:
            failed += 1
            print(f"FAIL {name}: {len(check.failures)} of {check.events}")
            for text in check.failures[:10]:
                print(f"     {text}")
        elif check.events == 0:
            skipped += 1
            print(f"SKIP {name}: nothing in the trace to check")
        else:
            passed += 1
            print(f"PASS {name}: {check.events}")

    open_messages = sum(len(queue) for queue in checker.queues)
    print(f"NOTE {len(events)} transfers, {open_messages} requests without a completion at the end")
    print(f"{passed} passed, {failed} failed, {skipped} skipped")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
