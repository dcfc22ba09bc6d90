# Path selection sees ADAPTIVE_OFF two clk_core cycles late. One cycle late is not seen at any port, since the
# bit changes at clk_div4 edges, which begin phase 0, and decision cycles begin in odd phases only.
s/^  logic        credit_choice;/&\n  logic        adaptive_off_late;\n  logic        adaptive_off_later;\n\n  always_ff @(posedge clk) begin\n    adaptive_off_late  <= adaptive_off;\n    adaptive_off_later <= adaptive_off_late;\n  end/
s/(~adaptive_off & (/(~adaptive_off_later \& (/
