"""Print the RTL files of a design description, one a line, as a file list for synthesis and simulation."""
import argparse
import json

parser = argparse.ArgumentParser()
parser.add_argument("design")
args = parser.parse_args()
with open(args.design) as handle:
    design = json.load(handle)
for name in design["files"]:
    print(name)
