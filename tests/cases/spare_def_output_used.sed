# expect: FAIL output Y of spare_g07_nand2_1 is on net out_last
# One spare gate's output joined to the slice's out_last port net
/^    - out_last ( PIN out_last )/s/( PIN out_last )/( PIN out_last ) ( spare_g07_nand2_1 Y )/
