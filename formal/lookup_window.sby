# Lookup window overflow proofs

[tasks]
window_3 window three clean
window_11 window eleven clean
weak_room window three
reach three clean
ingress

[options]
timeout 240
window: mode prove
window: depth 3
weak_room: expect fail
weak_room: depth 12
reach: mode cover
reach: depth 30
ingress: mode prove
ingress: depth 2

[engines]
smtbmc yices

[script]
three: read_slang -G LOOKUP_CONTEXTS=3 clock_gate_cell.sv clock_gate.sv lookup_window.sv lookup_window_overflow.sv --top lookup_window_overflow
eleven: read_slang -G LOOKUP_CONTEXTS=11 clock_gate_cell.sv clock_gate.sv lookup_window.sv lookup_window_overflow.sv --top lookup_window_overflow
ingress: read_slang link_ingress.sv link_ingress_ready.sv --top link_ingress_ready
prep
flatten
formalff -declockgate
splitcells
opt_clean

[files]
clock_gate_cell.sv
lookup_window_overflow.sv
link_ingress_ready.sv
../rtl/clock_gate.sv
../rtl/link_ingress.sv
clean: ../rtl/lookup_window.sv
weak_room: lookup_window.sv ../build/proof/faults/lookup_window.sv
