# state registers keep the encoding that the RTL gives them: FSM extraction took over half
# an hour on the parser's packet state, and a recoded register would no longer match its
# RTL name in equivalence checks.
setattr -set fsm_encoding "\"none\"" w:*
