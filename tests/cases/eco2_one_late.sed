# Path selection sees ADAPTIVE_OFF one clk_core cycle late
s/^  logic        credit_choice;/&\n  logic        adaptive_off_late;\n\n  always_ff @(posedge clk) begin\n    adaptive_off_late <= adaptive_off;\n  end/
s/(~adaptive_off & (/(~adaptive_off_late \& (/
