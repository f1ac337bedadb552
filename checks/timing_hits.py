"""Judge the timing-check hits of one timed netlist run of the TAP test.

A hit may stand only where a synchronizer takes it by design:
- any check at a synchronizer's first stage, whose data comes from another clock or from an
  asynchronous input;
- the removal or recovery check of the asynchronous reset at any stage of a synchronizer. Every
  stage takes that reset, which is asynchronous to the clock, and while it is asserted each later
  stage's data is the earlier stage's reset value, so a later stage holds its value whichever edge
  the release is taken on.
Every other hit fails, as does a missing report or a line that can't be read.

usage: timing_hits.py CORNER VIOLATIONS_FILE
"""
import re
import sys

FIRST_STAGE = re.compile(r"_sync\.meta(\[\d+\])?\$")
SYNC_STAGE = re.compile(r"_sync\.(meta|q)(\[\d+\])?\$")
RESET_RELEASE_CHECKS = ("$removal", "$recovery")
FIELDS = ["t", "instance", "cell", "check", "t_ref", "t_event", "limit", "short_by"]


def verdict(corner, total, outside, text):
    print(f"tap_timing_checks {corner} corner: {total} violations, {outside} of them outside the first stages "
          f"of synchronizers and their reset release{text} {'FAIL' if outside or text else 'PASS'}")


def main():
    corner, path = sys.argv[1], sys.argv[2]
    try:
        lines = open(path).read().splitlines()
    except OSError:
        print(f"tap_timing_checks {corner} corner: no report of the timing checks FAIL")
        return 1
    if not lines or lines[0].split("\t") != FIELDS:
        print(f"tap_timing_checks {corner} corner: the report {path} has no header line FAIL")
        return 1
    total = outside = allowed_release = 0
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(FIELDS):
            verdict(corner, total, outside, f"; line {number} of {path} unread")
            return 1
        hit = dict(zip(FIELDS, fields))
        total += 1
        instance, check = hit["instance"], hit["check"]
        if FIRST_STAGE.search(instance):
            continue
        if SYNC_STAGE.search(instance) and check in RESET_RELEASE_CHECKS:
            allowed_release += 1
            continue
        outside += 1
        if outside <= 5:
            print(f"  {instance} {check} short by {hit['short_by']}")
    if allowed_release:
        print(f"  {allowed_release} reset-release hits ({', '.join(RESET_RELEASE_CHECKS)}) at later synchronizer stages")
    verdict(corner, total, outside, "")
    return 1 if outside else 0


if __name__ == "__main__":
    sys.exit(main())
