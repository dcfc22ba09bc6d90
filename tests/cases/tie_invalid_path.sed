# Take the tie out of the valid test of path 1, so that a tie can choose a path that is not valid
s/= route_valid\[1\] & (~route_valid\[0\] | ({credit_path1, header_bank_5} > {credit_path0, 1'b0}));/= (route_valid[1] \& (~route_valid[0] | (credit_path1 > credit_path0))) | ((credit_path1 == credit_path0) \& header_bank_5);/
