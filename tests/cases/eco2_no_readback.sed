# STATUS bit 4 always reads 0
s/status_read & adaptive_off/1'b0/
