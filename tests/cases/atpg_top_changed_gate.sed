# Changed top netlist for the stuck-at pattern set: the first two-input AND becomes an OR
0,/^\( *\)AND2x2_ASAP7_75t_R /s//\1OR2x2_ASAP7_75t_R /
