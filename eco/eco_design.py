import argparse
import json

parser = argparse.ArgumentParser(description="design description of a patched copy of the RTL and bench")
parser.add_argument("--design", required=True)
parser.add_argument("--source", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

design = json.load(open(args.design))
design["files"] = [args.source + "/" + name for name in design["files"]]
design["bench"]["files"] = [args.source + "/" + name for name in design["bench"]["files"]]

json.dump(design, open(args.out, "w"), indent=2)
