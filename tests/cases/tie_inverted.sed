# Invert the tie bit, so that flow ID bit 0 clear takes path 1
s/{credit_path1, header_bank_5}/{credit_path1, ~header_bank_5}/
