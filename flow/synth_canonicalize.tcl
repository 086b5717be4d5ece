# state registers keep the encoding that the RTL gives them: FSM extraction took over half
# an hour on the parser's packet state, and a recoded register would no longer match its
# RTL name in equivalence checks.
setattr -set fsm_encoding "\"none\"" w:*

# Small register arrays (the decoders' result sets, the deskew write pointers, the link FIFOs'
# side bits) and the solvers' constant tables become plain registers and logic here, before
# Yosys's synth script. Its memory pass would otherwise merge a register into each array's or
# table's read port and leave registers without an RTL name (a copy of each decoder's read_set,
# 18 registers in each solver). The sign-off rtl check's random runs found differences in
# cycle 0 while such registers existed, and none without them (runs/signoff4.rst).
yosys proc -norom
yosys opt
yosys wreduce
yosys peepopt
yosys opt_clean
yosys bmuxmap
yosys memory -norom -nordff
yosys opt_clean
