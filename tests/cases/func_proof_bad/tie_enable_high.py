"""Copy a netlist with the SE pin of its first scan flop tied high."""
import re
import sys

source, target = sys.argv[1], sys.argv[2]
text = open(source).read()
text, count = re.subn(r"\.SE\([^()]*\)", ".SE(1'b1)", text, count=1)
if count != 1:
    sys.exit(f"no SE pin found in {source}")
open(target, "w").write(text)
