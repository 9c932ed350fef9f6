#!/usr/bin/env python3
# ============================================================================
# eco_nets_def.py : routed DEF cut down to a list of nets
# ============================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--nets", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()

wanted = {line.strip() for line in open(args.nets) if line.strip()}
text = open(args.def_file).read()
start = re.search(r"^NETS \d+ ;", text, re.M)
end = text.find("END NETS", start.end())
if not start or end < 0:
    sys.exit("eco_nets_def: no NETS section in %s" % args.def_file)

kept = [match.group(0) for match in re.finditer(r"^ *- (\S+).*?;\s*$", text[start.end():end], re.M | re.S)
        if match.group(1).replace("\\", "") in {name.replace("\\", "") for name in wanted}]
if len(kept) != len(wanted):
    sys.exit("eco_nets_def: %d of %d nets found" % (len(kept), len(wanted)))
with open(args.output, "w") as stream:
    stream.write(text[:start.start()] + "NETS %d ;\n" % len(kept) + "\n".join(kept) + "\n" + text[end:])
