# Force the phase counter to 2 in place of 0 at the core reset's release
s/phase <= 2'd0;/phase <= 2'd2;/
