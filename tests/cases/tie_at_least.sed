# Take path 1 on flow ID bit 0 whenever path 0 holds at least as much credit, not only as much
s/({credit_path1, header_bank_5} > {credit_path0, 1'b0})/((credit_path1 > credit_path0) | ((credit_path0 >= credit_path1) \& header_bank_5))/
