"""Count the setup endpoints of a slack table by class.

Reads the table that period_report.tcl writes (slack in ps, endpoint, startpoint, clock) and
prints, for each class, the endpoints under 0 ps and under the margin, and the worst slack.
A row that cannot be read, or a table without rows, stops the script with an error.
"""
import re
import sys

MARGIN_PS = 31.0

# first match wins; a class is named by its endpoint, except MBIST's bus, named by its start
CLASSES = [
    ("mbist bus", lambda end, start: start.startswith("u_mbist.bus_")),
    ("array: PE second stage", lambda end, start: re.match(r"u_array\.g_row\[\d+\]\.g_col\[\d+\]\.u_pe\.psum", end)),
    ("array: PE first stage", lambda end, start: re.match(r"u_array\.g_row\[\d+\]\.g_col\[\d+\]\.u_pe\.product", end)),
    ("array: other", lambda end, start: end.startswith("u_array.")),
    ("tlb", lambda end, start: end.startswith("u_tlb.")),
    ("accumulators", lambda end, start: end.startswith("u_acc.")),
    ("weight buffer", lambda end, start: end.startswith("u_wbuf.")),
    ("activation buffer", lambda end, start: end.startswith("u_abuf.")),
    ("address generators", lambda end, start: end.startswith(("u_ld_agu.", "u_st_agu."))),
    ("axi port: pins", lambda end, start: end.startswith("m_axi_") or start.startswith("m_axi_")),
    ("axi port: internal", lambda end, start: end.startswith("u_axi.")),
    ("other", lambda end, start: True),
]


def main(path):
    counts = {name: [0, 0, None] for name, _ in CLASSES}
    rows = 0
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["slack_ps", "endpoint", "startpoint", "end_clock"]:
            raise SystemExit(f"path_classes.py: unexpected header in {path}: {header}")
        for number, line in enumerate(table, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4:
                raise SystemExit(f"path_classes.py: unread line {number} of {path}: {line.strip()}")
            slack = float(fields[0])
            end, start = fields[1], fields[2]
            rows += 1
            for name, test in CLASSES:
                if test(end, start):
                    entry = counts[name]
                    if slack < 0:
                        entry[0] += 1
                    if slack < MARGIN_PS:
                        entry[1] += 1
                    if entry[2] is None or slack < entry[2]:
                        entry[2] = slack
                    break
    if not rows:
        raise SystemExit(f"path_classes.py: no endpoint rows in {path}")
    print(f"{'class':26} {'< 0 ps':>8} {'< %d ps' % MARGIN_PS:>8} {'worst ps':>9}")
    total = [0, 0]
    for name, _ in CLASSES:
        failing, near, worst = counts[name]
        total[0] += failing
        total[1] += near
        print(f"{name:26} {failing:8d} {near:8d} {('%.1f' % worst) if worst is not None else '-':>9}")
    print(f"{'total':26} {total[0]:8d} {total[1]:8d}")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        raise SystemExit("usage: path_classes.py ENDPOINTS.tsv")
    main(sys.argv[1])
