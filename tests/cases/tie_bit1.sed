# Split a tie by flow ID bit 1, the low bit of the bank's row register
s/{credit_path1, header_bank_5}/{credit_path1, (header_bank_5 ? bank_row_5[1][0] : bank_row_5[0][0])}/
