# Layout with one spare island taken out, a bad input of the island reach check

import argparse
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("out_file")
parser.add_argument("--island", required=True)
parser.add_argument("--lef", action="append", required=True)
args = parser.parse_args()

# Read the layout
db = odb.dbDatabase.create()
for lef in args.lef:
    odb.read_lef(db, lef)
if odb.read_def(db.getTech(), args.def_file) is None:
    sys.exit(f"drop island: {args.def_file} could not be read")
block = db.getChip().getBlock()

# Remove the island's cells and its tie net
prefix = f"spare_{args.island}_"
cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
if not cells:
    sys.exit(f"drop island: no cells named {prefix}*")
net = block.findNet(f"spare_{args.island}_tie_low")
for inst in cells:
    odb.dbInst_destroy(inst)
if net is not None:
    odb.dbNet_destroy(net)
odb.write_def(block, args.out_file)
print(f"drop island: {len(cells)} cells of island {args.island} removed, wrote {args.out_file}")
