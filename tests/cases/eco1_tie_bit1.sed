# Split a tie by flow ID bit 1, the low bit of the bank's row register
s/& header_bank_5;/\& (header_bank_5 ? bank_row_5[1][0] : bank_row_5[0][0]);/
