"""Write a module twice for an equivalence proof: as it stands (gold) and with one line changed (gate)."""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("module")
parser.add_argument("line", help="the exact text to change")
parser.add_argument("changed", help="the text that replaces it in the gate copy")
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.source).read()
if text.count(args.line) != 1:
    sys.exit(f"{args.source}: the text to change occurs {text.count(args.line)} times, not once")
if not re.search(rf"^module {args.module}\b", text, re.M):
    sys.exit(f"{args.source}: no module {args.module}")

# assertions are left out, as the mutant draw leaves them out
text = re.sub(r"^\s*\w+: assert property \(.*?\);\n", "", text, flags=re.M | re.S)

# other modules of the file get a suffix in each copy, so that both copies can be read together
others = [name for name in re.findall(r"^module (\w+)", text, re.M) if name != args.module]

for name, body in (("gold", text), ("gate", text.replace(args.line, args.changed))):
    for other in others:
        body = re.sub(rf"\b{other}\b", f"{other}_{name}", body)
    with open(f"{args.out}/{name}.sv", "w") as out:
        out.write(re.sub(rf"^module {args.module}\b", f"module {name}", body, flags=re.M))
