# The stage reads the SDC that the tree session wrote, whose port budgets were computed with
# ideal clocks. The project's SDC is read again, so that they follow the built tree.
set ::clock_tree_built 1
source $::env(PROJECT_SDC_FILE)
set_propagated_clock [all_clocks]
