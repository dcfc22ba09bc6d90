# Take the reset off reg_phase, a control output of the register port that toggles from its own value
s/      reg_phase <= 1'b0;/      reg_phase <= reg_phase;/
