import sys

source, cut_ns, target = sys.argv[1], float(sys.argv[2]), sys.argv[3]
cut_ps = round(cut_ns * 1000)

# keep the header and every change before the cut
with open(source) as text, open(target, "w") as out:
    for line in text:
        if line.startswith("#") and int(line[1:]) >= cut_ps:
            break
        out.write(line)
