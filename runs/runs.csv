run,stage,lookup_contexts,cells,cell_area_um2,utilization_pct,wns_clk_core_ps,wns_clk_div2_ps,wns_clk_div4_ps,tns_ps,hold_ps,overflow,drc,record
r01,synthesis,8,31908,5997.4,,met by estimate,met by estimate,met by estimate,,,,,r01_first_synthesis.rst
r02,global placement,8,36986,7484.6,55.9 start / 57.2 placed,45.5,138.2,441.0,0.0,8.7,0.099,not routed,r01_first_synthesis.rst
r03,global placement with planted faults,8,,,,,,,,,,,r03_flow_stops.rst
r04,global placement (scan flops resizable),8,36987,7477.6,55.9 start / 57.2 placed,23.6,293.6,488.8,0.0,7.2,,not routed,r04_equivalence.rst
r05,global placement (RTL update),8,36978,7496.0,55.9 start / 57.2 placed,60.1,81.0,426.9,0.0,7.8,0.099,not routed,
r06,global placement,14,48100,10451.8,56 start / 58 placed,33.1,202.9,482.2,0.0,7.7,,not routed,r06_lookup_contexts.rst
