// Simulation checks bound into the design, not part of the synthesized RTL
bind edge_prep edge_prep_checks u_edge_prep_checks (.*);
bind regfile_32x46 regfile_checks u_regfile_checks (.*);
bind clock_gate clock_gate_checks u_clock_gate_checks (.*);
bind held_data_crossing held_data_crossing_checks #(.WIDTH(WIDTH)) u_held_data_crossing_checks (.*);
