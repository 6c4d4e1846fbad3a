"""Copy a flat netlist without the named output ports, their declarations and the assigns that drive them."""
import re
import sys

source, target, *names = sys.argv[1:]
text = open(source).read()
for name in names:
    pattern = re.escape(name)
    text, header = re.subn(rf",?\s*\b{pattern}\b(?=[\s,)])", "", text, count=1)
    text, declared = re.subn(rf"^\s*output\s*(\[[^\]]*\])?\s*{pattern}\s*;\n", "", text, flags=re.M)
    text = re.sub(rf"^\s*assign\s+{pattern}(\[\d+\])?\s*=.*;\n", "", text, flags=re.M)
    if not header or not declared:
        sys.exit(f"output {name} not found in {source}")
open(target, "w").write(text)
