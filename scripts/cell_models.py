#!/usr/bin/env python3
import re
import sys
from pathlib import Path

source_dir, target = Path(sys.argv[1]), Path(sys.argv[2])
files = sorted(source_dir.glob("asap7sc7p5t_*_RVT_TT_*.v"))
if len(files) != 5:
    sys.exit(f"cell_models: expected the five RVT model files in {source_dir}, found {len(files)}")

# tap, fill and decap cells have no logic, and the kit gives them empty modules
files.append(source_dir / "empty.v")

modules, primitives = [], {}
for path in files:
    text = path.read_text()
    for body in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.S | re.M):
        primitives.setdefault(body.split()[1], body)
    modules += re.findall(r"^module\b.*?^endmodule\b", text, re.S | re.M)

# A flop output 10 ps late keeps a zero-delay clock tree from racing the next flop of a chain.
delayed = [re.sub(r"\bbuf \((QN?), (int_fwire_IQN?)\);", r"buf #0.01 (\1, \2);", body) for body in modules]

with target.open("w") as out:
    out.write("// made by scripts/cell_models.py from the kit's RVT models\n`timescale 1ns/10ps\n")
    out.write("\n".join(primitives.values()) + "\n")
    for flavour in ("R", "L", "SL"):
        for body in delayed:
            out.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", body) + "\n")
print(f"cell_models: {len(modules)} cells in 3 flavours, {len(primitives)} primitives")
