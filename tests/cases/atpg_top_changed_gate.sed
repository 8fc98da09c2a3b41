# Changed top netlist for the stuck-at pattern set: a two-input AND whose
# every stuck-at fault the patterns detect becomes an OR
/^\( *\)AND2x2_ASAP7_75t_R _10468_ /s//\1OR2x2_ASAP7_75t_R _10468_ /
