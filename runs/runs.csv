run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
synthesis-01,2026-12-24,bbb2cd1,synthesis,-669.7,,,,,20956.4,84772,eight lanes; clock out of reach (slot search); slack without wires; RTL of the working tree
synthesis-02,2026-12-24,bbb2cd1,synthesis,29.5,0.0,,,,20890.9,82145,eight lanes after the slot search was registered; slack without wires; RTL of the working tree
synthesis-02-lanes6,2026-12-24,bbb2cd1,synthesis,,,,,,20418.6,77072,six lanes from a copy of the package; timing not reported
synthesis-02-lanes7,2026-12-24,bbb2cd1,synthesis,,,,,,20692.6,80368,seven lanes from a copy of the package; timing not reported
