# Every RVT and LVT cell of the slice netlist as its SLVT twin, a share of 100%
s/_ASAP7_75t_[RL] /_ASAP7_75t_SL /
