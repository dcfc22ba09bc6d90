# Take the reset off xbar_phase, a control output of the crossbar port
s/xbar_phase <= 1'b0;/xbar_phase <= xbar_phase;/
