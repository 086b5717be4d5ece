import sys

chains_file, run, netlist, table_file = sys.argv[1:5]

# index, flops, inversions, clock, status as tests/scan_shift/trace.tcl writes them
chains = []
with open(chains_file) as lines:
    for line in lines:
        index, flops, inversions, clock, status = line.split()
        if status != "traced":
            sys.exit("chain %s is %s, so no table is written" % (index, status))
        polarity = "inverted" if int(inversions) % 2 else "as shifted in"
        chains.append((int(index), clock, int(flops), polarity))
if len(chains) != 16:
    sys.exit("%d chains in %s, 16 expected" % (len(chains), chains_file))

# chains of one clock, length and polarity share a row, in the order of their first chain
rows = {}
for index, clock, flops, polarity in chains:
    rows.setdefault((clock, flops, polarity), []).append(index)


def chain_names(indices):
    if len(indices) >= 3 and indices[-1] - indices[0] == len(indices) - 1:
        return "%d to %d" % (indices[0], indices[-1])
    return ", ".join(str(index) for index in indices)


title = "Scan chains (run %s)" % run if run else "Scan chains"
text = [
    ".. written by tests/scan_shift/chain_table.py (make scan-table) from the trace of %s" % netlist,
    "",
    ".. list-table:: %s" % title,
    "   :header-rows: 1",
    "   :widths: 16 16 16 52",
    "",
    "   * - Chain",
    "     - Clock",
    "     - Flops",
    "     - ``scan_out`` against ``scan_in``",
]
for (clock, flops, polarity), indices in sorted(rows.items(), key=lambda row: row[1][0]):
    text += [
        "   * - %s" % chain_names(indices),
        "     - %s" % clock,
        "     - %d%s" % (flops, " each" if len(indices) > 1 else ""),
        "     - %s" % polarity,
    ]
text += ["", "The chains hold {:,} flops.".format(sum(chain[2] for chain in chains))]

with open(table_file, "w") as table:
    table.write("\n".join(text) + "\n")
print("\n".join(text))
