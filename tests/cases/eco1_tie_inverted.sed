# Invert the tie bit, so that flow ID bit 0 clear takes path 1
s/& header_bank_5;/\& ~header_bank_5;/
