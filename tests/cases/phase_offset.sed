# Load the phase counter with 3 in place of 2 from the strobe, one cycle ahead of the root
s/phase <= 2'd2;/phase <= 2'd3;/
