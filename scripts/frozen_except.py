import argparse
import re
import sys

# rewrites the frozen table's except list of a sign-off configuration from a list of names
# that a change wrote (one a line), after the names given with --also
parser = argparse.ArgumentParser()
parser.add_argument("config")
parser.add_argument("names", nargs="+")
parser.add_argument("--also", action="append", default=[])
arguments = parser.parse_args()

listed = []
for path in arguments.names:
    listed += [line.strip() for line in open(path) if line.strip()]
listed = sorted(set(listed))
names = arguments.also + listed
items = ",\n".join(f'  "{name}"' for name in names)
text = open(arguments.config).read()
text, count = re.subn(r"except = \[[^\]]*\]", lambda match: f"except = [\n{items},\n]", text)
if count != 1:
    sys.exit(f"{arguments.config}: no single except list to rewrite")
open(arguments.config, "w").write(text)
print(f"{arguments.config}: {len(listed)} names from the change and {len(arguments.also)} more excepted")
