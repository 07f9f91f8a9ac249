# Deliberate test bug: one net of a SPEF file gets its capacitances multiplied.
import re
import sys
from pathlib import Path

path, net, factor = Path(sys.argv[1]), sys.argv[2], float(sys.argv[3])
lines = path.read_text().splitlines(keepends=True)
index = next(line.split()[0] for line in lines if line.split()[1:] == [net])

scaled = 0
inside = False
for number, line in enumerate(lines):
    fields = line.split()
    if fields[:2] == ["*D_NET", index]:
        inside = True
        lines[number] = f"*D_NET {index} {float(fields[2]) * factor:g}\n"
    elif inside and fields[:1] == ["*RES"]:
        break
    elif inside and len(fields) in (3, 4) and re.fullmatch(r"\d+", fields[0]):
        lines[number] = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:g}"]) + "\n"
        scaled += 1

if not scaled:
    sys.exit(f"no capacitance of {net} in {path}")
path.write_text("".join(lines))
print(f"{scaled} capacitances of {net} multiplied by {factor:g}")
