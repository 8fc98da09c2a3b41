# Every LVT and SLVT cell of the slice netlist as its RVT twin, which slows the critical paths
s/_ASAP7_75t_S\{0,1\}L /_ASAP7_75t_R /
