import re
import sys

# The slang reader leaves a black-boxed partition's generate indices as parameters on its
# instances, which OpenROAD's Verilog reader refuses. The partitions take no parameters.
path, blocks = sys.argv[1], sys.argv[2:]
text = open(path).read()
pattern = re.compile(r"\b(%s) #\(\n(?:[ \t]+\.\w+\([^\n]*\),?\n)*[ \t]*\)" % "|".join(blocks))
text, count = pattern.subn(r"\1", text)
open(path, "w").write(text)
print(f"{path}: parameters removed from {count} partition instances")
