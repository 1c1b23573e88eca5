import argparse
import re
from pathlib import Path

parser = argparse.ArgumentParser(description="Write the kit's cell models for every threshold voltage into one file")
parser.add_argument("--models", required=True, help="folder of the kit's RVT models")
parser.add_argument("--replace", nargs="*", default=[], help="own models that replace kit modules of the same name")
parser.add_argument("--out", required=True)
args = parser.parse_args()

# KIT FILES
sources = sorted(Path(args.models).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(args.models) / "empty.v"]
if len(sources) < 6:
    raise SystemExit(f"cell_models: expected five RVT model files and empty.v in {args.models}")

replacement_text = [Path(name).read_text() for name in args.replace]
replaced = set()
for text in replacement_text:
    replaced.update(re.findall(r"^\s*module\s+(\w+)", text, re.M))

modules = []
primitives = {}
for source in sources:
    text = source.read_text()
    for primitive in re.findall(r"^primitive\b.*?^endprimitive\b", text, re.M | re.S):
        name = re.match(r"primitive\s+(\w+)", primitive).group(1)
        primitives.setdefault(name, primitive)
    modules += re.findall(r"^module\b.*?^endmodule\b", text, re.M | re.S)

# THRESHOLD VARIANTS
# The kit ships models for RVT only; LVT and SLVT cells differ in timing alone, so their
# models are the RVT ones under the other suffix.
out = ["`timescale 1ns/1ps", "`celldefine"]
out += primitives.values()
count = 0
for suffix in ("R", "L", "SL"):
    for module in modules:
        name = re.match(r"module\s+(\w+)", module).group(1)
        if not name.endswith("_ASAP7_75t_R"):
            continue
        variant = name[: -len("R")] + suffix
        if variant in replaced:
            continue
        out.append(module.replace(name, variant, 1))
        count += 1
out.append("`endcelldefine")
out += replacement_text
Path(args.out).write_text("\n\n".join(out) + "\n")
print(f"cell_models: {count} kit modules, {len(primitives)} primitives, {len(replaced)} own models in {args.out}")
