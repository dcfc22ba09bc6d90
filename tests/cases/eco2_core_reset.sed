# ADAPTIVE_OFF cleared by the clk_div4 domain reset, which a core reset also holds
s/if (port_reset) begin/if (reset_div4) begin/
