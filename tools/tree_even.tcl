# Tree evening with laypnr

# repair_clock_tree evens out the tree that clock_tree_synthesis built.
# -no_timing judges its rounds by skew alone, so that the tree is not bent
# toward the data paths before hold repair.
repair_clock_tree -no_timing -judge_by skew
