# ADAPTIVE_OFF never set: a write stores 0
s/adaptive_off <= access_data\[4\];/adaptive_off <= 1'b0;/
