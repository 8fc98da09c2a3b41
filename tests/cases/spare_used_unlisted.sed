# expect: FAIL output Y of spare_g07_ao22_0 is on net eco_net_2 with 1 other pins, and SPARE_USED does not list spare_g07_ao22_0
# A used spare left out of the ECO's table
/^spare_g07_ao22_0\t/d
