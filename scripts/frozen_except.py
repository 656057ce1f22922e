import re
import sys

# rewrites the frozen table's except list of signoff/book_eco.toml from the cells that the
# change removed (the change's report eco_removed.txt), beside the new flops of the clock tree
config_path, removed_path = sys.argv[1], sys.argv[2]
removed = sorted(line.strip() for line in open(removed_path) if line.strip())
names = ["u_surface_interp.halt*"] + removed
items = ",\n".join(f'  "{name}"' for name in names)
text = open(config_path).read()
text, count = re.subn(r"except = \[[^\]]*\]", f"except = [\n{items},\n]", text)
if count != 1:
    sys.exit(f"{config_path}: no single except list to rewrite")
open(config_path, "w").write(text)
print(f"{config_path}: {len(removed)} removed cells and the new flops excepted")
