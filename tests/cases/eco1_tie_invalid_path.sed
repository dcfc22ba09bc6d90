# Take the valid test of path 1 out of the tie term, so that a tie can choose a path that is not valid
s/assign credit_tie    = route_valid\[1\] & /assign credit_tie    = /
