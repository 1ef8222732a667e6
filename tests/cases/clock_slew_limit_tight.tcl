# Clock slew limit tightened below the tree

# Hold every clock-tree pin to 40 ps, which the tree's leaf and root
# nets exceed at both corners.
set slew_limit 40
