# Take the tie term when path 0 holds at least as much credit, not only as much
s/(credit_path1 == credit_path0)/(credit_path0 >= credit_path1)/
