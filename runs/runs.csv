run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,utilization_pct,notes
synth-01,c36df48,synthesis,-197,-14151,,,,,,16 lanes; 50220 cells flat; wire load by fanout before repair; layout estimate +11 ps
place-01,d8ca98b,detailed placement,-48.4,-1074,-8.0,2161,,,46.9,16 lanes; 378.0 x 191.2 um die; before repair; trial global route overflow in tracks
synth-02,523398f,synthesis,-42.8,-2808,,,,28639,,14 lanes; 48557 cells flat; SLVT 4.7%; wire load by fanout before repair; equivalence proved
bench-01,523398f,bench coverage mutants,,,,,,,,12 runs pass; 600 and 599.9 Mpps; latency 10 and 20; lines 100%; branches 99.0%; mutants 90% and 95% control with 4 survivors
checks-01,523398f,placed netlist checks,,,,,,,,gatesim 24 of 24 on synthesized and placed netlists; crossings 8 of 8; structure found ahb_htrans[0] unread (listed since)
