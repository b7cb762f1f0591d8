# FLOW CONSTRAINTS AFTER THE TREE
# The tree's hooks, the repairs and the ECO read sign-off's func constraints
# as they are.
source constraints/ore.func.sdc
