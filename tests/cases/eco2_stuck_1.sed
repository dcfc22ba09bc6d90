# ADAPTIVE_OFF stuck at 1, in reset too
s/adaptive_off <= 1'b0;/adaptive_off <= 1'b1;/
s/adaptive_off <= access_data\[4\];/adaptive_off <= 1'b1;/
