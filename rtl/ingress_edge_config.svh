// Cisticola-FE build configuration

// Set the number of lookup contexts here, or define INGRESS_LOOKUP_CONTEXTS in the build. The RTL and the
// testbench both take it from this file, so that the value stands in one place.
`ifndef INGRESS_LOOKUP_CONTEXTS
`define INGRESS_LOOKUP_CONTEXTS 10
`endif
