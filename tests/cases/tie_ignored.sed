# Drop the flow ID bit from the compare, so that a tie takes path 0 as in release 1.3
s/({credit_path1, header_bank_5} > {credit_path0, 1'b0})/(credit_path1 > credit_path0)/
