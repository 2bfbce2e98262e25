# Mbira-JCR clock tree
# The tree is built in the next step of the flow. Until then placement ends with ideal clocks, and the
# constraints are read again here with ::clock_tree_built set once the tree exists.
