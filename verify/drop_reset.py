import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("output")
parser.add_argument("--register", required=True)
parser.add_argument("--value", default="1'b0")
args = parser.parse_args()

text = open(args.source).read()
pattern = re.compile(r"^\s*" + re.escape(args.register) + r"\s*<=\s*" + re.escape(args.value) + r"\s*;\s*\n", re.M)
matches = pattern.findall(text)
if len(matches) != 1:
    sys.exit(f"{args.source}: {len(matches)} reset assignments of {args.register}, expected one")
open(args.output, "w").write(pattern.sub("", text))
print(f"{args.output}: reset of {args.register} removed")
