import glob
import os
import re
import sys

FLAVORS = ("R", "L", "SL")

# The kit ships models of its RVT cells only, so each module is repeated under the LVT and SLVT names.
# Flop outputs get 20 ps, because with a zero-delay clock tree a flop could take its neighbour's new value
# on the same edge.
FLOP_DELAY_NS = "0.02"

model_dir = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
output = sys.argv[1]

primitives = {}
modules = []
for path in sorted(glob.glob(os.path.join(model_dir, "asap7sc7p5t_*_RVT_TT_*.v"))):
    text = open(path).read()
    for primitive in re.findall(r"^primitive .*?^endprimitive", text, re.M | re.S):
        primitives.setdefault(primitive.split()[1], primitive)
    modules += re.findall(r"^module .*?^endmodule", text, re.M | re.S)

with open(output, "w") as stream:
    stream.write("`timescale 1ns/10ps\n\n")
    for primitive in primitives.values():
        stream.write(primitive + "\n\n")
    for module in modules:
        module = re.sub(r"^(\s*buf) \((QN?), (int_fwire_IQN?)\);", rf"\1 #{FLOP_DELAY_NS} (\2, \3);", module, flags=re.M)
        for flavor in FLAVORS:
            stream.write("`celldefine\n")
            stream.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavor}", module, count=1))
            stream.write("\n`endcelldefine\n\n")

print(f"{len(modules)} cells in {len(FLAVORS)} flavours, {len(primitives)} primitives, to {output}")
